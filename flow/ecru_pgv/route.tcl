# Top routing

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_cts $sdc

flow_fail "the top's routing stage is not written yet"
