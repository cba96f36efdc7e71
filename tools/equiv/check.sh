#!/usr/bin/env bash
# Equivalence of a placed netlist with its RTL

set -euo pipefail

top=$EQUIV_TOP
here=$(dirname "$0")

say() { echo "equiv: $top: $*"; }
fail() { echo "equiv: $top: FAIL, $*" >&2; exit 1; }

# Quote each word for a list of the job file
quoted() {
    local word list=""
    for word in "$@"; do
        list+="${list:+, }'$word'"
    done
    echo "$list"
}

# Turn name=value words into the entries of a map
entries() {
    local word list=""
    for word in "$@"; do
        list+="${list:+, }${word%%=*}: ${word#*=}"
    done
    echo "$list"
}

[[ -f $EQUIV_NETLIST ]] || fail "no placed netlist $EQUIV_NETLIST"

# See that every clock of the constraints is listed
read -r -a clocks <<< "$EQUIV_CLOCKS"
for port in $(sed -n 's/.*create_clock.*get_ports *{\{0,1\} *\([A-Za-z0-9_]*\).*/\1/p' "$EQUIV_SDC"); do
    [[ " ${clocks[*]} " == *" $port "* ]] || fail "the clock $port of $EQUIV_SDC is not listed"
done

# Work in the real folder, with the inputs one folder below
# The checker refuses paths through a symbolic link, and build/ is one on the
# development machines.
work=$(realpath -m "$EQUIV_DIR")/$top
rm -rf "$work"
mkdir -p "$work/in"
libraries=()
for lib in $EQUIV_LIB_FILES; do
    libraries+=("$(realpath "$lib")")
done

# Write the reference from the RTL, without the scan outputs
options=(--top "$top" --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for parameter in $EQUIV_PARAMETERS; do
    options+=(-G "$parameter")
done
for lib in "${libraries[@]}"; do
    options+=(--lib "$lib")
done
for box in $EQUIV_BOXES; do
    options+=(--blackbox "$box")
done
for port in $EQUIV_SCAN_OUTPUTS; do
    options+=(--remove-port "$port")
done
say "reference from $(wc -w <<< "$EQUIV_SOURCES") RTL files, boxes: $EQUIV_BOXES"
# shellcheck disable=SC2086
${GATESYN:-gatesyn} ref "${options[@]}" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "the reference could not be written"; }
grep -E '^(x|z|undriven|latch|init|async|full_case|parallel_case|stop) ' "$work/in/ref.findings" \
    | sed "s/^/equiv: $top: reference finding: /" || true

# Copy the netlist without the scan outputs
if [[ -n $EQUIV_SCAN_OUTPUTS ]]; then
    # shellcheck disable=SC2086
    python3 "$here/drop_ports.py" "$EQUIV_NETLIST" "$top" "$work/in/net.v" $EQUIV_SCAN_OUTPUTS \
        | sed "s/^/equiv: $top: /" || fail "the scan outputs could not be taken off the netlist"
else
    cp "$EQUIV_NETLIST" "$work/in/net.v"
fi

# Fill in the job
# The control rule holds for one clock only, so it is off where there are
# several. Glitches and clock crossings then go unchecked here.
control_rule=on
if (( ${#clocks[@]} > 1 )); then
    control_rule=off
fi
job=$(<"$here/job.yaml.in")
job=${job//@TOP@/$top}
job=${job//@LIBERTY@/$(quoted "${libraries[@]}")}
job=${job//@CLOCKS@/$(quoted "${clocks[@]}")}
job=${job//@CONTROL_RULE@/$control_rule}
# shellcheck disable=SC2086
job=${job//@CONSTANTS@/$(entries $EQUIV_CONSTANTS)}
# shellcheck disable=SC2086
job=${job//@IGNORED@/$(quoted $EQUIV_IGNORED_CELLS)}
job=${job//@THREADS@/$THREADS}
job=${job//@WALL@/$EQUIV_WALL}
echo "$job" > "$work/job.yaml"

# Run the check, with a time-out a little past its own budget
say "checking $EQUIV_NETLIST, clocks ${clocks[*]}, constants $EQUIV_CONSTANTS, $THREADS threads, budget $EQUIV_WALL s"
start=$(date +%s)
set +e
(cd "$work" && timeout --kill-after=60 $((EQUIV_WALL + 300)) "${EQCHECK:-eqcheck}" --config job.yaml) 2>&1 \
    | tee "$work/eqcheck.out" | sed "s/^/equiv: $top: /"
status=${PIPESTATUS[0]}
set -e
took=$(( $(date +%s) - start ))

# Only exit 0 passes
case $status in
    0) say "PASS, equivalent, $took s (job and report in $work)" ;;
    1) fail "the netlist is not equivalent to the RTL, $took s (report in $work)" ;;
    2) fail "no answer, which a real fault can also give, $took s of a budget of $EQUIV_WALL s (report in $work)" ;;
    3) fail "the checker refused the netlist, $took s (see $work/eqcheck.out)" ;;
    4) fail "the checker refused the job, a library or the reference, $took s (see $work/eqcheck.out)" ;;
    5) fail "the checker could not run, $took s (see $work/eqcheck.out)" ;;
    124|137) fail "timed out after $took s" ;;
    *) fail "the checker ended with exit status $status after $took s" ;;
esac
