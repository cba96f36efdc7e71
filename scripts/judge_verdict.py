#!/usr/bin/env python3
"""Judge a whole sign-off run's verdict against the one expected"""

import json
import sys


def main():
    report_path, expected, pending_path = sys.argv[1:4]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(pending_path) as handle:
            pending = {line.split()[0] for line in handle if line.split() and not line.startswith("#")}
    except (OSError, ValueError) as error:
        print("verdict: cannot read the run: %s" % error)
        return 1
    name = report["name"]
    verdict = report["verdict"]
    failed = sorted(check for check, result in report["checks"].items() if result["status"] not in ("pass", "n/a"))
    unlisted = [check for check in failed if "%s:%s" % (name, check) not in pending]
    print("verdict: %s %s, expected %s; failed: %s" % (name, verdict, expected, " ".join(failed) or "none"))
    if report.get("release") is True:
        print("verdict: a release run, in which nothing may be open")
    if verdict == expected == "PASS":
        return 0
    if expected == "OPEN" and verdict in ("OPEN", "FAIL") and failed and not unlisted:
        print("verdict: every failed check is listed in %s" % pending_path)
        return 0
    if unlisted:
        print("verdict: not listed in %s: %s" % (pending_path, " ".join(unlisted)))
    return 1


if __name__ == "__main__":
    sys.exit(main())
