# ecru_pgv_eco: release 1.5, the AHB privilege rule as a metal-only ECO on release 1.4's routed top, with the four
# pgv_port partitions as released

include = ["signoff/ecru_pgv.limits.toml"]
name = "ecru_pgv_eco"
design = "designs/ecru_pgv_eco.json"

[vars]
eco_build = "build/ecru_pgv_eco"

[files]
synth = "$eco_build/synth.v"
def = "$eco_build/5_final.def"
gds = "$eco_build/5_final.gds"

# Release 1.4's final top, which the ECO starts from. Only spare cells of the west clusters are rewired, and only the
# changed nets are routed again, on M2 to M5 with V1 to V4.
# The layer item counts a via under both metals that it joins, so each new VIA12 on a cell's M1 pin is an M1 change.
# The except list holds exactly the changed nets of eco/eco_list.json (make check-frozen-except), and reaches every
# item of the table for those names: the port, pins and pin order of ahb_hprot[1], and V5 to V9 and M6 to M9 of
# the 32 nets. The mask comparison (make check-masks-eco) and the pin map (make check-pin-map-eco) cover that reach.
[frozen]
start = "build/ecru_pgv/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V5", "V6", "V7", "V8", "V9", "M6", "M7", "M8", "M9"]
except = ["_09423_", "_09615_", "_09622_", "_09642_", "_09678_", "_09750_", "_16488_", "ahb_hprot[1]",
  "eco_bad_word", "eco_denied", "eco_denied_held_n", "eco_denied_next", "eco_hrdata_2_next", "eco_hrdata_8_next",
  "eco_not_clear_alias", "eco_not_denied_clear", "eco_not_status_taken", "eco_privileged", "eco_privileged_word",
  "eco_refusal_taken", "eco_refused", "eco_status_denied", "eco_status_taken", "eco_user", "net6", "net7",
  "spare_22_zero", "spare_27_flop0_QN", "spare_27_one", "spare_27_zero", "spare_29_one", "spare_29_zero"]
reason = "release 1.5 is a metal-only ECO: no cell is added, removed, resized or moved, decap and filler included, the spare flops were clocked from their leaf nets in release 1.4, and the rerouted nets keep to M2 to M5 with V1 to V4. The 32 changed nets are excepted because each new first via (VIA12) stands on a cell's M1 pin with its M1 pad inside the pin, so the M1 mask does not change. The list also excepts ahb_hprot[1] from ports, pins and pin order, and the 32 nets from V5 to V9 and M6 to M9; the mask comparison of the streamed layouts (only V1 to V4 and M2 to M5 may differ, every M1 shape inside the start's M1) and the pin map check those instead. The figures do not use the list"

# The committed ECO list is the one that the ECO stage wrote
[[rebuilt]]
committed = "eco/eco_list.json"
built = "$eco_build/eco_list.json"

# Own targets of the metal-only ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets that eco/eco_list.json lists as changed, which the rebuilt item ties to the built list
[[goal]]
figure = "nets_rerouted"
max = 32

[[mode]]
name = "func"
sdc = ["constraints/ecru_pgv.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecru_pgv.shift.sdc"]

# The kit's model ORs a write into the old word; the project's own model overwrites it, as the macro does
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "pgv_port"
lef = "build/pgv_port/abstract/pgv_port.lef"
gds = "build/pgv_port/final.gds"
lib = { slow = "build/pgv_port/abstract/pgv_port_SS.lib", typical = "build/pgv_port/abstract/pgv_port_TT.lib", fast = "build/pgv_port/abstract/pgv_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_p*_in*", "scan_p*_out*"]
stage = "layout"
reason = "every flop is swapped for a scan flop after the floorplan and stitched into chains after global placement, in the top and in each partition"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the AHB slave ignores the burst type and protection bits 3, 2 and 0, reads bit 1 as the privilege of a transfer, and takes a transfer on htrans[1] alone, so sequential and non-sequential transfers are alike (Ecru-PGV interface specification, sections Top ports and AHB-Lite slave > Privilege)"

