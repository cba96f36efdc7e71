#!/usr/bin/env python3
"""Scan shift of a routed netlist"""

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys
import threading

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
WIRE = re.compile(r"^\s*wire\s+\[(\d+):(\d+)\]\s*([^;]+);", re.M)
TOKEN = re.compile(r"\\\S+|[{}(),]|[^\s{}(),]+")
SELECT = re.compile(r"^(\w+)\[(\d+)(?::(\d+))?\]$")
CONSTANT = re.compile(r"^(\d+)'[bB][01xXzZ_]+$")
STREAM = re.compile(r"^scan: chain (\d+) (in|out) ([01x]*)$")
OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")
# Buffers and the delay cells that hold repair puts in the chains
BUFFERS = ("BUF", "HB")
MINIMUM_OVERLAP = 64


class Trace:
    def __init__(self):
        self.flops = 0
        self.latches = 0
        self.inversions = 0
        self.hops = []
        self.members = []
        self.clocks = set()
        self.fault = None

    @property
    def inverted(self):
        return self.inversions % 2 == 1


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def expand(element, widths):
    """Bit nets of one element of a port connection, most significant first"""
    if element.startswith("\\"):
        return [element]
    constant = CONSTANT.match(element)
    if constant:
        return [element] * int(constant.group(1))
    select = SELECT.match(element)
    if select:
        name, high, low = select.groups()
        return bit_names(name, int(high), int(high if low is None else low))
    if element in widths:
        return bit_names(element, *widths[element])
    return [element]


def connect_bits(body, ports, widths):
    """Map every bit of a partition's ports to the net on it; raise ValueError on what cannot be read"""
    tokens = TOKEN.findall(body)
    pins = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
            continue
        if not token.startswith(".") or index + 1 >= len(tokens) or tokens[index + 1] != "(":
            raise ValueError("unexpected %r" % token)
        port = token[1:]
        depth = 0
        elements = []
        index += 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token not in ("{", "}", ","):
                elements.append(token)
        if port not in ports:
            raise ValueError("no port %s" % port)
        bits = bit_names(port, ports[port][1], ports[port][2])
        nets = [net for element in elements for net in expand(element, widths)]
        if nets and len(nets) != len(bits):
            raise ValueError("port %s has %d bits and %d nets" % (port, len(bits), len(nets)))
        pins.update(zip(bits, nets))
    return pins


