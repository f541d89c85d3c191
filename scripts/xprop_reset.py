#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

ROOT = simulation.ROOT
TOP = "warbler_rqn"
LINKS = 16
VAULT_GROUPS = 8
COLUMNS = 2
SCAN_PORTS = 43

# Minimum reset lengths, and the edge at which each reset reaches the outputs
CORE_RESET_CYCLES = 16
AHB_RESET_CYCLES = 8
CORE_RESET_EFFECT = 5
AHB_RESET_EFFECT = 1
PASS_THROUGH_CYCLES = 4

IDLE_CYCLES = 400
END_CYCLES = 600
AHB_WAIT_LIMIT = 64

# Reads right after the AHB reset, and after the idle stretch
EARLY_READS = [("STATUS", 0x010), ("LINK_COUNT 0", 0x040)]
LATE_READS = [("ID", 0x000), ("HASH_SEED", 0x004), ("PATH_MASK", 0x008), ("CREDIT_LIMITS", 0x00C),
              ("STATUS", 0x010), ("LINK_COUNT 5", 0x054), ("VG_COUNT 2", 0x088), ("ROB_PEAK 7", 0x0BC)]

HELP_EPILOG = f"""
The check simulates warbler_rqn in four states with every register and
memory unknown at the start. Inputs are idle: no link valid, every vault
group ready, pass-through valids low, no AHB transfer and scan off. Flits,
pass-through data and the AHB address, control and write data are unknown
while their valid or select is low, because any value is legal there
(--idle-data zero drives 0 instead). Both resets are asserted from the start
for their minimum lengths ({CORE_RESET_CYCLES} clk and {AHB_RESET_CYCLES} hclk cycles) and released. The
design then idles to clk cycle {IDLE_CYCLES}, a few AHB reads follow, and the
run ends at clk cycle {END_CYCLES}.

Each control output must be 0 or 1 at every falling edge of its clock from
the edge at which its reset reaches it: lnk_*_credit and vg_*_valid from clk
edge {CORE_RESET_EFFECT}, ahb_hreadyout and ahb_hresp from hclk edge {AHB_RESET_EFFECT}. The
pass-through flops have no reset, so pt_*_out_valid is judged from clk edge
{PASS_THROUGH_CYCLES}, once the defined pt_*_in_valid has passed the four tiles.
Data outputs are not judged, except ahb_hrdata at the end of each read with
an OKAY response.

Run from the project's root, with the simulator hook in SIM_RUN or
--simulator (make sets it from tools/tools.mk):

  scripts/xprop_reset.py
  scripts/xprop_reset.py --netlist build/warbler_rqn/3_place.v --netlist build/rqn_tile/3_place.v

tests/cases/xprop/run_cases.py patches a copy of rtl/ to drop one reset and
expects the outputs behind it to fail.

Each item prints PASS or FAIL, and the run ends with 'N passed, M failed'.
The exit status is 0 when every item passed, 1 when an item failed and 2
when an input can't be read or the simulation can't run.
"""


