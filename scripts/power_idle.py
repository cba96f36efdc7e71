#!/usr/bin/env python3
"""Idle and full-load power of the routed engine"""

import argparse
import glob
import json
import os
import re
import resource
import shlex
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EMPTY_CELL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*)\s*\)")
LEAF_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SAIF_RECORD = re.compile(r"^\((\S+)\s+(\(T0 .*\))\)$")
SAIF_TIMES = re.compile(r"\((T0|T1|TX|TC)\s+(\d+)\)")
ANNOTATION = re.compile(r"^\s*(\S+)\s+(\d+)\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?(e[-+]?\d+)?$")
HEADING = re.compile(r"^\s*(Internal\b|Power\b|-+$)")
SCENARIOS = ("full", "idle", "enabled")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
FIELDS = ("internal", "switching", "leakage", "total")
PENDING_KEY = "idle_power_share"


def fail(text):
    print("power: FAIL %s" % text, flush=True)
    return 1


def write_cell_models(models, path):
    """Join the kit's models and add a low-Vt and a super-low-Vt twin of every cell, which behave alike"""
    files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*.v")))
    if not files:
        raise OSError("no cell models in %s" % models)
    texts = []
    for name in files:
        with open(name) as handle:
            texts.append(handle.read())
    with open(path, "w") as handle:
        for text in texts:
            handle.write(text + "\n")
        for flavor in ("L", "SL"):
            for text in texts:
                handle.write(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + flavor, text, flags=re.M) + "\n")


def strip_netlist(source, target):
    """Copy a netlist without its fill, tap and decap cells, which have no pins; return the count left out"""
    dropped = 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if EMPTY_CELL.match(line):
                dropped += 1
            else:
                writing.write(line)
    return dropped


def read_cells(path):
    """Return every kit cell of a netlist as (instance, [(pin, net)])"""
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if LEAF_CELL.search(cell):
            pins = [(pin, net.lstrip("\\")) for pin, net in PIN.findall(body) if net]
            cells.append((name.lstrip("\\").strip(), pins))
    return cells


