#!/usr/bin/env bash
# Mixer lane unit test
exec "$(dirname "$0")/../run_unit.sh" "$(dirname "$0")" "$@"
