#!/usr/bin/env python3
"""Top level floorplan check"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_lane_floorplan import (REPOSITORY, ROW, WIDTH_GRID, Layout, Report, check_scan, check_spares, check_taps,
                                  check_views, default_lefs, grow, is_standard_cell, is_tap, layer_rank, overlap, place_box,
                                  read_lef, read_setting)

PARTITIONS = ["u_lane%d" % index for index in range(8)]
MIRRORED = {"u_lane0", "u_lane2", "u_lane4", "u_lane6"}
CHANNEL_LIMIT = 12.0
TOP_LAYERS = "M2-M7"
LANE_LAYERS = "M2-M5"
LANE_SUPPLY_LAYER = "M5"
TOP_CHAINS = 21
SOUTH_PINS = re.compile(r"^(in_hdr|ahb_|pipe_rst_n|fabric_rst_n|scan_|pipe_clk|fabric_clk)")
NORTH_PINS = re.compile(r"^out_disp")
WEST_PREFIXES = ("pipe_clk", "ctl_", "scan_")


def centre_x(box):
    return (box[0] + box[2]) / 2


def main():
    parser = argparse.ArgumentParser(description="Check the top level's placed floorplan.")
    parser.add_argument("def_file", help="placed DEF of ina_engine")
    parser.add_argument("--partition-lef", default=os.path.join(REPOSITORY, "build", "ina_lane", "views", "ina_lane.lef"))
    parser.add_argument("--lef", nargs="+", default=None, help="cell LEF files")
    parser.add_argument("--settings", default=os.path.join(REPOSITORY, "flow", "ina_engine.mk"))
    parser.add_argument("--lane-settings", default=os.path.join(REPOSITORY, "flow", "ina_lane.mk"))
    parser.add_argument("--spares", default=None, help="spare table of the top")
    args = parser.parse_args()

    print("reading %s" % args.def_file, flush=True)
    layout = Layout(args.def_file)
    print("reading %s" % args.partition_lef, flush=True)
    if not os.path.exists(args.partition_lef):
        print("FAIL  no partition abstract at %s" % args.partition_lef)
        return 1
    macros = read_lef((args.lef or default_lefs()) + [args.partition_lef], layout.units)
    lane = macros.get("ina_lane")
    if lane is None:
        print("FAIL  no ina_lane macro in %s" % args.partition_lef)
        return 1
    report = Report()
    um = layout.um
    dbu = layout.dbu
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    check_views(report, layout, macros)

    # Die
    report.line("die size", "%.3f x %.3f um" % (um(width), um(height)), "reported", "INFO")
    report.line("die aspect", "%.2f to 1" % (width / height), "reported", "INFO")

    # Partitions, their order and orientation
    found = sorted(name for name, component in layout.components.items() if component[0] == "ina_lane")
    placed = [name for name in found if layout.components[name][1] != "UNPLACED"]
    strange = sorted(set(found) ^ set(PARTITIONS)) + [name for name in found if name not in placed]
    report.line("partitions", "%d placed%s" % (len(placed), (", not " + strange[0]) if strange else ""),
                "u_lane0 to u_lane7", placed == PARTITIONS and found == PARTITIONS)
    boxes = {name: layout.box(name, macros) for name in placed}
    order = sorted(placed, key=lambda name: boxes[name][0])
    report.line("partition order", " ".join(name[6:] for name in order) + " west to east", "0 to 7 west to east",
                order == PARTITIONS)
    wrong = [name for name in placed
             if layout.components[name][4] != ("FN" if name in MIRRORED else "N")]
    detail = (", %s is %s" % (wrong[0], layout.components[wrong[0]][4])) if wrong else ""
    report.line("partition orientation", "%d of %d as planned%s" % (len(placed) - len(wrong), len(placed), detail),
                "0,2,4,6 MY (FN), others R0 (N)", bool(placed) and not wrong)

    # Partition grid
    # The size is a whole number of 0.432 um steps and rows. A copy's location
    # is on the site and row grid, and every pin of each copy, mirrored or not,
    # must land on the top's tracks.
    size = lane["size"]
    report.line("partition size", "%.3f x %.3f um" % (um(size[0]), um(size[1])), "0.432 x 0.27 um grid",
                size[0] % dbu(WIDTH_GRID) == 0 and size[1] % dbu(ROW) == 0)
    row_x, row_y = min(row[0] for row in layout.rows), min(row[1] for row in layout.rows)
    site = layout.rows[0][4]
    off_grid = [name for name in placed
                if (layout.components[name][2] - row_x) % site or (layout.components[name][3] - row_y) % dbu(ROW)]
    report.line("partition locations", "%d of %d on the grid%s" % (len(placed) - len(off_grid), len(placed),
                                                                   (", not " + off_grid[0]) if off_grid else ""),
                "site 0.054, row 0.27 um", bool(placed) and not off_grid)
    off_track = []
    pins_checked = 0
    for name in placed:
        master, status, x, y, orient = layout.components[name]
        for pin_name, pin in lane["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            for shape in pin["shapes"]:
                box = place_box(shape[1:], size, orient, x, y)
                if shape[0] == "M5":
                    origin, step = layout.tracks[("X", "M5")]
                    centre = (box[0] + box[2]) / 2
                elif shape[0] == "M4":
                    origin, step = layout.tracks[("Y", "M4")]
                    centre = (box[1] + box[3]) / 2
                else:
                    off_track.append("%s/%s on %s" % (name, pin_name, shape[0]))
                    continue
                pins_checked += 1
                if (centre - origin) % step:
                    off_track.append("%s/%s" % (name, pin_name))
    report.line("partition pins on top tracks", "%d pins, %d off%s" % (pins_checked, len(off_track),
                                                                      (", " + off_track[0]) if off_track else ""),
                "M5 and M4 tracks", pins_checked > 0 and not off_track)

    # Channels and the spine
    channels = []
    for west, east in zip(PARTITIONS, PARTITIONS[1:]):
        if west in boxes and east in boxes and (west, east) != ("u_lane3", "u_lane4"):
            channels.append((um(boxes[east][0] - boxes[west][2]), west, east))
    widest = max(channels) if channels else (float("inf"), "-", "-")
    report.line("channels", "%d, widest %.3f um (%s to %s)" % ((len(channels),) + widest),
                "<= %.0f um" % CHANNEL_LIMIT, len(channels) == 6 and 0 < min(channels)[0] and widest[0] <= CHANNEL_LIMIT)
    spine_min = float(read_setting(args.settings, "SPINE_WIDTH") or "inf") \
        + 2 * float(read_setting(args.settings, "CHANNEL_WIDTH") or "inf")
    spine = (boxes["u_lane3"][2], boxes["u_lane4"][0]) if "u_lane3" in boxes and "u_lane4" in boxes else (0, 0)
    report.line("spine gap", "%.3f um between u_lane3 and u_lane4" % um(spine[1] - spine[0]),
                ">= %.3f um" % spine_min, um(spine[1] - spine[0]) >= spine_min)

    # Spare cells, and the spine's utilization with them
    spares = check_spares(report, layout, args.spares) if args.spares else set()
    spine_area = 0
    spine_spares = 0
    core = layout.core()
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        # Filler and decap cells of a routed layout take no part in the utilization
        if macro is None or not is_standard_cell(macro) or is_tap(macro) or status == "UNPLACED" \
                or macro["class"] in ("CORE SPACER", "CORE DECAP") or master.startswith(("FILLER", "DECAP")):
            continue
        box = layout.box(name, macros)
        if spine[0] <= box[0] and box[2] <= spine[1]:
            spine_area += (box[2] - box[0]) * (box[3] - box[1])
            spine_spares += name in spares
    if spine[1] > spine[0]:
        report.line("spine utilization", "%.1f %% of the gap between the partitions, %d spare cells among them" % (
            100.0 * spine_area / ((spine[1] - spine[0]) * (core[3] - core[1])), spine_spares), "reported", "INFO")

    # Keep-outs around the partitions
    halo = dbu(float(read_setting(args.settings, "MACRO_HALO") or "nan"))
    keep_outs = [grow(box, halo) for box in boxes.values()]
    inside = []
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        if macro is None or not is_standard_cell(macro) or status == "UNPLACED":
            continue
        box = layout.box(name, macros)
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            inside.append(name)
    report.line("partition keep-out", "%d cells inside%s" % (len(inside), (", " + inside[0]) if inside else ""),
                "none within %.2f um" % um(halo), bool(keep_outs) and not inside)

    # Slice pins, straight below and above the partition pins
    lane_bits = len([pin for pin in lane["pins"] if pin.startswith("in_slice[")])
    problems = []
    slice_pins = 0
    for port, pin in layout.pins.items():
        match = re.match(r"^(in|out)_slice\[(\d+)\]$", port)
        if not match:
            continue
        slice_pins += 1
        bit = int(match.group(2))
        name = "u_lane%d" % (bit // lane_bits) if lane_bits else "-"
        inner = "%s_slice[%d]" % (match.group(1), bit % lane_bits) if lane_bits else "-"
        if not pin["shapes"] or name not in boxes or inner not in lane["pins"]:
            problems.append("%s has no shape or partition pin" % port)
            continue
        shape = pin["shapes"][0]
        master, status, x, y, orient = layout.components[name]
        inner_box = place_box(lane["pins"][inner]["shapes"][0][1:], size, orient, x, y)
        edge = shape[2] == die[1] if match.group(1) == "in" else shape[4] == die[3]
        if not edge:
            problems.append("%s is off the %s edge" % (port, "south" if match.group(1) == "in" else "north"))
        elif centre_x(shape[1:]) != centre_x(inner_box):
            problems.append("%s is %.3f um beside %s/%s" % (port, um(centre_x(shape[1:]) - centre_x(inner_box)), name, inner))
    report.line("slice pins", "%d pins, %d misplaced%s" % (slice_pins, len(problems), (", " + problems[0]) if problems else ""),
                "in south, out north, same x", slice_pins == 16 * lane_bits and not problems)

    # Spine pins
    south, north, other = [], [], []
    for port, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or re.match(r"^(in|out)_slice\[", port):
            continue
        if SOUTH_PINS.match(port):
            side = south
        elif NORTH_PINS.match(port):
            side = north
        else:
            other.append(port)
            continue
        shapes = pin["shapes"]
        at_edge = bool(shapes) and (shapes[0][2] == die[1] if side is south else shapes[0][4] == die[3])
        in_spine = bool(shapes) and spine[0] <= shapes[0][1] and shapes[0][3] <= spine[1]
        side.append((port, at_edge and in_spine))
    for label, side, edge in (("spine south pins", south, "south"), ("spine north pins", north, "north")):
        wrong = [port for port, ok in side if not ok]
        report.line(label, "%d pins, %d misplaced%s" % (len(side), len(wrong), (", " + wrong[0]) if wrong else ""),
                    "spine's %s edge" % edge, bool(side) and not wrong)
    report.line("other ports", "%d%s" % (len(other), (", " + other[0]) if other else ""), "none", not other)

    # Clock gates and their enable registers in the pair channels
    stray = []
    gates = 0
    for index, name in enumerate(PARTITIONS):
        pair = (index - index % 2, index - index % 2 + 1)
        west, east = "u_lane%d" % pair[0], "u_lane%d" % pair[1]
        if west not in boxes or east not in boxes:
            stray.append("%s has no pair channel" % name)
            continue
        low, high = boxes[west][2], boxes[east][0]
        members = [cell for cell, component in layout.components.items()
                   if ".u_gate_lane%d." % index in cell and (component[0].startswith("ICG") or ".enable_q" in cell)]
        own_gates = [cell for cell in members if layout.components[cell][0].startswith("ICG")]
        gates += len(own_gates)
        if not own_gates:
            stray.append("%s has no clock gate" % name)
        for cell in members:
            box = layout.box(cell, macros)
            if not (low <= box[0] and box[2] <= high):
                stray.append("%s at x %.3f" % (cell, um(box[0])))
    report.line("clock gates in pair channels", "%d gates, %d outside%s" % (gates, len(stray), (", " + stray[0]) if stray else ""),
                "gate and enable in channel", gates >= len(PARTITIONS) and not stray)

    # Taps
    check_taps(report, layout, macros)

    # Routing layers, and the partition's abstract beneath the top's M6 and M7
    top_layers = read_setting(args.settings, "SIGNAL_LAYERS")
    lane_layers = read_setting(args.lane_settings, "SIGNAL_LAYERS")
    report.line("top signal layers", str(top_layers), TOP_LAYERS, top_layers == TOP_LAYERS)
    report.line("partition signal layers", str(lane_layers), LANE_LAYERS, lane_layers == LANE_LAYERS)
    supply = {shape[0] for pin in lane["pins"].values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    used = supply | {shape[0] for pin in lane["pins"].values() for shape in pin["shapes"]} | lane["obs"]
    highest_supply = max(supply, key=layer_rank) if supply else "none"
    highest = max((layer for layer in used if layer_rank(layer) >= 0), key=layer_rank, default="none")
    report.line("partition supply straps", "highest layer %s" % highest_supply, "<= %s" % LANE_SUPPLY_LAYER,
                bool(supply) and layer_rank(highest_supply) <= layer_rank(LANE_SUPPLY_LAYER))
    report.line("partition abstract layers", "highest layer %s" % highest, "<= %s" % LANE_SUPPLY_LAYER,
                highest != "none" and layer_rank(highest) <= layer_rank(LANE_SUPPLY_LAYER))

    # Partition pin sides in the abstract
    sides = []
    for pin_name, pin in lane["pins"].items():
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            continue
        box = pin["shapes"][0][1:]
        if pin_name.startswith("in_slice["):
            ok = box[1] == 0
        elif pin_name.startswith("out_slice["):
            ok = box[3] == size[1]
        elif pin_name.startswith(WEST_PREFIXES):
            ok = box[0] == 0
        else:
            ok = False
        if not ok:
            sides.append(pin_name)
    report.line("partition pin sides", "%d pins, %d misplaced%s" % (
        len([p for p in lane["pins"].values() if p["use"] == "SIGNAL"]), len(sides), (", " + sides[0]) if sides else ""),
                "west, in south, out north", not sides)

    # Scan
    keep_plain = (read_setting(args.settings, "SCAN_KEEP_PLAIN") or "").split()
    check_scan(report, layout, macros, TOP_CHAINS, keep_plain, spares=spares)

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
