# Flow procedures shared by the levels

proc flow_note {text} {
  puts "flow: $text"
}

proc flow_fail {text} {
  puts "flow: FAIL $text"
  exit 1
}

# Read the constraints and wire values for a stage
proc read_timing_setup {sdc} {
  read_sdc $sdc
  apply_flow_input_delays
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  hold_spare_cells
}

# Time some inputs in the flow against tighter budgets than the constraints', where a level's settings list them
# as {clock -max|-min delay ports}. Sign-off and the level's views read the constraints alone.
proc apply_flow_input_delays {} {
  if {![info exists ::flow_input_delays]} return
  foreach entry $::flow_input_delays {
    lassign $entry clock side delay patterns
    set_input_delay {*}[at_mean_arrival $clock] $side $delay [get_ports $patterns]
  }
}

# Restart from a saved stage
proc load_stage {name sdc} {
  read_db $::build/$name.odb
  read_timing_setup $sdc
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  flow_note "saved $name"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Instances of a master, found by the master's name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The macro inside a wrapper, whichever separator the netlist uses
proc wrapper_macro {master wrapper} {
  foreach inst [instances_of $master] {
    if {[string match "${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  flow_fail "no $master inside $wrapper"
}

# Ports whose names match any of the patterns
proc ports_matching {patterns {except {}}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 }
    }
    foreach pattern $except {
      if {$name eq $pattern || [string match $pattern $name]} { set hit 0 }
    }
    if {$hit} { lappend found $name }
  }
  return $found
}

# Legal macros: placed, inside the core, on the manufacturing grid
# Place pins where a pin map puts them (scripts/pin_map.py writes the map from a layout): each at its offset along
# its edge, on its layer and at its size. Returns the pins placed; pins that the map leaves out are left for the
# caller, and a map pin that the design lacks stops the flow.
proc place_pins_from_map {path {only {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set llx [um [$die xMin]]
  set lly [um [$die yMin]]
  set urx [um [$die xMax]]
  set ury [um [$die yMax]]
  set handle [open $path]
  set placed {}
  while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 6} { flow_fail "pin map $path: unread line '$line'" }
    lassign $line name edge layer offset width length
    if {[llength $only] && $name ni $only} continue
    if {[$block findBTerm $name] eq "NULL"} { flow_fail "pin map $path names $name, which the design lacks" }
    switch -- $edge {
      north { set at [list $offset [expr {$ury - $length / 2.0}]]; set size [list $width $length] }
      south { set at [list $offset [expr {$lly + $length / 2.0}]]; set size [list $width $length] }
      west  { set at [list [expr {$llx + $length / 2.0}] $offset]; set size [list $length $width] }
      east  { set at [list [expr {$urx - $length / 2.0}] $offset]; set size [list $length $width] }
      default { flow_fail "pin map $path: $name on edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $at -pin_size $size
    lappend placed $name
  }
  close $handle
  return $placed
}

proc check_macros {master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set checked {}
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $checked {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_fail "macros $name and [$other getName] overlap"
      }
    }
    lappend checked $inst
  }
  flow_note "[llength $checked] macros fixed inside the core, on grid, apart"
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { flow_fail "$open supply pins are not on a supply net" }
}

# Whole supply nets; before legal placement only the grid itself can be judged
proc check_supply_grid {nets {stage placed}} {
  set options {}
  if {$stage ne "placed"} { set options -floorplanning }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow_fail "supply net $net is not whole: $message"
    }
  }
}

# Constraints that reach every endpoint
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $report
  report_checks -unconstrained -path_delay max -format end -group_path_count 5 >> $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp -line {^Warning|unconstrained|[1-9][0-9]* (unclocked|unconstrained)} $text]} {
    puts $text
    flow_fail "the constraints leave paths untimed, see $report"
  }
  flow_note "every endpoint is constrained"
}

