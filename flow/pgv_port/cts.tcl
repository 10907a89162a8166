# pgv_port clock tree

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place $sdc

# Take the SRAMs' clock gates off the clock while the tree is built. Left on, the builder gives the macros a
# tree of their own, which clocks them well before the registers and costs hold buffers at their outputs.
set macro_clocks [detach_macro_gates $macro_master]

# Build the tree with clock wires on M5
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
set_propagated_clock [all_clocks]

# Hang each SRAM on the leaf net of the register tree that has a register nearest its clock pin
proc register_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

foreach {inst gate root} $macro_clocks {
  set pin [$inst findITerm $macro_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [register_leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      set sink_box [[$iterm getInst] getBBox]
      set distance [expr {abs([$sink_box xMin] - $pin_x) + abs([$sink_box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { flow_fail "no leaf of the register tree for [$inst getName]" }

  # Hang the gate two levels above that leaf. The gate and the pin's strong buffer then stand in for the two
  # buffers below, so the pin is clocked as a leaf's registers are.
  set above [net_above [net_above $best]]
  hang_macro_gate $inst $gate $above
  flow_note "[$inst getName] clocked through [$gate getName] from [$above getName], above a leaf with a register [format %.1f [um $best_distance]] um away"
}

# Chains again, neighbours on one clock leaf
set avoid {}
foreach flop [scan_flops] {
  if {[string match $sync_first_stage [$flop getName]]} { lappend avoid $flop }
}
set chain_ids {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chain_ids $chain }
set lengths [restitch_by_leaf [scan_flops] $chain_ids $avoid]
flow_note "scan stitch: [llength [scan_flops]] flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
apply_flow_input_delays
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew_before_repair.txt
flow_note "tree built: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Setup at the slow corner, then hold at both, with margin for flat timing at the top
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
foreach corner $timing_corners {
  report_clock_latency -corner $corner > $build/reports/cts_latency_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/cts_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/cts_paths.txt
report_placement_figures $build/reports/cts_figures.txt
flow_note "clock tree: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps"
flow_note "clock tree: worst hold slack [format %.1f [sta::worst_slack -min]] ps over both corners"

save_stage 4_cts
