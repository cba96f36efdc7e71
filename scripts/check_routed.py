#!/usr/bin/env python3
"""Routed-level gate for CI: router violations and slack of the flow's own reports"""

import argparse
import os
import re
import sys


def pending_rows(path):
    rows = []
    if os.path.exists(path):
        with open(path) as handle:
            for text in handle:
                words = text.split()
                if words and not words[0].startswith("#"):
                    rows.append(words[0])
    return rows


def listed(rows, level, check):
    """A sign-off row of this check, or the project's own row for the flow's figure"""
    own = "routed_%s_%s" % (check, level)
    return any(row in (own, "%s:%s" % (level, check)) or row.startswith("%s:%s:" % (level, check)) for row in rows)


def read_figures(path, pattern):
    with open(path) as handle:
        return [float(value) for value in re.findall(pattern, handle.read(), re.M)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="design name, such as ina_lane")
    parser.add_argument("reports", help="report folder of the level's flow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    rows = pending_rows(args.pending)
    failed = 0

    # Print one line per figure, and fail on a miss that the pending list lacks
    def judge(name, value, good, check):
        nonlocal failed
        if good:
            verdict = "PASS"
        elif listed(rows, args.level, check):
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failed += 1
        print("%s: %-28s %10.1f  %s" % (args.level, name, value, verdict), flush=True)

    route = os.path.join(args.reports, "6_route_summary.txt")
    corners = [(corner, os.path.join(args.reports, "6_final_%s_summary.txt" % corner)) for corner in ("ss", "ff")]
    for path in [route] + [path for _, path in corners]:
        if not os.path.exists(path):
            print("%s: %s is missing  FAIL" % (args.level, path))
            return 1

    violations = read_figures(route, r"^DRC violations\s+(\d+)")
    if len(violations) != 1:
        print("%s: no DRC count in %s  FAIL" % (args.level, route))
        return 1
    judge("router violations", violations[0], violations[0] == 0, "routing")
    for corner, path in corners:
        for kind in ("setup", "hold"):
            values = read_figures(path, r"^%s %s WNS\s+(-?[\d.]+) ps$" % (corner, kind))
            if len(values) != 1:
                print("%s: no %s WNS in %s  FAIL" % (args.level, kind, path))
                return 1
            judge("%s WNS at %s (ps)" % (kind, corner.upper()), values[0], values[0] >= 0.0, "slack")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
