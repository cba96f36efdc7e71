#!/usr/bin/env bash
# Continuous-integration checks, each a step with its own log

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks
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
    echo "check $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "check $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check $name: FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Run the sign-off command, whose exit status is 0 for PASS, OPEN and PARTIAL
signoff_step() {
    local name=$1
    shift
    step "$name" signoff "$@"
}

# ECO 1's testbench, model and RTL are patched copies, made before its function is judged
step eco1-sources make eco1-sources
for level in ina_lane ina_engine ina_lane_1750 ina_engine_1750 ina_engine_eco1; do
    signoff_step "$level-function" run "signoff/$level.toml" --only "$SIGNOFF_FUNCTION" --out "$out/$level-function"
done

step lane-flow make lane-final lane-views sram-power-view THREADS="$THREADS"
step top-flow make top-route THREADS="$THREADS"
step clocks make check-clocks
step power-sources python3 scripts/power_sources.py build/ina_engine/6_final.def build/ina_lane/views/ina_lane.lef --check
step lane-equiv make lane-equiv THREADS="$THREADS"
step top-equiv make top-equiv THREADS="$THREADS"
signoff_step ina_lane-routed run signoff/ina_lane.toml --only routing,slack --out "$out/ina_lane-routed"
step top-routed python3 scripts/check_routed.py ina_engine build/ina_engine/reports
signoff_step ina_lane-early run signoff/ina_lane.toml --early build/ina_lane/5_place.def --out "$out/ina_lane-early"
# The top's early run reads its placement with the spine's chains stitched, since the constraints
# name paths from the spine's scan inputs.
signoff_step ina_engine-early run signoff/ina_engine.toml --early build/ina_engine/5_1_stitch.def --out "$out/ina_engine-early"
step floorplan make check-floorplan
step targets make check-targets
step xcheck make check-x
step scan make check-scan

# ECO 1 on release 1.0's routed top, through detailed routing, its equivalence with the patched
# RTL, and the frozen check against 1.0's routed top
step eco1-flow make eco1-route THREADS="$THREADS"
step eco1-routed python3 scripts/check_routed.py ina_engine_eco1 build/eco1/reports
step eco1-equiv make eco1-equiv THREADS="$THREADS"
step eco1-copy-coverage make eco1-copy-coverage THREADS="$THREADS"
step eco1-copy-coverage-selftest make eco1-copy-coverage-selftest THREADS="$THREADS"
signoff_step ina_engine_eco1-frozen run signoff/ina_engine_eco1.toml --only frozen --out "$out/ina_engine_eco1-frozen"

# The 1.75 GHz grade, built and checked as release 1.0, and compared with it
grade=1750
gbuild=build/$grade
step lane-flow-$grade make lane-final lane-views sram-power-view GRADE=$grade THREADS="$THREADS"
step top-flow-$grade make top-route GRADE=$grade THREADS="$THREADS"
step clocks-$grade make check-clocks GRADE=$grade
step power-sources-$grade python3 scripts/power_sources.py $gbuild/ina_engine/6_final.def $gbuild/ina_lane/views/ina_lane.lef \
    --lane-config signoff/ina_lane_$grade.toml --engine-config signoff/ina_engine_$grade.toml --check
step lane-equiv-$grade make lane-equiv GRADE=$grade THREADS="$THREADS"
step top-equiv-$grade make top-equiv GRADE=$grade THREADS="$THREADS"
signoff_step ina_lane_$grade-routed run signoff/ina_lane_$grade.toml --only routing,slack,electrical --out "$out/ina_lane_$grade-routed"
step top-routed-$grade python3 scripts/check_routed.py ina_engine $gbuild/ina_engine/reports
signoff_step ina_lane_$grade-early run signoff/ina_lane_$grade.toml --early $gbuild/ina_lane/5_place.def --out "$out/ina_lane_$grade-early"
signoff_step ina_engine_$grade-early run signoff/ina_engine_$grade.toml --early $gbuild/ina_engine/5_1_stitch.def --out "$out/ina_engine_$grade-early"
step floorplan-$grade make check-floorplan GRADE=$grade
step targets-$grade make check-targets GRADE=$grade
step scan-$grade make check-scan GRADE=$grade
step top-views make top-views THREADS="$THREADS"
step top-views-$grade make top-views GRADE=$grade THREADS="$THREADS"

# Releases 1.0 and 1.1 rebuild byte for byte, whatever ECO 1 adds
step release-sums make top-gds check-release-sums THREADS="$THREADS"
step release-sums-$grade make top-gds check-release-sums GRADE=$grade THREADS="$THREADS"
step release-sums-selftest make check-release-sums-selftest
step dropin-$grade make check-dropin GRADE=$grade
step dropin-selftest make check-dropin-selftest
step clocks-selftest make check-clocks-selftest

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
