#!/usr/bin/env python3
# Pictures of each level's static IR drop at the workload power

import argparse
import json
import os
import re
import sys

from ir_hierarchy import RAILS, InputError, colour, power_corner, read_drops, supply_volts, write_png

HELP_EPILOG = """\
Draws the drop map of each rail of each sign-off run named, as sign-off's ir
check wrote it (ir/VDD.voltage.csv and ir/VSS.voltage.csv), at the workload
power of that run. Each pixel holds the worst drop of the points that fall in
it, coloured from blue at no drop to red at the level's limit, and magenta
above it; a scale runs along the bottom. The limit is read from the ir
check's own items in report.json. The map at 1.25 times the power, with the
tile's drop added at each tile, is drawn by scripts/ir_hierarchy.py.

The exit status is 0 when every picture is written, and 2 when an input is
missing or can't be read. Example:

  scripts/ir_maps.py --level rqn_tile build/signoff/rqn_tile_full 4 \\
    --level warbler_rqn build/signoff/warbler_rqn_full 1 --out build/targets/ir_maps
"""


def ir_limit(folder, rail):
    """The ir check's limit for one rail in percent, and its item text."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing sign-off report {path}")
    with open(path, encoding="utf-8") as handle:
        check = json.load(handle).get("checks", {}).get("ir")
    if not check:
        raise InputError(f"{path} has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.search(r"\(at most ([\d.]+)\)", item.get("text", ""))
            if not match:
                raise InputError(f"{path}: the ir item drop/{rail} states no limit: {item.get('text')}")
            return float(match.group(1)), item["text"]
    raise InputError(f"{path}: the ir check has no item drop/{rail}")


def draw(path, points, limit, pixels_per_um):
    """Each pixel holds the worst drop that falls in it."""
    left = min(x for _, x, _, _ in points)
    bottom = min(y for _, _, y, _ in points)
    width = int((max(x for _, x, _, _ in points) - left) * pixels_per_um) + 2
    height = int((max(y for _, _, y, _ in points) - bottom) * pixels_per_um) + 2
    worst = {}
    for _, x, y, drop in points:
        key = (int((x - left) * pixels_per_um), height - 1 - int((y - bottom) * pixels_per_um))
        worst[key] = max(worst.get(key, 0.0), drop)
    background = (24, 24, 24)
    pixels = [[background] * width for _ in range(height)]
    for (column, row), drop in worst.items():
        pixels[row][column] = colour(drop / limit)
    for row in range(6):
        pixels.append([colour(1.2 * column / (width - 1)) for column in range(width)])
    write_png(path, width, height + 6, pixels)


def main():
    parser = argparse.ArgumentParser(description="Draws each level's drop map of each rail at the workload power.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "FOLDER", "PIXELS_PER_UM"), required=True,
                        help="a level's name, its sign-off output folder and the pixels a micron")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default=os.path.join("build", "targets", "ir_maps"))
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        for name, folder, scale in args.level:
            corner, _ = power_corner(folder)
            volts, _ = supply_volts(args.platform_dir, corner)
            for rail in RAILS:
                limit_pct, text = ir_limit(folder, rail)
                source, points = read_drops(folder, rail, volts)
                worst = max(points, key=lambda point: point[3])
                picture = os.path.join(args.out, f"{name}_ir_{rail}.png")
                draw(picture, points, limit_pct / 100 * volts, float(scale))
                print(f"ir_maps: {name} {rail}: {len(points)} points of {source}, worst {1e3 * worst[3]:.2f} mV at {worst[0]} "
                      f"({worst[1]:g}, {worst[2]:g}), red at {limit_pct:g}% of {volts:g} V (sign-off: {text})")
                print(f"ir_maps: wrote {picture}")
    except (InputError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  input: {error}")
        sys.exit(2)
    sys.exit(0)


if __name__ == "__main__":
    main()
