#!/usr/bin/env python3
# Buffers that no constraint needs

import argparse
import math
import os
import re
import sys

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
SLOW_SESSIONS = ("func_SS", "shift_SS")

# Classes as the cell count names them, by the names of their flow steps
CLASSES = [
    ("Link repeaters", re.compile(r"^link_(repeater|root)\d+$")),
    ("Buffers on routed wires", re.compile(r"^wire\d+$")),
    ("Hold buffers", re.compile(r"^hold\d+$")),
    ("Clock gate enable buffers", re.compile(r"^clkgate_enable\d+$")),
    ("Port buffers", re.compile(r"^(input|output)\d+$")),
    ("Slew, load and length buffers", re.compile(r"^(load_slew|max_length)\d+$")),
    ("Setup buffers", re.compile(r"^rebuffer\d+$")),
]

# The kit's default slew limit at SS, of which a fifth is kept in hand for
# the rough slew estimate of a joined net
SLEW_LIMIT_PS = 320.0
SLEW_KEPT = 0.8

# Margins that the top's repair keeps at SS for setup and at SS and FF for hold
SETUP_MARGIN_PS = 5.0
HOLD_MARGIN_PS = 8.0

# Drive of a net's driver where it is not a kit cell. The constraints drive
# the top's inputs from BUFx4, and the tile drives its outputs from BUFx3
# port buffers.
OTHER_DRIVES = {"port": 4.0, "rqn_tile": 3.0}

HELP_EPILOG = """
Each buffer that a layout step added is taken out, on paper, in the order of
its nets from the driver on. Taking it out joins its input net to its output
net, under the driver of its input. A buffer may go when, at every mode and
corner, these hold:

* slew: the joined net's slew, estimated from the slow corners as
  (sqrt(input slew) + sqrt(load slew x k))^2, stays under 80% of 320 ps.
  The first estimate takes k as the buffer's drive over its driver's, at
  least 1, and the second, more optimistic one takes k = 1.
* load: no other buffer on the same driver's net has gone already.
* setup: the setup slack at its output covers the added delay, half the
  joined slew less the buffer's own delay, and the slack at its driver
  covers half the rise in slew there, each with 5 ps in hand and less what
  buffers taken out above it have spent.
* hold: the hold slack at its output, less what buffers taken out above it
  have spent, covers the buffer's early delay with 8 ps in hand.

Only the nets between buffers are followed. Two buffers taken out on one path
through logic each count against their own slack, so the figures for buffers
inside logic cones are upper bounds. Capacitance limits, coupling and the
routes that the joined nets would take are not estimated, so a trial in
layout must confirm any figure.

The exit status is 0 with the table written and 2 when an input can't be
read, lacks a session or holds rows that the sessions don't share.
"""


class InputError(Exception):
    pass


def value(text):
    return None if text == "NA" else float(text)


