# Hold tables of a timing view against the timer

# A move beyond the read-back's tolerance would hide a fault that the read-back exists to find, so it stops the
# session. The largest move seen so far was 5.8 ps (txp_ready at SS, release 1.2's layouts).
set hold_bound 6.0

# Find each input's hold tables in the given view
set handle [open $hold_source]
set lines [split [read -nonewline $handle] \n]
close $handle
set holds [dict create]
set starts [dict create]
set template ""
set pin ""
set type ""
set index 0
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {$template ne "" && [regexp {^\s*index_[12]\("([-0-9.e+]+)} $line -> start]} {
    dict lappend starts $template $start
  } elseif {[regexp {^\s*cell\s*\(} $line]} {
    set template ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[string match hold_* $type] && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table]} {
    if {$type ne "hold_rising" || ([dict exists $holds $pin] && [dict get $holds $pin clock] ne $related)
        || ![dict exists $starts $table] || [dict get $starts $table] ne {0 0}} {
      puts "handoff: FAIL $pin has a $type check on $related in $table that the hold comparison does not handle"
      exit 1
    }
    dict set holds $pin clock $related
    dict set holds $pin $edge [expr {$index + 1}]
  }
  incr index
}
puts "handoff: $corner hold tables of [dict size $holds] pins read from $hold_source"

# Time the same inputs as the writer does: no driver, no slew, each input at its clock's edge, no uncertainty and
# no output budgets. The writer times some cell arcs shorter than the timer (the txp_ready holds of release 1.2 came
# out 5.8 ps long at SS), so each hold table is moved to the timer's own figure at its first point.
set clocks [dict create]
foreach clock [all_clocks] {
  dict set clocks [get_full_name [get_property $clock sources]] $clock
  unset_output_delay -clock $clock [all_outputs]
  set_clock_uncertainty -hold 0 $clock
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $holds $name]} continue
  set clock [dict get $clocks [dict get $holds $name clock]]
  set_input_delay 0 -clock $clock $port
  lappend inputs $port $clock
}
if {[llength $inputs] != 2 * [dict size $holds]} {
  puts "handoff: FAIL [dict size $holds] pins have hold checks in the view, [expr {[llength $inputs] / 2}] of them inputs"
  exit 1
}

# Move the tables that differ from the timer
set moved 0
set largest 0.0
set largest_port ""
set beyond {}
foreach {port clock} $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    if {![dict exists $holds $name $edge]} continue
    set slack [get_property $port slack_min_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      puts "handoff: FAIL the timer finds no hold path from $name ($edge) where the view has a hold check"
      exit 1
    }
    set first [dict get $holds $name $edge]
    if {![regexp {^\s*values\("([-0-9.e+]+)} [lindex $lines $first] -> written]} {
      puts "handoff: FAIL the hold table of $name ($edge) does not begin with its values: [lindex $lines $first]"
      exit 1
    }
    set shift [expr {-$slack - $written}]
    if {abs($shift) < 0.05} continue
    set last $first
    while {![string match {*);*} [lindex $lines $last]]} { incr last }
    for {set row $first} {$row <= $last} {incr row} {
      set line [lindex $lines $row]
      regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail
      set values [join [lmap value [split $values ,] { format %.2f [expr {$value + $shift}] }] ,]
      lset lines $row "$head$values$tail"
    }
    puts [format "handoff: %s hold of %s (%s) moved from %.2f to %.2f ps, the timer's figure" \
      $corner $name $edge $written [expr {-$slack}]]
    incr moved
    if {abs($shift) > abs($largest)} {
      set largest $shift
      set largest_port "$name ($edge)"
    }
    if {abs($shift) > $hold_bound} {
      lappend beyond "$name ($edge)"
    }
  }
}
if {[llength $beyond]} {
  puts [format "handoff: FAIL %d hold tables would move by more than %.1f ps, most %+.2f ps at %s" \
    [llength $beyond] $hold_bound $largest $largest_port]
  exit 1
}
set handle [open $view w]
puts $handle [join $lines \n]
close $handle
puts [format "handoff: %s hold tables of %d inputs compared with the timer, %d moved%s" $corner \
  [dict size $holds] $moved [expr {$moved ? [format ", most %+.2f ps at %s" $largest $largest_port] : ""}]]

# Take the inputs' own budgets back
foreach {port clock} $inputs {
  unset_input_delay -clock $clock $port
}
