#!/usr/bin/env python3
"""Drop-in check of an abstract"""

import argparse
import sys
from pathlib import Path


class LefError(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.shapes = []


def numbers(words, path, number):
    try:
        return tuple(float(word) for word in words)
    except ValueError as error:
        raise LefError(f"{path}:{number}: cannot read the numbers {' '.join(words)!r}") from error


def read_macro(path, macro):
    size = None
    pins = {}
    state = "outside"
    pin_name = layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ;").split()
        if not words:
            continue
        key = words[0]
        closed = words[-1] == ";"
        if state == "outside":
            if words == ["MACRO", macro]:
                state = "macro"
        elif state == "macro":
            if key == "SIZE":
                if len(words) != 5 or words[2] != "BY" or not closed:
                    raise LefError(f"{path}:{number}: cannot read {line.strip()!r}")
                size = numbers([words[1], words[3]], path, number)
            elif key == "PIN" and len(words) == 2:
                pin_name = words[1]
                if pin_name in pins:
                    raise LefError(f"{path}:{number}: pin {pin_name} is given twice")
                pins[pin_name] = Pin()
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif words == ["END", macro]:
                state = "done"
                break
            elif not closed:
                raise LefError(f"{path}:{number}: cannot read {line.strip()!r}")
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
        elif state == "pin":
            if key == "PORT":
                state = "port"
                layer = None
            elif words == ["END", pin_name]:
                state = "macro"
            elif key in ("DIRECTION", "USE") and closed:
                setattr(pins[pin_name], key.lower(), words[1])
            elif not closed:
                raise LefError(f"{path}:{number}: cannot read {line.strip()!r} in pin {pin_name}")
        elif state == "port":
            if words == ["END"]:
                state = "pin"
            elif key == "LAYER" and closed:
                layer = words[1]
            elif key == "RECT" and len(words) == 6 and closed and layer:
                pins[pin_name].shapes.append((layer, numbers(words[1:5], path, number)))
            elif key != "CLASS":
                raise LefError(f"{path}:{number}: cannot compare {line.strip()!r} in pin {pin_name}")
    if state != "done":
        raise LefError(f"{path} holds no complete macro {macro}")
    if size is None or not pins:
        raise LefError(f"{path}: macro {macro} has no SIZE or no pins")
    return size, pins


def close(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def show(shape):
    layer, rect = shape
    return f"{layer} ({' '.join(f'{value:g}' for value in rect)})"


def compare_pin(name, reference, grade, tolerance):
    differences = []
    for key in ("direction", "use"):
        if getattr(reference, key) != getattr(grade, key):
            differences.append(f"pin {name}: {key.upper()} {getattr(reference, key)} became {getattr(grade, key)}")
    unmatched = list(grade.shapes)
    missing = []
    for shape in reference.shapes:
        match = next((other for other in unmatched if other[0] == shape[0] and close(other[1], shape[1], tolerance)),
                     None)
        if match is None:
            missing.append(shape)
        else:
            unmatched.remove(match)
    for shape in missing:
        differences.append(f"pin {name}: reference shape {show(shape)} has no match in the checked abstract")
    for shape in unmatched:
        differences.append(f"pin {name}: grade shape {show(shape)} has no match in the reference")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="abstract of the reference release")
    parser.add_argument("grade", type=Path, help="abstract that must be a drop-in for it")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    parser.add_argument("--show", type=int, default=20, help="differences listed")
    arguments = parser.parse_args()

    # Read both abstracts
    try:
        print(f"dropin: reading {arguments.reference}", flush=True)
        reference_size, reference_pins = read_macro(arguments.reference, arguments.macro)
        print(f"dropin: reading {arguments.grade}", flush=True)
        grade_size, grade_pins = read_macro(arguments.grade, arguments.macro)
    except (LefError, OSError) as error:
        print(f"dropin: {error}")
        print("check-dropin: FAIL, the check could not run")
        return 1

    # Compare size and pin set
    tolerance = arguments.tolerance + 1e-9
    differences = []
    if not close(reference_size, grade_size, tolerance):
        differences.append(f"SIZE {reference_size[0]:g} x {reference_size[1]:g} became "
                           f"{grade_size[0]:g} x {grade_size[1]:g}")
    for name in sorted(set(reference_pins) - set(grade_pins)):
        differences.append(f"pin {name}: missing in the checked abstract")
    for name in sorted(set(grade_pins) - set(reference_pins)):
        differences.append(f"pin {name}: not in the reference")

    # Compare shapes of every common pin
    common = [name for name in reference_pins if name in grade_pins]
    shapes = 0
    for name in common:
        shapes += len(reference_pins[name].shapes)
        differences += compare_pin(name, reference_pins[name], grade_pins[name], tolerance)

    print(f"dropin: size {reference_size[0]:g} x {reference_size[1]:g} um in the reference, "
          f"{grade_size[0]:g} x {grade_size[1]:g} um in the checked abstract")
    print(f"dropin: {len(common)} pins compared ({shapes} shapes, tolerance {arguments.tolerance:g} um), "
          f"{len(differences)} differences")
    for line in differences[:arguments.show]:
        print(f"dropin:   {line}")
    if len(differences) > arguments.show:
        print(f"dropin:   and {len(differences) - arguments.show} more")
    print(f"check-dropin: {'FAIL' if differences else 'PASS'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
