#!/usr/bin/env python3
# Cases of the cell count by class and the buffer recovery estimate

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "cell_classes.py")
RECOVERY = os.path.join(ROOT, "scripts", "buffer_recovery.py")
WORK = os.path.join(ROOT, "build", "cell_classes", "cases")

# Counts of the good cases, by the table's row label
GOOD_CLASSES = {
    "Synthesized: flops": [1],
    "Synthesized: clock gates": [1],
    "Synthesized: other logic": [1],
    "Link repeaters": [2],
    "Hold buffers": [1],
    "Hold buffers of the SS floor": [1],
    "Clock tree buffers and inverters": [2],
    "Tie cells added in layout": [1],
    "Own cells": [19],
    "Taps and end caps": [2],
    "Fill and decaps": [1],
    "Hard macros (tiles, SRAMs)": [1],
    "All instances in the DEF": [23],
}

# The second link repeater's joined net is too slow, the wire buffer goes
# only where its drive is not counted, and the hold buffer has 5 ps at FF
GOOD_RECOVERY = {
    "Link repeaters": [2, 1, 1, 1, 0, 0, 0],
    "Buffers on routed wires": [1, 0, 1, 1, 0, 0, 0],
    "Hold buffers": [1, 0, 0, 0, 0, 0, 1],
    "All": [4, 1, 2, 2, 0, 0, 1],
}


def run(work, case, def_name, netlist_name="block.v", module="block"):
    out = os.path.join(work, f"{case}.txt")
    command = [sys.executable, SCRIPT, "--block", module, os.path.join(HERE, def_name), os.path.join(HERE, netlist_name), "--out", out]
    return command, out


def recovery(work, case, folder):
    out = os.path.join(work, f"{case}.txt")
    return [sys.executable, RECOVERY, "--margins", os.path.join(HERE, folder), "--out", out], out


def table_rows(path):
    """Numbers at the end of each labelled row, as {label: [numbers]}."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^(\S.*?)((?:\s+[\d,]+)+)\s*$", line)
            if match:
                rows[re.split(r"\s{2,}", match.group(1).strip())[0]] = [int(number.replace(",", "")) for number in match.group(2).split()]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Runs the cell count on small cases and expects it to fail where a case is broken.")
    parser.add_argument("--work", default=WORK, help="folder for the written tables")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Each case with its exit status and failing items
    cases = [
        ("every instance classed", run(work, "good", "block.def"), 0, [], GOOD_CLASSES),
        ("a hold buffer on a clock gate and an unknown name", run(work, "unclassed", "block_unclassed.def"), 1,
         ["classes block", "sum block"], None),
        ("a DEF that declares more components than it lists", run(work, "short", "block_short.def"), 1, ["sum block"], None),
        ("a missing DEF", run(work, "missing_def", "no_such.def"), 2, ["input"], None),
        ("a netlist without the level's module", run(work, "wrong_module", "block.def", module="other"), 2, ["input"], None),
        ("recovery of three small chains", recovery(work, "recovery", "margins_good"), 0, [], GOOD_RECOVERY),
        ("recovery with a session that lacks a buffer", recovery(work, "recovery_mismatch", "margins_mismatch"), 2, ["input"], None),
        ("recovery without margins", recovery(work, "recovery_missing", "no_such_margins"), 2, ["input"], None),
    ]

    passed = 0
    failed = 0
    for name, (command, out), status, failing, expected in cases:
        if os.path.exists(out):
            os.remove(out)
        result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
        lines = result.stdout.splitlines()
        found = sorted(re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line))
        problems = []
        if result.returncode != status:
            problems.append(f"exit {result.returncode}, expected {status}")
        if found != sorted(failing):
            problems.append(f"failed {found}, expected {sorted(failing)}")
        if expected:
            rows = table_rows(out)
            wrong = {label: rows.get(label) for label, numbers in expected.items() if rows.get(label) != numbers}
            if wrong:
                problems.append(f"table rows {wrong}, expected {({label: expected[label] for label in wrong})}")
        elif os.path.exists(out):
            problems.append(f"wrote {out} although it failed")
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
            for line in (lines + result.stderr.splitlines())[-20:]:
                print(f"      {line}")
        else:
            passed += 1
            print(f"PASS  {name}: exit {result.returncode}, failed {found or 'nothing'}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
