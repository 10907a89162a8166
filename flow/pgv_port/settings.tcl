# pgv_port settings

# Outline. The width is the block slot's share; the height holds the core that the measured cells, taps and macros
# need at about 52.5%, on the row grid: 364 rows of 2,638 sites, one row's margin all round (the specification's
# section Floorplan derives it). The margin keeps the rows' rails, the taps and the M5 straps a row clear of the
# edge pins, so each pin reaches its first via on its own layer.
set die_width 143.0
set die_height 98.82
set core_margin 0.27
set utilization_target 53

# Routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layers_vertical {M3 M5}
set pin_layer_horizontal M4

# Macros, by wrapper: edge, height in the column, orientation.
# The windows are mirrored so that their pins face east into the logic.
set macro_master fakeram_256x64
set macro_places {
  u_window_hi west north MY
  u_window_lo west south MY
  u_seed_rx   east north R0
  u_seed_tx   east south R0
}
set macro_halo 2.16

# Room for hold buffers in front of the macro pins
set pin_room_width 6.0

# Pins on the north edge; all others go south. Each stands where the pin map puts it, written from the layout of
# release 1.1, since the block's pins above and below them meet the neighbours' pins.
set north_pins {rx_*}
set pin_span_margin 21.0
set pin_map flow/pgv_port/pins.map

# Taps
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Power grid. The M5 straps stand close, because the drop below M6 is mostly in the rails and the
# via stacks between them: an estimate at the slow corner read 3.8% at a 5.4 um pitch and 1.2% at 1.35 um.
set supply_nets {VDD VSS}
set m5_strap_pitch 1.35
# The first M5 strap's x on the die, that of release 1.1, so that the straps keep their places against the pins
set m5_strap_first 1.38
set m6_strap_pitch 5.4

# Spare cells: clusters on a lattice over the core, then wherever a row stretch is still out of reach. The reach
# keeps 2 um of the specification's 25 um, because a cell's centre may lie up to a site off the row samples.
set spare_pitch {21.0 21.0}
set spare_first {10.5 10.5}
set spare_snap 5.0
set spare_reach 23.0

# Placement
set placement_density 0.62

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
set sync_first_stage {*sync*stage?0?*}

# Clock tree. The SRAM clock pins join the register tree after it is built.
set clock_layer M5
set clock_max_skew 30
set clock_max_slew 50
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_clock_buffer_offset 3.0

# Repair. Flat timing read hold inside a partition 4 to 6 ps worse than the partition alone, and the repair
# mends only the ends that miss its margin, so the margin holds that room. The detailed route took another 6 ps
# from the global routes' hold, which the repair on them keeps in hand.
set hold_margin 10
set route_hold_margin 16
set setup_margin 5
set eco_hold_margin 10

# At the top, the 5% derates on the clock paths that the top's registers and a partition's don't share take 30 to
# 40 ps from each path between the levels. The flow therefore repairs the engine inputs 40 ps past their setup
# budget; the two ready inputs get 75 ps, because the top counts its budgets from its own registers, which the tree
# clocks up to 30 ps after the partitions'. For hold, each group of inputs takes the least room that the top's
# layout of release 1.0 left at either corner (its report of the room at the partitions' inputs): -30.1 ps for
# RX, -30.2 for the engine inputs and -3.0 for the slice inputs, taken as -30 and -3 ps. The room counts no credit
# for the clock path that both trees share (about 5 ps) nor the early derate on the partition's own reference
# register (about 7 ps at the fast corner), which stand as the margin.
set flow_input_delays {
  {core_clk -max 505 {txd_valid txd_conn* txd_seq* txd_len*}}
  {core_clk -max 540 {txp_ready vrd_ready}}
  {core_clk -min -30 {rx_valid rx_data* rx_first rx_last rx_error rx_conn* rx_seq* rx_len*}}
  {core_clk -min -30 {txd_valid txd_conn* txd_seq* txd_len* txp_ready vrd_ready}}
  {core_clk -min -3 {cfg_valid cfg_op* cfg_conn* cfg_data* stat_ready}}
}

# Global routing keeps a quarter of each layer free for the detailed route, and a layout whose global
# routes miss timing by more than the floor is not routed in detail
set routing_layer_adjustment 0.25
set route_slack_floor -10

# Fill
set decap_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
