# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_place $sdc

flow_fail "the top's clock spine and tree are not written yet"
