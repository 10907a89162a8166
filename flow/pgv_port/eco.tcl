# pgv_port repair on the routed partition

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage final $sdc
set_propagated_clock [all_clocks]

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
flow_note "routed: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair with the fill taken out, then route what changed
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $eco_hold_margin
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Fill again and check
filler_placement $fill_masters
global_connect
check_placement
check_supply_pins
check_supply_grid $supply_nets
drt::check_drc -output_file $build/reports/eco_final_drc.txt
set handle [open $build/reports/eco_final_drc.txt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers} { flow_fail "$markers routing violations after the repair, see $build/reports/eco_final_drc.txt" }

save_stage final

# Timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/eco_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/eco_hold_$corner.txt
}
report_placement_figures $build/reports/eco_figures.txt
flow_note "repaired: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
