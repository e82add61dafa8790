#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Usage: eco_cones.py --base BASE.v --revised REVISED.v --lef LEF... --def BASE.def
                      --out EDITS.tcl

Both netlists are flat and come from the same synthesis script. Registers,
macros and ports keep their names between runs, while the names of the
gates and of the inferred clock gates do not. Every input pin of a register
or macro and every output port is compared by a hash of its fan-in cone,
taken from cell functions and topology down to registers, macros, ports and
constants. Clock gates count as gates here, so a register's clock compares
by its enable.

The edit list is a Tcl file that function_eco.tcl sources. A changed pin
takes the revised cone, and every net of that cone whose hash a net of the
base has, and whose driver is still in the base layout, is taken from the
base instead of being built again."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Output pins and class of every macro in the LEF files."""
    outputs = {}
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                    classes[macro] = ""
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not outputs:
        raise EcoError("no macros read from the LEF files")
    return outputs, classes


CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(L|SL|R)$")


def cell_function(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def is_register_function(function):
    return function.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[[^\]]*\])|"
                   r"(/\*.*?\*/)|(//[^\n]*)|(\S)", re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, index, block_comment, line_comment, other = match.groups()
        if block_comment or line_comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif word is not None:
            yield ("id", word)
        elif index is not None:
            yield ("index", index)
        else:
            yield ("punct", other)


