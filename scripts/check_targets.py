#!/usr/bin/env python3
"""Threshold-voltage and hold-buffer targets"""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 25.0
HOLD_LIMIT = 7.0
SLVT_TAG = "SL"

# The resizer names each buffer that its hold repair inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")

# Kit LEF of each threshold voltage, and the SRAM's
CELL_LEF = re.compile(r"asap7sc7p5t_28_(R|L|SL)_1x_\d+a\.lef$")
SRAM_LEF = "fakeregfile_128x64.lef"
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def default_lefs():
    lef_dir = os.path.join(platform_dir(), "lef")
    return sorted(path for path in glob.glob(os.path.join(lef_dir, "*.lef")) if CELL_LEF.search(path)) \
        + [os.path.join(lef_dir, SRAM_LEF)]


def read_lef(paths):
    """Size in um2, class and threshold-voltage tag of each macro."""
    macros = {}
    for path in paths:
        match = CELL_LEF.search(os.path.basename(path))
        tag = match.group(1) if match else "-"
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body.group(2), re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body.group(2), re.M)
            macros[body.group(1)] = {
                "class": kind.group(1) if kind else "",
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "tag": tag,
            }
    return macros


def read_components(path):
    """Design name and (instance, master) of every component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not design or start < 0 or end < 0:
        raise ValueError("%s has no design or no COMPONENTS section" % path)
    components = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    return design.group(1), components


class Tally:
    """Cells, SLVT cells, cell area and hold-buffer area of one level"""

    def __init__(self):
        self.cells = 0
        self.tags = {}
        self.area = 0.0
        self.hold_cells = 0
        self.hold_area = 0.0
        self.spare_cells = 0
        self.spare_area = 0.0
        self.unknown = []

    def add(self, other, count=1):
        self.cells += count * other.cells
        for tag, number in other.tags.items():
            self.tags[tag] = self.tags.get(tag, 0) + count * number
        self.area += count * other.area
        self.hold_cells += count * other.hold_cells
        self.hold_area += count * other.hold_area
        self.spare_cells += count * other.spare_cells
        self.spare_area += count * other.spare_area
        self.unknown += other.unknown


def tally(components, macros, partitions, spares=frozenset()):
    result = Tally()
    for name, master in components:
        if master in partitions:
            result.add(partitions[master])
            continue
        macro = macros.get(master)
        if macro is None:
            result.unknown.append("%s (%s)" % (name.replace("\\", ""), master))
            continue
        if not macro["class"].startswith("CORE") or macro["class"] in PHYSICAL_CLASSES:
            continue
        result.cells += 1
        result.tags[macro["tag"]] = result.tags.get(macro["tag"], 0) + 1
        result.area += macro["area"]
        if HOLD_NAME.match(name):
            result.hold_cells += 1
            result.hold_area += macro["area"]
        if name in spares:
            result.spare_cells += 1
            result.spare_area += macro["area"]
    return result


def read_spares(path):
    """Instance names of a spare table: cluster, grid place, then the cluster's cells"""
    names = set()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 4:
                raise ValueError("%s:%d: a cluster line needs a name, a place and cells" % (path, number))
            names.update(words[3:])
    if not names:
        raise ValueError("%s lists no spare cell" % path)
    return names


def read_pending(path):
    """Keys of the pending list that name no sign-off check (no colon)"""
    keys = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for text in handle:
                words = text.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


class Report:
    """One line per check: name, figure, limit, verdict

    A miss whose key stands in the pending list is reported as PENDING and does
    not fail the run. A listed key whose check passes fails, since its row must
    then be removed."""

    def __init__(self, pending=()):
        self.counts = {}
        self.pending = set(pending)

    def line(self, name, figure, limit, verdict, key=None):
        listed = key is not None and key in self.pending
        if verdict and listed:
            verdict = "FAIL"
            figure += ", but %s is still listed as pending" % key
        elif verdict:
            verdict = "PASS"
        elif listed:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
        self.counts[verdict] = self.counts.get(verdict, 0) + 1
        print("%-36s %-60s %-24s %s" % (name, figure, limit, verdict), flush=True)

    def finish(self):
        print("%d passed, %d failed, %d pending" % (self.counts.get("PASS", 0), self.counts.get("FAIL", 0),
                                                    self.counts.get("PENDING", 0)))
        return 1 if self.counts.get("FAIL") else 0


