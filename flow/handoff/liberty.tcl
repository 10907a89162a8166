# Timing view of the block in one mode at one corner

set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set out $::env(HANDOFF)
set block [expr {[info exists ::env(HANDOFF_BLOCK)] ? $::env(HANDOFF_BLOCK) : "ecru_pgv"}]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$out/sdc/$block.$mode.sdc"}]
set tag [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set view $out/lib/${block}_$tag.lib
set flat_ports $out/checks/flat_ports_$tag.txt
set boundary $out/sdc/$block.$mode.boundary_$corner.sdc
file mkdir $out/lib $out/sdc $out/checks

source [file join [file dirname [info script]] flat_design.tcl]

# Read the constraints without their port drivers, which would count a driving cell into every arc of the view.
# The 5% derates stay, so the view's checks carry them. The router writes the delay arcs without them.
set ::clock_tree_built 1
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${block}_$tag -cell_name $block $view
puts "handoff: wrote $view from $sdc"

# Compare the hold tables of the view just written, or of a Liberty file given for a test, with the timer
set hold_source [expr {[info exists ::env(HANDOFF_HOLD_LIB)] ? $::env(HANDOFF_HOLD_LIB) : $view}]
source [file join [file dirname [info script]] hold_tables.tcl]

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
set handle [open $flat_ports w]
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
puts "handoff: flat port slacks in $flat_ports, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Write the boundary constraints for this corner. Each budget counts from a register's clock pin inside the block,
# so it moves to the block's pins by that pin's clock arrival here: late for input and hold output delays, early for
# setup output delays, as the timer takes them. The view's delay arcs and clock tree delays are nominal and its
# checks already derated, so the 5% derates stay and derate the arcs alone. The SRAM's own derate names a cell
# inside the block and has nothing to bind to at the boundary.
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set handle [open $boundary w]
puts $handle "# $block boundary constraints, $mode mode, $corner corner"
puts $handle "# Written by flow/handoff/liberty.tcl for lib/${block}_$tag.lib. Port budgets are at the block's pins."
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
