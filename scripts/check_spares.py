#!/usr/bin/env python3
"""Spare-cell check of a routed level"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class CheckError(Exception):
    pass


# Cell kinds by master name
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DLL|DHL|ICG)")
FILL_OR_TAP = re.compile(r"^(FILLER|TAPCELL)")
BUFFER = re.compile(r"^(BUFx|HB\d)")
KINDS = [
    ("tie", re.compile(r"^TIELOx1_ASAP7_75t_")),
    ("flop", re.compile(r"^SDFHx\w*_ASAP7_75t_")),
    ("inv", re.compile(r"^INVx\w*_ASAP7_75t_")),
    ("nand", re.compile(r"^NAND2x\w*_ASAP7_75t_")),
    ("nor", re.compile(r"^NOR2x\w*_ASAP7_75t_")),
    ("aoi", re.compile(r"^AOI22x\w*_ASAP7_75t_")),
    ("oai", re.compile(r"^OAI22x\w*_ASAP7_75t_")),
    ("xor", re.compile(r"^XOR2x\w*_ASAP7_75t_")),
    ("buf", re.compile(r"^BUFx(\d+)f?_ASAP7_75t_")),
]
MIX = {"tie": 1, "inv": 2, "nand": 2, "nor": 2, "aoi": 1, "oai": 1, "xor": 1, "buf": 1}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# The cells' signal pins lie on M1 and M2; a wire reaches one on its layer or by a via to it
PIN_LAYERS = {"M1", "M2"}
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def kind_of(master):
    for kind, pattern in KINDS:
        found = pattern.match(master)
        if found:
            if kind == "buf" and int(found.group(1)) < 2:
                return "weak buf"
            return kind
    return "other"


def number(token, path, line, integer=False):
    try:
        return int(token) if integer else float(token)
    except ValueError:
        raise CheckError(f"{path}:{line}: {token!r} is not a number") from None


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}
        self.shapes = {}

    def signal_pins(self, direction):
        return [name for name, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
           "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN"}
LEF_MACRO = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
             "FIXEDMASK"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR",
           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
LEF_GEOMETRY = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS", "PATH", "DESIGNRULEWIDTH"}
LEF_UNITS = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE",
             "FREQUENCY"}
LEF_SITE = {"CLASS", "SYMMETRY", "SIZE", "ROWPATTERN"}


def lef_tokens(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    for line_number, line in enumerate(text.splitlines(), 1):
        for token in line.split("#")[0].replace(";", " ; ").split():
            yield line_number, token


def read_lef(path, macros):
    tokens = list(lef_tokens(path))
    position = 0
    count = len(tokens)

    def statement():
        nonlocal position
        start = position
        while position < count and tokens[position][1] != ";":
            position += 1
        if position == count:
            raise CheckError(f"{path}:{tokens[start][0]}: statement without ';'")
        position += 1
        return tokens[start][0], [token for _, token in tokens[start:position - 1]]

    def expect_end(name, line):
        nonlocal position
        if position + 1 >= count or tokens[position][1] != "END" or tokens[position + 1][1] != name:
            raise CheckError(f"{path}:{line}: block {name} is not closed")
        position += 2

    stack = []
    macro = pin = None
    read = 0
    while position < count:
        line, word = tokens[position]
        state = stack[-1] if stack else "top"
        if word == "END":
            following = tokens[position + 1][1] if position + 1 < count else None
            if state in ("port", "obs"):
                position += 1
                stack.pop()
            elif state == "top" and following == "LIBRARY":
                position += 2
                break
            elif state == "pin" and following == pin:
                position += 2
                stack.pop()
            elif state == "macro" and following == macro.name:
                position += 2
                stack.pop()
                if macro.size is None:
                    raise CheckError(f"{path}:{line}: macro {macro.name} has no SIZE")
                if macro.name in macros:
                    raise CheckError(f"{path}:{line}: macro {macro.name} is defined twice")
                macros[macro.name] = macro
                read += 1
            elif state in ("units", "site", "properties") and following is not None:
                position += 2
                stack.pop()
            else:
                raise CheckError(f"{path}:{line}: unexpected END {following}")
        elif state == "top" and word in ("MACRO", "SITE"):
            if position + 1 >= count:
                raise CheckError(f"{path}:{line}: {word} without a name")
            if word == "MACRO":
                macro = Macro(tokens[position + 1][1])
                stack.append("macro")
            else:
                stack.append("site")
            position += 2
        elif state == "top" and word in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            stack.append("units" if word == "UNITS" else "properties")
        elif state == "macro" and word == "PIN":
            pin = tokens[position + 1][1]
            macro.pins[pin] = (None, None)
            position += 2
            stack.append("pin")
        elif state == "macro" and word == "OBS":
            position += 1
            stack.append("obs")
        elif state == "pin" and word == "PORT":
            position += 1
            stack.append("port")
            layer = None
        else:
            line, words = statement()
            key = words[0]
            allowed = {"top": LEF_TOP, "macro": LEF_MACRO, "pin": LEF_PIN, "port": LEF_GEOMETRY,
                       "obs": LEF_GEOMETRY, "units": LEF_UNITS, "site": LEF_SITE}.get(state)
            if state != "properties" and key not in allowed:
                raise CheckError(f"{path}:{line}: cannot read {' '.join(words)!r}")
            if state == "macro" and key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{line}: cannot read {' '.join(words)!r}")
                macro.size = (number(words[1], path, line), number(words[3], path, line))
            elif state == "macro" and key == "CLASS":
                macro.kind = words[1]
            elif state == "port" and key == "LAYER":
                layer = words[1] if len(words) > 1 else None
            elif state == "port" and key in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise CheckError(f"{path}:{line}: cannot read {' '.join(words)!r}")
                values = [number(value, path, line) for value in values]
                xs, ys = values[0::2], values[1::2]
                macro.shapes.setdefault(pin, []).append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif state == "pin" and key in ("DIRECTION", "USE"):
                direction, use = macro.pins[pin]
                if key == "DIRECTION":
                    direction = words[1]
                else:
                    use = words[1]
                macro.pins[pin] = (direction, use)
    if stack:
        raise CheckError(f"{path}: ends inside a {stack[-1]} block")
    if read == 0:
        raise CheckError(f"{path} holds no macro")
    return read


# DEF

class Net:
    __slots__ = ("pins", "wires", "length", "landings")

    def __init__(self, pins):
        self.pins = pins
        self.wires = 0
        self.length = 0
        # (layer, x1, y1, x2, y2) of every wire segment and via on the pin layers, in database units
        self.landings = []


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                     "ROUTEHALO": 3}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "NONDEFAULTRULE": 1, "WEIGHT": 1, "XTALK": 1, "PATTERN": 1,
               "ESTCAP": 1, "FREQUENCY": 1, "ORIGINAL": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "USE", "PORT", "LAYER", "POLYGON", "VIA", "COVER", "FIXED", "PLACED", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
               "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}


def def_statements(path):
    """Statements of a DEF with their first line, ';' dropped; END lines come alone"""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        pending = []
        start = 0
        for line_number, line in enumerate(handle, 1):
            if not pending:
                stripped = line.lstrip()
                if not stripped or stripped[0] == "#":
                    continue
                words = line.split()
                if words[0] == "END":
                    yield line_number, words
                    continue
                start = line_number
            words = line.split()
            while ";" in words:
                cut = words.index(";")
                pending.extend(words[:cut])
                yield start, pending
                pending = []
                words = words[cut + 1:]
                start = line_number
            pending.extend(words)
        if pending:
            raise CheckError(f"{path}:{start}: statement without ';' at the end of the file")


def read_component(design, words, path, line):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{path}:{line}: cannot read component {' '.join(words[:4])!r}")
    name, master = words[1], words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"{path}:{line}: cannot read component {name} at {words[index]!r}")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if index + 4 >= len(words) or words[index] != "(" or words[index + 3] != ")" \
                    or words[index + 4] not in ORIENTS:
                raise CheckError(f"{path}:{line}: cannot read the place of {name}")
            place = (number(words[index + 1], path, line, True), number(words[index + 2], path, line, True),
                     words[index + 4])
            index += 5
        elif key == "UNPLACED":
            pass
        elif key == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif key == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        elif key in COMPONENT_OPTIONS:
            index += COMPONENT_OPTIONS[key]
        else:
            raise CheckError(f"{path}:{line}: cannot read + {key} of component {name}")
    if index != len(words):
        raise CheckError(f"{path}:{line}: component {name} is cut short")
    if name in design.components:
        raise CheckError(f"{path}:{line}: component {name} is given twice")
    design.components[name] = (master, place)


def read_port(design, words, path, line):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{path}:{line}: cannot read pin {' '.join(words[:4])!r}")
    direction = None
    for index in range(2, len(words)):
        if words[index - 1] == "+":
            if words[index] not in PIN_OPTIONS:
                raise CheckError(f"{path}:{line}: cannot read + {words[index]} of pin {words[1]}")
            if words[index] == "DIRECTION" and index + 1 < len(words):
                direction = words[index + 1]
    design.ports[words[1]] = direction


def read_wiring(words, index, net, path, line):
    """Read routed segments from index; return the index of the next net option"""
    count = len(words)
    while index < count:
        if words[index] == "+":
            return index
        layer = words[index]
        if layer in ("(", ")", "NEW"):
            raise CheckError(f"{path}:{line}: net {net} has wiring without a layer")
        index += 1
        while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if words[index] == "TAPER" else 2
        points = 0
        length = 0
        last = None
        landing = layer in PIN_LAYERS
        while index < count and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                if index + 3 >= count:
                    raise CheckError(f"{path}:{line}: net {net} has a point cut short")
                close = index + 3 if words[index + 3] == ")" else index + 4
                if close >= count or words[close] != ")":
                    raise CheckError(f"{path}:{line}: net {net} has a point it cannot read")
                x_word, y_word = words[index + 1], words[index + 2]
                if last is None and "*" in (x_word, y_word):
                    raise CheckError(f"{path}:{line}: net {net} starts a wire with '*'")
                x = last[0] if x_word == "*" else number(x_word, path, line, True)
                y = last[1] if y_word == "*" else number(y_word, path, line, True)
                if close == index + 4:
                    number(words[index + 3], path, line, True)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                if landing:
                    start = last if last is not None else (x, y)
                    net.landings.append((layer, min(start[0], x), min(start[1], y),
                                         max(start[0], x), max(start[1], y)))
                last = (x, y)
                points += 1
                index = close + 1
            elif word == "RECT":
                if index + 5 >= count or words[index + 1] != "(" or words[index + 6] != ")":
                    raise CheckError(f"{path}:{line}: net {net} has a RECT it cannot read")
                for value in words[index + 2:index + 6]:
                    number(value, path, line, True)
                index += 7
            elif word == "VIRTUAL":
                if index + 4 >= count or words[index + 1] != "(" or words[index + 4] != ")":
                    raise CheckError(f"{path}:{line}: net {net} has a VIRTUAL point it cannot read")
                last = None
                index += 5
            elif word == "MASK":
                index += 2
            elif word in ORIENTS:
                index += 1
            elif word in (")", ";"):
                raise CheckError(f"{path}:{line}: net {net} has wiring it cannot read at {word!r}")
            else:
                # A via at the last point touches the two metals that its name gives
                via = VIA_LAYERS.match(word)
                if last is not None and via:
                    for metal in ("M" + via.group(1), "M" + via.group(2)):
                        if metal in PIN_LAYERS:
                            net.landings.append((metal, last[0], last[1], last[0], last[1]))
                index += 1
        if points == 0:
            raise CheckError(f"{path}:{line}: net {net} has a {layer} element without a point")
        if points >= 2 and length > 0:
            net.wires += 1
            net.length += length
        if index < count and words[index] == "NEW":
            index += 1
    return index


def read_net(design, words, path, line):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{path}:{line}: cannot read net {' '.join(words[:4])!r}")
    name = words[1]
    pins = []
    net = Net(pins)
    index = 2
    count = len(words)
    while index < count and words[index] == "(":
        if index + 3 >= count:
            raise CheckError(f"{path}:{line}: net {name} has a pin cut short")
        component, pin = words[index + 1], words[index + 2]
        close = index + 3
        if words[close] == "+" and close + 1 < count and words[close + 1] == "SYNTHESIZED":
            close += 2
        if close >= count or words[close] != ")":
            raise CheckError(f"{path}:{line}: net {name} has a pin it cannot read")
        pins.append((component, pin))
        index = close + 1
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            raise CheckError(f"{path}:{line}: cannot read net {name} at {words[index]!r}")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wiring(words, index, net, path, line)
        elif key == "PROPERTY":
            while index < count and words[index] != "+":
                index += 1
        elif key in NET_OPTIONS:
            index += NET_OPTIONS[key]
        else:
            raise CheckError(f"{path}:{line}: cannot read + {key} of net {name}")
    if index != count:
        raise CheckError(f"{path}:{line}: net {name} is cut short")
    if name in design.nets:
        raise CheckError(f"{path}:{line}: net {name} is given twice")
    design.nets[name] = net
    for component, pin in pins:
        if component == "PIN":
            continue
        key = (component, pin)
        if key in design.pin_net:
            raise CheckError(f"{path}:{line}: pin {component}/{pin} is on {design.pin_net[key]} and {name}")
        design.pin_net[key] = name


def read_def(path):
    design = Design()
    readers = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net}
    section = None
    declared = items = 0
    section_line = 0
    seen = set()
    ended = False
    for line, words in def_statements(path):
        key = words[0]
        if ended:
            raise CheckError(f"{path}:{line}: text after END DESIGN")
        if section == "PROPERTYDEFINITIONS":
            if words == ["END", "PROPERTYDEFINITIONS"]:
                section = None
            continue
        if section:
            if key == "END":
                if words != ["END", section]:
                    raise CheckError(f"{path}:{line}: {' '.join(words)} inside {section}")
                if items != declared:
                    raise CheckError(f"{path}:{section_line}: {section} declares {declared} items "
                                     f"and holds {items}")
                seen.add(section)
                section = None
                continue
            if key != "-":
                raise CheckError(f"{path}:{line}: cannot read {' '.join(words[:4])!r} in {section}")
            items += 1
            if section in readers:
                try:
                    readers[section](design, words, path, line)
                except IndexError:
                    raise CheckError(f"{path}:{line}: {section} item {' '.join(words[:2])} is cut short") from None
            continue
        if key in DEF_SECTIONS:
            if len(words) != 2:
                raise CheckError(f"{path}:{line}: cannot read {' '.join(words)!r}")
            section = key
            section_line = line
            declared = number(words[1], path, line, True)
            items = 0
        elif key == "PROPERTYDEFINITIONS":
            section = key
        elif key in DEF_HEADER:
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                    raise CheckError(f"{path}:{line}: cannot read {' '.join(words)!r}")
                design.units = number(words[3], path, line, True)
            elif key == "DIEAREA":
                values = [number(word, path, line, True) for word in words[1:] if word not in "()"]
                if len(values) != 4:
                    raise CheckError(f"{path}:{line}: DIEAREA is not a rectangle")
                design.die = tuple(values)
        elif words == ["END", "DESIGN"]:
            ended = True
        else:
            raise CheckError(f"{path}:{line}: cannot read {' '.join(words[:4])!r}")
    if section:
        raise CheckError(f"{path}: section {section} is not closed")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise CheckError(f"{path}: no {needed} section")
    if design.units is None or design.die is None:
        raise CheckError(f"{path}: no UNITS or no DIEAREA")
    return design


# Spare table

def read_table(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    clusters = []
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4:
            raise CheckError(f"{path}:{line_number}: a cluster needs a name, x, y and cells")
        clusters.append((words[0], number(words[1], path, line_number), number(words[2], path, line_number),
                         words[3:]))
    if not clusters:
        raise CheckError(f"{path} lists no cluster")
    return clusters


# Placement

def box_of(design, macros, name):
    master, place = design.components[name]
    width, height = macros[master].size
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design.units
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def pin_shapes(design, macros, name, pin):
    """A placed cell's pin shapes as (layer, x1, y1, x2, y2) in database units"""
    master, place = design.components[name]
    macro = macros[master]
    width, height = macro.size
    x, y, orient = place
    scale = design.units
    shapes = []
    for layer, x1, y1, x2, y2 in macro.shapes.get(pin, []):
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        else:
            raise CheckError(f"{name} stands in orientation {orient}, which the check does not read")
        shapes.append((layer, x + round(box[0] * scale), y + round(box[1] * scale),
                       x + round(box[2] * scale), y + round(box[3] * scale)))
    return shapes


