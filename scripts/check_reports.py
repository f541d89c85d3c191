#!/usr/bin/env python3
"""Integration checks from the placement reports."""

import argparse
import os
import sys

EXPECTED = {
    "unmatched_func.rpt": "unmatched_constraints_func",
    "unmatched_shift.rpt": "unmatched_constraints_shift",
    "unconstrained_func.rpt": "unconstrained_endpoints_func",
    "unconstrained_shift.rpt": "unconstrained_endpoints_shift",
    "macros.rpt": "illegal_macros",
    "supplies.rpt": "unconnected_supplies",
}


def read_report(path, name):
    # A report without its header or count counts as a failed check
    if not os.path.isfile(path):
        return None, [f"missing report {path}"]
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or lines[0] != f"check {name}" or not lines[1].startswith("count "):
        return None, [f"report {path} has no section for {name}"]
    try:
        count = int(lines[1].split()[1])
    except (IndexError, ValueError):
        return None, [f"report {path} has no count"]
    return count, lines[2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()

    failed = 0
    for file_name, name in EXPECTED.items():
        count, details = read_report(os.path.join(args.folder, file_name), name)
        if count == 0:
            print(f"PASS {name}")
            continue
        failed += 1
        label = "unreadable" if count is None else f"{count} found"
        print(f"FAIL {name}: {label}")
        for line in details[:20]:
            print(f"    {line.strip()}")
        if len(details) > 20:
            print(f"    ... {len(details) - 20} more")
    if failed:
        sys.exit(f"check_reports: {failed} of {len(EXPECTED)} checks failed")
    print(f"check_reports: all {len(EXPECTED)} checks passed")


if __name__ == "__main__":
    main()
