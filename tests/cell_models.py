# ----------------------------------------------------------------------------
# cell_models.py  Verilog models of kit cells from Liberty
# ----------------------------------------------------------------------------

"""Four-state Verilog models of kit cells from their Liberty functions."""

import argparse
import gzip
import re
import sys

# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

GROUPS = {"cell", "pin", "ff", "latch", "statetable", "bus"}
ATTRIBUTES = {"direction", "function", "state_function", "next_state", "clocked_on",
              "clear", "preset", "clear_preset_var1", "clear_preset_var2", "enable",
              "data_in", "table", "clock_gating_integrated_cell", "internal_node",
              "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
              "clock_gate_out_pin"}

GROUP_LINE = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE_LINE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted):
    """Cells as dicts: pins {name: {attributes}}, ff, latch, statetable."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_library(handle, wanted, cells)
    return cells


def read_library(handle, wanted, cells):
    depth = 0
    stack = []            # (depth at which the group opened, kind, record)
    cell = None
    pending = ""
    for raw in handle:
        line = pending + raw.rstrip("\n")
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        line = re.sub(r"/\*.*?\*/", "", line)
        group = GROUP_LINE.match(line)
        opens = line.count("{")
        closes = line.count("}")
        if group:
            kind = group.group(1)
            args = [a.strip().strip('"') for a in group.group(2).split(",")]
            record = None
            if kind == "cell":
                cell = None
                if args[0] in wanted:
                    cell = {"name": args[0], "pins": {}, "attributes": {}}
                    cells[args[0]] = cell
                record = cell
            elif cell is not None and kind in GROUPS and stack and stack[-1][2] is cell:
                if kind in ("pin", "bus"):
                    record = cell["pins"].setdefault(args[0], {"kind": kind})
                else:
                    record = {"args": args}
                    cell[kind] = record
            stack.append((depth, kind, record))
            depth += opens - closes
            continue
        if stack and stack[-1][2] is not None and depth == stack[-1][0] + 1:
            attribute = ATTRIBUTE_LINE.match(line)
            if attribute and attribute.group(1) in ATTRIBUTES:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip().strip('"')
        depth += opens - closes
        while stack and depth <= stack[-1][0]:
            stack.pop()


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&|*+^])")


def verilog_expression(text):
    """Liberty function syntax to a Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(~%s)" % primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
            result = "(%s)" % inner
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError("unexpected '%s' in '%s'" % (token, text))
        while peek() == "'":
            take()
            result = "(~%s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() not in (None, ")", "|", "+", "^", "'")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(%s)" % t for t in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join("(%s)" % t for t in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if peek() is not None:
        raise ValueError("trailing text in '%s'" % text)
    return result


def active_edge(expression):
    """Event and level test of an asynchronous control such as '!RESETN'."""
    bare = expression.replace(" ", "")
    match = re.fullmatch(r"\(?!([A-Za-z_]\w*)\)?", bare)
    if match:
        return "negedge " + match.group(1), "!" + match.group(1)
    match = re.fullmatch(r"\(?([A-Za-z_]\w*)\)?", bare)
    if match:
        return "posedge " + match.group(1), match.group(1)
    raise ValueError("asynchronous control '%s' is not a single pin" % expression)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def state_value(letter):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": "1'bx", "T": "1'bx"}[letter]


def cell_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    for pin, attributes in pins.items():
        if attributes["kind"] == "bus":
            raise ValueError("%s: bus pins are not modelled" % name)
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input  %s;" % p for p in inputs]
    lines += ["  output %s;" % p for p in outputs]

    state = []
    if "ff" in cell:
        ff = cell["ff"]
        state = ff["args"]
        lines.append("  reg IQ;")
        events = ["posedge %s" % verilog_expression(ff["clocked_on"])]
        if not re.fullmatch(r"[A-Za-z_]\w*", ff["clocked_on"].strip()):
            raise ValueError("%s: clock '%s' is not a single pin" % (name, ff["clocked_on"]))
        branches = []
        clear = preset = None
        if "clear" in ff:
            event, clear = active_edge(ff["clear"])
            events.append(event)
        if "preset" in ff:
            event, preset = active_edge(ff["preset"])
            events.append(event)
        lines.append("  always @(%s)" % " or ".join(events))
        if clear and preset:
            both = state_value(ff.get("clear_preset_var1", "X"))
            branches.append("if (%s && %s) IQ <= %s;" % (clear, preset, both))
        if clear:
            branches.append("if (%s) IQ <= 1'b0;" % clear)
        if preset:
            branches.append("if (%s) IQ <= 1'b1;" % preset)
        branches.append("IQ <= %s;" % verilog_expression(ff["next_state"]))
        lines.append("    " + "\n    else ".join(branches))
    elif "latch" in cell:
        raise ValueError("%s: latches are not modelled" % name)
    elif "statetable" in cell or cell.get("clock_gating_integrated_cell"):
        kind = cell.get("clock_gating_integrated_cell", "")
        if kind != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate type '%s' is not modelled" % (name, kind))
        clock = next(p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true")
        enables = [p for p, a in pins.items()
                   if a.get("clock_gate_enable_pin") == "true" or a.get("clock_gate_test_pin") == "true"]
        enable = " | ".join(enables)
        # The latch is open while the clock is low. An unknown clock leaves
        # the state unknown unless the enable agrees with it.
        lines.append("  reg IQ;")
        lines.append("  always @(%s or %s)" % (clock, " or ".join(enables)))
        lines.append("    if (%s === 1'b0) IQ = %s;" % (clock, enable))
        lines.append("    else if (%s !== 1'b1 && IQ !== (%s)) IQ = 1'bx;" % (clock, enable))
        state = ["IQ"]

    for pin in outputs:
        attributes = pins[pin]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        expression = verilog_expression(function)
        if len(state) > 1 and state[1]:
            expression = re.sub(r"\b%s\b" % re.escape(state[1]), "(~IQ)", expression)
        if state and state[0]:
            expression = re.sub(r"\b%s\b" % re.escape(state[0]), "IQ", expression)
        lines.append("  assign %s = %s;" % (pin, expression))
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--cells", required=True, help="file of cell names, one a line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    wanted = {line.split()[0] for line in open(options.cells) if line.strip()}
    cells = read_cells(options.lib, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit("cell_models: no Liberty for %s" % " ".join(missing))

    with open(options.output, "w") as out:
        out.write("// Generated by tests/cell_models.py from Liberty; do not edit\n")
        out.write("`timescale 1ns/1ps\n`celldefine\n")
        for name in sorted(cells):
            out.write(cell_model(cells[name]) + "\n\n")
        out.write("`endcelldefine\n")
    print("cell_models: %d cells" % len(cells))


if __name__ == "__main__":
    main()
