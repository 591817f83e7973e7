#!/usr/bin/env bash
# CI steps, each with a pass or fail line, then the count
#
# The function step (sign-off's bench, coverage and mutants) and the flow step run side by
# side, each on THREADS threads, since neither reads what the other writes.
set -u
threads=${1:-8}
mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s)"
            tail -n 40 "build/ci/$name.log"
        } > "build/ci/$name.result"
    fi
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' "build/ci/$name.log" | sed 's/^/    /' >> "build/ci/$name.result"
}

step grade-design make --no-print-directory check-grade-design check-sample-bench-cases
step function make --no-print-directory signoff-function THREADS="$threads" &
step flow make --no-print-directory ci-flow-all THREADS="$threads" &
wait
step outline make --no-print-directory check-outline check-outline-faults THREADS="$threads"

passed=0
failed=0
for name in grade-design function flow outline; do
    if [ -f "build/ci/$name.result" ]; then
        cat "build/ci/$name.result"
        if head -n 1 "build/ci/$name.result" | grep -q '^PASS '; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    else
        echo "FAIL $name (no result)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
