#!/usr/bin/env python3
# Gate bench cases

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "gate_bench.py")
DESIGN = os.path.join(ROOT, "designs", "warbler_rqn.json")

# Physical-only instances added to each netlist copy, by master
PHYSICAL = {"TAPCELL_ASAP7_75t_R": 3, "TAPCELL_ASAP7_75t_L": 1, "FILLERxp5_ASAP7_75t_R": 2, "DECAPx4_ASAP7_75t_L": 2}


# Tie every tile's middle-switch credit limit to 1, which is legal but slow
def one_credit(text):
    text, count = re.subn(r"\.cfg_mid_credits\(\{[^}]*\}\)", ".cfg_mid_credits(3'b001)", text)
    if count == 0:
        raise ValueError("no cfg_mid_credits connection in the top netlist")
    return text


def with_physical(text):
    lines = []
    for master, count in PHYSICAL.items():
        lines += [f" {master} case_physical_{master.lower()}_{index} ();" for index in range(count)]
    head, found, tail = text.rpartition("endmodule")
    if not found:
        raise ValueError("no endmodule in the netlist")
    return head + "\n".join(lines) + "\n" + found + tail


# Each case: name, netlist changes, runs, extra options, exit, items that
# must pass, items that must fail, and text that the output must hold
CASES = [
    ("one middle-switch credit per output", {"top": one_credit}, ["+test=workload", "+test=latency"], [], 1,
     ["figure throughput_rpc"], ["run test=workload"], ["below 7.0"]),
    ("latency run left out", {}, ["+test=workload"], [], 1,
     ["run test=workload", "figure throughput_rpc"], ["figure zero_load_latency_cycles"], ["is not among the runs"]),
    ("run past its time limit", {}, ["+test=backpressure"], ["--timeout", "3"], 1,
     [], ["run test=backpressure"], ["time limit of 3 s"]),
    ("physical-only cells", {"top": with_physical, "tile": with_physical}, ["+test=workload", "+test=latency"], [], 0,
     ["run test=workload", "run test=latency", "figure throughput_rpc", "figure zero_load_latency_cycles"], [],
     [f"{2 * sum(PHYSICAL.values())} physical-only instances left out"]),
]


def main():
    parser = argparse.ArgumentParser(description="Run the gate bench on broken and odd inputs.")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "warbler_rqn", "6_1_final.v"))
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build", "rqn_tile", "6_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "gatebench_cases"))
    args = parser.parse_args()

    with open(DESIGN, encoding="utf-8") as handle:
        design = json.load(handle)

    passed = 0
    failed = 0
    for name, changes, runs, options, status, must_pass, must_fail, texts in CASES:
        print(f"case: {name}", flush=True)
        work = os.path.join(args.work, re.sub(r"\W+", "_", name))
        os.makedirs(work, exist_ok=True)

        # Write the case's run list and netlist copies
        inputs = {"top": args.top_netlist, "tile": args.tile_netlist}
        try:
            for level, change in changes.items():
                with open(inputs[level], encoding="utf-8") as handle:
                    text = change(handle.read())
                inputs[level] = os.path.join(work, f"{level}.v")
                with open(inputs[level], "w", encoding="utf-8") as handle:
                    handle.write(text)
            case_design = dict(design, bench=dict(design["bench"], plusargs=runs))
            design_path = os.path.join(work, "design.json")
            with open(design_path, "w", encoding="utf-8") as handle:
                json.dump(case_design, handle, indent=2)
        except (OSError, ValueError) as error:
            failed += 1
            print(f"FAIL  {name}: cannot write the case: {error}")
            continue

        command = [sys.executable, CHECK, "--top-netlist", inputs["top"], "--tile-netlist", inputs["tile"],
                   "--design", design_path, "--work", os.path.join(work, "run")] + options
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
        lines = run.stdout.splitlines()
        verdicts = {}
        for line in lines:
            match = re.match(r"(PASS|FAIL)  (.*?): ", line)
            if match:
                verdicts[match.group(2)] = match.group(1)
        closing = bool(lines) and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]) is not None
        problems = []
        if run.returncode != status:
            problems.append(f"exit {run.returncode}, expected {status}")
        problems += [f"{item} {verdicts.get(item, 'missing')}, expected PASS" for item in must_pass
                     if verdicts.get(item) != "PASS"]
        problems += [f"{item} {verdicts.get(item, 'missing')}, expected FAIL" for item in must_fail
                     if verdicts.get(item) != "FAIL"]
        problems += [f"no line holds {text!r}" for text in texts if not any(text in line for line in lines)]
        if not closing:
            problems.append("no closing count line")
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
            for line in (lines + run.stderr.splitlines())[-20:]:
                print(f"      {line}")
        else:
            passed += 1
            print(f"PASS  {name}: exit {run.returncode}, {lines[-1]}")
            for line in lines:
                if line.startswith("FAIL  ") or any(text in line for text in texts):
                    print(f"      {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
