# Toy rewire of cluster 27

set here [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_BUILD)
source $here/../../../flow/common.tcl
source $here/../../../flow/ecru_pgv/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/$macro_master.lef
read_lef $::env(PORT_VIEWS)/$port_master.lef
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { flow_fail "no net $name" }
  return $net
}

proc move_pin {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set ::changed [$old getName] 1 }
  # Spares and their tie nets are dont_touch in the released database, and odb refuses to reconnect them until
  # that is lifted
  set held [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
  foreach object $held { $object setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  dict set ::changed [$net getName] 1
}

# Take the inverter and the NAND gate off the tie net, onto two signal nets nearby
set changed [dict create]
set inverted [odb::dbNet_create $block eco_toy_inverted]
move_pin spare_27_inv0 A [find_net _00964_]
move_pin spare_27_inv0 Y $inverted
move_pin spare_27_nand2 A $inverted
move_pin spare_27_nand2 B [find_net _00973_]

# Remove the changed nets' wiring
set handle [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $handle $name
}
close $handle
flow_note "toy rewire: [dict size $changed] nets changed, [join [lsort [dict keys $changed]] { }]"

write_def $out/1_rewire.def
flow_note "wrote $out/1_rewire.def"
