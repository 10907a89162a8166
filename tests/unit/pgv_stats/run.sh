#!/usr/bin/env bash
# Statistics banks and arbiter

here=$(cd "$(dirname "$0")" && pwd)
source "$here/../top_unit.sh"
seed=${1:-1}

verilator_run pgv_stats tb_pgv_stats "$here/files.f" -- "+verilator+seed+$seed"
four_state_run pgv_stats_four_state tb_pgv_stats "$here/files.f" "$seed"

finish
