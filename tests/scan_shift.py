# ----------------------------------------------------------------------------
# scan_shift.py  Netlists and testbench of the scan shift check
# ----------------------------------------------------------------------------

"""Netlist of a placed level from its DEF, and its scan shift testbench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def def_sections(path):
    """Statements of the PINS, COMPONENTS and NETS sections."""
    sections = {"PINS": [], "COMPONENTS": [], "NETS": []}
    design = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in sections:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if statement[-1] == ";" or line.rstrip().endswith(";"):
                sections[current].append(statement)
                statement = []
    return design, sections


def unescape(name):
    return name.replace("\\", "")


def identifier(name):
    """A DEF name as a Verilog identifier, escaped where it needs to be."""
    plain = unescape(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        return plain
    return "\\" + plain + " "


class Level:
    """One placed level: ports, instances and their connections."""

    def __init__(self, path):
        self.design, sections = def_sections(path)
        self.ports = {}            # base name -> (direction, set of bits or None)
        for words in sections["PINS"]:
            name = words[1]
            if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                continue
            direction = words[words.index("DIRECTION") + 1].lower()
            match = BUS_BIT.match(name)
            if match and "\\" not in name:
                entry = self.ports.setdefault(match.group(1), [direction, set()])
                entry[1].add(int(match.group(2)))
            else:
                self.ports[name] = [direction, None]
        self.masters = {}
        for words in sections["COMPONENTS"]:
            self.masters[words[1]] = words[2]
        self.pins = {}             # instance -> {pin: net}
        self.port_nets = []        # (port bit text, net)
        for words in sections["NETS"]:
            net = words[1]
            index = 2
            while index < len(words) and words[index] == "(":
                owner, pin = words[index + 1], words[index + 2]
                if owner == "PIN":
                    self.port_nets.append((pin, net))
                else:
                    self.pins.setdefault(owner, {})[pin] = net
                index += 4

    def widths(self):
        return {name: (max(bits) + 1 if bits is not None else None)
                for name, (direction, bits) in self.ports.items()}


def lef_pins(paths):
    """Pin names of each macro in LEF files."""
    macros = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = macros.setdefault(words[1], set())
                elif current is not None and len(words) >= 2 and words[0] == "PIN":
                    current.add(words[1])
    return macros


def port_widths(pin_names):
    widths = {}
    for pin in pin_names:
        match = BUS_BIT.match(pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            widths.setdefault(pin, None)
    return widths


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def port_reference(text):
    match = BUS_BIT.match(text)
    if match:
        return "%s[%s]" % (match.group(1), match.group(2))
    return text


def write_netlist(level, cells, macros, out):
    """Cells must have Liberty; macros are known by their port widths."""
    widths = level.widths()
    out.write("module %s (%s);\n" % (level.design, ", ".join(sorted(widths))))
    for name in sorted(widths):
        direction = level.ports[name][0]
        width = widths[name]
        range_text = "[%d:0] " % (width - 1) if width is not None else ""
        out.write("  %s %s%s;\n" % (direction, range_text, name))

    # A net on one port is the port itself; one on several gets assignments
    ports_of_net = {}
    for pin, net in level.port_nets:
        ports_of_net.setdefault(net, []).append(pin)
    alias = {net: port_reference(pins[0]) for net, pins in ports_of_net.items() if len(pins) == 1}

    def net_name(net):
        return alias.get(net, identifier(net))

    nets = set()
    for pins in level.pins.values():
        nets.update(pins.values())
    nets.update(ports_of_net)
    for net in sorted(nets - set(alias)):
        out.write("  wire %s;\n" % identifier(net))
    for net, pins in sorted(ports_of_net.items()):
        if net in alias:
            continue
        for pin in pins:
            base = BUS_BIT.match(pin).group(1) if BUS_BIT.match(pin) else pin
            if level.ports[base][0] == "input":
                out.write("  assign %s = %s;\n" % (identifier(net), port_reference(pin)))
            else:
                out.write("  assign %s = %s;\n" % (port_reference(pin), identifier(net)))

    skipped = 0
    for instance in sorted(level.masters):
        master = level.masters[instance]
        pins = level.pins.get(instance, {})
        if master in cells:
            connections = [".%s(%s)" % (pin, net_name(net)) for pin, net in sorted(pins.items())]
        elif master in macros:
            connections = []
            for port, width in sorted(macros[master].items()):
                if width is None:
                    if port in pins:
                        connections.append(".%s(%s)" % (port, net_name(pins[port])))
                    continue
                bits = [net_name(pins["%s[%d]" % (port, i)]) if "%s[%d]" % (port, i) in pins
                        else "1'bz" for i in reversed(range(width))]
                connections.append(".%s({%s})" % (port, ", ".join(bits)))
        elif not pins:
            skipped += 1
            continue
        else:
            sys.exit("scan_shift: %s of %s has no model" % (identifier(instance), master))
        out.write("  %s %s (%s);\n" % (master, identifier(instance), ", ".join(connections)))
    out.write("endmodule\n\n")
    return skipped


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def read_chains(path):
    """Chains by scan port bit, each a list of flop names in shift order."""
    chains = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if [h.strip() for h in header] != ["chain", "clock", "position", "flop"]:
            sys.exit("scan_shift: %s has no chain table header" % path)
        for line in handle:
            chain, _, position, flop = line.rstrip("\n").split("\t")
            order = chains.setdefault(int(chain), [])
            if int(position) != len(order):
                sys.exit("scan_shift: %s: chain %s position %s out of order" % (path, chain, position))
            order.append(flop)
    return chains


def flop_output(cells, master):
    """The flop's output pin and whether it inverts the scan data."""
    outputs = [p for p, a in cells[master]["pins"].items() if a.get("direction") == "output"]
    if outputs == ["QN"]:
        return "QN", True
    if outputs == ["Q"]:
        return "Q", False
    sys.exit("scan_shift: flop %s has outputs %s" % (master, outputs))


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

