sim/ICGx1_ASAP7_75t_R.v
rtl/pgv_clock_gate.sv
rtl/pgv_sync.sv
rtl/pgv_reset.sv
rtl/pgv_cdc.sv
tests/unit/pgv_cdc/tb_pgv_cdc.sv
