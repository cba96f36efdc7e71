#!/usr/bin/env bash
# Continuous-integration checks, each a step with its own log

set -uo pipefail
shopt -s nullglob
cd "$(dirname "$0")/.."

out=build/checks
verdicts=$out/steps
group_times=$out/groups
rm -rf "$out"
mkdir -p "$verdicts" "$group_times"
run_start=$(date +%s)
group=prelude
grade=1750
gbuild=build/$grade

# Run one step, keep its log, and record its verdict, time and group
# The verdicts are files, since most steps run in groups in the background.
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start seconds
    start=$(date +%s)
    echo "check $name: $*"
    if "$@" > "$log" 2>&1; then
        seconds=$(( $(date +%s) - start ))
        echo "passed $seconds $group" > "$verdicts/$name"
        echo "check $name: passed in $seconds s"
    else
        seconds=$(( $(date +%s) - start ))
        echo "failed $seconds $group" > "$verdicts/$name"
        # Print the tail in one write, so that the lines of other groups do not split it
        printf 'check %s: FAILED in %d s, last lines of %s:\n%s\n' "$name" "$seconds" "$log" \
            "$(tail -25 "$log" | sed 's/^/    /')"
    fi
}

# Run the sign-off command, whose exit status is 0 for PASS, OPEN and PARTIAL
signoff_step() {
    local name=$1
    shift
    step "$name" signoff "$@"
}

# Wait until a step of another group has ended, or that whole group has
after() {
    local other=$1 name=$2
    echo "group $group: waiting for $name"
    until [ -e "$verdicts/$name" ] || [ -e "$group_times/$other" ]; do
        sleep 5
    done
}

# Record a group's wall time, and whether it reached its end
end_group() {
    local seconds=$(( $(date +%s) - group_start ))
    echo "$seconds $reached" > "$group_times/$group"
    if [ "$reached" = end ]; then
        echo "group $group: done in $seconds s"
    else
        echo "group $group: STOPPED EARLY after $seconds s"
    fi
}

# Start a group in the background, its steps in order
# The trap records a group that stops early too, so that no other group waits on it forever.
start_group() {
    (
        group=$1
        group_start=$(date +%s)
        reached=early
        trap end_group EXIT
        echo "group $group: started"
        "group_$group"
        reached=end
    ) &
}

# Every make target with a stage among its prerequisites (a layout stage, or ECO 1's patched
# sources) walks the content stamps of the stages before it and rewrites each one as it goes. Two
# such makes at once on one build folder can take a stamp as changed and run a stage again under
# the other's feet. So each build folder has one group for them: group_release for build/, where
# ECO 1's targets walk release 1.0's stages, and group_grade for build/1750. The other groups run
# the sign-off command, scripts, and make targets that read the layouts as they stand.

# Sign-off function runs, which read the sources and ECO 1's patched copies only
group_function() {
    for level in ina_lane ina_engine ina_lane_1750 ina_engine_1750 ina_engine_eco1; do
        signoff_step "$level-function" run "signoff/$level.toml" --only "$SIGNOFF_FUNCTION" --out "$out/$level-function"
    done
}

# Release 1.0 through make, and the copy sweep of ECO 1's counter clear on its patched RTL
# ECO 1's layout stages on 1.0's routed top (flow/eco1) are no longer run here, since release 1.4
# builds the counter clear from synthesis.
group_release() {
    step lane-flow make lane-final lane-views sram-power-view THREADS="$THREADS"
    step top-flow make top-route THREADS="$THREADS"
    step top-views make top-views THREADS="$THREADS"
    step lane-equiv make lane-equiv THREADS="$THREADS"
    step top-equiv make top-equiv THREADS="$THREADS"
    step floorplan make check-floorplan

    step eco1-copy-coverage make eco1-copy-coverage THREADS="$THREADS"
    step eco1-copy-coverage-selftest make eco1-copy-coverage-selftest THREADS="$THREADS"

    # Release 1.0 rebuilds byte for byte, whatever the later releases add
    step release-sums make top-gds check-release-sums THREADS="$THREADS"
    step release-sums-selftest make check-release-sums-selftest
}

# Release 1.0's other checks, on its routed layouts
group_release_checks() {
    after release top-flow
    step clocks make check-clocks
    step power-sources python3 scripts/power_sources.py build/ina_engine/6_final.def build/ina_lane/views/ina_lane.lef --check
    signoff_step ina_lane-routed run signoff/ina_lane.toml --only routing,slack --out "$out/ina_lane-routed"
    step top-routed python3 scripts/check_routed.py ina_engine build/ina_engine/reports
    signoff_step ina_lane-early run signoff/ina_lane.toml --early build/ina_lane/5_place.def --out "$out/ina_lane-early"
    # The top's early run reads its placement with the spine's chains stitched, since the constraints
    # name paths from the spine's scan inputs.
    signoff_step ina_engine-early run signoff/ina_engine.toml --early build/ina_engine/5_1_stitch.def --out "$out/ina_engine-early"
    step targets make check-targets
    # The partition's timing model of each corner, written in a session of its own, against flat
    # timing of its routed netlist at that corner
    step lane-liberty make check-liberty LIBERTY_DESIGN=ina_lane LIBERTY_CHECK=build/liberty_check_lane
    step xcheck make check-x
    step scan make check-scan
    step dropin-selftest make check-dropin-selftest
    step clocks-selftest make check-clocks-selftest
}

