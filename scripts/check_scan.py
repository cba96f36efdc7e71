#!/usr/bin/env python3
"""Scan shift of the routed partition"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
STREAM = re.compile(r"^scan: chain (\d+) (in|out) ([01x]*)$")
OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN")
# Buffers and the delay cells that hold repair puts in the chains
BUFFERS = ("BUF", "HB")
MINIMUM_OVERLAP = 64


def read_netlist(path):
    """Return the driver of every net as (instance, cell, pins), and the scan flop count"""
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    flops = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("SDFH"):
            flops += 1
        for pin in OUTPUTS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name.strip(), cell, pins)
    return drivers, flops


def traces_to(drivers, net, target):
    """True if net reaches target through buffers alone"""
    for _ in range(64):
        if net == target:
            return True
        driver = drivers.get(net)
        if driver is None or not driver[1].startswith(BUFFERS):
            return False
        net = driver[2].get("A")
    return False


def trace_chain(drivers, chain):
    """Walk back from scan_out[chain] to scan_in[chain]; return flops, inversions and a fault"""
    start = "scan_in[%d]" % chain
    net = "scan_out[%d]" % chain
    flops = 0
    inversions = 0
    visited = set()
    while net != start:
        if net in visited:
            return flops, inversions, "loop at %s" % net
        visited.add(net)
        driver = drivers.get(net)
        if driver is None:
            return flops, inversions, "net %s has no driver" % net
        name, cell, pins = driver
        if cell.startswith("SDFH"):
            flops += 1
            inversions += 1
            net = pins.get("SI")
        elif cell.startswith("DLL"):
            net = pins.get("D")
        elif cell.startswith(BUFFERS):
            net = pins.get("A")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        elif cell.startswith("AND2"):
            enabled = [pin for pin in ("A", "B") if traces_to(drivers, pins.get(pin), "scan_en")]
            if len(enabled) != 1:
                return flops, inversions, "gate %s is not enabled by scan_en" % name
            net = pins["B" if enabled == ["A"] else "A"]
        else:
            return flops, inversions, "chain leaves through %s (%s)" % (name, cell)
        if not net:
            return flops, inversions, "%s (%s) has an open chain pin" % (name, cell)
    return flops, inversions, None


def write_cell_models(models, path):
    """Join the kit's models and add a low-Vt twin of every cell, which behaves alike"""
    files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*.v"))) + [os.path.join(models, "empty.v")]
    if len(files) < 2 or not os.path.exists(files[-1]):
        raise OSError("no cell models in %s" % models)
    texts = []
    for name in files:
        with open(name) as handle:
            texts.append(handle.read())
    with open(path, "w") as handle:
        for text in texts:
            handle.write(text + "\n")
        for text in texts:
            handle.write(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_L", text, flags=re.M) + "\n")


def align(sent, seen):
    """Smallest delay and inversion at which the output repeats the input, or None"""
    for delay in range(1, len(sent) - MINIMUM_OVERLAP + 1):
        tail = seen[delay:]
        head = sent[:len(tail)]
        if "x" in tail:
            continue
        if tail == head:
            return delay, False
        if tail == head.translate(str.maketrans("01", "10")):
            return delay, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a partition netlist.")
    parser.add_argument("--netlist", required=True, help="routed partition netlist")
    parser.add_argument("--work", required=True, help="folder for the models, file list and log")
    parser.add_argument("--models", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    os.makedirs(args.work, exist_ok=True)
    failures = 0

    # Trace the chains in the netlist
    print("tracing the chains of %s" % args.netlist, flush=True)
    try:
        drivers, flop_count = read_netlist(args.netlist)
    except OSError as error:
        print("cannot read the netlist: %s" % error)
        return 1
    traced = {chain: trace_chain(drivers, chain) for chain in range(args.chains)}
    share = flop_count / args.chains if args.chains else 0
    print("%d scan flops, %.2f a chain" % (flop_count, share), flush=True)
    if flop_count == 0 or flop_count % args.chains:
        print("scan flops do not divide into %d equal chains" % args.chains)
        failures += 1

    # Prepare the models and the source list
    cells = os.path.join(args.work, "cells.v")
    file_list = os.path.join(args.work, "scan_shift.f")
    try:
        write_cell_models(args.models, cells)
    except OSError as error:
        print("cannot prepare the cell models: %s" % error)
        return 1
    sources = [cells, os.path.join(REPOSITORY, "model", "fakeregfile_128x64.v"), os.path.abspath(args.netlist),
               os.path.join(REPOSITORY, "tests", "scan_shift_tb.sv")]
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Shift for twice the longest traced chain and some
    longest = max([flops for flops, _, _ in traced.values()] + [int(share)])
    cycles = 2 * longest + 2 * MINIMUM_OVERLAP
    streams = {}
    status = None
    if not command:
        print("no simulator command given")
        return 1
    command = command + ["+shift_cycles=%d" % cycles, "+pattern_seed=%d" % args.seed]
    print("running %s" % " ".join(shlex.quote(word) for word in command), flush=True)
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print("cannot start the simulator: %s" % error)
            return 1
        for line in process.stdout:
            log.write(line)
            match = STREAM.match(line.rstrip())
            if match:
                streams[(int(match.group(1)), match.group(2))] = match.group(3)
            elif line.startswith("scan: "):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    print("simulation exit status %d, log %s" % (status, log_path), flush=True)
    if status != 0:
        failures += 1

    # Judge every chain against its trace
    passed = 0
    for chain in range(args.chains):
        flops, inversions, fault = traced[chain]
        inverted = inversions % 2 == 1
        sent = streams.get((chain, "in"))
        seen = streams.get((chain, "out"))
        notes = []
        if fault:
            notes.append("trace: %s after %d flops" % (fault, flops))
        if flops != share:
            notes.append("traced %d flops, not %g" % (flops, share))
        if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
            notes.append("no complete streams from the simulation")
            found = None
        else:
            found = align(sent, seen)
            if found is None:
                notes.append("output never repeats the input")
            elif found != (flops, inverted):
                notes.append("expected %d %s" % (flops, "inverted" if inverted else "true"))
        measured = "%d cycles %s" % (found[0], "inverted" if found[1] else "true") if found else "none"
        verdict = "FAIL" if notes else "PASS"
        failures += bool(notes)
        passed += not notes
        print("chain %d  traced %4d flops %-8s  shifted %-22s %s%s" % (
            chain, flops, "inverted" if inverted else "true", measured, verdict,
            "  (" + "; ".join(notes) + ")" if notes else ""), flush=True)

    print("%d of %d chains pass" % (passed, args.chains))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
