# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design $block_name
read_timing_setup $sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Place and fix a macro
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Partitions, one row west to east, on a row boundary below the north strip that holds the RX port buffers
set port_master_view [$db findMaster $port_master]
set port_width [um [$port_master_view getWidth]]
set port_height [um [$port_master_view getHeight]]
set core_bottom [um [[$block getCoreArea] yMin]]
set port_y [expr {$core_bottom + [snap_down [expr {$die_height - $north_strip - $port_height - $core_bottom}] $row_height]}]
set x $west_width
set port_spans {}
set port_names [lsort -dictionary [lmap inst [instances_of $port_master] { $inst getName }]]
foreach name $port_names {
  set inst [$block findInst $name]
  set x [snap_up $x $x_step]
  place_fixed $inst $x $port_y R0
  flow_note "[$inst getName] at ([format %.3f $x], [format %.3f $port_y]), [format %.2f $port_width] x [format %.2f $port_height] um"
  lappend port_spans [list $x [expr {$x + $port_width}]]
  set x [expr {$x + $port_width + $channel}]
}
if {[llength $port_spans] != 4} { flow_fail "[llength $port_spans] partitions, not 4" }
set east_edge [lindex $port_spans end 1]
if {$east_edge > $die_width} { flow_fail "the partitions reach past the east edge" }
foreach left [lrange $port_spans 0 end-1] right [lrange $port_spans 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > 10.0} { flow_fail "a channel of [format %.2f $gap] um is over 10 um" }
}
flow_note "partition south edges at y = [format %.3f $port_y] um, east margin [format %.2f [expr {$die_width - $east_edge}]] um"

# Statistics macros, two rows of four in the west region
# Each bank's pair faces a channel between its two macros, where the bank's logic sits: the lo macro is mirrored
# (MY) so that its pins face east, and the hi macro stays R0 with its pins facing west.
set macro_view [$db findMaster $macro_master]
set macro_width [um [$macro_view getWidth]]
set macro_height [um [$macro_view getHeight]]
set core [$block getCoreArea]
set lo_west [snap_up [um [$core xMin]] $x_step]
set hi_west [snap_up [expr {$lo_west + $macro_width + $bank_channel}] $x_step]
set lo_east [snap_up [expr {$hi_west + $macro_width + $back_gap}] $x_step]
set hi_east [snap_up [expr {$lo_east + $macro_width + $bank_channel}] $x_step]
set bottom_row [snap_down $macro_bottom_row $y_step]
set top_row [snap_down [expr {[um [$core yMax]] - $macro_height}] $y_step]
if {$hi_east + $macro_width > [lindex $port_spans 0 0] - 0.5} {
  flow_fail "the statistics macros reach the first partition"
}
set bank_places [dict create \
  0 [list $lo_west $hi_west $bottom_row] \
  1 [list $lo_east $hi_east $bottom_row] \
  2 [list $lo_west $hi_west $top_row] \
  3 [list $lo_east $hi_east $top_row]]
foreach bank {0 1 2 3} {
  lassign [dict get $bank_places $bank] lo_x hi_x row_y
  set lo [wrapper_macro $macro_master u_stats_p${bank}_lo]
  set hi [wrapper_macro $macro_master u_stats_p${bank}_hi]
  place_fixed $lo $lo_x $row_y MY
  place_fixed $hi $hi_x $row_y R0
  flow_note "bank $bank: [$lo getName] at ([format %.3f $lo_x], [format %.3f $row_y]) MY, [$hi getName] at ([format %.3f $hi_x], [format %.3f $row_y]) R0"
}
check_macros $macro_master

# Rows, cut round every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $row_halo -row_min_width 1.0

# Drop the row pieces that lie inside a box, so that it carries routing only
proc clear_rows {llx lly urx ury} {
  set dropped 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] >= $llx - 1e-3 && [um [$box xMax]] <= $urx + 1e-3 &&
        [um [$box yMin]] >= $lly - 1e-3 && [um [$box yMax]] <= $ury + 1e-3} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  return $dropped
}

# Keep the channels between partitions and the east margin beside them free of cells
set port_top [expr {$port_y + $port_height + $row_halo}]
set channel_rows 0
foreach left [lrange $port_spans 0 end-1] right [lrange $port_spans 1 end] {
  incr channel_rows [clear_rows [lindex $left 1] $port_y [lindex $right 0] $port_top]
}
incr channel_rows [clear_rows $east_edge $port_y $die_width $port_top]
flow_note "$channel_rows row pieces dropped from the channels and the east margin"

