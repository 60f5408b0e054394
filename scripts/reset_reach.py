#!/usr/bin/env python3
# ===========================================================================
# reset_reach.py  Flops reached by an asynchronously asserted reset
# ===========================================================================
"""Lists every flop whose next state depends on an asynchronously asserted reset.

    python3 scripts/reset_reach.py [--design designs/vrob.json] [--replace OLD=NEW]
                                   [--async-input PORT[=VALUE]] [--out DIR]

The asserted reset must force each such flop's next state to a constant,
because a flop that samples the asynchronous edge then at worst enters reset
one cycle late. Any other flop can take a mix of old and new data. The design
file's macros are left as black boxes, so a hardened level is checked on its
own (for the lane, with --async-input lane_reset).

A synchroniser's output, the last asynchronously reset flops of a chain, may
reach the next state of one flop or black box input bit besides the chain's
own flops, and no more: flops that sample an assertion close to a clock edge
decide each on its own, so two of them can take it at different edges. One
flop deciding the edge, and every other register following that flop, keeps
the domain's registers in step. The rule does not apply to the ports named
by --async-input.
"""

import argparse
import json
import random
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SAMPLES = 4096
MASK = (1 << SAMPLES) - 1
STUBS = "(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule\n"

STATE = {"$dff": "CLK", "$adff": "CLK", "$dlatch": "EN"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$add", "$sub", "$mul", "$mux", "$pmux", "$bmux", "$demux",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}


def fail(message):
    print(f"RESET REACH FAIL: {message}")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------
def elaborate(design_path, replacements, out):
    design = json.loads(design_path.read_text())
    base = design_path.resolve().parent.parent
    files = []
    for name in design["files"]:
        for old, new in replacements:
            name = name.replace(old, new)
        files.append(base / name)

    # Macros without RTL get their simulation model, read as a black box
    macros = design.get("macros", [])
    defined = {path.stem for path in files}
    for macro in macros:
        if macro not in defined:
            model = next((folder / f"{macro}.sv" for folder in (base / "tb/models", ROOT / "tb/models")
                          if (folder / f"{macro}.sv").is_file()), None)
            if model is None:
                fail(f"no model of macro {macro}")
            files.append(model)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    out.mkdir(parents=True, exist_ok=True)
    stubs = out / "cell_stubs.v"
    stubs.write_text(STUBS)
    top = design["top"]
    netlist = out / f"{top}.json"
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in macros)
    script = (f"read_verilog -lib {stubs}; read_slang {blackboxes} --top {top} {' '.join(map(str, files))}; "
              f"hierarchy -top {top}; proc; flatten; memory; opt_expr; opt_dff -nodffe -nosdff; dffunmap; opt_clean; "
              f"write_json {netlist}")
    log = out / f"{top}.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except FileNotFoundError:
        fail("yosys is not on PATH")
    if result.returncode:
        fail(f"Yosys could not elaborate {top} (see {log})")
    return top, json.loads(netlist.read_text())["modules"][top]


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and kind not in STATE and kind not in COMBINATIONAL:
                fail(f"cell {name} of type {kind} is not supported")
            for port, bits in cell["connections"].items():
                output = cell["port_directions"][port] == "output"
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.driver[bit] = (name, port)
                    else:
                        self.readers[bit].append((name, port, index))
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = (name, None)

        # Readable name of each bit, shallowest public name first
        self.names = {}
        ranked = sorted(module["netnames"].items(),
                        key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), len(item[0])))
        for name, net in reversed(ranked):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names[bit] = (name, index, len(net["bits"]))

    def combinational_driver(self, bit):
        if isinstance(bit, str) or bit not in self.driver:
            return None
        name, port = self.driver[bit]
        if port is None or self.cells[name]["type"] not in COMBINATIONAL:
            return None
        return name

    def bit_name(self, bit):
        name, index, width = self.names.get(bit, (f"net{bit}", 0, 1))
        return name if width == 1 else f"{name}[{index}]"

    def clock_name(self, bit):
        source = self.driver.get(bit)
        if source is None:
            return self.bit_name(bit)
        name, port = source
        if port is None:
            return name
        cell = self.cells[name]
        if not cell["type"].startswith("$") and "CLK" in cell["connections"]:
            return self.clock_name(cell["connections"]["CLK"][0]) + " gated"
        return self.bit_name(bit)


def parameter(cell, name):
    text = str(cell["parameters"].get(name, "0"))
    return int(text.replace("x", "0").replace("z", "0"), 2)


