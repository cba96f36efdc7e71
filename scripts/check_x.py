#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Items that the bench must report, in its order
ITEMS = [
    ("in_hdr_ready", "known every cycle"),
    ("out_disp_valid", "known every cycle"),
    ("out_disp", "known every cycle"),
    ("ahb_hreadyout", "known every cycle"),
    ("ahb_hresp", "known every cycle"),
    ("passes", "each disposition"),
    ("transfers", "all complete"),
]
RESULT = re.compile(r"^xcheck: (\S+) (PASS|FAIL), (.*)$")


class Report:
    """One line per check: name, figure, limit, verdict"""

    def __init__(self):
        self.counts = {}

    def line(self, name, figure, limit, verdict):
        verdict = "PASS" if verdict else "FAIL"
        self.counts[verdict] = self.counts.get(verdict, 0) + 1
        print("%-16s %-62s %-20s %s" % (name, figure, limit, verdict), flush=True)

    def finish(self):
        print("%d passed, %d failed" % (self.counts.get("PASS", 0), self.counts.get("FAIL", 0)))
        return 1 if self.counts.get("FAIL") else 0


def listed_sources(path):
    sources = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line and not line.startswith(("+", "-")):
                sources.append(os.path.normpath(line))
    return sources


def main():
    parser = argparse.ArgumentParser(description="Run the four-state check of the RTL and judge its report.")
    parser.add_argument("--log", required=True, help="simulation log to write")
    parser.add_argument("--file-list", required=True, help="source list that the simulator reads")
    parser.add_argument("--design", default=os.path.join(REPOSITORY, "designs", "ina_engine.json"))
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    report = Report()

    # Compare the source list with the design's sources
    with open(args.design) as handle:
        design = [os.path.normpath(path) for path in json.load(handle)["files"]]
    listed = listed_sources(args.file_list) if os.path.exists(args.file_list) else []
    missing = [path for path in design if path not in listed]
    report.line("source list", "%d of %d design sources%s" % (len(design) - len(missing), len(design),
                ", lacks " + missing[0] if missing else ""), "all", listed and not missing)

    # Run the simulation and pass its progress on
    results = {}
    status = None
    if not command:
        figure = "no simulator command given"
    else:
        print("running %s" % " ".join(shlex.quote(word) for word in command), flush=True)
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        with open(args.log, "w") as log:
            try:
                process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            except OSError as error:
                figure = "cannot start: %s" % error
            else:
                for line in process.stdout:
                    log.write(line)
                    match = RESULT.match(line.rstrip())
                    if match:
                        results[match.group(1)] = (match.group(2), match.group(3))
                    elif line.startswith("xcheck: "):
                        print("  " + line.rstrip(), flush=True)
                status = process.wait()
                figure = "exit status %d, log %s" % (status, args.log)
    report.line("simulation", figure, "exit status 0", status == 0)

    # Judge each item of the bench's report
    for name, limit in ITEMS:
        verdict, figure = results.get(name, ("FAIL", "not reported"))
        report.line(name, figure, limit, verdict == "PASS")

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