def read_session(path):
    if not os.path.isfile(path):
        raise InputError(f"missing margins {path}")
    rows = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["name", "master", "driver", "input_net", "output_net"]:
            raise InputError(f"{path} has no margin table header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            for key in header[5:]:
                row[key] = value(row[key])
            rows[row["name"]] = row
    if not rows:
        raise InputError(f"{path} holds no buffer")
    return rows


def drive(master):
    if master in OTHER_DRIVES:
        return OTHER_DRIVES[master]
    match = re.match(r"^[A-Z]+\d*x(\d+)", master)
    return float(match.group(1)) if match else 1.0


def class_of(name):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return None


def smallest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def estimate(sessions, scaled):
    """The reason that keeps each buffer, or None where it could go."""
    first = sessions[SESSIONS[0]]
    by_output = {row["output_net"]: name for name, row in first.items()}
    parent = {name: by_output.get(row["input_net"]) for name, row in first.items()}

    # Order buffers from the driver on along the nets between them
    depth = {}

    def depth_of(name):
        chain = []
        while name is not None and name not in depth:
            if name in chain:
                raise InputError(f"buffers drive each other in a loop at {name}")
            chain.append(name)
            name = parent[name]
        level = depth[name] if name is not None else -1
        for item in reversed(chain):
            level += 1
            depth[item] = level

    for name in first:
        depth_of(name)
    order = sorted(first, key=lambda name: depth[name])

    # What a buffer taken out leaves to those below it: the joined net, its
    # driver, and the setup and hold time that the path has spent
    joined = {}
    spent_setup = {}
    spent_hold = {}
    nets_joined = set()
    results = {}
    for name in order:
        rows = {session: sessions[session][name] for session in SESSIONS}
        up = parent[name]
        inherited_setup = spent_setup.get(up, 0.0)
        inherited_hold = spent_hold[up] if up else {session: 0.0 for session in SESSIONS}

        # Joined net, from the slow corners
        if up is not None and results[up] is None:
            net, input_slew, driver_drive, driver_slack = joined[up]
        else:
            net = rows[SESSIONS[0]]["input_net"]
            input_slew = max((rows[session]["input_slew"] or 0.0) for session in SLOW_SESSIONS)
            driver_drive = drive(rows[SESSIONS[0]]["driver"])
            driver_slack = smallest(rows[session]["driver_setup_slack"] for session in SESSIONS)
        load_slew = max(max(rows[session]["load_slew"] or 0.0, rows[session]["output_slew"] or 0.0) for session in SLOW_SESSIONS)
        ratio = max(1.0, drive(rows[SESSIONS[0]]["master"]) / driver_drive) if scaled else 1.0
        slew = (math.sqrt(input_slew) + math.sqrt(load_slew * ratio)) ** 2

        # Delay added behind the buffer, and at the driver's other loads
        late_delay = max((rows[session]["late_delay"] or 0.0) for session in SESSIONS)
        added = max(0.0, 0.5 * slew - late_delay)
        added_at_driver = 0.5 * (slew - input_slew)
        setup_slack = smallest(rows[session]["setup_slack"] for session in SESSIONS)

        reason = None
        if slew > SLEW_KEPT * SLEW_LIMIT_PS:
            reason = "slew"
        elif net in nets_joined:
            reason = "load"
        elif setup_slack is not None and setup_slack - inherited_setup - added < SETUP_MARGIN_PS:
            reason = "setup"
        elif driver_slack is not None and driver_slack - inherited_setup - added_at_driver < SETUP_MARGIN_PS:
            reason = "setup"
        else:
            for session in SESSIONS:
                slack = rows[session]["hold_slack"]
                early = rows[session]["early_delay"] or 0.0
                if slack is not None and slack - inherited_hold[session] - early < HOLD_MARGIN_PS:
                    reason = "hold"
                    break

        results[name] = reason
        if reason is None:
            nets_joined.add(net)
            joined[name] = (net, slew, driver_drive, None if driver_slack is None else driver_slack - added_at_driver)
            spent_setup[name] = inherited_setup + added
            spent_hold[name] = {session: inherited_hold[session] + (rows[session]["early_delay"] or 0.0) for session in SESSIONS}
        else:
            spent_setup[name] = inherited_setup
            spent_hold[name] = inherited_hold
    return results


def main():
    parser = argparse.ArgumentParser(description="Estimates how many of the buffers added in layout no constraint needs.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--margins", required=True, help="folder with one margin table a session (func_SS.tsv and so on)")
    parser.add_argument("--out", required=True, help="file for the table")
    parser.add_argument("--decisions", help="file for the decision on each buffer, under both estimates")
    args = parser.parse_args()

    # Read the four sessions, which must time the same buffers
    try:
        sessions = {}
        for session in SESSIONS:
            path = os.path.join(args.margins, f"{session}.tsv")
            sessions[session] = read_session(path)
            print(f"recovery: read {len(sessions[session])} buffers from {path}")
        names = set(sessions[SESSIONS[0]])
        for session in SESSIONS[1:]:
            if set(sessions[session]) != names:
                raise InputError(f"{session} times other buffers than {SESSIONS[0]}")
        unknown = sorted(name for name in names if class_of(name) is None)
        if unknown:
            raise InputError(f"{len(unknown)} buffers of no class, such as {', '.join(unknown[:5])}")
        strict = estimate(sessions, scaled=True)
        plain = estimate(sessions, scaled=False)
    except (InputError, OSError) as error:
        print(f"FAIL  input: {error}")
        sys.exit(2)

    # Table by class
    reasons = ("slew", "load", "setup", "hold")
    headings = ("Buffers", "Could go", "Optimistic", "Slew", "Load", "Setup", "Hold")
    lines = [f"{'Class':32}" + "".join(f" {heading:>10}" for heading in headings), f"{'-' * 32}" + f" {'-' * 10}" * 7]
    totals = [0] * 7
    for label, _ in CLASSES:
        members = [name for name in strict if class_of(name) == label]
        counts = [len(members), sum(1 for name in members if strict[name] is None), sum(1 for name in members if plain[name] is None)]
        counts += [sum(1 for name in members if strict[name] == reason) for reason in reasons]
        totals = [total + count for total, count in zip(totals, counts)]
        lines.append(f"{label:32}" + "".join(f" {count:>10,}" for count in counts))
    lines.append(f"{'All':32}" + "".join(f" {count:>10,}" for count in totals))
    lines.append("")
    lines.append("Could go scales the load slew by the drive ratio, and Optimistic does not. Slew, Load, Setup and")
    lines.append("Hold count the buffers that the first estimate keeps, by the first limit that keeps each.")
    text = "\n".join(lines) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    print(f"recovery: wrote {args.out}")
    if args.decisions:
        with open(args.decisions, "w", encoding="utf-8") as handle:
            handle.write("name\tclass\tfirst_estimate\tsecond_estimate\n")
            for name in sorted(strict):
                handle.write(f"{name}\t{class_of(name)}\t{strict[name] or 'could go'}\t{plain[name] or 'could go'}\n")
        print(f"recovery: wrote {args.decisions}")


if __name__ == "__main__":
    main()
