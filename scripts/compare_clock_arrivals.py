#!/usr/bin/env python3
"""Clock arrivals against a reference check"""

import argparse
import fnmatch
import math
import sys
from pathlib import Path

# Names listed for each kind of problem before the rest are only counted
SHOWN = 20


class ArrivalsError(Exception):
    pass


def read_arrivals(path):
    """Header line, mean arrival and pin count of each clock, and arrival and port of each register."""
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ArrivalsError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not lines or not lines[0].startswith("#"):
        raise ArrivalsError(f"{path} has no header line")
    means = {}
    registers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "mean" and len(fields) == 4:
            key, table, extra = fields[1], means, fields[2]
        elif fields[0] == "register" and len(fields) == 5:
            key, table, extra = (fields[1], fields[2]), registers, fields[3]
        else:
            raise ArrivalsError(f"{path} line {number} is neither a mean nor a register: {line.strip()}")
        try:
            value = float(fields[-1])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise ArrivalsError(f"{path} line {number} gives no arrival: {line.strip()}")
        if key in table:
            raise ArrivalsError(f"{path} line {number} repeats {' '.join(key) if isinstance(key, tuple) else key}")
        table[key] = (value, extra)
    if not means:
        raise ArrivalsError(f"{path} gives no mean arrival")
    if not registers:
        raise ArrivalsError(f"{path} gives no port register")
    return lines[0], means, registers


def show(prefix, items, problems):
    for item in items[:SHOWN]:
        print(f"{prefix}: FAIL {item}", flush=True)
    if len(items) > SHOWN:
        print(f"{prefix}: FAIL and {len(items) - SHOWN} more", flush=True)
    problems.extend(items)


def compare_corner(corner, reference_dir, checked_dir, limit, skip_ports=(), by_port=False):
    """Problems of the comparison itself, which no open item can excuse, and arrivals over the limit."""
    prefix = f"arrivals {corner}"
    problems = []
    over_limit = []

    # Read both files
    files = []
    for folder in (reference_dir, checked_dir):
        path = folder / corner / "arrivals.txt"
        print(f"{prefix}: reading {path}", flush=True)
        try:
            files.append(read_arrivals(path))
        except ArrivalsError as error:
            show(prefix, [str(error)], problems)
    if len(files) < 2:
        print(f"{prefix}: FAILED, the comparison could not run", flush=True)
        return problems, over_limit
    (reference_header, reference_means, reference_registers), (checked_header, checked_means, checked_registers) = files

    # Leave out the registers of the ports named
    # A register that both sides have is left out only where both reach it from such a port, since
    # the chains, stitched by location, may start at a functional port's register in one layout.
    def skipped(registers, key):
        return key in registers and any(fnmatch.fnmatchcase(registers[key][1], pattern) for pattern in skip_ports)

    for key in sorted(reference_registers.keys() | checked_registers.keys()):
        in_both = key in reference_registers and key in checked_registers
        if in_both and not (skipped(reference_registers, key) and skipped(checked_registers, key)):
            continue
        for registers in (reference_registers, checked_registers):
            if skipped(registers, key):
                del registers[key]
    if skip_ports:
        print(f"{prefix}: registers of {' '.join(skip_ports)} left out", flush=True)
    if reference_header != checked_header:
        show(prefix, [f"the files define their arrivals differently: '{reference_header}' against '{checked_header}'"],
             problems)

    # Match clocks and registers by name
    for clocks, side in ((reference_means.keys() - checked_means.keys(), "reference only"),
                         (checked_means.keys() - reference_means.keys(), "checked only")):
        show(prefix, [f"clock {clock} in the {side}" for clock in sorted(clocks)], problems)
    # A register that is a port register in one layout only is a difference of the designs, as an
    # arrival over the limit is, and not a fault of the comparison. Where the designs' function
    # differs, such a register is judged by its port instead: a new register against the
    # reference's registers of the same clock and port, and a removed one passes while its port
    # keeps a register of that clock.
    def port_arrivals(registers, clock, port):
        return [arrival for (other_clock, _), (arrival, other_port) in registers.items()
                if other_clock == clock and other_port == port]

    unmatched = []
    for (clock, pin) in sorted(reference_registers.keys() - checked_registers.keys()):
        port = reference_registers[(clock, pin)][1]
        if by_port and port_arrivals(checked_registers, clock, port):
            print(f"{prefix}: register {clock} {pin} (port {port}) is in the reference only, and its port keeps "
                  f"{len(port_arrivals(checked_registers, clock, port))} registers", flush=True)
        else:
            unmatched.append(f"register {clock} {pin} (port {port}) in the reference only")
    for (clock, pin) in sorted(checked_registers.keys() - reference_registers.keys()):
        arrival, port = checked_registers[(clock, pin)]
        others = port_arrivals(reference_registers, clock, port)
        if by_port and others:
            difference = max(min(others) - arrival, arrival - max(others), 0.0)
            text = (f"register {clock} {pin} (port {port}) is in the checked only, {difference:.3f} ps outside "
                    f"the reference's {len(others)} registers of its port ({min(others):.3f} to {max(others):.3f} ps)")
            if difference > limit:
                unmatched.append(text)
            else:
                print(f"{prefix}: {text}", flush=True)
        else:
            unmatched.append(f"register {clock} {pin} (port {port}) in the checked only")
    show(prefix, unmatched, over_limit)

    # Compare the mean of each clock
    mean_differences = []
    over = []
    for clock in sorted(reference_means.keys() & checked_means.keys()):
        (reference, reference_pins), (checked, checked_pins) = reference_means[clock], checked_means[clock]
        difference = checked - reference
        mean_differences.append(f"{clock} {difference:+.3f} ps")
        print(f"{prefix}: {clock} mean {reference:.3f} ps over {reference_pins} pins, checked {checked:.3f} ps "
              f"over {checked_pins} pins", flush=True)
        if abs(difference) > limit:
            over.append(f"{clock} mean moved {difference:+.3f} ps, over {limit:g} ps")

    # Compare the registers of both
    shared = sorted(reference_registers.keys() & checked_registers.keys())
    differences = [(checked_registers[key][0] - reference_registers[key][0], key) for key in shared]
    over += [f"register {clock} {pin} (port {checked_registers[(clock, pin)][1]}) moved {difference:+.3f} ps, "
             f"over {limit:g} ps"
             for difference, (clock, pin) in sorted(differences, key=lambda item: -abs(item[0]))
             if abs(difference) > limit]
    show(prefix, over, over_limit)

    # Summarize the corner
    if differences:
        largest, (clock, pin) = max(differences, key=lambda item: abs(item[0]))
        average = sum(difference for difference, _ in differences) / len(differences)
        print(f"{prefix}: {len(differences)} registers compared, largest difference {largest:+.3f} ps at {clock} {pin}, "
              f"mean difference {average:+.3f} ps, difference of the mean {', '.join(mean_differences) or '-'}, "
              f"limit {limit:g} ps", flush=True)
    else:
        show(prefix, ["no register to compare"], problems)
    count = len(problems) + len(over_limit)
    print(f"{prefix}: {'FAILED, %d problem%s' % (count, 's' * (count != 1)) if count else 'passed'}", flush=True)
    return problems, over_limit


