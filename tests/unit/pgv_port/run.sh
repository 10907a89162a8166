#!/usr/bin/env bash
# Partition smoke test
exec "$(dirname "$0")/../run_unit.sh" "$(dirname "$0")" "$@"