# Taps. The rows are cut already, and a y halo here would take the north strip's rows off as well.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y 0

# Fence the north strip over the partitions for the RX port buffers alone. Repair and clock buffers join no
# group, so the legalizer keeps them out of it.
set strip_bottom inf
foreach row [$block getRows] {
  set row_y [um [lindex [$row getOrigin] 1]]
  if {$row_y >= $port_y + $port_height && $row_y < $strip_bottom} { set strip_bottom $row_y }
}
if {$strip_bottom == inf} { flow_fail "no row above the partitions for the north strip" }
set core [$block getCoreArea]
set strip_region [odb::dbRegion_create $block north_strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region [dbu [lindex $port_spans 0 0]] [dbu $strip_bottom] [$core xMax] [$core yMax]
odb::dbGroup_create $strip_region north_strip_cells
flow_note "north strip fenced from x = [lindex $port_spans 0 0], y = $strip_bottom um to the core's north-east corner"

# Place a top pin on the edge, on the layer and at the x of the partition pin that its net reaches
proc place_at_partition {port edge} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::port_master} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set rect [$shape getBox]
        [$inst getTransform] apply $rect
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set width [expr {[$rect xMax] - [$rect xMin]}]
        set die [[ord::get_db_block] getDieArea]
        set length [expr {([$rect yMax] - [$rect yMin] + 1) / 2 * 2}]
        if {$edge eq "north"} {
          set y [expr {[$die yMax] - $length / 2}]
        } else {
          set y [expr {[$die yMin] + $length / 2}]
        }
        place_pin -pin_name $port -layer [$layer getName] \
          -location [list [um $x] [um $y]] -pin_size [list [um $width] [um $length]]
        return 1
      }
    }
  }
  return 0
}

# RX pins lie straight north of their partitions' pins, and TX, verdict and partition scan pins straight south of
# theirs, so that every wire across the two strips is straight
set north [ports_matching {rx_p?_*}]
set south [ports_matching {txd_p?_* txp_p?_* vrd_p?_* scan_p?_*}]
set north_placed 0
foreach port $north { incr north_placed [place_at_partition $port north] }
set south_placed 0
foreach port $south { incr south_placed [place_at_partition $port south] }
if {$north_placed != [llength $north] || $south_placed != [llength $south]} {
  flow_fail "only $north_placed of [llength $north] north and $south_placed of [llength $south] south pins meet a partition pin"
}
flow_note "$north_placed pins on the north edge and $south_placed on the south edge, each over its partition pin"

# The AHB slave's pins enter the west edge between the macro rows, the clocks, resets and the top's scan pins below
# them, each where the pin map puts it
set west [ports_matching * [concat $north $south]]
set west_placed [place_pins_from_map $pin_map $west]
if {[llength $west_placed] != [llength $west]} {
  flow_fail "the pin map places [llength $west_placed] of the [llength $west] west pins"
}
set band_bottom [expr {$bottom_row + $macro_height + $macro_halo}]
set band_top [expr {$top_row - $macro_halo}]
set ahb_astray 0
set other_astray 0
foreach port $west {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match ahb_* $port]} {
    if {$y < $band_bottom || $y > $band_top} { incr ahb_astray }
  } elseif {$y > $bottom_row - $macro_halo} {
    incr other_astray
  }
}
if {$ahb_astray || $other_astray} {
  flow_fail "$ahb_astray AHB pins outside the band between the macro rows, $other_astray other west pins above the lower row"
}
flow_note "[llength $west_placed] west pins from $pin_map, the AHB pins between the macro rows and the rest below them"

# Power grid
source $here/pdn.tcl
check_supply_pins
check_supply_grid $supply_nets floorplan

# Scan flops
swap_to_scan_flops $scan_enable_port

# Spare cells. West of the partitions a cluster's first flop is on fabric_clk, beside the AHB slave and the
# crossing, and its second on core_clk; every other spare flop is on core_clk.
proc spare_clocks {x} {
  set block [ord::get_db_block]
  set core [[$block findBTerm core_clk] getNet]
  set fabric [[$block findBTerm fabric_clk] getNet]
  set west_edge [[[$block findInst u_port0] getBBox] xMin]
  if {$x < $west_edge} { return [list $fabric $core] }
  list $core $core
}
insert_spare_clusters $spare_pitch $spare_first $spare_snap $spare_reach spare_clocks $scan_enable_port
global_connect

save_stage 1_floorplan