def main():
    parser = argparse.ArgumentParser(description="Compare the port registers' clock arrivals and the mean arrival "
                                                 "of two clock checks, corner by corner.")
    parser.add_argument("reference", type=Path, help="folder of the reference check, such as build/clocks")
    parser.add_argument("checked", type=Path, help="folder of the check to compare")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, in ps (default 5)")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="corners to compare (default ss ff)")
    parser.add_argument("--skip-ports", nargs="+", default=[], help="port patterns whose registers are left out")
    parser.add_argument("--by-port", action="store_true",
                        help="judge a register that only one side has by the other side's registers of its port")
    parser.add_argument("--pending", type=Path, help="list of open items, one key a row")
    parser.add_argument("--row", help="key of this comparison in the list of open items")
    args = parser.parse_args()
    if not math.isfinite(args.limit) or args.limit < 0:
        parser.error(f"--limit must be a number of ps, not {args.limit}")

    print(f"arrivals: {args.checked} against {args.reference}, limit {args.limit:g} ps", flush=True)
    failed = []
    broken = []
    for corner in args.corners:
        problems, over_limit = compare_corner(corner, args.reference, args.checked, args.limit, args.skip_ports,
                                              args.by_port)
        if problems:
            broken.append(corner)
        if problems or over_limit:
            failed.append(corner)
    listed = False
    if args.pending and args.row:
        try:
            rows = [line.split()[0] for line in args.pending.read_text().splitlines()
                    if line.split() and not line.startswith("#")]
        except OSError as error:
            print(f"arrivals: cannot read {args.pending}: {error.strerror}, FAILED", flush=True)
            return 1
        listed = args.row in rows
    # A comparison that could not be made fails, whatever the list of open items says
    if broken:
        print(f"arrivals: FAILED, the comparison itself failed at {' '.join(broken)}", flush=True)
        return 1
    if failed and listed:
        print(f"arrivals: PENDING, failed at {' '.join(failed)} and listed in {args.pending} as {args.row}", flush=True)
        return 0
    if listed:
        print(f"arrivals: FAILED, passed but still listed in {args.pending} as {args.row}", flush=True)
        return 1
    print(f"arrivals: {'FAILED at ' + ' '.join(failed) if failed else 'passed'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
