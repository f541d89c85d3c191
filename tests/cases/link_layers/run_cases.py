#!/usr/bin/env python3
# Cases of the link and track count

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "link_layers.py")
WORK = os.path.join(ROOT, "build", "link_layers", "cases")

# Rows of the good case's TSV: links, wires, link repeaters, slew repeaters,
# other buffers, mean and longest reach, length on M1 to M7, all, vias
GOOD_GROUPS = {
    "first_across": "1 1 0 1 0 32.0 32.0 0.0 0.0 0.0 0.0 0.0 30.0 2.0 32.0 2",
    "first_column": "1 1 1 0 0 32.0 32.0 0.0 0.0 0.0 10.0 32.0 0.0 0.0 42.0 2",
    "merge_near": "1 1 0 0 0 10.2 10.2 0.0 0.0 0.0 10.0 0.0 0.0 0.0 10.0 0",
    "merge_far": "1 1 0 0 0 37.2 37.2 0.0 0.0 0.0 10.0 27.0 0.0 0.0 37.0 1",
    "credit_far": "1 1 0 0 0 40.0 40.0 0.0 0.0 0.0 10.9 29.1 0.0 0.0 40.0 1",
    "config": "2 1 0 0 1 23.1 24.0 0.0 0.1 0.0 0.0 4.1 40.0 0.0 44.2 3",
    "tied": "1 1 0 0 0 5.2 5.2 0.0 0.0 0.0 4.0 1.0 0.0 0.0 5.0 1",
    "ports": "1 1 0 0 0 5.0 5.0 0.0 0.0 0.0 5.0 0.0 0.0 0.0 5.0 0",
    "unloaded": "1 1 0 0 0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0",
    "other": "0 0 0 0 0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0",
}
GOOD_TOTALS = {
    "links": "0.0 0.1 0.0 49.9 93.2 70.0 2.0 215.2",
    "die": "0.0 1.1 20.0 53.9 93.2 70.0 2.0 240.2",
}

# Tracks, covered, free, signal and link crossings at each cut and layer
GOOD_CUTS = {
    ("spine mid-height", "M3"): "300 0 300 1 0",
    ("spine mid-height", "M5"): "150 4 146 3 3",
    ("spine mid-height", "M7"): "76 4 72 0 0",
    ("column 0 mid-height", "M7"): "26 4 22 0 0",
    ("column 1 mid-height", "M7"): "26 0 26 0 0",
    ("column 0 channel at y 25.0", "M2"): "100 2 98 0 0",
    ("column 0 channel at y 25.0", "M4"): "50 2 48 1 0",
    ("column 0 channel at y 25.0", "M6"): "26 6 20 0 0",
    ("column 1 channel at y 25.0", "M6"): "26 6 20 0 0",
    ("spine at tile row 0", "M2"): "200 2 198 0 0",
    ("spine at tile row 0", "M6"): "51 4 47 1 1",
    ("spine at tile row 1", "M6"): "51 0 51 0 0",
}


def run(work, case, def_name):
    out = os.path.join(work, case)
    command = [sys.executable, SCRIPT, "--def", os.path.join(HERE, def_name),
               "--lef", os.path.join(HERE, "tech_cells.lef"), "--lef", os.path.join(HERE, "tile.lef"), "--out", out]
    return command, os.path.join(out, "link_layers.tsv")


def tsv_rows(path):
    """Rows of the written TSV by (section, key), as space-separated values."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("group", "total"):
                rows[(fields[0], fields[1])] = " ".join(value for value in fields[2:] if value)
            elif fields[0] == "cut":
                rows[("cut", (fields[1], fields[2]))] = " ".join(fields[6:11])
    return rows


def expected_rows():
    rows = {("group", key): value for key, value in GOOD_GROUPS.items()}
    rows.update({("total", key): value for key, value in GOOD_TOTALS.items()})
    rows.update({("cut", key): value for key, value in GOOD_CUTS.items()})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Runs the link and track count on small cases and expects it to fail where a case is broken.")
    parser.add_argument("--work", default=WORK, help="folder for the written tables")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Each case with its exit status and failing items
    cases = [
        ("every link of a small top", run(work, "good", "block.def"), 0, [], expected_rows()),
        ("a DEF cut off inside NETS", run(work, "cut_off", "block_cut_off.def"), 2, ["input"], None),
        ("a wire on a layer that the LEF lacks", run(work, "unknown_layer", "block_unknown_layer.def"), 2, ["input"], None),
        ("a DEF without the tracks of M7", run(work, "no_tracks", "block_no_tracks.def"), 2, ["input"], None),
        ("a link net with no routing", run(work, "unrouted", "block_unrouted.def"), 1, ["routing"], None),
        ("a missing DEF", run(work, "missing_def", "no_such.def"), 2, ["input"], None),
    ]

    passed = 0
    failed = 0
    for name, (command, out), status, failing, expected in cases:
        if os.path.exists(out):
            os.remove(out)
        print(f"cases: {name}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
        lines = result.stdout.splitlines()
        found = sorted(re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line))
        problems = []
        if result.returncode != status:
            problems.append(f"exit {result.returncode}, expected {status}")
        if found != sorted(failing):
            problems.append(f"failed {found}, expected {sorted(failing)}")
        if expected:
            rows = tsv_rows(out)
            wrong = {key: rows.get(key) for key, values in expected.items() if rows.get(key) != values}
            if wrong:
                problems.append(f"rows {wrong}, expected {({key: expected[key] for key in wrong})}")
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
