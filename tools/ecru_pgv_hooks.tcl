# Router commands of its own, for the top's layout scripts

source [file join [file dirname [info script]] layout_hooks.tcl]

# Route the given nets on a range of layers, as far as pins allow
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Route the given nets first, each within a length, and all to the length of the longest within a tolerance
proc route_nets_matched {nets max_length tolerance} {
  set_net_routing -max_length $max_length $nets
  set_net_routing -match_length $tolerance $nets
}

# Repair buffers only for limits and timing, not against neighbours' noise or for sharper edges at blocks:
# at the top those cures took thousands of buffers that no limit asks for
proc plain_repairs {} {
  set_signoff_parts -noise_cures 0 -block_copies 0
}

# Repair setup and hold on extracted wires, routing each round's changes; hold as repair_hold does
proc repair_on_routes {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
}

# Make the estimates on global routes foretell the extraction from its rules
proc estimate_as_extracted {rules} {
  set_extraction_rules_file $rules
}