class Netlist:
    def __init__(self, path, lef_outputs, lef_classes):
        self.path = path
        self.lef_outputs = lef_outputs
        self.lef_classes = lef_classes
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.cells = {}          # name: (master, {pin: net})
        self.driver = {}         # net: (cell, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)
        self.parse(path)
        self.link()

    def fail(self, message):
        raise EcoError(f"{self.path}: {message}")

    def parse(self, path):
        with open(path) as file:
            tokens = list(tokenize(file.read()))
        position = 0
        modules = 0

        def take(kind=None, value=None):
            nonlocal position
            if position >= len(tokens):
                self.fail("unexpected end of file")
            token = tokens[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                self.fail(f"expected {value or kind}, found '{token[1]}' (token {position})")
            position += 1
            return token

        def peek():
            return tokens[position] if position < len(tokens) else ("end", "")

        def bits(name, index):
            if index is None:
                return [name]
            match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", index)
            if not match:
                self.fail(f"range {index} of {name} not understood")
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        def expression():
            """A connection: list of bit nets, most significant first."""
            token = take()
            if token == ("punct", "{"):
                items = []
                while True:
                    items.extend(expression())
                    separator = take("punct")
                    if separator[1] == "}":
                        return items
                    if separator[1] != ",":
                        self.fail(f"'{separator[1]}' in a concatenation")
            if token[0] == "const":
                match = re.fullmatch(r"(\d+)'([bB])([01]+)", token[1].replace("_", ""))
                if not match or int(match.group(1)) != len(match.group(3)):
                    self.fail(f"constant {token[1]} not understood")
                return [("const", value) for value in match.group(3)]
            if token[0] != "id":
                self.fail(f"'{token[1]}' where a net was expected")
            name = token[1]
            if peek()[0] == "index":
                index = take()[1]
                if ":" in index:
                    return bits(name, index)
                return [f"{name}{index.replace(' ', '')}"]
            if name in self.vectors:
                return self.vectors[name]
            return [name]

        while position < len(tokens):
            token = take()
            if token == ("id", "module"):
                modules += 1
                if modules > 1:
                    self.fail("more than one module; a flat netlist is expected")
                self.top = take("id")[1]
                while take()[1] != ";":
                    pass
                continue
            if token == ("id", "endmodule"):
                continue
            if token[0] == "id" and token[1] in ("input", "output", "wire", "inout"):
                if token[1] == "inout":
                    self.fail("inout ports are not handled")
                index = take()[1] if peek()[0] == "index" else None
                while True:
                    name = take("id")[1]
                    nets = bits(name, index)
                    if index is not None:
                        self.vectors[name] = nets
                    if token[1] == "input":
                        self.inputs.extend(nets)
                    elif token[1] == "output":
                        self.outputs.extend(nets)
                    separator = take("punct")[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(f"'{separator}' in a declaration")
                continue
            if token == ("id", "assign"):
                left = expression()
                take("punct", "=")
                right = expression()
                take("punct", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    self.cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
                continue
            if token[0] == "id":
                master = token[1]
                if master not in self.lef_outputs:
                    self.fail(f"cell {master} is in no LEF file")
                name = take("id")[1]
                take("punct", "(")
                pins = {}
                while peek() != ("punct", ")"):
                    take("punct", ".")
                    pin = take("id")[1]
                    take("punct", "(")
                    nets = expression() if peek() != ("punct", ")") else []
                    take("punct", ")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if peek() == ("punct", ","):
                        take()
                take("punct", ")")
                take("punct", ";")
                if name in self.cells:
                    self.fail(f"instance {name} twice")
                self.cells[name] = (master, pins)
                continue
            self.fail(f"statement starting with '{token[1]}' not understood")
        if modules != 1:
            self.fail("no module")

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "Y"
        base = pin.split("[")[0]
        outputs = self.lef_outputs[master]
        return pin in outputs or base in outputs

    def link(self):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    if self.is_output(master, pin):
                        self.fail(f"output {name}/{pin} tied to a constant")
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        """register, macro, tie, gate or assign"""
        master = self.cells[name][0]
        if master == "assign":
            return "assign"
        if self.lef_classes.get(master, "").startswith("BLOCK"):
            return "macro"
        function = cell_function(master)
        if is_register_function(function):
            return "register"
        if function.startswith("TIE"):
            return "tie"
        return "gate"


def register_key(name):
    """Registers keep their RTL name; the suffix after '$' names the kind."""
    return name.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions over v[pin]."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1), f"{cell}/{pin}")
    return functions


def compile_function(text, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\S", text)
    parts = []
    for token in tokens:
        if token in ("0", "1"):
            parts.append("0" if token == "0" else "-1")
            continue
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            parts.append(f"v['{token}']")
        elif token in ("!",):
            parts.append("~")
        elif token in ("*", "&"):
            parts.append("&")
        elif token in ("+", "|"):
            parts.append("|")
        elif token in ("^", "(", ")"):
            parts.append(token)
        else:
            raise EcoError(f"function of {where} not understood: {text}")
    return eval("lambda v: " + " ".join(parts))


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

# Each leaf takes the same pseudo-random values in both netlists, in blocks
# of 64 patterns with a bias of its own, so that decodes of a few bits are
# hit often enough. Equal signatures are not a proof: the equivalence check
# of the finished layout is.
PATTERN_BLOCKS = 64
WIDTH = 64 * PATTERN_BLOCKS
MASK = (1 << WIDTH) - 1


def leaf_values(name):
    seed = int(hashlib.sha1(name.encode()).hexdigest()[:16], 16)
    state = random.Random(seed)
    value = 0
    for block in range(PATTERN_BLOCKS):
        words = [state.getrandbits(64) for _ in range(4)]
        bias = state.randrange(6)
        if bias < 2:
            word = words[0]
        elif bias == 2:
            word = words[0] & words[1]
        elif bias == 3:
            word = words[0] | words[1]
        elif bias == 4:
            word = words[0] & words[1] & words[2] & words[3]
        else:
            word = words[0] | words[1] | words[2] | words[3]
        value |= word << (64 * block)
    return value


def is_degenerate(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 100 or ones > WIDTH - WIDTH // 100


class Cones:
    def __init__(self, netlist, functions, values=None, mask=MASK):
        self.netlist = netlist
        self.functions = functions
        self.values = values
        self.mask = mask
        self.memo = {}
        self.busy = set()
        self.supports = {}

    def support(self, net, limit):
        """Leaves of a cone, or None where there are more than limit."""
        key = net if not isinstance(net, tuple) else ("const", net[1])
        if key in self.supports:
            return self.supports[key]
        leaf = self.leaf(net)
        if leaf is not None:
            found = frozenset() if leaf[0] == "const" else frozenset([":".join(leaf)])
        else:
            cell, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            found = frozenset()
            for pin in pins:
                if self.netlist.is_output(master, pin):
                    continue
                inner = self.support(pins[pin], limit)
                if inner is None:
                    found = None
                    break
                found = found | inner
                if len(found) > limit:
                    found = None
                    break
        self.supports[key] = found
        return found

    def leaf(self, net):
        if isinstance(net, tuple):
            return ("const", net[1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise EcoError(f"{self.netlist.path}: net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        cell, pin = driver
        kind = self.netlist.kind(cell)
        if kind == "register":
            return ("pin", register_key(cell), pin)
        if kind == "macro":
            return ("pin", cell, pin)
        if kind == "tie":
            master = self.netlist.cells[cell][0]
            return ("const", "1" if cell_function(master) == "TIEHI" else "0")
        return None

    def gate_value(self, master, out_pin, values):
        function = cell_function(master)
        if function == "ICG":
            return values["CLK"] & (values["ENA"] | values["SE"])
        table = self.functions.get(master, {})
        if out_pin not in table:
            raise EcoError(f"{self.netlist.path}: no function for {master}/{out_pin}")
        return table[out_pin](values) & self.mask

    def digest(self, net):
        key = net if not isinstance(net, tuple) else ("const", net[1])
        if key in self.memo:
            return self.memo[key]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                value = self.mask if leaf[1] == "1" else 0
            elif self.values is not None:
                value = self.values[":".join(leaf)]
            else:
                value = leaf_values(":".join(leaf))
        else:
            if net in self.busy:
                raise EcoError(f"{self.netlist.path}: combinational loop through {net}")
            self.busy.add(net)
            cell, out_pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if master == "assign":
                value = self.digest(pins["A"])
            else:
                values = {pin: self.digest(pins[pin]) for pin in pins
                          if not self.netlist.is_output(master, pin)}
                value = self.gate_value(master, out_pin, values)
            self.busy.discard(net)
        self.memo[key] = value
        return value


EXHAUSTIVE_LEAVES = 14


def truth_tables(names):
    """Leaf columns of a full truth table over the given leaves."""
    count = len(names)
    width = 1 << count
    columns = {}
    for index, name in enumerate(sorted(names)):
        period = 1 << index
        block = ((1 << period) - 1) << period
        column = 0
        for start in range(0, width, 2 * period):
            column |= block << start
        columns[name] = column
    return columns, (1 << width) - 1


def same_function(base_cones, base_net, revised_cones, revised_net, functions):
    """True or False where both cones have few enough leaves to try every
    value, else None."""
    base_support = base_cones.support(base_net, EXHAUSTIVE_LEAVES)
    revised_support = revised_cones.support(revised_net, EXHAUSTIVE_LEAVES)
    if base_support is None or revised_support is None:
        return None
    leaves = base_support | revised_support
    if len(leaves) > EXHAUSTIVE_LEAVES:
        return None
    columns, mask = truth_tables(leaves)
    base_value = Cones(base_cones.netlist, functions, columns, mask).digest(base_net)
    revised_value = Cones(revised_cones.netlist, functions, columns, mask).digest(revised_net)
    return base_value == revised_value


def sink_pins(netlist):
    """Input pins of registers and macros, and output ports, with their nets."""
    sinks = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        key = register_key(name) if kind == "register" else name
        for pin, net in pins.items():
            if not netlist.is_output(master, pin):
                sinks[(key, pin)] = net
    for port in netlist.outputs:
        sinks[("port", port)] = port
    return sinks


# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

def read_def_components(path):
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise EcoError(f"{path}: no components")
    return names


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"name not representable in the edit list: {text!r}")
    return "{" + text + "}"


class EditList:
    def __init__(self, base, revised, layout, prefix, functions):
        self.base = base
        self.revised = revised
        self.layout = layout
        self.prefix = prefix
        self.functions = functions
        self.base_cones = Cones(base, functions)
        self.revised_cones = Cones(revised, functions)
        self.base_by_digest = {}
        self.base_registers = {register_key(name): name for name in base.cells
                               if base.kind(name) == "register"}
        self.revised_registers = {register_key(name): name for name in revised.cells
                                  if revised.kind(name) == "register"}
        for netlist, registers in ((base, self.base_registers), (revised, self.revised_registers)):
            count = sum(1 for name in netlist.cells if netlist.kind(name) == "register")
            if count != len(registers):
                raise EcoError(f"{netlist.path}: two registers share one name before '$'")
        self.new_nets = {}
        self.new_cells = []
        self.reused = 0
        self.reuse_refused = 0
        self.new_register_keys = set(self.revised_registers) - set(self.base_registers)

    def index_base(self):
        for net, driver in self.base.driver.items():
            if driver[0] == "port":
                continue
            cell = driver[0]
            if self.base.kind(cell) != "gate" or cell not in self.layout:
                continue
            value = self.base_cones.digest(net)
            if not is_degenerate(value):
                self.base_by_digest.setdefault(value, (cell, driver[1], net))

    def layout_name(self, key):
        """The layout instance of a register leaf, by its base or revised name."""
        if key in self.base_registers:
            name = self.base_registers[key]
            if name not in self.layout:
                raise EcoError(f"register {name} of the base netlist is not in the layout")
            return name
        if key in self.new_register_keys:
            return self.revised_registers[key]
        raise EcoError(f"register {key} is in neither netlist")

    def source(self, net):
        """Spec of the layout net that carries a revised net."""
        leaf = self.revised_cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return f"{{const {leaf[1]}}}"
            if leaf[0] == "port":
                return f"{{port {tcl_word(leaf[1])}}}"
            _, name, pin = leaf
            if name in self.revised.cells and self.revised.kind(name) == "macro":
                if name not in self.layout:
                    raise EcoError(f"macro {name} is not in the layout")
                return f"{{pin {tcl_word(name)} {tcl_word(pin)}}}"
            return f"{{pin {tcl_word(self.layout_name(name))} {tcl_word(pin)}}}"
        cell, out_pin = self.revised.driver[net]
        master, pins = self.revised.cells[cell]
        if master == "assign":
            return self.source(pins["A"])
        # A base net stands in only where every value of the leaves shows
        # the same function. Equal signatures alone once reused a net that
        # differed when twelve counter bits were all ones.
        digest = self.revised_cones.digest(net)
        if digest in self.base_by_digest and not is_degenerate(digest):
            base_cell, base_pin, base_net = self.base_by_digest[digest]
            if same_function(self.base_cones, base_net, self.revised_cones, net, self.functions):
                self.reused += 1
                return f"{{pin {tcl_word(base_cell)} {tcl_word(base_pin)}}}"
            self.reuse_refused += 1
        if net in self.new_nets:
            return f"{{net {self.new_nets[net]}}}"
        # Every output of the gate gets a net before its inputs are walked.
        # A new clock gate keeps the revised netlist's name, as the checks
        # that compare the layout with that netlist pair clock gates by name.
        name = f"{self.prefix}_cell_{len(self.new_cells)}"
        if cell_function(master) == "ICG":
            name = tcl_word(cell)
        outputs = []
        for pin in sorted(pins):
            if self.revised.is_output(master, pin):
                net_name = f"{self.prefix}_net_{len(self.new_nets)}"
                self.new_nets[pins[pin]] = net_name
                outputs.append(f"{tcl_word(pin)} {net_name}")
        record = [name, master, None, outputs]
        self.new_cells.append(record)
        inputs = []
        for pin in sorted(pins):
            if not self.revised.is_output(master, pin):
                inputs.append(f"{tcl_word(pin)} {self.source(pins[pin])}")
        record[2] = inputs
        return f"{{net {self.new_nets[net]}}}"


def clock_gate_renames(edits, layout):
    """Base clock gates that the revised netlist names otherwise: paired by
    the function of their gated clock, then by the registers that they
    clock where several share one function."""
    def gates(netlist, cones):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if master != "assign" and cell_function(master) == "ICG":
                net = pins["GCLK"]
                loads = frozenset(register_key(cell) for cell, _ in netlist.loads[net])
                found[name] = (cones.digest(net), loads)
        return found

    base_gates = gates(edits.base, edits.base_cones)
    revised_gates = gates(edits.revised, edits.revised_cones)
    free = dict(base_gates)
    pairs = {}
    for exact in (True, False):
        for name, (value, loads) in sorted(revised_gates.items()):
            if name in pairs:
                continue
            for base_name, (base_value, base_loads) in sorted(free.items()):
                if base_value == value and (base_loads == loads or not exact):
                    pairs[name] = base_name
                    del free[base_name]
                    break
    renames = []
    for name, base_name in sorted(pairs.items()):
        if base_name not in layout:
            raise EcoError(f"clock gate {base_name} of the base netlist is not in the layout")
        if name != base_name:
            renames.append((base_name, name))
    return renames, pairs, free


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_fn")
    parser.add_argument("--report")
    args = parser.parse_args()

    lef_outputs, lef_classes = read_lef_pins(args.lef)
    base = Netlist(args.base, lef_outputs, lef_classes)
    revised = Netlist(args.revised, lef_outputs, lef_classes)
    if base.top != revised.top:
        raise EcoError(f"tops differ: {base.top} and {revised.top}")
    if sorted(base.inputs) != sorted(revised.inputs) or sorted(base.outputs) != sorted(revised.outputs):
        raise EcoError("the two netlists have different ports")
    layout = read_def_components(args.layout_def)

    functions = read_liberty_functions(args.lib)
    edits = EditList(base, revised, layout, args.prefix, functions)
    base_sinks = sink_pins(base)
    revised_sinks = sink_pins(revised)

    # Changed, new and removed pins
    changed = []
    sampled = exhaustive = missed = 0
    for sink, net in sorted(revised_sinks.items()):
        owner = sink[0]
        if owner == "port":
            if edits.base_cones.digest(base_sinks[sink]) != edits.revised_cones.digest(net):
                changed.append(sink)
            continue
        if owner in edits.new_register_keys:
            continue
        if sink not in base_sinks:
            raise EcoError(f"pin {owner}/{sink[1]} is new on an existing cell")
        if edits.base_cones.digest(base_sinks[sink]) != edits.revised_cones.digest(net):
            changed.append(sink)
            continue
        # Equal signatures of a small cone are made sure of with every value.
        verdict = same_function(edits.base_cones, base_sinks[sink], edits.revised_cones, net, functions)
        if verdict is None:
            sampled += 1
        else:
            exhaustive += 1
            if not verdict:
                changed.append(sink)
                missed += 1
    for sink in base_sinks:
        if sink[0] in edits.revised_registers or sink[0] == "port":
            continue
        if sink[0] in revised.cells:
            if sink not in revised_sinks:
                raise EcoError(f"pin {sink[0]}/{sink[1]} is gone from an existing cell")
        elif sink[0] not in edits.base_registers:
            raise EcoError(f"macro {sink[0]} is gone from the revised netlist")
    removed = sorted(set(edits.base_registers) - set(edits.revised_registers))
    for key in removed:
        if edits.base_registers[key] not in layout:
            raise EcoError(f"removed register {edits.base_registers[key]} is not in the layout")

    edits.index_base()

    # New registers and reconnections
    new_registers = []
    for key in sorted(edits.new_register_keys):
        name = edits.revised_registers[key]
        master, pins = revised.cells[name]
        connections = []
        for pin in sorted(pins):
            if not revised.is_output(master, pin):
                connections.append(f"{tcl_word(pin)} {edits.source(pins[pin])}")
        new_registers.append(f"    {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    reconnects = []
    dead = set()
    for sink in changed:
        owner, pin = sink
        net = revised_sinks[sink]
        spec = edits.source(net)
        if owner == "port":
            reconnects.append(f"    {{port {tcl_word(pin)} {spec}}}")
            base_driver = base.driver.get(base_sinks[sink])
        else:
            name = owner if owner in revised.cells else edits.layout_name(owner)
            reconnects.append(f"    {{{tcl_word(name)} {tcl_word(pin)} {spec}}}")
            base_driver = base.driver.get(base_sinks[sink])
        if base_driver and base_driver[0] != "port" and base.kind(base_driver[0]) == "gate":
            dead.add(base_driver[0])

    renames, gate_pairs, unpaired = clock_gate_renames(edits, layout)
    for name in edits.revised.cells:
        if (edits.revised.cells[name][0] != "assign" and cell_function(edits.revised.cells[name][0]) == "ICG"
                and name not in gate_pairs and not any(cell[0] == tcl_word(name) for cell in edits.new_cells)):
            raise EcoError(f"revised clock gate {name} is neither in the base nor in the edit list")

    # Edit list
    cell_lines = []
    for name, master, inputs, outputs in edits.new_cells:
        cell_lines.append(f"    {{{name} {master} {{{' '.join(inputs)}}} {{{' '.join(outputs)}}}}}")
    with open(args.out, "w") as file:
        file.write("# Generated by flow/eco_cones.py from\n")
        file.write(f"#   base    {args.base}\n#   revised {args.revised}\n\n")
        file.write("# base name, revised name of clock gates\n")
        file.write("set eco_renames {\n" +
                   "\n".join(f"    {{{tcl_word(old)} {tcl_word(new)}}}" for old, new in renames) + "\n}\n\n")
        file.write("# name master {pin source ...}\n")
        file.write("set eco_new_registers {\n" + "\n".join(new_registers) + "\n}\n\n")
        file.write("# name master {input source ...} {output net ...}\n")
        file.write("set eco_new_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
        file.write("# instance pin source, or port NAME source\n")
        file.write("set eco_reconnects {\n" + "\n".join(reconnects) + "\n}\n\n")
        file.write("set eco_removed_registers {\n" +
                   "\n".join(f"    {tcl_word(edits.base_registers[key])}" for key in removed) + "\n}\n\n")
        file.write("# Base drivers of reconnected pins, which may be left driving nothing\n")
        file.write("set eco_dead_candidates {\n" +
                   "\n".join(f"    {tcl_word(name)}" for name in sorted(dead) if name in layout) + "\n}\n")

    if args.report:
        with open(args.report, "w") as file:
            file.write("kind\towner\tpin\n")
            for key in sorted(edits.new_register_keys):
                file.write(f"new\t{key}\t-\n")
            for key in removed:
                file.write(f"removed\t{key}\t-\n")
            for owner, pin in changed:
                file.write(f"changed\t{owner}\t{pin}\n")

    changed_registers = {owner for owner, _ in changed if owner in edits.base_registers}
    print(f"figure eco_cones base_cells {len(base.cells)}")
    print(f"figure eco_cones revised_cells {len(revised.cells)}")
    print(f"figure eco_cones registers_new {len(edits.new_register_keys)}")
    print(f"figure eco_cones registers_removed {len(removed)}")
    print(f"figure eco_cones registers_changed {len(changed_registers)}")
    print(f"figure eco_cones pins_changed {len(changed)}")
    print(f"figure eco_cones ports_changed {sum(1 for owner, _ in changed if owner == 'port')}")
    print(f"figure eco_cones macro_pins_changed "
          f"{sum(1 for owner, _ in changed if owner != 'port' and owner not in edits.base_registers)}")
    print(f"figure eco_cones pins_equal_exhaustive {exhaustive - missed}")
    print(f"figure eco_cones pins_equal_sampled {sampled}")
    print(f"figure eco_cones pins_missed_by_sampling {missed}")
    print(f"figure eco_cones cells_new {len(edits.new_cells)}")
    print(f"figure eco_cones nets_reused {edits.reused}")
    print(f"figure eco_cones nets_not_reused {edits.reuse_refused}")
    print(f"figure eco_cones dead_candidates {len(dead)}")
    print(f"figure eco_cones clock_gates_renamed {len(renames)}")
    print(f"figure eco_cones clock_gates_unpaired {len(unpaired)}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit(f"error: {error}")
