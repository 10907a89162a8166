# Top settings

# Outline, fixed by the chip floorplan
set die_width 690.0
set die_height 115.0
set core_margin 0.54

# Partitions, one row east of the west region. The north strip holds the RX port buffers in three rows.
set port_master pgv_port
set west_width 90.0
set channel 6.0
set north_strip 1.87
set row_height 0.27

# Statistics macros, two rows of four in the west region
set macro_master fakeram_256x64
set bank_channel 10.0
set back_gap 1.5
# The lower row stands where release 1.1 put it, at the partitions' south edge then, and the upper row under the
# core's north edge; the west pins' bands between and below the rows stay with them
set macro_bottom_row 15.12
set macro_halo 2.0
set row_halo 0.27

# Macro x positions step by 0.432 um, a multiple of the site and of the M3 and M5 pitches, and y by the M4 pitch
set x_step 0.432
set y_step 0.048

# Pins. Those on the north and south edges stand over their partitions' pins; the map, written from the layout of
# release 1.1, holds every pin, and places those of the west edge.
set pin_map flow/ecru_pgv/pins.map

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Taps
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Power grid
set supply_nets {VDD VSS}

# Spare cells: a lattice row along the middle of the south strip at most 35 um apart, then clusters wherever a row
# stretch of the west region is still out of reach. The reach keeps 2 um of the specification's 25 um.
set spare_pitch {33.0 34.0}
set spare_first {16.5 6.75}
set spare_snap 5.0
set spare_reach 23.0

# Placement
set placement_density 0.55

# Scan: chains 0 to 6 on core_clk, chain 7 on fabric_clk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk {0 1 2 3 4 5 6} fabric_clk {7}}
# A synchronizer's first stage, by a pattern that also takes the escaped brackets of the netlist's names
set sync_first_stage {sync[^ ]*\.stage\\?\[0\\?\]}

# Bumps: 16 um pads in a checkerboard of 25 um, so that each rail has a bump every 50 um along a row and the rows
# alternate; each pad feeds the M9 straps of its net that pass under it
set bump_size 16.0
set bump_pitch 25.0
set bump_first {12.5 17.5}
set bump_columns 28
set bump_rows 4

# Power of one partition at the typical corner with the default activity, from its placed netlist (114 mW, of which
# 12 mW in its four macros); its timing view carries none
set port_power_mw 114.0
set macro_power_mw 3.0
set drop_limit_pct 2.0

# Clock trees. The SRAM clock pins join the register tree after it is built, as in the partition.
set clock_layer M5
set clock_max_skew 30
set clock_max_slew 50
set port_register_skew 25
set port_register_lead 15
set port_clock_buffer BUFx2_ASAP7_75t_R
set port_chain_limit 8
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_clock_buffer_offset 3.0

# Partition clock spine in the south strip: a trunk from the clock pin to the middle of the row, then equal
# branches to the four partition pins, routed on the two top signal layers
set spine_buffer BUFx16f_ASAP7_75t_R
set spine_leaf_buffer BUFx12f_ASAP7_75t_R
# Depths of the trunk's and the leaf buffers' rows below the partitions' south edge, as in release 1.1
set spine_depth 7.02
set spine_leaf_depth 4.59
set spine_trunk_step 130.0
set spine_layers M6-M7

# The top's registers wait for the partitions' own tree: buffers go ahead of the top tree's root until the
# top's mean arrival is within half a step of that at the partitions' registers, at the slow corner
set balance_buffer BUFx4_ASAP7_75t_R
set balance_limit 40

# Repair. Flat timing reads hold a few ps worse than the views do, and setup from the top's registers into the
# partitions up to 80 ps worse. The hold repair mends only the ends that miss its margin.
set setup_margin 5
set hold_margin 10
set partition_input_margin 100

# Partition inputs by where their data comes from, for the report of the room for hold at them
set partition_input_groups {
  rx     {rx_valid rx_data* rx_first rx_last rx_error rx_conn* rx_seq* rx_len*}
  engine {txd_valid txd_conn* txd_seq* txd_len* txp_ready vrd_ready}
  slice  {cfg_valid cfg_op* cfg_conn* cfg_data* stat_ready}
}

# ECO: hold buffers ahead of output ports with less setup slack than the floor are taken out while every path
# through them keeps the hold margin and the reserve
set eco_setup_floor 60
set eco_hold_reserve 20

# Global routing keeps a quarter of each layer free for the detailed route, and a layout whose global
# routes miss timing by more than the floor is not routed in detail. The floor is wide because the global
# routes' estimates read the spine up to 90 ps slower than the extracted wires, and the balance of the two
# trees is settled only after extraction.
set routing_layer_adjustment 0.25
set route_slack_floor -60

# Fill
set decap_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
