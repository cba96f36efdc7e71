#!/usr/bin/env python3
"""SRAM power view"""

# The kit's SRAM view charges a placeholder energy on every edge of each clock
# pin. This copy sets those energies to zero and leaves every other line, the
# timing included, as it is. Power and IR runs add the specification's power
# for each instance on top.

import argparse
import re
import sys


def fail(message):
    print(f"sram power view: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Write a copy of an SRAM Liberty view without the clock pins' energy.")
parser.add_argument("source", help="the kit's Liberty view")
parser.add_argument("output", help="the copy to write")
parser.add_argument("--clock-pins", nargs="+", required=True, help="pins whose internal power is removed")
args = parser.parse_args()

try:
    with open(args.source) as source:
        lines = source.read().split("\n")
except OSError as error:
    fail(f"cannot read {args.source}: {error}")
print(f"sram power view: read {args.source}, {len(lines)} lines")

# Walk the groups, tracking the pin and whether the line sits in its internal power
pin_start = re.compile(r"^\s*pin\s*\(\s*(\w+)\s*\)\s*\{")
power_start = re.compile(r"^\s*internal_power\s*\(\s*\)\s*\{")
values_line = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$')
depth = 0
pin = None
pin_depth = None
power_depth = None
changed = {name: 0 for name in args.clock_pins}
output = []
for number, line in enumerate(lines, 1):
    match = pin_start.match(line)
    if match and pin is None:
        pin = match.group(1)
        pin_depth = depth
    elif power_start.match(line) and pin in changed:
        power_depth = depth
    elif power_depth is not None and "values" in line:
        match = values_line.match(line)
        if not match:
            fail(f"line {number}: cannot read the values of pin {pin}: {line.strip()}")
        zeros = ", ".join("0" for _ in match.group(2).split(","))
        line = match.group(1) + zeros + match.group(3)
        changed[pin] += 1
    depth += line.count("{") - line.count("}")
    if power_depth is not None and depth <= power_depth:
        power_depth = None
    if pin is not None and depth <= pin_depth:
        pin = None
        pin_depth = None
    output.append(line)
if depth != 0:
    fail(f"the braces of {args.source} do not balance")

# Each clock pin must have given a rise and a fall table
for name, count in changed.items():
    print(f"sram power view: pin {name}, {count} energy tables set to zero")
    if count < 2:
        fail(f"pin {name} has {count} energy tables, expected a rise and a fall table")

with open(args.output, "w") as copy:
    copy.write("\n".join(output))
print(f"sram power view: wrote {args.output}")