# The 1.75 GHz grade through make, built and checked as release 1.0
group_grade() {
    step lane-flow-$grade make lane-final lane-views sram-power-view GRADE=$grade THREADS="$THREADS"
    step top-flow-$grade make top-route GRADE=$grade THREADS="$THREADS"
    step top-views-$grade make top-views GRADE=$grade THREADS="$THREADS"
    step lane-equiv-$grade make lane-equiv GRADE=$grade THREADS="$THREADS"
    step top-equiv-$grade make top-equiv GRADE=$grade THREADS="$THREADS"
    step floorplan-$grade make check-floorplan GRADE=$grade

    # Release 1.1 rebuilds byte for byte
    step release-sums-$grade make top-gds check-release-sums GRADE=$grade THREADS="$THREADS"
}

# The grade's other checks, and its comparisons with release 1.0's results in build/
group_grade_checks() {
    after grade top-flow-$grade
    after release_checks clocks
    step clocks-$grade make check-clocks GRADE=$grade
    step power-sources-$grade python3 scripts/power_sources.py $gbuild/ina_engine/6_final.def $gbuild/ina_lane/views/ina_lane.lef \
        --lane-config signoff/ina_lane_$grade.toml --engine-config signoff/ina_engine_$grade.toml --check
    signoff_step ina_lane_$grade-routed run signoff/ina_lane_$grade.toml --only routing,slack,electrical --out "$out/ina_lane_$grade-routed"
    step top-routed-$grade python3 scripts/check_routed.py ina_engine $gbuild/ina_engine/reports
    signoff_step ina_lane_$grade-early run signoff/ina_lane_$grade.toml --early $gbuild/ina_lane/5_place.def --out "$out/ina_lane_$grade-early"
    signoff_step ina_engine_$grade-early run signoff/ina_engine_$grade.toml --early $gbuild/ina_engine/5_1_stitch.def --out "$out/ina_engine_$grade-early"
    step targets-$grade make check-targets GRADE=$grade
    step lane-liberty-$grade make check-liberty LIBERTY_DESIGN=ina_lane GRADE=$grade LIBERTY_CHECK=$gbuild/liberty_check_lane
    step scan-$grade make check-scan GRADE=$grade

    # Pins of both levels against 1.0's abstracts
    after release top-views
    after grade top-views-$grade
    step dropin-$grade make check-dropin GRADE=$grade
}

# Release 1.3's spare-cell levels through make, in build/spare
# Their arrival match reads release 1.0's routed levels as they stand, so each flow waits for the
# level of 1.0 that it is matched to.
group_spare() {
    after release lane-flow
    step lane-flow-spare make lane-final lane-views sram-power-view SPARE=1 THREADS="$THREADS"
    after release top-flow
    step top-flow-spare make top-route SPARE=1 THREADS="$THREADS"
    step top-views-spare make top-views SPARE=1 THREADS="$THREADS"
    step lane-equiv-spare make lane-equiv SPARE=1 THREADS="$THREADS"
    step top-equiv-spare make top-equiv SPARE=1 THREADS="$THREADS"
    step floorplan-spare make check-floorplan SPARE=1

    # Release 1.3 rebuilds byte for byte
    step release-sums-spare make top-gds check-release-sums SPARE=1 THREADS="$THREADS"
}

# Release 1.3's other checks: the spares, router violations and slack, the frozen pins and outline
# against 1.0, the early runs, and the clock arrivals and pins against 1.0's
group_spare_checks() {
    after spare top-flow-spare
    step spares make check-spares SPARE=1
    step spares-selftest make check-spares-selftest SPARE=1
    step power-sources-spare python3 scripts/power_sources.py build/spare/ina_engine/6_final.def \
        build/spare/ina_lane/views/ina_lane.lef --lane-config signoff/ina_lane_spare.toml \
        --engine-config signoff/ina_engine_spare.toml --check
    signoff_step ina_lane_spare-routed run signoff/ina_lane_spare.toml --only routing,slack,frozen --out "$out/ina_lane_spare-routed"
    step top-routed-spare python3 scripts/check_routed.py ina_engine build/spare/ina_engine/reports
    signoff_step ina_engine_spare-frozen run signoff/ina_engine_spare.toml --only frozen --out "$out/ina_engine_spare-frozen"
    signoff_step ina_lane_spare-early run signoff/ina_lane_spare.toml --early build/spare/ina_lane/5_place.def --out "$out/ina_lane_spare-early"
    signoff_step ina_engine_spare-early run signoff/ina_engine_spare.toml --early build/spare/ina_engine/5_1_stitch.def --out "$out/ina_engine_spare-early"
    step targets-spare make check-targets SPARE=1
    step lane-liberty-spare make check-liberty LIBERTY_DESIGN=ina_lane SPARE=1 LIBERTY_CHECK=build/spare/liberty_check_lane
    step scan-spare make check-scan SPARE=1

    # Clock arrivals and pins against release 1.0's, whose clock check and views must be done
    after release_checks clocks
    step clocks-spare make check-clocks SPARE=1
    after release top-views
    after spare top-views-spare
    step dropin-spare make check-dropin SPARE=1
}

