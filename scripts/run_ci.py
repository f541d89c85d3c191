#!/usr/bin/env python3
# Integration steps

import argparse
import subprocess
import sys
import time

STEPS = [
    ("top lock, design, bench, mutants and coverage",
     "signoff run signoff/warbler_rqn.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function"),
    ("tile lock and design",
     "signoff run signoff/rqn_tile.toml --only lock,design --out build/ci/tile_function"),
    ("reference and cycle models", "make model-check"),
    ("four-state reset simulation", "make check-xprop"),
    ("scan, reset and target check cases", "make check-scan-cases check-xprop-cases targets-cases"),
    ("floorplan check cases", "python3 tests/cases/floorplan/run_cases.py"),
    ("cell count cases", "make cell-classes-cases"),
    ("link layer and repeater spacing cases", "make link-layers-cases repeater-spacing-cases"),
    ("tile through global placement", "make ci-tile"),
    ("tile netlist equal to the RTL", "make equiv-tile"),
    ("tile floorplan and scan targets",
     "python3 scripts/check_floorplan.py rqn_tile --def build/rqn_tile/3_1_place_gp.def"),
    ("tile early sign-off",
     "signoff run signoff/rqn_tile.toml --early build/rqn_tile/3_1_place_gp.def --out build/ci/tile_early"),
    ("tile views for the top, from placement", "make views-tile VIEW_STAGE_rqn_tile=3_place"),
    ("top synthesis", "make synth-top"),
    ("top early sign-off",
     "signoff run signoff/warbler_rqn.toml --early build/warbler_rqn/1_synth.v --out build/ci/top_early"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the integration steps and count them.")
    parser.add_argument("--list", action="store_true", help="print the steps and run nothing")
    parser.add_argument("--only", help="run only the steps whose name contains this text")
    arguments = parser.parse_args()

    steps = [step for step in STEPS if not arguments.only or arguments.only in step[0]]
    if arguments.list:
        for name, command in steps:
            print(f"{name}: {command}")
        return 0
    if not steps:
        print(f"ci: no step matches {arguments.only!r}")
        return 2

    # Run every step, so that one failure does not hide the next
    failed = []
    for number, (name, command) in enumerate(steps, 1):
        print(f"ci: [{number}/{len(steps)}] {name}: {command}", flush=True)
        start = time.monotonic()
        result = subprocess.run(command, shell=True)
        seconds = time.monotonic() - start
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"ci: [{number}/{len(steps)}] {name}: {verdict} in {seconds:.0f} s", flush=True)
        if result.returncode != 0:
            failed.append(name)

    for name in failed:
        print(f"ci: failed: {name}")
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
