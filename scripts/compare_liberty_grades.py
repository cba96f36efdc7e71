#!/usr/bin/env python3
"""Liberty of a speed grade against its reference"""

import argparse
import sys
from collections import Counter
from pathlib import Path

from compare_liberty import LibertyError, Table, interpolate, read_model

CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")


def arcs_of(pins, templates):
    """Every table of every timing group, and the capacitances, by (pin, related pin, kind)."""
    arcs = {}
    for name, pin in pins.items():
        for attribute in CAPACITANCES:
            if attribute in pin.attributes:
                arcs[(name, "", attribute)] = float(pin.attributes[attribute])
        seen = Counter()
        for timing in (group for group in pin.groups if group.kind == "timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            if "sdf_cond" in timing.attributes:
                kind += " early"
            seen[(related, kind)] += 1
            if seen[(related, kind)] > 1:
                kind += f" #{seen[(related, kind)]}"
            for table in timing.groups:
                arcs[(name, related, f"{kind} {table.kind}")] = Table(table, templates)
    return arcs


def flat(values):
    return [value for row in values for value in row]


def resample(table, axes):
    """Values of a table at the index points of another."""
    if table.indices == axes:
        return flat(table.values)
    if len(axes) == 1:
        row = table.values[0] if len(table.values) == 1 else [row[0] for row in table.values]
        return [interpolate(table.indices[0], row, x) for x in axes[0]]
    return [interpolate(table.indices[0], [interpolate(table.indices[1], row, y) for row in table.values], x)
            for x in axes[0] for y in axes[1]]


def differences(reference, grade):
    if not isinstance(reference, Table):
        return [grade - reference]
    if reference.variables != grade.variables:
        return None
    return [after - before for before, after in zip(flat(reference.values), resample(grade, reference.indices))]


def read(corner, path, cell):
    print(f"liberty grades {corner}: reading {path}", flush=True)
    try:
        return read_model(path, cell)
    except (IndexError, ValueError) as error:
        raise LibertyError(f"cannot read {path}, it ends inside a group or holds a bad value") from error


def compare_corner(corner, reference_path, grade_path, cell):
    reference_templates, reference_pins = read(corner, reference_path, cell)
    grade_templates, grade_pins = read(corner, grade_path, cell)
    if set(reference_pins) != set(grade_pins):
        only = sorted(set(reference_pins) ^ set(grade_pins))
        raise LibertyError(f"{corner}: the pins differ, {len(only)} in one file only: {' '.join(only[:10])}")
    reference_arcs = arcs_of(reference_pins, reference_templates)
    grade_arcs = arcs_of(grade_pins, grade_templates)

    # Sum up differences by arc kind
    summary = {}
    lonely = []
    for key, reference in reference_arcs.items():
        name, related, kind = key
        if key not in grade_arcs:
            lonely.append(f"{corner} only in the reference: {name} {related} {kind}")
            continue
        points = differences(reference, grade_arcs[key])
        if points is None:
            lonely.append(f"{corner} tables on other axes: {name} {related} {kind}")
            continue
        entry = summary.setdefault(kind, {"arcs": 0, "points": 0, "sum": 0.0, "largest": 0.0, "pin": "-"})
        entry["arcs"] += 1
        entry["points"] += len(points)
        entry["sum"] += sum(points)
        largest = max(points, key=abs)
        if abs(largest) > abs(entry["largest"]):
            entry["largest"], entry["pin"] = largest, name
    for name, related, kind in grade_arcs.keys() - reference_arcs.keys():
        lonely.append(f"{corner} only in the grade: {name} {related} {kind}")
    print(f"liberty grades {corner}: {len(reference_pins)} pins, {len(reference_arcs)} arcs in the reference, "
          f"{len(grade_arcs)} in the grade", flush=True)
    return summary, sorted(lonely)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference's views")
    parser.add_argument("grade", type=Path, help="folder of the grade's views")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.report.unlink(missing_ok=True)

    # Compare each corner
    lines = [f"Liberty of {arguments.cell}: {arguments.grade} against {arguments.reference}",
             "Differences are grade minus reference over every table point, in ps (capacitances in fF).",
             "Tables on other indices are interpolated at the reference's points.",
             "",
             f"{'corner':6}  {'arc kind':40} {'arcs':>6} {'largest':>9}  {'pin':24} {'mean':>8}"]
    lonely = []
    try:
        for corner in arguments.corners:
            name = f"{arguments.cell}_{corner}.lib"
            summary, missing = compare_corner(corner, arguments.reference / name, arguments.grade / name,
                                              arguments.cell)
            for kind in sorted(summary):
                entry = summary[kind]
                lines.append(f"{corner:6}  {kind:40} {entry['arcs']:6} {entry['largest']:9.2f}  {entry['pin']:24} "
                             f"{entry['sum'] / entry['points']:8.2f}")
            lonely += missing
    except (LibertyError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"liberty grades: {error}")
        print("compare-liberty-grades: FAIL, the comparison could not run")
        return 1

    # Write the table
    lines += ["", f"Arcs in one file only or on other table axes: {len(lonely)}"]
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines + lonely) + "\n")
    print("\n".join(lines + lonely[:20]))
    if len(lonely) > 20:
        print(f"and {len(lonely) - 20} more")
    print(f"compare-liberty-grades: table written to {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
