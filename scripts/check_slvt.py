#!/usr/bin/env python3
# SLVT share of the instances

import argparse
import os
import re
import sys

LIMIT_PCT = 32.0
TILE_CELL = "rqn_tile"
TOP_CELL = "warbler_rqn"
TILE_COUNT = 8

# Tell kit cells by their flavour suffix: R, L, SL or SRAM
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Leave out taps, fill and decap, which carry no function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class InputError(Exception):
    pass


def read_modules(path):
    """Instances of each module as {module: [(master, name)]}."""
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    modules = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0]
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append((match.group(1), match.group(2)))
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def count_cells(modules, top, path):
    """Kit cells by flavour under one module, with the instances of other modules that it holds."""
    if top not in modules:
        raise InputError(f"{path} has no module {top}")
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    others = {}

    def visit(module):
        for master, _ in modules[module]:
            if master in modules:
                visit(master)
                continue
            match = CELL.search(master)
            if match and not PHYSICAL.match(master):
                flavours[match.group(1)] += 1
            elif not match:
                others[master] = others.get(master, 0) + 1

    visit(top)
    return flavours, others


def share(flavours):
    total = sum(flavours.values())
    return (100.0 * flavours["SL"] / total if total else 0.0), total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances at each level and for the die.")
    parser.add_argument("--tile", default=os.path.join("build", "signoff", TILE_CELL, "layout", "final.v"), help="final netlist of the tile")
    parser.add_argument("--top", default=os.path.join("build", "signoff", TOP_CELL, "layout", "final.v"), help="final netlist of the top")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    passed = 0
    failed = 0

    def item(name, value, text):
        nonlocal passed, failed
        if value <= args.limit_pct:
            passed += 1
            print(f"PASS  {name}: {text}")
        else:
            failed += 1
            print(f"FAIL  {name}: {text}")

    # Count the cells of both levels
    try:
        tile_modules = read_modules(args.tile)
        tile, tile_others = count_cells(tile_modules, TILE_CELL, args.tile)
        print(f"slvt: read {args.tile}")
        top_modules = read_modules(args.top)
        top_modules.pop(TILE_CELL, None)
        top, top_others = count_cells(top_modules, TOP_CELL, args.top)
        print(f"slvt: read {args.top}")
        if tile_others:
            raise InputError(f"the tile holds cells of no kit flavour: {', '.join(sorted(tile_others))}")
        tiles = top_others.pop(TILE_CELL, 0)
        if tiles != TILE_COUNT:
            raise InputError(f"the top holds {tiles} instances of {TILE_CELL}, not {TILE_COUNT}")
        if not sum(tile.values()) or not sum(top.values()):
            raise InputError("a level has no kit cells")
    except (InputError, OSError) as error:
        print(f"FAIL  input: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        sys.exit(2)

    # Judge each level, then the die
    for name, flavours in ((TILE_CELL, tile), (f"{TOP_CELL} own cells", top)):
        print(f"slvt: {name:22} RVT {flavours['R']:7}  LVT {flavours['L']:7}  SLVT {flavours['SL']:7}  SRAM {flavours['SRAM']:5}")
    if top_others:
        print(f"slvt: left out of the count at the top: {', '.join(f'{count} {master}' for master, count in sorted(top_others.items()))}")
    die = {flavour: TILE_COUNT * tile[flavour] + top[flavour] for flavour in tile}

    for name, flavours in ((TILE_CELL, tile), (TOP_CELL, top), ("die", die)):
        percent, total = share(flavours)
        item(f"slvt {name}", percent, f"{percent:.1f}% (at most {args.limit_pct:g}%), {flavours['SL']} of {total} cells")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
