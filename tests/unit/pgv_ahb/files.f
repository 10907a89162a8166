sim/ICGx1_ASAP7_75t_R.v
sim/fakeram_256x64.v
rtl/pgv_clock_gate.sv
rtl/pgv_sram_256x64.sv
rtl/pgv_sync.sv
rtl/pgv_reset.sv
rtl/pgv_ahb.sv
rtl/pgv_cdc.sv
rtl/pgv_slice.sv
rtl/pgv_cfg_path.sv
rtl/pgv_queue.sv
rtl/pgv_verdict_arb.sv
rtl/pgv_stats.sv
rtl/ecru_pgv.sv
tests/unit/pgv_ahb/pgv_port_stub.sv
tests/unit/pgv_ahb/tb_pgv_ahb.sv
