#!/bin/bash
# Protocol model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/formal}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# name, rumur options
check() {
    name=$1
    shift
    echo "== $name: generating verifier"
    if ! rumur --threads "$threads" "$@" --output "$build/$name.c" "$here/$name.m"; then
        echo "FAIL $name: rumur could not generate the verifier"
        return 1
    fi

    echo "== $name: compiling"
    if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "FAIL $name: verifier did not compile"
        return 1
    fi

    # Print every 20th progress line while the verifier runs.
    echo "== $name: checking (limit ${limit} s)"
    start=$(date +%s)
    timeout "$limit" "$build/$name" 2>&1 | tee "$build/$name.log" |
        awk '/states explored/ { if (++n % 20 == 0) { print; fflush() } }'
    status=${PIPESTATUS[0]}
    seconds=$(( $(date +%s) - start ))

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: did not finish within ${limit} s"
        return 1
    fi
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
        grep -E 'Assertion failed|invariant .* failed|deadlock' "$build/$name.log" | head -n 3
        echo "FAIL $name: exit status $status, see $build/$name.log"
        return 1
    fi
    states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$name.log" | awk '{print $1}')
    echo "PASS $name: $states states in ${seconds} s"
    return 0
}

failed=0
check messages --deadlock-detection off || failed=1
check tracker_pipeline --deadlock-detection stuttering || failed=1

if [ "$failed" -ne 0 ]; then
    echo "model checks FAILED"
    exit 1
fi
echo "model checks passed"
