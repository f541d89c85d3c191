#!/usr/bin/env python3
# Scan shift check cases

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
WORK = os.path.join(ROOT, "build", "checks", "scan_cases")


def case(netlist, *extra, top="scan_case"):
    name = os.path.splitext(netlist)[0] + ("_" + top if top != "scan_case" else "")
    return [top, "--netlist", os.path.join(HERE, netlist), "--work", os.path.join(WORK, name), *extra]


# List each case with its arguments, exit status and the items that must fail
CASES = [
    ("chains as stitched", case("chains.v"), 0, []),
    ("chains as stitched, balance held", case("chains.v", "--balance"), 0, []),
    ("own chain longer than the block chains", case("chains_unbalanced.v", "--balance"), 1, ["chain balance"]),
    ("balance held on a level without blocks", case("chains.v", "--balance", top="case_block"), 1, ["chain balance"]),
    ("block chain inputs crossed", case("chains_crossed.v"), 1, ["chain scan_out[2]", "chain scan_out[3]"]),
    ("scan enable of one flop tied low", case("chains_enable_low.v"), 1, ["chain scan_out[4]"]),
    ("clock gate test enable tied low", case("chains_gate_closed.v"), 1, ["chain scan_out[4]"]),
    ("flop of the hclk chain on clk", case("chains_mixed_clock.v"), 1, ["chain scan_out[5]"]),
    ("flop left off the chains", case("chains_left_out.v"), 1, ["scan flops on one chain each"]),
    ("netlist missing", case("no_such.v"), 2, ["input"]),
]


def main():
    passed = 0
    failed = 0
    for name, arguments, status, failing in CASES:
        print(f"case: {name}", flush=True)
        run = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True, timeout=300)
        lines = run.stdout.splitlines()
        found = sorted(re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line))
        if run.returncode == 2 and any("cannot run" in line for line in lines):
            found = ["input"]
        closing = bool(lines) and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]) is not None
        problems = []
        if run.returncode != status:
            problems.append(f"exit {run.returncode}, expected {status}")
        if found != sorted(failing):
            problems.append(f"failed {found}, expected {sorted(failing)}")
        if not closing:
            problems.append("no closing count line")
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
            for line in (lines + run.stderr.splitlines())[-20:]:
                print(f"      {line}")
        else:
            passed += 1
            shown = [line for line in lines if line.startswith("FAIL  ")]
            print(f"PASS  {name}: exit {run.returncode}, failed {found or 'nothing'}")
            for line in shown:
                print(f"      {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
