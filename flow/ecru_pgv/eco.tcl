# Top ECO on the routed database

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_route $sdc
plain_repairs
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
set block [ord::get_db_block]

# Delay of a cell from its input to its output at the fast corner, the later of the two edges
proc fast_delay {inst} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $inst/A] arrival_min_$edge]
    set out [get_property [get_pins $inst/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

# The hold buffers that the repairs put ahead of an output port, nearest the port first, past its port buffer
proc hold_chain {port} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match hold* [$inst getName]]} {
      lappend chain [$inst getName]
    } elseif {![string match output* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Take a buffer out, its loads joining its input net, whose wire is routed again
proc remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set ports [$output_net getBTerms]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  if {[llength $ports]} {
    # Keep the port's own net, and move the input net's driver onto it
    set driver [$input_net getFirstOutput]
    $driver disconnect
    $driver connect $output_net
    foreach iterm [$input_net getITerms] {
      $iterm disconnect
      $iterm connect $output_net
    }
    odb::dbNet_destroy $input_net
    set input_net $output_net
  } else {
    odb::dbNet_destroy $output_net
  }
  if {[$input_net getWire] ne "NULL"} { odb::dbWire_destroy [$input_net getWire] }
}

# The hold repairs before the last balance of the trees left hold buffers ahead of some output ports that the
# final clocks no longer need, and they cost those ports' setup. Take them out, nearest the port first, while
# every path through them keeps the hold margin and a reserve at both corners.
suppress_message STA 3192
global_route -start_incremental
set removed 0
set ports 0
foreach port [lsort [lmap object [get_ports -filter "direction == output" *] { get_name $object }]] {
  set paths [find_timing_paths -path_delay max -to [get_ports $port]]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] > $eco_setup_floor} continue
  set taken 0
  foreach name [hold_chain $port] {
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack - [fast_delay $name] < $hold_margin + $eco_hold_reserve} break
    remove_buffer $name
    incr taken
  }
  if {$taken} {
    incr ports
    incr removed $taken
  }
}
flow_note "$removed hold buffers taken out ahead of $ports output ports"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
unsuppress_message STA 3192
refresh_budgets
flow_note "eco: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

save_stage 4_eco
