# Top clock trees and the partitions' clock spine

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $here/arrivals.tcl
load_stage 2_place $sdc
plain_repairs
set block [ord::get_db_block]
set db [ord::get_db]

# Take the partitions' clock pins and the SRAMs' clock gates off the clock while the register trees are built.
# The partitions get a spine of their own below, and the SRAMs hang on the register tree, as in the partition.
set core_clock_net [[$block findBTerm core_clk] getNet]
set port_pins {}
foreach inst [instances_of $port_master] {
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] ne $core_clock_net} { flow_fail "[$inst getName]/core_clk is not on the core_clk port's net" }
  $pin disconnect
  lappend port_pins $pin
}
set macro_clocks [detach_macro_gates $macro_master]

# Build the register trees of both clocks, with clock wires on M5
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters -apply_ndr half
set_propagated_clock [all_clocks]

# Chains again by clock domain, neighbours on one clock leaf
set domains {}
foreach flop [scan_flops] {
  dict lappend domains [clock_source $flop] $flop
}
dict for {clock chains} $scan_chains {
  set flops [dict get $domains $clock]
  set avoid [lsearch -all -inline -regexp [lmap flop $flops { $flop getName }] $::sync_first_stage]
  set avoid [lmap name $avoid { $block findInst $name }]
  set lengths [restitch_by_leaf $flops $chains $avoid]
  flow_note "scan stitch: [llength $flops] $clock flops in chains $chains of [join $lengths {, }]"
}
detailed_placement

# Hang each SRAM's clock gate on the ungated tree, one level above the register or clock gate nearest the
# macro's clock pin. Most of the statistics banks' registers sit behind clock gates, so a gate's net stands for a
# leaf there. The gate and the pin's strong buffer take the place of the leaf buffer and the one above it.
proc ungated_sink_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|ICG)} $master] && $net ni $found} {
        lappend found $net
      }
    }
  }
  return $found
}

