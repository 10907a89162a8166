#!/usr/bin/env bash
# Window tracker unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
# Narrow a run with CONTEXTS_LIST, SEEDS or TESTS
build=${BUILD_DIR:-$repo/build/unit/pgv_window}
contexts_list=${CONTEXTS_LIST:-"8 4 7 16"}
seeds=${SEEDS:-"1 2"}
tests=${TESTS:-"vectors writeback_read config_live forward_two dead_skip back_to_back wrap_reach rate backpressure random reset_midway"}

passed=0
failed=0
missed=""

mkdir -p "$build"
cd "$repo"

for contexts in $contexts_list; do
  out="$build/contexts$contexts"
  echo "== building the testbench with CONTEXTS=$contexts"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module pgv_window_tb -GCONTEXTS="$contexts" \
      -f tests/unit/pgv_window/files.f --Mdir "$out" -o sim > "$out.build.log" 2>&1; then
    echo "FAIL build CONTEXTS=$contexts (see $out.build.log)"
    failed=$((failed + 1))
    missed="$missed build/$contexts"
    continue
  fi
  for test in $tests; do
    for seed in $seeds; do
      log="$out/$test.$seed.log"
      timeout 300 "$out/sim" +test="$test" +seed="$seed" > "$log" 2>&1
      result=$(grep '^RESULT ' "$log" | tail -1)
      if echo "$result" | grep -q ' PASS$'; then
        passed=$((passed + 1))
        echo "PASS $test contexts=$contexts seed=$seed ($(echo "$result" | sed 's/.*checks=\([0-9]*\).*/\1/') checks)"
      else
        failed=$((failed + 1))
        missed="$missed $test/$contexts/$seed"
        echo "FAIL $test contexts=$contexts seed=$seed (see $log)"
        grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
      fi
    done
  done
done

# Run each test once in the four-state simulator when SIMULATOR holds its command
if [ -n "${SIMULATOR:-}" ]; then
  echo "-- four-state run, CONTEXTS=8"
  for test in $tests; do
    log="$build/four_state.$test.log"
    timeout 300 $SIMULATOR --timescale 1ns/1ps -GCONTEXTS=8 -f tests/unit/pgv_window/files.f --top pgv_window_tb \
      --seed 1 +test="$test" +seed=1 > "$log" 2>&1
    result=$(grep '^RESULT ' "$log" | tail -1)
    if echo "$result" | grep -q ' PASS$'; then
      passed=$((passed + 1))
      echo "PASS four-state $test"
    else
      failed=$((failed + 1))
      missed="$missed four-state/$test"
      echo "FAIL four-state $test (see $log)"
      grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
    fi
  done
fi

if [ -n "$missed" ]; then
  echo "missed:$missed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