def landed(net, shapes):
    """Whether a via or the centre line of a wire of the net touches one of the shapes on its layer"""
    return any(layer == shape[0] and x1 <= shape[3] and shape[1] <= x2 and y1 <= shape[4] and shape[2] <= y2
               for layer, x1, y1, x2, y2 in net.landings for shape in shapes)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Connectivity

def driver(design, macros, net_name):
    for component, pin in design.nets[net_name].pins:
        if component == "PIN":
            if design.ports.get(pin) == "INPUT":
                return component, pin
        elif macros[design.components[component][0]].pins.get(pin, (None,))[0] == "OUTPUT":
            return component, pin
    return None


def source(design, macros, net_name, through_gates):
    """First driver upstream of a net that is not a buffer (nor a clock gate, if asked)"""
    for _ in range(200):
        found = driver(design, macros, net_name)
        if found is None or found[0] == "PIN":
            return found
        component, pin = found
        master = design.components[component][0]
        if BUFFER.match(master):
            following = design.pin_net.get((component, "A"))
        elif through_gates and master.startswith("ICG"):
            following = design.pin_net.get((component, "CLK"))
        else:
            return found
        if following is None:
            return found
        net_name = following
    return None


def loads_downstream(design, macros, net_name):
    """Loads of a net, seen through buffers"""
    found = []
    queue = [net_name]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        for component, pin in design.nets[name].pins:
            if component == "PIN":
                found.append((component, pin))
                continue
            master = design.components[component][0]
            if macros[master].pins.get(pin, (None,))[0] == "OUTPUT":
                continue
            if BUFFER.match(master):
                following = design.pin_net.get((component, "Y"))
                if following:
                    queue.append(following)
                    continue
            found.append((component, pin))
    return found