set macro_gates [lmap {inst gate root} $macro_clocks { set gate }]
foreach {inst gate root} $macro_clocks {
  set pin [$inst findITerm $macro_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_kind ""
  set best_distance 0
  foreach net [ungated_sink_nets $root] {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(SDF|ICG)} $master -> kind] || ![$iterm isInputSignal]} continue
      if {[$iterm getInst] in $macro_gates} continue
      set sink_box [[$iterm getInst] getBBox]
      set distance [expr {abs([$sink_box xMin] - $pin_x) + abs([$sink_box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_kind $kind
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { flow_fail "no ungated net of the register tree for [$inst getName]" }
  if {$best_kind eq "SDF"} { set best [net_above $best] }
  set above [net_above $best]
  hang_macro_gate $inst $gate $above

  # The top's tree stages carry long wires, and one can take twice the gate's delay or more. Where it does, the
  # gate hangs on the lower net instead, whichever puts the pin nearer its arrival in release 1.0.
  estimate_parasitics -placement
  set gate_name [$gate getName]
  set on_above [pin_clock_arrival [get_pins $gate_name/CLK] slow core_clk]
  set through_gate [expr {[pin_clock_arrival [get_pins $gate_name/GCLK] slow core_clk] - $on_above}]
  set sink [lindex [lmap iterm [$best getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set on_best [pin_clock_arrival [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] slow core_clk]
  set stage [expr {$on_best - $on_above}]
  set hung $above
  if {$stage > 2 * $through_gate} {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $best
    set hung $best
  }
  flow_note "[$inst getName] clocked through [$gate getName] from [$hung getName], above a [expr {$best_kind eq "SDF" ? "register" : "clock gate"}] [format %.1f [um $best_distance]] um away; gate [format %.1f $through_gate] ps, stage above [format %.1f $stage] ps at SS"
}

# The loads of the clock pin's net are now the top tree's roots alone
set top_roots {}
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend top_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
if {![llength $top_roots]} { flow_fail "the top's core_clk tree has no root on the clock pin's net" }

# Place one spine buffer on the strip, driven by a net, and return its output net
proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::spine_cells $name
  lappend ::spine_nets ${name}_net
  return $output
}

# Partition clock pins, west to east
set pin_places {}
foreach pin $port_pins {
  set box [$pin getBBox]
  lappend pin_places [list $pin [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set pin_places [lsort -real -index 1 $pin_places]
lassign [lmap place $pin_places { lindex $place 1 }] x0 x1 x2 x3
set centre [expr {($x1 + $x2) / 2.0}]

# The spine's rows at their depths below the partitions' south edge
set port_south [um [[[[lindex $pin_places 0 0] getInst] getBBox] yMin]]
set spine_y [expr {$port_south - $spine_depth}]
set spine_leaf_y [expr {$port_south - $spine_leaf_depth}]

# Trunk from the clock pin to the middle of the row, one strong buffer a step
set spine_cells {}
set spine_nets {}
set net $core_clock_net
set x [expr {[um [[$block getCoreArea] xMin]] + 1.0}]
set stage 0
set trunk_nets {}
while {$x < $centre - 1.0} {
  set net [spine_buffer core_clk_spine_trunk_$stage $spine_buffer $x $spine_y $net]
  lappend trunk_nets $net
  set x [expr {min($x + $spine_trunk_step, $centre)}]
  incr stage
}
set centre_net [spine_buffer core_clk_spine_centre $spine_buffer $centre $spine_y $net]

# Equal branches: the middle feeds one buffer in the middle of each pair, through a repeater where that is over
# one and a half steps away, and each of those feeds one buffer under each pin
set west_mid [expr {($x0 + $x1) / 2.0}]
set east_mid [expr {($x2 + $x3) / 2.0}]
set west_net $centre_net
set east_net $centre_net
if {$centre - $west_mid > 1.5 * $spine_trunk_step} {
  set west_net [spine_buffer core_clk_spine_west_repeater $spine_buffer [expr {($centre + $west_mid) / 2.0}] $spine_y $centre_net]
  set east_net [spine_buffer core_clk_spine_east_repeater $spine_buffer [expr {($centre + $east_mid) / 2.0}] $spine_y $centre_net]
}
set west_net [spine_buffer core_clk_spine_west $spine_buffer $west_mid $spine_y $west_net]
set east_net [spine_buffer core_clk_spine_east $spine_buffer $east_mid $spine_y $east_net]
foreach place $pin_places branch [list $west_net $west_net $east_net $east_net] {
  lassign $place pin pin_x
  set name [[$pin getInst] getName]
  set leaf [spine_buffer core_clk_spine_$name $spine_leaf_buffer $pin_x $spine_leaf_y $branch]
  $pin connect $leaf
}
flow_note "spine: [llength $spine_cells] buffers at y = [format %.2f $spine_y] and [format %.2f $spine_leaf_y] um, trunk of $stage, centre at x = [format %.1f $centre] um, pins at [format {%.1f %.1f %.1f %.1f} $x0 $x1 $x2 $x3] um"

# Keep the spine as built, on the top layers
detailed_placement
foreach name $spine_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
route_nets_on_layers [get_nets $spine_nets] $spine_layers

# Keep two free tracks each side of the spine's wires. The west half of the strip carries most of the buses
# to the west region, and their coupling clocked the west pair 30 ps after the east pair.
create_ndr -name spine_spacing -spacing [list [string map {- :} $spine_layers] *3]
foreach net $spine_nets {
  assign_ndr -ndr spine_spacing -net $net
}

# Route the two pair branches first and to equal lengths
set branch_length [expr {1.1 * ($x1 - $x0) + 10.0}]
route_nets_matched [get_nets {core_clk_spine_west_net core_clk_spine_east_net}] $branch_length 2.0
global_connect

# Budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the top's tree until its mean arrival meets that at the partitions' registers
proc insert_balance_buffer {} {
  set head [insert_buffer -buffer_cell $::balance_buffer -load_pins $::top_roots \
    -buffer_name core_clk_balance_$::balance -net_name core_clk_balance_$::balance]
  lappend ::balance_cells $head
  set ::top_roots [list "[get_full_name $head]/A"]
  incr ::balance
  estimate_parasitics -placement
}

# Take the newest delay buffer out again
proc remove_balance_buffer {} {
  set block [ord::get_db_block]
  set buffer [$block findInst [get_full_name [lindex $::balance_cells end]]]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  $::root_input disconnect
  $::root_input connect $input_net
  odb::dbNet_destroy $output_net
  set ::balance_cells [lrange $::balance_cells 0 end-1]
  set ::top_roots [list "[$::root getName]/A"]
  incr ::balance -1
  estimate_parasitics -placement
}

# Hang the top tree's root on one stage of the spine's trunk, beside the stage's next buffer
proc hang_root {stage} {
  set net [lindex $::trunk_nets $stage]
  $::root_input disconnect
  $::root_input connect $net
  set next [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne $::root ? [$iterm getInst] : [continue]} }] 0] getLocation]
  $::root setLocation [expr {[lindex $next 0] + [dbu 2.0]}] [expr {[lindex $next 1] + [dbu 2.0]}]
  estimate_parasitics -placement
}

# The worst of the two corners' gaps that a count of delay buffers leaves, and that count
proc balanced_gap {gap step} {
  set best 0
  set best_gap inf
  for {set count 0} {$count <= $::balance_limit} {incr count} {
    set worst 0.0
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([dict get $gap $corner] - $count * [dict get $step $corner]))}]
    }
    if {$worst < $best_gap} {
      set best $count
      set best_gap $worst
    }
  }
  list $best_gap $best
}

