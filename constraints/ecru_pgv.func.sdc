# Ecru-PGV top, functional mode

set core_period 941
set fabric_period 2000
set scan_enable 0

set rx_budget 330
set engine_budget 425
set ahb_budget 1000
set other_budget 425

source [file join [file dirname [info script]] ecru_pgv.common.sdc]