# Scan flops in place of plain flops, with the enable on the scan enable port.
# Each flop is rebuilt under its own name, so the equivalence check pairs it with the RTL's register.
proc swap_to_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} continue
    set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  # Open every clock gate in shift, also those that synthesis inferred with a tied test pin
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable_net} {
      $test disconnect
      $test connect $enable_net
      incr gates
    }
  }
  flow_note "scan swap: $swapped flops, $gates clock gates joined to $scan_enable"
  return $swapped
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# Take a net's driver off, and remove what then drives nothing
proc release_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} { release_driver $input }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan chains stitched by place: flops sorted west to east into equal columns, each run north along the
# column's west half and back south along its east half, so both ends sit at the south pins.
# ASAP7's scan flops have only QN, so every chain inverts at each flop.
proc stitch_scan_chains {chains scan_in scan_out avoid_last} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total < $chains} { flow_fail "$total scan flops for $chains chains" }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]

    # Keep a synchronizer's first stage off the end of a chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $moved]]
    }

    # Link scan_in, the flops and scan_out
    set previous [[$block findBTerm "${scan_in}\[$chain\]"] getNet]
    foreach flop $order {
      set data [$flop findITerm SI]
      $data disconnect
      $data connect $previous
      set previous [output_net $flop QN]
    }
    set out_net [[$block findBTerm "${scan_out}\[$chain\]"] getNet]
    release_driver $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set lastbox [[lindex $order end] getBBox]
    $buffer setLocation [$lastbox xMin] [$lastbox yMin]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  flow_note "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Scan chains stitched again once the clock tree stands, so that neighbours in a chain share a clock leaf.
# Links between flops of unlike leaves took a hold buffer in two of five cases, links within a leaf none.
# The leaves are sorted west to east by their flops' centre and cut into equal columns as at the first stitch,
# and each chain runs north through the west half of its column's leaves and back south through the east half.
proc restitch_by_leaf {flops chains avoid_last} {
  set block [ord::get_db_block]
  set total [llength $flops]
  set count [llength $chains]
  if {$total < $count} { flow_fail "$total scan flops for $count chains" }

  # Each chain's head net, from its scan_in pin through any buffers
  set members [dict create]
  foreach flop $flops { dict set members [$flop getName] 1 }
  set heads {}
  foreach chain $chains {
    set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    set head ""
    for {set depth 0} {$depth < 8 && $head eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [dict exists $members [$inst getName]]} {
          set head $net
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$head eq ""} {
        if {$next eq ""} break
        set net $next
      }
    }
    if {$head eq ""} { flow_fail "no scan flop behind $::scan_in_port\[$chain\]" }
    lappend heads $head
  }

  # Flops by leaf net, with each leaf's centre
  set leaves [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
  }
  set groups {}
  dict for {leaf entries} $leaves {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set size [llength $entries]
    lappend groups [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] [lsort -integer -index 1 $entries]]
  }
  set groups [lsort -integer -index 0 $groups]

  # Leaves in x order, each leaf's flops in x order, cut into equal columns
  set sequence {}
  foreach group $groups {
    foreach entry [lindex $group 2] { lappend sequence [list {*}$entry [lindex $group 0] [lindex $group 1] [llength $sequence]] }
  }
  set lengths {}
  set crossings 0
  set old_nets {}
  foreach chain $chains head $heads index [lsort -integer [lmap chain $chains { lsearch $chains $chain }]] {
    set column [lrange $sequence [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

    # The column's part of each leaf, north on the west half and south on the east half
    set parts [dict create]
    foreach entry $column { dict lappend parts "[lindex $entry 3],[lindex $entry 4]" $entry }
    set part_list {}
    dict for {key entries} $parts { lappend part_list [list {*}[split $key ,] $entries] }
    set part_list [lsort -integer -index 0 $part_list]
    set middle [expr {[llength $part_list] / 2}]
    set north [lsort -integer -index 1 [lrange $part_list 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $part_list $middle end]]

    # Within a leaf, the nearest flop next
    set order {}
    set at_x [lindex $column 0 1]
    set at_y 0
    foreach part [concat $north $south] {
      set left [lindex $part 2]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [lindex $left $i] flop x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lassign [lindex $left $best] flop at_x at_y
        lappend order $flop
        set left [lreplace $left $best $best]
      }
    }

    # Keep a synchronizer's first stage off the end of a chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [lindex $order $end] in $avoid_last} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $moved]]
    }

    # Link the head, the flops and the scan_out buffer
    set previous $head
    set previous_leaf ""
    foreach flop $order {
      set data [$flop findITerm SI]
      set old [$data getNet]
      if {$old ne "NULL"} {
        lappend old_nets $old
        $data disconnect
      }
      $data connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
      set previous_leaf $leaf
      set previous [output_net $flop QN]
    }
    # Back from the scan_out pin through buffers that drive nothing else, the last of them takes the new last
    # flop. A repair buffer that also drives the old flop's functional loads stays where it is.
    set buffer ""
    set net [[$block findBTerm "$::scan_out_port\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$buffer ne "" && ($loads != 1 || [llength [$net getBTerms]])} break
      set buffer [$driver getInst]
      set net [[$buffer findITerm A] getNet]
    }
    if {$buffer eq ""} { flow_fail "no buffer ahead of $::scan_out_port\[$chain\]" }
    set input [$buffer findITerm A]
    lappend old_nets [$input getNet]
    set guarded [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $previous
    $buffer setDoNotTouch $guarded
    lappend lengths [llength $order]
  }

  # Buffers that fed the old links and now drive nothing
  set removed 0
  foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      set before [llength [$block getInsts]]
      release_driver $net
      incr removed [expr {$before - [llength [$block getInsts]]}]
    }
  }
  flow_note "scan restitch by leaf: [dict size $leaves] leaves, $crossings links between leaves, $removed unused buffers taken out"
  return $lengths
}

