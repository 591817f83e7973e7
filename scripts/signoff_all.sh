#!/usr/bin/env bash
# The whole sign-off and the project's own checks on one outline's database, one line each
#
# The landscape outline is the back end's layout of the RTL of record in build/backend, the
# portrait outline its layout in build/portrait/backend. Its base layers are held to the committed
# digest, the hand-off views are made from it, and the sign-off and the own checks then run on it.
set -u
threads=${1:-8}
# With record=1 the sign-off writes its figures into runs/signoff.csv; without it, its record
# check compares them with the committed file.
record=${2:-0}
# Sign-off's own workers, which may exceed the flow's thread count when nothing else runs
jobs=${3:-$threads}
outline=${4:-landscape}
case $outline in
    landscape) database=build/backend; suffix= ;;
    portrait) database=build/portrait/backend; suffix=_portrait ;;
    *) echo "FAIL unknown outline $outline"; exit 1 ;;
esac
make="make --no-print-directory OUTLINE=$outline"
logs=build/signoff-all$suffix
failed=0
mkdir -p "$logs"
echo "outline $outline"

check() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        failed=1
    fi
    grep -E '^(FIGURE|SIGNOFF|Verdict) ' "$logs/$name.log" | sed 's/^/    /'
}

# base layers
check base-digest $make base-digest-check THREADS="$threads"
# The hand-off views come before the sign-off, which holds the committed ones equal to them.
check handoff-views $make handoff-views THREADS="$threads"

# both speed grades, one whole sign-off run at a time
check signoff signoff run "signoff/uaru_fec$suffix.toml" -j "$jobs" $([ "$record" = 1 ] && echo --record)
check signoff-1g1 signoff run "signoff/uaru_fec${suffix}_1g1.toml" -j "$jobs" $([ "$record" = 1 ] && echo --record)

# own checks
# The design descriptions and the four-state reset check read the RTL and the synthesized
# netlist, which both outlines share, so they run with the landscape outline.
if [ "$outline" = landscape ]; then
    check grade-design $make check-grade-design check-sample-bench-cases
    check x-check $make x-check
else
    check die-def $make check-die-portrait check-die-portrait-faults THREADS="$threads"
    check outline $make check-outline THREADS="$threads"
fi
check clock-check $make clock-check THREADS="$threads"
check scan-shift $make scan-shift SCAN_NETLIST="$database/11_eco.v"
check vt-mix $make vt-mix VT_NETLIST="$database/11_eco.v"
check shift-ir $make shift-ir IR_BACKEND_BUILD="$database" THREADS="$threads"
check peak-ir $make peak-ir IR_BACKEND_BUILD="$database" THREADS="$threads"
check peak-ir-test $make peak-ir-test IR_BACKEND_BUILD="$database" THREADS="$threads"
check floorplan $make check-floorplan
check utilization $make check-outline-final OUTLINE_FINAL_DEF="$database/11_eco.def"
check spare-cells $make spare-check THREADS="$threads"
check spare-cells-faults $make spare-report-faults THREADS="$threads"
check base-digest-faults $make -k base-digest-faults THREADS="$threads"
check handoff $make -k handoff-check THREADS="$threads"

exit $failed
