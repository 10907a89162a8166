# Shift constraints of the small scan block
create_clock -name core_clk -period 10000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 1 [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {din scan_en}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {din scan_en}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {dout}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {dout}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din scan_en}]
set_load -pin_load 5.0000 [get_ports {dout}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
