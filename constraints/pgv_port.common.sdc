# pgv_port constraints

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# RX segment data, from the MAC/parser across the north edge
set rx_inputs [get_ports {rx_valid rx_data* rx_first rx_last rx_error rx_conn* rx_seq* rx_len*}]
set_input_delay {*}$outside -max $rx_budget $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max $engine_budget [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# TX descriptors, TX payload and verdicts, through the south strip to the packet engine
set engine_inputs [get_ports {txd_valid txd_conn* txd_seq* txd_len* txp_ready vrd_ready}]
set engine_outputs [get_ports {txd_ready txp_valid txp_data* txp_keep* txp_first txp_last txp_csum* vrd_valid vrd_conn* vrd_seq* vrd_len* vrd_new* vrd_retx* vrd_status* vrd_mismatch vrd_offset* vrd_csum*}]
set_input_delay {*}$outside -max $engine_budget $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max $engine_budget $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# Configuration, statistics records and reset, from the register slices just south of the partition
set slice_inputs [get_ports {cfg_valid cfg_op* cfg_conn* cfg_data* stat_ready core_rst_n}]
set slice_outputs [get_ports {cfg_ready stat_valid stat_conn* stat_new* stat_retx* stat_flags*}]
set_input_delay {*}$outside -max $slice_budget $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max $slice_budget $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Scan, through the south strip like the engine ports
set_input_delay {*}$outside -max $engine_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $engine_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
