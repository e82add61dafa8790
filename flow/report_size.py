#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_size.py  Instance counts of both levels by stage
# ----------------------------------------------------------------------------
"""Usage: report_size.py --out DIR --block DIR --top DIR --lef LEF... [--used TSV]

Counts the instances of the synthesized netlist and of the placed and
routed DEFs of the slice (--block) and the top, by the LEF class of their
masters. Standard cells leave out fill and decaps (CORE SPACER), taps
(CORE WELLTAP, ENDCAP) and spare cells (instances spare_*). SRAMs and
slices are counted apart. The whole block is the slice times its copies
in the top, plus the top. The spare cells that a metal change took
(--used, the change's list with a column cell) are counted apart from the
free ones in the top's routed DEF, the only one that holds the change."""

import argparse
import os
import re
import sys

STAGES = (
    ("synth", "synth/{level}.v"),
    ("place", "place/place.def"),
    ("final", "final/final.def"),
)
COLUMNS = ("std_cells", "spares", "fill", "taps", "srams", "slices")
USED_COLUMNS = ("std_cells", "spares", "used_spares", "fill", "taps", "srams", "slices")

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_CLASS = re.compile(r"^\s*CLASS\s+([A-Z ]+?)\s*;")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
DEF_COUNT = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"fail size: {message}")
    sys.exit(1)


def read_classes(lefs):
    classes = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        macro = None
        with open(lef) as handle:
            for line in handle:
                found = LEF_MACRO.match(line)
                if found:
                    macro = found.group(1)
                    continue
                found = LEF_CLASS.match(line)
                if found and macro is not None:
                    classes[macro] = found.group(1)
                    macro = None
    return classes


# ----------------------------------------------------------------------------
# Masters of each database
# ----------------------------------------------------------------------------

def verilog_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            found = VERILOG_INSTANCE.match(line)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                masters.append((found.group(2), found.group(1)))
    return masters


# The declared count must match the components read, so that a line the
# pattern misses can't shrink a figure.
def def_masters(path):
    declared = None
    masters = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = DEF_COUNT.match(line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = DEF_COMPONENT.match(line)
            if found:
                masters.append((found.group(1), found.group(2)))
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if declared != len(masters):
        fail(f"{path} declares {declared} components, {len(masters)} read")
    return masters


def read_used(path):
    if not os.path.isfile(path):
        fail(f"no list of used spare cells {path}")
    cells = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "cell" not in header:
            fail(f"{path} has no column cell")
        column = header.index("cell")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[column].startswith("spare_"):
                fail(f"{path} line {number} not understood: {line.strip()}")
            cells.add(fields[column])
    return cells


def classify(masters, classes, sram, block, where, columns=COLUMNS, used=frozenset()):
    counts = dict.fromkeys(columns, 0)
    for name, master in masters:
        kind = classes.get(master)
        if kind is None:
            fail(f"master {master} of {where} is in no LEF")
        if master == sram:
            counts["srams"] += 1
        elif master == block:
            counts["slices"] += 1
        elif kind == "CORE SPACER":
            counts["fill"] += 1
        elif kind in ("CORE WELLTAP", "ENDCAP") or kind.startswith("ENDCAP "):
            counts["taps"] += 1
        elif (kind == "CORE" or kind.startswith("CORE TIE")) and name in used:
            counts["used_spares"] += 1
        elif (kind == "CORE" or kind.startswith("CORE TIE")) and name.startswith("spare_"):
            counts["spares"] += 1
        elif kind == "CORE" or kind.startswith("CORE TIE"):
            counts["std_cells"] += 1
        else:
            fail(f"master {master} of {where} has class {kind}")
    return counts


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-place", help="placed DEF of a top laid out by ECO, for place/place.def")
    parser.add_argument("--used", help="spare cells used by a metal change of the top")
    options = parser.parse_args()
    used = read_used(options.used) if options.used else set()
    columns = USED_COLUMNS if options.used else COLUMNS

    classes = read_classes(options.lef)
    block = os.path.basename(os.path.normpath(options.block))
    top = os.path.basename(os.path.normpath(options.top))
    if classes.get(block) != "BLOCK":
        fail(f"no BLOCK view of {block} among the LEFs")

    counts = {}
    for level, folder in ((block, options.block), (top, options.top)):
        for stage, pattern in STAGES:
            path = os.path.join(folder, pattern.format(level=level))
            if level == top and stage == "place" and options.top_place:
                path = options.top_place
            if not os.path.isfile(path):
                fail(f"no {stage} database {path}")
            masters = verilog_masters(path) if path.endswith(".v") else def_masters(path)
            changed = level == top and stage == "final"
            counts[level, stage] = classify(masters, classes, options.sram, block, path, columns,
                                            used if changed else frozenset())
            absent = sorted(used - {name for name, _ in masters}) if changed else []
            if absent:
                fail(f"used spare cells not in {path}: {' '.join(absent)}")
            if counts[level, stage]["std_cells"] == 0:
                fail(f"no standard cells in {path}")

    # The slice's copies are those that the top holds at each stage
    for stage, _ in STAGES:
        copies = counts[top, stage]["slices"]
        if copies == 0:
            fail(f"no {block} in the {stage} database of {top}")
        whole = {column: copies * counts[block, stage][column] + counts[top, stage][column]
                 for column in columns}
        whole["slices"] = copies
        counts["block", stage] = whole

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "size.rpt"), "w") as report:
        report.write("Instances by LEF class of the master. Standard cells leave out fill,\n"
                     "decaps, taps and spare cells. The block row is the slice times the\n"
                     "slices in the top, plus the top.\n")
        if options.used:
            report.write("Spare cells used by the metal change are counted apart from the free\n"
                         f"ones in the top's routed DEF (list {options.used}).\n")
        report.write("\n")
        width = max(10, max(len(column) for column in columns))
        report.write(f"{'level':<10} {'stage':<6}" + "".join(f" {column:>{width}}" for column in columns)
                     + "\n")
        for level in (block, top, "block"):
            for stage, _ in STAGES:
                row = counts[level, stage]
                report.write(f"{level:<10} {stage:<6}" + "".join(f" {row[column]:>{width}}" for column in columns)
                             + "\n")
                used_text = f" used_spares {row['used_spares']}" if options.used else ""
                print(f"figure size {level} {stage} std_cells {row['std_cells']} spares {row['spares']}{used_text}"
                      f" srams {row['srams']} fill {row['fill']} taps {row['taps']}")


if __name__ == "__main__":
    main()
