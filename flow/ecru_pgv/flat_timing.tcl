# Flat timing of the top with the partitions' own netlists and wires

set platform $::env(PLATFORM_DIR)
set flat $::env(FLAT_BUILD)
set mode $::env(FLAT_MODE)
set corners $::env(FLAT_CORNERS)
set ports {u_port0 u_port1 u_port2 u_port3}

# Cells and the SRAM at both corners; the partition comes from its netlist, not its view
define_corners {*}$corners
suppress_message STA 1122
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/fakeram_256x64.lef
set corner_of {slow SS fast FF}
foreach lib $::env(SLOW_LIBS) {
  foreach corner $corners {
    read_liberty -corner $corner [file join [file dirname $lib] [string map [list _SS_ _[dict get $corner_of $corner]_] [file tail $lib]]]
  }
}
set handle [open $::env(MACRO_DIR)/lib/fakeram_256x64.lib]
set view [read $handle]
close $handle
foreach corner $corners {
  set copy $flat/fakeram_256x64_$corner.lib
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $view "library (\\1_$corner)" text
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty -corner $corner $copy
}

# Both levels' final netlists, linked flat
read_verilog $::env(PORT_BUILD)/final.v
read_verilog $::env(BLOCK_BUILD)/5_final.v
link_design -hier ecru_pgv

# The top's wires, and each partition copy's under its instance
read_spef $flat/ecru_pgv.spef
foreach port $ports {
  read_spef -path $port $flat/pgv_port.spef
}
puts "flat: $mode mode, wires of the top and of [llength $ports] partition copies"

# Constraints of the mode, with the trees built
set ::clock_tree_built 1
read_sdc constraints/ecru_pgv.$mode.sdc
set_propagated_clock [all_clocks]

# Slack at each corner; any negative slack fails
set failed 0
set report $flat/$mode.txt
set handle [open $report w]
puts $handle "mode corner setup_ps hold_ps setup_endpoint hold_endpoint"
foreach corner $corners {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set setup_path [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] 0]
  set hold_path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  set setup_end [expr {$setup_path eq "" ? "-" : [get_full_name [get_property $setup_path endpoint]]}]
  set hold_end [expr {$hold_path eq "" ? "-" : [get_full_name [get_property $hold_path endpoint]]}]
  puts $handle [format "%s %s %.1f %.1f %s %s" $mode $corner $setup $hold $setup_end $hold_end]
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $flat/${mode}_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $flat/${mode}_hold_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format full_clock_expanded > $flat/${mode}_hold_path_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 1 -format full_clock_expanded > $flat/${mode}_setup_path_$corner.txt
  set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts "flat: $verdict $mode $corner: setup [format %.1f $setup] ps at $setup_end, hold [format %.1f $hold] ps at $hold_end"
}
close $handle
if {$failed} { exit 1 }
