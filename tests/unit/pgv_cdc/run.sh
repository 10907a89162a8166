#!/usr/bin/env bash
# Crossing under resets

here=$(cd "$(dirname "$0")" && pwd)
source "$here/../top_unit.sh"
seed=${1:-1}

verilator_run pgv_cdc tb_pgv_cdc "$here/files.f" -- "+verilator+seed+$seed"
verilator_run pgv_cdc_late tb_pgv_cdc "$here/files_late.f" -- "+verilator+seed+$((seed + 1))"
verilator_run pgv_cdc_late_more tb_pgv_cdc "$here/files_late.f" -- "+verilator+seed+$((seed + 2))"
verilator_run pgv_cdc_random_start tb_pgv_cdc "$here/files_late.f" --x-initial unique -- \
  "+verilator+seed+$((seed + 3))" +verilator+rand+reset+2
four_state_run pgv_cdc_four_state tb_pgv_cdc "$here/files.f" "$seed"
four_state_run pgv_cdc_late_four_state tb_pgv_cdc "$here/files_late.f" "$((seed + 1))"

finish
