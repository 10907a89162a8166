#!/usr/bin/env bash
# Unit testbench runner

set -u

# Take the test folder (files.f and testbench tb_<folder>) and an optional seed; FILE_LIST may replace files.f
folder=$(cd "$1" && pwd)
seed=${2:-1}
repo=$(cd "$(dirname "$0")/../.." && pwd)
name=$(basename "$folder")
top=tb_$name
work=$repo/build/unit/$name
files=${FILE_LIST:-$folder/files.f}
passed=0
failed=0

mkdir -p "$work"
cd "$repo" || exit 1

# Count the PASS and FAIL lines of one run; a run that does not reach DONE is a failure
tally() {
  local log=$1
  local label=$2
  local pass
  local fail
  pass=$(grep -c '^PASS ' "$log")
  fail=$(grep -c '^FAIL ' "$log")
  grep '^FAIL ' "$log" | sed "s/^/  $label: /"
  if ! grep -q '^DONE' "$log"; then
    echo "  $label: testbench did not finish (see $log)"
    fail=$((fail + 1))
  fi
  echo "$label: $pass passed, $fail failed"
  passed=$((passed + pass))
  failed=$((failed + fail))
}

echo "== $name, seed $seed"

# Build and run in Verilator
echo "-- Verilator build"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module "$top" -Mdir "$work/verilator" -f "$files" \
     > "$work/verilator_build.log" 2>&1; then
  echo "-- Verilator run"
  timeout 600 "$work/verilator/V$top" "+verilator+seed+$seed" > "$work/verilator_run.log" 2>&1
  tally "$work/verilator_run.log" verilator
else
  echo "  verilator: build failed (see $work/verilator_build.log)"
  tail -5 "$work/verilator_build.log"
  failed=$((failed + 1))
fi

# Run in the four-state simulator when SIMULATOR holds its command
if [ -n "${SIMULATOR:-}" ]; then
  echo "-- four-state run"
  timeout 900 $SIMULATOR -f "$files" --top "$top" --seed "$seed" > "$work/four_state_run.log" 2>&1
  tally "$work/four_state_run.log" four-state
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
