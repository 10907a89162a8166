sim/ICGx1_ASAP7_75t_R.v
rtl/pgv_clock_gate.sv
rtl/pgv_front.sv
tests/unit/pgv_front/tb_pgv_front.sv
