#!/usr/bin/env python3
"""GDS of a routed block: its DEF with the cells' own layouts as instances."""

import argparse
import re
import sys

import klayout.db as db


def read_listing(path):
    # Lines of "lef PATH", "gds PATH" or "empty PATTERN"
    entries = {"lef": [], "gds": [], "empty": []}
    with open(path, encoding="utf-8") as listing:
        for line in listing:
            if not line.strip():
                continue
            kind, value = line.split(None, 1)
            entries[kind].append(value.strip())
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layouts", required=True, help="listing that the final stage writes")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    entries = read_listing(args.layouts)

    # Layer map and reader settings of the platform, with the LEF paths
    # given in full, since the technology file counts them from the DEF's folder
    print(f"stream_gds: reading {args.tech}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = entries["lef"]
    config.read_lef_with_def = False

    # Cells come from the kit's layouts by their FOREIGN names
    cell_layouts = []
    for path in entries["gds"]:
        print(f"stream_gds: reading cells of {path}")
        cell_layout = db.Layout()
        cell_layout.read(path)
        cell_layouts.append(cell_layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    # Design
    print(f"stream_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no top cell {args.top} in {args.def_file}")

    # Every instantiated cell must have a layout of its own
    empty = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in entries["empty"]):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:10])}")

    # Write the top and what it calls, nothing else
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream_gds: wrote {args.out} with {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
