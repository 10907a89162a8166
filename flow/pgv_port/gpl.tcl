# pgv_port global placement and scan stitch

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan $sdc

# The pins stand where the floorplan put them, from the pin map.

# Timing-driven placement at the slow corner
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
flow_note "global placement: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps"

# Scan chains by place
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $sync_first_stage
global_connect

# Legal places, so the checks see the cells on their rows
detailed_placement
global_connect

# Checks of the CI flow
check_placement
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets
estimate_parasitics -placement
check_constrained $build/reports/gpl_constrained.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/gpl_endpoints.txt
report_checks -path_delay max -fields {slew capacitance fanout} > $build/reports/gpl_worst.txt

save_stage 2_gpl
