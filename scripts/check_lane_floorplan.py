#!/usr/bin/env python3
"""Lane partition floorplan check"""

import argparse
import bisect
import glob
import os
import re
import sys

COLUMNS = 4
WIDTH_GRID = 0.432
ROW = 0.27
STRIP_LAYER = "M5"
SRAM_MASTER = "fakeregfile_128x64"
SRAM_HALO = 2 * ROW
TAP_LIMIT = 30.0
UTILIZATION_RANGE = (60.0, 66.0)
STRAP_LAYER_LIMIT = "M5"
LANE_CHAINS = 8
WEST_PREFIXES = ("pipe_clk", "ctl_", "scan_")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def default_lefs():
    lef_dir = os.path.join(platform_dir(), "lef")
    return sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + [os.path.join(lef_dir, SRAM_MASTER + ".lef")]


# Orientation of a shape about its origin
def turn(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def turn_box(orient, box):
    x1, y1 = turn(orient, box[0], box[1])
    x2, y2 = turn(orient, box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_box(box, size, orient, x, y):
    """Move a box of a macro of the given size to a DEF placement."""
    outline = turn_box(orient, (0, 0, size[0], size[1]))
    moved = turn_box(orient, box)
    return (moved[0] - outline[0] + x, moved[1] - outline[1] + y,
            moved[2] - outline[0] + x, moved[3] - outline[1] + y)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def layer_rank(name):
    return LAYERS.index(name) if name in LAYERS else -1


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name)
    if start < 0 or end < 0:
        return ""
    return text[start:end]


def records(body):
    return [" ".join(block.split()) for block in body.split("\n    - ")[1:]]


class Layout:
    """Placed design as written to DEF"""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = tuple(int(v) for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

        # Rows and tracks
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, count, step = (int(match.group(i)) for i in (3, 4, 6, 7))
            self.rows.append((x, y, x + count * step, match.group(5), step))
        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
            self.tracks.setdefault((match.group(1), match.group(4)), (int(match.group(2)), int(match.group(3))))

        # Components
        self.components = {}
        for record in records(section(text, "COMPONENTS")):
            words = record.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if place:
                self.components[words[0]] = (words[1], place.group(1), int(place.group(2)),
                                             int(place.group(3)), place.group(4))
            else:
                self.components[words[0]] = (words[1], "UNPLACED", 0, 0, "N")

        # Pins, with their shapes on the die
        self.pins = {}
        for record in records(section(text, "PINS")):
            name = record.split()[0]
            direction = re.search(r"\+ DIRECTION (\S+)", record)
            use = re.search(r"\+ USE (\S+)", record)
            shapes = []
            for port in re.split(r"\+ PORT", record):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    continue
                x, y = int(place.group(1)), int(place.group(2))
                for layer in re.finditer(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    box = turn_box(place.group(3), tuple(int(v) for v in layer.groups()[1:]))
                    shapes.append((layer.group(1), box[0] + x, box[1] + y, box[2] + x, box[3] + y))
            self.pins[name] = {
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            }

        # Layers of the supply wiring
        self.supply_layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d|Pad) \d+", section(text, "SPECIALNETS")))
        for pin in self.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                self.supply_layers.update(shape[0] for shape in pin["shapes"])

        self.nets_text = section(text, "NETS")

    def um(self, value):
        return value / self.units

    def dbu(self, value):
        return int(round(value * self.units))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + self.dbu(ROW))

    def box(self, name, macros):
        master, status, x, y, orient = self.components[name]
        size = macros[master]["size"]
        return place_box((0, 0, size[0], size[1]), size, orient, x, y)

    def netlist(self):
        """Map each (component, pin) to its net, and each net to its pins."""
        pin_net = {}
        net_pins = {}
        for record in records(self.nets_text):
            net = record.split()[0]
            members = re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])
            net_pins[net] = members
            for member in members:
                pin_net[member] = net
        return pin_net, net_pins


