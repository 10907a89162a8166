# pgv_port routing

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts $sdc

# Global and detailed routing, fill and the final database are not written yet
flow_fail "the routing stage is not written yet"
