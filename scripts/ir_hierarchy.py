#!/usr/bin/env python3
# Static IR drop across the hierarchy

import argparse
import csv
import glob
import gzip
import json
import os
import re
import struct
import sys
import zlib

LIMIT_PCT = 3.0
SCALE = 1.25
RAILS = {"VDD": "power", "VSS": "ground"}
TILE_INSTANCE = re.compile(r"^u_tile_[0-7]$")
SRAM_CELL = "fakeregfile_64x64"
SPEC_SRAM_MW = 4.0


class InputError(Exception):
    pass


def power_corner(folder):
    """Corner of the sign-off power check whose activity the drop maps carry."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing sign-off report {path}")
    with open(path, encoding="utf-8") as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power:
        raise InputError(f"{path} has no power check")
    for entry in power.get("items", []):
        match = re.search(r"\bcorner (\S+)", entry.get("text", ""))
        if entry.get("name") == "total" and entry.get("status") == "pass" and match:
            return match.group(1).rstrip(",."), entry["text"]
    texts = "; ".join(f"{entry.get('name')}: {entry.get('text')}" for entry in power.get("items", []))
    raise InputError(f"{path}: the power check ended in {power.get('status')} and gave no workload power ({texts})")


def supply_volts(platform_dir, corner):
    paths = sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*")))
    if not paths:
        raise InputError(f"no kit Liberty of corner {corner} in {platform_dir}/lib/NLDM")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt", encoding="utf-8", errors="replace") as handle:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", handle.read(200000))
    if not match:
        raise InputError(f"{paths[0]} states no nom_voltage")
    return float(match.group(1)), paths[0]


def report_figures(folder):
    path = os.path.join(folder, "report.json")
    with open(path, encoding="utf-8") as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path} gives no figure {name}")
    return figures


def sram_power(tile_dir, top_dir):
    """Least, largest and mean power of the SRAMs by their view at the workload, and the mean that sign-off charged, in mW."""
    path = os.path.join(top_dir, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"missing instance power {path}")
    view = []
    tiles = 0
    with open(path, encoding="utf-8") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
            raise InputError(f"{path} lacks the columns instance, cell and total_w")
        for row in reader:
            if row["cell"] == SRAM_CELL:
                view.append(1e3 * float(row["total_w"]))
            elif row["cell"] == "rqn_tile":
                tiles += 1
    if not view or tiles != 8:
        raise InputError(f"{path} holds {len(view)} {SRAM_CELL} SRAMs and {tiles} tiles")

    # Sign-off's macro power holds each tile at its own run's power and each
    # SRAM at its view's power plus what the limits add
    tile = report_figures(tile_dir)["power_mw"]
    charged = (report_figures(top_dir)["macro_power_mw"] - tiles * tile) / len(view)
    if charged < max(view) - 0.01:
        raise InputError(f"the top's macro power leaves {charged:.2f} mW an SRAM, below its view's {max(view):.2f} mW")
    return min(view), max(view), sum(view) / len(view), charged


def read_drops(folder, rail, volts):
    """Drop in volts at each point of one rail, as (instance, x, y, drop)."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise InputError(f"missing drop map {path}")
    points = []
    with open(path, encoding="utf-8") as handle:
        reader = csv.DictReader(handle)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if not columns <= set(reader.fieldnames or []):
            raise InputError(f"{path} lacks the columns {', '.join(sorted(columns))}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number} is not a point with a voltage") from None
            drop = volts - voltage if RAILS[rail] == "power" else voltage
            points.append((row["Instance"].replace("\\", "").strip(), x, y, drop))
    if not points:
        raise InputError(f"{path} holds no point")
    return path, points


def def_units(text, path):
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise InputError(f"{path} states no DEF units")
    return int(match.group(1))


