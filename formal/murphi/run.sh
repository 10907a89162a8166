#!/usr/bin/env bash
# Murphi model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_OUT:-$root/build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=4
models=(window_rules window_pipeline)

for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "murphi: $tool not found"
        echo "murphi: 0 passed, ${#models[@]} failed"
        exit 1
    fi
done
mkdir -p "$out"

passed=0
failed=0
for model in "${models[@]}"; do
    log=$out/$model.log
    echo "$model: translating"
    if ! rumur --threads "$threads" --colour off "$here/$model.m" --output "$out/$model.c" > "$out/$model.rumur.log" 2>&1; then
        cat "$out/$model.rumur.log"
        echo "FAIL $model: translation"
        failed=$((failed + 1))
        continue
    fi

    echo "$model: compiling"
    if ! gcc -std=gnu11 -O2 -mcx16 "$out/$model.c" -o "$out/$model" -lpthread > "$out/$model.gcc.log" 2>&1; then
        cat "$out/$model.gcc.log"
        echo "FAIL $model: compilation"
        failed=$((failed + 1))
        continue
    fi

    # run with a time limit, showing the checker's progress lines as they come
    echo "$model: checking (limit ${limit} s)"
    start=$(date +%s)
    timeout "$limit" "$out/$model" > "$log" 2>&1 &
    checker=$!
    shown=0
    while kill -0 "$checker" 2> /dev/null; do
        sleep 5
        count=$(grep -c . "$log")
        if [ "$count" -gt "$shown" ]; then
            sed -n "$((shown + 1)),${count}p" "$log" | grep -E "states explored|liveness constraints" | tail -n 1
            shown=$count
        fi
    done
    wait "$checker"
    status=$?
    seconds=$(( $(date +%s) - start ))

    states=$(grep -E "states, .* rules fired" "$log" | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "FAIL $model: no verdict within $limit s"
        failed=$((failed + 1))
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
        echo "PASS $model: $states (${seconds} s)"
        passed=$((passed + 1))
    else
        sed -n '/error trace/,$p' "$log" | head -n 400
        reason=$(grep -E -m 1 'Assertion failed|invariant .* failed|liveness .* violated|deadlock' "$log" | sed 's/^[[:space:]]*//')
        echo "FAIL $model: exit $status, ${reason:-no verdict in the log}"
        failed=$((failed + 1))
    fi
done

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
