#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_list.py  List of a level's spare cells from its DEF
# ----------------------------------------------------------------------------
"""Usage: spares_list.py --def DEF --lef LEF... --out TSV [--used TSV [--used-out TSV]]

Writes each spare cell (instance spare_*) of the DEF with its island,
master, placement origin in um and DEF orientation, and prints the count
of islands and cells and the largest Manhattan distance from a standard
cell's centre to the nearest island's centre. The cells that a metal
change took (--used, columns cell, master, island and use) are left out
of the list and written to a list of their own, by default beside it."""

import argparse
import os
import re
import sys

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_CLASS = re.compile(r"^\s*CLASS\s+([A-Z ]+?)\s*;")
LEF_SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
DEF_UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DEF_COUNT = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
DEF_NAME = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CELLS = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
SKIPPED = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
DEF_PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"fail spares: {message}")
    sys.exit(1)


def read_masters(lefs):
    masters = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        macro = None
        with open(lef) as handle:
            for line in handle:
                found = LEF_MACRO.match(line)
                if found:
                    macro = found.group(1)
                    masters[macro] = {"class": None, "size": None}
                    continue
                if macro is None:
                    continue
                found = LEF_CLASS.match(line)
                if found and masters[macro]["class"] is None:
                    masters[macro]["class"] = found.group(1)
                found = LEF_SIZE.match(line)
                if found:
                    masters[macro]["size"] = (float(found.group(1)), float(found.group(2)))
    return masters


# A component's statement runs over lines up to its semicolon.
def read_components(path):
    units = None
    declared = None
    components = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = DEF_UNITS.match(line)
                if found:
                    units = int(found.group(1))
                continue
            if declared is None:
                found = DEF_COUNT.match(line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            name = DEF_NAME.match(statement)
            placed = DEF_PLACED.search(statement)
            if not name:
                fail(f"{path}: component not understood: {statement.strip()}")
            components.append((name.group(1), name.group(2),
                               placed and (int(placed.group(2)), int(placed.group(3)), placed.group(4))))
            statement = ""
    if units is None or declared is None:
        fail(f"no UNITS or COMPONENTS section in {path}")
    if declared != len(components):
        fail(f"{path} declares {declared} components, {len(components)} read")
    return units, components


def island_of(name):
    return "_".join(name.split("_")[:-2])


def read_used(path):
    if not os.path.isfile(path):
        fail(f"no list of used spare cells {path}")
    used = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["cell", "master", "island", "use"]:
            fail(f"{path} has no header cell, master, island, use")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                fail(f"{path} line {number} not understood: {line.strip()}")
            cell, master, island, use = fields
            if cell in used:
                fail(f"{path} lists {cell} twice")
            used[cell] = (master, island, use)
    return used


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used")
    parser.add_argument("--used-out")
    options = parser.parse_args()
    used = read_used(options.used) if options.used else {}
    used_out = options.used_out or os.path.splitext(options.out)[0] + "_used.tsv"

    masters = read_masters(options.lef)
    units, components = read_components(options.def_path)

    spares = []
    taken = []
    points = []
    boxes = {}
    for name, master, place in components:
        if master not in masters:
            fail(f"master {master} of {name} is in no LEF")
        kind = masters[master]["class"] or ""
        if kind.startswith(("BLOCK", "ENDCAP")) or kind in SKIPPED or name.startswith(("PHY_", "TAP_")):
            continue
        if kind not in CELLS:
            fail(f"master {master} of {name} has class {kind}")
        if place is None:
            fail(f"{name} is not placed")
        x, y, orient = place
        width, height = masters[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x1, y1 = x / units, y / units
        x2, y2 = x1 + width, y1 + height
        if name.startswith("spare_") and name in used:
            master_listed, island_listed, use = used[name]
            if master_listed != master:
                fail(f"{name} is a {master}, the used list has {master_listed}")
            if island_listed not in (island_of(name), island_of(name)[len("spare_"):]):
                fail(f"{name} stands in island {island_of(name)}, the used list has {island_listed}")
            taken.append((island_of(name), name, master, x1, y1, orient, use))
        elif name.startswith("spare_"):
            spares.append((island_of(name), name, master, x1, y1, orient))
        if name.startswith("spare_"):
            box = boxes.get(island_of(name), (x1, y1, x2, y2))
            boxes[island_of(name)] = (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
        else:
            points.append(((x1 + x2) / 2, (y1 + y2) / 2))
    if not spares:
        fail(f"no spare cells in {options.def_path}")
    missing = sorted(set(used) - {row[1] for row in taken})
    if missing:
        fail(f"used spare cells not among the spare cells of {options.def_path}: {' '.join(missing)}")

    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    worst = max(min(abs(px - cx) + abs(py - cy) for cx, cy in centres) for px, py in points)

    with open(options.out, "w") as out:
        out.write(f"# {os.path.basename(options.out)}  Spare cells, generated by flow/spares_list.py "
                  f"from {options.def_path}\n")
        out.write("# Placement origin in um and DEF orientation. Inputs are tied to the island's "
                  "tie cell, outputs are open.\n")
        out.write("island\tname\tmaster\tx_um\ty_um\torient\n")
        digits = len(str(units)) - 1
        for island, name, master, x, y, orient in sorted(spares):
            out.write(f"{island}\t{name}\t{master}\t{x:.{digits}f}\t{y:.{digits}f}\t{orient}\n")

    if options.used:
        with open(used_out, "w") as out:
            out.write(f"# {os.path.basename(used_out)}  Spare cells used by a metal change, generated by "
                      f"flow/spares_list.py from {options.def_path} and {options.used}\n")
            out.write("# Placement origin in um and DEF orientation. These cells are no longer free.\n")
            out.write("island\tname\tmaster\tx_um\ty_um\torient\tuse\n")
            for island, name, master, x, y, orient, use in sorted(taken):
                out.write(f"{island}\t{name}\t{master}\t{x:.{digits}f}\t{y:.{digits}f}\t{orient}\t{use}\n")

    print(f"figure spares islands {len(boxes)}")
    print(f"figure spares cells {len(spares)}")
    if options.used:
        print(f"figure spares used {len(taken)}")
    print(f"figure spares distance {worst:.1f}")


if __name__ == "__main__":
    main()