# Cell count, area, utilization and threshold-voltage shares of a placed block
proc report_placement_figures {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  array set flavour {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr flavour($vt) }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set handle [open $report w]
  puts $handle "figure value"
  puts $handle "cells $cells"
  puts $handle "taps $taps"
  puts $handle "macros $macros"
  puts $handle "cell_area_um2 [format %.1f $cell_area]"
  puts $handle "macro_area_um2 [format %.1f $macro_area]"
  puts $handle "core_area_um2 [format %.1f $core_area]"
  puts $handle "utilization_pct [format %.1f $utilization]"
  foreach vt {R L SL} name {rvt lvt slvt} {
    puts $handle "${name}_pct [format %.1f [expr {100.0 * $flavour($vt) / max($cells, 1)}]]"
  }
  close $handle
  flow_note "placed $cells cells, [format %.0f $cell_area] um2, utilization [format %.1f $utilization]%, SLVT [format %.1f [expr {100.0 * $flavour(SL) / max($cells, 1)}]]%"
}

# Register clock arrivals at each corner, as sign-off measures them: mean, spread and the farthest from the mean
proc report_clock_arrivals {clock report} {
  set handle [open $report w]
  puts $handle "corner registers mean_ps earliest_ps latest_ps farthest_from_mean_ps farthest_register"
  set spreads {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set farthest 0
    set far_pin ""
    dict for {pin time} $pins {
      if {abs($time - $mean) > $farthest} {
        set farthest [expr {abs($time - $mean)}]
        set far_pin [get_full_name $pin]
      }
    }
    puts $handle [format "%s %d %.1f %.1f %.1f %.1f %s" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $farthest $far_pin]
    lappend spreads [format "%s %.1f" $corner $farthest]
  }
  close $handle
  flow_note "clock arrivals, farthest register from the mean: [join $spreads {, }] ps"
}

# The clock gate of an SRAM's wrapper, whose output drives the macro's clock pin alone
proc macro_gate {inst} {
  set name [regsub {u_macro$} [$inst getName] u_gate.u_icg]
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} { flow_fail "no clock gate $name beside [$inst getName]" }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL" || $net ne [[$inst findITerm $::macro_clock_pin] getNet]} {
    flow_fail "$name does not drive the clock pin of [$inst getName]"
  }
  return $gate
}

