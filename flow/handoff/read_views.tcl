# Read-back of the block's LEF and timing view, as an integrator links them

set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set lef $::env(HANDOFF_LEF)
set view $::env(HANDOFF_LIB)
set boundary $::env(HANDOFF_BOUNDARY)
set block $::env(HANDOFF_BLOCK)
set result $::env(HANDOFF_PORTS)

proc read_back_fail {text} {
  puts "read-back: FAIL $text"
  exit 1
}

# Read the technology and cells, the block's abstract, and the corner's cells for the port drivers
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef
suppress_message STA 1122
foreach lib $::env(SLOW_LIBS) {
  read_liberty [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
}
read_liberty $view
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { read_back_fail "$lef has no macro $block" }

# Write a shell that places the block with each LEF pin on a port of the same name
set buses [dict create]
set pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set pins $base $direction
  } else {
    dict set pins $name $direction
  }
}
set shell [file rootname $result].shell.v
set handle [open $shell w]
puts $handle "module ${block}_shell ([join [dict keys $pins] {, }]);"
dict for {name direction} $pins {
  set range ""
  if {[dict exists $buses $name]} {
    set indices [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $handle "  $direction $range$name;"
}
puts $handle "  $block u_block ([join [lmap name [dict keys $pins] { string cat ".$name" "($name)" }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $shell
link_design ${block}_shell
puts "read-back: $block linked from $lef and $view, [dict size $pins] signal ports"

# Check that every signal pin of the abstract has its port in the timing view
set cell [lindex [get_lib_cells -quiet */$block] 0]
if {$cell eq ""} { read_back_fail "$view has no cell $block" }
set missing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} { lappend missing [$mterm getName] }
}
if {[llength $missing]} { read_back_fail "[llength $missing] LEF pins have no port in $view, such as [lindex $missing 0]" }

# Time the shell against the boundary constraints
read_sdc $boundary
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set handle [open $result w]
puts $handle "port direction setup_ps hold_ps"
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  puts $handle "[get_full_name $port] input [get_property $port slack_max] [get_property $port slack_min]"
}
foreach port [all_outputs] {
  puts $handle "[get_full_name $port] output [get_property $port slack_max] [get_property $port slack_min]"
}
close $handle
puts "read-back: port slacks in $result, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
