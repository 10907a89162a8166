# Parasitics of one routed level for flat timing

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/fakeram_256x64.lef
if {[info exists ::env(PORT_LEF)]} { read_lef $::env(PORT_LEF) }
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_DIR)/lib/fakeram_256x64.lib
if {[info exists ::env(PORT_LIB)]} { read_liberty $::env(PORT_LIB) }

# Extract the routes as sign-off does; the kit has one set of rules for every corner
read_db $::env(SPEF_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "flat: wrote $::env(SPEF_OUT)"
