# pgv_port clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place $sdc

# The clock tree, timing repair after it and hold at the fast corner are not written yet
flow_fail "the clock tree stage is not written yet"
