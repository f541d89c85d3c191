#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

ROOT = simulation.ROOT
SHIFT_PERIOD_NS = 10
PROGRESS_CYCLES = 500

# Every chain shifts a header, its own index in eight bits and an
# alternating tail, so that a swapped chain shows another index
HEADER = [1, 1, 1, 0, 1, 0, 0, 0]
TAIL = [0, 1] * 8

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

HELP_EPILOG = """
The check reads the level's netlist after scan stitching, traces every chain
from scan_out[k] back to scan_in[k] through scan flops (each inverts, since
SDFH has only QN), buffers, inverters and hardened blocks, and then simulates
the netlist in shift mode (scan_en = 1, test_mode = 1, every clock at 10 ns)
from an unknown state. Chain k must show its pattern at scan_out[k] first
after exactly its traced length in cycles, with the traced inversion, and be
unknown until then. Every scan flop must lie on exactly one chain, and every
flop of a chain must have one clock. With --balance, no chain that stays
within the level may be longer than the longest chain through a hardened
block, so that the blocks and not the level set the shift time.

At the top, the tile netlist of the same stage stands for each tile and
models/fakeregfile_64x64.sv for each SRAM. Kit cells are modelled from the
typical Liberty files of the platform.

Run from the project's root, with the simulator hook in SIM_RUN or
--simulator (make sets it from tools/tools.mk):

  scripts/scan_shift.py rqn_tile
  scripts/scan_shift.py warbler_rqn --stage 3_place --balance

tests/cases/scan/run_cases.py runs the check on small netlists, one good
and one broken in each way, and expects each to fail where it is broken.

Each item prints PASS or FAIL, and the run ends with 'N passed, M failed'.
The exit status is 0 when every item passed, 1 when an item failed and 2
when an input can't be read or the simulation can't run.
"""


class InputError(Exception):
    pass


# Read structural netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def identifier(word):
    word = word.strip()
    return word[1:].strip() if word.startswith("\\") else word


def parse_range(text):
    match = re.fullmatch(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text.strip())
    if not match:
        raise InputError(f"cannot read the range {text}")
    return int(match.group(1)), int(match.group(2))


