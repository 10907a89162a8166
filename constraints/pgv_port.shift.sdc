# pgv_port, scan shift mode

set core_period 10000
set scan_enable 1

set rx_budget 2000
set engine_budget 2000
set slice_budget 2000

source [file join [file dirname [info script]] pgv_port.common.sdc]