# Take each SRAM's clock gate off the clock while the register tree is built, and return {macro gate net} for each
proc detach_macro_gates {master} {
  set found {}
  foreach inst [instances_of $master] {
    set gate [macro_gate $inst]
    set pin [$gate findITerm CLK]
    lappend found $inst $gate [$pin getNet]
    $pin disconnect
  }
  return $found
}

# The net one buffer nearer the root, or the net itself at the root
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
  return [[[$driver getInst] findITerm A] getNet]
}

# Hang an SRAM's clock gate on a net of the register tree, and drive the macro's clock pin from a strong
# buffer in the room in front of it, with the gate beside the buffer. The pin has 25 fF, which the gate alone
# can't drive within the clock slew limit.
proc hang_macro_gate {inst gate net} {
  set pin [$inst findITerm $::macro_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  [$gate findITerm CLK] connect $net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer_x [expr {$pin_x + $side * [dbu $::macro_clock_buffer_offset]}]
  insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [list "[$inst getName]/$::macro_clock_pin"] \
    -location [list [um $buffer_x] [um $pin_y]] -buffer_name [string map {. _} [$inst getName]]_clock
  $gate setLocation [expr {$buffer_x + $side * [dbu 2.0]}] $pin_y
  $gate setPlacementStatus PLACED
}

# Clock arrivals at the SRAMs' clock pins at each corner, and the setup slack at SS of each one's gate enable
proc report_macro_clocks {master report} {
  set handle [open $report w]
  puts $handle "corner macro pin_ps gate enable_setup_ps"
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
      set gate [regsub {u_macro$} [$inst getName] u_gate.u_icg]
      set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $gate/ENA]] 0]
      if {$path eq ""} { flow_fail "no setup path to $gate/ENA" }
      puts $handle [format "%s %s %.1f %s %.1f" $corner [$inst getName] $time $gate [get_property $path slack]]
    }
  }
  close $handle
}

# Spare-cell clusters for metal-only ECOs, two rows of the cluster's cells each, fixed before global placement
set spare_rows {
  {flop0 SDFHx1_ASAP7_75t_R icg ICGx1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}
  {flop1 SDFHx1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
   and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R inv0 INVx1_ASAP7_75t_R
   inv1 INVx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
}

proc spare_row_width {cells} {
  set width 0
  foreach {role master} $cells { incr width [[[ord::get_db] findMaster $master] getWidth] }
  return $width
}

# Free stretches of each row, as {y orient x_origin site {{from to} ...}}, outside placed cells, hard blockages,
# fenced regions and, where asked, soft blockages
proc spare_free_rows {with_soft} {
  set block [ord::get_db_block]
  set keep_out {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && !$with_soft} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set top [$box yMax]
    set used {}
    foreach area $keep_out {
      lassign $area llx lly urx ury
      if {$lly < $top && $ury > $y && $urx > [$box xMin] && $llx < [$box xMax]} { lappend used [list $llx $urx] }
    }
    set free {}
    set at [$box xMin]
    foreach span [lsort -integer -index 0 $used] {
      lassign $span from to
      if {$from > $at} { lappend free [list $at $from] }
      set at [expr {max($at, $to)}]
    }
    if {$at < [$box xMax]} { lappend free [list $at [$box xMax]] }
    lappend rows [list $y [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] $free]
  }

  # One entry for each height, the pieces of a row cut by macros joined
  set merged {}
  foreach row [lsort -integer -index 2 [lsort -integer -index 0 $rows]] {
    lassign $row y orient origin site free
    if {[llength $merged] && [lindex $merged end 0] == $y} {
      set last [lindex $merged end]
      set merged [lreplace $merged end end [lreplace $last 4 4 [lsort -integer -index 0 [concat [lindex $last 4] $free]]]]
    } else {
      lappend merged $row
    }
  }
  return $merged
}

# Stretches free in both of two rows
proc spare_common {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set from [expr {max([lindex $a 0], [lindex $b 0])}]
      set to [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$to > $from} { lappend common [list $from $to] }
    }
  }
  return $common
}

