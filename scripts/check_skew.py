#!/usr/bin/env python3
# Clock skew across the hierarchy

import argparse
import os
import sys

LIMIT_PS = 100.0
TILES = [f"u_tile_{index}" for index in range(8)]

# Expect the core clock at the top's registers, the SRAM clock pins and
# every tile's registers. Any other clock stays in the top.
CORE_CLOCK = "clk"
CORE_GROUPS = ["top", "sram", *TILES]


class InputError(Exception):
    pass


def read_arrivals(path):
    if not os.path.isfile(path):
        raise InputError(f"missing clock arrival file {path}")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# mode ") or lines[1].split("\t") != ["clock", "group", "pin", "early_ps", "late_ps"]:
        raise InputError(f"{path} has no header of a flat timing session")
    words = lines[0][2:].split()
    session = dict(zip(words[0::2], words[1::2]))
    if not {"mode", "corner", "parasitics"} <= session.keys():
        raise InputError(f"{path} does not name its mode, corner and parasitics")

    # Take the middle of the early and late arrival, which is the arrival
    # without derates
    clocks = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 5:
            raise InputError(f"{path} line {number} has {len(fields)} fields, not 5")
        clock, group, pin, early, late = fields
        try:
            early = float(early)
            late = float(late)
        except ValueError:
            raise InputError(f"{path} line {number} has no arrival at {pin}") from None
        if not (abs(early) < 1e6 and abs(late) < 1e6):
            raise InputError(f"{path} line {number}: no clock reaches {pin}")
        clocks.setdefault(clock, []).append((group, pin, (early + late) / 2))
    if CORE_CLOCK not in clocks:
        raise InputError(f"{path} has no arrivals of {CORE_CLOCK}")
    missing = [group for group in CORE_GROUPS if group not in {row[0] for row in clocks[CORE_CLOCK]}]
    if missing:
        raise InputError(f"{path} has no {CORE_CLOCK} arrivals at {', '.join(missing)}, so it is not of the flat design")
    return session, clocks


def main():
    parser = argparse.ArgumentParser(description="Spread of clock arrival over every register of the die, from flat timing sessions.")
    parser.add_argument("arrivals", nargs="+", help="clock_arrivals.tsv of each flat timing session")
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    args = parser.parse_args()

    passed = 0
    failed = 0
    estimated = False
    for path in args.arrivals:
        try:
            session, clocks = read_arrivals(path)
        except (InputError, OSError) as error:
            print(f"FAIL  input: {error}")
            print(f"{passed} passed, {failed + 1} failed")
            sys.exit(2)
        label = f"{session['mode']} {session['corner']}"
        estimated = estimated or session["parasitics"] != "extracted"
        print(f"skew: {path}, {label}, {session['parasitics']} parasitics")

        for clock, rows in sorted(clocks.items()):
            # Print each group's range
            groups = {}
            for group, pin, arrival in rows:
                groups.setdefault(group, []).append(arrival)
            for group in sorted(groups, key=lambda name: (name not in ("top", "sram"), name)):
                values = groups[group]
                print(f"skew:   {clock:5} {group:9} {len(values):6} pins  {min(values):8.1f} to {max(values):8.1f} ps")

            # Judge the spread over every clock pin
            early = min(rows, key=lambda row: row[2])
            late = max(rows, key=lambda row: row[2])
            spread = late[2] - early[2]
            text = (f"{spread:.1f} ps (at most {args.limit_ps:g}) over {len(rows)} clock pins, "
                    f"from {early[2]:.1f} at {early[1]} to {late[2]:.1f} at {late[1]}")
            if spread <= args.limit_ps:
                passed += 1
                print(f"PASS  skew {clock} {label}: {text}")
            else:
                failed += 1
                print(f"FAIL  skew {clock} {label}: {text}")

    if estimated:
        print("skew: note: some sessions used estimated parasitics, so these figures are not sign-off figures")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
