#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_drop_ports.py  Netlist copy with outputs turned into wires
# ----------------------------------------------------------------------------
"""Usage: netlist_drop_ports.py IN.v OUT.v MODULE PORT...

Each named output of MODULE leaves the port list and stays as a wire, so
the cells that drive it are kept and nothing else changes."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Module header
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"error: no module {module} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"error: {module} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # Declarations
    body_start = header.start() + len(text[header.start():].split(";", 1)[0]) + 1
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"error: {count} output declarations of {port} in {module}")
    open(target, "w").write(text[:body_start] + body + text[body_end:])
    print(f"dropped {' '.join(sorted(ports))} from {module}: {len(kept)} ports left")


if __name__ == "__main__":
    main()
