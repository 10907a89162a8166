# Partition abstract views for the top

set platform $::env(PLATFORM_DIR)
set build $::env(BLOCK_BUILD)
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set out $build/abstract
file mkdir $out

# Read the technology, cells and the macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/fakeram_256x64.lef

# Load one corner only: with several loaded, the fast view takes the slow clock-to-output
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib*]
if {![llength $libraries]} {
  error "abstract: no cell library of corner $corner"
}
foreach file [lsort $libraries] {
  read_liberty $file
}
read_liberty $::env(MACRO_DIR)/lib/fakeram_256x64.lib

read_db $build/$stage.odb
puts "abstract: pgv_port from $stage at corner $corner"

# Read the constraints without their port drivers, which would count a driving cell into every arc of the view.
# The top sets its own derates on the view, so none stay here.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/pgv_port.func.sdc
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x64]

# Clocks through the built tree, if the stage has one
if {[info exists ::env(ABSTRACT_CLOCKS)] && $::env(ABSTRACT_CLOCKS) eq "propagated"} {
  set clock_tree_built 1
  set_propagated_clock [all_clocks]
  puts "abstract: clocks propagated through the tree"
}

# Wires from the routes if there are any, else from the placement
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "abstract: parasitics extracted from the routes"
} else {
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from the placement"
}

write_timing_model -library_name pgv_port_$corner -cell_name pgv_port $out/pgv_port_$corner.lib
puts "abstract: wrote $out/pgv_port_$corner.lib"

# The outline view is the same at every corner, so the slow corner's session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/pgv_port.lef
  puts "abstract: wrote $out/pgv_port.lef"
}
