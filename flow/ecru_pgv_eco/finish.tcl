# ECO top checks and final views

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] ../ecru_pgv/setup.tcl]
source $here/arrivals.tcl

# The spliced layout, from its DEF
read_def $build/3_splice.def
read_timing_setup $sdc
set_propagated_clock [all_clocks]

# Guard the port buffer of ahb_hprot[1] and its port net, as the top's flow guards every port buffer
set block [ord::get_db_block]
set port_net [$block findNet {ahb_hprot[1]}]
foreach iterm [$port_net getITerms] {
  [$iterm getInst] setDoNotTouch 1
}
$port_net setDoNotTouch 1

# Checks of the routed layout
check_placement
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
if {$antennas} { flow_fail "$antennas antenna violations, see $build/reports/final_antennas.txt" }
drt::check_drc -output_file $build/reports/final_drc.txt
set handle [open $build/reports/final_drc.txt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers} { flow_fail "$markers routing violations, see $build/reports/final_drc.txt" }
flow_note "routing: no violations, no antenna faults"

save_stage 5_final

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
refresh_budgets
check_constrained $build/reports/final_constrained.txt
report_clock_arrivals core_clk $build/reports/final_arrivals.txt
report_clock_skew > $build/reports/final_skew.txt
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build/reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build/reports/final_hold_$corner.txt
}

# Paths through the spares that the ECO took off their ties, at both corners
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_zero [$net getName]]
        && ![string match clknet* [$net getName]] && [$iterm getMTerm] ne "NULL"
        && [lsearch {SE SI CLK} [[$iterm getMTerm] getName]] < 0} {
      lappend used [$inst getName]
      break
    }
  }
}
flow_note "[llength $used] spares in use: [lsort $used]"
set spare_pins [get_pins -of_objects [get_cells $used] -filter "direction == input"]
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -through $spare_pins -group_path_count 10 \
    -fields {slew capacitance fanout} > $build/reports/final_spares_setup_$corner.txt
  report_checks -path_delay min -corner $corner -through $spare_pins -group_path_count 10 \
    -fields {slew capacitance fanout} > $build/reports/final_spares_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/final_paths.txt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
refresh_budgets
flow_note "final: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
