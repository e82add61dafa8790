#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_pin_caps.py  Input pin capacitance of a block's timing views
# ----------------------------------------------------------------------------
"""Usage: report_pin_caps.py VIEW [OTHER_VIEW]

Reads each input pin's capacitance from a block's Liberty view and prints
the largest, the pins over 5 fF and, given a second view of the same
pins, the largest difference at one pin."""

import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;")
LIMIT_FF = 5.0


def fail(message):
    print(f"fail pin_caps: {message}")
    sys.exit(1)


def read_view(path):
    caps = {}
    pin = None
    direction = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            found = PIN.match(line)
            if found:
                pin = found.group(1)
                direction = None
                continue
            if pin is None:
                continue
            found = DIRECTION.match(line)
            if found:
                direction = found.group(1)
                continue
            found = CAPACITANCE.match(line)
            if found:
                if direction is None:
                    fail(f"{path}: pin {pin} has a capacitance ahead of its direction")
                if direction == "input":
                    caps[pin] = float(found.group(1))
                pin = None
    if not caps:
        fail(f"{path}: no input pin with a capacitance")
    return caps


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: report_pin_caps.py VIEW [OTHER_VIEW]")
    caps = read_view(sys.argv[1])
    largest = max(caps, key=caps.get)
    over = sorted(pin for pin, cap in caps.items() if cap > LIMIT_FF)
    print(f"figure pin_caps inputs {len(caps)}")
    print(f"figure pin_caps largest_ff {caps[largest]:.2f} {largest}")
    print(f"figure pin_caps over_{LIMIT_FF:.0f}ff {len(over)}")
    if len(sys.argv) == 3:
        other = read_view(sys.argv[2])
        if set(other) != set(caps):
            fail("the two views have different input pins")
        pin = max(caps, key=lambda name: abs(caps[name] - other[name]))
        print(f"figure pin_caps largest_difference_ff {abs(caps[pin] - other[pin]):.2f} {pin}")


if __name__ == "__main__":
    main()
