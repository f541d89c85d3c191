#!/usr/bin/env python3
# Bench on the final netlists

import argparse
import glob
import hashlib
import json
import os
import re
import resource
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

ROOT = simulation.ROOT
TOP = "warbler_rqn"
TILE = "rqn_tile"
MEMORY = "fakeregfile_64x64"

# Figures that the bench must print, and the run that prints each
FIGURES = [("throughput_rpc", "test=workload"), ("zero_load_latency_cycles", "test=latency")]

# The kit's Verilog has RVT cells only. L and SL cells have the same
# function and pins, so each gets a module that holds its RVT cell.
KIT_FILE = re.compile(r"^asap7sc7p5t_[A-Z]+_RVT_\w+\.v$")
CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
ERROR_LINE = re.compile(r"^\s*%?(error|fatal)\b", re.I)
FIGURE_LINE = re.compile(r"^FIGURE\s+(\w+)\s+(\S+)\s*$")

RECORD_BEGIN = ".. Written by scripts/gate_bench.py --record from here to the end marker."
RECORD_END = ".. End of the part written by scripts/gate_bench.py."

HELP_EPILOG = f"""
The check runs every run of the top-level testbench that
designs/{TOP}.json lists, with the same plusargs and +period_ns of the
first clock added last, on the final netlist of the top linked with the
final netlist of the tile for all eight copies. Kit cells come from the
platform's Verilog models under $FLOW_HOME/platforms/asap7/verilog/stdcell,
read in place, with a generated module for each L or SL cell that holds its
RVT cell. The SRAMs use models/{MEMORY}.sv. Taps, fill and decaps
get empty modules, so they are left out. Cell timing checks are off.

Every flop and latch of the kit's models, the tiles' included, starts at a
value drawn from --seed. The SRAM model and the bench's own variables start
unknown. The bench judges no output before its resets have acted.

A run passes when the simulator exits 0 and the bench prints BENCH PASS,
with no BENCH FAIL and no error line. A run that passes --timeout seconds
is stopped and fails. Run test=workload must print FIGURE throughput_rpc
and run test=latency FIGURE zero_load_latency_cycles. The bench itself
fails a run whose figure misses its limit.

Run from the project's root, with the simulator hook in SIM_RUN or
--simulator (make gatebench sets it from tools/tools.mk):

  scripts/gate_bench.py
  scripts/gate_bench.py --seed 2 --only test=workload

tests/cases/gatebench/run_cases.py gives the check a slowed netlist, a run
list without the latency run, a time-out and netlists with physical-only
cells, and expects each outcome.

Each item prints PASS or FAIL, and the run ends with 'N passed, M failed'.
The exit status is 0 when every item passed, 1 when an item failed and 2
when an input can't be read or the simulation can't be set up.
"""


def read_design(path):
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design["bench"]
    if not bench.get("plusargs"):
        raise ValueError(f"{path} lists no bench runs")
    period = design["clocks"][0]["period_ns"]
    return bench, period


