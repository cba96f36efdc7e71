#!/usr/bin/env bash
# Whole sign-off: every level rebuilt to GDS, the sign-off command on each, and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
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

# Run the sign-off command on one level, whole, and pass only on SIGNOFF PASS
# Its exit status is 0 for OPEN too, so the verdict line decides.
whole_run() {
    local level=$1
    signoff run "signoff/$level.toml" ${SIGNOFF_ARGS:-} || return 1
    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("verdict:", report["verdict"]); sys.exit(report["verdict"] != "PASS")' \
        "build/signoff/$level/report.json"
}

# Layouts of both levels, the partition first, and the views that sign-off reads
step lane-flow make lane-final lane-views sram-power-view THREADS="$THREADS"
step top-flow make top-route top-gds top-views THREADS="$THREADS"

# One whole run at a time, the partition first, since the top's levels check reads its result
step ina_lane whole_run ina_lane
step ina_engine whole_run ina_engine

# The project's own checks
step floorplan make check-floorplan
step targets make check-targets
step xcheck make check-x THREADS="$THREADS"
step scan make check-scan THREADS="$THREADS"
step flat-timing make flat-timing
step idle-power make check-power-idle THREADS="$THREADS"

echo
if [ "$failed" -gt 0 ]; then
    echo "not signed off: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
