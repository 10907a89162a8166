# Ecru-PGV top constraints

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Mode
# Hold scan_en at the mode's value: 0 lets every flop take its functional data, 1 shifts the chains.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# RX segment data, from the MAC/parser on the north edge
set rx_inputs [get_ports {rx_p*_valid rx_p*_data* rx_p*_first rx_p*_last rx_p*_error rx_p*_conn* rx_p*_seq* rx_p*_len*}]
set_input_delay {*}$core_outside -max $rx_budget $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max $other_budget [get_ports rx_p*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_p*_ready]

# TX descriptors, TX payload and verdicts, to and from the packet engine on the south edge
set engine_inputs [get_ports {txd_p*_valid txd_p*_conn* txd_p*_seq* txd_p*_len* txp_p*_ready vrd_p*_ready}]
set engine_outputs [get_ports {txd_p*_ready txp_p*_valid txp_p*_data* txp_p*_keep* txp_p*_first txp_p*_last txp_p*_csum* vrd_p*_valid vrd_p*_conn* vrd_p*_seq* vrd_p*_len* vrd_p*_new* vrd_p*_retx* vrd_p*_status* vrd_p*_mismatch vrd_p*_offset* vrd_p*_csum*}]
set_input_delay {*}$core_outside -max $engine_budget $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max $engine_budget $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets, each taken by a synchronizer in its own domain
set_input_delay {*}$core_outside -max $other_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max $other_budget [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# Scan, with the top's chain 7 on fabric_clk and every other chain on core_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_p*_in*}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_p*_out*}]
set_input_delay {*}$core_outside -max $other_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $other_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $other_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $other_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# Clock crossing
# Bound every path between the clocks to one core_clk period, without the trees' latency. Data crosses held stable
# under a synchronized toggle, so only its skew against the toggle matters, and no clock groups are set.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 941
# Same bound for the core_clk to fabric_clk direction (responses, synchronized resets and the toggle back).
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 941
# Drop hold between the clocks: they have no phase relation, and the synchronizer takes the data at any phase.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Drop hold in the other direction for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
