# pgv_port sign-off

include = ["signoff/pgv_port.limits.toml", "$port_build/supply_sources.toml"]
design = "designs/pgv_port.json"

[vars]
port_build = "build/pgv_port"

[files]
synth = "$port_build/synth/synth.v"
def = "$port_build/final.def"
gds = "$port_build/final.gds"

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

# The specification's partition utilization: cells and macros over the core. Sign-off's cell area leaves out the
# taps, which add about 0.3 points.
[[goal]]
figure = "utilization_pct"
value = "100 * (cell_area_um2 + macro_area_um2) / core_area_um2"
max = 53
