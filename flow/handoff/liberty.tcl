# Timing view of the block at one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF)
set sdc $out/sdc/ecru_pgv.func.sdc
set ports {u_port0 u_port1 u_port2 u_port3}
file mkdir $out/lib $out/sdc $out/checks

# Read the corner's cells and the SRAM's one view. One corner a session keeps each view's clock-to-output its own.
suppress_message STA 1122
foreach lib $::env(SLOW_LIBS) {
  read_liberty [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
}
read_liberty $::env(MACRO_DIR)/lib/fakeram_256x64.lib

# Link both netlists of the hand-off, with the top's wires and each partition copy's
read_verilog $out/netlist/pgv_port.v
read_verilog $out/netlist/ecru_pgv.v
link_design -hier ecru_pgv
read_spef $out/spef/ecru_pgv.spef
foreach port $ports {
  read_spef -path $port $out/spef/pgv_port.spef
}
puts "handoff: $corner, both levels linked with their wires"

# Read the constraints without their port drivers, which would count a driving cell into every arc of the view.
# The 5% derates stay, so the view's checks carry them. The router writes the delay arcs without them.
set ::clock_tree_built 1
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set view $out/lib/ecru_pgv_$corner.lib
write_timing_model -library_name ecru_pgv_$corner -cell_name ecru_pgv $view
puts "handoff: wrote $view"

# Find each input's hold tables in the view
set handle [open $view]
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
  } elseif {[regexp {^\s*cell\(} $line]} {
    set template ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[string match hold_* $type] && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    if {$type ne "hold_rising" || ([dict exists $holds $pin] && [dict get $holds $pin clock] ne $related)
        || ![dict exists $starts $template] || [dict get $starts $template] ne {0 0}} {
      puts "handoff: FAIL $pin has a $type check on $related in $template that the hold comparison does not handle"
      exit 1
    }
    dict set holds $pin clock $related
    dict set holds $pin $edge [expr {$index + 1}]
  }
  incr index
}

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
  }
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

# Read the constraints again, drivers included, as flat timing reads them
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# List each port's worst setup and hold slack, clock ports aside
proc port_slacks {clock_ports} {
  set slacks [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    dict set slacks [get_full_name $port] [list [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Take each port's worst setup and hold slack on the flat design, then again without the credit for clock buffers
# that an output's launching register shares with the reference register. The view cannot hold that credit, because
# the reference register stands for one in the parent, which shares no buffer with the block.
set flat [port_slacks $clock_ports]
sta::set_crpr_enabled 0
set plain [port_slacks $clock_ports]
sta::set_crpr_enabled 1
set handle [open $out/checks/flat_ports_$corner.txt w]
puts $handle "port direction setup_ps hold_ps setup_credit_ps hold_credit_ps"
dict for {port values} $flat {
  lassign $values direction setup hold
  lassign [dict get $plain $port] - plain_setup plain_hold
  set credits [lmap with [list $setup $hold] without [list $plain_setup $plain_hold] {
    expr {[string is double -strict $with] && $with < 1e30 ? $with - $without : 0.0}
  }]
  puts $handle [format "%s %s %s %s %.4f %.4f" $port $direction $setup $hold {*}$credits]
}
close $handle
puts "handoff: flat port slacks in $out/checks/flat_ports_$corner.txt, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Write the boundary constraints for this corner. Each budget counts from a register's clock pin inside the block,
# so it moves to the block's pins by that pin's clock arrival here: late for input and hold output delays, early for
# setup output delays, as the timer takes them. The view's delay arcs and clock tree delays are nominal and its
# checks already derated, so the 5% derates stay and derate the arcs alone. The SRAM's own derate names a cell
# inside the block and has nothing to bind to at the boundary.
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set boundary $out/sdc/ecru_pgv.func.boundary_$corner.sdc
set handle [open $boundary w]
puts $handle "# ecru_pgv boundary constraints, func mode, $corner corner"
puts $handle "# Written by flow/handoff/liberty.tcl for lib/ecru_pgv_$corner.lib. Port budgets are at the block's pins."
set moved 0
set dropped {}
set references [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$|current_design)} $line]} continue
  if {[regexp {^set_timing_derate .*get_lib_cells \{fakeram_256x64/} $line]} continue
  if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind value middle pin rest]} {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set side [expr {[string match "* -max*" " $middle"] ? "max" : "min"}]
    if {$kind eq "input"} {
      set value [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    set line [format "%s %.4f %s %s" $command $value $middle $rest]
    regexp {get_clocks \{([^\}]+)\}} $middle -> clock
    dict set references $clock [format "%s late %.1f ps, early %.1f ps" [get_full_name [get_pins $pin]] $late $early]
    incr moved
  } elseif {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
    lappend dropped $line
    continue
  }
  puts $handle $line
}
close $handle
if {[llength $dropped]} {
  puts "handoff: FAIL the boundary constraints would lose [llength $dropped] lines on inner objects, such as [lindex $dropped 0]"
  exit 1
}
puts "handoff: wrote $boundary, $moved port delays moved to the pins"
dict for {clock arrival} $references {
  puts "handoff: $corner reference register of $clock: $arrival"
}
