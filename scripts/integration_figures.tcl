# Clock arrivals for the integration notes

set platform $::env(PLATFORM_DIR)
set top_build $::env(TOP_BUILD)
set views $::env(PORT_VIEWS)
set out $::env(DOCS_BUILD)
set corners {SS TT FF}
set port_master pgv_port
set macro_master fakeram_256x64

source flow/common.tcl
source flow/ecru_pgv/arrivals.tcl
file mkdir $out

# Cells at each corner
define_corners {*}$corners
# The kit's newer fast RVT library has arcs on XOR and XNOR that the slow one lacks; the timer passes them by
suppress_message STA 1122
foreach lib $::env(SLOW_LIBS) {
  foreach corner $corners {
    read_liberty -corner $corner [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
  }
}

# The SRAM has one typical view. Each corner takes a copy under a library name of its own, because the timer
# refuses a second library of the same name.
set handle [open $::env(MACRO_DIR)/lib/$macro_master.lib]
set view [read $handle]
close $handle
foreach corner $corners {
  set copy $out/${macro_master}_$corner.lib
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $view "library (\\1_$corner)" text
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty -corner $corner $copy
}

# Partition views, one a corner
foreach corner $corners {
  set file $views/${port_master}_$corner.lib
  if {![file exists $file]} { flow_fail "no $corner view of $port_master: $file" }
  read_liberty -corner $corner $file
}

read_db $top_build/5_final.odb
puts "integration: $top_build/5_final.odb read at [join $corners {, }]"

# Extracted wires, then the constraints with the trees built
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc constraints/ecru_pgv.func.sdc
set_propagated_clock [all_clocks]
puts "integration: parasitics extracted, constraints read"

set report $out/clock_arrivals.txt
set handle [open $report w]
puts $handle [format "%-10s %-6s %-10s %8s %9s %11s %9s" clock corner registers count mean_ps earliest_ps latest_ps]

# The top's own registers, as the port budgets count them
foreach clock {core_clk fabric_clk} {
  set sinks [::clock_arrival::sinks $clock]
  foreach corner $corners {
    if {![dict exists $sinks $corner]} { flow_fail "no $clock registers at the $corner corner" }
    set times [dict values [dict get $sinks $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%-10s %-6s %-10s %8d %9.1f %11.1f %9.1f" $clock $corner top [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts "integration: $clock at $corner, [llength $times] registers of the top, mean [format %.1f $mean] ps"
  }
}

# Least and greatest rising slew at a pin at one corner
proc rising_slews {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least greatest]} {
    flow_fail "no rising slew at [get_full_name $pin] at the $corner corner: $text"
  }
  return [list $least $greatest]
}

# Each partition's registers: the arrival at its clock pin plus its own tree, early and late, from its view.
# The early tree is read at the pin's least slew at that corner and the late tree at its greatest.
set partitions [lsort -dictionary [lmap inst [instances_of $port_master] { $inst getName }]]
if {[llength $partitions] != 4} { flow_fail "[llength $partitions] partitions, not 4" }
foreach corner $corners {
  set view $views/${port_master}_$corner.lib
  foreach inst $partitions {
    set pin [get_pins $inst/core_clk]
    set arrival [pin_clock_arrival $pin $corner core_clk]
    lassign [rising_slews $pin $corner] least greatest
    set early [view_clock_tree_path $view min_clock_tree_path $least]
    set late [view_clock_tree_path $view max_clock_tree_path $greatest]
    puts $handle [format "%-10s %-6s %-10s %8s %9.1f %11.1f %9.1f" core_clk $corner $inst - \
      [expr {$arrival + ($early + $late) / 2.0}] [expr {$arrival + $early}] [expr {$arrival + $late}]]
  }
  puts "integration: core_clk at $corner, [llength $partitions] partitions read through their $corner view"
}
close $handle
puts "integration: wrote $report"
