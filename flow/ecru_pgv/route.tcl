# Top routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $here/arrivals.tcl
load_stage 3_cts $sdc
plain_repairs
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_as_extracted $platform/rcx_patterns.rules

# Global route on M2 to M7; M8 and M9 carry only the grid. Clock nets keep to M5 and above, as the tree's
# estimates assumed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment

# The global router stops with an error on any overflow, so a route that returns has none
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose
flow_note "global route: no overflow on $min_routing_layer to $max_routing_layer"
estimate_parasitics -global_routing
refresh_budgets
flow_note "global route: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

proc worst_gap {gap} {
  expr {max(abs([dict get $gap slow]), abs([dict get $gap fast]))}
}

# Repair on the global routes, then route the changed nets again
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
# The constraints hold scan_en constant, so its nets would carry no slew: free it for the design repair
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 20 -cap_margin 10 -case_ports
refresh_budgets
with_partition_margin { repair_timing -setup -setup_margin $setup_margin }
repair_hold $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
flow_note "global route repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Judge the global routes before the detailed route
report_clock_arrivals core_clk $build/reports/groute_arrivals.txt
report_partition_arrivals core_clk $build/reports/groute_partition_arrivals.txt
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/groute_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/groute_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/groute_paths.txt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
flow_note "global route repaired: worst slack [format %.1f $setup_slack] ps, total [format %.0f [sta::total_negative_slack -max]] ps, hold [format %.1f $hold_slack] ps"
save_stage 4_1_groute
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  flow_fail "timing on the global routes is below $route_slack_floor ps, so the detailed route is not started"
}

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Balance the top tree against the partitions on the extracted wires, which the global routes' estimates miss
# by up to 90 ps on the spine. One delay buffer ahead of the top tree's root moves the partitions' registers
# against the top's by its delay at each corner, which trades setup into the partitions at the slow corner against
# setup out of them, and hold out of them at the fast corner against hold into them. The count taken is the one
# that leaves the best of the worst of these four slacks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
report_partition_arrivals core_clk $build/reports/route_arrivals_unbalanced.txt
set block [ord::get_db_block]
set root [[[[[$block findInst clkbuf_0_core_clk] findITerm A] getNet] getFirstOutput] getInst]
set balance_names [lmap inst [$block getInsts] { expr {[string match core_clk_balance_* [$inst getName]] ? [$inst getName] : [continue]} }]
set step {}
set sample [lindex $balance_names 0]
foreach corner $timing_corners {
  dict set step $corner [expr {$sample eq "" ? 0.0 : [pin_clock_arrival [get_pins $sample/Y] $corner core_clk] - [pin_clock_arrival [get_pins $sample/A] $corner core_clk]}]
}

# Worst slack of the paths into and out of the partitions, at a corner
set partition_inputs {}
set partition_outputs {}
foreach inst [get_cells -filter "ref_name == $port_master" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend partition_outputs $pin
    } elseif {![sta::is_clock $pin]} {
      lappend partition_inputs $pin
    }
  }
}
proc class_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} { flow_fail "no $side path at the $corner corner for $args" }
  get_property [lindex $paths 0] slack
}
set into_setup [class_slack max slow -to $partition_inputs]
set out_setup [class_slack max slow -from $partition_outputs]
set into_hold [class_slack min fast -to $partition_inputs]
set out_hold [class_slack min fast -from $partition_outputs]
flow_note "between the levels: setup into the partitions [format %.1f $into_setup], out of them [format %.1f $out_setup]; hold into them [format %.1f $into_hold], out of them [format %.1f $out_hold] ps"

# A buffer added makes the top's registers and port budgets later against the partitions, one taken out earlier
set change 0
set best -inf
for {set count -[llength $balance_names]} {$sample ne "" && $count <= $balance_limit} {incr count} {
  set slow_shift [expr {$count * [dict get $step slow]}]
  set fast_shift [expr {$count * [dict get $step fast]}]
  set worst [expr {min($into_setup - $slow_shift, $out_setup + $slow_shift, $into_hold + $fast_shift, $out_hold - $fast_shift)}]
  if {$worst > $best + 1.0 || ($count == 0 && $worst >= $best - 1.0)} {
    set best $worst
    set change $count
  }
}
# Change the chain of delay buffers at its head, next to the top tree's root, and route the changed nets again
if {$change} {
  # The old extraction lacks the changed pins until the wires are extracted again below
  suppress_message STA 3192
  global_route -start_incremental
  for {set count 0} {$count < $change} {incr count} {
    set input_net [[$root findITerm A] getNet]
    $root setDoNotTouch 0
    $input_net setDoNotTouch 0
    set head [insert_buffer -buffer_cell $balance_buffer -load_pins [list "[$root getName]/A"] \
      -buffer_name core_clk_balance_routed_$count -net_name core_clk_balance_routed_$count]
    $input_net setDoNotTouch [string match core_clk_spine_* [$input_net getName]]
    set_dont_touch $head
    set root [$block findInst [get_full_name $head]]
  }
  for {set count 0} {$count > $change} {incr count -1} {
    set input_net [[$root findITerm A] getNet]
    set output_net [[$root findITerm Y] getNet]
    set next [lindex [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    foreach object [list $root [$next getInst] $input_net $output_net] { $object setDoNotTouch 0 }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output_net
    $next connect $input_net
    $input_net setDoNotTouch [string match core_clk_spine_* [$input_net getName]]
    set root [$next getInst]
    if {[string match core_clk_balance_* [$root getName]]} { $root setDoNotTouch 1 }
    if {[$input_net getWire] ne "NULL"} { odb::dbWire_destroy [$input_net getWire] }
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_balance_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  refresh_budgets
  unsuppress_message STA 3192
}
report_partition_arrivals core_clk $build/reports/route_arrivals.txt
flow_note "routed: [expr {abs($change)}] delay buffers [expr {$change < 0 ? "taken out" : "added"}] ahead of the top tree; worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair on the extracted wires, then slew once more with the scan enable's nets, which sit under case analysis
with_partition_margin { repair_on_routes $setup_margin $hold_margin $platform/rcx_patterns.rules }
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10 -case_ports
refresh_budgets
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/route_slew_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
check_antennas -report_file $build/reports/route_antennas.txt
flow_note "repaired on the routes: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

save_stage 4_route