def rtl_files(rtl_dir):
    with open(os.path.join(ROOT, "designs", f"{TOP}.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            files.append(os.path.join(rtl_dir, path[len("rtl/"):]))
        else:
            files.append(os.path.join(ROOT, path))
    return files


def signal_table(name, entries):
    signals = ", ".join(signal for signal, _ in reversed(entries))
    names = ", ".join(f'"{signal}"' for signal, _ in entries)
    starts = ", ".join(str(start) for _, start in entries)
    count = len(entries)
    return [
        f"  wire [{count - 1}:0] {name}_value = {{{signals}}};",
        f"  string {name}_names [{count}] = '{{{names}}};",
        f"  int {name}_from [{count}] = '{{{starts}}};",
        f"  int {name}_unknown [{count}];",
        f"  int {name}_first [{count}];",
        f"  int {name}_checked [{count}];",
    ]


def check_block(name, clock, counter, count):
    return [
        f"  always @(negedge {clock}) begin",
        f"    for (int i = 0; i < {count}; i++) begin",
        f"      if ({counter} >= {name}_from[i]) begin",
        f"        {name}_checked[i]++;",
        f"        if ($isunknown({name}_value[i])) begin",
        f"          if ({name}_unknown[i] == 0) begin",
        f"            {name}_first[i] = {counter};",
        f"            $display(\"xprop: %s unknown at {clock} cycle %0d\", {name}_names[i], {counter});",
        "          end",
        f"          {name}_unknown[i]++;",
        "        end",
        "      end",
        "    end",
        "  end",
    ]


def report_block(name, clock, count):
    return [
        f"    for (int i = 0; i < {count}; i++) begin",
        f"      if ({name}_unknown[i] == 0 && {name}_checked[i] > 0) begin",
        f"        $display(\"PASS  %s: 0 or 1 in all %0d {clock} cycles from %0d\", {name}_names[i], {name}_checked[i], {name}_from[i]);",
        "      end else if (" + f"{name}_checked[i] == 0) begin",
        f"        $display(\"FAIL  %s: never sampled\", {name}_names[i]);",
        "      end else begin",
        f"        $display(\"FAIL  %s: X or Z in %0d of %0d {clock} cycles, first at cycle %0d\", "
        f"{name}_names[i], {name}_unknown[i], {name}_checked[i], {name}_first[i]);",
        "      end",
        "    end",
    ]


def write_bench(path, idle):
    core = [(f"lnk_{link}_credit", CORE_RESET_EFFECT) for link in range(LINKS)]
    core += [(f"vg_{group}_valid", CORE_RESET_EFFECT) for group in range(VAULT_GROUPS)]
    core += [(f"pt_{column}_out_valid", PASS_THROUGH_CYCLES) for column in range(COLUMNS)]
    bus = [("ahb_hreadyout", AHB_RESET_EFFECT), ("ahb_hresp", AHB_RESET_EFFECT)]

    lines = ["`timescale 1ns/1ps", "", "module xprop_bench;", ""]
    lines += [
        f"  localparam int CORE_RESET_CYCLES = {CORE_RESET_CYCLES};",
        f"  localparam int AHB_RESET_CYCLES = {AHB_RESET_CYCLES};",
        f"  localparam int IDLE_CYCLES = {IDLE_CYCLES};",
        f"  localparam int END_CYCLES = {END_CYCLES};",
        f"  localparam int AHB_WAIT_LIMIT = {AHB_WAIT_LIMIT};",
        "  localparam real DRIVE = 0.1;",
        "",
        "  logic clk = 1'b0;",
        "  logic hclk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic ahb_hresetn = 1'b0;",
        "  int clk_cycle = 0;",
        "  int hclk_cycle = 0;",
        "",
        "  logic ahb_hsel = 1'b0;",
        f"  logic [11:0] ahb_haddr = '{idle};",
        "  logic [1:0] ahb_htrans = 2'b00;",
        f"  logic ahb_hwrite = 1'b{idle};",
        f"  logic [2:0] ahb_hsize = '{idle};",
        f"  logic [31:0] ahb_hwdata = '{idle};",
        "  logic data_phase = 1'b0;",
        "  wire ahb_hready;",
        "  wire ahb_hreadyout;",
        "  wire ahb_hresp;",
        "  wire [31:0] ahb_hrdata;",
        f"  wire [{SCAN_PORTS - 1}:0] scan_out;",
    ]
    for link in range(LINKS):
        lines.append(f"  wire lnk_{link}_credit;")
    for group in range(VAULT_GROUPS):
        lines.append(f"  wire vg_{group}_valid;")
        lines.append(f"  wire [95:0] vg_{group}_flit;")
    for column in range(COLUMNS):
        lines.append(f"  wire pt_{column}_out_valid;")
        lines.append(f"  wire [255:0] pt_{column}_out_data;")
    lines.append("")

    lines.append("  // Core clock at 943 ps, AHB clock at 2.5 ns with its own phase")
    lines += [
        "  initial begin",
        "    forever begin",
        "      #0.471 clk = 1'b1;",
        "      #0.472 clk = 1'b0;",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    #0.3;",
        "    forever begin",
        "      #1.25 hclk = 1'b1;",
        "      #1.25 hclk = 1'b0;",
        "    end",
        "  end",
        "",
        "  always @(posedge clk) clk_cycle <= clk_cycle + 1;",
        "  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;",
        "",
        "  // The only master: HREADY follows the slave during a data phase",
        "  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;",
        "",
    ]

    connections = ["    .clk(clk)", "    .hclk(hclk)", "    .rst_n(rst_n)"]
    for link in range(LINKS):
        connections += [f"    .lnk_{link}_valid(1'b0)", f"    .lnk_{link}_flit('{idle})", f"    .lnk_{link}_credit(lnk_{link}_credit)"]
    for group in range(VAULT_GROUPS):
        connections += [f"    .vg_{group}_valid(vg_{group}_valid)", f"    .vg_{group}_flit(vg_{group}_flit)",
                        f"    .vg_{group}_ready(1'b1)"]
    for column in range(COLUMNS):
        connections += [f"    .pt_{column}_in_valid(1'b0)", f"    .pt_{column}_in_data('{idle})",
                        f"    .pt_{column}_out_valid(pt_{column}_out_valid)",
                        f"    .pt_{column}_out_data(pt_{column}_out_data)"]
    for port in ("ahb_hresetn", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata",
                 "ahb_hready", "ahb_hreadyout", "ahb_hrdata", "ahb_hresp", "scan_out"):
        connections.append(f"    .{port}({port})")
    connections += ["    .scan_en(1'b0)", "    .test_mode(1'b0)", "    .scan_in('0)"]
    lines.append(f"  {TOP} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines.append("  // Control outputs and the edge from which each is judged")
    lines += signal_table("core", core)
    lines += signal_table("bus", bus)
    lines.append("")
    lines += check_block("core", "clk", "clk_cycle", len(core))
    lines.append("")
    lines += check_block("bus", "hclk", "hclk_cycle", len(bus))
    lines.append("")

    lines += [
        "  // Count link credits, to show that the ingresses left reset",
        "  int credits = 0;",
        "  always @(negedge clk) begin",
        "    credits += " + " + ".join(f"int'(lnk_{link}_credit === 1'b1)" for link in range(LINKS)) + ";",
        "  end",
        "",
        "  // Assertions in the design wait for the core reset to reach every register,",
        "  // because before that their disable conditions are unknown",
        "  initial begin",
        "    $assertoff(0, dut);",
        f"    wait (clk_cycle >= {CORE_RESET_EFFECT});",
        "    $asserton(0, dut);",
        "    $display(\"xprop: assertions on from clk cycle %0d\", clk_cycle);",
        "  end",
        "",
        "  // Both resets from the start, each for its minimum length",
        "  initial begin",
        "    #0.1;",
        "    if ($isunknown(core_value) && $isunknown(ahb_hreadyout)) begin",
        "      $display(\"PASS  start from X: control outputs unknown before the first edge\");",
        "    end else begin",
        "      $display(\"FAIL  start from X: control outputs %b, hreadyout %b before the first edge\", "
        "core_value, ahb_hreadyout);",
        "    end",
        "    repeat (CORE_RESET_CYCLES) @(posedge clk);",
        "    #(DRIVE);",
        "    rst_n = 1'b1;",
        "    $display(\"xprop: rst_n released after clk cycle %0d\", clk_cycle);",
        "  end",
        "",
        "  int reads_done = 0;",
        "",
        "  task automatic ahb_read(input logic [11:0] address, input string name);",
        "    int waits = 0;",
        "    @(posedge hclk);",
        "    #(DRIVE);",
        "    ahb_hsel = 1'b1;",
        "    ahb_htrans = 2'b10;",
        "    ahb_haddr = address;",
        "    ahb_hwrite = 1'b0;",
        "    ahb_hsize = 3'b010;",
        "    @(posedge hclk);",
        "    #(DRIVE);",
        "    ahb_hsel = 1'b0;",
        "    ahb_htrans = 2'b00;",
        f"    ahb_haddr = '{idle};",
        f"    ahb_hwrite = 1'b{idle};",
        f"    ahb_hsize = '{idle};",
        "    data_phase = 1'b1;",
        "    forever begin",
        "      @(negedge hclk);",
        "      if (ahb_hreadyout === 1'b1 || waits >= AHB_WAIT_LIMIT) break;",
        "      waits++;",
        "    end",
        "    if (ahb_hreadyout !== 1'b1) begin",
        "      $display(\"FAIL  read %s: no end after %0d wait states\", name, waits);",
        "    end else if (ahb_hresp === 1'b1) begin",
        "      $display(\"PASS  read %s: ERROR at hclk cycle %0d, data not judged\", name, hclk_cycle);",
        "    end else if (ahb_hresp !== 1'b0) begin",
        "      $display(\"FAIL  read %s: response %b at hclk cycle %0d\", name, ahb_hresp, hclk_cycle);",
        "    end else if ($isunknown(ahb_hrdata)) begin",
        "      $display(\"FAIL  read %s: data %h at hclk cycle %0d\", name, ahb_hrdata, hclk_cycle);",
        "    end else begin",
        "      $display(\"PASS  read %s: OKAY %h at hclk cycle %0d after %0d wait states\", name, ahb_hrdata, "
        "hclk_cycle, waits);",
        "    end",
        "    @(posedge hclk);",
        "    #(DRIVE);",
        "    data_phase = 1'b0;",
        "    reads_done++;",
        "  endtask",
        "",
        "  // AHB reset, reads at once, idle, and reads again",
        "  initial begin",
        "    repeat (AHB_RESET_CYCLES) @(posedge hclk);",
        "    #(DRIVE);",
        "    ahb_hresetn = 1'b1;",
        "    $display(\"xprop: ahb_hresetn released after hclk cycle %0d\", hclk_cycle);",
    ]
    for name, address in EARLY_READS:
        lines.append(f"    ahb_read(12'h{address:03x}, \"{name}\");")
    lines += [
        "    wait (clk_cycle >= IDLE_CYCLES);",
        "    $display(\"xprop: idle until clk cycle %0d, %0d link credits returned\", clk_cycle, credits);",
    ]
    for name, address in LATE_READS:
        lines.append(f"    ahb_read(12'h{address:03x}, \"{name}\");")
    lines += [
        "    wait (clk_cycle >= END_CYCLES);",
    ]
    lines += report_block("core", "clk", len(core))
    lines += report_block("bus", "hclk", len(bus))
    lines += [
        "    $display(\"xprop: done at clk cycle %0d, hclk cycle %0d, %0d reads\", clk_cycle, hclk_cycle, reads_done);",
        "    $finish;",
        "  end",
        "",
        "  // Stop a run that hangs",
        "  initial begin",
        "    #(END_CYCLES * 2);",
        "    $display(\"FAIL  watchdog: the run passed %0d ns\", END_CYCLES * 2);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(core) + len(bus)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of warbler_rqn.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl-dir", help="folder that stands for rtl/ in the design's file list")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the top, then of the tile")
    parser.add_argument("--idle-data", choices=("unknown", "zero"), default="unknown",
                        help="data and address inputs while their valid or select is low")
    parser.add_argument("--simulator", help="simulator hook, else SIM_RUN")
    parser.add_argument("--work", help="scratch folder, else build/checks/xprop/rtl or netlist")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    started = time.time()
    view = "netlist" if args.netlist else "rtl"
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "checks", "xprop", view))
    os.makedirs(work, exist_ok=True)
    memory_model = os.path.join(ROOT, "models", "fakeregfile_64x64.sv")

    # Collect sources and models
    try:
        command = simulation.simulator_command(args.simulator)
        if args.netlist:
            sources = simulation.write_cell_models(os.path.join(work, "cells")) + args.netlist
        else:
            gates = os.path.join(work, "clock_gates.v")
            simulation.write_clock_gate_models(gates, simulation.clock_gate_names())
            sources = [gates] + rtl_files(args.rtl_dir)
        bench = os.path.join(work, "xprop_bench.sv")
        signals = write_bench(bench, "x" if args.idle_data == "unknown" else "0")
        sources += [memory_model, bench]
        print(f"xprop: {view} of {TOP}, {len(sources)} files, {signals} control outputs")
    except (OSError, ValueError, KeyError, simulation.SetupError) as error:
        simulation.fail_setup("xprop", error)

    passed = 0
    failed = 0
    done = False

    def handle(line):
        nonlocal passed, failed, done
        match = re.match(r"(PASS|FAIL)  ", line)
        if match:
            if match.group(1) == "PASS":
                passed += 1
            else:
                failed += 1
        if line.startswith("xprop: done"):
            done = True
        if match or line.startswith("xprop:") or re.search(r"\berror\b", line, re.I):
            print(line, flush=True)

    try:
        status, seconds, log_path = simulation.run_simulation(command, "xprop_bench", sources, work, handle,
                                                              args.timeout)
    except simulation.SetupError as error:
        simulation.fail_setup("xprop", error)

    # The run itself is an item, so that a crash or a cut-off bench fails
    good = status == 0 and done
    print(f"{'PASS' if good else 'FAIL'}  simulation: status {status}, "
          f"{'ran to its end' if done else 'stopped early'} in {seconds:.1f} s, log {log_path}")
    passed += good
    failed += not good
    print(f"xprop: {view} took {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