if {[llength $top_roots] != 1} { flow_fail "the top's core_clk tree has [llength $top_roots] roots, not one" }
set root [$block findInst [string range [lindex $top_roots 0] 0 [expr {[string last / [lindex $top_roots 0]] - 1}]]]
set root_input [$root findITerm A]
set balance 0
set balance_cells {}

# Read the gap with the root on each stage of the trunk, and the step of one delay buffer on the first
set gaps {}
for {set stage 0} {$stage < [llength $trunk_nets]} {incr stage} {
  hang_root $stage
  lappend gaps [report_partition_arrivals core_clk $build/reports/cts_arrivals_tap_$stage.txt]
  if {$stage == 0} {
    insert_balance_buffer
    set after [report_partition_arrivals core_clk $build/reports/cts_arrivals_balance.txt]
    set step [dict map {corner value} $after { expr {[dict get [lindex $gaps 0] $corner] - $value} }]
    remove_balance_buffer
  }
}

# Take the stage that leaves the smallest gap once balanced, and of those within a few ps of it the latest,
# since the stages that the two trees share count as common to both in the timing
set best_gap inf
foreach gap $gaps {
  set best_gap [expr {min($best_gap, [lindex [balanced_gap $gap $step] 0])}]
}
set tap 0
for {set stage 0} {$stage < [llength $gaps]} {incr stage} {
  if {[lindex [balanced_gap [lindex $gaps $stage] $step] 0] <= $best_gap + 3.0} { set tap $stage }
}
hang_root $tap
set count [lindex [balanced_gap [lindex $gaps $tap] $step] 1]

# Route the root's own net, which runs back west to the top's registers, on the spine's layers
set root_net [[$root findITerm Y] getNet]
route_nets_on_layers [get_nets [$root_net getName]] $spine_layers
if {$count >= $balance_limit} { flow_fail "$balance_limit buffers ahead of the top tree still leave it early" }
while {$balance < $count} { insert_balance_buffer }
flow_note "top tree root [$root getName] on the spine after trunk stage $tap, behind $count delay buffers"
foreach cell $balance_cells { set_dont_touch $cell }
foreach name $spine_cells { set_dont_touch [get_cells $name] }
set_dont_touch [get_nets $spine_nets]
detailed_placement
estimate_parasitics -placement
report_partition_arrivals core_clk $build/reports/cts_partition_arrivals_before_repair.txt
flow_note "top tree delayed by $balance buffers; worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# The top's own registers that a port reaches or is reached from, the scan chains' ends among them
proc port_registers {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [list core_clk fabric_clk $::scan_enable_port]} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} { lappend found $inst }
    }
  }
  lsort -unique $found
}

# Nets of the ungated register tree below a net, the net itself among them
proc tree_nets {root} {
  set found [list $root]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend nets $output
      }
    }
  }
  return $found
}

# Hang a port register on a chain of clock buffers beside it, from a net of the tree, and return the arrival at
# its clock pin; an empty chain puts the register back on its own net
proc hang_on_chain {inst net count old_net} {
  set block [ord::get_db_block]
  set pin [$inst findITerm CLK]
  foreach old [$block getInsts] {
    if {[string match port_clock_trial_* [$old getName]]} {
      set output [[$old findITerm Y] getNet]
      odb::dbInst_destroy $old
      if {$output ne "NULL" && $output ne [$pin getNet]} { odb::dbNet_destroy $output }
    }
  }
  set trial [[$pin getNet] getName]
  $pin disconnect
  if {[string match port_clock_trial_* $trial]} { odb::dbNet_destroy [$block findNet $trial] }
  if {!$count} {
    $pin connect $old_net
    estimate_parasitics -placement
    return [pin_clock_arrival [get_pins [$inst getName]/CLK] slow core_clk]
  }
  lassign [$inst getLocation] x y
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_clock_buffer] port_clock_trial_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_clock_trial_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  $pin connect $input
  estimate_parasitics -placement
  return [pin_clock_arrival [get_pins [$inst getName]/CLK] slow core_clk]
}

