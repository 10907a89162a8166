# Top settings

# Outline, fixed by the chip floorplan
set die_width 690.0
set die_height 115.0
set core_margin 0.54

# Partitions, one row east of the west region
set port_master pgv_port
set west_width 90.0
set channel 6.0

# Statistics macros, two rows of four in the west region
set macro_master fakeram_256x64
set bank_channel 10.0
set back_gap 1.5
set macro_halo 2.0

# Macro x positions step by 0.432 um, a multiple of the site and of the M3 and M5 pitches, and y by the M4 pitch
set x_step 0.432
set y_step 0.048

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
