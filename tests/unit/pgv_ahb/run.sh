#!/usr/bin/env bash
# AHB register map and errors, through the top with stand-in partitions

here=$(cd "$(dirname "$0")" && pwd)
source "$here/../top_unit.sh"
seed=${1:-1}

verilator_run pgv_ahb tb_pgv_ahb "$here/files.f" -- "+verilator+seed+$seed"
four_state_run pgv_ahb_four_state tb_pgv_ahb "$here/files.f" "$seed"

finish