def saif_name(name):
    """Escape a name as SAIF writes it"""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Return the header records, the duration and the net records of every scope by unescaped path"""
    header = []
    scopes = {}
    stack = []
    duration = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE "):
                stack.append(("instance", text.split(None, 1)[1].replace("\\", "")))
                scopes.setdefault("/".join(name for kind, name in stack if kind == "instance"), {})
            elif text in ("(NET", "(PORT", "(SAIFILE"):
                stack.append((text[1:].lower(), None))
            elif text == ")":
                if not stack:
                    raise ValueError("line %d: unbalanced parenthesis" % number)
                stack.pop()
            elif stack and stack[-1][0] in ("net", "port"):
                match = SAIF_RECORD.match(text)
                if not match:
                    raise ValueError("line %d: unparsed record %s" % (number, text[:80]))
                scope = "/".join(name for kind, name in stack if kind == "instance")
                scopes[scope][match.group(1).replace("\\", "")] = match.group(2)
            elif stack == [("saifile", None)]:
                header.append(text)
                if text.startswith("(DURATION"):
                    duration = int(text.split()[1].rstrip(")"))
            else:
                raise ValueError("line %d: unparsed line %s" % (number, text[:80]))
    if stack:
        raise ValueError("the file ends inside a block")
    return header, duration, scopes


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    for path in (args.top_netlist, args.lane_netlist):
        if not os.path.isfile(path):
            return fail("missing netlist %s" % path)

    # Write the models and the netlists for the simulator
    print("power: preparing the simulation sources in %s" % args.work, flush=True)
    cells = os.path.join(args.work, "cells.v")
    try:
        write_cell_models(args.models, cells)
    except OSError as error:
        return fail("cannot prepare the cell models: %s" % error)
    sources = [cells, os.path.join(REPOSITORY, "model", "fakeregfile_128x64.v")]
    for path, name in ((args.lane_netlist, "ina_lane.v"), (args.top_netlist, "ina_engine.v")):
        target = os.path.join(args.work, name)
        dropped = strip_netlist(path, target)
        print("power: %s, %d fill and tap cells left out" % (path, dropped), flush=True)
        sources.append(target)
    sources += [os.path.join(REPOSITORY, "model", "ina_ref.sv"), os.path.join(REPOSITORY, "tb", "ina_stimulus.sv"),
                os.path.join(REPOSITORY, "tests", "power_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            return fail("missing source %s" % path)
    with open(os.path.join(args.work, "sources.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    return 0


def activity(args):
    """Give every pin of every kit cell the activity of its net, in a SAIF file of its own"""
    for path in (args.saif, args.top_netlist, args.lane_netlist):
        if not os.path.isfile(path):
            return fail("missing file %s" % path)
    print("power: reading %s" % args.saif, flush=True)
    try:
        header, duration, scopes = read_saif(args.saif)
    except ValueError as error:
        return fail("%s: %s" % (args.saif, error))
    if duration != args.duration:
        return fail("%s lasts %s ps, not the window's %d ps" % (args.saif, duration, args.duration))

    # Pair each level's cells with the nets of its scope
    top = args.scope
    levels = [(top, read_cells(args.top_netlist))]
    lane_cells = read_cells(args.lane_netlist)
    levels += [("%s/u_lane%d" % (top, lane), lane_cells) for lane in range(args.lanes)]
    pins = 0
    missing = []
    unknown_time = 0
    record_time = 0
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n")
        parts = top.split("/")
        for part in parts:
            out.write("(INSTANCE %s\n" % saif_name(part))
        for level, (scope, cells) in enumerate(levels):
            nets = scopes.get(scope)
            if nets is None or not cells:
                return fail("no nets of %s in %s, or no cells in its netlist" % (scope, args.saif))
            if level:
                out.write("(INSTANCE %s\n" % saif_name(scope.rsplit("/", 1)[1]))
            out.write("(NET\n")
            for net, record in nets.items():
                out.write("(%s %s)\n" % (saif_name(net), record))
                times = dict((key, int(value)) for key, value in SAIF_TIMES.findall(record))
                unknown_time += times.get("TX", 0)
                record_time += duration
            out.write(")\n")
            for name, connections in cells:
                out.write("(INSTANCE %s\n(NET\n" % saif_name(name))
                for pin, net in connections:
                    record = nets.get(net)
                    if record is None:
                        missing.append("%s/%s/%s" % (scope, name, pin))
                        continue
                    out.write("(%s %s)\n" % (pin, record))
                    pins += 1
                out.write(")\n)\n")

            # Keep the records of the memories, which are modules of the simulation
            for inner, records in scopes.items():
                if level and inner.startswith(scope + "/"):
                    out.write("(INSTANCE %s\n(NET\n" % saif_name(inner[len(scope) + 1:]))
                    for net, record in records.items():
                        out.write("(%s %s)\n" % (saif_name(net), record))
                    out.write(")\n)\n")
            if level:
                out.write(")\n")
        out.write(")\n" * len(parts) + ")\n")

    unknown_share = unknown_time / record_time if record_time else 1.0
    print("power: %d cell pins given their net's activity, %d without a net record" % (pins, len(missing)), flush=True)
    for name in missing[:10]:
        print("power:   no record for %s" % name)
    print("power: nets unknown for %.3f%% of the window" % (100.0 * unknown_share), flush=True)
    status = 0
    if not pins or len(missing) > args.most_missing * (pins + len(missing)):
        status = fail("%d pins have no activity from the simulation" % len(missing))
    if unknown_share > args.most_unknown:
        status = fail("nets are unknown for %.3f%% of the window, above %.3f%%" % (
            100.0 * unknown_share, 100.0 * args.most_unknown))
    return status


def read_report(path):
    """Return the sections of one scenario's report"""
    with open(path) as handle:
        text = handle.read()
    sections = dict(re.findall(r"^=== (\w+)\n(.*?)(?=^=== |\Z)", text, re.S | re.M))
    for name in ("cells", "spine_cells", "annotation", "parasitics", "groups", "srams", "spine", "end"):
        if name not in sections:
            raise ValueError("no %s section" % name)
    report = {"cells": int(sections["cells"]), "spine_cells": int(sections["spine_cells"])}

    # Pins by the source of their activity
    annotation = {}
    for line in sections["annotation"].splitlines():
        match = ANNOTATION.match(line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Annotated"):
            raise ValueError("unparsed annotation line: %s" % line)
    if "unannotated" not in annotation:
        raise ValueError("no count of unannotated pins")
    report["annotation"] = annotation

    # Drivers without parasitics
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", sections["parasitics"], re.M)
    if len(counts) != 2:
        raise ValueError("unparsed parasitics section")
    report["parasitics"] = dict((kind, int(count)) for count, kind in counts)
    if "open_drivers" not in sections or not sections["open_drivers"].strip().isdigit():
        raise ValueError("no count of open drivers")
    report["open_drivers"] = int(sections["open_drivers"])

    groups = json.loads(sections["groups"])
    for group in GROUPS:
        for field in FIELDS:
            if not isinstance(groups.get(group, {}).get(field), (int, float)):
                raise ValueError("no %s %s power" % (group, field))
    report["groups"] = groups
    report["srams"] = json.loads(sections["srams"])

    # Sum the spine's own cells
    spine = dict((field, 0.0) for field in FIELDS)
    lines = 0
    for line in sections["spine"].splitlines():
        words = line.split()
        if len(words) == 5 and all(NUMBER.match(word) for word in words[:4]):
            for field, word in zip(FIELDS, words):
                spine[field] += float(word)
            lines += 1
        elif line.strip() and not HEADING.match(line):
            raise ValueError("unparsed spine line: %s" % line)
    if lines != report["spine_cells"]:
        raise ValueError("%d spine cells reported, %d expected" % (lines, report["spine_cells"]))
    report["spine"] = spine
    return report


def judge(args):
    """Compare the scenarios and judge the idle share"""
    results = {}
    status = 0
    for scenario in SCENARIOS:
        path = os.path.join(args.work, scenario, "power.txt")
        if not os.path.isfile(path):
            return fail("missing report %s" % path)
        try:
            results[scenario] = read_report(path)
        except (ValueError, json.JSONDecodeError) as error:
            return fail("%s: %s" % (path, error))

    # Annotation of activity and parasitics
    print("power: pins with activity from the simulation, drivers without parasitics")
    for scenario in SCENARIOS:
        report = results[scenario]
        annotation = report["annotation"]
        annotated = sum(count for source, count in annotation.items() if source != "unannotated")
        total = annotated + annotation["unannotated"]
        share = annotated / total if total else 0.0
        # Drivers of no load, such as the open outputs of spare gates, need no parasitics
        bare = report["parasitics"]["unannotated"] + report["parasitics"]["partially unannotated"] \
            - report["open_drivers"]
        print("power:   %-8s %8d of %8d pins (%.2f%%), %d of %d cells' drivers, %d open drivers left out" % (
            scenario, annotated, total, 100.0 * share, bare, report["cells"], report["open_drivers"]))
        if share < args.least_annotated:
            status = fail("%s: only %.2f%% of the pins have activity, below %.2f%%" % (
                scenario, 100.0 * share, 100.0 * args.least_annotated))
        if bare > args.most_bare * report["cells"]:
            status = fail("%s: %d drivers lack parasitics, above %.1f%% of the cells" % (
                scenario, bare, 100.0 * args.most_bare))
        if len(report["srams"]) != args.srams:
            status = fail("%s: %d SRAM instances reported, not %d" % (scenario, len(report["srams"]), args.srams))

    # Standard cells are the total less the SRAM macros
    cells = {}
    spine = {}
    for scenario in SCENARIOS:
        groups = results[scenario]["groups"]
        cells[scenario] = dict((field, groups["Total"][field] - groups["Macro"][field]) for field in FIELDS)
        spine[scenario] = results[scenario]["spine"]["total"]
    print("power: power in mW, standard cells and SRAM macros apart")
    print("power:   %-8s %-10s %10s %10s %10s %10s" % ("scenario", "part", "internal", "switching", "leakage", "total"))
    for scenario in SCENARIOS:
        groups = results[scenario]["groups"]
        print("power:   %-8s %-10s %10.3f %10.3f %10.3f %10.3f" % ((scenario, "cells") + tuple(
            1e3 * cells[scenario][field] for field in FIELDS)))
        print("power:   %-8s %-10s %10.3f %10.3f %10.3f %10.3f" % ((scenario, "SRAMs") + tuple(
            1e3 * groups["Macro"][field] for field in FIELDS)))
    print("power: standard cells of the spine and of the eight partitions, mW")
    for scenario in SCENARIOS:
        print("power:   %-8s spine %8.3f  partitions %8.3f" % (
            scenario, 1e3 * spine[scenario], 1e3 * (cells[scenario]["total"] - spine[scenario])))

    # Ratios against full load
    full = cells["full"]["total"]
    if full <= 0:
        return fail("no standard-cell power at full load")
    idle_share = cells["idle"]["total"] / full
    enabled_share = cells["enabled"]["total"] / full
    print("power: idle / full                %6.2f%%  (limit %.0f%%)" % (100.0 * idle_share, 100.0 * args.limit))
    print("power: enabled, no pass / full    %6.2f%%" % (100.0 * enabled_share))
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        for scenario in SCENARIOS:
            for field in FIELDS:
                handle.write("%s_cells_%s_mw %.3f\n" % (scenario, field, 1e3 * cells[scenario][field]))
            handle.write("%s_spine_mw %.3f\n" % (scenario, 1e3 * spine[scenario]))
            handle.write("%s_srams_mw %.3f\n" % (scenario, 1e3 * results[scenario]["groups"]["Macro"]["total"]))
        handle.write("idle_share %.4f\nenabled_share %.4f\n" % (idle_share, enabled_share))

    # Judge the idle share
    if idle_share > args.limit:
        pending = []
        if os.path.isfile(args.pending):
            with open(args.pending) as handle:
                pending = [line.split(None, 1)[0] for line in handle if line.strip()]
        if PENDING_KEY in pending:
            print("power: idle share above the limit, listed as %s in %s" % (PENDING_KEY, args.pending))
        else:
            status = fail("idle share %.2f%% above %.0f%%, and %s is not listed in %s" % (
                100.0 * idle_share, 100.0 * args.limit, PENDING_KEY, args.pending))
    print("power: %s" % ("PASS" if status == 0 else "FAIL"), flush=True)
    return status


def clock_period(sdc, clock):
    """Period of a clock in the constraints, in ps"""
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"^\s*create_clock\s+-name\s+%s\s+-period\s+([\d.]+)" % re.escape(clock), line)
            if match:
                return float(match.group(1))
    raise ValueError("no create_clock for %s in %s" % (clock, sdc))


