#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_swap_pins.py  Netlist copy with two connections swapped
# ----------------------------------------------------------------------------
"""Usage: netlist_swap_pins.py IN.v OUT.v CELL PIN PIN
       netlist_swap_pins.py IN.v OUT.v --outputs PIN:NET NET

The first instance of CELL gets the nets of the two pins exchanged, or the
two gates whose output PIN drives NET and NET trade those nets. It makes a
faulty netlist on which a check is seen to fail."""

import re
import sys


def swap_outputs(text, target, spec, second):
    pin, first = spec.split(":", 1) if ":" in spec else (None, None)
    if pin is None:
        sys.exit("error: --outputs takes PIN:NET NET")
    patterns = [re.compile(r"\." + re.escape(pin) + r"\s*\(\s*" + re.escape(net) + r"\s*\)") for net in (first, second)]
    for net, pattern in zip((first, second), patterns):
        if len(pattern.findall(text)) != 1:
            sys.exit(f"error: no single .{pin}({net}) in the netlist")
    marker = "\0swap\0"
    text = patterns[0].sub(marker, text)
    text = patterns[1].sub(f".{pin}({first})", text)
    text = text.replace(marker, f".{pin}({second})")
    open(target, "w").write(text)
    print(f"swapped the nets {first} and {second} at the .{pin} pins that drive them")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, cell, first, second = sys.argv[1:]
    text = open(source).read()
    if cell == "--outputs":
        swap_outputs(text, target, first, second)
        return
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
