# pgv_port, functional mode

set core_period 941
set scan_enable 0

set rx_budget 370
set engine_budget 465
set slice_budget 300

source [file join [file dirname [info script]] pgv_port.common.sdc]
