# Top final views

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_route $sdc

flow_fail "the top's final views are not written yet"
