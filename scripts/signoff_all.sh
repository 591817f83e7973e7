#!/usr/bin/env bash
# The whole sign-off and the project's own checks on the release database, one line each
#
# The release is the back end's layout of the RTL of record in build/backend. Its base layers are
# held to the committed digest, the hand-off views are made from it, and the sign-off and the own
# checks then run on it.
set -u
threads=${1:-8}
# With record=1 the sign-off writes its figures into runs/signoff.csv; without it, its record
# check compares them with the committed file.
record=${2:-0}
# Sign-off's own workers, which may exceed the flow's thread count when nothing else runs
jobs=${3:-$threads}
database=build/backend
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
    grep -E '^(FIGURE|SIGNOFF|Verdict) ' "build/signoff-all/$name.log" | sed 's/^/    /'
}

# base layers
check base-digest make --no-print-directory base-digest-check THREADS="$threads"
# The hand-off views come before the sign-off, which holds the committed ones equal to them.
check handoff-views make --no-print-directory handoff-views THREADS="$threads"

# both speed grades, one whole sign-off run at a time
check signoff signoff run signoff/uaru_fec.toml -j "$jobs" $([ "$record" = 1 ] && echo --record)
check signoff-1g1 signoff run signoff/uaru_fec_1g1.toml -j "$jobs" $([ "$record" = 1 ] && echo --record)

# own checks
check grade-design make --no-print-directory check-grade-design check-sample-bench-cases
check clock-check make --no-print-directory clock-check THREADS="$threads"
check scan-shift make --no-print-directory scan-shift SCAN_NETLIST="$database/11_eco.v"
check x-check make --no-print-directory x-check
check vt-mix make --no-print-directory vt-mix VT_NETLIST="$database/11_eco.v"
check shift-ir make --no-print-directory shift-ir IR_BACKEND_BUILD="$database" THREADS="$threads"
check floorplan make --no-print-directory check-floorplan
check utilization make --no-print-directory check-outline-final OUTLINE_FINAL_DEF="$database/11_eco.def"
check spare-cells make --no-print-directory spare-check THREADS="$threads"
check spare-cells-faults make --no-print-directory spare-report-faults THREADS="$threads"
check base-digest-faults make --no-print-directory -k base-digest-faults THREADS="$threads"
check handoff make --no-print-directory -k handoff-check THREADS="$threads"

exit $failed