# Sign-off bounds the skew of the port registers against the mean arrival. A core_clk port register that the tree
# clocks far from the mean gets a chain of clock buffers beside it, from one of the three nets nearest it that
# arrive early and lie behind the same clock gate, long enough to come nearest a little before the mean: the
# routes clocked such a register about 25 ps later than the placement's estimate did.
set times [dict values [dict get [::clock_arrival::sinks core_clk] slow]]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set target [expr {$mean - $port_register_lead}]
set moved 0
foreach inst [port_registers] {
  if {[clock_source $inst] ne "core_clk"} continue
  set pin [$inst findITerm CLK]
  set old_net [$pin getNet]
  set before [pin_clock_arrival [get_pins [$inst getName]/CLK] slow core_clk]
  if {abs($before - $mean) <= $port_register_skew} continue
  lassign [$inst getLocation] x y

  # Stay below the register's own clock gate, if it has one: the chain may start only on a net of the same
  # gated or ungated part of the tree
  set head $old_net
  while {[set driver [$head getFirstOutput]] ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set head [[[$driver getInst] findITerm A] getNet]
  }
  set nearby {}
  foreach net [tree_nets $head] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [pin_clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow core_clk]
    if {$arrival > $target} continue
    lassign [[$driver getInst] getLocation] net_x net_y
    lappend nearby [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
  }
  set best {"" 0}
  set best_gap [expr {abs($before - $target)}]
  foreach candidate [lrange [lsort -integer -index 1 $nearby] 0 2] {
    for {set count 1} {$count <= $port_chain_limit} {incr count} {
      set after [hang_on_chain $inst [lindex $candidate 0] $count $old_net]
      if {abs($after - $target) < $best_gap} {
        set best [list [lindex $candidate 0] $count]
        set best_gap [expr {abs($after - $target)}]
      }
      if {$after > $target} break
    }
  }
  hang_on_chain $inst "" 0 $old_net
  lassign $best net count
  if {$net eq "" || abs($before - $mean) - $best_gap < 10.0} {
    flow_note "[$inst getName] kept at [format %+.1f [expr {$before - $mean}]] ps from the mean: no chain from the tree nearby gives less"
    continue
  }
  set after [hang_on_chain $inst $net $count $old_net]
  foreach stage [lsort -integer -decreasing [lmap buffer [$block getInsts] { expr {[string match port_clock_trial_* [$buffer getName]] ? [string range [$buffer getName] 17 end] : [continue]} }]] {
    [$block findInst port_clock_trial_$stage] rename port_clock_${moved}_$stage
    [$block findNet port_clock_trial_${stage}_net] rename port_clock_${moved}_${stage}_net
  }
  flow_note "[$inst getName] clocked through a chain of $count from [$net getName]: [format %+.1f [expr {$before - $mean}]] ps from the mean before, [format %+.1f [expr {$after - $mean}]] ps after"
  incr moved
}
detailed_placement
estimate_parasitics -placement
flow_note "$moved port registers given buffers of their own nearer the mean arrival"

# Setup at the slow corner, then hold at both
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
optimize_mirroring
global_connect

# Checks
check_placement
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets
estimate_parasitics -placement
check_constrained $build/reports/cts_constrained.txt

# Reports at both corners
report_cts -out_file $build/reports/cts_tree.txt
report_clock_skew > $build/reports/cts_skew.txt
report_clock_arrivals core_clk $build/reports/cts_arrivals.txt
report_macro_clocks $macro_master $build/reports/cts_macro_clocks.txt
report_partition_arrivals core_clk $build/reports/cts_partition_arrivals.txt
foreach corner $timing_corners {
  report_clock_latency -corner $corner > $build/reports/cts_latency_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/cts_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/cts_paths.txt
report_placement_figures $build/reports/cts_figures.txt
flow_note "clock tree: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps"
flow_note "clock tree: worst hold slack [format %.1f [sta::worst_slack -min]] ps over both corners"

save_stage 3_cts
