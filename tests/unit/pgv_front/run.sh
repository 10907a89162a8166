#!/usr/bin/env bash
# Front end unit test
exec "$(dirname "$0")/../run_unit.sh" "$(dirname "$0")" "$@"