# Name each run as sign-off does: "+test=stalls +seed=2" is test=stalls,seed=2
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def kit_models():
    folder = os.path.join(simulation.platform_dir(), "verilog", "stdcell")
    files = sorted(path for path in glob.glob(os.path.join(folder, "*.v")) if KIT_FILE.match(os.path.basename(path)))
    if not files:
        raise simulation.SetupError(f"no RVT cell models in {folder}")
    cells = {}
    for path in files:
        text = simulation.read_text(path)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", text, re.S):
            order = [word.strip() for word in match.group(2).split(",") if word.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", match.group(3), re.M):
                for word in declaration.group(2).split(","):
                    directions[word.strip()] = declaration.group(1)
            if set(order) - set(directions):
                raise simulation.SetupError(f"cannot read the pins of {match.group(1)} in {path}")
            cells[match.group(1)] = (order, directions)
    return files, cells


def read_netlist(path):
    """Modules that the netlist defines, and its instances by master."""
    if not os.path.isfile(path):
        raise simulation.SetupError(f"missing netlist {path}")
    defined = []
    masters = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                defined.append(re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not defined:
        raise simulation.SetupError(f"{path} holds no module")
    return defined, masters


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def cell_wrapper(name, base, pins):
    order, directions = pins
    lines = [f"module {name} ({', '.join(order)});"]
    lines += [f"  {directions[pin]} {pin};" for pin in order]
    lines.append(f"  {base} u_cell ({', '.join(f'.{pin}({pin})' for pin in order)});")
    lines.append("endmodule")
    return "\n".join(lines)


# Sort every master into netlist modules, the SRAM model, kit cells, other
# flavours and physical-only cells, and write the modules that the kit lacks
def link_cells(netlists, cells, work):
    defined = set()
    used = {}
    per_netlist = {}
    for path in netlists:
        modules, masters = read_netlist(path)
        clash = defined & set(modules)
        if clash:
            raise simulation.SetupError(f"{path} defines {', '.join(sorted(clash))} again")
        defined.update(modules)
        per_netlist[path] = (modules, masters)
        for master, count in masters.items():
            used[master] = used.get(master, 0) + count

    flavours = []
    physical = []
    unknown = []
    for master in sorted(used):
        if master in defined or master == MEMORY or master in cells:
            continue
        if PHYSICAL.match(master):
            physical.append(master)
            continue
        match = CELL.match(master)
        if match and f"{match.group(1)}R" in cells:
            flavours.append((master, f"{match.group(1)}R"))
            continue
        unknown.append(master)
    if unknown:
        raise simulation.SetupError(f"no model for {', '.join(unknown[:8])}")

    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "cell_flavours.v")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for master, base in flavours:
            handle.write(cell_wrapper(master, base, cells[base]) + "\n\n")
        for master in physical:
            handle.write(f"module {master};\nendmodule\n\n")
    left_out = sum(used[master] for master in physical)
    return path, per_netlist, len(flavours), left_out


def judge_run(status, lines):
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failures = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    errors = [line.strip() for line in lines if ERROR_LINE.match(line)]
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if failures:
        problems.append(failures[0])
    elif errors:
        problems.append(errors[0])
    if not passed:
        problems.append("no BENCH PASS")
    return not problems, problems


def repository_commit():
    try:
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
        dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True)
    except OSError:
        return "unknown"
    if head.returncode != 0:
        return "unknown"
    return head.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_record(path, command, facts, results, figures, verdict_lines, closing):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    begin = text.find(RECORD_BEGIN)
    end = text.find(RECORD_END)
    if begin < 0 or end < begin:
        raise simulation.SetupError(f"{path} has no pair of record markers")

    lines = [RECORD_BEGIN, "", "The check ran as::", "", f"    {command}", ""]
    lines += rst_table(["Input", "Value"], facts)
    lines.append("")
    rows = [(name, "pass" if good else "FAIL", f"{seconds:.1f}", cycles or "") for name, good, seconds, cycles in results]
    lines += rst_table(["Run", "Verdict", "Seconds", "Cycles"], rows)
    lines.append("")
    lines += rst_table(["Figure", "Value", "Run"], figures)
    lines += ["", "The verdict lines of the check::", ""]
    lines += [f"    {line}" for line in verdict_lines + [closing]]
    lines += ["", RECORD_END]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text[:begin] + "\n".join(lines) + text[end + len(RECORD_END):])


