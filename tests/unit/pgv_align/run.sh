#!/usr/bin/env bash
# RX aligner unit test
exec "$(dirname "$0")/../run_unit.sh" "$(dirname "$0")" "$@"