# Nearest place to x, y for a cluster of the given width: {cost row_index x} or {}
proc spare_spot {rows x y width height} {
  set best {}
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] low orient origin site free_low
    lassign [lindex $rows [expr {$index + 1}]] high - origin_high - free_high
    if {$high != $low + $height || $origin % $site != $origin_high % $site} continue
    set dy [expr {abs($low + $height - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    foreach span [spare_common $free_low $free_high] {
      lassign $span from to
      set first [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($to - $width - $origin) / $site) * $site}]
      if {$last < $first} continue
      set want [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
      set at [expr {min(max($want, $first), $last)}]
      set cost [expr {$dy + abs($at + $width / 2.0 - $x)}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $index $at] }
    }
  }
  return $best
}

# Take a placed stretch out of a row's free list
proc spare_take {rows index from to} {
  set row [lindex $rows $index]
  set free {}
  foreach span [lindex $row 4] {
    lassign $span a b
    if {$b <= $from || $a >= $to} {
      lappend free $span
      continue
    }
    if {$a < $from} { lappend free [list $a $from] }
    if {$b > $to} { lappend free [list $to $b] }
  }
  return [lreplace $rows $index $index [lreplace $row 4 4 $free]]
}

# Build one cluster at a row pair, its flops on the given clock nets
proc spare_cluster {number rows index x clock_nets scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set zero [odb::dbNet_create $block "spare_${number}_zero"]
  set one [odb::dbNet_create $block "spare_${number}_one"]
  set flops 0
  foreach cells $::spare_rows offset {0 1} {
    lassign [lindex $rows [expr {$index + $offset}]] y orient
    set at $x
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${number}_$role"]
      $inst setOrient $orient
      $inst setLocation $at $y
      $inst setPlacementStatus FIRM
      incr at [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[string match SDF* $master_name]} {
          switch $pin {
            CLK { $iterm connect [lindex $clock_nets $flops] }
            SE { $iterm connect $scan_enable }
            D { $iterm connect $zero }
          }
        } elseif {$role eq "tielo"} {
          $iterm connect $zero
        } elseif {$role eq "tiehi"} {
          $iterm connect $one
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $zero
        }
      }
      if {[string match SDF* $master_name]} { incr flops }
    }
  }
}

# Distance of each sample to the nearest cluster so far, with one more cluster's box
proc spare_reach {samples distance box} {
  lassign $box llx lly urx ury
  set result {}
  foreach sample $samples old $distance {
    lassign $sample x y
    set dx [expr {max(0, $llx - $x, $x - $urx)}]
    set dy [expr {max(0, $lly - $y, $y - $ury)}]
    lappend result [expr {min($old, $dx + $dy)}]
  }
  return $result
}

