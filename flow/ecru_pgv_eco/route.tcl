# ECO route of the changed nets

set here [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set eco_build $::env(ECO_BUILD)
source $here/../common.tcl
source $here/../ecru_pgv/settings.tcl

set eco_layers {M2 M3 M4 M5}
set eco_cuts {V1 V2 V3 V4}
set started [clock milliseconds]

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the patched top from DEF. A session read from the database crashed in this method. A routed DEF given in
# ECO_JUDGE is judged again without routing, which the readback and the bad inputs use.
set judge_only [expr {[info exists ::env(ECO_JUDGE)] && $::env(ECO_JUDGE) ne ""}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/$macro_master.lef
read_lef $::env(PORT_VIEWS)/$port_master.lef
if {$judge_only} {
  read_def $::env(ECO_JUDGE)
  set reports $eco_build/reports/judge_[file rootname [file tail $::env(ECO_JUDGE)]]
} else {
  read_def $eco_build/1_rewire.def
  set reports $eco_build/reports/2_route
}
set block [ord::get_db_block]
file mkdir [file dirname $reports]

# Read the changed nets, which the rewire left without wiring
set handle [open $eco_build/changed_nets.txt]
set changed {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[llength $name] != 1} { flow_fail "changed_nets.txt: unread line '$line'" }
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_fail "changed net $name is not in the DEF" }
  if {[$net isSpecial]} { flow_fail "changed net $name is a special net" }
  if {!$judge_only && [$net getWire] ne "NULL"} { flow_fail "changed net $name still has wiring in 1_rewire.def" }
  dict set changed $name $net
}
close $handle
if {![dict size $changed]} { flow_fail "changed_nets.txt lists no net" }
flow_note "[dict size $changed] changed nets"

# Hold every other net as special wiring, which the routers keep off and never move
proc hold_as_special {net} {
  set wire [$net getWire]
  set shapes 0
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  return $shapes
}

# Violations that the router's check finds in the whole layout
proc count_markers {report} {
  drt::check_drc -output_file $report
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}

if {$judge_only} {
  set violations [count_markers $reports.drc]
  flow_note "check: $violations violations in $::env(ECO_JUDGE) ([elapsed])"
} else {
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    incr held_shapes [hold_as_special $net]
    incr held
  }
  flow_note "held $held nets as special wiring, $held_shapes shapes ([elapsed])"

  # Route the changed nets on M2 to M5. Pins on M1 are reached by V1.
  set_routing_layers -signal [lindex $eco_layers 0]-[lindex $eco_layers end] \
    -clock [lindex $eco_layers 0]-[lindex $eco_layers end]
  global_route -verbose
  flow_note "global route done ([elapsed])"
  detailed_route -output_drc $reports.route_drc -bottom_routing_layer [lindex $eco_layers 0] \
    -top_routing_layer [lindex $eco_layers end] -verbose 1
  set route_violations [detailed_route_num_drvs]
  set check_violations [count_markers $reports.drc]
  set violations [expr {$route_violations + $check_violations}]
  flow_note "detailed route: $route_violations violations, check: $check_violations ([elapsed])"
}

# Shapes of a net's wiring as {layer xmin ymin xmax ymax}, each via as one group of its layer boxes
proc wire_groups {net} {
  set groups {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $groups }
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set group {}
      foreach box [$via getBoxes] {
        lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend groups [list via [$via getName] $group]
    } else {
      lappend groups [list wire [[$shape getTechLayer] getName] \
        [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
    }
  }
  return $groups
}

# Pin shapes of a net's instance terminals and ports
proc pin_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    set group {}
    foreach entry [$iterm getGeometries] {
      lassign $entry layer rect
      lappend group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $group]
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups [list "PIN [$bterm getName]" $group]
  }
  return $groups
}

proc find_root {index} {
  while {$::parent($index) != $index} {
    set ::parent($index) $::parent($::parent($index))
    set index $::parent($index)
  }
  return $index
}

# Terminals of a net that its wiring leaves apart from the first, by shapes that touch on one layer
proc open_terminals {net} {
  set pins [pin_groups $net]
  set groups [concat [lmap pin $pins { lindex $pin 1 }] [lmap item [wire_groups $net] { lindex $item 2 }]]
  array unset ::parent
  set boxes {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set ::parent($index) $index
    foreach box [lindex $groups $index] { lappend boxes [list $index {*}$box] }
  }

  # Sweep the boxes west to east, so each is compared only with those that start before it ends
  set boxes [lsort -integer -index 2 $boxes]
  set count [llength $boxes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $boxes $first] group layer xmin ymin xmax ymax
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $boxes $second] other other_layer other_xmin other_ymin other_xmax other_ymax
      if {$other_xmin > $xmax} break
      if {$layer ne $other_layer || $ymin > $other_ymax || $other_ymin > $ymax} continue
      set ::parent([find_root $group]) [find_root $other]
    }
  }
  set apart {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    if {[find_root $index] != [find_root 0]} { lappend apart [lindex $pins $index 0] }
  }
  return $apart
}

# Judge each changed net: wiring on M2 to M5 and V1 to V4 only, and every terminal reached
set faults 0
set report [open $reports.nets w]
puts $report "net terminals wire_um shapes layers"
dict for {name net} $changed {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  set layers [dict create]
  set length 0.0
  if {$wire ne "NULL"} { set length [um [$wire getLength]] }
  set items [wire_groups $net]
  foreach item $items {
    lassign $item kind layer
    dict incr layers $layer
    if {$kind eq "via"} {
      set cut [lindex [lmap box [lindex $item 2] { expr {[string match V* [lindex $box 0]] ? [lindex $box 0] : [continue]} }] 0]
      if {$cut ni $::eco_cuts} {
        puts "eco route: $name has via $layer through $cut"
        incr faults
      }
    } elseif {$layer ni $::eco_layers} {
      puts "eco route: $name has wire on $layer"
      incr faults
    }
  }
  if {$terminals >= 2} {
    if {$wire eq "NULL"} {
      puts "eco route: $name, with $terminals terminals, has no wiring"
      incr faults
    } else {
      set apart [open_terminals $net]
      if {[llength $apart]} {
        puts "eco route: $name is open at [llength $apart] of $terminals terminals: [join [lrange $apart 0 4] {, }]"
        incr faults
      }
    }
  }
  puts $report [format "%s %d %.3f %d %s" $name $terminals $length [llength $items] \
    [join [lmap {layer count} [dict get $layers] { expr {"$layer:$count"} }] ,]]
}
close $report
flow_note "changed nets judged ([elapsed]), see $reports.nets"

if {$violations || $faults} {
  if {!$judge_only} { write_def $eco_build/2_route_failed.def }
  flow_fail "ECO route: $violations violations (see $reports.drc), $faults faults on the changed nets"
}
if {$judge_only} {
  flow_note "ECO route: [dict size $changed] nets of $::env(ECO_JUDGE) on M2 to M5, no violations, none open"
} else {
  write_def $eco_build/2_route.def
  flow_note "ECO route: [dict size $changed] nets routed on M2 to M5, no violations, none open ([elapsed])"
}
