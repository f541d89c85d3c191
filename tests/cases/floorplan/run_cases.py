#!/usr/bin/env python3
# Floorplan check cases

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
FLOW = ["--flow-dir", os.path.join(HERE, "flow")]


def tile(def_name, setup="tile_setup.tcl", netlist="tile.v", *extra):
    return ["rqn_tile", "--def", os.path.join(HERE, def_name), "--setup", os.path.join(HERE, setup),
            "--netlist", os.path.join(HERE, netlist), *FLOW, *extra]


def top(def_name, *extra):
    return ["warbler_rqn", "--def", os.path.join(HERE, def_name), "--setup", os.path.join(HERE, "top_setup.tcl"),
            "--lef", os.path.join(HERE, "rqn_tile.lef"), *FLOW, *extra]


# List each case with its arguments, exit status and the items that must fail
CASES = [
    ("tile as planned", tile("tile.def"), 0, []),
    ("tile link pin on the spine edge", tile("tile_pin_edge.def"), 1, ["outer edge ports (lnk_)"]),
    ("tile chain broken at a removed buffer", tile("tile_broken_chain.def"), 1, ["scan chains"]),
    ("tile chains not stitched", tile("tile_unstitched.def"), 1, ["scan chains"]),
    ("tile chains not stitched, before stitching", tile("tile_unstitched.def", "tile_setup.tcl", "tile.v", "--before-stitch"), 0, []),
    ("tile signal layers up to M7", tile("tile.def", "tile_setup_layers.tcl"), 1, ["routing layers"]),
    ("tile netlist two flops short", tile("tile.def", "tile_setup.tcl", "tile_sparse.v"), 1, ["starting utilization"]),
    ("tile DEF missing", tile("no_such.def"), 2, ["input"]),
    ("top as planned", top("top.def"), 0, []),
    ("top right-column tile not mirrored", top("top_unmirrored.def"), 1, ["tile orientation"]),
    ("top SRAM with its pins to the tile", top("top_sram_facing.def"), 1, ["SRAM orientation"]),
    ("top SRAM over a row", top("top_keepout.def"), 1, ["SRAM keep-out"]),
    ("top chains on swapped clocks", top("top_chain_clock.def"), 1, ["top scan chains"]),
    ("top tile-chain scan port at the south end", top("top_scan_port_south.def"), 1, ["tile-chain scan ports beside their tile"]),
]


def main():
    passed = 0
    failed = 0
    for name, arguments, status, failing in CASES:
        run = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True, timeout=120)
        lines = run.stdout.splitlines()
        found = sorted(re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line))
        closing = bool(lines) and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]) is not None
        skipped = any(line.startswith("SKIP  ") for line in lines)
        problems = []
        if run.returncode != status:
            problems.append(f"exit {run.returncode}, expected {status}")
        if found != sorted(failing):
            problems.append(f"failed {found}, expected {sorted(failing)}")
        if not closing:
            problems.append("no closing count line")
        if "--before-stitch" in arguments and not skipped:
            problems.append("no line saying that the chain check was left out")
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
