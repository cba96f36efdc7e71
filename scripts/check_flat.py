#!/usr/bin/env python3
"""Flat timing check of the routed engine"""

import argparse
import os
import re
import sys

COUNTS = {
    "partitions", "parasitics_missing", "sdc_rewritten", "unconstrained_open",
    "unconstrained_unloaded_inputs", "unconstrained_cut", "setup_violators", "hold_violators",
    "hops", "gates", "gates_in_partitions", "gates_timed", "seconds",
}
SLACKS = {"setup_wns", "setup_tns", "hold_wns", "hold_tns", "hop_setup_wns", "hop_hold_wns",
          "gate_setup_wns", "gate_hold_wns"}
for way in ("into", "out"):
    for check in ("setup", "hold"):
        SLACKS |= {"%s_%s_wns" % (way, check), "%s_%s_tns" % (way, check)}
        COUNTS.add("%s_%s_violators" % (way, check))
for check in ("setup", "hold"):
    SLACKS.add("inside_%s_wns" % check)
    COUNTS.add("inside_%s_violators" % check)
WORST = {"%s%s_worst" % (way, check) for way in ("", "into_", "out_", "inside_") for check in ("setup", "hold")}
PER_CLOCK = re.compile(r"^(registers|unclocked|skew|insertion|mean|top_mean)_(\w+)$")
CLOCK_FIGURES = 6


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_summary(path):
    """Figures of one session; an unknown or malformed line is an error"""
    figures = {"clocks": {}}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            clock = PER_CLOCK.match(key)
            try:
                if key == "session":
                    figures[key] = values[0]
                elif key in COUNTS:
                    figures[key] = int(values[0])
                elif key in SLACKS:
                    figures[key] = None if values[0] == "none" else float(values[0])
                elif key in WORST:
                    figures[key] = " to ".join(values) if values else "-"
                elif clock:
                    kind, name = clock.groups()
                    figures["clocks"].setdefault(name, {})[kind] = None if values[0] == "none" else float(values[0])
                else:
                    raise ValueError("unknown figure")
                if len(values) != 1 and key not in WORST:
                    raise ValueError("one value expected")
            except (ValueError, IndexError) as error:
                raise ValueError("%s line %d: cannot read '%s' (%s)" % (path, number, text.strip(), error))
    missing = sorted((COUNTS | SLACKS | WORST | {"session"}) - set(figures))
    if missing:
        raise ValueError("%s lacks %s" % (path, ", ".join(missing)))
    if not figures["clocks"]:
        raise ValueError("%s has no clock figures" % path)
    for name, values in figures["clocks"].items():
        if len(values) != CLOCK_FIGURES:
            raise ValueError("%s lacks figures of clock %s" % (path, name))
    return figures


def read_usage(path):
    """Wall time in seconds and peak memory in kB of one session"""
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip()]
    found = re.match(r"^([\d.]+) s (\d+) kB$", lines[-1]) if lines else None
    if not found:
        raise ValueError("%s: cannot read the session's time and memory" % path)
    return float(found.group(1)), int(found.group(2))


def show(value):
    return "none" if value is None else "%.1f" % value


