# pgv_port sign-off

include = "signoff/pgv_port.limits.toml"
design = "designs/pgv_port.json"

[files]
synth = "build/pgv_port/synth/synth.v"
def = "build/pgv_port/final.def"
gds = "build/pgv_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pgv_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgv_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low and leaves scan_in unread"

# Partition budgets: the top's budgets less its wire and port buffer, or the register slices just below
[[timing.port]]
name = ["rx_ready"]
modes = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["txd_*", "txp_*", "vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["cfg_*", "stat_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Feed points where the top's M7 straps are expected to cross the M6 supply pins, every 21.6 um
[power]
sources.VDD = [
  ["M6", 10.8, 1.977], ["M6", 32.4, 1.977], ["M6", 54.0, 1.977], ["M6", 75.6, 1.977], ["M6", 97.2, 1.977], ["M6", 118.8, 1.977], ["M6", 140.4, 1.977],
  ["M6", 10.8, 7.377], ["M6", 32.4, 7.377], ["M6", 54.0, 7.377], ["M6", 75.6, 7.377], ["M6", 97.2, 7.377], ["M6", 118.8, 7.377], ["M6", 140.4, 7.377],
  ["M6", 10.8, 12.777], ["M6", 32.4, 12.777], ["M6", 54.0, 12.777], ["M6", 75.6, 12.777], ["M6", 97.2, 12.777], ["M6", 118.8, 12.777], ["M6", 140.4, 12.777],
  ["M6", 10.8, 18.177], ["M6", 32.4, 18.177], ["M6", 54.0, 18.177], ["M6", 75.6, 18.177], ["M6", 97.2, 18.177], ["M6", 118.8, 18.177], ["M6", 140.4, 18.177],
  ["M6", 10.8, 23.577], ["M6", 32.4, 23.577], ["M6", 54.0, 23.577], ["M6", 75.6, 23.577], ["M6", 97.2, 23.577], ["M6", 118.8, 23.577], ["M6", 140.4, 23.577],
  ["M6", 10.8, 28.977], ["M6", 32.4, 28.977], ["M6", 54.0, 28.977], ["M6", 75.6, 28.977], ["M6", 97.2, 28.977], ["M6", 118.8, 28.977], ["M6", 140.4, 28.977],
  ["M6", 10.8, 34.377], ["M6", 32.4, 34.377], ["M6", 54.0, 34.377], ["M6", 75.6, 34.377], ["M6", 97.2, 34.377], ["M6", 118.8, 34.377], ["M6", 140.4, 34.377],
  ["M6", 10.8, 39.777], ["M6", 32.4, 39.777], ["M6", 54.0, 39.777], ["M6", 75.6, 39.777], ["M6", 97.2, 39.777], ["M6", 118.8, 39.777], ["M6", 140.4, 39.777],
  ["M6", 10.8, 45.177], ["M6", 32.4, 45.177], ["M6", 54.0, 45.177], ["M6", 75.6, 45.177], ["M6", 97.2, 45.177], ["M6", 118.8, 45.177], ["M6", 140.4, 45.177],
  ["M6", 10.8, 50.577], ["M6", 32.4, 50.577], ["M6", 54.0, 50.577], ["M6", 75.6, 50.577], ["M6", 97.2, 50.577], ["M6", 118.8, 50.577], ["M6", 140.4, 50.577],
  ["M6", 10.8, 55.977], ["M6", 32.4, 55.977], ["M6", 54.0, 55.977], ["M6", 75.6, 55.977], ["M6", 97.2, 55.977], ["M6", 118.8, 55.977], ["M6", 140.4, 55.977],
  ["M6", 10.8, 61.377], ["M6", 32.4, 61.377], ["M6", 54.0, 61.377], ["M6", 75.6, 61.377], ["M6", 97.2, 61.377], ["M6", 118.8, 61.377], ["M6", 140.4, 61.377],
  ["M6", 10.8, 66.777], ["M6", 32.4, 66.777], ["M6", 54.0, 66.777], ["M6", 75.6, 66.777], ["M6", 97.2, 66.777], ["M6", 118.8, 66.777], ["M6", 140.4, 66.777],
  ["M6", 10.8, 72.177], ["M6", 32.4, 72.177], ["M6", 54.0, 72.177], ["M6", 75.6, 72.177], ["M6", 97.2, 72.177], ["M6", 118.8, 72.177], ["M6", 140.4, 72.177],
  ["M6", 10.8, 77.577], ["M6", 32.4, 77.577], ["M6", 54.0, 77.577], ["M6", 75.6, 77.577], ["M6", 97.2, 77.577], ["M6", 118.8, 77.577], ["M6", 140.4, 77.577],
  ["M6", 10.8, 82.977], ["M6", 32.4, 82.977], ["M6", 54.0, 82.977], ["M6", 75.6, 82.977], ["M6", 97.2, 82.977], ["M6", 118.8, 82.977], ["M6", 140.4, 82.977],
  ["M6", 10.8, 88.377], ["M6", 32.4, 88.377], ["M6", 54.0, 88.377], ["M6", 75.6, 88.377], ["M6", 97.2, 88.377], ["M6", 118.8, 88.377], ["M6", 140.4, 88.377],
  ["M6", 10.8, 93.777], ["M6", 32.4, 93.777], ["M6", 54.0, 93.777], ["M6", 75.6, 93.777], ["M6", 97.2, 93.777], ["M6", 118.8, 93.777], ["M6", 140.4, 93.777],
]
sources.VSS = [
  ["M6", 10.8, 1.593], ["M6", 32.4, 1.593], ["M6", 54.0, 1.593], ["M6", 75.6, 1.593], ["M6", 97.2, 1.593], ["M6", 118.8, 1.593], ["M6", 140.4, 1.593],
  ["M6", 10.8, 6.993], ["M6", 32.4, 6.993], ["M6", 54.0, 6.993], ["M6", 75.6, 6.993], ["M6", 97.2, 6.993], ["M6", 118.8, 6.993], ["M6", 140.4, 6.993],
  ["M6", 10.8, 12.393], ["M6", 32.4, 12.393], ["M6", 54.0, 12.393], ["M6", 75.6, 12.393], ["M6", 97.2, 12.393], ["M6", 118.8, 12.393], ["M6", 140.4, 12.393],
  ["M6", 10.8, 17.793], ["M6", 32.4, 17.793], ["M6", 54.0, 17.793], ["M6", 75.6, 17.793], ["M6", 97.2, 17.793], ["M6", 118.8, 17.793], ["M6", 140.4, 17.793],
  ["M6", 10.8, 23.193], ["M6", 32.4, 23.193], ["M6", 54.0, 23.193], ["M6", 75.6, 23.193], ["M6", 97.2, 23.193], ["M6", 118.8, 23.193], ["M6", 140.4, 23.193],
  ["M6", 10.8, 28.593], ["M6", 32.4, 28.593], ["M6", 54.0, 28.593], ["M6", 75.6, 28.593], ["M6", 97.2, 28.593], ["M6", 118.8, 28.593], ["M6", 140.4, 28.593],
  ["M6", 10.8, 33.993], ["M6", 32.4, 33.993], ["M6", 54.0, 33.993], ["M6", 75.6, 33.993], ["M6", 97.2, 33.993], ["M6", 118.8, 33.993], ["M6", 140.4, 33.993],
  ["M6", 10.8, 39.393], ["M6", 32.4, 39.393], ["M6", 54.0, 39.393], ["M6", 75.6, 39.393], ["M6", 97.2, 39.393], ["M6", 118.8, 39.393], ["M6", 140.4, 39.393],
  ["M6", 10.8, 44.793], ["M6", 32.4, 44.793], ["M6", 54.0, 44.793], ["M6", 75.6, 44.793], ["M6", 97.2, 44.793], ["M6", 118.8, 44.793], ["M6", 140.4, 44.793],
  ["M6", 10.8, 50.193], ["M6", 32.4, 50.193], ["M6", 54.0, 50.193], ["M6", 75.6, 50.193], ["M6", 97.2, 50.193], ["M6", 118.8, 50.193], ["M6", 140.4, 50.193],
  ["M6", 10.8, 55.593], ["M6", 32.4, 55.593], ["M6", 54.0, 55.593], ["M6", 75.6, 55.593], ["M6", 97.2, 55.593], ["M6", 118.8, 55.593], ["M6", 140.4, 55.593],
  ["M6", 10.8, 60.993], ["M6", 32.4, 60.993], ["M6", 54.0, 60.993], ["M6", 75.6, 60.993], ["M6", 97.2, 60.993], ["M6", 118.8, 60.993], ["M6", 140.4, 60.993],
  ["M6", 10.8, 66.393], ["M6", 32.4, 66.393], ["M6", 54.0, 66.393], ["M6", 75.6, 66.393], ["M6", 97.2, 66.393], ["M6", 118.8, 66.393], ["M6", 140.4, 66.393],
  ["M6", 10.8, 71.793], ["M6", 32.4, 71.793], ["M6", 54.0, 71.793], ["M6", 75.6, 71.793], ["M6", 97.2, 71.793], ["M6", 118.8, 71.793], ["M6", 140.4, 71.793],
  ["M6", 10.8, 77.193], ["M6", 32.4, 77.193], ["M6", 54.0, 77.193], ["M6", 75.6, 77.193], ["M6", 97.2, 77.193], ["M6", 118.8, 77.193], ["M6", 140.4, 77.193],
  ["M6", 10.8, 82.593], ["M6", 32.4, 82.593], ["M6", 54.0, 82.593], ["M6", 75.6, 82.593], ["M6", 97.2, 82.593], ["M6", 118.8, 82.593], ["M6", 140.4, 82.593],
  ["M6", 10.8, 87.993], ["M6", 32.4, 87.993], ["M6", 54.0, 87.993], ["M6", 75.6, 87.993], ["M6", 97.2, 87.993], ["M6", 118.8, 87.993], ["M6", 140.4, 87.993],
  ["M6", 10.8, 93.393], ["M6", 32.4, 93.393], ["M6", 54.0, 93.393], ["M6", 75.6, 93.393], ["M6", 97.2, 93.393], ["M6", 118.8, 93.393], ["M6", 140.4, 93.393],
]
