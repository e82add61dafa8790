#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_def_pins.py  Outline and pin geometry of two DEFs compared
# ----------------------------------------------------------------------------
"""Usage: compare_def_pins.py BASE.def OTHER.def

Passes only if the die outline and every pin (name, layer shapes, place and
orientation of each port) are identical. Placement status is not compared.
Coordinates are compared in microns, so the DEFs may differ in units."""

import re
import sys
from fractions import Fraction

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SHAPE = re.compile(r"\+\s*(LAYER|POLYGON)\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)")


def read_def(path):
    units = None
    outline = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    outline = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                pins[name] = parse_pin(text)
    if units is None or outline is None or not pins:
        sys.exit(f"error: {path} lacks UNITS, DIEAREA or PINS")
    scale = Fraction(1, units)
    outline = [(x * scale, y * scale) for x, y in outline]
    pins = {name: [(shapes_um(shapes, scale), (x * scale, y * scale, orient) if x is not None else None)
                   for shapes, (x, y, orient) in ports]
            for name, ports in pins.items()}
    return outline, pins


def parse_pin(text):
    """Ports of one pin: each a list of shapes and a placement."""
    parts = re.split(r"\+\s*PORT\b", text)
    if len(parts) == 1:
        parts = [parts[0], parts[0]]
    ports = []
    for part in parts[1:]:
        shapes = [(kind, layer, tuple((int(x), int(y)) for x, y in POINT.findall(points)))
                  for kind, layer, _, points in SHAPE.findall(part)]
        placed = PLACEMENT.search(part)
        ports.append((sorted(shapes), (int(placed.group(1)), int(placed.group(2)), placed.group(3))
                      if placed else (None, None, None)))
    return ports


def shapes_um(shapes, scale):
    return [(kind, layer, tuple((x * scale, y * scale) for x, y in points)) for kind, layer, points in shapes]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base_outline, base_pins = read_def(sys.argv[1])
    other_outline, other_pins = read_def(sys.argv[2])
    faults = []
    if base_outline != other_outline:
        faults.append(f"outline {[(float(x), float(y)) for x, y in base_outline]} against "
                      f"{[(float(x), float(y)) for x, y in other_outline]} um")
    for name in sorted(set(base_pins) - set(other_pins)):
        faults.append(f"pin {name} is missing from the second DEF")
    for name in sorted(set(other_pins) - set(base_pins)):
        faults.append(f"pin {name} is new in the second DEF")
    for name in sorted(set(base_pins) & set(other_pins)):
        if base_pins[name] != other_pins[name]:
            base_place = [port[1] for port in base_pins[name]]
            other_place = [port[1] for port in other_pins[name]]
            if base_place != other_place:
                faults.append(f"pin {name} placed at "
                              f"{[(float(p[0]), float(p[1]), p[2]) if p else None for p in base_place]} against "
                              f"{[(float(p[0]), float(p[1]), p[2]) if p else None for p in other_place]} um")
            else:
                faults.append(f"pin {name} has other shapes")

    print(f"figure def_pins pins {len(base_pins)} and {len(other_pins)}, "
          f"outline {float(base_outline[-1][0])} x {float(base_outline[-1][1])} um")
    for fault in faults[:20]:
        print(f"miss def_pins {fault}")
    if faults:
        print(f"fail def_pins: {len(faults)} differences between {sys.argv[1]} and {sys.argv[2]}")
        sys.exit(1)
    print(f"pass def_pins: outline and all {len(base_pins)} pins identical")


if __name__ == "__main__":
    main()
