# pgv_port floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/synth.v
link_design $block_name
read_timing_setup $sdc

# Outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Pins where the pin map puts them, every one of them
set placed [place_pins_from_map $pin_map]
set ports [ports_matching *]
if {[llength $placed] != [llength $ports]} {
  flow_fail "the pin map places [llength $placed] of the design's [llength $ports] pins"
}
flow_note "[llength $placed] pins from $pin_map"

# Macros flush with the core's west and east edges, on the site grid, and on the M4 track grid in y,
# since their pins are M4 stubs that the router reaches only on a track
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set site 0.054
set track 0.048
foreach {wrapper edge height orient} $macro_places {
  set inst [wrapper_macro $macro_master $wrapper]
  if {$edge eq "west"} {
    set x $core_llx
  } else {
    set x [expr {$core_llx + floor(($core_urx - $macro_width - $core_llx) / $site) * $site}]
  }
  if {$height eq "south"} {
    set y [format %.3f [expr {ceil($core_lly / $track - 1e-6) * $track}]]
  } else {
    set y [format %.3f [expr {floor(($core_ury - $macro_height) / $track + 1e-6) * $track}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  flow_note "macro [$inst getName] at $x $y $orient"

  # Keep cells off the macro and its halo
  odb::dbBlockage_create $block \
    [dbu [expr {max($x - $macro_halo, $core_llx)}]] [dbu [expr {max($y - $macro_halo, $core_lly)}]] \
    [dbu [expr {min($x + $macro_width + $macro_halo, $core_urx)}]] [dbu [expr {min($y + $macro_height + $macro_halo, $core_ury)}]]

  # Keep room for hold buffers in front of the pins. The blockage is soft, so the placer leaves it free
  # and later repairs may still put buffers there.
  if {$orient eq "MY"} {
    set room_left [expr {$x + $macro_width + $macro_halo}]
  } else {
    set room_left [expr {$x - $macro_halo - $pin_room_width}]
  }
  set room [odb::dbBlockage_create $block [dbu $room_left] [dbu $y] \
    [dbu [expr {$room_left + $pin_room_width}]] [dbu [expr {$y + $macro_height}]]]
  $room setSoft
}

# Rows cut round the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $here/pdn.tcl

# Floorplan checks
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets floorplan

# Scan flops
swap_to_scan_flops $scan_enable_port

# Spare cells, their flops on core_clk
proc spare_clocks {x} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  list $net $net
}
insert_spare_clusters $spare_pitch $spare_first $spare_snap $spare_reach spare_clocks $scan_enable_port
global_connect

save_stage 1_floorplan
