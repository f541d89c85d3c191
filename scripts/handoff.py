#!/usr/bin/env python3
# Hand-off folder and its manifest

import argparse
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_hierarchy  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")
ACCEPTED = ("PASS", "OPEN")
MANIFEST = "manifest.csv"
COLUMNS = ["file", "sha256", "bytes", "source", "made_by", "run", "signoff"]


class Run:
    """One sign-off run folder and the inputs that its report names."""

    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.verdict = None
        self.inputs = {}
        path = os.path.join(folder, "report.json")
        if os.path.isfile(path):
            with open(path, encoding="utf-8") as handle:
                report = json.load(handle)
            self.verdict = report.get("verdict")
            self.inputs = report.get("inputs", {})

    def label(self):
        return f"{self.name} {self.verdict or 'no report'}"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def copy_with_digest(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    sha = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 22), b""):
            sha.update(block)
            writer.write(block)
    return sha.hexdigest()


def clear_folder(out, build):
    """Empty the hand-off folder, but only one that make handoff wrote."""
    real_out = os.path.realpath(out)
    real_build = os.path.realpath(build)
    if real_out == real_build or real_build.startswith(real_out + os.sep):
        sys.exit(f"handoff: the hand-off folder {out} holds the build folder {build}")
    if os.path.isdir(out):
        if os.listdir(out) and not os.path.isfile(os.path.join(out, MANIFEST)):
            sys.exit(f"handoff: {out} is not empty and holds no {MANIFEST}, so it is left as it is")
        shutil.rmtree(out)
    os.makedirs(out)


