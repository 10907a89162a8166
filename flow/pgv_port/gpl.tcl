# pgv_port global placement and scan stitch

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan $sdc

# Place by wire length first, so the pins can follow the logic
global_placement -skip_io -density $placement_density

# Pins: RX on the north edge, the rest south, between the macro columns
set span_left $pin_span_margin
set span_right [expr {$die_width - $pin_span_margin}]
set north [ports_matching $north_pins]
set_io_pin_constraint -pin_names $north -region top:$span_left-$span_right

# Each chain's scan pins sit under its own column of flops
set column [expr {($span_right - $span_left) / $scan_chains}]
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set left [expr {$span_left + $chain * $column}]
  set middle [expr {$left + $column / 2}]
  set_io_pin_constraint -pin_names [list "$scan_in_port\[$chain\]"] -region bottom:$left-$middle
  set_io_pin_constraint -pin_names [list "$scan_out_port\[$chain\]"] -region bottom:$middle-[expr {$left + $column}]
  lappend scan_pins "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}

# The clock enters at the middle of the south edge
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$centre - 1}]-[expr {$centre + 1}]

set south [ports_matching * [concat $north_pins $scan_pins core_clk]]
set_io_pin_constraint -pin_names $south -region bottom:$span_left-$span_right
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical

# Timing-driven placement at the slow corner
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
flow_note "global placement: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps"

# Scan chains by place
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $sync_first_stage
global_connect

# Legal places, so the checks see the cells on their rows
detailed_placement
global_connect

# Checks of the CI flow
check_placement
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets
estimate_parasitics -placement
check_constrained $build/reports/gpl_constrained.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/gpl_endpoints.txt
report_checks -path_delay max -fields {slew capacitance fanout} > $build/reports/gpl_worst.txt

save_stage 2_gpl
