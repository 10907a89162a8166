#!/usr/bin/env bash
# Checksum folder unit test
exec "$(dirname "$0")/../run_unit.sh" "$(dirname "$0")" "$@"