def read_lef(paths, units):
    """Return each macro's class, size, pins and blocked layers in DEF units."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = pin = None
        layer = None
        in_obs = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": (0, 0), "pins": {}, "obs": set()}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin_name:
                    pin = None
                elif words[1] == name:
                    macro = None
            elif key == "END":
                in_obs = False
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["size"] = (int(round(float(words[1]) * units)), int(round(float(words[3]) * units)))
            elif key == "PIN":
                pin_name = words[1]
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][pin_name] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].add(layer)
            elif key == "RECT":
                values = [float(v) for v in words[1:] if re.match(r"^-?[\d.]+$", v)][-4:]
                box = tuple(int(round(v * units)) for v in values)
                if pin is not None:
                    pin["shapes"].append((layer,) + box)
    return macros


def read_setting(path, name):
    """Value of NAME=VALUE in a make file's settings, or None."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*%s\s*[:?]?=\s*'?([^'\\\s]*)'?\s*\\?\s*$" % re.escape(name), line)
            if match:
                return match.group(1)
    return None


class Report:
    """One line per check: name, figure, limit, verdict"""

    def __init__(self):
        self.counts = {}

    def line(self, name, figure, limit, verdict):
        if verdict is True:
            verdict = "PASS"
        elif verdict is False:
            verdict = "FAIL"
        self.counts[verdict] = self.counts.get(verdict, 0) + 1
        print("%-34s %-46s %-30s %s" % (name, figure, limit, verdict), flush=True)

    def finish(self):
        counts = dict(self.counts)
        summary = "%d passed, %d failed" % (counts.pop("PASS", 0), counts.pop("FAIL", 0))
        for verdict, count in sorted(counts.items()):
            summary += ", %d %s" % (count, {"INFO": "reported", "OPEN": "open"}.get(verdict, verdict.lower()))
        print(summary)
        return 1 if self.counts.get("FAIL") else 0


def is_standard_cell(macro):
    return macro["class"].startswith("CORE")


def is_tap(macro):
    return macro["class"] == "CORE WELLTAP"


def rail_distance(spans, left, right):
    """Farthest point of [left, right] from the nearest tap along one rail."""
    if not spans:
        return float("inf")
    starts = [span[0] for span in spans]
    points = [left, right]
    first = max(bisect.bisect_left(starts, left) - 1, 0)
    last = bisect.bisect_right(starts, right)
    for west, east in zip(spans[first:last], spans[first + 1:last + 1]):
        middle = (west[1] + east[0]) / 2
        if left < middle < right:
            points.append(middle)
    farthest = 0
    for point in points:
        index = bisect.bisect_left(starts, point)
        nearest = min(max(span[0] - point, point - span[1], 0) for span in spans[max(index - 1, 0):index + 1])
        farthest = max(farthest, nearest)
    return farthest


def check_views(report, layout, macros):
    """Every placed master has a LEF view, so that no cell escapes the checks."""
    missing = sorted({component[0] for component in layout.components.values() if component[0] not in macros})
    report.line("masters with a LEF view", "%d missing%s" % (len(missing), (", " + missing[0]) if missing else ""),
                "none missing", bool(layout.components) and not missing)


def check_taps(report, layout, macros):
    """Farthest standard cell from a tap along its wells."""
    # Rows that meet at a rail share the well under it, and a tap ties the wells
    # at both of its edges, so each rail collects the taps of the rows on both sides.
    rails = {}
    cells = []
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        if macro is None or not is_standard_cell(macro) or status == "UNPLACED":
            continue
        box = layout.box(name, macros)
        if is_tap(macro):
            rails.setdefault(box[1], []).append((box[0], box[2]))
            rails.setdefault(box[3], []).append((box[0], box[2]))
        else:
            cells.append((name, box))
    for spans in rails.values():
        spans.sort()
    worst = 0
    worst_name = "-"
    far = 0
    limit = layout.dbu(TAP_LIMIT)
    for name, box in cells:
        distance = max(rail_distance(rails.get(box[1], []), box[0], box[2]),
                       rail_distance(rails.get(box[3], []), box[0], box[2]))
        if distance > worst:
            worst, worst_name = distance, name
        if distance > limit:
            far += 1
    worst_name = worst_name.replace("\\", "")
    if worst == float("inf"):
        figure = "no tap on a well of %s" % worst_name
    else:
        figure = "%.1f um (%s), %d cells over" % (layout.um(worst), worst_name, far)
    report.line("tap distance along the wells", figure, "<= %.0f um" % TAP_LIMIT, bool(cells) and far == 0)


def check_spares(report, layout, path):
    """Cells of the spare table, which the function's counts leave out."""
    names = []
    clusters = 0
    try:
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                words = text.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 4:
                    raise ValueError("%s:%d: a cluster line needs a name, a place and cells" % (path, number))
                clusters += 1
                names += words[3:]
    except (OSError, ValueError) as error:
        report.line("spare table", str(error), "readable", False)
        return set()
    missing = [name for name in names if name not in layout.components]
    report.line("spare cells", "%d cells in %d clusters, %d not in the DEF%s" % (
        len(names), clusters, len(missing), (", " + missing[0]) if missing else ""),
        "every table cell placed", bool(names) and not missing)
    return set(names)


def check_scan(report, layout, macros, chains, keep_plain=(), lock_up=False, spares=frozenset()):
    """Scan flop share and chain stitching, the function's flops apart from the spares."""
    flops = []
    plain = []
    spare_flops = 0
    for name, (master, status, x, y, orient) in layout.components.items():
        if not FLOP.match(master):
            continue
        if name in spares:
            spare_flops += 1
            continue
        flops.append(name)
        if not SCAN_FLOP.match(master):
            plain.append((name, master))
    exempt = [(name, master) for name, master in plain
              if any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in keep_plain)]
    unexpected = [item for item in plain if item not in exempt]
    scan = len(flops) - len(plain)
    share = 100.0 * scan / len(flops) if flops else 0.0
    figure = "%d of %d flops, %.2f %%" % (scan, len(flops), share)
    if exempt:
        figure += ", %d kept plain" % len(exempt)
    if spare_flops:
        figure += ", %d spare flops apart" % spare_flops
    limit = "100 %% but %s" % " ".join(keep_plain) if keep_plain else "100 %"
    report.line("scan flops", figure if not unexpected else "%s, %s is a %s" % (
        figure, unexpected[0][0].replace("\\", ""), unexpected[0][1]), limit, bool(flops) and not unexpected)

    # A scan flop whose SI comes from the source of its D, through buffers and
    # inverters of the same polarity, is not on a chain yet
    pin_net, net_pins = layout.netlist()

    def source(net):
        inverted = False
        for _ in range(100):
            driver = None
            for component, pin in net_pins.get(net, []):
                if component == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        driver = (component, pin)
                else:
                    master = layout.components.get(component, ("",))[0]
                    if macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                        driver = (component, pin)
            if driver is None or driver[0] == "PIN":
                break
            master = layout.components[driver[0]][0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inputs = [pin_net.get((driver[0], pin)) for pin, port
                      in macros[master]["pins"].items() if port["direction"] == "INPUT"]
            if len(inputs) != 1 or inputs[0] is None:
                break
            net = inputs[0]
            inverted ^= bool(INVERTER.match(master))
        return net, inverted

    # The spare flops stand on the chains like the function's, so a chain may start on one
    scan_flops = [name for name in flops if SCAN_FLOP.match(layout.components[name][0])]
    scan_flops += sorted(name for name in spares if name in layout.components
                         and SCAN_FLOP.match(layout.components[name][0]))
    loose = []
    heads = set()
    for name in scan_flops:
        scan_in = pin_net.get((name, "SI"))
        if scan_in is None or source(scan_in) == source(pin_net.get((name, "D"))):
            loose.append(name)
        else:
            heads.add(source(scan_in)[0])
    # A chain may also run into a hardened partition, whose own scan input then heads it
    for (component, pin), net in pin_net.items():
        if component != "PIN" and pin.startswith("scan_in") and component in layout.components \
                and not FLOP.match(layout.components[component][0]):
            heads.add(source(net)[0])
    inputs = [pin for pin in layout.pins if pin.startswith("scan_in[") and pin_net.get(("PIN", pin)) in heads]
    latches = [name for name, component in layout.components.items() if LATCH.match(component[0])]

    # A chain that leaves through a partition ends on that partition's lock-up latch
    ends_in_partition = 0
    for pin in layout.pins:
        if not pin.startswith("scan_out[") or ("PIN", pin) not in pin_net:
            continue
        for component, component_pin in net_pins.get(source(pin_net[("PIN", pin)])[0], []):
            if component != "PIN" and component_pin.startswith("scan_out") and component in layout.components \
                    and not LATCH.match(layout.components[component][0]):
                ends_in_partition += 1
                break
    # Trace each chain from its scan input port to a scan output port, through buffers and
    # inverters, flops (SI to QN), lock-up latches (D to Q), hardened partitions (scan_in[k] to
    # scan_out[k]) and the gate on each output (A to Y). A net whose chain pins are not exactly one
    # ends the trace.
    def chain_pins(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in net_pins.get(net, []):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((component, pin))
                    continue
                master = layout.components.get(component, ("",))[0]
                if macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction") != "INPUT":
                    continue
                if FLOP.match(master) and pin == "SI" or LATCH.match(master) and pin == "D" \
                        or macros.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_in[") \
                        or component.startswith("scan_out_") and component.endswith("_gate") and pin == "A":
                    found.append((component, pin))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = [name for name, port in macros[master]["pins"].items() if port["direction"] == "OUTPUT"]
                    if output and (component, output[0]) in pin_net:
                        queue.append(pin_net[(component, output[0])])
        return found

    def trace(port):
        net = pin_net.get(("PIN", port))
        for _ in range(100000):
            if net is None:
                return "%s ends on an open pin" % port
            found = chain_pins(net)
            if len(found) != 1:
                return "%s reaches %d chain pins from net %s" % (port, len(found), net)
            component, pin = found[0]
            if component == "PIN":
                return None
            master = layout.components[component][0]
            if FLOP.match(master):
                net = pin_net.get((component, "QN"), pin_net.get((component, "Q")))
            elif LATCH.match(master):
                net = pin_net.get((component, "Q"))
            elif pin.startswith("scan_in["):
                net = pin_net.get((component, "scan_out" + pin[len("scan_in"):]))
            else:
                net = pin_net.get((component, "Y"))
        return "%s runs on past 100000 links" % port

    limit = "%d chains" % chains
    stitched = bool(scan_flops) and len(loose) < len(scan_flops)
    if stitched:
        broken = [problem for problem in (trace(pin) for pin in sorted(layout.pins) if pin.startswith("scan_in["))
                  if problem]
        ports = sum(1 for pin in layout.pins if pin.startswith("scan_in["))
        report.line("scan chain traces", "%d of %d traced to a scan output%s" % (
                        ports - len(broken), ports, (", " + broken[0]) if broken else ""),
                    limit + " from input to output", ports == chains and not broken)
    if scan_flops and len(loose) == len(scan_flops):
        report.line("scan chains", "not stitched yet, every SI takes its own D", limit, "OPEN")
    elif loose:
        report.line("scan chains", "%d of %d flops left off the chains" % (len(loose), len(scan_flops)), limit, False)
    else:
        ends = len(latches) + ends_in_partition >= chains or not lock_up
        report.line("scan chains", "%d inputs, %d lock-up latches%s" % (
                        len(inputs), len(latches),
                        ", %d chains end in partitions" % ends_in_partition if ends_in_partition else ""),
                    limit + (", each with a lock-up latch" if lock_up else ""),
                    bool(scan_flops) and len(inputs) == chains and ends)


def main():
    parser = argparse.ArgumentParser(description="Check the lane partition's placed floorplan.")
    parser.add_argument("def_file", help="placed DEF of ina_lane")
    parser.add_argument("--lef", nargs="+", default=None, help="cell and SRAM LEF files")
    parser.add_argument("--floorplan-log", default=None, help="log of the floorplan stage")
    parser.add_argument("--settings", default=os.path.join(REPOSITORY, "flow", "ina_lane.mk"))
    parser.add_argument("--spares", default=None, help="spare table of the partition")
    args = parser.parse_args()

    print("reading %s" % args.def_file, flush=True)
    layout = Layout(args.def_file)
    macros = read_lef(args.lef or default_lefs(), layout.units)
    report = Report()
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    um = layout.um
    check_views(report, layout, macros)

    # Outline from the strip width, and on the row and track grids
    strip_setting = read_setting(args.settings, "STRIP_WIDTH")
    if strip_setting is None:
        report.line("strip width setting", "no STRIP_WIDTH in %s" % args.settings, "set", False)
        strip_setting = "nan"
    strip_min = float(strip_setting)
    sram_macro = macros.get(SRAM_MASTER)
    sram_width = sram_macro["size"][0] if sram_macro else float("nan")
    grid = layout.dbu(WIDTH_GRID)
    derived = -(-int(COLUMNS * (layout.dbu(strip_min) + 2 * layout.dbu(SRAM_HALO) + sram_width)) // grid) * grid
    report.line("partition width", "%.3f um" % um(width),
                "%.3f um, 4 x (%s + 2 x %.2f + %.3f) on the %.3f um grid" % (um(derived), strip_setting, SRAM_HALO, um(sram_width), WIDTH_GRID),
                width == derived)
    report.line("partition size", "%.3f x %.3f um" % (um(width), um(height)), "0.432 x 0.27 um grid",
                width % layout.dbu(WIDTH_GRID) == 0 and height % layout.dbu(ROW) == 0)
    step = layout.tracks[("X", STRIP_LAYER)][1]
    report.line("mirrored copy on %s tracks" % STRIP_LAYER, "width %% pitch = %d nm" % (width % step),
                "0 nm", width % step == 0)

    # Utilization at the floorplan stage and after placement
    srams = [name for name, component in layout.components.items() if component[0] == SRAM_MASTER]
    sram_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(layout.box(name, macros)) for name in srams)
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    log = args.floorplan_log or os.path.join(os.path.dirname(args.def_file), "logs", "3_floorplan.log")
    setting = read_setting(args.settings, "UTILIZATION")
    low, high = UTILIZATION_RANGE
    text = ""
    if os.path.exists(log):
        with open(log) as handle:
            text = handle.read()
    cells = re.search(r"floorplan: cells ([\d.]+) um2", text)
    outline = re.search(r"floorplan: partition ([\d.]+) x ([\d.]+) um", text)
    if cells and outline:
        same = layout.dbu(float(outline.group(1))) == width and layout.dbu(float(outline.group(2))) == height
        start = 100.0 * (layout.dbu(float(cells.group(1))) * layout.units + sram_area) / core_area
        report.line("utilization at floorplan", "%.1f %% (set %s %%)%s" % (start, setting, "" if same else ", other outline"),
                    "%.0f to %.0f %%" % (low, high), same and low <= start <= high)
    else:
        report.line("utilization at floorplan", "no figure in %s" % log, "%.0f to %.0f %%" % (low, high), False)
    placed_area = sram_area
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        if macro and is_standard_cell(macro) and not is_tap(macro):
            placed_area += macro["size"][0] * macro["size"][1]
    report.line("utilization placed", "%.1f %%, cells and SRAMs over the core" % (100.0 * placed_area / core_area),
                "reported", "INFO")

    # Slice pins
    pins = layout.pins
    bits = sorted(int(n[9:-1]) for n in pins if n.startswith("in_slice["))
    fold_lanes = len(bits) // 32
    column_width = width / COLUMNS
    origin, pitch = layout.tracks[("X", STRIP_LAYER)]
    problems = []
    for bit in bits:
        low_pin = pins["in_slice[%d]" % bit]["shapes"]
        high_pin = pins.get("out_slice[%d]" % bit, {"shapes": []})["shapes"]
        if not low_pin or not high_pin:
            problems.append("bit %d has an unplaced pin" % bit)
            continue
        low_pin, high_pin = low_pin[0], high_pin[0]
        column = (bit // 32) * COLUMNS // fold_lanes
        centre = (low_pin[1] + low_pin[3]) // 2
        if low_pin[0] != STRIP_LAYER or high_pin[0] != STRIP_LAYER:
            problems.append("bit %d is not on %s" % (bit, STRIP_LAYER))
        if (low_pin[1] + low_pin[3]) != (high_pin[1] + high_pin[3]):
            problems.append("bit %d has its pins on two tracks" % bit)
        if (centre - origin) % pitch:
            problems.append("bit %d is off the %s tracks" % (bit, STRIP_LAYER))
        if low_pin[2] != die[1] or high_pin[4] != die[3]:
            problems.append("bit %d is not on the south and north edges" % bit)
        if not column * column_width <= centre <= (column + 1) * column_width:
            problems.append("bit %d lies outside column %d" % (bit, column))
    report.line("slice pins", "%d bits, %d misplaced%s" % (len(bits), len(problems), (", " + problems[0]) if problems else ""),
                "in south, out north, one track", bool(bits) and not problems)

    # West pins
    west = [n for n in pins if n.startswith(WEST_PREFIXES)]
    off = [n for n in west if not pins[n]["shapes"] or pins[n]["shapes"][0][1] != die[0]]
    report.line("clock, control and scan pins", "%d pins, %d off the west edge%s" % (len(west), len(off), (", " + off[0]) if off else ""),
                "west edge", bool(west) and not off)

    # SRAM count, orientation and stacks
    expected = fold_lanes // 2
    report.line("SRAMs", "%d placed" % len(srams), "%d" % expected, len(srams) == expected)
    turned = [name.replace("\\", "") for name in srams if layout.components[name][4] != "N"]
    report.line("SRAM orientation", "%d of %d R0 (N)%s" % (len(srams) - len(turned), len(srams), (", " + turned[0] + " is not") if turned else ""),
                "R0 (N)", bool(srams) and not turned)
    stacks = {}
    for name in srams:
        pair = int(re.search(r"\[(\d+)\\?\]", name).group(1))
        column = 2 * pair * COLUMNS // fold_lanes
        stacks.setdefault(column, []).append((pair,) + layout.box(name, macros))
    sram_size = macros[SRAM_MASTER]["size"]
    for column, members in sorted(stacks.items()):
        members.sort()
        east = (column + 1) * column_width
        beside = all(east - sram_size[0] - layout.dbu(0.1) <= m[1] <= east - sram_size[0] for m in members)
        ordered = all(b[2] - a[2] == sram_size[1] for a, b in zip(members, members[1:]))
        middle = (members[0][2] + members[-1][4]) / 2
        centred = abs(middle - height / 2) <= layout.dbu(1.08)
        faults = [fault for fault, ok in (("off the east side", beside), ("out of order", ordered),
                                           ("off the middle", centred)) if not ok]
        report.line("column %d SRAM stack" % column,
                    "pairs %s%s" % (" and ".join(str(m[0]) for m in members), "".join(", " + f for f in faults)),
                    "east side, in order, middle", not faults)

    # SRAM pins facing the strip
    # The pins must sit on the SRAM's west edge, and the rows west of its keep-out
    # must be a strip of the set width up to the next SRAM or the die edge, less up to two sites
    # that the SRAM's off-grid width and the site grid take.
    halo = layout.dbu(SRAM_HALO)
    site = layout.rows[0][4] if layout.rows else 0
    narrowest = None
    facing = []
    for name in srams:
        master, status, x, y, orient = layout.components[name]
        box = layout.box(name, macros)
        edges = set()
        for pin in macros[master]["pins"].values():
            if pin["use"] != "SIGNAL":
                continue
            for shape in pin["shapes"]:
                placed = place_box(shape[1:], sram_size, orient, x, y)
                sides = {"W": placed[0] - box[0], "E": box[2] - placed[2],
                         "S": placed[1] - box[1], "N": box[3] - placed[3]}
                edges.add(min(sides, key=sides.get))
        west_edge = die[0]
        for other in srams:
            other_box = layout.box(other, macros)
            if other_box[2] <= box[0] and other_box[1] < box[3] and box[1] < other_box[3]:
                west_edge = max(west_edge, other_box[2] + halo)
        strip = box[0] - halo - west_edge
        narrowest = strip if narrowest is None else min(narrowest, strip)
        if edges != {"W"} or strip < layout.dbu(strip_min) - 2 * site:
            facing.append("%s pins %s, strip %.3f um" % (name.replace("\\", ""), "".join(sorted(edges)), um(strip)))
    report.line("SRAM pins face the strip", "narrowest strip %.3f um%s" % (um(narrowest or 0), ("; " + facing[0]) if facing else ""),
                "west pins, strip >= %.3f um" % (strip_min - 2 * um(site)), bool(srams) and not facing)

    # SRAM keep-outs
    inside = []
    halos = [grow(layout.box(name, macros), halo) for name in srams]
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        if macro is None or not is_standard_cell(macro) or status == "UNPLACED":
            continue
        box = layout.box(name, macros)
        if any(overlap(box, keep_out) for keep_out in halos):
            inside.append(name.replace("\\", ""))
    report.line("SRAM keep-out", "%d cells inside%s" % (len(inside), (", " + inside[0]) if inside else ""),
                "none within %.2f um" % SRAM_HALO, bool(srams) and not inside)

    # Taps
    check_taps(report, layout, macros)

    # Supply straps
    top = max(layout.supply_layers, key=layer_rank) if layout.supply_layers else "none"
    report.line("supply straps", "highest layer %s" % top, "<= %s" % STRAP_LAYER_LIMIT,
                bool(layout.supply_layers) and layer_rank(top) <= layer_rank(STRAP_LAYER_LIMIT))

    # Scan
    spares = check_spares(report, layout, args.spares) if args.spares else set()
    check_scan(report, layout, macros, LANE_CHAINS, lock_up=True, spares=spares)

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
