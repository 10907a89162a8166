# Ecru-PGV top, scan shift mode

set core_period 10000
set fabric_period 10000
set scan_enable 1

set rx_budget 2000
set engine_budget 2000
set ahb_budget 2000
set other_budget 2000

source [file join [file dirname [info script]] ecru_pgv.common.sdc]
