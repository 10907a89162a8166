sim/ICGx1_ASAP7_75t_R.v
rtl/pgv_clock_gate.sv
rtl/pgv_mix_lane.sv
tests/unit/models/pgv_content_pkg.sv
tests/unit/pgv_mix_lane/tb_pgv_mix_lane.sv
