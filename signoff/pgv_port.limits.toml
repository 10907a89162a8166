# pgv_port: one port's partition, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 54000                     # twice the estimate of 27,000 instances

[limits]
ir_drop_pct = 1.0                 # the partition's share of 3% per rail; the top has 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941                 # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 143 x 98 um, the cells and macros at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 14014
