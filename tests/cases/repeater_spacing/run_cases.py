#!/usr/bin/env python3
# Cases of the repeater spacing derivation

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "repeater_spacing.py")
TILE_LIBERTY = os.path.join(ROOT, "views", "rqn_tile", "rqn_tile_SS.lib")
WORK = os.path.join(ROOT, "build", "repeater_spacing", "cases")

# Spacing of BUFx4f on each layer from rc.tsv at 208 ps, in um, within 10%
GOOD_SPACING = {"M3": 113, "M4": 143, "M5": 129, "M6": 167, "M7": 153}


def command(work, timer, case, *options, rc_table="rc.tsv"):
    out = os.path.join(work, case)
    arguments = [sys.executable, SCRIPT, "--tile-liberty", TILE_LIBERTY, "--timer", timer, "--out", out,
                 "--cells", "BUFx4f", "--lengths", "20:240:20"]
    if rc_table:
        arguments += ["--rc-table", os.path.join(HERE, rc_table)]
    return arguments + list(options), os.path.join(out, "spacing.txt")


def spacing_rows(path):
    """Spacing of each layer's BUFx4f row in the report, as {layer: um}."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^(M\d)\s+BUFx4f\s+(\d+)[+ ]\s+\S+\s+[\d.]+\s", line)
            if match and match.group(1) not in rows:
                rows[match.group(1)] = int(match.group(2))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Runs the repeater spacing derivation on small cases and expects it to fail where a case is broken.")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit", help="command line of the timer that runs a Tcl script")
    parser.add_argument("--work", default=WORK, help="folder for each case's output")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Each case with its exit status and failing items
    no_length = [f"spacing {layer} BUFx4f" for layer in GOOD_SPACING]
    cases = [
        ("every layer within 208 ps", command(work, args.timer, "good"), 0, [], GOOD_SPACING),
        ("a target that no length meets", command(work, args.timer, "tight", "--target", "20"), 1, no_length, None),
        ("a cell that the kit lacks", command(work, args.timer, "no_cell", "--cells", "BUFx4f,BUFx7f"), 2, ["input"], None),
        ("an unknown layer", command(work, args.timer, "no_layer", "--layers", "M3,M11"), 2, ["input"], None),
        ("a calibration without M7", command(work, args.timer, "no_m7", rc_table="rc_without_m7.tsv"), 2, ["input"], None),
        ("a missing SPEF", command(work, args.timer, "no_spef", "--def", os.path.join(HERE, "no_such.def"),
                                   "--spef", os.path.join(HERE, "no_such.spef"), rc_table=None), 2, ["input"], None),
    ]

    passed = 0
    failed = 0
    for name, (arguments, report), status, failing, expected in cases:
        print(f"case: {name}", flush=True)
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=900, cwd=ROOT)
        lines = result.stdout.splitlines()
        found = sorted(re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line))
        problems = []
        if result.returncode != status:
            problems.append(f"exit {result.returncode}, expected {status}")
        if found != sorted(failing):
            problems.append(f"failed {found}, expected {sorted(failing)}")
        if expected:
            rows = spacing_rows(report)
            wrong = {layer: rows.get(layer) for layer, um in expected.items()
                     if rows.get(layer) is None or abs(rows[layer] - um) > 0.1 * um}
            if wrong:
                problems.append(f"spacing {wrong}, expected {({layer: expected[layer] for layer in wrong})}")
        elif status == 2 and os.path.exists(report):
            problems.append(f"wrote {report} although an input failed")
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
