# Top placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan $sdc
set block [ord::get_db_block]

# Port buffers on every port, in RVT like the rest of the top; the RX ports' buffers go to the north strip
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The RX port buffers join the north strip's fence
set strip_group [$block findGroup north_strip_cells]
if {$strip_group eq "NULL"} { flow_fail "the floorplan has no north strip fence" }
set fenced 0
foreach port [ports_matching {rx_p?_*}] {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $strip_group addInst $inst
      incr fenced
    }
  }
}
if {$fenced != [llength [ports_matching {rx_p?_*}]]} {
  flow_fail "$fenced port buffers for [llength [ports_matching {rx_p?_*}]] RX ports"
}
flow_note "$fenced RX port buffers in the north strip's fence"

# Timing-driven placement at the slow corner
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
flow_note "global placement: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps"

# Stitch one clock domain's flops into its chains: flops sorted west to east into equal columns, each chain running
# north along its column's west half and back south along its east half. ASAP7's scan flops have only QN, so every
# chain inverts at each flop.
# A scan port's buffer stands at its pin, as buffer_ports places the others, so the repairs that keep off port
# nets can still buffer the long wire to the chain
proc place_at_port {inst port} {
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $inst setPlacementStatus PLACED
}

proc stitch_domain {flops chains} {
  set block [ord::get_db_block]
  set places {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend places [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set places [lsort -integer -index 1 $places]
  set total [llength $places]
  set count [llength $chains]
  if {$total < $count} { flow_fail "$total scan flops for $count chains" }
  set lengths {}
  foreach chain $chains index [lsort -integer [lmap chain $chains { lsearch $chains $chain }]] {
    set column [lrange $places [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set middle [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]

    # Keep a synchronizer's first stage off the end of a chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp -- $::sync_first_stage [[lindex $order $end] getName]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $moved]]
    }

    # Link scan_in through a port buffer at its pin, the flops and scan_out
    set port [$block findBTerm "$::scan_in_port\[$chain\]"]
    set input [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    [$input findITerm A] connect [$port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input findITerm Y] connect $previous
    place_at_port $input $port
    foreach flop $order {
      set data [$flop findITerm SI]
      $data disconnect
      $data connect $previous
      set previous [output_net $flop QN]
    }
    set out_net [[$block findBTerm "$::scan_out_port\[$chain\]"] getNet]
    release_driver $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_at_port $buffer [$block findBTerm "$::scan_out_port\[$chain\]"]
    lappend lengths [llength $order]
  }
  return $lengths
}

# Scan chains by clock domain, so that no chain mixes domains
set domains {}
foreach flop [scan_flops] {
  dict lappend domains [clock_source $flop] $flop
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    flow_fail "[llength $flops] scan flops are clocked from '$clock', which has no chains"
  }
}
dict for {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} { flow_fail "no scan flop is clocked from $clock" }
  set lengths [stitch_domain [dict get $domains $clock] $chains]
  flow_note "scan stitch: [llength [dict get $domains $clock]] $clock flops in chains $chains of [join $lengths {, }]"
}
global_connect

# Keep the port buffers, the scan ports' included, from every repair from here on
guard_port_buffers {core_clk fabric_clk}

# Repair, with a buffer tree on scan_en, and legal places
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

# Repair again from legal places, which can undo a repair's gain
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# Checks and reports
check_supply_pins
check_supply_grid $supply_nets
check_constrained $build/reports/place_constrained.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/reports/place_worst.txt
report_design_area > $build/reports/place_area.txt
report_cell_usage > $build/reports/place_cells.txt

# Pins by edge
set sides [dict create north 0 south 0 west 0 east 0]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    dict incr sides north
  } elseif {[$box yMin] == [$die yMin]} {
    dict incr sides south
  } elseif {[$box xMin] == [$die xMin]} {
    dict incr sides west
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr sides east
  }
}
flow_note "pins: [dict get $sides north] north, [dict get $sides south] south, [dict get $sides west] west, [dict get $sides east] east"

# Own cells, without taps, and their area
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
flow_note "placement: [format %.1f [sta::worst_slack -max]] ps worst slack, [format %.1f [sta::worst_slack -min]] ps worst hold slack, [format %.0f [sta::total_negative_slack -max]] ps total, $cells cells of [format %.0f $area] um2, [format %.1f [expr {100.0 * $area / $row_area}]]% of the top's rows"

save_stage 2_place
