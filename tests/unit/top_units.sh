#!/usr/bin/env bash
# Top unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
logs=$here/../../build/unit
seed=${1:-1}
passed=0
failed=0
mkdir -p "$logs"

# Run each unit's test and add up its closing line
for unit in pgv_cdc pgv_stats pgv_ahb ecru_pgv; do
  "$here/$unit/run.sh" "$seed" 2>&1 | tee "$logs/$unit.summary"
  summary=$(tail -1 "$logs/$unit.summary")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "$unit: no closing line"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
