# Top setup

set block_name ecru_pgv
set here [file dirname [file normalize [info script]]]
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
set views $::env(PORT_VIEWS)
set sdc constraints/ecru_pgv.func.sdc

source $here/../common.tcl
source $here/settings.tcl

# Technology, cells, the statistics macro and the partition's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/$macro_master.lef
read_lef $views/$port_master.lef

# Slow corner, macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_DIR)/lib/$macro_master.lib
read_liberty $views/${port_master}_SS.lib

file mkdir $build/reports