# ---------------------------------------------------------------------------
# Structural reach
# ---------------------------------------------------------------------------
def reached_outputs(cell, port, index):
    """Output bits of a combinational cell that depend on one input bit."""
    kind = cell["type"]
    output = cell["connections"]["Y"]
    width = len(output)
    if kind in BITWISE or (kind == "$mux" and port != "S"):
        extends = parameter(cell, f"{port}_SIGNED") and index == len(cell["connections"][port]) - 1
        return output[index:] if extends else output[index:index + 1]
    if kind in ("$add", "$sub", "$neg"):
        return output[index:]
    if kind in ("$pmux", "$bmux") and port in ("A", "B") and not (kind == "$bmux" and port == "B"):
        return [output[index % width]]
    if kind == "$demux" and port == "A":
        return output[index::len(cell["connections"]["A"])]
    return output


def sinks_reached(netlist, sources, group):
    """Flop data bits and black box inputs that the source bits reach."""
    seen = set(sources)
    queue = list(sources)
    sinks = set()
    while queue:
        bit = queue.pop()
        for name, port, index in netlist.readers[bit]:
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                for target in reached_outputs(cell, port, index):
                    if not isinstance(target, str) and target not in seen:
                        seen.add(target)
                        queue.append(target)
            elif kind in STATE:
                if port == "D" and name not in group:
                    sinks.add((name, port, index))
            elif "clk" not in port.lower():
                sinks.add((name, port, index))
    return sinks


# ---------------------------------------------------------------------------
# Bit-parallel evaluation, one sample per bit of a Python integer
# ---------------------------------------------------------------------------
def extend(bits, width, signed):
    fill = bits[-1] if signed and bits else 0
    return (bits + [fill] * width)[:width]


def invert(bits):
    return [bit ^ MASK for bit in bits]


def add(left, right, carry):
    total = []
    for a, b in zip(left, right):
        total.append(a ^ b ^ carry)
        carry = (a & b) | (carry & (a ^ b))
    return total, carry


def select(condition, one, zero):
    return [(condition & a) | ((condition ^ MASK) & b) for a, b in zip(one, zero)]


def any_of(bits):
    result = 0
    for bit in bits:
        result |= bit
    return result


def at_least(left, right, signed):
    if signed:
        left = left[:-1] + [left[-1] ^ MASK]
        right = right[:-1] + [right[-1] ^ MASK]
    return add(left, invert(right), MASK)[1]


def shift(bits, amount, signed_amount, fill):
    """Shift towards the LSB by the amount, towards the MSB if it is negative."""
    width = len(bits)
    for position, condition in enumerate(amount):
        step = 1 << position
        if signed_amount and position == len(amount) - 1:
            step = -step
        if step > 0:
            moved = bits[step:] + [fill] * min(step, width)
        else:
            moved = [0] * min(-step, width) + bits[:step]
        bits = select(condition, moved[:width], bits)
    return bits


def evaluate(cell, value):
    kind = cell["type"]
    connections = cell["connections"]
    width = len(connections["Y"])
    a = [value(bit) for bit in connections.get("A", [])]
    b = [value(bit) for bit in connections.get("B", [])]
    s = [value(bit) for bit in connections.get("S", [])]
    a_signed = parameter(cell, "A_SIGNED")
    signed = a_signed and parameter(cell, "B_SIGNED")

    if kind in ("$mux", "$bwmux"):
        condition = s if kind == "$bwmux" else s * width
        return [(c & one) | ((c ^ MASK) & zero) for c, one, zero in zip(condition, b, a)]
    if kind == "$pmux":
        result = a
        for index in reversed(range(len(s))):
            result = select(s[index], b[index * width:(index + 1) * width], result)
        return result
    if kind == "$bmux":
        words = [a[index:index + width] for index in range(0, len(a), width)]
        for condition in s:
            words = [select(condition, words[index + 1], words[index]) for index in range(0, len(words), 2)]
        return words[0]
    if kind == "$demux":
        result = []
        for index in range(1 << len(s)):
            match = MASK
            for position, condition in enumerate(s):
                match &= condition if index >> position & 1 else condition ^ MASK
            result += [bit & match for bit in a]
        return result

    if kind in ("$not", "$pos", "$neg"):
        operand = extend(a, width, a_signed)
        if kind == "$neg":
            return add(invert(operand), [0] * width, MASK)[0]
        return invert(operand) if kind == "$not" else operand
    if kind in ("$and", "$or", "$xor", "$xnor"):
        left, right = extend(a, width, signed), extend(b, width, signed)
        if kind == "$and":
            return [x & y for x, y in zip(left, right)]
        if kind == "$or":
            return [x | y for x, y in zip(left, right)]
        result = [x ^ y for x, y in zip(left, right)]
        return invert(result) if kind == "$xnor" else result
    if kind in ("$add", "$sub"):
        left, right = extend(a, width, signed), extend(b, width, signed)
        if kind == "$sub":
            return add(left, invert(right), MASK)[0]
        return add(left, right, 0)[0]
    if kind == "$mul":
        left, right = extend(a, width, signed), extend(b, width, signed)
        result = [0] * width
        for position, condition in enumerate(right):
            partial = [0] * position + [bit & condition for bit in left]
            result = add(result, partial[:width], 0)[0]
        return result

    if kind in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
        size = max(width, len(a))
        operand = extend(a, size, a_signed)
        if kind in ("$shl", "$sshl"):
            result = list(reversed(shift(list(reversed(operand)), b, False, 0)))
        else:
            fill = operand[-1] if kind == "$sshr" and a_signed else 0
            result = shift(operand, b, kind in ("$shift", "$shiftx") and parameter(cell, "B_SIGNED"), fill)
        return extend(result, width, False)

    # One-bit results
    if kind in ("$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"):
        size = max(len(a), len(b))
        left, right = extend(a, size, signed), extend(b, size, signed)
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            result = any_of([x ^ y for x, y in zip(left, right)])
            result = result ^ MASK if kind in ("$eq", "$eqx") else result
        else:
            result = {"$ge": at_least(left, right, signed), "$lt": at_least(left, right, signed) ^ MASK,
                      "$le": at_least(right, left, signed), "$gt": at_least(right, left, signed) ^ MASK}[kind]
    elif kind == "$logic_not":
        result = any_of(a) ^ MASK
    elif kind == "$logic_and":
        result = any_of(a) & any_of(b)
    elif kind == "$logic_or":
        result = any_of(a) | any_of(b)
    elif kind in ("$reduce_or", "$reduce_bool"):
        result = any_of(a)
    elif kind == "$reduce_and":
        result = any_of(invert(a)) ^ MASK
    else:
        result = 0
        for bit in a:
            result ^= bit
        result = result ^ MASK if kind == "$reduce_xnor" else result
    return extend([result], width, False)


