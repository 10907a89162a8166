# ecru_pgv: the top level, with the four pgv_port partitions as hardened blocks

include = "signoff/ecru_pgv.limits.toml"
design = "design.json"

[files]
synth = "build/ecru_pgv/synth.v"
def = "build/ecru_pgv/5_final.def"
gds = "build/ecru_pgv/5_final.gds"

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
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB slave ignores the burst type and the protection bits, and takes a transfer on htrans[1] alone, so sequential and non-sequential transfers are alike (Ecru-PGV interface specification, sections Top ports and AHB-Lite slave)"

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

# Bumps: 16 um pads in two staggered rows, 50 um apart on each rail, fed on the M9 strap under each pad
[power]
sources.VDD = [
  ["M9", 18.04, 24.0], ["M9", 18.04, 30.0], ["M9", 18.04, 36.0],
  ["M9", 68.04, 24.0], ["M9", 68.04, 30.0], ["M9", 68.04, 36.0],
  ["M9", 118.04, 24.0], ["M9", 118.04, 30.0], ["M9", 118.04, 36.0],
  ["M9", 168.04, 24.0], ["M9", 168.04, 30.0], ["M9", 168.04, 36.0],
  ["M9", 218.04, 24.0], ["M9", 218.04, 30.0], ["M9", 218.04, 36.0],
  ["M9", 268.04, 24.0], ["M9", 268.04, 30.0], ["M9", 268.04, 36.0],
  ["M9", 318.04, 24.0], ["M9", 318.04, 30.0], ["M9", 318.04, 36.0],
  ["M9", 368.04, 24.0], ["M9", 368.04, 30.0], ["M9", 368.04, 36.0],
  ["M9", 418.04, 24.0], ["M9", 418.04, 30.0], ["M9", 418.04, 36.0],
  ["M9", 468.04, 24.0], ["M9", 468.04, 30.0], ["M9", 468.04, 36.0],
  ["M9", 518.04, 24.0], ["M9", 518.04, 30.0], ["M9", 518.04, 36.0],
  ["M9", 568.04, 24.0], ["M9", 568.04, 30.0], ["M9", 568.04, 36.0],
  ["M9", 618.04, 24.0], ["M9", 618.04, 30.0], ["M9", 618.04, 36.0],
  ["M9", 668.04, 24.0], ["M9", 668.04, 30.0], ["M9", 668.04, 36.0],
  ["M9", 43.04, 79.0], ["M9", 43.04, 85.0], ["M9", 43.04, 91.0],
  ["M9", 93.04, 79.0], ["M9", 93.04, 85.0], ["M9", 93.04, 91.0],
  ["M9", 143.04, 79.0], ["M9", 143.04, 85.0], ["M9", 143.04, 91.0],
  ["M9", 193.04, 79.0], ["M9", 193.04, 85.0], ["M9", 193.04, 91.0],
  ["M9", 243.04, 79.0], ["M9", 243.04, 85.0], ["M9", 243.04, 91.0],
  ["M9", 293.04, 79.0], ["M9", 293.04, 85.0], ["M9", 293.04, 91.0],
  ["M9", 343.04, 79.0], ["M9", 343.04, 85.0], ["M9", 343.04, 91.0],
  ["M9", 393.04, 79.0], ["M9", 393.04, 85.0], ["M9", 393.04, 91.0],
  ["M9", 443.04, 79.0], ["M9", 443.04, 85.0], ["M9", 443.04, 91.0],
  ["M9", 493.04, 79.0], ["M9", 493.04, 85.0], ["M9", 493.04, 91.0],
  ["M9", 543.04, 79.0], ["M9", 543.04, 85.0], ["M9", 543.04, 91.0],
  ["M9", 593.04, 79.0], ["M9", 593.04, 85.0], ["M9", 593.04, 91.0],
  ["M9", 643.04, 79.0], ["M9", 643.04, 85.0], ["M9", 643.04, 91.0],
]
sources.VSS = [
  ["M9", 30.54, 24.0], ["M9", 30.54, 30.0], ["M9", 30.54, 36.0],
  ["M9", 80.54, 24.0], ["M9", 80.54, 30.0], ["M9", 80.54, 36.0],
  ["M9", 130.54, 24.0], ["M9", 130.54, 30.0], ["M9", 130.54, 36.0],
  ["M9", 180.54, 24.0], ["M9", 180.54, 30.0], ["M9", 180.54, 36.0],
  ["M9", 230.54, 24.0], ["M9", 230.54, 30.0], ["M9", 230.54, 36.0],
  ["M9", 280.54, 24.0], ["M9", 280.54, 30.0], ["M9", 280.54, 36.0],
  ["M9", 330.54, 24.0], ["M9", 330.54, 30.0], ["M9", 330.54, 36.0],
  ["M9", 380.54, 24.0], ["M9", 380.54, 30.0], ["M9", 380.54, 36.0],
  ["M9", 430.54, 24.0], ["M9", 430.54, 30.0], ["M9", 430.54, 36.0],
  ["M9", 480.54, 24.0], ["M9", 480.54, 30.0], ["M9", 480.54, 36.0],
  ["M9", 530.54, 24.0], ["M9", 530.54, 30.0], ["M9", 530.54, 36.0],
  ["M9", 580.54, 24.0], ["M9", 580.54, 30.0], ["M9", 580.54, 36.0],
  ["M9", 630.54, 24.0], ["M9", 630.54, 30.0], ["M9", 630.54, 36.0],
  ["M9", 680.54, 24.0], ["M9", 680.54, 30.0], ["M9", 680.54, 36.0],
  ["M9", 5.54, 79.0], ["M9", 5.54, 85.0], ["M9", 5.54, 91.0],
  ["M9", 55.54, 79.0], ["M9", 55.54, 85.0], ["M9", 55.54, 91.0],
  ["M9", 105.54, 79.0], ["M9", 105.54, 85.0], ["M9", 105.54, 91.0],
  ["M9", 155.54, 79.0], ["M9", 155.54, 85.0], ["M9", 155.54, 91.0],
  ["M9", 205.54, 79.0], ["M9", 205.54, 85.0], ["M9", 205.54, 91.0],
  ["M9", 255.54, 79.0], ["M9", 255.54, 85.0], ["M9", 255.54, 91.0],
  ["M9", 305.54, 79.0], ["M9", 305.54, 85.0], ["M9", 305.54, 91.0],
  ["M9", 355.54, 79.0], ["M9", 355.54, 85.0], ["M9", 355.54, 91.0],
  ["M9", 405.54, 79.0], ["M9", 405.54, 85.0], ["M9", 405.54, 91.0],
  ["M9", 455.54, 79.0], ["M9", 455.54, 85.0], ["M9", 455.54, 91.0],
  ["M9", 505.54, 79.0], ["M9", 505.54, 85.0], ["M9", 505.54, 91.0],
  ["M9", 555.54, 79.0], ["M9", 555.54, 85.0], ["M9", 555.54, 91.0],
  ["M9", 605.54, 79.0], ["M9", 605.54, 85.0], ["M9", 605.54, 91.0],
  ["M9", 655.54, 79.0], ["M9", 655.54, 85.0], ["M9", 655.54, 91.0],
]
