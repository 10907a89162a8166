# Top routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $here/arrivals.tcl
load_stage 3_cts $sdc
plain_repairs
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer

# Global route on M2 to M7; M8 and M9 carry only the grid
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment

# The global router stops with an error on any overflow, so a route that returns has none
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose
flow_note "global route: no overflow on $min_routing_layer to $max_routing_layer"
estimate_parasitics -global_routing
flow_note "global route: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Balance the top tree against the partitions again on the global routes, which read the top tree slower than
# the placement's estimate did
proc tap_root {net} {
  set input [$::root findITerm A]
  set old_net [$input getNet]
  global_route -start_incremental
  set kept [$::root isDoNotTouch]
  $::root setDoNotTouch 0
  $old_net setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  $input connect $net
  $::root setDoNotTouch $kept
  $old_net setDoNotTouch [string match core_clk_spine_* [$old_net getName]]
  $net setDoNotTouch [string match core_clk_spine_* [$net getName]]
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc worst_gap {gap} {
  expr {max(abs([dict get $gap slow]), abs([dict get $gap fast]))}
}

set block [ord::get_db_block]
set trunk_nets [list [[$block findBTerm core_clk] getNet]]
for {set stage 0} {[set net [$block findNet core_clk_spine_trunk_${stage}_net]] ne "NULL"} {incr stage} {
  lappend trunk_nets $net
}
set root ""
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match core_clk_spine_* [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
      set tap [lsearch $trunk_nets $net]
    }
  }
}
if {$root eq ""} { flow_fail "no root of the top's core_clk tree on the spine's trunk" }
set first_tap $tap
set gap [report_partition_arrivals core_clk $build/reports/groute_arrivals_unbalanced.txt]

# First take out the buffers that delay the top tree while that brings it nearer, which keeps the trunk that
# the two trees share
proc drop_balance_buffer {} {
  set buffer $::root
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set next [lindex [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  global_route -start_incremental
  set kept [[$next getInst] isDoNotTouch]
  [$next getInst] setDoNotTouch 0
  $input_net setDoNotTouch 0
  $buffer setDoNotTouch 0
  $output_net setDoNotTouch 0
  $next disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $next connect $input_net
  [$next getInst] setDoNotTouch $kept
  $input_net setDoNotTouch [string match core_clk_spine_* [$input_net getName]]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set ::root [$next getInst]
}
set dropped 0
while {[dict get $gap slow] < 0 && [string match core_clk_balance_* [$root getName]]} {
  set foreseen {}
  foreach corner $timing_corners {
    set delay [expr {[pin_clock_arrival [get_pins [$root getName]/Y] $corner core_clk] - [pin_clock_arrival [get_pins [$root getName]/A] $corner core_clk]}]
    dict set foreseen $corner [expr {[dict get $gap $corner] + $delay}]
  }
  if {[worst_gap $foreseen] >= [worst_gap $gap]} break
  drop_balance_buffer
  incr dropped
  set gap [report_partition_arrivals core_clk $build/reports/groute_arrivals_drop.txt]
}

# Then move the root up the trunk, if the top is still late
while {[dict get $gap slow] < 0 && $tap > 0} {
  tap_root [lindex $trunk_nets [expr {$tap - 1}]]
  set earlier [report_partition_arrivals core_clk $build/reports/groute_arrivals_tap.txt]
  if {[worst_gap $earlier] >= [worst_gap $gap]} {
    tap_root [lindex $trunk_nets $tap]
    break
  }
  incr tap -1
  set gap $earlier
}

set gap [report_partition_arrivals core_clk $build/reports/groute_arrivals_balanced.txt]
flow_note "top tree root [$root getName] moved from trunk stage $first_tap to $tap, $dropped delay buffers taken out"

# Repair on the global routes, then route the changed nets again
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

# Balance once more on the extracted wires, which read the trees otherwise than the global routes: add delay
# buffers ahead of the top tree's root while that brings the gap nearer, by the step of one that stands
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set gap [report_partition_arrivals core_clk $build/reports/route_arrivals_unbalanced.txt]
set step {}
set sample [lindex [lmap inst [$block getInsts] { expr {[string match core_clk_balance_* [$inst getName]] ? [$inst getName] : [continue]} }] 0]
foreach corner $timing_corners {
  dict set step $corner [expr {$sample eq "" ? 0.0 : [pin_clock_arrival [get_pins $sample/Y] $corner core_clk] - [pin_clock_arrival [get_pins $sample/A] $corner core_clk]}]
}
set added 0
while {$sample ne ""} {
  set foreseen [dict map {corner value} $gap { expr {$value - ($added + 1) * [dict get $step $corner]} }]
  set now [dict map {corner value} $gap { expr {$value - $added * [dict get $step $corner]} }]
  if {[dict get $now slow] <= 0 || [worst_gap $foreseen] >= [worst_gap $now]} break
  incr added
}
if {$added} {
  global_route -start_incremental
  set kept [$root isDoNotTouch]
  $root setDoNotTouch 0
  set input_net [[$root findITerm A] getNet]
  $input_net setDoNotTouch 0
  for {set count 0} {$count < $added} {incr count} {
    set head [insert_buffer -buffer_cell $balance_buffer -load_pins [list "[$root getName]/A"] \
      -buffer_name core_clk_balance_routed_$count -net_name core_clk_balance_routed_$count]
    set_dont_touch $head
    set root [$block findInst [get_full_name $head]]
  }
  $input_net setDoNotTouch [string match core_clk_spine_* [$input_net getName]]
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_balance_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_partition_arrivals core_clk $build/reports/route_arrivals.txt
flow_note "routed: $added delay buffers added ahead of the top tree; worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair on the extracted wires
repair_on_routes $setup_margin $hold_margin $platform/rcx_patterns.rules
check_antennas -report_file $build/reports/route_antennas.txt
flow_note "repaired on the routes: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

save_stage 4_route
