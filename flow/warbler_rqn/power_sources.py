#!/usr/bin/env python3
"""Bump feed points of the top into its sign-off configuration."""

import argparse
import csv
import os
import sys

BEGIN = "# Bump feed points"
END = "# End of bump feed points"


def read_points(path):
    points = {}
    if not os.path.isfile(path):
        sys.exit(f"power_sources: no file {path}; run the floorplan first")
    with open(path, newline="", encoding="utf-8") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if set(row) != {"net", "layer", "x", "y"} or None in row.values():
            sys.exit(f"power_sources: {path} has a malformed row: {row}")
        points.setdefault(row["net"], []).append((row["layer"], float(row["x"]), float(row["y"])))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="feed points written by the floorplan")
    parser.add_argument("config", help="sign-off configuration to update")
    parser.add_argument("--points-per-strap", type=int, default=5, help="feed points along each strap under a pad")
    args = parser.parse_args()

    # Read and check the points of both rails
    points = read_points(args.bumps)
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"power_sources: {args.bumps} gives nets {sorted(points)}, not VDD and VSS")
    for net, net_points in points.items():
        if len(net_points) % args.points_per_strap:
            sys.exit(f"power_sources: {len(net_points)} points of {net} are no whole number of straps")
        print(f"power_sources: {net} fed at {len(net_points)} points on {len(net_points) // args.points_per_strap} strap crossings of its pads")

    # Write the table between its two marker lines
    lines = [BEGIN + ", from the floorplan by flow/warbler_rqn/power_sources.py", "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points[net])
        lines.append("]")
    lines.append(END)
    with open(args.config, encoding="utf-8") as handle:
        text = handle.read().split("\n")
    starts = [k for k, line in enumerate(text) if line.startswith(BEGIN)]
    ends = [k for k, line in enumerate(text) if line == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"power_sources: {args.config} needs one '{BEGIN}' line and one '{END}' line after it")
    text[starts[0]:ends[0] + 1] = lines
    with open(args.config, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text))
    print(f"power_sources: wrote {args.config}")


if __name__ == "__main__":
    main()
