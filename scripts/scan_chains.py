#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py  Scan chain tracer and shift bench writer
# ===========================================================================
"""Trace the scan chains of a flat netlist and write a shift testbench.

The netlists are those of write_verilog. A module that another netlist
defines (a hardened lane) is traced on its own first, and its chains are
taken as single segments of the chains that pass through it.
"""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rdata_out"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
TAIL_BITS = 128


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.wires = {}          # name: (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.alias = {}

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        for table in (self.ports, self.wires):
            if name in table:
                msb, lsb = table[name][-2:]
                if msb is None:
                    return [name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";" or token == "endmodule":
            if token == "endmodule":
                if statement:
                    yield statement
                yield ["endmodule"]
            else:
                yield statement
            statement = []
        else:
            statement.append(token)


def expression(tokens, module):
    """Bits named by a net expression, most significant first."""
    bits = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in "{},":
            i += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            bits += [f"const:{token}"] * width if value else []
            i += 1
            continue
        if token.startswith("\\"):
            bits.append(token)
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            close = tokens.index("]", i)
            inside = tokens[i + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{b}]" for b in range(msb, lsb + step, step)]
            else:
                bits.append(f"{token}[{inside[0]}]")
            i = close + 1
            continue
        bits += module.bits(token)
        i += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(open(path).read()):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = statement[1:]
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if head == "wire":
                        module.wires[name] = (msb, lsb)
                    else:
                        module.ports[name] = (head, msb, lsb)
            elif head == "assign":
                equals = statement.index("=")
                left = expression(statement[1:equals], module)
                right = expression(statement[equals + 1:], module)
                for a, b in zip(left, right):
                    module.join(a, b)
            else:
                cell, name = statement[0], statement[1]
                if statement[2] == "#":
                    sys.exit(f"scan_chains.py: parameterised instance {name} in {path}")
                pins = {}
                i = 3
                while i < len(statement):
                    if statement[i] == ".":
                        pin = statement[i + 1]
                        depth = 0
                        j = i + 2
                        while True:
                            if statement[j] == "(":
                                depth += 1
                            elif statement[j] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            j += 1
                        pins[pin] = expression(statement[i + 3:j], module)
                        i = j + 1
                    else:
                        i += 1
                module.instances.append((cell, name, pins))
    return modules


# ---------------------------------------------------------------------------
# Chain tracer
# ---------------------------------------------------------------------------
def direction(modules, cell, pin):
    if cell in modules:
        return modules[cell].ports[pin][0]
    return "output" if pin in OUTPUT_PINS else "input"


def pin_bits(modules, cell, pin, bits):
    """(pin bit name, net bit) pairs of one connection."""
    if cell in modules:
        return list(zip(modules[cell].bits(pin), bits))
    return [(pin, bits[0])] if bits else []


class Tracer:
    def __init__(self, modules, name, blocks):
        self.modules = modules
        self.module = modules[name]
        self.blocks = blocks     # chains of the hardened modules met on the way
        self.loads = {}
        self.drivers = {}
        for index, (cell, inst, pins) in enumerate(self.module.instances):
            for pin, bits in pins.items():
                for pin_bit, net in pin_bits(modules, cell, pin, bits):
                    net = self.module.find(net)
                    if direction(modules, cell, pin) == "output":
                        self.drivers[(index, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
        self.outputs = {}
        for port, (kind, _, _) in self.module.ports.items():
            if kind == "output":
                for bit in self.module.bits(port):
                    self.outputs[self.module.find(bit)] = bit

    def is_scan_flop(self, index):
        cell, _, pins = self.module.instances[index]
        return cell not in self.modules and "SI" in pins and "SE" in pins

    def reach(self, net, parity):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        pending = [(self.module.find(net), parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.outputs.get(net, "").startswith("scan_out["):
                found.append(("port", self.outputs[net], parity))
            for index, pin in self.loads.get(net, []):
                cell = self.module.instances[index][0]
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (index, pin), parity))
                elif pin == "SI" and self.is_scan_flop(index):
                    found.append(("flop", index, parity))
                elif cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                    turn = 1 if cell.startswith(INVERTERS) else 0
                    after = self.drivers.get((index, "Y"))
                    if after is not None:
                        pending.append((after, parity ^ turn))
        return found

    def chain(self, number):
        start = f"scan_in[{number}]"
        net, parity, length, members = start, 0, 0, []
        visited = set()
        while True:
            found = self.reach(net, parity)
            if len(found) != 1:
                names = [self.describe(item) for item in found]
                return {"error": f"after {length} stages, {len(found)} successors {names[:4]}"}
            kind, what, parity = found[0]
            if kind == "port":
                if what != f"scan_out[{number}]":
                    return {"error": f"ends at {what}"}
                return {"length": length, "parity": parity, "members": members}
            if kind == "flop":
                cell, name, pins = self.module.instances[what]
                if name in visited:
                    return {"error": f"after {length} stages, loops back to {name}"}
                visited.add(name)
                output = "QN" if "QN" in pins else "Q"
                parity ^= 1 if output == "QN" else 0
                length += 1
                members.append(name)
                net = self.drivers.get((what, output))
            else:
                index, pin = what
                cell, name, _ = self.module.instances[index]
                segment = self.blocks[cell][int(pin[8:-1])]
                length += segment["length"]
                parity ^= segment["parity"]
                members.append(f"{name}/{pin}")
                net = self.drivers.get((index, pin.replace("scan_in", "scan_out")))
            if net is None:
                return {"error": f"after {length} stages, an open output"}

    def describe(self, item):
        kind, what, _ = item
        if kind == "flop":
            return self.module.instances[what][1]
        if kind == "block":
            return f"{self.module.instances[what[0]][1]}/{what[1]}"
        return what

    def scan_flops(self):
        return [name for index, (_, name, _) in enumerate(self.module.instances) if self.is_scan_flop(index)]


def trace(modules, name):
    blocks = {}
    for cell, _, _ in modules[name].instances:
        if cell in modules and cell not in blocks:
            blocks[cell] = trace(modules, cell)
    tracer = Tracer(modules, name, blocks)
    count = len(tracer.module.bits("scan_in"))
    chains = [tracer.chain(number) for number in range(count)]
    if all(chain.get("error", "").startswith("after 0 stages, 0 successors") for chain in chains):
        sys.exit(f"scan_chains: no stitched netlist, no scan_in port of {name} reaches a scan flop")

    # Every scan flop on exactly one chain
    on_chain = {}
    for number, chain in enumerate(chains):
        for member in chain.get("members", []):
            on_chain.setdefault(member, []).append(number)
    for flop in tracer.scan_flops():
        if flop not in on_chain:
            chains.append({"error": f"scan flop {flop} is on no chain"})
            break
    for member, numbers in on_chain.items():
        if len(numbers) > 1:
            chains.append({"error": f"{member} is on chains {numbers}"})
            break
    errors = [chain["error"] for chain in chains if "error" in chain]
    if errors:
        for number, chain in enumerate(chains):
            if "error" in chain:
                where = f"chain {number}" if number < count else "chains"
                print(f"scan_chains: {name} {where}: {chain['error']}")
        sys.exit(f"scan_chains: {name} has {len(errors)} chain faults")
    return chains


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------
# Reset inputs are held inactive and every other input at 0, with scan_en at
# 1. Every clock input runs at the 10 ns of shift mode, in phase.
CLOCKS = ("vclk", "cfg_clk")
HELD_HIGH = ("vrst_n", "cfg_rst_n")


def bench(module, chains, path):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lines = [
        "// Generated by scripts/scan_chains.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {longest + TAIL_BITS};",
        f"  localparam int TAIL   = {TAIL_BITS};",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  always #5 clock = ~clock;",
        f"  {module.name} dut (",
    ]
    connections = []
    for port, (kind, msb, lsb) in module.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if port in ("scan_in", "scan_out"):
            value = port
        elif kind == "output":
            value = ""
        elif port in CLOCKS:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port in HELD_HIGH:
            value = f"{width}'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Shift",
        "  int   length [CHAINS];",
        "  bit   parity [CHAINS];",
        "  bit   history [CHAINS][CYCLES];",
        "  int   state   [CHAINS];",
        "  int   compared [CHAINS];",
        "  int   errors = 0;",
        "  int   shown [CHAINS];",
        "  initial begin",
    ]
    for number, chain in enumerate(chains):
        lines.append(f"    length[{number}] = {chain['length']};")
        lines.append(f"    parity[{number}] = {chain['parity']};")
    lines += [
        "    for (int c = 0; c < CHAINS; c++) state[c] = 32'h9e3779b9 ^ (c + 1) * 32'h85ebca6b;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle >= length[c] && cycle < length[c] + TAIL) begin",
        "          compared[c]++;",
        "          if (scan_out[c] !== (history[c][cycle - length[c]] ^ parity[c])) begin",
        "            if (shown[c] < 3) $display(\"SCAN FAIL chain %0d bit %0d: out %b, expected %b\",",
        "                                       c, cycle - length[c], scan_out[c], history[c][cycle - length[c]] ^ parity[c]);",
        "            shown[c] = shown[c] + 1;",
        "            errors++;",
        "          end",
        "        end",
        "        state[c] ^= state[c] << 13;",
        "        state[c] ^= state[c] >> 17;",
        "        state[c] ^= state[c] << 5;",
        "        history[c][cycle] = state[c][0];",
        "        scan_in[c] = state[c][0];",
        "      end",
        "    end",
        "    @(negedge clock);",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"SCAN chain %0d: %0d stages, %s, %0d bits compared\", c, length[c],",
        "               parity[c] ? \"inverting\" : \"non-inverting\", compared[c]);",
        "      if (compared[c] != TAIL) errors++;",
        "    end",
        "    if (errors == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL %0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The platform models cover RVT only and repeat their primitives in every
# file. The library is written once per flavour with one copy of each
# primitive. Flop and latch outputs get 10 ps, because in a zero-delay run a
# flop behind more clock buffers would take its neighbour's new value.
def cell_library(model_dir, path):
    primitives = {}
    modules = []
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    files.append(os.path.join(model_dir, "empty.v"))
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule\b", text, re.S | re.M):
            modules.append(re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", match.group(0), flags=re.M))
    if not modules:
        sys.exit(f"scan_chains: no cell models in {model_dir}")
    with open(path, "w") as stream:
        stream.write("// Generated by scripts/scan_chains.py from the platform's models\n")
        stream.write("`timescale 1ns/10ps\n")
        stream.write("\n".join(primitives.values()) + "\n")
        for flavour in ("R", "L", "SL"):
            for module in modules:
                stream.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="write the cell library for Icarus")
    cells.add_argument("model_dir")
    cells.add_argument("library")
    bench_command = commands.add_parser("bench", help="trace the chains and write the bench")
    bench_command.add_argument("--top", required=True)
    bench_command.add_argument("--chains", type=int, required=True, help="chains expected at the top's ports")
    bench_command.add_argument("--bench", required=True)
    bench_command.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "cells":
        cell_library(arguments.model_dir, arguments.library)
        return

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {arguments.netlists}")
    chains = trace(modules, arguments.top)
    if len(chains) != arguments.chains:
        sys.exit(f"scan_chains: {arguments.top} has {len(chains)} chains, {arguments.chains} expected")
    for number, chain in enumerate(chains):
        print(f"scan_chains: {arguments.top} chain {number}: {chain['length']} stages, "
              f"{'inverting' if chain['parity'] else 'non-inverting'}")
    bench(modules[arguments.top], chains, arguments.bench)


if __name__ == "__main__":
    main()
