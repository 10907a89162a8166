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
