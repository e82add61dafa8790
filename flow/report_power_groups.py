#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_power_groups.py  Workload power of a level by cell group
# ----------------------------------------------------------------------------
"""Usage: report_power_groups.py --signoff RUNS --config CONFIGS [--out DIR] LEVEL...

Reads the power run of each level in RUNS/LEVEL (power/instances.tsv and
report.json) and its sign-off configuration CONFIGS/LEVEL.toml, and prints
the level's power by group, with leakage and the macros' fixed power in
columns of their own and the energy over the workload window.

The sign-off power adds a fixed power to each macro that is in no column of
instances.tsv: power.macro_mw where the configuration gives one, and for a
hardened slice the power of the slice's own run. The SRAMs' part is taken
from the configuration, the slices' part is what remains of the run's
power_mw, and that must equal the slices' own runs."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COLUMNS = ["internal", "switching", "leakage", "fixed"]

GROUPS = ["clock tree", "registers", "hold cells", "combinational", "SRAMs", "slices", "fill and taps"]

# Clock tree parts, first match on the instance name wins. The delay parts
# are cells that only wait: the spine delays, the record-input branch's
# delays and tuned cell, and the delays in front of each slice pin.
CLOCK_PARTS = [
    ("spine delay",       re.compile(r"^clk_spine_delay")),
    ("port branch delay", re.compile(r"^clk_port_(delay|fine)")),
    ("port branch",       re.compile(r"^clk_port_")),
    ("slice pin delay",   re.compile(r"_clock_delay")),
    ("trunk",             re.compile(r"^clk_trunk")),
    ("tree builder",      re.compile(r"^(clkbuf|clkload)")),
]
DELAY_PARTS = ["spine delay", "port branch delay", "slice pin delay"]

CLOCK_GATE = re.compile(r"^ICG")
REGISTER   = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
HOLD       = re.compile(r"^(hold|eco_hold|port_hold)")
SRAM       = re.compile(r"^fakeram")
SLICE      = re.compile(r"^fse_slice")
PHYSICAL   = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# The run's figures are rounded to a few digits at most
MATCH = 1e-4


def classify(instance, cell):
    """Group and clock tree part of one instance."""
    if SRAM.match(cell):
        return "SRAMs", None
    if SLICE.match(cell):
        return "slices", None
    if PHYSICAL.match(cell):
        return "fill and taps", None
    if CLOCK_GATE.match(cell):
        return "clock tree", "clock gates"
    for part, pattern in CLOCK_PARTS:
        if pattern.search(instance):
            return "clock tree", part
    if REGISTER.match(cell):
        return "registers", None
    if HOLD.match(instance):
        return "hold cells", None
    return "combinational", None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0.0:
        raise ValueError(f"{where}: '{text}' is not a power")
    return value


def new_sums():
    return {"count": 0, **{column: 0.0 for column in COLUMNS}}


def add(sums, values):
    sums["count"] += 1
    for column in COLUMNS:
        sums[column] += values[column]


def total(sums):
    return sum(sums[column] for column in COLUMNS)


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

def read_config(path, seen=None):
    """The configuration with its included files, as one list of tables."""
    seen = seen or set()
    if path in seen:
        raise ValueError(f"{path} includes itself")
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    tables = [config]
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        tables += read_config(name, seen)
    return tables


def fixed_power(config_path, signoff_dir):
    """Fixed power of one instance of each macro master in mW, and the
    hardened blocks' own runs as (power in mW, report, verdict)."""
    tables = read_config(config_path)
    names = {}
    for table in tables:
        names.update(table.get("vars", {}))
    fixed = {}
    for table in tables:
        fixed.update(table.get("power", {}).get("macro_mw", {}))
    blocks = {}
    for table in tables:
        for macro in table.get("macro", []):
            name = macro["name"]
            if name in fixed or not SLICE.match(name):
                continue
            report = macro.get("report", os.path.join(signoff_dir, name, "report.json"))
            report = re.sub(r"\$(\w+)", lambda found: names[found.group(1)], report)
            with open(report) as handle:
                own = json.load(handle)
            power = own.get("figures", {}).get("power_mw")
            if not isinstance(power, (int, float)):
                raise ValueError(f"{report}: no figure power_mw")
            blocks[name] = (power, report, own.get("verdict"))
    return fixed, blocks


# ----------------------------------------------------------------------------
# Power run
# ----------------------------------------------------------------------------

