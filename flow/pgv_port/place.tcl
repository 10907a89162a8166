# pgv_port placement repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_gpl $sdc
estimate_parasitics -placement

# Port buffers in RVT, as the ports have time to spare, and electrical repair. The scan enable is held
# constant in the functional constraints, so its tree is asked for by name.
buffer_ports -buffer_cell BUFx3_ASAP7_75t_R
repair_design -case_ports

# Legal placement, then setup repair at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect

# Placement checks
check_placement
check_macros $macro_master
check_supply_pins
check_supply_grid $supply_nets
estimate_parasitics -placement
check_constrained $build/reports/place_constrained.txt

# Reports at the slow corner
report_wns > $build/reports/place_wns.txt
report_tns > $build/reports/place_tns.txt
report_design_area > $build/reports/place_area.txt
report_cell_usage > $build/reports/place_cells.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $build/reports/place_hold.txt
report_placement_figures $build/reports/place_figures.txt
flow_note "placement: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.0f [sta::total_negative_slack -max]] ps"
flow_note "placement: worst hold slack [format %.1f [sta::worst_slack -min]] ps, with ideal clocks at the slow corner"

save_stage 3_place