def main():
    parser = argparse.ArgumentParser(description="Gathers the hand-off of both levels from a signed-off build and writes its manifest.")
    parser.add_argument("--build", default="build", help="build folder that sign-off judged")
    parser.add_argument("--tile-signoff", help="sign-off folder of the tile (default BUILD/signoff/rqn_tile_full)")
    parser.add_argument("--top-signoff", help="sign-off folder of the top (default BUILD/signoff/warbler_rqn_full)")
    parser.add_argument("--out", default=os.path.join("build", "handoff"), help="hand-off folder, emptied first")
    parser.add_argument("--manifest", default=os.path.join("runs", "handoff_manifest.csv"), help="copy of the manifest to commit")
    parser.add_argument("--run", required=True, help="name of the run whose build is handed off")
    parser.add_argument("--ir-fixes", default=os.path.join("runs", "ir_fixes.rst"), help="run record of the IR fixes")
    args = parser.parse_args()

    build = args.build
    runs = {
        "rqn_tile": Run("rqn_tile_full", args.tile_signoff or os.path.join(build, "signoff", "rqn_tile_full")),
        "warbler_rqn": Run("warbler_rqn_full", args.top_signoff or os.path.join(build, "signoff", "warbler_rqn_full")),
    }
    tile = runs["rqn_tile"]
    top = runs["warbler_rqn"]
    problems = []

    # Accept a build whose sign-off ended in PASS or OPEN
    for level, run in runs.items():
        print(f"handoff: {level} sign-off {run.folder}: {run.verdict or 'no report.json'}")
        if run.verdict not in ACCEPTED:
            problems.append(f"sign-off of {level} ended in {run.verdict or 'no report'}, not {' or '.join(ACCEPTED)}")

    # Sign-off must have judged the sources of this checkout
    for run in runs.values():
        for path, sha in sorted(run.inputs.items()):
            if path.startswith("build/"):
                continue
            if not os.path.isfile(path):
                problems.append(f"{path}, an input of {run.name}, is not in this checkout")
            elif digest(path) != sha:
                problems.append(f"{path} differs from the one that {run.name} judged")
    checked = sum(1 for run in runs.values() for path in run.inputs if not path.startswith("build/"))
    print(f"handoff: compared {checked} source files with the sign-off reports")

    # List what the folder takes: target, source, maker, sign-off run and
    # what that run did with the file
    def built(level, name):
        return os.path.join(build, level, name)

    items = []
    for level, stage, gds_target in (("rqn_tile", "6_final", "gds-tile"), ("warbler_rqn", "6_1_final", "gds-top")):
        run = runs[level]
        merged = ", with the tile merged" if level == "warbler_rqn" else ""
        items.append((f"{level}/{level}.gds", built(level, f"{stage}.gds"), f"GDS merge of {stage}{merged} (make {gds_target})", run, "judged"))
        items.append((f"{level}/{level}.v", os.path.join(run.folder, "layout", "final.v"), f"sign-off's netlist of {stage}", run, "written"))
        items.append((f"{level}/{level}.pg.v", os.path.join(run.folder, "layout", "final.pg.v"), f"sign-off's netlist of {stage}, with supply pins", run, "written"))
        for corner in CORNERS:
            items.append((f"{level}/{level}_{corner}.spef", os.path.join(run.folder, "parasitics", f"{corner}.spef"), f"sign-off's extraction for corner {corner}", run, "written"))
        for mode in MODES:
            items.append((f"{level}/{level}.{mode}.sdc", os.path.join("constraints", f"{level}.{mode}.sdc"), f"constraints of mode {mode}", run, "judged"))
        for rail in RAILS:
            items.append((f"{level}/ir/{rail}.voltage.csv", os.path.join(run.folder, "ir", f"{rail}.voltage.csv"), f"sign-off's ir check, {rail} map at the workload power", run, "written"))
            items.append((f"{level}/ir/{rail}.log", os.path.join(run.folder, "ir", f"{rail}.log"), f"sign-off's ir check, {rail} report at the workload power", run, "written"))
        items.append((f"{level}/signoff_report.json", os.path.join(run.folder, "report.json"), "sign-off report", run, "written"))
    items.append(("rqn_tile/rqn_tile.lef", built("rqn_tile", os.path.join("views", "rqn_tile.lef")), "abstract of 6_final (make views-tile)", top, "judged"))
    for corner in CORNERS:
        items.append((f"rqn_tile/rqn_tile_{corner}.lib", built("rqn_tile", os.path.join("views", f"rqn_tile_{corner}.lib")),
                      f"timing view of 6_final at {corner} (make views-tile)", top, "judged"))
    items.append(("warbler_rqn/bumps.tsv", built("warbler_rqn", "bumps.tsv"), "floorplan, feed points of each rail on the M9 straps under the bumps",
                  top, "its feed points, by signoff/warbler_rqn.toml"))
    items.append(("doc/handoff.rst", os.path.join("doc", "handoff.rst"), "integration notes of the checkout", None, ""))
    items.append(("doc/interface.rst", os.path.join("doc", "interface.rst"), "interface document of the checkout", None, ""))
    items.append(("runs/ir_fixes.rst", args.ir_fixes, "run record of the IR fixes, of the checkout", None, ""))

    # Find every missing source before copying anything
    missing = [source for _, source, _, _, _ in items if not os.path.isfile(source)]
    for source in missing:
        problems.append(f"missing {source}")

    clear_folder(args.out, build)
    rows = []

    def source_name(path):
        """A build file as the project names it, under build/."""
        relative = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
        return path if relative.startswith("..") else os.path.join("build", relative)

    def add_row(target, sha, source, made_by, signoff, run=args.run):
        size = os.path.getsize(os.path.join(args.out, target)) if sha != "missing" else ""
        rows.append({"file": target, "sha256": sha, "bytes": size, "source": source, "made_by": made_by, "run": run, "signoff": signoff})

    # Copy each file, and hold what sign-off read to the digest in its report
    for target, source, made_by, run, relation in items:
        key = source_name(source)
        signoff = f"{run.label()}, {relation}" if run is not None else ""
        made_in = args.run if run is not None else ""
        if relation == "judged" and key not in run.inputs:
            problems.append(f"{run.name} did not read {key}")
        if source in missing:
            add_row(target, "missing", key, made_by, signoff, made_in)
            continue
        sha = copy_with_digest(source, os.path.join(args.out, target))
        if relation == "judged" and key.startswith("build/") and run.inputs.get(key, sha) != sha:
            problems.append(f"{source} changed after {run.name} judged it")
        print(f"handoff: {target} from {key}")
        add_row(target, sha, key, made_by, signoff, made_in)

    # Mark the SRAM power in sign-off's IR output, which can't carry the mark
    notes = {}
    try:
        low, high, mean, charged = ir_hierarchy.sram_power(tile.folder, top.folder)
        tile_mw = ir_hierarchy.report_figures(tile.folder)["power_mw"]
        total_mw = ir_hierarchy.report_figures(top.folder)["power_mw"]
        notes["warbler_rqn"] = (
            f"SRAM power in the IR results of {top.name}\n\n"
            f"The drop maps and reports beside this note are the output of sign-off's ir check in run\n"
            f"{top.name}, at the workload power of {total_mw:.1f} mW. The power of the 16 fakeregfile_64x64\n"
            f"SRAMs in them is an estimate. Each SRAM draws {low:.2f} to {high:.2f} mW at the workload by its\n"
            f"view's power model, and the ir check charged each {charged:.2f} mW, which adds {charged - mean:.2f} mW\n"
            f"from the limits of that run. The specification estimates {ir_hierarchy.SPEC_SRAM_MW:g} mW an SRAM. The drop at\n"
            f"and near the SRAMs is therefore an estimate too. Each tile is charged {tile_mw:.2f} mW, the power of\n"
            f"its own run.\n"
        )
        notes["rqn_tile"] = (
            f"SRAM power in the IR results of {tile.name}\n\n"
            f"The drop maps and reports beside this note are the output of sign-off's ir check in run\n"
            f"{tile.name}, at the workload power of {tile_mw:.2f} mW. The tile holds no SRAM, so no SRAM\n"
            f"estimate enters them.\n"
        )
    except (ir_hierarchy.InputError, OSError, ValueError, json.JSONDecodeError) as error:
        problems.append(f"SRAM power: {error}")
    for level in runs:
        target = f"{level}/ir/sram_power.txt"
        made_by = "make handoff, from the sign-off power figures"
        if level not in notes:
            add_row(target, "missing", "", made_by, runs[level].label())
            continue
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(notes[level])
        print(f"handoff: wrote {target}")
        add_row(target, digest(path), "", made_by, runs[level].label())

    # Drop maps at 1.25 times the power, with the tile's drop added
    hierarchy = os.path.join(args.out, "ir_hierarchy")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_hierarchy.py"),
               "--tile-dir", tile.folder, "--top-dir", top.folder, "--picture-dir", hierarchy]
    print(f"handoff: scripts/ir_hierarchy.py on {tile.name} and {top.name}")
    result = subprocess.run(command, capture_output=True, text=True)
    os.makedirs(hierarchy, exist_ok=True)
    with open(os.path.join(hierarchy, "report.txt"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("PASS", "FAIL")):
            print(f"handoff: at 1.25 times the power, {line}")
    if result.returncode not in (0, 1):
        problems.append(f"scripts/ir_hierarchy.py could not judge the drop (exit {result.returncode})")
    both = f"{top.label()} and {tile.label()}"
    for name, made_by in (("report.txt", "scripts/ir_hierarchy.py, report at 1.25 times the workload power"),
                          ("VDD.png", "scripts/ir_hierarchy.py, VDD map at 1.25 times the workload power"),
                          ("VSS.png", "scripts/ir_hierarchy.py, VSS map at 1.25 times the workload power")):
        target = f"ir_hierarchy/{name}"
        path = os.path.join(args.out, target)
        if os.path.isfile(path):
            add_row(target, digest(path), "", made_by, both)
        else:
            problems.append(f"scripts/ir_hierarchy.py wrote no {target}")
            add_row(target, "missing", "", made_by, both)

    # Write the manifest into the folder and beside the run records
    header = [f"# Generated by make handoff (scripts/handoff.py), do not edit. Build of the run: {args.run}",
              f"# Sign-off: {tile.label()}, {top.label()}. The column signoff says whether that run judged the file,",
              "# whose digest then equals the one in its report, or wrote it"]
    header.extend(f"# Incomplete: {problem}" for problem in problems)
    for path in (os.path.join(args.out, MANIFEST), args.manifest):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w", newline="", encoding="utf-8") as handle:
            handle.write("\n".join(header) + "\n")
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"handoff: wrote {path} ({len(rows)} files)")

    for problem in problems:
        print(f"FAIL  handoff: {problem}")
    present = sum(1 for row in rows if row["sha256"] != "missing")
    print(f"handoff: {present} of {len(rows)} files in {args.out}, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