def tile_size(folder):
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        raise InputError(f"missing layout {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read(100000)
    match = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise InputError(f"{path} has no DIEAREA")
    units = def_units(text, path)
    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
    return x1 - x0, y1 - y0


def tile_placements(folder):
    """Origin and orientation of each tile in the top, in microns."""
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        raise InputError(f"missing layout {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = def_units(text, path)
    pattern = r"^\s*-\s+(u_tile_[0-7])\s+rqn_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    placements = {name: (int(x) / units, int(y) / units, orient) for name, x, y, orient in re.findall(pattern, text, re.M)}
    if len(placements) != 8:
        raise InputError(f"{path} places {len(placements)} tiles, not 8")
    if any(orient not in ("N", "S", "FN", "FS") for _, _, orient in placements.values()):
        raise InputError(f"{path} turns a tile by a quarter, which the map does not follow")
    return placements


def place(point, origin, size):
    """A tile point in die coordinates."""
    x, y = point
    left, bottom, orient = origin
    width, height = size
    mirror_x = orient in ("S", "FN")
    mirror_y = orient in ("S", "FS")
    return left + (width - x if mirror_x else x), bottom + (height - y if mirror_y else y)


# Colour the map from blue at no drop through green and yellow to red at the
# limit, and magenta above it, with the scale along the bottom
RAMP = [(0.0, (40, 40, 200)), (0.35, (0, 170, 220)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)), (1.0, (230, 30, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (230, 0, 230)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (max(fraction, low) - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, points, limit):
    """One pixel a micron, each holding the worst drop that falls in it."""
    width = int(max(x for _, x, _, _ in points)) + 2
    height = int(max(y for _, _, y, _ in points)) + 2
    worst = {}
    for _, x, y, drop in points:
        key = (int(x), height - 1 - int(y))
        worst[key] = max(worst.get(key, 0.0), drop)
    background = (24, 24, 24)
    pixels = [[background] * width for _ in range(height)]
    for (column, row), drop in worst.items():
        pixels[row][column] = colour(drop / limit)
    for row in range(6):
        pixels.append([colour(1.2 * column / (width - 1)) for column in range(width)])
    write_png(path, width, height + 6, pixels)


def main():
    parser = argparse.ArgumentParser(description="Drop of each rail at 1.25 times the workload power, the tile's drop added to the top's at each tile.")
    parser.add_argument("--tile-dir", default=os.path.join("build", "signoff", "rqn_tile"), help="sign-off output folder of the tile")
    parser.add_argument("--top-dir", default=os.path.join("build", "signoff", "warbler_rqn"), help="sign-off output folder of the top")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--picture-dir", default=os.path.join("build", "targets", "ir"))
    parser.add_argument("--scale", type=float, default=SCALE)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    passed = 0
    failed = 0
    try:
        # Find the corner and supply of sign-off's power check
        corners = {}
        for level, folder in (("rqn_tile", args.tile_dir), ("warbler_rqn", args.top_dir)):
            corners[level], text = power_corner(folder)
            print(f"ir: {level} power from {folder}: {text}")
        if len(set(corners.values())) != 1:
            raise InputError(f"the levels' power was taken at different corners: {corners}")
        corner = corners["warbler_rqn"]
        volts, liberty = supply_volts(args.platform_dir, corner)
        limit = args.limit_pct / 100 * volts
        print(f"ir: supply {volts:g} V at corner {corner}, the corner of sign-off's power check (nom_voltage of {os.path.basename(liberty)})")
        print(f"ir: limit {args.limit_pct:g}% of {volts:g} V = {1e3 * limit:.2f} mV per rail at {args.scale:g} times the workload power")
        view_low, view_high, view_mean, charged = sram_power(args.tile_dir, args.top_dir)
        print(f"ir: each {SRAM_CELL} SRAM draws {view_low:.2f} to {view_high:.2f} mW at the workload by its view (an estimate), "
              f"and sign-off's ir check charged it {charged:.2f} mW, which adds {charged - view_mean:.2f} mW from the limits of that run")
        print(f"ir: the specification estimates {SPEC_SRAM_MW:g} mW an SRAM. Both SRAM figures are estimates, "
              f"so the drop at and near the SRAMs is an estimate too")

        # Place the tile's map at each tile of the top
        size = tile_size(args.tile_dir)
        placements = tile_placements(args.top_dir)
        print(f"ir: tile of {size[0]:g} by {size[1]:g} um at {', '.join(f'{name} {orient}' for name, (_, _, orient) in sorted(placements.items()))}")

        # Read both levels' maps of each rail
        maps = {}
        for rail in RAILS:
            tile_path, tile_points = read_drops(args.tile_dir, rail, volts)
            top_path, top_points = read_drops(args.top_dir, rail, volts)
            print(f"ir: read {tile_path} ({len(tile_points)} points) and {top_path} ({len(top_points)} points)")
            maps[rail] = (tile_points, top_points)
    except (InputError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  input: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        sys.exit(2)

    os.makedirs(args.picture_dir, exist_ok=True)
    for rail, (tile_points, top_points) in maps.items():
        # Scale both maps, and add to each tile's own map the top's worst
        # drop at that tile's supply pins
        at_tile = {}
        combined = []
        for instance, x, y, drop in top_points:
            if TILE_INSTANCE.match(instance):
                at_tile[instance] = max(at_tile.get(instance, 0.0), drop)
            else:
                combined.append((instance, x, y, args.scale * drop))
        if sorted(at_tile) != sorted(placements):
            print(f"FAIL  input: the top's {rail} map has points at {sorted(at_tile) or 'no tile'}, not at all 8 tiles")
            print(f"{passed} passed, {failed + 1} failed")
            sys.exit(2)
        for tile, origin in placements.items():
            for instance, x, y, drop in tile_points:
                combined.append((f"{tile}/{instance}", *place((x, y), origin, size), args.scale * (drop + at_tile[tile])))
        tile_worst = max(tile_points, key=lambda point: point[3])
        top_worst = max(top_points, key=lambda point: point[3])
        worst = max(combined, key=lambda point: point[3])
        over = sum(1 for point in combined if point[3] > limit)
        print(f"ir: {rail} tile alone {1e3 * args.scale * tile_worst[3]:.2f} mV at {tile_worst[0]} ({tile_worst[1]:g}, {tile_worst[2]:g}), "
              f"top alone {1e3 * args.scale * top_worst[3]:.2f} mV at {top_worst[0]} ({top_worst[1]:g}, {top_worst[2]:g})")

        # Draw the combined map for the run record
        picture = os.path.join(args.picture_dir, f"{rail}.png")
        draw_map(picture, combined, limit)
        print(f"ir: wrote {picture}")

        percent = 100 * worst[3] / volts
        text = (f"{percent:.2f}% ({1e3 * worst[3]:.2f} mV, at most {args.limit_pct:g}%) at {worst[0]} ({worst[1]:g}, {worst[2]:g}), "
                f"{over} of {len(combined)} points over")
        if worst[3] <= limit:
            passed += 1
            print(f"PASS  ir {rail}: {text}")
        else:
            failed += 1
            print(f"FAIL  ir {rail}: {text}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
