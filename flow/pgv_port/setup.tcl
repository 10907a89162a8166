# pgv_port setup

set block_name pgv_port
set here [file dirname [file normalize [info script]]]
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
set sdc constraints/pgv_port.func.sdc

source $here/../common.tcl
source $here/settings.tcl

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/$macro_master.lef

# Slow corner, macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_DIR)/lib/$macro_master.lib

file mkdir $build/reports
