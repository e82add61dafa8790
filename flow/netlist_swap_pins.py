#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_swap_pins.py  Netlist copy with two pins of one gate swapped
# ----------------------------------------------------------------------------
"""Usage: netlist_swap_pins.py IN.v OUT.v CELL PIN PIN

The first instance of CELL gets the nets of the two pins exchanged. It
makes a faulty netlist on which a check is seen to fail."""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, cell, first, second = sys.argv[1:]
    text = open(source).read()
    instance = re.search(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if instance is None:
        sys.exit(f"error: no instance of {cell} in {source}")
    connections = instance.group(2)
    nets = {}
    for pin in (first, second):
        found = re.search(r"\." + pin + r"\s*\(([^)]*)\)", connections)
        if found is None:
            sys.exit(f"error: {instance.group(1)} has no pin {pin}")
        nets[pin] = found.group(1)
    swapped = re.sub(r"\.(" + first + "|" + second + r")\s*\(([^)]*)\)",
                     lambda match: f".{match.group(1)}({nets[second if match.group(1) == first else first]})",
                     connections)
    start, end = instance.span(2)
    open(target, "w").write(text[:start] + swapped + text[end:])
    print(f"swapped {first} ({nets[first].strip()}) and {second} ({nets[second].strip()}) "
          f"of {instance.group(1)} ({cell})")


if __name__ == "__main__":
    main()
