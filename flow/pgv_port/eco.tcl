# pgv_port ECO

source [file join [file dirname [info script]] setup.tcl]
load_stage final $sdc

# No ECO has been asked for
flow_fail "no ECO is defined"
