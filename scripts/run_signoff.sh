#!/usr/bin/env bash
# Whole sign-off: every level rebuilt to GDS, the sign-off command on each, and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-}
eco=${ECO:-}
spare=${SPARE:-}
repair=${REPAIR:-}
suffix=${grade:+_$grade}
build=build${grade:+/$grade}
if [ -n "$eco" ]; then
    build=build/eco1
fi
if [ -n "$spare" ]; then
    suffix=_spare
    build=build/spare
fi
if [ -n "$repair" ]; then
    suffix=_repair
    build=build/repair
fi
out=$build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start
    start=$(date +%s)
    echo "signoff $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff $name: FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Run the sign-off command on one level, whole, and expect its verdict
# Its exit status is 0 for OPEN too, so the verdict line decides. OPEN is expected only where
# signoff/pending lists the checks that fail. A release run allows nothing open, so there the
# top's verdict is FAIL, and every check that fails must be one that signoff/pending lists.
whole_run() {
    local level=$1
    local expected=$2
    signoff run "signoff/$level.toml" ${SIGNOFF_ARGS:-}
    python3 scripts/judge_verdict.py "build/signoff/$level/report.json" "$expected" signoff/pending
}

# Run a make target of release 1.0's build, which a grade and release 1.3 are compared with and
# ECO 1 starts from, one at a time
reference() {
    flock build/.reference.lock make "$@" GRADE= ECO= SPARE= REPAIR=
}

# Layouts of both levels, the partition first, and the views that sign-off reads
mkdir -p build
if [ -n "$spare" ] || [ -n "$repair" ]; then
    variant=SPARE=1
    [ -n "$repair" ] && variant=REPAIR=1
    # Release 1.0 first, whose layouts the spare levels' clocks are matched to and compared with
    step reference-lane reference lane-final lane-views sram-power-view THREADS="$THREADS"
    step reference-top reference top-route top-gds top-views THREADS="$THREADS"
    step reference-clocks reference check-clocks
    step lane-flow make lane-final lane-views sram-power-view $variant THREADS="$THREADS"
    step top-flow make top-route top-gds top-views $variant THREADS="$THREADS"
elif [ -n "$grade" ]; then
    step lane-flow make lane-final lane-views sram-power-view GRADE="$grade" THREADS="$THREADS"
    step top-flow make top-route top-gds top-views GRADE="$grade" THREADS="$THREADS"
else
    step lane-flow reference lane-final lane-views sram-power-view THREADS="$THREADS"
    step top-flow reference top-route top-gds top-views THREADS="$THREADS"
fi

# ECO 1 on release 1.0's routed top, and its equivalence with the patched RTL
if [ -n "$eco" ]; then
    step eco-flow make eco1-final THREADS="$THREADS"
    step eco-equiv make eco1-equiv THREADS="$THREADS"
    step eco-copy-coverage make eco1-copy-coverage THREADS="$THREADS"
fi

# One whole run at a time, the partition first, since the top's levels check reads its result
step "ina_lane$suffix" whole_run "ina_lane$suffix" PASS
if [ -n "$eco" ]; then
    step ina_engine_eco1 whole_run ina_engine_eco1 OPEN
else
    step "ina_engine$suffix" whole_run "ina_engine$suffix" OPEN
fi

# The project's own checks
if [ -n "$eco" ]; then
    make --no-print-directory build/eco1/xcheck.f > /dev/null
fi
if [ -n "$spare" ]; then
    make --no-print-directory build/spare/eco1/xcheck.f SPARE=1 > /dev/null
fi
if [ -n "$repair" ]; then
    make --no-print-directory build/repair/repair/xcheck.f REPAIR=1 > /dev/null
fi
modes=(GRADE="$grade" ECO="$eco" SPARE="$spare" REPAIR="$repair")
step floorplan make check-floorplan "${modes[@]}"
step targets make check-targets "${modes[@]}"
step xcheck make check-x "${modes[@]}" THREADS="$THREADS"
step scan make check-scan "${modes[@]}" THREADS="$THREADS"
step flat-timing make flat-timing "${modes[@]}"
# The partition's timing model of each corner against flat timing of the routed partition
step lane-liberty make check-liberty LIBERTY_DESIGN=ina_lane "${modes[@]}" \
    LIBERTY_CHECK="$build/liberty_check_lane"
step idle-power make check-power-idle "${modes[@]}" THREADS="$THREADS"
if [ -n "$spare" ] || [ -n "$repair" ]; then
    step clocks make check-clocks $variant
    step spares make check-spares $variant
    step spare-pictures make spare-pictures $variant
    step dropin make check-dropin $variant
    step liberty-compare make compare-liberty-grades $variant
    step liberty make check-liberty $variant
    step equiv make lane-equiv top-equiv $variant THREADS="$THREADS"
    if [ -n "$repair" ]; then
        # The partition as released in 1.3, and each fault's test on both functions
        step partition-sums make check-release-sums REPAIR=1
        step repair-faults make repair-faults REPAIR=1 THREADS="$THREADS"
    fi
    step release-sums reference top-gds check-release-sums THREADS="$THREADS"
elif [ -n "$eco" ]; then
    step clocks make check-clocks ECO="$eco"
    step release-sums reference top-gds check-release-sums THREADS="$THREADS"
    step dropin make eco1-dropin
    step liberty-compare make eco1-liberty-compare
    step changed-paths make eco1-changed-paths
    step liberty make check-liberty ECO="$eco"
elif [ -n "$grade" ]; then
    # Release 1.0's layouts as its own run builds them: the partition routed and its views
    # made from the routed database in a second make, then the top. top-views alone would
    # take the partition's views from its placement, and the top's tree then fails.
    step reference-lane reference lane-final lane-views sram-power-view THREADS="$THREADS"
    step reference-views reference top-route top-gds top-views THREADS="$THREADS"
    step reference-clocks reference check-clocks
    step clocks make check-clocks GRADE="$grade"
    step dropin make check-dropin GRADE="$grade"
    step liberty-grades make compare-liberty-grades GRADE="$grade"
else
    step clocks reference check-clocks
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "not signed off: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
