# Clock arrivals at the partitions' registers and at the top's own

# Read one of the view's clock tree tables at a slew, straight or extended from its end points
proc view_clock_tree_path {view type slew} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set pattern "timing_type : $type;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text -> template values]} {
    flow_fail "$view has no $type table"
  }
  if {![regexp "lu_table_template\\($template\\) .\\s*variable_1 : \\w+;\\s*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
    flow_fail "$view has no template $template"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 2}]
  set at 0
  while {$at < $last && $slew > [lindex $slews [expr {$at + 1}]]} { incr at }
  lassign [lrange $slews $at [expr {$at + 1}]] slew0 slew1
  lassign [lrange $delays $at [expr {$at + 1}]] delay0 delay1
  return [expr {$delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}

# Early and late clock arrival at a pin at a corner, and their middle, as sign-off takes it
proc pin_clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no rising $clock arrival at $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# The partitions' own tree from their views, and the arrival at their registers against the top's mean.
# The slow corner reads the view at the pin's slowest slew and the fast corner at its fastest.
proc report_partition_arrivals {clock report} {
  set views [dict create slow $::views/${::port_master}_SS.lib fast $::views/${::port_master}_FF.lib]
  set top [::clock_arrival::sinks $clock]
  set handle [open $report w]
  puts $handle [format "%-8s %-40s %9s %9s %9s %9s %9s" corner registers pin_ps tree_ps mean_ps earliest_ps latest_ps]
  set notes {}
  set gaps {}
  foreach corner {slow fast} {
    if {![dict exists $top $corner]} { flow_fail "no $clock registers of the top at the $corner corner" }
    set times [dict values [dict get $top $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set side [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]
    set worst 0.0
    foreach inst [lsort -dictionary [lmap inst [instances_of $::port_master] { $inst getName }]] {
      set pin [get_pins $inst/$clock]
      set arrival [pin_clock_arrival $pin $corner $clock]
      set slew [get_property $pin $side]
      set view [dict get $views $corner]
      set early [view_clock_tree_path $view min_clock_tree_path $slew]
      set late [view_clock_tree_path $view max_clock_tree_path $slew]
      set tree [expr {($early + $late) / 2.0}]
      set registers [expr {$arrival + $tree}]
      puts $handle [format "%-8s %-40s %9.1f %9.1f %9.1f %9.1f %9.1f" $corner "$inst port registers" $arrival $tree \
        $registers [expr {$arrival + $early}] [expr {$arrival + $late}]]
      if {abs($registers - $mean) > abs($worst)} { set worst [expr {$registers - $mean}] }
    }
    puts $handle [format "%-8s %-40s %9s %9s %9.1f %9.1f %9.1f" $corner "top's own $clock registers ([llength $times])" - - \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend notes "$corner [format %+.1f $worst]"
    dict set gaps $corner $worst
  }
  close $handle
  flow_note "partition registers against the top's mean arrival: [join $notes {, }] ps"
  return $gaps
}

# Earliest data arrival at a pin at a corner, launched by a rising clock edge
proc pin_data_early {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set earliest ""
  foreach line [split $text \n] {
    if {![string match "($clock ^)*" $line]} continue
    foreach {edge times} [lrange $line 2 end] {
      set early [lindex [split $times :] 0]
      if {[string is double -strict $early] && ($earliest eq "" || $early < $earliest)} { set earliest $early }
    }
  }
  if {$earliest eq ""} { flow_fail "no $clock data arrival at [get_full_name $pin] at the $corner corner" }
  return $earliest
}

# Room for hold at the partitions' inputs: the earliest data arrival at each pin, less the latest clock arrival at
# the partition's clock pin and its own tree to the mean register, from its view. A partition's flow may take a
# group's least room, less a margin, as the -min input delay of its hold repair.
proc report_partition_input_room {clock groups report} {
  set views [dict create slow $::views/${::port_master}_SS.lib fast $::views/${::port_master}_FF.lib]
  set handle [open $report w]
  puts $handle [format "%-8s %-8s %-32s %9s %9s %9s %9s" corner group "least room at" data_ps clock_ps tree_ps room_ps]
  set notes {}
  foreach corner {slow fast} {
    set side [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]
    dict for {group patterns} $groups {
      set least ""
      foreach inst [lsort -dictionary [lmap inst [instances_of $::port_master] { $inst getName }]] {
        set clock_pin [get_pins $inst/$clock]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
        if {![regexp "\\($clock \\^\\) r \[0-9.\]+:(\[0-9.\]+)" $text -> clock_late]} {
          flow_fail "no rising $clock arrival at $inst/$clock at the $corner corner"
        }
        set slew [get_property $clock_pin $side]
        set view [dict get $views $corner]
        set tree [expr {([view_clock_tree_path $view min_clock_tree_path $slew] + [view_clock_tree_path $view max_clock_tree_path $slew]) / 2.0}]
        foreach pattern $patterns {
          foreach pin [get_pins -quiet $inst/$pattern] {
            if {[get_property $pin direction] ne "input"} continue
            set data [pin_data_early $pin $corner $clock]
            set room [expr {$data - $clock_late - $tree}]
            if {$least eq "" || $room < [lindex $least 0]} {
              set least [list $room [get_full_name $pin] $data $clock_late $tree]
            }
          }
        }
      }
      if {$least eq ""} { flow_fail "no partition input matches the group $group" }
      lassign $least room name data clock_late tree
      puts $handle [format "%-8s %-8s %-32s %9.1f %9.1f %9.1f %9.1f" $corner $group $name $data $clock_late $tree $room]
      lappend notes "$group $corner [format %+.1f $room]"
    }
  }
  close $handle
  flow_note "room for hold at the partitions' inputs: [join $notes {, }] ps"
}
