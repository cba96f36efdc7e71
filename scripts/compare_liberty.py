#!/usr/bin/env python3
"""Compare a block's Liberty timing model with flat timing of its layout."""

import argparse
import re
import sys
from pathlib import Path

TRANSITION_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
CHECKS = ("setup", "hold", "late", "early")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"cannot read line {line}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise LibertyError("text left over at the end")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("file ends inside a statement")
        token = stream[index]
        if expected is not None and token != expected:
            raise LibertyError(f"expected {expected!r}, found {token!r} near token {index}")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while stream[index] != ")":
            token = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def body(group):
        take("{")
        while stream[index] != "}":
            name = take()
            if stream[index] == ":":
                take(":")
                value = []
                while stream[index] != ";":
                    value.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(value)
            elif stream[index] == "(":
                values = arguments()
                if stream[index] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"cannot read the statement {name!r} near token {index}")
        take("}")

    name = take()
    root = Group(name, arguments())
    body(root)
    return root


def numbers(text):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError as error:
        raise LibertyError(f"cannot read the numbers {text[:40]!r}") from error


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        if group.name != "scalar" and template is None:
            raise LibertyError(f"table {group.kind} names the unknown template {group.name}")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                continue
            own = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not own:
                raise LibertyError(f"table {group.kind} has no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(own[0][0]))
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        expected = [len(index) for index in self.indices]
        shape = [len(self.values), len(self.values[0])] if len(expected) == 2 else [len(self.values[0])]
        if len(expected) == 2 and any(len(row) != expected[1] for row in self.values):
            raise LibertyError(f"table {group.kind} has rows of the wrong length")
        if expected and shape != expected:
            raise LibertyError(f"table {group.kind} holds {shape} values for indices of {expected}")

    def at(self, transition, load):
        point = []
        for variable in self.variables:
            if variable in TRANSITION_VARIABLES:
                point.append(transition)
            elif variable in LOAD_VARIABLES:
                point.append(load)
            else:
                raise LibertyError(f"cannot place a point on the axis {variable}")
        if not point:
            return self.values[0][0]
        if len(point) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    span = 0
    while span < len(index) - 2 and x > index[span + 1]:
        span += 1
    x0, x1 = index[span], index[span + 1]
    y0, y1 = values[span], values[span + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def pins_of(group, found):
    for child in group.groups:
        if child.kind == "pin":
            for name in child.arguments:
                found[name] = child
        elif child.kind == "bus":
            pins_of(child, found)
    return found


def read_model(path, cell_name):
    opener = open
    if path.suffix == ".gz":
        import gzip
        opener = gzip.open
    with opener(path, "rt") as file:
        library = parse(file.read())
    templates = {group.name: group for group in library.groups if group.kind.endswith("_template")}
    cells = [group for group in library.groups if group.kind == "cell" and group.name == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells named {cell_name}")
    return templates, pins_of(cells[0], {})


def liberty_arcs(pin, clock, templates):
    """Each check and edge of a pin against a clock: (table, group kind), worst first."""
    arcs = {}
    for timing in (group for group in pin.groups if group.kind == "timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        kind = timing.attributes.get("timing_type", "combinational")
        early = "sdf_cond" in timing.attributes
        check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
        if kind == "rising_edge":
            check = "early" if early else "late"
        if check is None:
            continue
        for table in timing.groups:
            edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                    "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
            if edge is None:
                continue
            arcs.setdefault((check, edge), []).append(Table(table, templates))
    return arcs


def read_flat(path):
    figures = {}
    item = re.compile(r"\{[^}]*\}|\S+")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = [field.strip("{}") for field in item.findall(line)]
        if len(fields) != 6 or fields[2] not in CHECKS or fields[3] not in ("rise", "fall"):
            raise LibertyError(f"{path}:{number}: cannot read {line!r}")
        name, clock, check, edge, value, far = fields
        if value == "none":
            figures[(name, check, edge)] = (None, far)
            continue
        try:
            figures[(name, check, edge)] = (float(value), far)
        except ValueError as error:
            raise LibertyError(f"{path}:{number}: cannot read the figure {value!r}") from error
    return figures


def read_conditions(path):
    """The output load and the cell delay derates of the constraints that the model was written from."""
    text = path.read_text()
    commands = re.sub(r"\\\n", " ", text).splitlines()
    load = None
    derates = {"early": 1.0, "late": 1.0}
    flags = {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-data", "-clock", "-rise", "-fall"}
    for command in commands:
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("set_driving_cell", "set_input_transition"):
            raise LibertyError(f"{path} gives the ports a {words[0][4:]}, which the model must not assume")
        if words[0] == "set_load":
            if len(words) != 3 or words[2] != "[all_outputs]":
                raise LibertyError(f"{path}: cannot read {command.strip()!r}")
            load = float(words[1])
        if words[0] == "set_timing_derate":
            given = [word for word in words[1:] if word in flags]
            rest = [word for word in words[1:] if word not in flags]
            if len(rest) != 1:
                continue
            if {"-data", "-clock", "-rise", "-fall"} & set(given):
                raise LibertyError(f"{path}: cannot apply {command.strip()!r}")
            kinds = {"-cell_delay", "-net_delay", "-cell_check"} & set(given)
            if kinds and "-cell_delay" not in kinds:
                continue
            for when in ("early", "late"):
                if f"-{when}" in given or not {"-early", "-late"} & set(given):
                    derates[when] = float(rest[0])
    if load is None:
        raise LibertyError(f"{path} sets no load on the outputs")
    return load, derates


def compare(corner, liberty, flat, cell, sample, load, derates, share, least):
    print(f"liberty {corner}: reading {liberty}", flush=True)
    templates, pins = read_model(liberty, cell)
    figures = read_flat(flat)
    rows = []
    for name, clock in sample:
        pin = pins.get(name)
        if pin is None:
            rows.append((corner, name, clock, "-", "-", None, None, None, "no pin in the Liberty"))
            continue
        direction = pin.attributes.get("direction")
        arcs = liberty_arcs(pin, clock, templates)
        checks = ("setup", "hold") if direction == "input" else ("late", "early")
        for check in checks:
            for edge in ("rise", "fall"):
                tables = arcs.get((check, edge), [])
                measured, far = figures.get((name, check, edge), (None, None))
                if (name, check, edge) not in figures:
                    rows.append((corner, name, clock, check, edge, None, None, None, "no flat figure"))
                    continue
                if not tables:
                    rows.append((corner, name, clock, check, edge, None, None, measured, "no Liberty arc"))
                    continue
                if measured is None:
                    rows.append((corner, name, clock, check, edge, None, None, None, "no flat path"))
                    continue
                if check in ("late", "early"):
                    capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
                    values = [table.at(0.0, capacitance + load) for table in tables]
                    raw = max(values) if check == "late" else min(values)
                    used = raw * derates[check]
                else:
                    raw = max(table.at(0.0, 0.0) for table in tables)
                    used = raw
                limit = max(share * abs(measured), least)
                verdict = "ok" if abs(used - measured) <= limit else f"off by more than {limit:.1f} ps"
                rows.append((corner, name, clock, check, edge, raw, used, measured, verdict))
    return rows


def show(value):
    return f"{'-':>9}" if value is None else f"{value:9.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="corner, its Liberty model and the flat figures measured at it")
    parser.add_argument("--cell", required=True, help="cell of the model")
    parser.add_argument("--sdc", required=True, type=Path, help="constraints that the model was written from")
    parser.add_argument("--sample", nargs="+", required=True, help="PORT:CLOCK")
    parser.add_argument("--share", type=float, default=0.02, help="tolerance as a share of the flat figure")
    parser.add_argument("--least", type=float, default=5.0, help="least tolerance, ps")
    parser.add_argument("--report", type=Path, help="table written here as well")
    arguments = parser.parse_args()

    sample = []
    for entry in arguments.sample:
        name, _, clock = entry.rpartition(":")
        if not name or not clock:
            parser.error(f"cannot read the sample {entry!r}")
        sample.append((name, clock))

    try:
        load, derates = read_conditions(arguments.sdc)
        print(f"liberty: output load {load} fF, clock-to-output derated by {derates['early']} early and "
              f"{derates['late']} late, as {arguments.sdc} gives them", flush=True)
        rows = []
        for corner, liberty, flat in arguments.corner:
            rows += compare(corner, Path(liberty), Path(flat), arguments.cell, sample, load, derates,
                            arguments.share, arguments.least)
    except (LibertyError, OSError) as error:
        print(f"liberty: {error}")
        print("check-liberty: FAIL")
        return 1

    header = f"{'corner':6} {'port':18} {'clock':10} {'check':6} {'edge':4} {'liberty':>9} {'as timed':>9} " \
             f"{'flat':>9} {'diff':>8}  verdict"
    lines = [header, "-" * len(header)]
    for corner, name, clock, check, edge, raw, used, measured, verdict in rows:
        difference = "-" if used is None or measured is None else f"{used - measured:8.2f}"
        lines.append(f"{corner:6} {name:18} {clock:10} {check:6} {edge:4} {show(raw)} {show(used)} "
                     f"{show(measured)} {difference:>8}  {verdict}")
    failed = [row for row in rows if row[-1] != "ok"]
    worst = max((abs(row[6] - row[7]) for row in rows if row[6] is not None and row[7] is not None), default=None)
    lines.append("")
    lines.append(f"check-liberty: {len(rows) - len(failed)} of {len(rows)} arcs within {arguments.share:.0%} or "
                 f"{arguments.least:g} ps of flat timing"
                 + (f", largest difference {worst:.2f} ps" if worst is not None else ""))
    lines.append(f"check-liberty: {'PASS' if rows and not failed else 'FAIL'}")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        arguments.report.write_text(text + "\n")
    return 0 if rows and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
