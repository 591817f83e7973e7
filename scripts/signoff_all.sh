#!/usr/bin/env bash
# The whole sign-off and the project's own checks on the final database, one line each
set -u
threads=${1:-8}
backend=${2:-build/backend}
# With record=1 the sign-off writes its figures into runs/signoff.csv; without it, its record
# check compares them with the committed file.
record=${3:-0}
failed=0
mkdir -p build/signoff-all

check() {
    local name=$1
    shift
    if "$@" > "build/signoff-all/$name.log" 2>&1; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        failed=1
    fi
    grep -E '^(FIGURE|SIGNOFF) ' "build/signoff-all/$name.log" | sed 's/^/    /'
}

# both speed grades on the one database, one whole sign-off run at a time
check signoff signoff run signoff/uaru_fec.toml -j "$threads" $([ "$record" = 1 ] && echo --record)
check signoff-1g1 signoff run signoff/uaru_fec_1g1.toml -j "$threads" $([ "$record" = 1 ] && echo --record)
check grade-design make --no-print-directory check-grade-design
check clock-check make --no-print-directory clock-check
check scan-shift make --no-print-directory scan-shift SCAN_NETLIST="$backend/11_eco.v"
check x-check make --no-print-directory x-check
check vt-mix make --no-print-directory vt-mix VT_NETLIST="$backend/11_eco.v"
check shift-ir make --no-print-directory shift-ir
check floorplan make --no-print-directory check-floorplan
check utilization make --no-print-directory check-outline-final
check spare-cells make --no-print-directory spare-check
check spare-cells-faults make --no-print-directory spare-report-faults
check handoff make --no-print-directory -k handoff-check

exit $failed
