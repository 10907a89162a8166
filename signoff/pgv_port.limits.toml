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

# Outline: room for a core that holds release 1.1's cells, taps and macros at 52.5% on the row grid, inside the block's fixed slot
# (143 x 98 um at RTL freeze, sized then on the die rather than the core)
[[goal]]
figure = "die_area_um2"
max = 14550