def session_checks(session, mode, figures, args, limits):
    """Rows of (key, figure text, passed) for one session"""
    rows = []

    def slack(key, names, text):
        values = [figures[name] for name in names]
        passed = all(value is not None and value >= 0.0 for value in values)
        rows.append(("flat_%s_%s" % (key, session), text, passed))

    slack("setup", ["setup_wns"], "setup WNS %s ps, TNS %s ps, %d failing endpoints, worst %s" % (
        show(figures["setup_wns"]), show(figures["setup_tns"]), figures["setup_violators"], figures["setup_worst"]))
    slack("hold", ["hold_wns"], "hold WNS %s ps, TNS %s ps, %d failing endpoints, worst %s" % (
        show(figures["hold_wns"]), show(figures["hold_tns"]), figures["hold_violators"], figures["hold_worst"]))
    for check in ("setup", "hold"):
        slack("inside_%s" % check, ["inside_%s_wns" % check], "%s between partition registers WNS %s ps, %d failing" % (
            check, show(figures["inside_%s_wns" % check]), figures["inside_%s_violators" % check]))
        slack("boundary_%s" % check, ["into_%s_wns" % check, "out_%s_wns" % check],
              "%s into partitions WNS %s ps (%d failing), out of them %s ps (%d failing)" % (
                  check, show(figures["into_%s_wns" % check]), figures["into_%s_violators" % check],
                  show(figures["out_%s_wns" % check]), figures["out_%s_violators" % check]))

    hops = args.scan_hops if mode == "shift" else 0
    rows.append(("flat_scan_hop_count_%s" % session, "%d links between partitions, %d expected" % (
        figures["hops"], hops), figures["hops"] == hops))
    if mode == "shift":
        slack("scan_hop_setup", ["hop_setup_wns"], "chain link setup WNS %s ps" % show(figures["hop_setup_wns"]))
        slack("scan_hop_hold", ["hop_hold_wns"], "chain link hold WNS %s ps" % show(figures["hop_hold_wns"]))

    rows.append(("flat_gating_count_%s" % session, "%d clock gates (%d in partitions), %d with timed enables, %d expected"
                 % (figures["gates"], figures["gates_in_partitions"], figures["gates_timed"], args.clock_gates),
                 figures["gates"] == args.clock_gates and figures["gates_timed"] == figures["gates"]))
    slack("gating_setup", ["gate_setup_wns"], "enable setup WNS %s ps" % show(figures["gate_setup_wns"]))
    slack("gating_hold", ["gate_hold_wns"], "enable hold WNS %s ps" % show(figures["gate_hold_wns"]))

    clocks = figures["clocks"]
    rows.append(("flat_skew_%s" % session, ", ".join("%s %.1f ps over %d registers (mean %s ps, %s ps outside partitions)" % (
        name, values["skew"], values["registers"], show(values["mean"]), show(values["top_mean"]))
        for name, values in clocks.items()) + ", limit %g ps" % limits["skew"],
        all(values["skew"] <= limits["skew"] for values in clocks.values())))
    rows.append(("flat_insertion_%s" % session, ", ".join("%s %.1f ps" % (name, values["insertion"])
                 for name, values in clocks.items()) + ", limit %g ps" % limits["insertion"],
                 all(values["insertion"] <= limits["insertion"] for values in clocks.values())))
    rows.append(("flat_unclocked_%s" % session, ", ".join("%s %d" % (name, values["unclocked"])
                 for name, values in clocks.items()) + " registers without an arrival",
                 all(values["unclocked"] == 0 for values in clocks.values())))
    rows.append(("flat_unconstrained_%s" % session, "%d without a constraint, %d unloaded inputs, %d cut by the constraints"
                 % (figures["unconstrained_open"], figures["unconstrained_unloaded_inputs"], figures["unconstrained_cut"]),
                 figures["unconstrained_open"] == 0))
    rows.append(("flat_parasitics_%s" % session, "%d loaded nets without parasitics" % figures["parasitics_missing"],
                 figures["parasitics_missing"] == 0))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="build folder of the flat sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="sessions as CORNER_MODE")
    parser.add_argument("--scan-hops", type=int, required=True, help="chain links between partitions in shift mode")
    parser.add_argument("--clock-gates", type=int, required=True, help="clock gates in the flat design")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        limits = {"skew": float(os.environ["SKEW_LIMIT"]), "insertion": float(os.environ["INSERTION_LIMIT"])}
        pending = pending_keys(args.pending)
    except (KeyError, ValueError, OSError) as error:
        print("flat: no limits or pending list: %s  FAIL" % error)
        return 1

    rows = []
    usage = []
    for session in args.sessions:
        print("flat: reading %s" % session, flush=True)
        corner, _, mode = session.partition("_")
        folder = os.path.join(args.folder, session)
        try:
            figures = read_summary(os.path.join(folder, "summary.txt"))
            usage.append((session, *read_usage(os.path.join(folder, "time.txt"))))
        except (OSError, ValueError) as error:
            print("flat: %s  FAIL" % error)
            return 1
        if figures["session"] != session or mode not in ("func", "shift"):
            print("flat: %s holds the figures of %s  FAIL" % (folder, figures["session"]))
            return 1
        rows += session_checks(session, mode, figures, args, limits)

    counts = {"PASS": 0, "PENDING": 0, "FAIL": 0}
    for key, text, passed in rows:
        verdict = "PASS" if passed else "PENDING" if key in pending else "FAIL"
        counts[verdict] += 1
        print("%-8s %-34s %s" % (verdict, key, text))
    print()
    print("%-10s %10s %12s" % ("session", "wall s", "peak MB"))
    for session, wall, memory in usage:
        print("%-10s %10.0f %12.0f" % (session, wall, memory / 1024.0))
    failing = [(key, text) for key, text, passed in rows if not passed and key not in pending]
    if failing:
        print()
        print("flat: rows that signoff/pending would need:")
        for key, text in failing:
            print("%s  %s" % (key, text))
    print("flat: %d passed, %d pending, %d failed" % (counts["PASS"], counts["PENDING"], counts["FAIL"]))
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
