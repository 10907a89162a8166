# Top fill and final views

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $here/arrivals.tcl
load_stage 4_eco $sdc
set_propagated_clock [all_clocks]

# Decap in every free site, largest first, and filler where no decap fits. The top's repairs run on the routes, so
# the fill follows them. Placed behind the detailed route, the decap cells' first-metal shapes met no wire in the
# router's check on release 1.3's routed top, since signal routes start at M2, and the check below runs again.
filler_placement $decap_masters
global_connect
report_fill

# Checks of the routed layout
check_placement
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
if {$antennas} { flow_fail "$antennas antenna violations, see $build/reports/final_antennas.txt" }
drt::check_drc -output_file $build/reports/final_drc.txt
set handle [open $build/reports/final_drc.txt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers} { flow_fail "$markers routing violations, see $build/reports/final_drc.txt" }
flow_note "routing: no violations, no antenna faults"

# The database and DEF go out before extraction, which drops the router's patches
save_stage 5_final

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
check_constrained $build/reports/final_constrained.txt
report_clock_arrivals core_clk $build/reports/final_arrivals.txt
report_macro_clocks $macro_master $build/reports/final_macro_clocks.txt
report_partition_arrivals core_clk $build/reports/final_partition_arrivals.txt
report_partition_input_room core_clk $partition_input_groups $build/reports/final_partition_input_room.txt
report_clock_skew > $build/reports/final_skew.txt
foreach corner $timing_corners {
  report_clock_latency -corner $corner > $build/reports/final_latency_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/final_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/final_paths.txt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
refresh_budgets
report_placement_figures $build/reports/final_figures.txt
flow_note "final: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
