#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_hold_cells.py  Hold repair cells and the scan inputs they serve
# ----------------------------------------------------------------------------
"""Usage: report_hold_cells.py --lef LEF... --def DEF...

Counts the cells that hold repair placed (instances named hold*, and
eco_hold* after an ECO) in each DEF, and those among them whose output
reaches only scan inputs (SI), through other repair cells and buffers,
with their area. Prints one line a DEF."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB|INV)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"fail hold_cells: {message}")
    sys.exit(1)


def read_areas(lefs):
    areas = {}
    for lef in lefs:
        try:
            handle = open(lef)
        except OSError as error:
            fail(f"cannot read {lef}: {error}")
        macro = None
        with handle:
            for line in handle:
                found = LEF_MACRO.match(line)
                if found:
                    macro = found.group(1)
                    continue
                found = LEF_SIZE.match(line)
                if found and macro is not None:
                    areas[macro] = float(found.group(1)) * float(found.group(2))
                    macro = None
    return areas


def read_def(path):
    masters = {}
    nets = []
    section = None
    current = None
    wiring = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END"):
                if current is not None:
                    nets.append(current)
                    current = None
                section = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    masters[found.group(1)] = found.group(2)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if current is not None:
                        nets.append(current)
                    current = []
                    wiring = False
                # Wiring coordinates follow the first '+' of a net.
                if current is not None and not wiring:
                    head = line.split("+", 1)[0]
                    current.extend(CONNECTION.findall(head))
                    wiring = "+" in line
                if line.rstrip().endswith(";") and current is not None:
                    nets.append(current)
                    current = None
    if not masters or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def count(path, areas):
    masters, nets = read_def(path)
    loads_of = {}
    for connections in nets:
        drivers = [inst for inst, pin in connections if inst != "PIN" and pin in OUTPUT_PINS]
        loads = [(inst, pin) for inst, pin in connections if inst == "PIN" or pin not in OUTPUT_PINS]
        for inst in drivers:
            loads_of[inst] = loads
    hold = sorted(name for name in masters if name.startswith(("hold", "eco_hold")))

    memo = {}

    def scan_only(inst, seen):
        if inst in memo:
            return memo[inst]
        if inst in seen:
            return True
        seen.add(inst)
        loads = loads_of.get(inst, [])
        result = bool(loads)
        for load, pin in loads:
            if load == "PIN":
                result = False
            elif pin == "SI":
                continue
            elif REPEATER.match(masters.get(load, "")) and not masters[load].startswith("INV"):
                result = result and scan_only(load, seen)
            else:
                result = False
            if not result:
                break
        memo[inst] = result
        return result

    scan = [name for name in hold if scan_only(name, set())]
    for name in hold:
        if masters[name] not in areas:
            fail(f"{path}: no LEF size for {masters[name]}")
    hold_area = sum(areas[masters[name]] for name in hold)
    scan_area = sum(areas[masters[name]] for name in scan)
    return len(hold), hold_area, len(scan), scan_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True)
    args = parser.parse_args()
    areas = read_areas(args.lef)
    print(f"{'def':<48} {'hold':>7} {'um2':>8} {'scan_only':>9} {'um2':>8}")
    for path in args.defs:
        hold, hold_area, scan, scan_area = count(path, areas)
        print(f"{path:<48} {hold:>7} {hold_area:>8.1f} {scan:>9} {scan_area:>8.1f}")


if __name__ == "__main__":
    main()