def show(pin):
    return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, metavar="DEF", help="routed DEF of the level")
    parser.add_argument("--table", type=Path, required=True, help="spare table of the spares stage")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell, SRAM and block LEFs")
    parser.add_argument("--level", help="design name that the DEF must hold")
    parser.add_argument("--reach", type=float, default=15.0, help="um, Manhattan")
    parser.add_argument("--share-max", type=float, default=2.5, help="percent of the cell area")
    parser.add_argument("--multiple", type=int, default=1, help="cluster count must be a multiple of it")
    parser.add_argument("--flops", type=int, default=1, help="scan flops in a cluster")
    parser.add_argument("--neighbours", type=int, default=4, help="registers whose clock a spare flop shares")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--show", type=int, default=20, help="problems listed of each kind")
    arguments = parser.parse_args()

    # Read the views, the table and the layout
    try:
        macros = {}
        for path in arguments.lef:
            read = read_lef(path, macros)
            print(f"spares: read {read} macros from {path}", flush=True)
        clusters = read_table(arguments.table)
        print(f"spares: read {len(clusters)} clusters from {arguments.table}", flush=True)
        print(f"spares: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
        print(f"spares: {design.name} has {len(design.components)} components, {len(design.ports)} pins "
              f"and {len(design.nets)} nets", flush=True)
        if arguments.level and design.name != arguments.level:
            raise CheckError(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
        unknown = sorted({master for master, _ in design.components.values() if master not in macros})
        if unknown:
            raise CheckError(f"no LEF holds {', '.join(unknown[:10])}")
    except CheckError as error:
        print(f"spares: {error}")
        print("spares: FAILED, the check could not run")
        return 2

    problems = []
    listed = Counter()

    def problem(kind, text):
        problems.append(text)
        listed[kind] += 1
        if listed[kind] <= arguments.show:
            print(f"spares: problem: {text}", flush=True)
        elif listed[kind] == arguments.show + 1:
            print(f"spares: problem: further {kind} problems are counted but not listed", flush=True)

    # Match the table and the layout both ways
    owner = {}
    for cluster, times in Counter(name for name, _, _, _ in clusters).items():
        if times > 1:
            problem("table", f"cluster {cluster} is listed {times} times")
    for cluster, _, _, cells in clusters:
        for cell in cells:
            if cell in owner:
                problem("table", f"{cell} is in {owner[cell]} and {cluster}")
                continue
            owner[cell] = cluster
            if not cell.startswith("spare_"):
                problem("table", f"{cell} of {cluster} is not named spare_*")
            if cell not in design.components:
                problem("table", f"{cell} of {cluster} is not in the layout")
            elif design.components[cell][1] is None:
                problem("table", f"{cell} of {cluster} is not placed")
    for name in design.components:
        if name.startswith("spare_") and name not in owner:
            problem("table", f"{name} is in the layout but in no cluster of the table")
    print(f"spares: {len(owner)} cells in the table, "
          f"{sum(1 for name in design.components if name.startswith('spare_'))} spare_* cells in the layout",
          flush=True)

    # Check the mix of each cluster and the count
    if len(clusters) % arguments.multiple:
        problem("count", f"{len(clusters)} clusters is not a multiple of {arguments.multiple}")
    present = {}
    for cluster, _, _, cells in clusters:
        cells = [cell for cell in cells if cell in design.components and design.components[cell][1]
                 and owner.get(cell) == cluster]
        present[cluster] = cells
        counts = Counter(kind_of(design.components[cell][0]) for cell in cells)
        wanted = dict(MIX, flop=arguments.flops)
        for kind in sorted(set(wanted) | set(counts)):
            if counts.get(kind, 0) != wanted.get(kind, 0):
                problem("mix", f"{cluster} has {counts.get(kind, 0)} {kind} cells, not {wanted.get(kind, 0)}")
    print(f"spares: mix checked, {arguments.flops} flops and {sum(MIX.values())} gates a cluster", flush=True)

    # Place the clusters
    routed = []
    for cluster, _, _, _ in clusters:
        boxes = [box_of(design, macros, cell) for cell in present[cluster]]
        if not boxes:
            problem("place", f"{cluster} has no placed cell")
            continue
        bound = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                 max(box[2] for box in boxes), max(box[3] for box in boxes))
        routed.append((cluster, centre(bound), bound))

    # Check the tie net and the open outputs of each cluster
    tie_nets = 0
    shortest_tie = None
    tied_pins = 0
    landed_pins = 0
    for cluster, _, _, _ in clusters:
        cells = present[cluster]
        ties = [cell for cell in cells if kind_of(design.components[cell][0]) == "tie"]
        if len(ties) != 1:
            continue
        tie = ties[0]
        outputs = macros[design.components[tie][0]].signal_pins("OUTPUT")
        tie_net = design.pin_net.get((tie, outputs[0])) if len(outputs) == 1 else None
        if tie_net is None:
            problem("tie", f"tie cell {tie} of {cluster} drives no net")
            continue
        wanted = {(tie, outputs[0])}
        for cell in cells:
            master = design.components[cell][0]
            kind = kind_of(master)
            if kind == "tie":
                continue
            inputs = ["D"] if kind == "flop" else macros[master].signal_pins("INPUT")
            for pin in inputs:
                wanted.add((cell, pin))
                net_name = design.pin_net.get((cell, pin))
                if net_name != tie_net:
                    problem("tie", f"{cell}/{pin} of {cluster} is on {net_name or 'no net'}, "
                                   f"not on its tie net {tie_net}")
            if kind == "flop":
                continue
            for pin in macros[master].signal_pins("OUTPUT"):
                net_name = design.pin_net.get((cell, pin))
                if net_name and len(design.nets[net_name].pins) > 1:
                    others = [show(other) for other in design.nets[net_name].pins if other != (cell, pin)]
                    problem("output", f"output {cell}/{pin} of {cluster} is not open, net {net_name} "
                                      f"reaches {', '.join(others[:3])}")
        net = design.nets[tie_net]
        for other in net.pins:
            if other not in wanted:
                problem("tie", f"tie net {tie_net} of {cluster} also holds {show(other)}")
        # Each pin of the tie net, the tie cell's output too, takes a via or wire of the net on
        # its own shape, so that no pin is joined by abutment alone
        for cell, pin in sorted(wanted):
            if (cell, pin) not in net.pins:
                continue
            tied_pins += 1
            try:
                shapes = pin_shapes(design, macros, cell, pin)
            except CheckError as error:
                problem("landing", str(error))
                continue
            if not shapes:
                problem("landing", f"the LEF gives {cell}/{pin} of {cluster} no shape")
            elif not landed(net, shapes):
                problem("landing", f"no wire of {tie_net} lands on {cell}/{pin} of {cluster}")
            else:
                landed_pins += 1
        if net.wires == 0:
            problem("tie", f"tie net {tie_net} of {cluster} has no routed wire")
        else:
            tie_nets += 1
            length = net.length / design.units
            shortest_tie = length if shortest_tie is None else min(shortest_tie, length)
    print(f"spares: {landed_pins} of {tied_pins} pins of the tie nets reached by a via or wire of their net",
          flush=True)
    print(f"spares: {tie_nets} of {len(clusters)} tie nets routed"
          + (f", the shortest with {shortest_tie:.2f} um of wire" if shortest_tie is not None else ""),
          flush=True)

    # Collect the registers of the level
    spares = set(owner)
    registers = []
    for name, (master, place) in design.components.items():
        if REGISTER.match(master) and name not in spares:
            if place is None:
                problem("place", f"register {name} is not placed")
                continue
            registers.append((name, master, centre(box_of(design, macros, name))))

    # Check the clock and scan connections of each spare flop
    clocks = {}

    def clock_of(cell):
        if cell not in clocks:
            net_name = design.pin_net.get((cell, "CLK"))
            clocks[cell] = source(design, macros, net_name, True) if net_name else None
        return clocks[cell]

    scan_enables = Counter()
    for name, master, _ in registers:
        if master.startswith("SDF") and design.pin_net.get((name, "SE")):
            scan_enables[source(design, macros, design.pin_net[(name, "SE")], False)] += 1
    scan_enable = scan_enables.most_common(1)[0][0] if scan_enables else None
    if scan_enable:
        print(f"spares: scan enable from {show(scan_enable)} on {scan_enables[scan_enable]} scan flops", flush=True)
    spare_flops = 0
    chained = 0
    for cluster, _, _, _ in clusters:
        for cell in present[cluster]:
            if kind_of(design.components[cell][0]) != "flop":
                continue
            spare_flops += 1
            faults = len(problems)

            # Clock of the registers around it
            # Registers within reach count as around it, and the nearest few where none is that close.
            x, y = centre(box_of(design, macros, cell))
            ranked = sorted((abs(other_x - x) + abs(other_y - y), name) for name, _, (other_x, other_y) in registers)
            around = [name for distance, name in ranked if distance <= arguments.reach] \
                or [name for _, name in ranked[:arguments.neighbours]]
            clock = clock_of(cell)
            around_clocks = {clock_of(name) for name in around} - {None}
            if clock is None or clock not in around_clocks:
                problem("flop", f"CLK of {cell} comes from {show(clock) if clock else 'no driver'}, "
                                f"the {len(around)} registers around it from "
                                f"{', '.join(sorted(show(other) for other in around_clocks)) or 'nothing'}")

            # Scan enable
            enable_net = design.pin_net.get((cell, "SE"))
            enable = source(design, macros, enable_net, False) if enable_net else None
            if enable is None or enable != scan_enable:
                problem("flop", f"SE of {cell} comes from {show(enable) if enable else 'no driver'}, "
                                f"not from the scan enable {show(scan_enable) if scan_enable else '(none found)'}")

            # Scan input from a scan flop or a scan input port
            scan_net = design.pin_net.get((cell, "SI"))
            feed = source(design, macros, scan_net, False) if scan_net else None
            if feed is None:
                problem("flop", f"SI of {cell} has no driver")
            elif feed[0] == "PIN":
                if not feed[1].startswith("scan_in"):
                    problem("flop", f"SI of {cell} comes from port {feed[1]}, not a scan input")
            elif feed[0] == cell or not design.components[feed[0]][0].startswith("SDF") or feed[1] != "QN":
                problem("flop", f"SI of {cell} comes from {show(feed)}, not another scan flop's QN "
                                f"or a scan input")
            elif clock and clock_of(feed[0]) != clock:
                problem("flop", f"SI of {cell} comes from {feed[0]}, which is clocked from "
                                f"{show(clock_of(feed[0])) if clock_of(feed[0]) else 'no driver'}, "
                                f"not {show(clock)}")

            # Scan output to a scan flop or a lock-up latch
            out_net = design.pin_net.get((cell, "QN"))
            loads = loads_downstream(design, macros, out_net) if out_net else []
            onward = [load for load in loads if load[0] != "PIN" and load[0] != cell and (
                (load[1] == "SI" and design.components[load[0]][0].startswith("SDF"))
                or (load[1] == "D" and design.components[load[0]][0].startswith("DLL")))]
            if not onward:
                problem("flop", f"QN of {cell} feeds {', '.join(show(load) for load in loads[:3]) or 'nothing'}, "
                                f"no scan flop's SI or lock-up latch")
            for load in onward:
                if clock and clock_of(load[0]) != clock:
                    problem("flop", f"QN of {cell} feeds {show(load)}, which is clocked from "
                                    f"{show(clock_of(load[0])) if clock_of(load[0]) else 'no driver'}, "
                                    f"not {show(clock)}")
            if len(problems) == faults:
                chained += 1
    print(f"spares: {chained} of {spare_flops} spare flops on a chain with clock and scan enable", flush=True)

    # Check the reach of every register
    worst = None
    far = []
    if routed:
        for name, master, (x, y) in registers:
            distance, cluster = min((abs(x - spot[0]) + abs(y - spot[1]), cluster)
                                    for cluster, spot, _ in routed)
            if worst is None or distance > worst[1]:
                worst = (name, distance, cluster, x, y)
            if distance > arguments.reach:
                far.append((distance, name, cluster, x, y))
    for distance, name, cluster, x, y in sorted(far, reverse=True):
        problem("reach", f"register {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest "
                         f"cluster {cluster}, over {arguments.reach:g} um")
    if worst:
        print(f"spares: reach: {len(registers)} registers, the worst {worst[0]} at {worst[1]:.2f} um "
              f"from {worst[2]} (limit {arguments.reach:g} um)", flush=True)
    else:
        problem("reach", "no register or no placed cluster to measure reach")

    # Measure the share of spare cells in the cell area
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, place) in design.components.items():
        macro = macros[master]
        if macro.kind != "CORE" or FILL_OR_TAP.match(master):
            continue
        area = macro.size[0] * macro.size[1]
        cell_area += area
        if name in spares:
            spare_area += area
    share = 100 * spare_area / cell_area if cell_area else 0.0
    spare_cells = sum(len(cells) for cells in present.values())
    print(f"spares: share: {spare_cells} spare cells ({spare_flops} flops), {spare_area:.2f} um2 of "
          f"{cell_area:.2f} um2 cell area, {share:.3f} % (limit {arguments.share_max:g} %)", flush=True)
    if share > arguments.share_max:
        problem("share", f"spare cells take {share:.3f} % of the cell area, over {arguments.share_max:g} %")

    # Write the routed table and the summary
    arguments.out.mkdir(parents=True, exist_ok=True)
    table_path = arguments.out / "spares_routed.txt"
    with open(table_path, "w") as table:
        table.write(f"# {design.name}: routed spare clusters from {arguments.def_file}\n")
        table.write("# cluster  centre_x_um  centre_y_um  box_x0 box_y0 box_x1 box_y1  cell master ...\n")
        for cluster, (x, y), bound in routed:
            cells = " ".join(f"{cell} {design.components[cell][0]}" for cell in present[cluster])
            table.write(f"{cluster} {x:.3f} {y:.3f} {' '.join(f'{value:.3f}' for value in bound)} {cells}\n")
    summary_path = arguments.out / "summary.txt"
    rows = [
        ("level", design.name),
        ("clusters", len(clusters)),
        ("spare cells", spare_cells),
        ("spare flops", spare_flops),
        ("spare area um2", f"{spare_area:.2f}"),
        ("level cell area um2", f"{cell_area:.2f}"),
        ("share %", f"{share:.3f}"),
        ("share limit %", f"{arguments.share_max:g}"),
        ("registers", len(registers)),
        ("worst register", worst[0] if worst else "-"),
        ("worst distance um", f"{worst[1]:.2f}" if worst else "-"),
        ("worst cluster", worst[2] if worst else "-"),
        ("reach limit um", f"{arguments.reach:g}"),
        ("tie nets routed", f"{tie_nets} of {len(clusters)}"),
        ("tie pins reached", f"{landed_pins} of {tied_pins} by a via or wire of their net"),
        ("spare flops chained", f"{chained} of {spare_flops}"),
        ("problems", len(problems)),
    ]
    with open(summary_path, "w") as summary:
        for key, value in rows:
            summary.write(f"{key:<22}{value}\n")
    print(f"spares: wrote {table_path} and {summary_path}")

    if problems:
        print(f"spares: FAILED, {len(problems)} problems")
        return 1
    print("spares: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