def cone(netlist, bits):
    """Combinational cells behind the bits in evaluation order, and the cone's inputs."""
    order, visited, inputs = [], set(), set()
    for root in bits:
        driver = netlist.combinational_driver(root)
        if driver is None:
            if not isinstance(root, str):
                inputs.add(root)
            continue
        stack = [(driver, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                order.append(name)
                continue
            if name in visited:
                continue
            visited.add(name)
            stack.append((name, True))
            cell = netlist.cells[name]
            for port, connected in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    continue
                for bit in connected:
                    driver = netlist.combinational_driver(bit)
                    if driver is None and not isinstance(bit, str):
                        inputs.add(bit)
                    elif driver is not None and driver not in visited:
                        stack.append((driver, False))
    return order, inputs


# The samples are random, not a proof. A next state that varies for only a
# few values of a wide input can pass as forced, so every quarter of the
# samples leans towards 0 or 1 to reach the ends of counters and compares.
def random_word(generator):
    quarter = SAMPLES // 4
    fair = generator.getrandbits(SAMPLES) & ((1 << 2 * quarter) - 1)
    sparse = generator.getrandbits(SAMPLES) & generator.getrandbits(SAMPLES) & generator.getrandbits(SAMPLES)
    dense = generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES) | generator.getrandbits(SAMPLES)
    return fair | (sparse & ((1 << quarter) - 1) << 2 * quarter) | (dense & ((1 << quarter) - 1) << 3 * quarter)


def simulate(netlist, order, inputs, fixed, generator):
    values = {bit: random_word(generator) for bit in inputs}
    values.update(fixed)

    def value(bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        return values[bit]

    for name in order:
        cell = netlist.cells[name]
        for bit, result in zip(cell["connections"]["Y"], evaluate(cell, value)):
            values[bit] = result
    return value


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
def synchroniser_outputs(netlist):
    """Asynchronously reset flops by their reset, with the asserted value of each Q bit."""
    groups = defaultdict(dict)
    members = defaultdict(set)
    for name, cell in netlist.cells.items():
        if cell["type"] != "$adff":
            continue
        reset = cell["connections"]["ARST"][0]
        value = format(parameter(cell, "ARST_VALUE"), f"0{len(cell['connections']['Q'])}b")[::-1]
        for bit, asserted in zip(cell["connections"]["Q"], value):
            groups[reset][bit] = MASK if asserted == "1" else 0
        members[reset].add(name)

    # Last flop of each chain
    sources = []
    for reset, fixed in groups.items():
        feeding = {bit for name in members[reset] for bit in netlist.cells[name]["connections"]["D"]}
        outputs = [bit for bit in fixed if bit not in feeding]
        label = " ".join(sorted({netlist.bit_name(bit) for bit in outputs}))
        asserted = "".join("1" if fixed[bit] else "0" for bit in outputs)
        sources.append((label, f"synchroniser output of {netlist.bit_name(reset)}, asserted {asserted}",
                        fixed, members[reset]))
    return sources


def port_sources(netlist, specifications):
    sources = []
    for specification in specifications:
        port, _, level = specification.partition("=")
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
            fail(f"no input port {port}")
        value = MASK if level in ("", "1") else 0
        fixed = {bit: value for bit in netlist.ports[port]["bits"]}
        sources.append((port, f"input port, asserted {'1' if value else '0'}", fixed, set()))
    return sources


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def ranges(indices):
    indices = sorted(indices)
    runs, start = [], indices[0]
    for previous, index in zip(indices, indices[1:] + [None]):
        if index != previous + 1:
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            start = index
    return "[" + ",".join(reversed(runs)) + "]"


def shared_prefix(left, right):
    length = 0
    for x, y in zip(left, right):
        if x != y:
            break
        length += 1
    return length


def describe(netlist, sink):
    """Register name, bit index, register width and clock of a reached data bit."""
    name, port, index = sink
    cell = netlist.cells[name]
    if cell["type"] in STATE:
        register, position, width = netlist.names.get(cell["connections"]["Q"][index], (name, index, 1))
        if name.startswith("$driver$"):
            register, position, width = name[len("$driver$"):], index, len(cell["connections"]["Q"])
        clock = netlist.clock_name(cell["connections"][STATE[cell["type"]]][0])
        return register, position, width, clock
    clocks = [pin for pin in cell["connections"] if "clk" in pin.lower() and cell["port_directions"][pin] == "input"]
    clock = "none"
    if clocks:
        nearest = max(clocks, key=lambda pin: shared_prefix(pin, port))
        clock = netlist.clock_name(cell["connections"][nearest][0])
    return f"{name}.{port}", index, len(cell["connections"][port]), clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "designs/vrob.json")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="path prefix of the design file's sources to replace")
    parser.add_argument("--async-input", action="append", default=[], metavar="PORT[=VALUE]",
                        help="input port taken as an asynchronously asserted reset")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/reset_reach")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    replacements = [tuple(item.split("=", 1)) for item in args.replace]
    top, module = elaborate(args.design, replacements, args.out)
    netlist = Netlist(module)
    sources = synchroniser_outputs(netlist) + port_sources(netlist, args.async_input)
    if not sources:
        fail(f"no asynchronously reset flop or named port in {top}")

    rows = defaultdict(list)
    samplers = []
    generator = random.Random(args.seed)
    for reset, description, fixed, group in sources:
        sinks = sorted(sinks_reached(netlist, list(fixed), group))
        print(f"{top}: {reset} ({description}) reaches {len(sinks)} flop inputs")
        if group and len(sinks) > 1:
            samplers.append((reset, sinks))
        if not sinks:
            continue

        bits = [netlist.cells[name]["connections"][port][index] for name, port, index in sinks]
        order, inputs = cone(netlist, bits)
        value = simulate(netlist, order, inputs, fixed, generator)
        for sink, bit in zip(sinks, bits):
            result = value(bit)
            status = "forced 0" if result == 0 else "forced 1" if result == MASK else "not forced"
            register, position, width, clock = describe(netlist, sink)
            rows[(status != "not forced", register, width, clock, reset, status)].append(position)

    # Table
    header = ("Flop", "Bits", "Clock", "Reset", "Next state")
    table = []
    for (_, register, width, clock, reset, status), positions in sorted(rows.items()):
        name = register if width == 1 else register + ranges(positions)
        table.append((name, str(len(positions)), clock, reset, status))
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    print()
    for row in [header, tuple("-" * width for width in widths)] + table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print()

    # Synchroniser outputs sampled by more than one flop
    for reset, sinks in samplers:
        print(f"{reset} is sampled by {len(sinks)} flop or black box input bits, at most 1 allowed:")
        registers = defaultdict(list)
        for sink in sinks:
            register, position, width, clock = describe(netlist, sink)
            registers[(register, width, clock)].append(position)
        for (register, width, clock), positions in sorted(registers.items()):
            name = register if width == 1 else register + ranges(positions)
            print(f"  {name} ({len(positions)} bits, {clock})")
        print()

    failing = sum(len(positions) for key, positions in rows.items() if key[-1] == "not forced")
    sampled = sum(len(sinks) for _, sinks in samplers)
    if failing or sampled:
        print(f"RESET REACH FAIL: {failing} flops not forced, {len(samplers)} synchroniser outputs "
              f"sampled by {sampled} flop or black box input bits")
        return 1
    print("RESET REACH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
