#!/bin/sh
# Protocol model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

failed=0
passed=0
for model in l1_messages node_pipeline; do
    echo "building $model"
    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$build/$model.c" "$here/$model.m" ||
       ! gcc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
        echo "FAIL $model does not build"
        failed=$((failed + 1))
        continue
    fi

    # Run with the time limit, so that a model grown too large fails
    echo "checking $model"
    start=$(date +%s)
    timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    states=$(grep -E '^[[:space:]]+[0-9]+ states' "$build/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$model.log"; then
        echo "PASS $model: $states (${seconds} s)"
        passed=$((passed + 1))
    else
        echo "FAIL $model (exit $status after ${seconds} s), see $build/$model.log"
        grep -m 1 -E "Assertion failed|Invariant|deadlock|liveness|undefined" "$build/$model.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
