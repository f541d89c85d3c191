# Cell models and simulator runs for the project's own checks

import glob
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")


class SetupError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        path = os.environ["PLATFORM_DIR"]
    else:
        path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    if not os.path.isdir(os.path.join(path, "lib", "NLDM")):
        raise SetupError(f"no ASAP7 Liberty folder under {path}")
    return path


def liberty_files():
    folder = os.path.join(platform_dir(), "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise SetupError(f"no typical {group} {flavour} Liberty in {folder}")
            files.append(found[-1])
    return files


def read_text(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# Clock gates are left out by read_liberty, so each gets a latch model here.
# The latch is open while CLK is low and the test enable forces it open.
def clock_gate_model(name):
    return (f"module {name} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n"
            "  input ENA, SE, CLK;\n"
            "  reg enabled;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enabled = ENA | SE;\n"
            "  assign GCLK = CLK & enabled;\n"
            "endmodule\n")


def write_clock_gate_models(path, names):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(names):
            handle.write(clock_gate_model(name) + "\n")


def clock_gate_names():
    gates = set()
    for path in liberty_files():
        if "_SEQ_" in os.path.basename(path):
            gates.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w+)\"?\s*\)", read_text(path)))
    if not gates:
        raise SetupError("no clock gate cells found in the sequential Liberty files")
    return gates


# Build Verilog models of every kit cell from the typical Liberty files
def write_cell_models(work):
    os.makedirs(work, exist_ok=True)
    libraries = liberty_files()
    gates = clock_gate_names()

    raw = os.path.join(work, "cells_raw.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {raw}"
    started = time.time()
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    except OSError as error:
        raise SetupError(f"cannot start yosys: {error}")
    if run.returncode != 0 or not os.path.isfile(raw):
        raise SetupError("cell models from Liberty failed:\n" + (run.stdout + run.stderr)[-2000:])

    cells = os.path.join(work, "cells.v")
    with open(raw, encoding="utf-8") as source, open(cells, "w", encoding="utf-8") as target:
        target.write("`timescale 1ns/1ps\n\n")
        target.write(source.read())
    gate_path = os.path.join(work, "clock_gates.v")
    write_clock_gate_models(gate_path, gates)
    print(f"models: {len(libraries)} Liberty files and {len(gates)} clock gates in {time.time() - started:.1f} s")
    return [cells, gate_path]


def simulator_command(given):
    command = given or os.environ.get("SIM_RUN", "")
    if not command:
        raise SetupError("no simulator command: give --simulator or set SIM_RUN (make sets it from tools/tools.mk)")
    words = shlex.split(command)
    if words and not os.path.isabs(words[0]) and os.path.exists(os.path.join(ROOT, words[0])):
        words[0] = os.path.join(ROOT, words[0])
    return words


def stop_group(process_id):
    try:
        os.killpg(process_id, signal.SIGKILL)
    except ProcessLookupError:
        pass


# Run the bench and pass each printed line to a handler as it comes
def run_simulation(command, top, files, work, handle_line, timeout, plusargs=()):
    for path in files:
        if not os.path.isfile(path):
            raise SetupError(f"missing simulation input {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))
    log_path = os.path.join(work, "simulation.log")
    started = time.time()
    with open(log_path, "w", encoding="utf-8") as log:
        try:
            process = subprocess.Popen(command + [top, file_list, *plusargs], cwd=work, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, errors="replace",
                                       start_new_session=True)
        except OSError as error:
            raise SetupError(f"cannot start {command[0]}: {error}")
        # Kill a run that passes its time limit, even one that prints nothing,
        # with the compiler or workers that it started
        timer = threading.Timer(timeout, stop_group, (process.pid,))
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                handle_line(line.rstrip("\n"))
            status = process.wait()
        finally:
            timer.cancel()
        if time.time() - started >= timeout:
            raise SetupError(f"simulation passed its time limit of {timeout} s, see {log_path}")
    return status, time.time() - started, log_path


def fail_setup(prefix, error):
    print(f"{prefix}: cannot run: {error}")
    print("0 passed, 1 failed")
    sys.exit(2)