def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise ValueError(f"{path}: the power check did not pass (status {status})")
    for name in ("power_mw", "workload_ns", "internal_power_mw", "switching_power_mw",
                 "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f"{path}: no figure {name}")
    return figures


def read_instances(path, fixed):
    groups = {name: new_sums() for name in GROUPS}
    parts = {}
    everything = new_sums()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}:1: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(handle, start=2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{where}: {len(fields)} fields, {len(HEADER)} wanted")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise ValueError(f"{where}: no instance or cell name")
            internal, switching, leakage, row_total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - row_total) > MATCH * max(row_total, 1e-9):
                raise ValueError(f"{where}: total {row_total} is not the sum of its parts")
            values = {"internal": internal, "switching": switching, "leakage": leakage,
                      "fixed": fixed.get(cell, 0.0) * 1e-3}
            group, part = classify(instance, cell)
            add(groups[group], values)
            add(everything, values)
            if part is not None:
                add(parts.setdefault(part, new_sums()), values)
    if everything["count"] == 0:
        raise ValueError(f"{path}: no instances")
    return groups, parts, everything


def reconcile(groups, everything, figures, blocks):
    """The instances' sums against the run's own figures. What the run adds
    for hardened blocks is the rest of power_mw, and goes to the slices'
    fixed column. Returns a fault to report once the table is printed."""
    pairs = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw")]
    for column, figure in pairs:
        mw = everything[column] * 1e3
        if abs(mw - figures[figure]) > MATCH * max(figures[figure], 1.0):
            raise ValueError(f"{column} adds up to {mw:.4f} mW, the run gave {figure} = {figures[figure]:.4f}")

    rest_mw = figures["power_mw"] - total(everything) * 1e3
    if abs(rest_mw) <= MATCH * figures["power_mw"]:
        rest_mw = 0.0
    slices = groups["slices"]
    if slices["count"] == 0:
        if rest_mw != 0.0:
            raise ValueError(f"the groups add up to {total(everything) * 1e3:.4f} mW, "
                             f"the run gave power_mw = {figures['power_mw']:.4f}")
        return None
    slices["fixed"] += rest_mw * 1e-3
    everything["fixed"] += rest_mw * 1e-3

    # Each block instance must count with its own run's power
    if len(blocks) != 1:
        raise ValueError(f"{len(blocks)} hardened block masters, one wanted")
    own_mw, report, verdict = next(iter(blocks.values()))
    wanted_mw = slices["count"] * own_mw
    if abs(rest_mw - wanted_mw) > MATCH * wanted_mw:
        return (f"the run counted {rest_mw:.3f} mW for its {slices['count']} slices, their own run "
                f"gives {own_mw:.3f} mW each ({report}, verdict {verdict})")
    return None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(level, groups, parts, everything, window_ns):
    total_mw = total(everything) * 1e3
    lines = [f"{level}: {total_mw:.3f} mW over a workload window of {window_ns:.1f} ns, "
             f"{total_mw * window_ns * 1e-3:.1f} nJ",
             f"{'group':<22}{'cells':>8}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}"
             f"{'fixed mW':>10}{'total mW':>11}{'share':>8}{'energy nJ':>11}"]

    def row(name, sums):
        mw = total(sums) * 1e3
        return (f"{name:<22}{sums['count']:>8}{sums['internal'] * 1e3:>13.3f}"
                f"{sums['switching'] * 1e3:>14.3f}{sums['leakage'] * 1e3:>12.3f}"
                f"{sums['fixed'] * 1e3:>10.3f}{mw:>11.3f}{100.0 * mw / total_mw:>7.2f}%"
                f"{mw * window_ns * 1e-3:>11.2f}")

    for name in GROUPS:
        if groups[name]["count"] == 0:
            continue
        lines.append(row(name, groups[name]))
        if name != "clock tree":
            continue
        for part in [part for part, _ in CLOCK_PARTS] + ["clock gates"]:
            if part in parts:
                lines.append(row(f"  {part}", parts[part]))
        delay = new_sums()
        for part in DELAY_PARTS:
            if part in parts:
                delay["count"] += parts[part]["count"]
                for column in COLUMNS:
                    delay[column] += parts[part][column]
        if delay["count"]:
            lines.append(row("  all delay cells", delay))
    lines.append(row("total", everything))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one per level")
    parser.add_argument("--config", required=True, help="folder of the sign-off configurations")
    parser.add_argument("--out", help="folder for each level's table")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        folder = os.path.join(args.signoff, level)
        try:
            fixed, blocks = fixed_power(os.path.join(args.config, f"{level}.toml"), args.signoff)
            figures = read_report(os.path.join(folder, "report.json"))
            groups, parts, everything = read_instances(os.path.join(folder, "power", "instances.tsv"), fixed)
            fault = reconcile(groups, everything, figures, blocks)
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"fail power-groups {level}: {error}")
            failed = True
            continue

        lines = table(level, groups, parts, everything, figures["workload_ns"])
        if fault:
            lines.append(f"fail power-groups {level}: {fault}")
            failed = True
        print("\n".join(lines) + "\n")
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            with open(os.path.join(args.out, f"{level}.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
