#!/usr/bin/env bash
# Statistics bench on a bank whose clear keeps the count

# The bench must fail its three clear cases and pass the others, in Verilator and in the four-state simulator
# (SIMULATOR holds its command). The optional argument is the work folder.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/unit/pgv_stats_bad_clear}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$repo" || exit 1

clear_cases=(
  "a read with clear returns the counter and leaves it zero, other counters kept"
  "a record right behind a clear of its connection counts once, in the value returned or in the counter after"
  "clears and reads under random records on all ports, every record counted once"
)

if [ -z "${SIMULATOR:-}" ]; then
  echo "bad_clear: SIMULATOR is not set, so the four-state run cannot be made"
  exit 1
fi

# Copy the bank with the zero taken out of the sum register's load
echo "bad_clear: copying rtl/pgv_stats.sv into $work"
sed "s/sum <= update_clear ? 128'h0 : counter_next;/sum <= counter_next;/" rtl/pgv_stats.sv > "$work/pgv_stats.sv"
if cmp -s rtl/pgv_stats.sv "$work/pgv_stats.sv"; then
  echo "bad_clear: the clear's zero load was not found in rtl/pgv_stats.sv"
  exit 1
fi

# Point a copy of the file list at the copy
sed "s#^rtl/pgv_stats.sv\$#$work/pgv_stats.sv#" "$here/files.f" > "$work/files.f"
if ! grep -qx "$work/pgv_stats.sv" "$work/files.f"; then
  echo "bad_clear: rtl/pgv_stats.sv is not in $here/files.f"
  exit 1
fi

# Judge one log: DONE reached, each clear case failed, every other case passed
status=0
judge() {
  local log=$1
  local label=$2
  local name
  local others
  if ! grep -q '^DONE' "$log"; then
    echo "bad_clear: $label: the bench did not finish (see $log)"
    status=1
    return
  fi
  for name in "${clear_cases[@]}"; do
    if grep -qxF "FAIL $name" "$log"; then
      echo "bad_clear: $label: failed as expected: $name"
    else
      echo "bad_clear: $label: not failed: $name"
      status=1
    fi
  done
  others=$(grep '^FAIL ' "$log" | grep -vxF "$(printf 'FAIL %s\n' "${clear_cases[@]}")")
  if [ -n "$others" ]; then
    echo "bad_clear: $label: other cases failed too:"
    echo "$others" | sed 's/^/  /'
    status=1
  fi
  echo "bad_clear: $label: $(grep -c '^PASS ' "$log") passed, $(grep -c '^FAIL ' "$log") failed"
}

echo "bad_clear: Verilator build"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_pgv_stats \
     -Mdir "$work/verilator" -f "$work/files.f" > "$work/verilator_build.log" 2>&1; then
  echo "bad_clear: Verilator run"
  timeout 900 "$work/verilator/Vtb_pgv_stats" +verilator+seed+1 > "$work/verilator_run.log" 2>&1
  judge "$work/verilator_run.log" verilator
else
  echo "bad_clear: Verilator build failed (see $work/verilator_build.log)"
  status=1
fi

echo "bad_clear: four-state run"
timeout 900 $SIMULATOR -f "$work/files.f" --top tb_pgv_stats --seed 1 > "$work/four_state_run.log" 2>&1
judge "$work/four_state_run.log" four-state

if [ "$status" -eq 0 ]; then
  echo "bad_clear: the clear cases caught the bank that keeps its count"
else
  echo "bad_clear: the bad bank was not caught as expected"
fi
exit "$status"