class Netlist:
    def __init__(self, path, partitions=None):
        """Read a netlist; instances of the partitions (module to netlist) keep their port bits"""
        partitions = partitions or {}
        with open(path) as handle:
            text = handle.read()
        self.path = path
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            raise ValueError("%s holds no module" % path)
        self.module = module.group(1)
        self.ports = {}
        widths = {}
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                msb, lsb = (int(high), int(low)) if high else (None, None)
                self.ports[name.strip()] = (direction, msb, lsb)
                if high:
                    widths[name.strip()] = (msb, lsb)
        for high, low, names in WIRE.findall(text):
            for name in names.split(","):
                widths[name.strip()] = (int(high), int(low))
        self.drivers = {}
        self.flops = []
        self.instances = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            name = name.strip()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if cell in partitions:
                partition_ports = partitions[cell].ports
                try:
                    pins = connect_bits(body, partition_ports, widths)
                except ValueError as error:
                    raise ValueError("cannot read the pins of %s (%s): %s" % (name, cell, error))
                self.instances[name] = (cell, pins)
                for pin, net in pins.items():
                    if partition_ports[pin.split("[")[0]][0] == "output":
                        self.drivers[net] = (name, cell, pins, pin)
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if cell.startswith("SDFH"):
                self.flops.append(name)
            for pin in OUTPUTS:
                if pin in pins and pins[pin]:
                    self.drivers[pins[pin]] = (name, cell, pins, pin)
        self.clock_ports = {}

    def chain_count(self):
        return len(bit_names("scan_in", *self.ports["scan_in"][1:])) if "scan_in" in self.ports else 0

    def traces_to(self, net, target):
        """True if net reaches target through buffers and an even number of inverters"""
        inverted = False
        for _ in range(64):
            if net == target:
                return not inverted
            driver = self.drivers.get(net)
            if driver is None:
                return False
            if driver[1].startswith("INV"):
                inverted = not inverted
            elif not driver[1].startswith(BUFFERS):
                return False
            net = driver[2].get("A")
        return False

    def clock_of(self, net):
        """Input port that a clock net comes from through buffers, inverters and clock gates, or None"""
        if net in self.clock_ports:
            return self.clock_ports[net]
        path = []
        found = None
        while net and len(path) < 200:
            if net in self.clock_ports:
                found = self.clock_ports[net]
                break
            path.append(net)
            if self.ports.get(net, ("",))[0] == "input":
                found = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            cell, pins = driver[1], driver[2]
            if cell.startswith("ICG"):
                net = pins.get("CLK")
            elif cell.startswith(BUFFERS + ("INV", "CKINV")):
                net = pins.get("A")
            else:
                break
        for step in path:
            self.clock_ports[step] = found
        return found

    def trace(self, chain, partition_chains=None):
        """Walk back from scan_out[chain] to scan_in[chain], taking each partition's chain from its own trace"""
        partition_chains = partition_chains or {}
        result = Trace()
        start = "scan_in[%d]" % chain
        net = "scan_out[%d]" % chain
        visited = set()
        while net != start:
            if net in visited:
                result.fault = "loop at %s" % net
                break
            visited.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                result.fault = "net %s has no driver" % net
                break
            name, cell, pins, output = driver
            if cell in partition_chains:
                match = re.match(r"^scan_out\[(\d+)\]$", output)
                if not match:
                    result.fault = "chain leaves %s (%s) through %s" % (name, cell, output)
                    break
                inner = partition_chains[cell][int(match.group(1))]
                if inner.fault:
                    result.fault = "%s chain %s is broken" % (name, match.group(1))
                    break
                result.flops += inner.flops
                result.latches += inner.latches
                result.inversions += inner.inversions
                result.hops.append((name, int(match.group(1))))
                for port in inner.clocks:
                    result.clocks.add(self.clock_of(pins.get(port)))
                net = pins.get("scan_in[%s]" % match.group(1))
            elif cell.startswith("SDFH"):
                result.flops += 1
                result.inversions += 1
                result.members.append(name)
                result.clocks.add(self.clock_of(pins.get("CLK")))
                net = pins.get("SI")
            elif cell.startswith("DLL"):
                result.latches += 1
                result.clocks.add(self.clock_of(pins.get("CLK")))
                net = pins.get("D")
            elif cell.startswith(BUFFERS):
                net = pins.get("A")
            elif cell.startswith("INV"):
                result.inversions += 1
                net = pins.get("A")
            elif cell.startswith("AND2"):
                enabled = [pin for pin in ("A", "B") if self.traces_to(pins.get(pin), "scan_en")]
                if len(enabled) != 1:
                    result.fault = "gate %s is not enabled by scan_en" % name
                    break
                net = pins["B" if enabled == ["A"] else "A"]
            else:
                result.fault = "chain leaves through %s (%s)" % (name, cell)
                break
            if not net:
                result.fault = "%s (%s) has an open chain pin" % (name, cell)
                break
        result.hops.reverse()
        result.members.reverse()
        return result


def chain_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def parse_routes(entries):
    """Chain to its list of (instance, partition chain) from entries like 0-7=u_lane0,u_lane1"""
    routes = {}
    for entry in entries:
        chains, _, instances = entry.partition("=")
        chains = chain_range(chains)
        for chain in chains:
            routes[chain] = [(name, chain - chains[0]) for name in instances.split(",")]
    return routes


def parse_clocks(entries):
    clocks = {}
    for entry in entries:
        chains, _, port = entry.partition("=")
        for chain in chain_range(chains):
            clocks[chain] = port
    return clocks


def write_cell_models(models, path):
    """Join the kit's models and add a low-Vt and a super-low-Vt twin of every cell, which behave alike"""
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
        for flavor in ("L", "SL"):
            for text in texts:
                handle.write(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + flavor, text, flags=re.M) + "\n")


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


