# pgv_port setup

set block_name pgv_port
set here [file dirname [file normalize [info script]]]
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
set sdc constraints/pgv_port.func.sdc

source $here/../common.tcl
source $here/settings.tcl
source $::env(LAYOUT_HOOKS)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/$macro_master.lef

# Slow corner, macros last. Stages from the clock tree on load the fast corner too, for hold.
# The macro has one timing view, which serves both corners.
if {[info exists timing_corners] && [llength $timing_corners] > 1} {
  define_corners {*}$timing_corners

  # The kit's newer fast RVT library has arcs on XOR and XNOR that the slow one lacks; the timer passes them by
  suppress_message STA 1122
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [file join [file dirname $lib] [string map {_SS_ _FF_} [file tail $lib]]]
  }

  # Give the fast corner a copy of the macro view under its own library name, which the timer needs
  set handle [open $::env(MACRO_DIR)/lib/$macro_master.lib]
  set view [read $handle]
  close $handle
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $view {library (\1_fast)} view
  set handle [open $build/${macro_master}_fast.lib w]
  puts -nonewline $handle $view
  close $handle
  read_liberty -corner slow $::env(MACRO_DIR)/lib/$macro_master.lib
  read_liberty -corner fast $build/${macro_master}_fast.lib
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_DIR)/lib/$macro_master.lib
}

file mkdir $build/reports
