# scan_en at the scan enables

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF)
set block [expr {[info exists ::env(HANDOFF_BLOCK)] ? $::env(HANDOFF_BLOCK) : "ecru_pgv"}]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$out/sdc/$block.shift.sdc"}]
set report $out/checks/scan_en_$corner.txt
file mkdir $out/checks

proc scan_en_fail {text} {
  puts "handoff: FAIL $text"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

# Read the shift constraints and free scan_en. Its budget gives way to a delay of 0 at the pin, so each arrival
# counts from the pin's own edge, behind the constraints' port driver and with their 5% derates.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set port [get_ports scan_en]
unset_case_analysis $port
unset_input_delay -clock [get_clocks core_clk] $port
set_input_delay 0 -clock [get_clocks core_clk] $port
foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 0.001} {
    scan_en_fail "scan_en's $property is $value ps, not the 0 ps set at the pin"
  }
}

# Collect the SE pin of every scan flop and clock gate. The spare clock gates have SE on their cluster's zero net
# and are left out. Every other SE pin must be reached from scan_en.
set groups [dict create]
set spares 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    set kind flops
  } elseif {[string match ICG* $master]} {
    set kind gates
  } else {
    continue
  }
  set name [get_full_name $cell]
  if {$kind eq "gates" && [regexp {(^|/)spare_[0-9]+_icg$} $name]} {
    incr spares
    continue
  }
  set level [expr {[regexp {^u_port[0-3]/} $name] ? "partition" : "top"}]
  dict lappend groups "$level $kind" [get_pins $name/SE]
}
if {![dict exists $groups "top flops"]} {
  scan_en_fail "no scan flop found in the top"
}
if {![info exists ::env(HANDOFF_NETLIST)] && ![dict exists $groups "partition flops"]} {
  scan_en_fail "no scan flop found in the partitions"
}

# Take the earliest and latest arrival and the worst transition in each group
set handle [open $report w]
puts $handle "# scan_en at the scan enables, $corner corner, shift constraints without the case analysis on scan_en"
set wires [expr {[info exists ::env(HANDOFF_NETLIST)] ? "no wires" : "wires of both levels"}]
puts $handle "# Input delay 0 ps at scan_en, driver BUFx4_ASAP7_75t_R from a 0 ps edge, 5% derates, $wires."
puts $handle "# Spare clock gates left out, their SE tied to the cluster's zero net: $spares"
puts $handle "level kind pins earliest_ps earliest_pin latest_ps latest_pin transition_ps transition_pin"
set unreached {}
set all [list 0 1e30 - -1e30 - -1e30 -]
proc note_pin {summary name early late slew} {
  upvar 1 $summary values
  lset values 0 [expr {[lindex $values 0] + 1}]
  if {$early < [lindex $values 1]} { lset values 1 $early; lset values 2 $name }
  if {$late > [lindex $values 3]} { lset values 3 $late; lset values 4 $name }
  if {$slew > [lindex $values 5]} { lset values 5 $slew; lset values 6 $name }
}
dict for {group pins} $groups {
  set row [list 0 1e30 - -1e30 - -1e30 -]
  foreach pin $pins {
    set name [get_full_name $pin]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {abs($early) > 1e29 || abs($late) > 1e29} {
      lappend unreached $name
      continue
    }
    note_pin row $name $early $late $slew
    note_pin all $name $early $late $slew
  }
  lassign $row count early early_pin late late_pin slew slew_pin
  puts $handle [format "%s %d %.1f %s %.1f %s %.1f %s" $group $count $early $early_pin $late $late_pin $slew $slew_pin]
}
lassign $all count early early_pin late late_pin slew slew_pin
puts $handle [format "all enables %d %.1f %s %.1f %s %.1f %s" $count $early $early_pin $late $late_pin $slew $slew_pin]
close $handle
if {[llength $unreached]} {
  scan_en_fail "[llength $unreached] scan enables are not reached from scan_en, such as [lindex $unreached 0]"
}
puts [format "handoff: %s scan_en at %d scan enables, earliest %.1f ps, latest %.1f ps, worst transition %.1f ps, in %s" \
  $corner $count $early $late $slew $report]
