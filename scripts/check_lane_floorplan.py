#!/usr/bin/env python3
"""Lane partition floorplan check"""

import re
import sys

COLUMNS = 4
WIDTH_GRID = 0.432
ROW = 0.27
STRIP_LAYER = "M5"
WEST_PREFIXES = ("pipe_clk", "ctl_", "scan_")


def read_def(path):
    """Return units, die box, M5 tracks, pins and macros of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    track = re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER %s ;" % STRIP_LAYER, text)
    tracks = (int(track.group(1)), int(track.group(2)))

    pins = {}
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(v) for v in layer.groups()[1:]]
        pins[name] = (layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3])

    macros = []
    for match in re.finditer(r"- (\S+) fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        macros.append((match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3)), match.group(4)))
    return units, die, tracks, pins, macros


def main():
    if len(sys.argv) != 2:
        print("usage: check_lane_floorplan.py LAYOUT.def")
        return 2
    units, die, tracks, pins, macros = read_def(sys.argv[1])
    width = die[2] - die[0]
    height = die[3] - die[1]
    passed = 0
    failed = 0

    def check(label, ok, detail=""):
        nonlocal passed, failed
        print("%s  %s%s" % ("PASS" if ok else "FAIL", label, (": " + detail) if detail and not ok else ""))
        if ok:
            passed += 1
        else:
            failed += 1

    # Outline on the row and track grids
    print("checking %s, %.3f x %.3f um" % (sys.argv[1], width / units, height / units))
    grid = round(WIDTH_GRID * units)
    check("width is a multiple of 0.432 um", width % grid == 0, "%.3f um" % (width / units))
    check("height is a multiple of 0.27 um", height % round(ROW * units) == 0, "%.3f um" % (height / units))
    check("a mirrored copy can stand on the M5 tracks", width % tracks[1] == 0)

    # Slice pins
    bits = sorted(int(n[9:-1]) for n in pins if n.startswith("in_slice["))
    fold_lanes = len(bits) // 32
    column_width = width / COLUMNS
    problems = []
    for bit in bits:
        low = pins.get("in_slice[%d]" % bit)
        high = pins.get("out_slice[%d]" % bit)
        if low is None or high is None:
            problems.append("bit %d has an unplaced pin" % bit)
            continue
        column = (bit // 32) * COLUMNS // fold_lanes
        centre = (low[1] + low[3]) // 2
        if low[0] != STRIP_LAYER or high[0] != STRIP_LAYER:
            problems.append("bit %d is not on %s" % (bit, STRIP_LAYER))
        if (low[1] + low[3]) != (high[1] + high[3]):
            problems.append("bit %d has its pins on two tracks" % bit)
        if (centre - tracks[0]) % tracks[1]:
            problems.append("bit %d is off the %s tracks" % (bit, STRIP_LAYER))
        if low[2] != die[1] or high[4] != die[3]:
            problems.append("bit %d is not on the south and north edges" % bit)
        if not column * column_width <= centre <= (column + 1) * column_width:
            problems.append("bit %d lies outside column %d" % (bit, column))
    check("%d slice bits, each on one %s track of its column, in south and out north" % (len(bits), STRIP_LAYER),
          bits and not problems, "; ".join(problems[:5]))

    # West pins
    west = [n for n in pins if n.startswith(WEST_PREFIXES)]
    off = [n for n in west if pins[n] is None or pins[n][1] != die[0]]
    check("%d clock, control and scan pins on the west edge" % len(west), west and not off, ", ".join(off[:5]))

    # SRAM stacks
    expected = fold_lanes // 2
    check("%d SRAMs placed" % expected, len(macros) == expected, "found %d" % len(macros))
    stacks = {}
    for name, x, y, orient in macros:
        pair = int(re.search(r"\[(\d+)\]", name).group(1))
        column = 2 * pair * COLUMNS // fold_lanes
        stacks.setdefault(column, []).append((pair, x, y, orient))
    for column, members in sorted(stacks.items()):
        members.sort()
        east = (column + 1) * column_width
        sram_width = round(8.36 * units)
        sram_height = round(33.6 * units)
        upright = all(m[3] == "N" for m in members)
        beside = all(east - sram_width - 0.1 * units <= m[1] <= east - sram_width for m in members)
        ordered = all(b[2] - a[2] == sram_height for a, b in zip(members, members[1:]))
        middle = (members[0][2] + members[-1][2] + sram_height) / 2
        centred = abs(middle - height / 2) <= 1.08 * units
        check("column %d: SRAMs of pairs %s unmirrored, on the east side, stacked in order, in the middle"
              % (column, ",".join(str(m[0]) for m in members)),
              upright and beside and ordered and centred,
              "unmirrored %s, east side %s, in order %s, middle %s" % (upright, beside, ordered, centred))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