HEADER = 96


def write_bench(top, chain_list, out, extra_cycles):
    """chain_list: (port bit, [(hierarchical output, inverts)])."""
    widths = top.widths()
    longest = max(len(flops) for _, flops in chain_list)
    edges = longest + HEADER + extra_cycles
    out.write("`timescale 1ns/1ps\n\nmodule scan_shift_tb;\n\n")
    for name in sorted(widths):
        width = widths[name]
        range_text = "[%d:0] " % (width - 1) if width is not None else ""
        out.write("  logic %s%s;\n" % (range_text, name))
    out.write("\n  %s dut (%s);\n\n" % (top.design, ", ".join(".%s(%s)" % (n, n) for n in sorted(widths))))

    out.write("  localparam int CHAINS = %d;\n" % len(chain_list))
    out.write("  localparam int EDGES  = %d;\n" % edges)
    out.write("  int bit_of [CHAINS] = '{%s};\n" % ", ".join(str(b) for b, _ in chain_list))
    out.write("  int length [CHAINS] = '{%s};\n" % ", ".join(str(len(f)) for _, f in chain_list))
    out.write("  bit invert [CHAINS] = '{%s};\n" % ", ".join(
        str(sum(i for _, i in f) % 2) for _, f in chain_list))
    out.write("""
  int errors;
  int shown;
  int edge_count;

  // Walking 1, walking 0, 0101, 0011, then a hash of chain and time
  function automatic bit stream(int chain, int t);
    bit [31:0] mix;
    if (t < 16)
      return t == 5;
    if (t < 32)
      return t != 21;
    if (t < 64)
      return t[0];
    if (t < %d)
      return t[1];
    mix = 32'(t) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    return ^mix[31:13];
  endfunction

  task automatic fail(string text);
    errors++;
    if (shown < 40)
      $error("%%s", text);
    shown++;
  endtask

  // Output of flop k of a chain after the edges so far
  task automatic check_flop(int chain, int k, bit inverts, logic value);
    bit expected;
    expected = stream(chain, edge_count - 1 - k) ^ inverts;
    if (value !== expected)
      fail($sformatf("chain %%0d position %%0d reads %%b, expected %%b", bit_of[chain], k, value, expected));
  endtask

""" % HEADER)
    # Cumulative inversions up to each flop
    out.write("  task automatic check_flops();\n")
    for chain, (_, flops) in enumerate(chain_list):
        parity = 0
        for k, (path, inverts) in enumerate(flops):
            parity ^= int(inverts)
            out.write("    check_flop(%d, %d, %d, %s);\n" % (chain, k, parity, path))
    out.write("  endtask\n\n")

    clocks = [n for n in ("clk", "cfg_clk") if n in widths]
    resets = [n for n in ("rst_n", "cfg_rst_n") if n in widths]
    out.write("  initial begin\n")
    for name in sorted(widths):
        if name in clocks or name in resets or name in ("scan_en", "scan_in"):
            continue
        if top.ports[name][0] == "input":
            out.write("    %s = '0;\n" % name)
    for name in clocks:
        out.write("    %s = 1'b0;\n" % name)
    for name in resets:
        out.write("    %s = 1'b1;\n" % name)
    out.write("""    scan_en    = 1'b1;
    scan_in    = '0;
    errors     = 0;
    shown      = 0;
    edge_count = 0;

    // Shift clock of 10 ns on every clock port, inputs set on the falling edge
    for (int e = 0; e < EDGES; e++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[bit_of[c]] = stream(c, e);
      #5;
%s      edge_count++;
      #5;
%s
      for (int c = 0; c < CHAINS; c++)
        if (edge_count >= length[c] && scan_out[bit_of[c]] !== (stream(c, edge_count - length[c]) ^ invert[c]))
          fail($sformatf("chain %%0d after %%0d edges: scan_out %%b, expected %%b (length %%0d)", bit_of[c],
                         edge_count, scan_out[bit_of[c]], stream(c, edge_count - length[c]) ^ invert[c], length[c]));
      if (edge_count == EDGES - 7)
        check_flops();
    end
    check_flops();

    $display("scan_shift: %%0d chains, longest %%0d, %%0d edges, %%0d errors", CHAINS, %d, edge_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
""" % ("".join("      %s = 1'b1;\n" % c for c in clocks),
       "".join("      %s = 1'b0;\n" % c for c in clocks), longest))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--chains", required=True, help="chains.tsv of the level")
    parser.add_argument("--block-def", help="placed DEF of the hardened block")
    parser.add_argument("--block-chains", help="chains.tsv of the hardened block")
    parser.add_argument("--block-instances", default="",
                        help="block instance of each 8 scan bits, in order, e.g. u_slice0,u_slice1")
    parser.add_argument("--block-chain-count", type=int, default=8)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="output folder")
    options = parser.parse_args()

    levels = [Level(options.def_file)]
    if options.block_def:
        levels.insert(0, Level(options.block_def))
    top = levels[-1]

    masters = set()
    for level in levels:
        masters.update(level.masters.values())
    macros = {name: port_widths(pins) for name, pins in lef_pins(options.macro_lef).items()}
    for level in levels[:-1]:
        macros[level.design] = level.widths()
    candidates = {m for m in masters if m not in macros}
    cells = cell_models.read_cells(options.lib, candidates)
    used = {m for level in levels for i, m in level.masters.items() if m in cells or level.pins.get(i)}
    missing = sorted(m for m in used if m not in cells and m not in macros)
    if missing:
        sys.exit("scan_shift: no Liberty or macro view for %s" % " ".join(missing))

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "cells.txt"), "w") as handle:
        handle.write("".join(m + "\n" for m in sorted(used & set(cells))))
    with open(os.path.join(options.out, "netlist.v"), "w") as handle:
        handle.write("// Generated by tests/scan_shift.py from placed DEF; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for level in levels:
            skipped = write_netlist(level, cells, macros, handle)
            print("scan_shift: %s: %d instances, %d without connections left out"
                  % (level.design, len(level.masters) - skipped, skipped))

    # Chains of the level, then the block's chains behind their scan bits.
    # A flop without a scan input shifts through the scan mux at its D pin,
    # which the netlist holds like any other gates.
    chain_list = []
    muxed = []

    def flops_of(level, names, prefix):
        result = []
        for name in names:
            master = level.masters.get(name)
            if master is None:
                sys.exit("scan_shift: flop %s of chains.tsv is not in %s" % (name, level.design))
            pin, inverts = flop_output(cells, master)
            if "SI" not in cells[master]["pins"]:
                muxed.append(prefix + identifier(name))
            result.append(("dut.%s%s.%s" % (prefix, identifier(name), pin), inverts))
        return result

    if options.block_chains:
        block = levels[0]
        block_chains = read_chains(options.block_chains)
        for index, instance in enumerate(i for i in options.block_instances.split(",") if i):
            if top.masters.get(instance) != block.design:
                sys.exit("scan_shift: %s is not an instance of %s" % (instance, block.design))
            for chain in range(options.block_chain_count):
                chain_list.append((index * options.block_chain_count + chain,
                                   flops_of(block, block_chains[chain], identifier(instance) + ".")))
    for bit, names in sorted(read_chains(options.chains).items()):
        chain_list.append((bit, flops_of(top, names, "")))

    with open(os.path.join(options.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("// Generated by tests/scan_shift.py from chains.tsv; do not edit\n")
        write_bench(top, chain_list, handle, 16)
    print("scan_shift: %d chains, %d flops" % (len(chain_list), sum(len(f) for _, f in chain_list)))
    for name in muxed:
        print("scan_shift: %s has no scan input and shifts through the gates at its D pin" % name)


if __name__ == "__main__":
    main()
