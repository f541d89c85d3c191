#!/usr/bin/env python3
"""RTL file list of one top module."""

import argparse
import os
import re
import sys

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def source_text(path):
    with open(path, encoding="utf-8") as handle:
        return COMMENTS.sub(" ", handle.read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--blackbox", action="append", default=[], help="module left out with its subtree")
    args = parser.parse_args()

    # Index the files, one module or package each
    texts = {}
    packages = []
    for name in sorted(os.listdir(args.rtl)):
        if name.endswith(".sv"):
            unit = name[:-3]
            texts[unit] = source_text(os.path.join(args.rtl, name))
            if re.search(rf"\bpackage\s+{unit}\b", texts[unit]):
                packages.append(unit)
    if args.top not in texts:
        sys.exit(f"rtl_files: no file {args.rtl}/{args.top}.sv")

    # Walk the instance tree from the top
    used = []
    pending = [args.top]
    while pending:
        unit = pending.pop()
        if unit in used:
            continue
        used.append(unit)
        for other in texts:
            if other in used or other in args.blackbox:
                continue
            if re.search(rf"\b{other}\b", texts[unit]):
                pending.append(other)

    # Packages first, then modules in a fixed order
    ordered = [unit for unit in packages if unit in used] + sorted(unit for unit in used if unit not in packages)
    body = "".join(f"{args.rtl}/{unit}.sv\n" for unit in ordered)
    if os.path.isfile(args.output):
        with open(args.output, encoding="utf-8") as handle:
            if handle.read() == body:
                return
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(body)
    print(f"rtl_files: {args.output} lists {len(ordered)} files")


if __name__ == "__main__":
    main()
