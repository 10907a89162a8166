#!/usr/bin/env bash
# Every unit test, in Verilator and the four-state simulator

set -u
cd "$(dirname "$0")/.."

seed=${1:-1}
logs=build/checks/unit
passed=0
failed=0
missed=()
mkdir -p "$logs"

# The scripts run the four-state simulator only when SIMULATOR holds its command
if [ -z "${SIMULATOR:-}" ]; then
  echo "unit: SIMULATOR is not set, so no four-state run can be made"
  echo "0 passed, 1 failed"
  exit 1
fi

for script in tests/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  log=$logs/$unit.log
  started=$SECONDS
  echo "unit: $unit ..."
  bash "$script" "$seed" > "$log" 2>&1
  status=$?

  # Add up the script's closing line
  summary=$(tail -1 "$log")
  if [[ $summary =~ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    unit_passed=${BASH_REMATCH[1]}
    unit_failed=${BASH_REMATCH[2]}
  else
    echo "unit: $unit ended without a closing line"
    unit_passed=0
    unit_failed=1
  fi
  if [ "$status" -ne 0 ] && [ "$unit_failed" -eq 0 ]; then
    echo "unit: $unit exited $status"
    unit_failed=1
  fi

  # A script that never starts the four-state simulator counts as a miss
  if ! grep -q "four-state run" "$log"; then
    echo "unit: $unit made no four-state run"
    unit_failed=$((unit_failed + 1))
  fi

  if [ "$unit_failed" -gt 0 ]; then
    grep -E "^(FAIL| +[a-z_]+: )|build failed|did not finish" "$log" | head -10 | sed 's/^/    /'
    missed+=("$unit")
  fi
  echo "unit: $unit: $unit_passed passed, $unit_failed failed in $((SECONDS - started)) s, log $log"
  passed=$((passed + unit_passed))
  failed=$((failed + unit_failed))
done

if [ ${#missed[@]} -gt 0 ]; then
  echo "unit: missed in ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
