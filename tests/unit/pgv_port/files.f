sim/ICGx1_ASAP7_75t_R.v
sim/fakeram_256x64.v
rtl/pgv_clock_gate.sv
rtl/pgv_sram_256x64.sv
rtl/pgv_mix_lane.sv
rtl/pgv_csum_fold.sv
rtl/pgv_align.sv
rtl/pgv_front.sv
rtl/pgv_port.sv
tests/unit/models/pgv_content_pkg.sv
tests/unit/pgv_port/tb_pgv_port.sv
