#!/usr/bin/env python3
"""Stage stamp from file contents."""

import argparse
import hashlib
import os
import sys


def expand(paths):
    # Read @list arguments as one path a line
    files = []
    for path in paths:
        if path.startswith("@"):
            with open(path[1:], encoding="utf-8") as listing:
                files.extend(line.strip() for line in listing if line.strip())
        else:
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file, rewritten only when the digest changes")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input")
    parser.add_argument("inputs", nargs="*", help="files, or @list of files")
    args = parser.parse_intermixed_args()

    # Hash every input by content
    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}" for text in args.text]
    for path in expand(args.inputs):
        if not os.path.isfile(path):
            sys.exit(f"stage_hash: missing input {path}")
        with open(path, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")
    body = "\n".join(lines) + "\n"

    # Keep the old stamp and its date when nothing changed
    if os.path.isfile(args.stamp):
        with open(args.stamp, encoding="utf-8") as handle:
            if handle.read() == body:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w", encoding="utf-8") as handle:
        handle.write(body)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stage_hash: {args.stamp} changed")


if __name__ == "__main__":
    main()