def main():
    parser = argparse.ArgumentParser(description="Testbench runs on the final netlists of the whole network.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", TOP, "6_1_final.v"))
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build", TILE, "6_final.v"))
    parser.add_argument("--model", default=os.path.join(ROOT, "models", f"{MEMORY}.sv"), help="SRAM model")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", f"{TOP}.json"),
                        help="design file whose bench runs are run")
    parser.add_argument("--only", help="run only the runs whose name contains this text")
    parser.add_argument("--seed", type=int, default=1, help="seed of the start state of the cells")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--simulator", help="simulator hook, else SIM_RUN")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "gatebench"), help="scratch folder")
    parser.add_argument("--record", help="run record whose marked part gets the results")
    parser.add_argument("--netlist-commit", help="commit that built the netlists, for the record")
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(args.tile_netlist), os.path.abspath(args.top_netlist)]

    # Collect the runs, models and netlists
    try:
        command = simulation.simulator_command(args.simulator)
        bench, period = read_design(args.design)
        runs = [(run_name(entry), entry.split()) for entry in bench["plusargs"]]
        if args.only:
            runs = [run for run in runs if args.only in run[0]]
            if not runs:
                raise ValueError(f"no run matches {args.only!r}")
        bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
        kit_files, cells = kit_models()
        flavour_file, per_netlist, flavour_count, left_out = link_cells(netlists, cells, os.path.join(work, "cells"))
        tile_modules, _ = per_netlist[netlists[0]]
        top_modules, top_masters = per_netlist[netlists[1]]
        if TILE not in tile_modules:
            raise ValueError(f"{args.tile_netlist} has no module {TILE}")
        if TOP not in top_modules:
            raise ValueError(f"{args.top_netlist} has no module {TOP}")
        if top_masters.get(TILE, 0) == 0:
            raise ValueError(f"{args.top_netlist} holds no {TILE}")
        sources = bench_files + kit_files + [flavour_file, os.path.abspath(args.model)] + netlists
    except (OSError, ValueError, KeyError, IndexError, simulation.SetupError) as error:
        simulation.fail_setup("gatebench", error)

    tile_count = top_masters[TILE]
    memory_count = top_masters.get(MEMORY, 0)
    tile_instances = sum(per_netlist[netlists[0]][1].values())
    top_instances = sum(top_masters.values())
    print(f"gatebench: {args.top_netlist}: {top_instances} instances, {tile_count} of {TILE} and {memory_count} of {MEMORY}")
    print(f"gatebench: {args.tile_netlist}: {tile_instances} instances")
    print(f"gatebench: {len(kit_files)} kit model files, {flavour_count} L and SL cells on their RVT models, "
          f"{left_out} physical-only instances left out")
    print(f"gatebench: {len(runs)} runs, cell start state from seed {args.seed}, "
          f"time limit {args.timeout} s a run", flush=True)

    os.environ["SIM_RANDOM_SEED"] = str(args.seed)
    if bench.get("timescale"):
        os.environ["SIM_TIMESCALE"] = bench["timescale"]

    passed = 0
    failed = 0
    verdict_lines = []

    def item(name, good, detail):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        line = f"{'PASS' if good else 'FAIL'}  {name}: {detail}"
        verdict_lines.append(line)
        print(line, flush=True)

    # Run each entry with the first clock's period added last
    printed = {}
    results = []
    for number, (name, words) in enumerate(runs, 1):
        run_work = os.path.join(work, "runs", name)
        os.makedirs(run_work, exist_ok=True)
        plusargs = words + [f"+period_ns={period:g}"]
        lines = []
        print(f"gatebench: [{number}/{len(runs)}] {name}: {' '.join(plusargs)}", flush=True)

        def handle(line):
            lines.append(line)
            if line.startswith(("BENCH", "FIGURE", "SUMMARY")) or ERROR_LINE.match(line):
                print(f"  {line}", flush=True)

        try:
            status, seconds, log_path = simulation.run_simulation(command, bench["top"], sources, run_work, handle,
                                                                  args.timeout, plusargs)
        except simulation.SetupError as error:
            item(f"run {name}", False, str(error))
            results.append((name, False, float(args.timeout), None))
            continue
        good, problems = judge_run(status, lines)
        figures = [FIGURE_LINE.match(line).groups() for line in lines if FIGURE_LINE.match(line)]
        for figure, value in figures:
            printed[(figure, name)] = value
        cycles = None
        for line in lines:
            found = re.match(r"SUMMARY .*, (\d+) cycles$", line)
            if found:
                cycles = int(found.group(1))
        shown = ", ".join(f"FIGURE {figure} {value}" for figure, value in figures)
        detail = f"BENCH PASS in {seconds:.1f} s" if good else f"{'; '.join(problems)}, log {log_path}"
        item(f"run {name}", good, detail + (f", {shown}" if shown else ""))
        results.append((name, good, seconds, cycles))

    # Each figure from the run that must print it
    names = [name for name, _ in runs]
    figure_rows = []
    for figure, run in FIGURES:
        if (figure, run) in printed:
            item(f"figure {figure}", True, f"{printed[(figure, run)]} from run {run}")
            figure_rows.append((figure, printed[(figure, run)], run))
        elif run in names:
            item(f"figure {figure}", False, f"run {run} printed no FIGURE {figure}")
            figure_rows.append((figure, "missing", run))
        else:
            item(f"figure {figure}", False, f"run {run} is not among the runs")
            figure_rows.append((figure, "not run", run))

    total = time.time() - started
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    closing = f"{passed} passed, {failed} failed"
    print(f"gatebench: {len(runs)} runs took {total:.1f} s, at most {peak:.2f} GB each")

    if args.record:
        command_line = " ".join(["scripts/gate_bench.py"] + sys.argv[1:])
        facts = [
            ("Top netlist", f"{os.path.relpath(netlists[1], ROOT)} (sha256 {digest(netlists[1])}), {top_instances} instances, "
                            f"{tile_count} of them tiles and {memory_count} SRAMs"),
            ("Tile netlist", f"{os.path.relpath(netlists[0], ROOT)} (sha256 {digest(netlists[0])}), "
                             f"{tile_instances} instances, {tile_count} copies"),
            ("Netlists built from", args.netlist_commit or "not given"),
            ("Bench and scripts", repository_commit()),
            ("Cell start state", f"seed {args.seed}"),
            ("Physical-only instances", f"{left_out} left out"),
            ("Run time", f"{total:.1f} s for {len(runs)} runs"),
            ("Peak memory of a run", f"{peak:.2f} GB"),
        ]
        try:
            write_record(args.record, command_line, facts, results, figure_rows, verdict_lines, closing)
            print(f"gatebench: wrote the results into {args.record}")
        except (OSError, simulation.SetupError) as error:
            print(f"gatebench: cannot write the record: {error}")
            failed += 1
            closing = f"{passed} passed, {failed} failed"

    print(closing)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
