# Release 1.3 ECO on the routed top

set timing_corners {slow fast}
set ::clock_tree_built 1
set eco_here [file dirname [file normalize [info script]]]
source $eco_here/../ecru_pgv/setup.tcl
source $here/arrivals.tcl
read_db $::env(ECO_START)
read_timing_setup $sdc
plain_repairs
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
set block [ord::get_db_block]
set db [ord::get_db]
flow_note "start: [llength [$block getInsts]] instances, worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Edits from here on are routed again when the incremental global route ends. The extraction read above lacks
# the changed pins until the wires are extracted again after the detailed route.
suppress_message STA 3192
global_route -start_incremental
set touched [dict create]
set new_cells {}
set removed_cells {}
set removed_names {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { flow_fail "no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { flow_fail "no instance $name" }
  return $inst
}

# Commands of the generated functional patch
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { flow_fail "no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { flow_fail "instance $name could not be made" }
  dict for {pin name} $pins {
    set net [find_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
}

proc eco_reconnect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  lappend ::loosened [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# Replace the repair's inverter pair at a scan input with a port buffer, which keeps the chain's polarity
proc replace_port_inverters {port} {
  set port_net [[$::block findBTerm $port] getNet]
  set first [[lindex [$port_net getITerms] 0] getInst]
  set middle [[$first findITerm Y] getNet]
  set second [[lindex [lmap iterm [$middle getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
  set load_net [[$second findITerm Y] getNet]
  foreach inst [list $first $second] {
    if {![string match INV* [[$inst getMaster] getName]] && ![string match CKINV* [[$inst getMaster] getName]]} {
      flow_fail "$port: [$inst getName] is a [[$inst getMaster] getName], not an inverter"
    }
  }
  if {[llength [$middle getITerms]] != 2} { flow_fail "$port: the pair's middle net has other loads" }
  # Place the buffer at the port, as the flow places every port buffer
  set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  lappend ::removed_cells "[$first getName] ([[$first getMaster] getName])" "[$second getName] ([[$second getMaster] getName])"
  lappend ::removed_names [$first getName] [$second getName]
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  set name "input_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer_master] $name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $load_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::at_port $name 1
  lappend ::port_nets $port_net
  touch $port_net
  touch $load_net
  lappend ::new_cells $buffer
  flow_note "port buffer $name ($::port_buffer_master) at $port in place of an inverter pair"
}

set port_buffer_master BUFx2_ASAP7_75t_R
set at_port [dict create]
set port_nets {}
foreach port {scan_in[4] scan_in[5]} {
  replace_port_inverters $port
}

# Functional patch, written from the patched netlist and the patch points
set loosened {}
source $::env(ECO_PATCH)
flow_note "patch: [llength $new_cells] cells added"

# Sweep the gates whose outputs now drive nothing
proc sweep {names} {
  set work $names
  while {[llength $work]} {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} $master]} continue
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]} }]
    lappend ::removed_cells "[$inst getName] ($master)"
    lappend ::removed_names [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
      dict set ::touched $input 1
      lappend work $input
    }
  }
}
set before [llength $removed_cells]
sweep [lmap net $loosened { $net getName }]
flow_note "sweep: [expr {[llength $removed_cells] - $before}] dead cells removed"

# Stitch each new flop into its twin's chain, just ahead of the twin
proc eco_scan_before {name twin_name} {
  set flop [find_inst $name]
  set twin [find_inst $twin_name]
  set link [$twin findITerm SI]
  set chain_net [$link getNet]
  [$flop findITerm SI] connect $chain_net
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  touch $chain_net
  touch [[$flop findITerm QN] getNet]
  lappend ::placed_beside [list $flop $twin]
}

# The clock gates that only the patch has, each with a tree of its own as deep as its twin's
proc eco_gated_clock {name twin_name} {
  lappend ::new_gates [list [find_inst $name] [find_inst $twin_name]]
}

set placed_beside {}
set new_gates {}
source $::env(ECO_STITCH)

# Place new registers beside their twins and new gates at the centre of the cells that they connect, then
# legalize them while every start cell stays where it is
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_new_cells {cells} {
  set block $::block
  set new [dict create]
  foreach inst $cells { dict set new [$inst getName] 1 }
  foreach pair $::placed_beside {
    lassign $pair flop twin
    $flop setLocation {*}[$twin getLocation]
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $cells {
      if {[string match SDF* [[$inst getMaster] getName]] || [dict exists $::at_port [$inst getName]]} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {$round == 0 && [dict exists $new [$neighbour getName]]} continue
          lassign [centre $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
  }
  foreach inst $cells { $inst setPlacementStatus PLACED }
}

proc legalize_new {cells} {
  set new [dict create]
  foreach inst $cells { dict set new [$inst getName] 1 }
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
}

remove_fillers
place_new_cells $new_cells
legalize_new $new_cells

# Trees of the new clock gates, shaped as their twins' trees: a root buffer beside the gate, and leaves of the
# twin's size and sink count at the centres of their flops, taken west to east
proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc build_gated_tree {gate twin} {
  set twin_root [[lindex [loads_of [[$twin findITerm GCLK] getNet]] 0] getInst]
  set twin_leaves [lmap iterm [loads_of [[$twin_root findITerm Y] getNet]] { $iterm getInst }]
  set sinks 0
  foreach leaf $twin_leaves { incr sinks [llength [loads_of [[$leaf findITerm Y] getNet]]] }
  set per_leaf [expr {max(1, int(ceil(double($sinks) / [llength $twin_leaves])))}]
  set root_master [[$twin_root getMaster] getName]
  set leaf_master [[[lindex $twin_leaves 0] getMaster] getName]

  set gclk [[$gate findITerm GCLK] getNet]
  set flops [lmap iterm [loads_of $gclk] { $iterm getInst }]
  set flops [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
  set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  set root [odb::dbInst_create $::block [$::db findMaster $root_master] "clkbuf_0_$name"]
  set trunk [odb::dbNet_create $::block "clknet_0_$name"]
  [$root findITerm A] connect $gclk
  [$root findITerm Y] connect $trunk
  $root setLocation {*}[$gate getLocation]
  lappend ::new_cells $root
  set leaves [expr {int(ceil(double([llength $flops]) / $per_leaf))}]
  for {set index 0} {$index < $leaves} {incr index} {
    set group [lrange $flops [expr {$index * [llength $flops] / $leaves}] [expr {($index + 1) * [llength $flops] / $leaves - 1}]]
    set leaf [odb::dbInst_create $::block [$::db findMaster $leaf_master] "clkbuf_leaf_${index}_$name"]
    set leaf_net [odb::dbNet_create $::block "clknet_leaf_${index}_$name"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry flop x y
      set clock [$flop findITerm CLK]
      $clock disconnect
      $clock connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend ::new_cells $leaf
  }
  $trunk setSigType CLOCK
  $gclk setSigType CLOCK
  flow_note "tree of [$gate getName]: $root_master and $leaves $leaf_master leaves of up to $per_leaf flops, as [$twin getName]'s"
}

set tree_cells {}
set count_before [llength $new_cells]
foreach pair $new_gates {
  build_gated_tree {*}$pair
}
set tree_cells [lrange $new_cells $count_before end]
foreach inst $tree_cells { $inst setPlacementStatus PLACED }
if {[llength $tree_cells]} { legalize_new $tree_cells }

# Start cells stay locked in place through the routing and the repairs, whose legalization would nudge them
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# Count every chain from its scan input to its scan output, for the scan shift check's record. From each net the
# next link is found through buffers and inverters to a scan input pin or the chain's output port.
proc next_link {net} {
  set work [list $net]
  for {set seen 0} {[llength $work] && $seen < 200} {incr seen} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc chain_length {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set clock ""
  while {1} {
    set link [next_link $net]
    if {![llength $link]} { flow_fail "chain $chain ends at net [$net getName]" }
    lassign $link kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { flow_fail "chain $chain ends at $object" }
      return [list $flops $clock]
    }
    incr flops
    if {$clock eq ""} { set clock [clock_source $object] }
    if {$flops > 100000} { flow_fail "chain $chain does not end" }
    set net [[$object findITerm QN] getNet]
  }
}
set lengths [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [chain_length $chain] flops clock
  dict lappend lengths $clock [list $chain $flops]
}
dict for {clock chains} $lengths {
  set total 0
  foreach entry $chains { incr total [lindex $entry 1] }
  flow_note "scan stitch: $total $clock flops in chains [join [lmap entry $chains { lindex $entry 0 }] { }] of [join [lmap entry $chains { lindex $entry 1 }] {, }]"
}

# The repairs below may add cells and size new ones, but no start cell changes and no port buffer is replaced
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr held
}
foreach name {input_scan_in_4 input_scan_in_5} {
  [find_inst $name] setDoNotTouch 1
}
foreach net $port_nets { $net setDoNotTouch 1 }
flow_note "held: $held start cells and the new port buffers kept from the repairs"

# Route the nets whose pins changed, and the new ones
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
unsuppress_message STA 3192
refresh_budgets
flow_note "patched and routed: $rerouted nets routed again, worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/patch_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/patch_hold_$corner.txt
}

# Repair on the extracted wires, then slew with the scan enable's nets, which sit under case analysis. Sign-off
# read the ECO's new paths up to 14 ps worse than the flow at a 5 ps margin (the sum registers' new gates and the
# wire behind the new scan_in[5] port buffer), so the ECO's repairs, which only touch new cells and nets, aim higher.
set eco_setup_margin 25
with_partition_margin { repair_on_routes $eco_setup_margin $hold_margin $platform/rcx_patterns.rules }
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10 -case_ports
refresh_budgets
legalize_new [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [continue] : $inst} }]
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_slew_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
check_antennas -report_file $build/reports/eco_antennas.txt

# Let sign-off and later stages size and place what they like again
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $port_nets { $net setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name {input_scan_in_4 input_scan_in_5} {
  [find_inst $name] setDoNotTouch 1
}
set handle [open $build/reports/eco_removed.txt w]
puts $handle [join $removed_cells \n]
close $handle

# The removed start cells, for the sign-off configuration's frozen placement
set handle [open $build/frozen_except.toml w]
puts $handle "# Generated by flow/ecru_pgv_eco/patch.tcl: the start cells that the ECO removed. The sign-off configuration"
puts $handle "# includes the copy committed in eco/, and its rebuilt item holds that copy equal to the ECO stage's."
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name $removed_names { puts $handle "  '$name'," }
puts $handle "\]"
close $handle
flow_note "eco: [llength $new_cells] cells added by the patch, [llength $removed_cells] removed, worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
save_stage 1_patch
