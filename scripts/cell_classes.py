#!/usr/bin/env python3
# Cell count by class

import argparse
import os
import re
import sys

# Kit cells carry a flavour suffix, and anything else is a hard macro
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")

# Classes in table order. Each class added in layout is known by the name
# that its flow step gives an instance, and its master must fit too.
SYNTHESIZED = [
    ("flops", "Flops", "synthesis, scan swap"),
    ("clock_gates", "Clock gates", "synthesis"),
    ("logic", "Other logic", "synthesis"),
]
ADDED = [
    ("rebuilt", "Logic rebuilt for setup", "setup repair", r"remap\d+", KIT_CELL),
    ("link_repeaters", "Link repeaters", "top placement", r"link_(repeater|root)\d+", BUFFER),
    ("wire_buffers", "Buffers on routed wires", "routed repair", r"wire\d+", BUFFER),
    ("hold", "Hold buffers", "hold repair", r"hold\d+", BUFFER),
    ("hold_floor", "Hold buffers of the SS floor", "routed ECO", r"hold_floor\d+", BUFFER),
    ("clock_buffers", "Clock tree buffers and inverters", "clock tree",
     r"clkbuf_\w+|sram_clock\d+|tile_clock\d+", BUFFER_OR_INVERTER),
    ("clock_gate_copies", "Clock gate copies", "clock tree", r"clone_\d+_\w+", CLOCK_GATE),
    ("enable_buffers", "Clock gate enable buffers", "clock tree", r"clkgate_enable\d+", BUFFER_OR_INVERTER),
    ("useful_skew", "Useful-skew clock buffers", "routed ECO", r"useful_skew\d+", BUFFER),
    ("slew_repeaters", "Slew repeaters on routed links", "routed ECO", r"slew_repeater\d+", BUFFER),
    ("port_buffers", "Port buffers", "placement repair", r"(input|output)\d+", BUFFER),
    ("slew_buffers", "Slew, load and length buffers", "design repair", r"(load_slew|max_length)\d+", BUFFER),
    ("setup_buffers", "Setup buffers", "setup repair", r"rebuffer\d+", BUFFER_OR_INVERTER),
]
PHYSICAL = [
    ("taps", "Taps and end caps", "floorplan", r"TAP_TAPCELL_ROW_\w+|PHY_EDGE_ROW_\w+", re.compile(r"^TAPCELL\w*_ASAP7_75t_")),
    ("fill", "Fill and decaps", "final", r"FILLER_\d+_\d+", re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_")),
]
TIE_CELLS = ("ties", "Tie cells added in layout", "tie repair")
MACROS = ("macros", "Hard macros (tiles, SRAMs)", "synthesis")

# Repair names a new tie cell after the load that it takes over, with a count
TIE_NAME = re.compile(r"^(.+)_\d+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

HELP_EPILOG = """
Every instance of the DEF's COMPONENTS section is put in exactly one class.
An instance whose name is in the synthesized netlist is synthesized logic or
a hard macro, whatever its master is now (scan swap and sizing keep names).
Any other instance is classed by the name that its flow step gave it, and its
master must suit that class. An instance that fits no class, a missing or
unreadable file, or a DEF whose COMPONENTS count differs from the instances
read fails the run.

The exit status is 0 when every instance is classed, 1 when some fit no
class and 2 when an input can't be read. Example:

  scripts/cell_classes.py --block rqn_tile build/rqn_tile/6_final.def build/rqn_tile/1_synth.v \\
    --block warbler_rqn build/warbler_rqn/6_1_final.def build/warbler_rqn/1_synth.v \\
    --out build/cell_classes.txt
"""


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_synthesized(path, module):
    """Instance names of one module of a netlist, as {name: master}."""
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    names = {}
    current = None
    found = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0]
                found = found or current == module
            elif words[0] == "endmodule":
                current = None
            elif current == module:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names[plain(match.group(2))] = match.group(1)
    if not found:
        raise InputError(f"{path} has no module {module}")
    if not names:
        raise InputError(f"module {module} of {path} holds no instance")
    return names


def read_components(path):
    """Instances of a DEF as [(name, master)], and the count that its section declares."""
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    declared = None
    components = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise InputError(f"{path}: unreadable component line: {line.strip()}")
                components.append((plain(words[1]), words[2]))
        else:
            raise InputError(f"{path} has no complete COMPONENTS section")
    return components, declared


def classify(components, synthesized):
    """Counts by class key, and the instances that fit no class."""
    counts = {key: 0 for key, *_ in SYNTHESIZED + ADDED + PHYSICAL}
    counts[TIE_CELLS[0]] = 0
    counts[MACROS[0]] = 0
    present = set()
    unclassed = []
    names = {name for name, _ in components}
    added = [(key, re.compile(rf"^({pattern})$"), master) for key, _, _, pattern, master in ADDED + PHYSICAL]

    for name, master in components:
        if name in synthesized:
            present.add(name)
            if not KIT_CELL.search(master):
                counts["macros"] += 1
            elif FLOP.match(master):
                counts["flops"] += 1
            elif CLOCK_GATE.match(master):
                counts["clock_gates"] += 1
            else:
                counts["logic"] += 1
            continue

        key = None
        for candidate, pattern, master_pattern in added:
            if pattern.match(name):
                key = candidate if master_pattern.search(master) else None
                break
        if key is None and TIE.match(master):
            match = TIE_NAME.match(name)
            if match and (match.group(1) in synthesized or match.group(1) in names):
                key = TIE_CELLS[0]
        if key is None:
            unclassed.append((name, master))
        else:
            counts[key] += 1
    return counts, present, unclassed


def main():
    parser = argparse.ArgumentParser(description="Counts the instances of final DEFs by class.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--block", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "NETLIST"),
                        help="level name (its module), final DEF and synthesized netlist")
    parser.add_argument("--out", required=True, help="file for the table")
    args = parser.parse_args()

    # Read and class each level
    results = []
    failed = False
    try:
        for block, def_path, netlist_path in args.block:
            print(f"cells: reading {netlist_path}")
            synthesized = read_synthesized(netlist_path, block)
            print(f"cells: reading {def_path}")
            components, declared = read_components(def_path)
            counts, present, unclassed = classify(components, synthesized)
            print(f"cells: {block}: {len(components)} instances, {len(synthesized)} synthesized, {len(present)} of them in the DEF")
            if unclassed:
                failed = True
                listed = ", ".join(f"{name} ({master})" for name, master in unclassed[:10])
                print(f"FAIL  classes {block}: {len(unclassed)} instances fit no class, such as {listed}")
            if sum(counts.values()) != declared:
                failed = True
                print(f"FAIL  sum {block}: the classes sum to {sum(counts.values())}, and the DEF declares {declared} components")
            removed = [master for name, master in synthesized.items() if name not in present]
            results.append((block, counts, declared, len(synthesized), removed))
    except (InputError, OSError) as error:
        print(f"FAIL  input: {error}")
        sys.exit(2)
    if failed:
        sys.exit(1)

    # Table, with own cells apart from taps, fill and macros
    width = max(12, *(len(block) + 2 for block, *_ in results))
    lines = []

    def row(label, step, values):
        lines.append(f"{label:34} {step:22}" + "".join(f"{value:>{width}}" for value in values))

    def counts_of(keys):
        return [f"{sum(counts[key] for key in keys):,}" for _, counts, *_ in results]

    row("Class", "Flow step", [block for block, *_ in results])
    row("-" * 34, "-" * 22, ["-" * (width - 1)] * len(results))
    for key, label, step in SYNTHESIZED:
        row(f"Synthesized: {label.lower()}", step, counts_of([key]))
    own = [key for key, *_ in SYNTHESIZED]
    for key, label, step, *_ in ADDED + [TIE_CELLS]:
        row(label, step, counts_of([key]))
        own.append(key)
    row("Own cells", "", counts_of(own))
    for key, label, step, *_ in PHYSICAL + [MACROS]:
        row(label, step, counts_of([key]))
    row("All instances in the DEF", "", [f"{total:,}" for _, _, total, *_ in results])
    lines.append("")
    for block, counts, _, synthesized, removed in results:
        buffers = sum(1 for master in removed if BUFFER_OR_INVERTER.match(master))
        lines.append(f"{block}: {synthesized:,} instances synthesized, {synthesized - len(removed):,} of them in the DEF; "
                     f"{len(removed):,} taken out in layout, {buffers:,} of those buffers or inverters")
    text = "\n".join(lines) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    print(f"cells: wrote {args.out}")


if __name__ == "__main__":
    main()