def range_indices(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "{([":
            depth += 1
        elif char in "})]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


# Bits of an expression, most significant first: (name, index) or ("'", value)
def expression_bits(text, module):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1].strip()
        replication = re.fullmatch(r"(\d+)\s*(\{.*\})", inner, re.S)
        if replication:
            return int(replication.group(1)) * expression_bits(replication.group(2), module)
        bits = []
        for part in split_top(inner):
            bits.extend(expression_bits(part, module))
        return bits
    constant = re.fullmatch(r"(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width = int(constant.group(1) or 32)
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "b":
            value = digits.rjust(width, "0")[-width:]
        else:
            value = format(int(digits, 16 if constant.group(2) == "h" else 10), f"0{width}b")[-width:]
        return [("'", bit) for bit in value]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?", text, re.S)
    if not match:
        raise InputError(f"cannot read the expression {text!r} in {module.name}")
    name = identifier(match.group(1))
    select = match.group(2)
    if select:
        inside = select[1:-1]
        if ":" in inside:
            return [(name, index) for index in range_indices(parse_range(select))]
        return [(name, int(inside))]
    if name in module.ranges:
        return [(name, index) for index in range_indices(module.ranges[name])]
    return [(name, None)]


def parse_netlist(path, modules):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    found = []
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(identifier(match.group(1)))
        module.port_order = [identifier(word) for word in match.group(2).split(",") if word.strip()]
        for statement in match.group(3).split(";"):
            parse_statement(statement.strip(), module)
        modules[module.name] = module
        found.append(module.name)
    if not found:
        raise InputError(f"no module in {path}")
    return found


def parse_statement(statement, module):
    if not statement:
        return
    keyword = re.match(r"(input|output|inout|wire|assign)\b", statement)
    if keyword and keyword.group(1) != "assign":
        rest = statement[keyword.end():].strip()
        bounds = None
        if rest.startswith("["):
            close = rest.index("]")
            bounds = parse_range(rest[:close + 1])
            rest = rest[close + 1:]
        for word in rest.split(","):
            name = identifier(word)
            if not name:
                continue
            if bounds:
                module.ranges[name] = bounds
            if keyword.group(1) != "wire":
                module.ports[name] = keyword.group(1)
        return
    if keyword:
        left, right = statement[keyword.end():].split("=", 1)
        module.assigns.append((left.strip(), right.strip()))
        return
    match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise InputError(f"cannot read the statement {statement[:80]!r} in {module.name}")
    instance = Instance(identifier(match.group(2)), identifier(match.group(1)))
    for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
        instance.pins[pin.group(1)] = pin.group(2)
    module.instances[instance.name] = instance


def read_cell_ports(paths):
    ports = {}
    for path in paths:
        text = strip_comments(simulation.read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(3)):
                for word in re.sub(r"\[[^\]]*\]", " ", declaration.group(2)).split(","):
                    if word.strip():
                        directions[word.strip()] = declaration.group(1)
            ports[match.group(1)] = directions
    return ports


# Connectivity of one module, at the level of bits

class Connectivity:
    def __init__(self, module, modules, cell_ports):
        self.module = module
        self.drivers = {}
        self.pin_bits = {}
        self.problems = []
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in expression_bits(name, module):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            targets = expression_bits(left, module)
            sources = expression_bits(right, module)
            for target, source in zip(targets, sources):
                self.drivers[target] = ("assign", source)
        for instance in module.instances.values():
            if instance.cell in modules:
                child = modules[instance.cell]
                directions = child.ports
            elif instance.cell in cell_ports:
                child = None
                directions = cell_ports[instance.cell]
            else:
                child = None
                directions = {}
            bits_by_pin = {}
            for pin, text in instance.pins.items():
                bits = expression_bits(text, module)
                if not bits:
                    continue
                if child is not None and pin in child.ranges:
                    indices = range_indices(child.ranges[pin])
                elif not directions and len(bits) > 1:
                    # Macro without a structural view: its pins drive nothing that is traced
                    indices = list(range(len(bits) - 1, -1, -1))
                else:
                    indices = [None]
                if len(indices) != len(bits):
                    self.problems.append(f"{instance.name}.{pin}: {len(bits)} bits for {len(indices)}")
                    continue
                bits_by_pin[pin] = dict(zip(indices, bits))
                if directions.get(pin) == "output":
                    for index, bit in zip(indices, bits):
                        if bit[0] != "'":
                            self.drivers[bit] = ("pin", instance.name, pin, index)
            self.pin_bits[instance.name] = bits_by_pin

    def pin(self, instance, pin, index=None):
        bits = self.pin_bits[instance].get(pin)
        if not bits:
            return None
        return bits.get(index)


class Chain:
    def __init__(self):
        self.flops = []
        self.parity = 0
        self.blocks = []
        self.end = None


class Tracer:
    def __init__(self, modules, cell_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.connectivity = {}
        self.block_chains = {}
        self.clock_cache = {}

    def net_map(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.cell_ports)
        return self.connectivity[name]

    # Follow a chain back from a bit to where it starts
    def trace(self, module_name, bit):
        nets = self.net_map(module_name)
        module = self.modules[module_name]
        chain = Chain()
        seen = set()
        while True:
            if bit in seen:
                chain.end = ("loop", bit)
                return chain
            seen.add(bit)
            if bit[0] == "'":
                chain.end = ("constant", bit[1])
                return chain
            driver = nets.drivers.get(bit)
            if driver is None:
                chain.end = ("open", bit)
                return chain
            if driver[0] == "port":
                chain.end = ("port", bit)
                return chain
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, name, pin, index = driver
            instance = module.instances[name]
            if instance.cell in self.modules:
                inner = self.block_chain(instance.cell, (pin, index))
                chain.blocks.append((name, instance.cell, pin, index, inner))
                chain.parity ^= inner.parity
                if inner.end[0] != "port":
                    chain.end = ("block", f"{name}: {describe_end(inner.end)}")
                    return chain
                in_name, in_index = inner.end[1]
                bit = nets.pin(name, in_name, in_index)
                if bit is None:
                    chain.end = ("open", (f"{name}.{in_name}", in_index))
                    return chain
                continue
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                chain.flops.append(name)
                chain.parity ^= 1
                bit = nets.pin(name, "SI")
                if bit is None:
                    chain.end = ("open", (f"{name}.SI", None))
                    return chain
                continue
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                if INVERTER.match(instance.cell):
                    chain.parity ^= 1
                bit = nets.pin(name, "A")
                if bit is None:
                    chain.end = ("open", (f"{name}.A", None))
                    return chain
                continue
            chain.end = ("cell", f"{name} ({instance.cell}) pin {pin}")
            return chain

    def block_chain(self, cell, output_bit):
        key = (cell, output_bit)
        if key not in self.block_chains:
            self.block_chains[key] = self.trace(cell, output_bit)
        return self.block_chains[key]

    # Clock port that reaches a bit through buffers, inverters and clock gates
    def clock_of(self, module_name, bit):
        key = (module_name, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        nets = self.net_map(module_name)
        module = self.modules[module_name]
        result = None
        current = bit
        for _ in range(256):
            driver = nets.drivers.get(current)
            if driver is None:
                break
            if driver[0] == "port":
                result = current[0]
                break
            if driver[0] == "assign":
                current = driver[1]
                continue
            _, name, pin, _ = driver
            cell = module.instances[name].cell
            if CLOCK_GATE.match(cell):
                current = nets.pin(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                current = nets.pin(name, "A")
            else:
                break
            if current is None:
                break
        self.clock_cache[key] = result
        return result

    # Clock ports of the level that clock the flops of a chain
    def chain_clocks(self, module_name, chain):
        nets = self.net_map(module_name)
        clocks = set()
        for flop in chain.flops:
            clock_bit = nets.pin(flop, "CLK")
            clocks.add(self.clock_of(module_name, clock_bit) if clock_bit else None)
        for name, cell, _, _, inner in chain.blocks:
            for clock in self.chain_clocks(cell, inner):
                outer = nets.pin(name, clock) if clock else None
                clocks.add(self.clock_of(module_name, outer) if outer else None)
        return clocks

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        return [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.cell)]

    def plain_flops(self, module_name):
        module = self.modules[module_name]
        return [name for name, instance in module.instances.items()
                if re.match(r"^(DFF|DHL|DLL|SDF)", instance.cell) and not SCAN_FLOP.match(instance.cell)]


def describe_end(end):
    kind, where = end
    if kind == "port":
        name, index = where
        return f"port {name}" + (f"[{index}]" if index is not None else "")
    if kind == "open":
        name, index = where
        return f"net {name}" + (f"[{index}]" if index is not None else "") + " with no driver"
    if kind == "constant":
        return f"constant {where}"
    if kind == "loop":
        return "a loop"
    return f"{kind} {where}"


def chain_length(chain):
    return len(chain.flops) + sum(chain_length(inner) for _, _, _, _, inner in chain.blocks)


def chain_route(chain):
    parts = []
    if chain.flops:
        parts.append(f"{len(chain.flops)} own flops")
    for name, _, pin, index, inner in chain.blocks:
        parts.append(f"{name} {pin}[{index}] ({chain_length(inner)})")
    return ", ".join(parts) or "no flops"


# Shift bench

def pattern(index):
    return HEADER + [int(bit) for bit in format(index % 256, "08b")] + TAIL


def write_bench(path, top, module, cycles, clocks, enables):
    scan_high, scan_low = module.ranges.get("scan_in", (0, 0))
    width = scan_high - scan_low + 1
    length = len(pattern(0))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int PATTERN_BITS = {length};")
    lines.append("")
    present = [clock for clock in clocks if module.ports.get(clock) == "input"]
    for clock in present:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  logic [{scan_high}:{scan_low}] scan_in = '0;")
    lines.append(f"  wire [{scan_high}:{scan_low}] scan_out;")
    lines.append(f"  logic [PATTERN_BITS-1:0] patterns [{scan_high}:{scan_low}];")
    lines.append("")
    lines.append("  // Shift clocks at 100 MHz, in phase")
    for clock in present:
        lines.append(f"  always #({SHIFT_PERIOD_NS / 2}) {clock} = ~{clock};")
    lines.append("")
    connections = []
    for name in module.port_order:
        direction = module.ports.get(name)
        if name in present or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input" and name in enables:
            connections.append(f"    .{name}('1)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Load each chain's pattern")
    lines.append("  initial begin")
    for index in range(scan_low, scan_high + 1):
        bits = "".join(str(bit) for bit in pattern(index))
        lines.append(f"    patterns[{index}] = {length}'b{bits};")
    lines.append("  end")
    lines.append("")
    lines.append("  // Apply a bit before each rising edge and print scan_out after it")
    lines.append("  initial begin")
    lines.append(f"    for (int chain = {scan_low}; chain <= {scan_high}; chain++) begin")
    lines.append("      scan_in[chain] = patterns[chain][PATTERN_BITS-1];")
    lines.append("    end")
    clock = present[0] if present else "clk"
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append(f"      @(posedge {clock});")
    lines.append(f"      @(negedge {clock});")
    lines.append("      $display(\"SHIFT %0d %b\", cycle, scan_out);")
    lines.append(f"      for (int chain = {scan_low}; chain <= {scan_high}; chain++) begin")
    lines.append("        scan_in[chain] = (cycle < PATTERN_BITS) ? patterns[chain][PATTERN_BITS-1-cycle] : 1'b0;")
    lines.append("      end")
    lines.append(f"      if (cycle % {PROGRESS_CYCLES} == 0) begin")
    lines.append("        $display(\"shift: cycle %0d of %0d\", cycle, CYCLES);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"shift: done after %0d cycles\", CYCLES);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return width


# Compare scan_out of one chain with what its trace predicts
def judge_chain(samples, index, scan_low, width, length, parity):
    bits = pattern(index)
    position = width - 1 - (index - scan_low)
    column = [(cycle, text[position]) for cycle, text in samples]
    defined = [cycle for cycle, value in column if value in "01"]
    first = defined[0] if defined else None
    if length is None:
        return False, f"first defined at cycle {first}" if first else "never defined"
    if first != length:
        seen = f"first defined at cycle {first}" if first else "never defined"
        return False, f"{seen}, expected at cycle {length}"
    for cycle, value in column:
        if cycle < length:
            continue
        offset = cycle - length
        expected = (bits[offset] if offset < len(bits) else 0) ^ parity
        if value != str(expected):
            return False, f"cycle {cycle}: {value}, expected {expected} (pattern bit {offset})"
    return True, f"pattern from cycle {length}"


def default_inputs(level, stage):
    netlists = [os.path.join(ROOT, "build", level, f"{stage}.v")]
    models = []
    if level == "warbler_rqn":
        netlists.append(os.path.join(ROOT, "build", "rqn_tile", f"{stage}.v"))
        models.append(os.path.join(ROOT, "models", "fakeregfile_64x64.sv"))
    return netlists, models


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("top", help="level, or the top module of --netlist")
    parser.add_argument("--stage", default="3_1_place_gp", help="flow stage whose netlists are read")
    parser.add_argument("--netlist", action="append", default=[], help="structural netlist, the level's first")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--enables", default="scan_en,test_mode", help="inputs held at 1 in shift")
    parser.add_argument("--simulator", help="simulator hook, else SIM_RUN")
    parser.add_argument("--work", help="scratch folder, else build/checks/scan/TOP")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--balance", action="store_true",
                        help="fail when a chain of the level's own is longer than every chain through a block")
    args = parser.parse_args()

    started = time.time()
    if args.netlist:
        netlists, models = args.netlist, args.model
    else:
        netlists, models = default_inputs(args.top, args.stage)
        models += args.model
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "checks", "scan", args.top))
    os.makedirs(work, exist_ok=True)

    # Read the netlists and the cell pins
    try:
        command = simulation.simulator_command(args.simulator)
        cell_models = simulation.write_cell_models(os.path.join(work, "cells"))
        cell_ports = read_cell_ports(cell_models)
        modules = {}
        for path in netlists:
            names = parse_netlist(path, modules)
            print(f"scan: read {path} ({', '.join(names)})")
        if args.top not in modules:
            raise InputError(f"no module {args.top} in {', '.join(netlists)}")
        top = modules[args.top]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise InputError(f"{args.top} has no scan_in or scan_out port")
        tracer = Tracer(modules, cell_ports)
        problems = [problem for name in modules for problem in tracer.net_map(name).problems]
        if problems:
            raise InputError("; ".join(problems[:5]))
    except (InputError, simulation.SetupError) as error:
        simulation.fail_setup("scan", error)

    # Trace every chain from its output
    scan_high, scan_low = top.ranges.get("scan_out", (0, 0))
    traces = {}
    for index in range(scan_low, scan_high + 1):
        chain = tracer.trace(args.top, ("scan_out", index))
        traces[index] = chain
        print(f"scan: traced scan_out[{index}]: {chain_length(chain)} flops ({chain_route(chain)}), "
              f"from {describe_end(chain.end)}")

    # Simulate the shift
    longest = max(chain_length(chain) for chain in traces.values())
    cycles = longest + len(pattern(0)) + 4
    bench = os.path.join(work, "scan_shift_bench.sv")
    width = write_bench(bench, args.top, top, cycles, args.clocks.split(","), args.enables.split(","))
    samples = []

    def handle(line):
        if line.startswith("SHIFT "):
            _, cycle, text = line.split()
            samples.append((int(cycle), text.lower()))
        elif line.startswith("shift:"):
            print(line, flush=True)

    print(f"scan: simulating {cycles} shift cycles of {args.top} at {SHIFT_PERIOD_NS} ns")
    try:
        status, seconds, log_path = simulation.run_simulation(
            command, "scan_shift_bench", cell_models + netlists + models + [bench], work, handle, args.timeout)
    except simulation.SetupError as error:
        simulation.fail_setup("scan", error)
    print(f"scan: simulation ended with status {status} after {seconds:.1f} s, log {log_path}")
    complete = status == 0 and len(samples) == cycles and all(len(text) == width for _, text in samples)

    # Judge each chain
    passed = 0
    failed = 0

    def item(name, good, detail):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)

    item("simulation", complete, f"{len(samples)} of {cycles} cycles printed, status {status}")
    covered = {}
    for index, chain in traces.items():
        length = chain_length(chain)
        problems = []
        if chain.end != ("port", ("scan_in", index)):
            problems.append(f"starts at {describe_end(chain.end)}, not scan_in[{index}]")
        clocks = tracer.chain_clocks(args.top, chain)
        clock_names = ", ".join(sorted(str(clock) for clock in clocks))
        if len(clocks) != 1 or None in clocks:
            problems.append(f"clocks {clock_names}")
        if length == 0:
            problems.append("no flops")
        for flop in chain.flops:
            covered.setdefault(flop, []).append(index)
        for name, _, pin, pin_index, _ in chain.blocks:
            covered.setdefault(f"{name} {pin}[{pin_index}]", []).append(index)
        expected = length if length else None
        if complete:
            good, seen = judge_chain(samples, index, scan_low, width, expected, chain.parity)
        else:
            good, seen = False, "no simulation result"
        inversion = "inverted" if chain.parity else "not inverted"
        detail = f"{length} flops on {clock_names}, {inversion}, {seen}"
        if problems:
            detail += "; " + "; ".join(problems)
        item(f"chain scan_out[{index}]", good and not problems, detail)

    # Every scan flop on one chain, at this level and inside each block
    own = tracer.scan_flops(args.top)
    missing = [name for name in own if name not in covered]
    repeated = [name for name, chains in covered.items() if len(chains) > 1]
    plain = tracer.plain_flops(args.top)
    block_flops = 0
    for instance in top.instances.values():
        if instance.cell not in modules:
            continue
        inner_flops = tracer.scan_flops(instance.cell)
        plain += [f"{instance.name}/{name}" for name in tracer.plain_flops(instance.cell)]
        block_flops += len(inner_flops)
        on_chain = set()
        for output in range_indices(modules[instance.cell].ranges.get("scan_out", (0, 0))):
            key = f"{instance.name} scan_out[{output}]"
            if key not in covered:
                missing.append(key)
            on_chain.update(tracer.block_chain(instance.cell, ("scan_out", output)).flops)
        missing += [f"{instance.name}/{name}" for name in inner_flops if name not in on_chain]
    total = len(own) + block_flops
    problems = [f"{len(missing)} not on a chain ({', '.join(missing[:4])})"] if missing else []
    problems += [f"{len(repeated)} on several chains ({', '.join(repeated[:4])})"] if repeated else []
    problems += [f"{len(plain)} flops without scan ({', '.join(plain[:4])})"] if plain else []
    item("scan flops on one chain each", not problems,
         f"{total} scan flops ({len(own)} own)" + ("; " + "; ".join(problems) if problems else ""))

    # Chains of the level's own against the chains through blocks
    if args.balance:
        block_lengths = [chain_length(chain) for chain in traces.values() if chain.blocks]
        own_lengths = {index: chain_length(chain) for index, chain in traces.items() if not chain.blocks}
        if not block_lengths:
            item("chain balance", False, f"no chain of {args.top} passes through a hardened block")
        else:
            limit = max(block_lengths)
            longer = [f"scan_out[{index}] has {length}" for index, length in own_lengths.items() if length > limit]
            shown = sorted(own_lengths.values())
            detail = (f"{len(own_lengths)} own chains of {shown[0]} to {shown[-1]} flops, "
                      f"{len(block_lengths)} through blocks of at most {limit}") if shown else "no own chains"
            if longer:
                detail += "; longer: " + ", ".join(longer[:6])
            item("chain balance", not longer, detail)

    print(f"scan: {args.top} took {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
