sim/ICGx1_ASAP7_75t_R.v
rtl/pgv_clock_gate.sv
rtl/pgv_window_update.sv
rtl/pgv_window.sv
tests/unit/pgv_window/pgv_window_tb.sv
