#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_share.py  SLVT share of a level's standard cells
# ----------------------------------------------------------------------------
"""Usage: check_vt_share.py NETLIST.v LEVEL LIMIT_PERCENT

Counts the standard cells of a netlist by threshold (the _L, _R and _SL
masters of the kit). Fill, tap and decap cells carry no logic and are left
out, as are macros. Fails above the limit, and on a netlist with no cells."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, level, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    flavors = Counter()
    macros = Counter()
    with open(netlist) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found is None or found.group(1) in KEYWORDS:
                continue
            master = found.group(1)
            if PHYSICAL.match(master):
                continue
            flavor = FLAVOR.search(master)
            if flavor:
                flavors[NAMES[flavor.group(1)]] += 1
            else:
                macros[master] += 1

    cells = sum(flavors.values())
    if cells == 0:
        print(f"fail vt {level}: no standard cells in {netlist}")
        sys.exit(1)
    for name in ("LVT", "RVT", "SLVT"):
        print(f"figure vt {level} {name.lower()}_cells {flavors[name]} "
              f"{100.0 * flavors[name] / cells:.1f}%")
    print(f"figure vt {level} cells {cells}, macros "
          + (", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"))
    share = 100.0 * flavors["SLVT"] / cells
    if share > limit:
        print(f"fail vt {level}: SLVT {share:.1f}% of cells, over {limit:.0f}%")
        sys.exit(1)
    print(f"pass vt {level}: SLVT {share:.1f}% of cells, limit {limit:.0f}%")


if __name__ == "__main__":
    main()