def peak_memory():
    """Largest resident size of a finished child, in GB"""
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0 / 1024.0


def run(args):
    """Simulate the three scenarios, annotate the routed design and judge"""
    started = time.time()
    for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "LIB_FILES", "SDC_FILE", "DESIGN", "SRAM_CELL"):
        if not os.environ.get(name):
            return fail("the router's setting %s is not given" % name)
    inputs = [args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef, args.script, os.environ["SDC_FILE"],
              os.environ["TECH_LEF"]] + (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"] + " " +
                                         os.environ["LIB_FILES"]).split()
    for path in inputs:
        if not os.path.isfile(path):
            return fail("missing input %s" % path)
    # Copy the layouts' netlists and parasitics, so that the simulation and the router see one design
    # even while a level is routed again. A netlist newer than its parasitics means a route is under way.
    inputs = os.path.join(args.work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    copies = {}
    for name, path in (("top_netlist", args.top_netlist), ("lane_netlist", args.lane_netlist),
                       ("top_spef", args.top_spef), ("lane_spef", args.lane_spef)):
        before = os.stat(path)
        copies[name] = os.path.join(inputs, name + os.path.splitext(path)[1])
        shutil.copyfile(path, copies[name])
        after = os.stat(path)
        if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
            return fail("%s changed while it was copied" % path)
        print("power: %s, %d bytes, written %s" % (path, after.st_size,
                                                   time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(after.st_mtime))))
    for netlist, spef in ((args.top_netlist, args.top_spef), (args.lane_netlist, args.lane_spef)):
        if os.stat(netlist).st_mtime > os.stat(spef).st_mtime:
            return fail("%s is newer than %s, so a route may be under way" % (netlist, spef))
    args.top_netlist, args.lane_netlist = copies["top_netlist"], copies["lane_netlist"]
    args.top_spef, args.lane_spef = copies["top_spef"], copies["lane_spef"]

    try:
        period = clock_period(os.environ["SDC_FILE"], args.clock)
    except (OSError, ValueError) as error:
        return fail(str(error))
    # The testbench drives the clock in whole picoseconds
    window = args.window_cycles * int(round(period))
    print("power: %s at %.1f ps (%d ps simulated), a window of %d cycles (%d ps) from %d ps, after %d cycles of "
          "workload" % (args.clock, period, int(round(period)), args.window_cycles, window, args.window_start,
                        args.warm_cycles), flush=True)

    # Prepare the sources
    sim = os.path.join(args.work, "sim")
    status = prepare(argparse.Namespace(top_netlist=args.top_netlist, lane_netlist=args.lane_netlist, work=sim,
                                        models=args.models))
    if status:
        return status

    # Simulate the scenarios side by side, one thread each
    template = shlex.split(args.simulator)
    for field in ("{sources}", "{activity}", "{start_ps}"):
        if not any(field in word for word in template):
            return fail("the simulator command has no %s" % field)
    processes = {}
    for scenario in SCENARIOS:
        folder = os.path.join(args.work, scenario)
        os.makedirs(folder, exist_ok=True)
        for stale in ("activity.saif", "pins.saif", "power.txt", "sim.log"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        values = {"{sources}": os.path.join(sim, "sources.f"), "{activity}": os.path.join(folder, "activity.saif"),
                  "{start_ps}": str(args.window_start)}
        command = []
        for word in template:
            for field, value in values.items():
                word = word.replace(field, value)
            command.append(word)
        command += ["+scenario=%s" % scenario, "+seed=%d" % args.seed, "+period_ns=%g" % (period / 1000.0),
                    "+warm_cycles=%d" % args.warm_cycles, "+window_start_ns=%g" % (args.window_start / 1000.0),
                    "+window_cycles=%d" % args.window_cycles]
        log = open(os.path.join(folder, "sim.log"), "w")
        print("power: simulating %s: %s" % (scenario, " ".join(shlex.quote(word) for word in command)), flush=True)
        try:
            processes[scenario] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, time.time())
        except OSError as error:
            return fail("cannot start the simulator: %s" % error)
    status = 0
    for scenario, (process, log, begun) in processes.items():
        try:
            code = process.wait(timeout=max(1.0, args.sim_timeout - (time.time() - begun)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "a time-out"
        log.close()
        with open(log.name) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("power: ")]
        for line in lines:
            print("power:   %s: %s" % (scenario, line[len("power: "):]))
        print("power: %s simulated in %.0f s, exit %s" % (scenario, time.time() - begun, code), flush=True)
        if code != 0 or "power: PASS" not in lines:
            status = fail("simulation of %s, see %s" % (scenario, log.name))
    print("power: simulations' peak memory %.1f GB" % peak_memory(), flush=True)
    if status:
        return status

    # Give the cells' pins the activity of their nets
    for scenario in SCENARIOS:
        folder = os.path.join(args.work, scenario)
        status = activity(argparse.Namespace(
            saif=os.path.join(folder, "activity.saif"), out=os.path.join(folder, "pins.saif"),
            top_netlist=os.path.join(sim, "ina_engine.v"), lane_netlist=os.path.join(sim, "ina_lane.v"),
            scope=args.scope, lanes=len(args.partitions.split()), duration=window,
            most_missing=args.most_missing, most_unknown=args.most_unknown))
        if status:
            return status

    # Read each scenario into the router on the routed design
    router = shlex.split(args.router)
    for scenario in SCENARIOS:
        folder = os.path.join(args.work, scenario)
        environment = dict(os.environ, TOP_NETLIST=args.top_netlist, LANE_NETLIST=args.lane_netlist,
                           TOP_SPEF=args.top_spef, LANE_SPEF=args.lane_spef, PARTITIONS=args.partitions,
                           ACTIVITY_SCOPE=args.scope, ACTIVITY_FILE=os.path.join(folder, "pins.saif"),
                           POWER_REPORT=os.path.join(folder, "power.txt"),
                           POWER_TABLES=os.path.join(folder, "tables.txt"))
        begun = time.time()
        print("power: power analysis of %s" % scenario, flush=True)
        with open(os.path.join(folder, "power.log"), "w") as log:
            try:
                code = subprocess.run(router + [args.script], stdout=log, stderr=subprocess.STDOUT, env=environment,
                                      timeout=args.router_timeout).returncode
            except subprocess.TimeoutExpired:
                code = "a time-out"
            except OSError as error:
                return fail("cannot start the router: %s" % error)
        print("power: %s analysed in %.0f s, exit %s" % (scenario, time.time() - begun, code), flush=True)
        if code != 0:
            return fail("power analysis of %s, see %s" % (scenario, log.name))
    print("power: peak memory of any step %.1f GB" % peak_memory(), flush=True)

    status = judge(argparse.Namespace(work=args.work, limit=args.limit, least_annotated=args.least_annotated,
                                      srams=args.srams, most_bare=args.most_bare, pending=args.pending))
    print("power: %.0f s in all" % (time.time() - started), flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load power of the routed engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="write the simulation sources")
    setup.add_argument("--top-netlist", required=True)
    setup.add_argument("--lane-netlist", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--models", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))

    pins = commands.add_parser("activity", help="give the cells' pins the activity of their nets")
    pins.add_argument("--saif", required=True, help="activity of the nets from the simulation")
    pins.add_argument("--out", required=True)
    pins.add_argument("--top-netlist", required=True)
    pins.add_argument("--lane-netlist", required=True)
    pins.add_argument("--scope", default="ina_power_tb/dut")
    pins.add_argument("--lanes", type=int, default=8)
    pins.add_argument("--duration", type=int, required=True, help="window length in ps")
    pins.add_argument("--most-missing", type=float, default=0.001, help="share of pins allowed no record")
    pins.add_argument("--most-unknown", type=float, default=0.02, help="share of net time allowed unknown")

    verdict = commands.add_parser("judge", help="compare the scenarios")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--limit", type=float, default=0.15)
    verdict.add_argument("--least-annotated", type=float, default=0.98)
    verdict.add_argument("--srams", type=int, default=64)
    verdict.add_argument("--most-bare", type=float, default=0.01, help="share of cells whose driver may lack parasitics")
    verdict.add_argument("--pending", default=os.path.join(REPOSITORY, "signoff", "pending"))

    whole = commands.add_parser("run", help="simulate, annotate and judge")
    whole.add_argument("--top-netlist", required=True)
    whole.add_argument("--lane-netlist", required=True)
    whole.add_argument("--top-spef", required=True)
    whole.add_argument("--lane-spef", required=True)
    whole.add_argument("--partitions", default=" ".join("u_lane%d" % lane for lane in range(8)))
    whole.add_argument("--work", required=True)
    whole.add_argument("--models", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    whole.add_argument("--simulator", required=True,
                       help="simulator command with the fields {sources}, {activity} and {start_ps}")
    whole.add_argument("--router", required=True, help="router command, which runs the script given last")
    whole.add_argument("--script", default=os.path.join(REPOSITORY, "flow", "common", "power.tcl"))
    whole.add_argument("--scope", default="ina_power_tb/dut")
    whole.add_argument("--clock", default="pipe_clk")
    whole.add_argument("--seed", type=int, default=1)
    whole.add_argument("--warm-cycles", type=int, default=1000)
    whole.add_argument("--window-start", type=int, default=1500000, help="start of the window in ps")
    whole.add_argument("--window-cycles", type=int, default=5000)
    whole.add_argument("--sim-timeout", type=float, default=3600.0)
    whole.add_argument("--router-timeout", type=float, default=1200.0)
    whole.add_argument("--most-missing", type=float, default=0.001)
    whole.add_argument("--most-unknown", type=float, default=0.02)
    whole.add_argument("--limit", type=float, default=0.15)
    whole.add_argument("--least-annotated", type=float, default=0.98)
    whole.add_argument("--srams", type=int, default=64)
    whole.add_argument("--most-bare", type=float, default=0.01)
    whole.add_argument("--pending", default=os.path.join(REPOSITORY, "signoff", "pending"))

    args = parser.parse_args()
    return {"prepare": prepare, "activity": activity, "judge": judge, "run": run}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