# Sign-off function runs of release 1.3, which read the patched copies in build/spare/eco1
group_function_spare() {
    for level in ina_lane_spare ina_engine_spare; do
        signoff_step "$level-function" run "signoff/$level.toml" --only "$SIGNOFF_FUNCTION" --out "$out/$level-function"
    done
}

# Release 1.4's levels through make, in build/repair: release 1.3's partition built again, which
# must equal 1.3's as released, and the repaired top, with each fault's test on both functions
group_repair() {
    step repair-faults make repair-faults REPAIR=1 THREADS="$THREADS"
    after release lane-flow
    step lane-flow-repair make lane-final lane-views sram-power-view REPAIR=1 THREADS="$THREADS"
    step partition-sums-repair make check-release-sums REPAIR=1
    after release top-flow
    step top-flow-repair make top-route REPAIR=1 THREADS="$THREADS"
    step top-views-repair make top-views REPAIR=1 THREADS="$THREADS"
    step top-equiv-repair make top-equiv REPAIR=1 THREADS="$THREADS"
    step floorplan-repair make check-floorplan REPAIR=1
}

# Release 1.4's other checks, as release 1.3's on the top
group_repair_checks() {
    after repair top-flow-repair
    step spares-repair make check-spares REPAIR=1
    step power-sources-repair python3 scripts/power_sources.py build/repair/ina_engine/6_final.def \
        build/repair/ina_lane/views/ina_lane.lef --lane-config signoff/ina_lane_repair.toml \
        --engine-config signoff/ina_engine_repair.toml --check
    step top-routed-repair python3 scripts/check_routed.py ina_engine build/repair/ina_engine/reports
    signoff_step ina_engine_repair-frozen run signoff/ina_engine_repair.toml --only frozen --out "$out/ina_engine_repair-frozen"
    signoff_step ina_engine_repair-early run signoff/ina_engine_repair.toml --early build/repair/ina_engine/5_1_stitch.def --out "$out/ina_engine_repair-early"
    step targets-repair make check-targets REPAIR=1
    step scan-repair make check-scan REPAIR=1

    # Each fault's test on the routed netlists of 1.4 and 1.3
    after spare top-flow-spare
    step repair-faults-netlist make repair-faults-netlist REPAIR=1 THREADS="$THREADS"

    # The floorplan check on a damaged copy of the repaired routed top
    step floorplan-selftest make check-floorplan-selftest REPAIR=1 FLOORPLAN_SELFTEST_DEF=build/repair/ina_engine/6_final.def

    # Clock arrivals and pins against release 1.0's, whose clock check and views must be done
    after release_checks clocks
    step clocks-repair make check-clocks REPAIR=1
    after release top-views
    after repair top-views-repair
    step dropin-repair make check-dropin REPAIR=1
}

# Sign-off function runs of release 1.4, which read the repaired copies in build/repair/repair
group_function_repair() {
    for level in ina_lane_repair ina_engine_repair; do
        signoff_step "$level-function" run "signoff/$level.toml" --only "$SIGNOFF_FUNCTION" --out "$out/$level-function"
    done
}

# ECO 1's patched copies, for release 1.2 and 1.3, and the repaired copies of release 1.4, which
# the function runs read and the makes walk
step eco1-sources make eco1-sources
step eco1-sources-spare make eco1-sources SPARE=1
step repair-sources make repair-sources REPAIR=1

for name in function function_spare function_repair release release_checks grade grade_checks spare spare_checks repair repair_checks; do
    start_group "$name"
done
wait

# Count the verdicts, and a group that stopped early as a failure of its own
passed=0
failed=0
failures=()
step_rows=()
group_rows=()
for file in "$verdicts"/*; do
    read -r verdict seconds owner < "$file"
    step_rows+=("$(printf '%6d s  %-6s  %-34s %s' "$seconds" "$verdict" "${file##*/}" "$owner")")
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("${file##*/}")
    fi
done
for file in "$group_times"/*; do
    read -r seconds reached < "$file"
    group_rows+=("$(printf '%6d s  %s' "$seconds" "${file##*/}")")
    if [ "$reached" != end ]; then
        failed=$((failed + 1))
        failures+=("group ${file##*/} stopped early")
    fi
done

# Steps and groups, longest first
echo
echo "steps:"
printf '%s\n' "${step_rows[@]}" | sort -rn
echo
echo "groups:"
printf '%s\n' "${group_rows[@]}" | sort -rn
echo "total: $(( $(date +%s) - run_start )) s"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
