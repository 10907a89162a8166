# Spare rewiring of the released top

read_db $::env(ECO_START)
set block [ord::get_db_block]

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] != "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {instance pin name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst == "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name for $instance/$pin"
  }
  # Lift the spares' guard for the edit, and put it back
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set nets [list $net]
  if {$old != "NULL"} {
    lappend nets $old
  }
  set guards {}
  foreach touched $nets {
    lappend guards [$touched isDoNotTouch]
    $touched setDoNotTouch 0
  }
  if {$old != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach touched $nets guard $guards {
    $touched setDoNotTouch $guard
  }
  $inst setDoNotTouch $guarded
}

# Count the cells, so that the stage can show that none is added or removed
set cells_before [llength [$block getInsts]]

# Rewire the spares
source $::env(ECO_BUILD)/rewire_commands.tcl

# Remove the wiring of every net whose pins changed
set changed [split [string trim [read [open $::env(ECO_BUILD)/changed_nets.txt]]] "\n"]
foreach name $changed {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: changed net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets unwired for rerouting"

# Guard the new port buffer of ahb_hprot[1] as the flow guards every other
set port_net [$block findNet {ahb_hprot[1]}]
foreach iterm [$port_net getITerms] {
  [$iterm getInst] setDoNotTouch 1
}
$port_net setDoNotTouch 1

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: cell count changed from $cells_before to $cells_after"
}
puts "eco: $cells_after cells, none added or removed"

write_db $::env(ECO_BUILD)/1_rewire.odb
write_def $::env(ECO_BUILD)/1_rewire.def
write_verilog $::env(ECO_BUILD)/1_rewire.v