def simulate(command, log_path, timeout):
    """Run the simulator; return its exit status (None on a time-out), the streams, whether it finished
    and the count of stream lines that could not be read"""
    streams = {}
    finished = False
    unreadable = 0
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            print("cannot start the simulator: %s" % error)
            return None, streams, False, 0
        expired = threading.Event()

        # Kill the simulator's own process group once the time is up
        def expire():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                match = STREAM.match(line.rstrip())
                if match:
                    streams[(int(match.group(1)), match.group(2))] = match.group(3)
                elif line.startswith("scan: chain "):
                    unreadable += 1
                    print("unreadable stream: %s..." % line[:48], flush=True)
                elif line.startswith("scan: "):
                    finished = finished or line.rstrip() == "scan: done"
                    print("  " + line.rstrip(), flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        print("the simulation ran past %d s and was stopped" % timeout)
        return None, streams, False, unreadable
    return status, streams, finished, unreadable


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed netlist.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="routed netlist of a hardened partition that the netlist instantiates")
    parser.add_argument("--through", action="append", default=[], metavar="CHAINS=INSTANCE,...",
                        help="partition instances that chains pass, first to last, on the chain of the same offset")
    parser.add_argument("--clock", action="append", default=[], metavar="CHAINS=PORT",
                        help="clock port of the chains")
    parser.add_argument("--testbench", default=os.path.join(REPOSITORY, "tests", "scan_shift_tb.sv"))
    parser.add_argument("--work", required=True, help="folder for the models, file list and log")
    parser.add_argument("--models", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    os.makedirs(args.work, exist_ok=True)
    routes = parse_routes(args.through)
    wanted_clocks = parse_clocks(args.clock)
    failures = 0

    # Trace the partitions' chains
    partitions = {}
    partition_chains = {}
    for entry in args.partition:
        module, _, path = entry.partition("=")
        print("tracing the chains of %s in %s" % (module, path), flush=True)
        try:
            netlist = Netlist(path)
        except (OSError, ValueError) as error:
            print("cannot read the netlist: %s" % error)
            return 1
        if netlist.module != module:
            print("%s holds module %s, not %s" % (path, netlist.module, module))
            return 1
        traces = [netlist.trace(chain) for chain in range(netlist.chain_count())]
        lengths = sorted(set(trace.flops for trace in traces))
        broken = [chain for chain, trace in enumerate(traces) if trace.fault]
        clocks = sorted(set(port or "none" for trace in traces for port in trace.clocks))
        print("%s: %d scan flops, %d chains of %s flops and %s latch each, clocked by %s" % (
            module, len(netlist.flops), len(traces), " or ".join(map(str, lengths)),
            " or ".join(sorted(set(str(trace.latches) for trace in traces))), ", ".join(clocks)), flush=True)
        if not traces or broken or len(lengths) != 1 or lengths[0] * len(traces) != len(netlist.flops) \
                or "none" in clocks:
            print("%s: the chains are not whole and equal%s" % (
                module, "; broken: " + ", ".join(map(str, broken)) if broken else ""))
            failures += 1
        partitions[module] = netlist
        partition_chains[module] = traces

    # Trace the chains in the netlist
    print("tracing the chains of %s" % args.netlist, flush=True)
    try:
        design = Netlist(args.netlist, partitions)
    except (OSError, ValueError) as error:
        print("cannot read the netlist: %s" % error)
        return 1
    if design.chain_count() != args.chains:
        print("the netlist has %d scan inputs, not %d" % (design.chain_count(), args.chains))
        failures += 1
    traced = {chain: design.trace(chain, partition_chains) for chain in range(args.chains)}
    flop_count = len(design.flops)
    own_chains = [chain for chain in range(args.chains) if chain not in routes]
    if partitions:
        print("%d scan flops of its own, %d partition instances" % (flop_count, len(design.instances)), flush=True)
    else:
        share = flop_count / args.chains if args.chains else 0
        print("%d scan flops, %.2f a chain" % (flop_count, share), flush=True)
        if flop_count == 0 or flop_count % args.chains:
            print("scan flops do not divide into %d equal chains" % args.chains)
            failures += 1

    # Expect each chain's length from its route
    expected = {}
    for chain in range(args.chains):
        if chain in routes:
            modules = [design.instances.get(name, (None,))[0] for name, _ in routes[chain]]
            expected[chain] = sum(len(partitions[module].flops) / len(partition_chains[module])
                                  for module in modules if partition_chains.get(module))
        elif partitions:
            expected[chain] = traced[chain].flops
        else:
            expected[chain] = share

    # Check that the own chains hold every own flop once, in balanced groups by clock
    if partitions:
        members = [name for chain in own_chains for name in traced[chain].members]
        repeated = len(members) - len(set(members))
        print("%d of %d scan flops of its own are on chains %s" % (
            len(set(members)), flop_count, ", ".join(map(str, own_chains))), flush=True)
        if repeated or len(set(members)) != flop_count:
            print("the own chains miss %d scan flops and repeat %d" % (flop_count - len(set(members)), repeated))
            failures += 1
        groups = {}
        for chain in own_chains:
            groups.setdefault(tuple(sorted(map(str, traced[chain].clocks))), []).append(traced[chain].flops)
        for clocks, lengths in sorted(groups.items()):
            if max(lengths) - min(lengths) > 1:
                print("the own chains on %s hold %d to %d flops" % ("/".join(clocks), min(lengths), max(lengths)))
                failures += 1

    # Prepare the models and the source list
    cells = os.path.join(args.work, "cells.v")
    file_list = os.path.join(args.work, "scan_shift.f")
    try:
        write_cell_models(args.models, cells)
    except OSError as error:
        print("cannot prepare the cell models: %s" % error)
        return 1
    sources = [cells, os.path.join(REPOSITORY, "model", "fakeregfile_128x64.v")] \
        + [os.path.abspath(netlist.path) for netlist in partitions.values()] \
        + [os.path.abspath(args.netlist), os.path.abspath(args.testbench)]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        print("missing sources: %s" % ", ".join(missing))
        return 1
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Shift for twice the longest chain and some
    longest = int(max([trace.flops for trace in traced.values()] + list(expected.values())))
    cycles = 2 * longest + 2 * MINIMUM_OVERLAP
    if not command:
        print("no simulator command given")
        return 1
    command = command + ["+shift_cycles=%d" % cycles, "+pattern_seed=%d" % args.seed]
    print("running %s" % " ".join(shlex.quote(word) for word in command), flush=True)
    log_path = os.path.join(args.work, "scan_shift.log")
    status, streams, finished, unreadable = simulate(command, log_path, args.timeout)
    if status is None:
        return 1
    print("simulation exit status %d, log %s" % (status, log_path), flush=True)
    if status != 0:
        failures += 1
    if not finished:
        print("the simulation did not report its end")
        failures += 1
    if unreadable:
        print("%d stream line%s could not be read" % (unreadable, "" if unreadable == 1 else "s"))
        failures += 1

    # Judge every chain against its trace
    passed = 0
    for chain in range(args.chains):
        trace = traced[chain]
        notes = []
        if trace.fault:
            notes.append("trace: %s after %d flops" % (trace.fault, trace.flops))
        else:
            if trace.flops != expected[chain]:
                notes.append("traced %d flops, not %g" % (trace.flops, expected[chain]))
            if chain in routes and trace.hops != routes[chain]:
                notes.append("passes %s" % (", ".join("%s chain %d" % hop for hop in trace.hops) or "no partition"))
            if chain not in routes and trace.hops:
                notes.append("passes a partition")
            if len(trace.clocks) != 1 or None in trace.clocks:
                notes.append("clocked by %s" % ", ".join(sorted(map(str, trace.clocks))))
            elif chain in wanted_clocks and trace.clocks != {wanted_clocks[chain]}:
                notes.append("not on %s" % wanted_clocks[chain])
        sent = streams.get((chain, "in"))
        seen = streams.get((chain, "out"))
        if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
            notes.append("no complete streams from the simulation")
            found = None
        else:
            found = align(sent, seen)
            if found is None:
                notes.append("output never repeats the input")
            elif found != (trace.flops, trace.inverted):
                notes.append("expected %d %s" % (trace.flops, "inverted" if trace.inverted else "true"))
        measured = "%d cycles %s" % (found[0], "inverted" if found[1] else "true") if found else "none"
        verdict = "FAIL" if notes else "PASS"
        passed += not notes
        route = "%s..%s" % (trace.hops[0][0], trace.hops[-1][0]) if trace.hops else "own flops"
        print("chain %-2d traced %4d flops %d latch%-2s %-8s on %-10s %-16s shifted %-22s %s%s" % (
            chain, trace.flops, trace.latches, "" if trace.latches == 1 else "es",
            "inverted" if trace.inverted else "true", "/".join(sorted(map(str, trace.clocks))) or "-", route,
            measured, verdict, "  (" + "; ".join(notes) + ")" if notes else ""), flush=True)

    print("%d of %d chains pass" % (passed, args.chains))
    if failures:
        print("%d more fault%s, reported above" % (failures, "" if failures == 1 else "s"))
    return 1 if failures or passed < args.chains else 0


if __name__ == "__main__":
    sys.exit(main())