def report_level(report, label, level, key):
    share = 100.0 * level.tags.get(SLVT_TAG, 0) / level.cells if level.cells else 0.0
    flavors = ", ".join("%s %.1f %%" % (tag, 100.0 * number / level.cells)
                        for tag, number in sorted(level.tags.items()))
    report.line("SLVT cells" + label, "%d of %d, %.2f %% (%s)" % (level.tags.get(SLVT_TAG, 0), level.cells, share, flavors),
                "<= %.0f %% of cells" % SLVT_LIMIT, level.cells > 0 and share <= SLVT_LIMIT, "slvt_share_" + key)
    # Spare cells count among the cells for the SLVT share, but not in the area that the hold
    # buffers are a share of
    function_area = level.area - level.spare_area
    share = 100.0 * level.hold_area / function_area if function_area else 0.0
    spares = ", %d spare cells of %.1f um2 left out" % (level.spare_cells, level.spare_area) if level.spare_cells else ""
    report.line("hold buffers" + label, "%d cells, %.1f of %.1f um2, %.2f %%%s" % (
        level.hold_cells, level.hold_area, function_area, share, spares),
        "< %.0f %% of cell area" % HOLD_LIMIT, function_area > 0 and share < HOLD_LIMIT, "hold_buffer_share_" + key)


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share and the hold-buffer area of a placed or routed DEF.")
    parser.add_argument("def_file", help="DEF of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF",
                        help="hardened partition and its DEF, counted in the flat figures")
    parser.add_argument("--lef", nargs="+", default=None, help="cell and SRAM LEF files, one for each threshold voltage")
    parser.add_argument("--pending", default="signoff/pending", help="pending list whose own keys excuse a miss")
    parser.add_argument("--spares", action="append", default=[], metavar="TABLE",
                        help="spare table of a level, whose cells the hold-buffer share leaves out")
    args = parser.parse_args()
    report = Report(read_pending(args.pending))

    lefs = args.lef or default_lefs()
    missing = [path for path in lefs + [args.def_file] + [item.split("=", 1)[-1] for item in args.partition] + args.spares
               if not os.path.exists(path)]
    if missing:
        report.line("inputs", "%s is missing" % missing[0], "present", False)
        return report.finish()
    spares = set()
    for path in args.spares:
        try:
            spares |= read_spares(path)
        except ValueError as error:
            report.line("spare table", str(error), "readable", False)
            return report.finish()
    macros = read_lef(lefs)
    tags = sorted(set(macro["tag"] for macro in macros.values()) - {"-"})
    report.line("kit views", "%d macros, threshold voltages %s" % (len(macros), " ".join(tags)),
                "%s among them" % SLVT_TAG, SLVT_TAG in tags)

    # Count each partition once, for the flat figures
    partitions = {}
    for item in args.partition:
        name, path = item.split("=", 1)
        print("reading %s" % path, flush=True)
        design, components = read_components(path)
        if design != name:
            report.line("partition " + name, "%s holds design %s" % (path, design), name, False)
            continue
        partitions[name] = tally(components, macros, {}, spares)

    print("reading %s" % args.def_file, flush=True)
    design, components = read_components(args.def_file)
    level = tally(components, macros, {name: Tally() for name in partitions}, spares)
    unknown = level.unknown + [entry for partition in partitions.values() for entry in partition.unknown]
    report.line("cell masters", "%d unknown%s" % (len(unknown), (", " + unknown[0]) if unknown else ""),
                "all in the kit views", not unknown)

    report_level(report, "", level, design)
    if partitions:
        flat = tally(components, macros, partitions, spares)
        instances = {name: sum(1 for _, master in components if master == name) for name in partitions}
        label = ", flat with %s" % ", ".join("%d %s" % (count, name) for name, count in sorted(instances.items()))
        for name, count in sorted(instances.items()):
            if count == 0:
                report.line("partition " + name, "no instance in %s" % design, "at least one", False)
        report_level(report, label, flat, design + "_flat")

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
