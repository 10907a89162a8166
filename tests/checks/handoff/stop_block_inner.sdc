# Bad input: the small block's constraints with a load on an inner net
create_clock -name core_clk -period 941.0000 [get_ports {clk}]
set_clock_uncertainty -setup 28.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {din}]
set_input_delay 425.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {din}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {idle}]
set_input_delay 425.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {idle}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {dout}]
set_output_delay 425.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_flop/CLK}] [get_ports {dout}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {idle}]
set_load -pin_load 5.0000 [get_ports {dout}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_load 1.0000 [get_nets {q}]
