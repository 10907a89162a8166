# Top setup

set block_name ecru_pgv
set here [file dirname [file normalize [info script]]]
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
set views $::env(PORT_VIEWS)
set sdc constraints/ecru_pgv.func.sdc

source $here/../common.tcl
source $here/settings.tcl
source $::env(TOP_LAYOUT_HOOKS)

# Technology, cells, the statistics macro and the partition's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/$macro_master.lef
read_lef $views/$port_master.lef

# Slow corner, macros last. Stages from the clock tree on load the fast corner too, for hold.
if {[info exists timing_corners] && [llength $timing_corners] > 1} {
  define_corners {*}$timing_corners

  # The kit's newer fast RVT library has arcs on XOR and XNOR that the slow one lacks; the timer passes them by
  suppress_message STA 1122
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [file join [file dirname $lib] [string map {_SS_ _FF_} [file tail $lib]]]
  }

  # The SRAM has one view, which the fast corner takes under a library name of its own
  set handle [open $::env(MACRO_DIR)/lib/$macro_master.lib]
  set view [read $handle]
  close $handle
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $view {library (\1_fast)} view
  file mkdir $build
  set handle [open $build/${macro_master}_fast.lib w]
  puts -nonewline $handle $view
  close $handle
  read_liberty -corner slow $::env(MACRO_DIR)/lib/$macro_master.lib
  read_liberty -corner fast $build/${macro_master}_fast.lib
  read_liberty -corner slow $views/${port_master}_SS.lib
  read_liberty -corner fast $views/${port_master}_FF.lib
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_DIR)/lib/$macro_master.lib
  read_liberty $views/${port_master}_SS.lib
}

file mkdir $build/reports

# The clock port that a flop's clock comes from, back through clock gates and buffers
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINVDC|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Read the constraints again, so that the port budgets count from the mean clock arrival on the present wires
proc refresh_budgets {} {
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
}

# The partitions' views leave the 5% derates out of the partitions' own paths, and flat timing read the paths from
# the top's registers into a partition up to 80 ps worse than the views did. Setup repairs run inside this proc
# give those paths that margin; sign-off and the reports read the constraints alone. The clock, the scan enable
# under case analysis and the reset, which also passes through to outputs, stay out of it.
proc with_partition_margin {script} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == $::port_master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_name $pin] ni {core_clk core_rst_n scan_en}} { lappend pins $pin }
    }
  }
  set registers [all_registers -clock core_clk]
  set required [expr {[get_property [get_clocks core_clk] period] - $::partition_input_margin}]
  set_max_delay $required -from $registers -to $pins
  uplevel 1 $script
  unset_path_exceptions -setup -from $registers -to $pins
}
