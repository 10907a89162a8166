#!/usr/bin/env bash
# Top with its partitions: configuration and statistics paths end to end

here=$(cd "$(dirname "$0")" && pwd)
source "$here/../top_unit.sh"
seed=${1:-1}

# List every RTL file, so the partition's own units come along as they are added
files=$repo/build/unit/ecru_pgv_files.f
mkdir -p "$(dirname "$files")"
{
  echo sim/ICGx1_ASAP7_75t_R.v
  echo sim/fakeram_256x64.v
  (cd "$repo" && ls rtl/*.sv)
  echo tests/unit/ecru_pgv/tb_ecru_pgv.sv
} > "$files"

verilator_run ecru_pgv tb_ecru_pgv "$files" -- "+verilator+seed+$seed"
four_state_run ecru_pgv_four_state tb_ecru_pgv "$files" "$seed"

finish
