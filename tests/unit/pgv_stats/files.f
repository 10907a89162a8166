sim/ICGx1_ASAP7_75t_R.v
sim/fakeram_256x64.v
rtl/pgv_clock_gate.sv
rtl/pgv_sram_256x64.sv
rtl/pgv_slice.sv
rtl/pgv_queue.sv
rtl/pgv_verdict_arb.sv
rtl/pgv_stats.sv
tests/unit/pgv_stats/tb_pgv_stats.sv