# Clusters on a lattice over the rows, then more where a row stretch is beyond reach of every cluster. A lattice
# point whose nearest room is farther than the snap distance is left to the second pass.
proc insert_spare_clusters {pitch first snap reach clocks_at scan_enable} {
  set block [ord::get_db_block]
  set rows [spare_free_rows 1]
  set open_rows [spare_free_rows 0]
  set height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
  set width [tcl::mathfunc::max {*}[lmap cells $::spare_rows { spare_row_width $cells }]]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set core [$block getCoreArea]

  # Row stretches to cover, sampled along each row
  set step [dbu 1.08]
  set samples {}
  foreach row [spare_free_rows 0] {
    lassign $row y - - - free
    foreach span $free {
      for {set x [lindex $span 0]} {$x <= [lindex $span 1]} {incr x $step} {
        lappend samples [list $x [expr {$y + $height / 2}]]
      }
    }
  }
  set distance [lrepeat [llength $samples] 1e12]
  set boxes {}

  # Lattice
  set number 0
  set lattice {}
  for {set y [expr {[$core yMin] + [dbu [lindex $first 1]]}]} {$y < [$core yMax]} {incr y [dbu [lindex $pitch 1]]} {
    for {set x [expr {[$core xMin] + [dbu [lindex $first 0]]}]} {$x < [$core xMax]} {incr x [dbu [lindex $pitch 0]]} {
      lappend lattice [list $x $y]
    }
  }
  set placed_lattice 0
  foreach point $lattice {
    lassign $point x y
    set spot [spare_spot $rows $x $y $width $height]
    if {![llength $spot] || [lindex $spot 0] > [dbu $snap]} continue
    lassign $spot - index at
    set low [lindex $rows $index 0]
    spare_cluster $number $rows $index $at [{*}$clocks_at [expr {$at + $width / 2}]] $enable_net
    foreach offset {0 1} {
      set rows [spare_take $rows [expr {$index + $offset}] $at [expr {$at + $width}]]
      set open_rows [spare_take $open_rows [expr {$index + $offset}] $at [expr {$at + $width}]]
    }
    set box [list $at $low [expr {$at + $width}] [expr {$low + 2 * $height}]]
    lappend boxes $box
    set distance [spare_reach $samples $distance $box]
    incr number
    incr placed_lattice
  }

  # Stretches out of reach, farthest first
  set limit [dbu $reach]
  while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach value $distance {
      if {$value > $worst} {
        set worst $value
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $limit} break
    if {$number >= 400} { flow_fail "spare clusters: more than 400 needed" }
    lassign [lindex $samples $worst_index] x y
    # Soft blockages, which keep room for hold buffers, take a cluster only where nothing else is in reach
    set spot [spare_spot $rows $x $y $width $height]
    if {![llength $spot] || [lindex $spot 0] > $limit} { set spot [spare_spot $open_rows $x $y $width $height] }
    if {![llength $spot]} { flow_fail "spare clusters: no room for a cluster near [um $x] [um $y]" }
    lassign $spot - index at
    set low [lindex $rows $index 0]
    spare_cluster $number $rows $index $at [{*}$clocks_at [expr {$at + $width / 2}]] $enable_net
    foreach offset {0 1} {
      set rows [spare_take $rows [expr {$index + $offset}] $at [expr {$at + $width}]]
      set open_rows [spare_take $open_rows [expr {$index + $offset}] $at [expr {$at + $width}]]
    }
    set box [list $at $low [expr {$at + $width}] [expr {$low + 2 * $height}]]
    lappend boxes $box
    set distance [spare_reach $samples $distance $box]
    if {[lindex $distance $worst_index] > $limit} {
      flow_fail "spare clusters: the nearest room to [um $x] [um $y] leaves it [format %.1f [um [lindex $distance $worst_index]]] um from a cluster"
    }
    incr number
  }

  set area 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  flow_note "spare cells: $number clusters ($placed_lattice on the lattice), [format %.1f $area] um2, farthest row stretch [format %.1f [um $worst]] um from a cluster"
  return $number
}

# Keep the spare cells and their tie nets from every repair and resize. The spare flops stay open to the scan
# stitch, which reconnects their scan inputs; the repairs cannot resize them, since every scan flop is barred.
proc hold_spare_cells {} {
  set cells [get_cells -quiet spare_* -filter "ref_name !~ SDF*"]
  if {[llength $cells]} {
    set_dont_touch $cells
    set_dont_touch [get_nets -quiet {spare_*_zero spare_*_one}]
  }
}

# Count of the decap and filler cells, and their area
proc report_fill {} {
  set counts [dict create DECAP 0 FILLER 0]
  set areas [dict create DECAP 0.0 FILLER 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach kind {DECAP FILLER} {
      if {[string match ${kind}* [$master getName]]} {
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  flow_note "fill: [dict get $counts DECAP] decap cells of [format %.1f [dict get $areas DECAP]] um2,\
[dict get $counts FILLER] filler cells of [format %.1f [dict get $areas FILLER]] um2"
}

# Keep each port buffer and the net between it and its port from later repairs, which at the top once replaced
# two scan input buffers with inverter pairs of large drive. Clock ports, and ports that took no buffer (the
# scan enable, under case analysis), are left free for the trees that the flow builds on them.
proc guard_port_buffers {clock_ports} {
  set guarded 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
    $net setDoNotTouch 1
    [lindex $buffers 0] setDoNotTouch 1
    incr guarded
  }
  flow_note "$guarded port buffers and their port nets kept from the repairs"
}
