# pgv_port routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts $sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer

# Global route on M2 to M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment

# The global router stops with an error on any overflow, so a route that returns has none
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose
flow_note "global route: no overflow on $min_routing_layer to $max_routing_layer"
estimate_parasitics -global_routing
flow_note "global route: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold: every path to the tree stage's margin, then functional paths to the global routes' margin. Scan links keep
# the smaller one: most of release 1.1's shift-only buffers sat on links within one clock leaf that met hold by 9 to
# 17 ps, under the margin that stands for the detailed route's loss on functional paths. The exception only scopes
# the repair, and is taken off at once.
repair_hold $hold_margin
set scan_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "SI"} { lappend scan_inputs $pin }
}
set_false_path -hold -to $scan_inputs
repair_hold $route_hold_margin
unset_path_exceptions -hold -to $scan_inputs
flow_note "hold repaired to $route_hold_margin ps on functional paths and $hold_margin ps on [llength $scan_inputs] scan inputs"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing

# Judge the global routes before the detailed route
report_clock_arrivals core_clk $build/reports/groute_arrivals.txt
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/groute_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/groute_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/groute_paths.txt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
flow_note "global route repaired: worst slack [format %.1f $setup_slack] ps, total [format %.0f [sta::total_negative_slack -max]] ps, hold [format %.1f $hold_slack] ps"
save_stage 5_1_groute
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  flow_fail "timing on the global routes is below $route_slack_floor ps, so the detailed route is not started"
}

# Decap in the free sites, largest first, and filler where no decap fits. The decap cells carry first-metal
# shapes, so they go in ahead of the detailed route, after the last repair that adds cells.
filler_placement $decap_masters
global_connect
report_fill

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

save_stage 5_route
