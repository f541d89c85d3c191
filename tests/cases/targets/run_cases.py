#!/usr/bin/env python3
# Cases of the target checks

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
WORK = os.path.join(ROOT, "build", "targets", "cases")


def python(script, *arguments):
    return [sys.executable, os.path.join(SCRIPTS, script), *arguments]


def skew(name):
    return python("check_skew.py", os.path.join(HERE, "skew", name))


def slvt(tile):
    return python("check_slvt.py", "--tile", os.path.join(HERE, "slvt", tile), "--top", os.path.join(HERE, "slvt", "top.v"))


def ir(work, top, picture):
    return python("ir_hierarchy.py", "--tile-dir", os.path.join(HERE, "ir", "tile"), "--top-dir", os.path.join(HERE, "ir", top),
                  "--picture-dir", os.path.join(work, picture))


def flat(work, timer, design, sdc, top_spef="warbler_rqn.spef"):
    folder = os.path.join(work, design)
    environment = {
        "FLAT_MODE": "func",
        "FLAT_CORNER": "SS",
        "FLAT_PARASITICS": "extracted",
        "FLAT_DIR": os.path.join(work, f"{design}_{os.path.splitext(sdc)[0]}_{os.path.splitext(top_spef)[0]}"),
        "FLAT_TILE_NETLIST": os.path.join(folder, "rqn_tile.v"),
        "FLAT_TOP_NETLIST": os.path.join(folder, "warbler_rqn.v"),
        "FLAT_TILE_SPEF": os.path.join(folder, "rqn_tile.spef"),
        "FLAT_TOP_SPEF": os.path.join(folder, top_spef),
        "FLAT_SDC": os.path.join(HERE, "flat", sdc),
    }
    return [*timer, os.path.join(SCRIPTS, "flat_timing.tcl")], environment


def main():
    parser = argparse.ArgumentParser(description="Runs each target check on small cases and expects it to fail where a case is broken.")
    parser.add_argument("--timer", required=True, help="command line of the timer that runs a Tcl script, as make gives it")
    parser.add_argument("--work", default=WORK, help="folder for the written designs and the checks' output")
    args = parser.parse_args()
    timer = shlex.split(args.timer)
    work = os.path.abspath(args.work)

    # Write the small two-level designs for flat timing
    os.makedirs(work, exist_ok=True)
    for design, extra in (("flat_good", []), ("flat_miswired", ["--miswired"])):
        subprocess.run([sys.executable, os.path.join(HERE, "flat", "make_flat_case.py"), os.path.join(work, design), *extra], check=True)

    # List each case with its command, exit status and failing items
    link_kinds = ["first_stage", "first_stage_credit", "pass_through", "middle_to_merge", "merge_credit", "reorder_credit", "configuration"]
    cases = [
        ("skew within 100 ps", skew("arrivals.tsv"), 0, []),
        ("skew with one tile 130 ps late", skew("arrivals_late_tile.tsv"), 1, ["skew clk func FF"]),
        ("skew of a session without tiles", skew("arrivals_top_only.tsv"), 2, ["input"]),
        ("SLVT within 32%", slvt("tile.v"), 0, []),
        ("SLVT over 32% in the tile", slvt("tile_over.v"), 1, ["slvt die", "slvt rqn_tile"]),
        ("SLVT of a missing netlist", slvt("no_such.v"), 2, ["input"]),
        ("IR within 3%", ir(work, "top", "ir_good"), 0, []),
        ("IR over 3% once the tile's drop is added", ir(work, "top_over", "ir_over"), 1, ["ir VDD"]),
        ("IR without workload power", ir(work, "top_no_power", "ir_no_power"), 2, ["input"]),
        ("IR of a top whose power check could not run", ir(work, "top_not_run", "ir_not_run"), 2, ["input"]),
        ("IR of a top without drop maps", ir(work, "top_no_maps", "ir_no_maps"), 2, ["input"]),
        ("IR of a top without the power of each instance", ir(work, "top_no_sram_power", "ir_no_sram_power"), 2, ["input"]),
        ("flat timing that meets", flat(work, timer, "flat_good", "case.sdc"), 0, []),
        ("flat timing with a clock too fast", flat(work, timer, "flat_good", "case_fast.sdc"), 1,
         ["setup", "port setup", "all paths", *(f"links {kind}" for kind in link_kinds)]),
        ("flat timing with a link input too late", flat(work, timer, "flat_good", "case_port_late.sdc"), 1, ["port setup", "all paths"]),
        ("flat timing with a link input too early", flat(work, timer, "flat_good", "case_port_early.sdc"), 1, ["port hold", "all paths"]),
        ("flat timing with two links swapped", flat(work, timer, "flat_miswired", "case.sdc"), 1, ["links first_stage", "links first_stage_credit", "links middle_to_merge"]),
        ("flat timing with the tile's parasitics read for the top", flat(work, timer, "flat_good", "case.sdc", "rqn_tile.spef"), 1, ["parasitics"]),
        ("flat timing without parasitics", flat(work, timer, "flat_good", "case.sdc", "no_such.spef"), 2, ["input"]),
    ]

    passed = 0
    failed = 0
    for name, command, status, failing in cases:
        environment = dict(os.environ)
        if isinstance(command, tuple):
            command, extra = command
            environment.update(extra)
        run = subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment, cwd=ROOT)
        lines = run.stdout.splitlines()
        found = sorted(re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line))
        closing = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
        problems = []
        if run.returncode != status:
            problems.append(f"exit {run.returncode}, expected {status}")
        if found != sorted(failing):
            problems.append(f"failed {found}, expected {sorted(failing)}")
        if not closing or closing[-1] != lines[-1]:
            problems.append("no closing count line")
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
            for line in (lines + run.stderr.splitlines())[-20:]:
                print(f"      {line}")
        else:
            passed += 1
            print(f"PASS  {name}: exit {run.returncode}, failed {found or 'nothing'}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
