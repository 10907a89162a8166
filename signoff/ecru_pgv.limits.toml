# ecru_pgv: the block, with four pgv_port partitions

kind = "block"
kit = "asap7"
cells = 30000                     # twice the estimate of 15,000 instances of the top's own

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail; each partition has 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941                 # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0                   # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# RX data from the abutting MAC/parser
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# TX descriptors, TX payload and verdicts to and from the packet engine
[[timing.port]]
name = ["txd_*", "txp_*", "vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Figures printed by the block testbench's sustained workload, worst port
[[goal]]
figure = "bench_rx_latency_cycles"
max = 10

[[goal]]
figure = "bench_rx_beat_pct"
min = 100

[[goal]]
figure = "bench_tx_beat_pct"
min = 100

# The block's fixed slot in the chip floorplan, 690 x 115 um (6:1)
[[goal]]
figure = "die_area_um2"
max = 79350
