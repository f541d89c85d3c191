#!/usr/bin/env python3
# Reset simulation cases

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "xprop_reset.py")
WORK = os.path.join(ROOT, "build", "checks", "xprop_cases")

# Each case patches a copy of rtl/ and names the items that must fail
CASES = [
    ("vault-group valid without reset", "valid_without_reset.patch",
     [f"vg_{group}_valid" for group in range(8)]),
    ("ingress credit wait counter without reset", "credit_wait_without_reset.patch",
     [f"lnk_{link}_credit" for link in range(16)]),
]


def main():
    passed = 0
    failed = 0
    for name, patch, failing in CASES:
        print(f"case: {name}", flush=True)
        work = os.path.join(WORK, os.path.splitext(patch)[0])
        rtl = os.path.join(work, "rtl")
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)

        # Patch the copy, which must apply cleanly
        applied = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-d", rtl,
                                  "-i", os.path.join(HERE, patch)], capture_output=True, text=True)
        if applied.returncode != 0:
            failed += 1
            print(f"FAIL  {name}: {patch} does not apply to rtl/")
            for line in (applied.stdout + applied.stderr).splitlines()[-10:]:
                print(f"      {line}")
            continue

        run = subprocess.run([sys.executable, CHECK, "--rtl-dir", rtl, "--work", os.path.join(work, "run")],
                             capture_output=True, text=True, timeout=300)
        lines = run.stdout.splitlines()
        found = [re.match(r"FAIL  (.*?): ", line).group(1) for line in lines if re.match(r"FAIL  .*?: ", line)]
        closing = bool(lines) and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]) is not None
        missing = [item for item in failing if item not in found]
        problems = []
        if run.returncode != 1:
            problems.append(f"exit {run.returncode}, expected 1")
        if missing:
            problems.append(f"passed {missing}, expected to fail")
        if not closing:
            problems.append("no closing count line")
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
            for line in (lines + run.stderr.splitlines())[-20:]:
                print(f"      {line}")
        else:
            passed += 1
            print(f"PASS  {name}: exit 1, {len(found)} items failed")
            for line in [line for line in lines if line.startswith("FAIL  ")][:4]:
                print(f"      {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
