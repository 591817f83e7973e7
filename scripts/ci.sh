#!/usr/bin/env bash
# CI steps, each with a pass or fail line, then the count
set -u
threads=${1:-8}
passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' "build/ci/$name.log" | sed 's/^/    /'
}

step grade-design make --no-print-directory check-grade-design check-eco-design
step function make --no-print-directory signoff-function THREADS="$threads"
step flow make --no-print-directory ci-flow-all THREADS="$threads"
step outline make --no-print-directory check-outline check-outline-faults THREADS="$threads"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