# Each reset pin is taken by a two-stage synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the block's pins, each synchronized at the west edge in its own domain"

# Handshake levels between fabric_clk and core_clk, each into its own two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.top_core_rst_n", "u_reset.top_fabric_rst_n", "u_cdc.request_level", "u_cdc.fabric_held", "u_cdc.acknowledge_level", "u_cdc.core_held", "u_cdc.core_ready_level"]
reason = "request and acknowledge levels, each half's hold state and its synchronized reset, and the core's ready level"

# Request and response words, held under a clock gate while their level crosses
[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_op", "u_cdc.held_port", "u_cdc.held_conn", "u_cdc.held_data", "u_cdc.response_held"]
reason = "loaded before the request or acknowledge level changes and held until the other side has seen it through its synchronizer"

# Bumps: 16 um pads in a checkerboard of 25 um (columns from x = 12.5, rows from y = 17.5), each fed at three
# points on every M9 strap of its net that passes under it
[power]
sources.VDD = [
  ["M9", 11.79, 11.5], ["M9", 11.79, 17.5], ["M9", 11.79, 23.5],
  ["M9", 61.79, 11.5], ["M9", 61.79, 17.5], ["M9", 61.79, 23.5],
  ["M9", 111.79, 11.5], ["M9", 111.79, 17.5], ["M9", 111.79, 23.5],
  ["M9", 161.79, 11.5], ["M9", 161.79, 17.5], ["M9", 161.79, 23.5],
  ["M9", 211.79, 11.5], ["M9", 211.79, 17.5], ["M9", 211.79, 23.5],
  ["M9", 261.79, 11.5], ["M9", 261.79, 17.5], ["M9", 261.79, 23.5],
  ["M9", 311.79, 11.5], ["M9", 311.79, 17.5], ["M9", 311.79, 23.5],
  ["M9", 361.79, 11.5], ["M9", 361.79, 17.5], ["M9", 361.79, 23.5],
  ["M9", 411.79, 11.5], ["M9", 411.79, 17.5], ["M9", 411.79, 23.5],
  ["M9", 461.79, 11.5], ["M9", 461.79, 17.5], ["M9", 461.79, 23.5],
  ["M9", 511.79, 11.5], ["M9", 511.79, 17.5], ["M9", 511.79, 23.5],
  ["M9", 561.79, 11.5], ["M9", 561.79, 17.5], ["M9", 561.79, 23.5],
  ["M9", 611.79, 11.5], ["M9", 611.79, 17.5], ["M9", 611.79, 23.5],
  ["M9", 661.79, 11.5], ["M9", 661.79, 17.5], ["M9", 661.79, 23.5],
  ["M9", 36.79, 36.5], ["M9", 36.79, 42.5], ["M9", 36.79, 48.5],
  ["M9", 86.79, 36.5], ["M9", 86.79, 42.5], ["M9", 86.79, 48.5],
  ["M9", 136.79, 36.5], ["M9", 136.79, 42.5], ["M9", 136.79, 48.5],
  ["M9", 186.79, 36.5], ["M9", 186.79, 42.5], ["M9", 186.79, 48.5],
  ["M9", 236.79, 36.5], ["M9", 236.79, 42.5], ["M9", 236.79, 48.5],
  ["M9", 286.79, 36.5], ["M9", 286.79, 42.5], ["M9", 286.79, 48.5],
  ["M9", 336.79, 36.5], ["M9", 336.79, 42.5], ["M9", 336.79, 48.5],
  ["M9", 386.79, 36.5], ["M9", 386.79, 42.5], ["M9", 386.79, 48.5],
  ["M9", 436.79, 36.5], ["M9", 436.79, 42.5], ["M9", 436.79, 48.5],
  ["M9", 486.79, 36.5], ["M9", 486.79, 42.5], ["M9", 486.79, 48.5],
  ["M9", 536.79, 36.5], ["M9", 536.79, 42.5], ["M9", 536.79, 48.5],
  ["M9", 586.79, 36.5], ["M9", 586.79, 42.5], ["M9", 586.79, 48.5],
  ["M9", 636.79, 36.5], ["M9", 636.79, 42.5], ["M9", 636.79, 48.5],
  ["M9", 686.79, 36.5], ["M9", 686.79, 42.5], ["M9", 686.79, 48.5],
  ["M9", 11.79, 61.5], ["M9", 11.79, 67.5], ["M9", 11.79, 73.5],
  ["M9", 61.79, 61.5], ["M9", 61.79, 67.5], ["M9", 61.79, 73.5],
  ["M9", 111.79, 61.5], ["M9", 111.79, 67.5], ["M9", 111.79, 73.5],
  ["M9", 161.79, 61.5], ["M9", 161.79, 67.5], ["M9", 161.79, 73.5],
  ["M9", 211.79, 61.5], ["M9", 211.79, 67.5], ["M9", 211.79, 73.5],
  ["M9", 261.79, 61.5], ["M9", 261.79, 67.5], ["M9", 261.79, 73.5],
  ["M9", 311.79, 61.5], ["M9", 311.79, 67.5], ["M9", 311.79, 73.5],
  ["M9", 361.79, 61.5], ["M9", 361.79, 67.5], ["M9", 361.79, 73.5],
  ["M9", 411.79, 61.5], ["M9", 411.79, 67.5], ["M9", 411.79, 73.5],
  ["M9", 461.79, 61.5], ["M9", 461.79, 67.5], ["M9", 461.79, 73.5],
  ["M9", 511.79, 61.5], ["M9", 511.79, 67.5], ["M9", 511.79, 73.5],
  ["M9", 561.79, 61.5], ["M9", 561.79, 67.5], ["M9", 561.79, 73.5],
  ["M9", 611.79, 61.5], ["M9", 611.79, 67.5], ["M9", 611.79, 73.5],
  ["M9", 661.79, 61.5], ["M9", 661.79, 67.5], ["M9", 661.79, 73.5],
  ["M9", 36.79, 86.5], ["M9", 36.79, 92.5], ["M9", 36.79, 98.5],
  ["M9", 86.79, 86.5], ["M9", 86.79, 92.5], ["M9", 86.79, 98.5],
  ["M9", 136.79, 86.5], ["M9", 136.79, 92.5], ["M9", 136.79, 98.5],
  ["M9", 186.79, 86.5], ["M9", 186.79, 92.5], ["M9", 186.79, 98.5],
  ["M9", 236.79, 86.5], ["M9", 236.79, 92.5], ["M9", 236.79, 98.5],
  ["M9", 286.79, 86.5], ["M9", 286.79, 92.5], ["M9", 286.79, 98.5],
  ["M9", 336.79, 86.5], ["M9", 336.79, 92.5], ["M9", 336.79, 98.5],
  ["M9", 386.79, 86.5], ["M9", 386.79, 92.5], ["M9", 386.79, 98.5],
  ["M9", 436.79, 86.5], ["M9", 436.79, 92.5], ["M9", 436.79, 98.5],
  ["M9", 486.79, 86.5], ["M9", 486.79, 92.5], ["M9", 486.79, 98.5],
  ["M9", 536.79, 86.5], ["M9", 536.79, 92.5], ["M9", 536.79, 98.5],
  ["M9", 586.79, 86.5], ["M9", 586.79, 92.5], ["M9", 586.79, 98.5],
  ["M9", 636.79, 86.5], ["M9", 636.79, 92.5], ["M9", 636.79, 98.5],
  ["M9", 686.79, 86.5], ["M9", 686.79, 92.5], ["M9", 686.79, 98.5],
]
sources.VSS = [
  ["M9", 30.54, 11.5], ["M9", 30.54, 17.5], ["M9", 30.54, 23.5], ["M9", 43.04, 11.5], ["M9", 43.04, 17.5], ["M9", 43.04, 23.5],
  ["M9", 80.54, 11.5], ["M9", 80.54, 17.5], ["M9", 80.54, 23.5], ["M9", 93.04, 11.5], ["M9", 93.04, 17.5], ["M9", 93.04, 23.5],
  ["M9", 130.54, 11.5], ["M9", 130.54, 17.5], ["M9", 130.54, 23.5], ["M9", 143.04, 11.5], ["M9", 143.04, 17.5], ["M9", 143.04, 23.5],
  ["M9", 180.54, 11.5], ["M9", 180.54, 17.5], ["M9", 180.54, 23.5], ["M9", 193.04, 11.5], ["M9", 193.04, 17.5], ["M9", 193.04, 23.5],
  ["M9", 230.54, 11.5], ["M9", 230.54, 17.5], ["M9", 230.54, 23.5], ["M9", 243.04, 11.5], ["M9", 243.04, 17.5], ["M9", 243.04, 23.5],
  ["M9", 280.54, 11.5], ["M9", 280.54, 17.5], ["M9", 280.54, 23.5], ["M9", 293.04, 11.5], ["M9", 293.04, 17.5], ["M9", 293.04, 23.5],
  ["M9", 330.54, 11.5], ["M9", 330.54, 17.5], ["M9", 330.54, 23.5], ["M9", 343.04, 11.5], ["M9", 343.04, 17.5], ["M9", 343.04, 23.5],
  ["M9", 380.54, 11.5], ["M9", 380.54, 17.5], ["M9", 380.54, 23.5], ["M9", 393.04, 11.5], ["M9", 393.04, 17.5], ["M9", 393.04, 23.5],
  ["M9", 430.54, 11.5], ["M9", 430.54, 17.5], ["M9", 430.54, 23.5], ["M9", 443.04, 11.5], ["M9", 443.04, 17.5], ["M9", 443.04, 23.5],
  ["M9", 480.54, 11.5], ["M9", 480.54, 17.5], ["M9", 480.54, 23.5], ["M9", 493.04, 11.5], ["M9", 493.04, 17.5], ["M9", 493.04, 23.5],
  ["M9", 530.54, 11.5], ["M9", 530.54, 17.5], ["M9", 530.54, 23.5], ["M9", 543.04, 11.5], ["M9", 543.04, 17.5], ["M9", 543.04, 23.5],
  ["M9", 580.54, 11.5], ["M9", 580.54, 17.5], ["M9", 580.54, 23.5], ["M9", 593.04, 11.5], ["M9", 593.04, 17.5], ["M9", 593.04, 23.5],
  ["M9", 630.54, 11.5], ["M9", 630.54, 17.5], ["M9", 630.54, 23.5], ["M9", 643.04, 11.5], ["M9", 643.04, 17.5], ["M9", 643.04, 23.5],
  ["M9", 680.54, 11.5], ["M9", 680.54, 17.5], ["M9", 680.54, 23.5],
  ["M9", 5.54, 36.5], ["M9", 5.54, 42.5], ["M9", 5.54, 48.5], ["M9", 18.04, 36.5], ["M9", 18.04, 42.5], ["M9", 18.04, 48.5],
  ["M9", 55.54, 36.5], ["M9", 55.54, 42.5], ["M9", 55.54, 48.5], ["M9", 68.04, 36.5], ["M9", 68.04, 42.5], ["M9", 68.04, 48.5],
  ["M9", 105.54, 36.5], ["M9", 105.54, 42.5], ["M9", 105.54, 48.5], ["M9", 118.04, 36.5], ["M9", 118.04, 42.5], ["M9", 118.04, 48.5],
  ["M9", 155.54, 36.5], ["M9", 155.54, 42.5], ["M9", 155.54, 48.5], ["M9", 168.04, 36.5], ["M9", 168.04, 42.5], ["M9", 168.04, 48.5],
  ["M9", 205.54, 36.5], ["M9", 205.54, 42.5], ["M9", 205.54, 48.5], ["M9", 218.04, 36.5], ["M9", 218.04, 42.5], ["M9", 218.04, 48.5],
  ["M9", 255.54, 36.5], ["M9", 255.54, 42.5], ["M9", 255.54, 48.5], ["M9", 268.04, 36.5], ["M9", 268.04, 42.5], ["M9", 268.04, 48.5],
  ["M9", 305.54, 36.5], ["M9", 305.54, 42.5], ["M9", 305.54, 48.5], ["M9", 318.04, 36.5], ["M9", 318.04, 42.5], ["M9", 318.04, 48.5],
  ["M9", 355.54, 36.5], ["M9", 355.54, 42.5], ["M9", 355.54, 48.5], ["M9", 368.04, 36.5], ["M9", 368.04, 42.5], ["M9", 368.04, 48.5],
  ["M9", 405.54, 36.5], ["M9", 405.54, 42.5], ["M9", 405.54, 48.5], ["M9", 418.04, 36.5], ["M9", 418.04, 42.5], ["M9", 418.04, 48.5],
  ["M9", 455.54, 36.5], ["M9", 455.54, 42.5], ["M9", 455.54, 48.5], ["M9", 468.04, 36.5], ["M9", 468.04, 42.5], ["M9", 468.04, 48.5],
  ["M9", 505.54, 36.5], ["M9", 505.54, 42.5], ["M9", 505.54, 48.5], ["M9", 518.04, 36.5], ["M9", 518.04, 42.5], ["M9", 518.04, 48.5],
  ["M9", 555.54, 36.5], ["M9", 555.54, 42.5], ["M9", 555.54, 48.5], ["M9", 568.04, 36.5], ["M9", 568.04, 42.5], ["M9", 568.04, 48.5],
  ["M9", 605.54, 36.5], ["M9", 605.54, 42.5], ["M9", 605.54, 48.5], ["M9", 618.04, 36.5], ["M9", 618.04, 42.5], ["M9", 618.04, 48.5],
  ["M9", 655.54, 36.5], ["M9", 655.54, 42.5], ["M9", 655.54, 48.5], ["M9", 668.04, 36.5], ["M9", 668.04, 42.5], ["M9", 668.04, 48.5],
  ["M9", 30.54, 61.5], ["M9", 30.54, 67.5], ["M9", 30.54, 73.5], ["M9", 43.04, 61.5], ["M9", 43.04, 67.5], ["M9", 43.04, 73.5],
  ["M9", 80.54, 61.5], ["M9", 80.54, 67.5], ["M9", 80.54, 73.5], ["M9", 93.04, 61.5], ["M9", 93.04, 67.5], ["M9", 93.04, 73.5],
  ["M9", 130.54, 61.5], ["M9", 130.54, 67.5], ["M9", 130.54, 73.5], ["M9", 143.04, 61.5], ["M9", 143.04, 67.5], ["M9", 143.04, 73.5],
  ["M9", 180.54, 61.5], ["M9", 180.54, 67.5], ["M9", 180.54, 73.5], ["M9", 193.04, 61.5], ["M9", 193.04, 67.5], ["M9", 193.04, 73.5],
  ["M9", 230.54, 61.5], ["M9", 230.54, 67.5], ["M9", 230.54, 73.5], ["M9", 243.04, 61.5], ["M9", 243.04, 67.5], ["M9", 243.04, 73.5],
  ["M9", 280.54, 61.5], ["M9", 280.54, 67.5], ["M9", 280.54, 73.5], ["M9", 293.04, 61.5], ["M9", 293.04, 67.5], ["M9", 293.04, 73.5],
  ["M9", 330.54, 61.5], ["M9", 330.54, 67.5], ["M9", 330.54, 73.5], ["M9", 343.04, 61.5], ["M9", 343.04, 67.5], ["M9", 343.04, 73.5],
  ["M9", 380.54, 61.5], ["M9", 380.54, 67.5], ["M9", 380.54, 73.5], ["M9", 393.04, 61.5], ["M9", 393.04, 67.5], ["M9", 393.04, 73.5],
  ["M9", 430.54, 61.5], ["M9", 430.54, 67.5], ["M9", 430.54, 73.5], ["M9", 443.04, 61.5], ["M9", 443.04, 67.5], ["M9", 443.04, 73.5],
  ["M9", 480.54, 61.5], ["M9", 480.54, 67.5], ["M9", 480.54, 73.5], ["M9", 493.04, 61.5], ["M9", 493.04, 67.5], ["M9", 493.04, 73.5],
  ["M9", 530.54, 61.5], ["M9", 530.54, 67.5], ["M9", 530.54, 73.5], ["M9", 543.04, 61.5], ["M9", 543.04, 67.5], ["M9", 543.04, 73.5],
  ["M9", 580.54, 61.5], ["M9", 580.54, 67.5], ["M9", 580.54, 73.5], ["M9", 593.04, 61.5], ["M9", 593.04, 67.5], ["M9", 593.04, 73.5],
  ["M9", 630.54, 61.5], ["M9", 630.54, 67.5], ["M9", 630.54, 73.5], ["M9", 643.04, 61.5], ["M9", 643.04, 67.5], ["M9", 643.04, 73.5],
  ["M9", 680.54, 61.5], ["M9", 680.54, 67.5], ["M9", 680.54, 73.5],
  ["M9", 5.54, 86.5], ["M9", 5.54, 92.5], ["M9", 5.54, 98.5], ["M9", 18.04, 86.5], ["M9", 18.04, 92.5], ["M9", 18.04, 98.5],
  ["M9", 55.54, 86.5], ["M9", 55.54, 92.5], ["M9", 55.54, 98.5], ["M9", 68.04, 86.5], ["M9", 68.04, 92.5], ["M9", 68.04, 98.5],
  ["M9", 105.54, 86.5], ["M9", 105.54, 92.5], ["M9", 105.54, 98.5], ["M9", 118.04, 86.5], ["M9", 118.04, 92.5], ["M9", 118.04, 98.5],
  ["M9", 155.54, 86.5], ["M9", 155.54, 92.5], ["M9", 155.54, 98.5], ["M9", 168.04, 86.5], ["M9", 168.04, 92.5], ["M9", 168.04, 98.5],
  ["M9", 205.54, 86.5], ["M9", 205.54, 92.5], ["M9", 205.54, 98.5], ["M9", 218.04, 86.5], ["M9", 218.04, 92.5], ["M9", 218.04, 98.5],
  ["M9", 255.54, 86.5], ["M9", 255.54, 92.5], ["M9", 255.54, 98.5], ["M9", 268.04, 86.5], ["M9", 268.04, 92.5], ["M9", 268.04, 98.5],
  ["M9", 305.54, 86.5], ["M9", 305.54, 92.5], ["M9", 305.54, 98.5], ["M9", 318.04, 86.5], ["M9", 318.04, 92.5], ["M9", 318.04, 98.5],
  ["M9", 355.54, 86.5], ["M9", 355.54, 92.5], ["M9", 355.54, 98.5], ["M9", 368.04, 86.5], ["M9", 368.04, 92.5], ["M9", 368.04, 98.5],
  ["M9", 405.54, 86.5], ["M9", 405.54, 92.5], ["M9", 405.54, 98.5], ["M9", 418.04, 86.5], ["M9", 418.04, 92.5], ["M9", 418.04, 98.5],
  ["M9", 455.54, 86.5], ["M9", 455.54, 92.5], ["M9", 455.54, 98.5], ["M9", 468.04, 86.5], ["M9", 468.04, 92.5], ["M9", 468.04, 98.5],
  ["M9", 505.54, 86.5], ["M9", 505.54, 92.5], ["M9", 505.54, 98.5], ["M9", 518.04, 86.5], ["M9", 518.04, 92.5], ["M9", 518.04, 98.5],
  ["M9", 555.54, 86.5], ["M9", 555.54, 92.5], ["M9", 555.54, 98.5], ["M9", 568.04, 86.5], ["M9", 568.04, 92.5], ["M9", 568.04, 98.5],
  ["M9", 605.54, 86.5], ["M9", 605.54, 92.5], ["M9", 605.54, 98.5], ["M9", 618.04, 86.5], ["M9", 618.04, 92.5], ["M9", 618.04, 98.5],
  ["M9", 655.54, 86.5], ["M9", 655.54, 92.5], ["M9", 655.54, 98.5], ["M9", 668.04, 86.5], ["M9", 668.04, 92.5], ["M9", 668.04, 98.5],
]
