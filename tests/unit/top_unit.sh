#!/usr/bin/env bash
# Runner for the top's unit testbenches

# Each test folder's run.sh sources this file and calls verilator_run and four_state_run once per variant.
# A testbench prints PASS or FAIL per case and a line starting with DONE when it finishes.

set -u

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
passed=0
failed=0

# Count the PASS and FAIL lines of one run; a run that does not reach DONE is a failure
tally() {
  local log=$1
  local label=$2
  local pass
  local fail
  pass=$(grep -c '^PASS ' "$log")
  fail=$(grep -c '^FAIL ' "$log")
  grep '^FAIL ' "$log" | head -20 | sed "s/^/  $label: /"
  if ! grep -q '^DONE' "$log"; then
    echo "  $label: testbench did not finish (see $log)"
    grep -m 5 -i 'error' "$log" | sed "s/^/  $label: /"
    fail=$((fail + 1))
  fi
  echo "$label: $pass passed, $fail failed"
  passed=$((passed + pass))
  failed=$((failed + fail))
}

# Build and run one variant in Verilator: label, top, file list, build options, then run arguments after --
verilator_run() {
  local label=$1
  local top=$2
  local files=$3
  shift 3
  local build_options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    build_options+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  local work=$repo/build/unit/$label
  mkdir -p "$work"
  echo "-- $label: Verilator build"
  if (cd "$repo" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$work/obj" -f "$files" "${build_options[@]}") > "$work/build.log" 2>&1; then
    echo "-- $label: run"
    (cd "$repo" && timeout 900 "$work/obj/V$top" "$@") > "$work/run.log" 2>&1
    tally "$work/run.log" "$label"
  else
    echo "  $label: build failed (see $work/build.log)"
    grep -m 10 '%Error' "$work/build.log" | sed "s/^/  $label: /"
    failed=$((failed + 1))
  fi
}

# Run one variant in the four-state simulator, whose command SIMULATOR holds: label, top, file list, seed
four_state_run() {
  local label=$1
  local top=$2
  local files=$3
  local seed=$4
  shift 4
  local work=$repo/build/unit/$label
  if [ -z "${SIMULATOR:-}" ]; then
    echo "-- $label: skipped, SIMULATOR is not set"
    return
  fi
  mkdir -p "$work"
  echo "-- $label: four-state run"
  (cd "$repo" && timeout 1800 $SIMULATOR -f "$files" --top "$top" --seed "$seed" "$@") > "$work/run.log" 2>&1
  tally "$work/run.log" "$label"
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
