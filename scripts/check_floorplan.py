#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys
import time

LEVELS = ("rqn_tile", "warbler_rqn")
TILE_CELL = "rqn_tile"
SRAM_CELL = "fakeregfile_64x64"

UTILIZATION_TARGET = 52.0
CHANNEL_LIMIT = 12.0
TOP_LAYER = {"rqn_tile": "M6", "warbler_rqn": "M7"}

# The outline is rounded to whole steps of 8 sites in width and two rows in
# height, and the height follows twice the width, which moves the starting
# utilization by up to 0.9 points at 57 by 114 um. A point either side
# allows for that and no more.
UTILIZATION_TOLERANCE = 1.0

# The tile tree starts from clk, so the pin is allowed 2% of the edge
# (about 2.3 um) from mid-height
CLOCK_PIN_TOLERANCE = 0.02

EDGE_TOLERANCE = 0.05
TILE_CHAINS = 4
TOP_OWN_CHAINS = {**{chain: "clk" for chain in range(32, 42)}, 42: "hclk"}

HELP_EPILOG = """
At the tile, it checks the starting utilization against 52% (one point
either side), the outline (height twice the width within a row, whole rows),
the edge and layer of every port, the routing layers and the four scan chains
on clk. At the top, it checks the tile columns, their mirroring and channels
(12 um at most), the 16 SRAMs (in the spine, pins towards its middle, rows and
cells clear of sram_halo), the edge of every port, the routing layers, the
tile chains through the top and its own eleven chains (32 to 41 on clk, 42
on hclk).

The check reads the level's DEF, the platform LEFs of ASAP7 (from
$PLATFORM_DIR/lef or $FLOW_HOME/platforms/asap7/lef), the tile abstract for the
top, the synthesized netlist for the tile, and the flow's settings: the
level's setup.tcl and every *.tcl and *.mk file in flow/lib and flow/LEVEL,
whose set_routing_layers lines are resolved against the setup.

Each item prints PASS or FAIL with its figure, and the run ends with the line
'N passed, M failed'. The exit status is 0 when every item passed, 1 when an
item failed and 2 when an input can't be read.

Run from the project's root, after global placement:

  scripts/check_floorplan.py rqn_tile --def build/rqn_tile/3_1_place_gp.def
  scripts/check_floorplan.py warbler_rqn --def build/warbler_rqn/3_1_place_gp.def

A DEF written before the chains are stitched fails the chain item unless
--before-stitch is given, which leaves that item out and says so.

tests/cases/floorplan/run_cases.py runs the check on small DEF cases, one
good and one broken in each way, and expects each to fail where it is broken.
"""


class InputError(Exception):
    pass


# Read LEF macros, sites and routing layers

class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]

    def is_flop(self):
        return "CLK" in self.pins and ("QN" in self.pins or "Q" in self.pins) and "GCLK" not in self.pins

    def is_scan_flop(self):
        return self.is_flop() and "SI" in self.pins

    def is_clock_gate(self):
        return "GCLK" in self.pins and "CLK" in self.pins


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.sites = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        block = None
        layer_name = None
        site_name = None
        port_layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                elif key == "PROPERTYDEFINITIONS":
                    block = "PROPERTYDEFINITIONS"
                elif block == "PROPERTYDEFINITIONS":
                    if words == ["END", "PROPERTYDEFINITIONS"]:
                        block = None
                elif key == "LAYER" and len(words) == 2 and layer_name is None and site_name is None:
                    layer_name = words[1]
                elif key == "SITE" and layer_name is None and len(words) == 2:
                    site_name = words[1]
                elif key == "TYPE" and layer_name and words[1] == "ROUTING":
                    if layer_name not in self.layers:
                        self.layers.append(layer_name)
                elif key == "SIZE" and site_name:
                    self.sites[site_name] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] in (layer_name, site_name):
                    layer_name = None
                    site_name = None
                continue

            # Read size and pins inside a macro
            if block == "OBS":
                if key == "END":
                    block = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    port_layer = words[1]
                elif key == "RECT" and port_layer:
                    numbers = [float(word) for word in words[1:5]]
                    pin["rects"].append((port_layer, *numbers))
                elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                continue
            if key == "CLASS":
                macro.macro_class = words[1]
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                macro.pins[words[1]] = pin
                port_layer = None
            elif key == "OBS":
                block = "OBS"
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None

    def layer_index(self, name):
        if name not in self.layers:
            raise InputError(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)


# Read the DEF

def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.net_driver = {}
        self.pin_net = {}

    def um(self, value):
        return value / self.dbu


def split_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path, library):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    design = Design()
    head = text[:text.find("\nCOMPONENTS")] if "\nCOMPONENTS" in text else text
    match = re.search(r"^DESIGN\s+(\S+)\s*;", head, re.M)
    if not match:
        raise InputError(f"{path} has no DESIGN line")
    design.name = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", head, re.M)
    if match:
        design.dbu = int(match.group(1))
    match = re.search(r"^DIEAREA\s+(.*?);", head, re.M)
    if not match:
        raise InputError(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    design.die = (min(xs), min(ys), max(xs), max(ys))
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", head, re.M):
        design.rows.append({
            "site": row.group(2), "x": int(row.group(3)), "y": int(row.group(4)),
            "count": int(row.group(6)), "step_x": int(row.group(8)),
        })

    sections = split_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise InputError(f"{path} has no {name} section")

    # Read components and their places
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        design.components[words[1]] = component
    missing = sorted({component["master"] for component in design.components.values()} - set(library.macros))
    if missing:
        raise InputError(f"no LEF for {len(missing)} masters of {path}: {' '.join(missing[:8])}")

    # Read ports and their shapes
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "placed": False}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(words[index + k]) for k in (3, 4, 7, 8)]
                pending.append((words[index + 1], *numbers))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, x0, y0, x1, y1 in pending:
                    corners = [transform(orient, x0, y0), transform(orient, x1, y1)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                pin["placed"] = True
                pending = []
            index += 1
        design.pins[words[1]] = pin

    # Read nets, with the driver of each from the pin directions
    for statement in sections["NETS"].split(";"):
        cut = statement.find(" + ")
        body = statement if cut < 0 else statement[:cut]
        body = body.strip()
        if not body.startswith("-"):
            continue
        name = body.split(None, 2)[1]
        driver = None
        for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if instance == "PIN":
                port = design.pins.get(pin_name)
                if port and port["direction"] == "INPUT":
                    driver = ("PIN", pin_name)
                design.pin_net[("PIN", pin_name)] = name
                continue
            component = design.components.get(instance)
            if component is None:
                raise InputError(f"net {name} of {path} names no component {instance}")
            lef_pin = library.macros[component["master"]].pins.get(pin_name)
            if lef_pin is None:
                raise InputError(f"net {name} of {path} names no pin {pin_name} of {component['master']}")
            design.pin_net[(instance, pin_name)] = name
            if lef_pin["direction"] == "OUTPUT":
                driver = (instance, pin_name)
        design.net_driver[name] = driver
    return design


def read_netlist_area(path, library, level):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if modules != [level]:
        raise InputError(f"netlist {path} holds modules {modules[:4]}, expected {level} alone")
    area = 0.0
    count = 0
    swapped = 0
    for master in re.findall(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", text, re.M):
        if master not in library.macros:
            continue

        # Count plain flops at the size of the scan flop that replaces them
        match = re.fullmatch(r"DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)", master)
        if match:
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if master not in library.macros:
                raise InputError(f"no scan twin {master} in the LEFs")
            swapped += 1
        macro = library.macros[master]
        area += macro.width * macro.height
        count += 1
    if count == 0:
        raise InputError(f"netlist {path} has no cells of the LEFs")
    return area, count, swapped


# Read Tcl settings

def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"missing settings file {path}")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    settings = {}
    index = 0
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        if match.start() < index:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            index = end
        elif text[start] == "[":
            value = None
            index = start
        else:
            value = re.match(r'"([^"]*)"|(\S+)', text[start:])
            value = value.group(1) if value.group(1) is not None else value.group(2)
        settings[match.group(1)] = value
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise KeyError(f"setting {name} is missing from {path}")
    if settings[name] is None:
        raise KeyError(f"setting {name} in {path} is computed, not a plain value")
    return settings[name]


def layer_range(text, library):
    match = re.fullmatch(r"\s*(\w+)\s*-\s*(\w+)\s*", text)
    if not match:
        raise KeyError(f"layer range '{text}' is not of the form M2-M6")
    return library.layer_index(match.group(1)), library.layer_index(match.group(2))


def flow_layer_settings(paths, settings, setup_path):
    found = []
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0]
            options = []
            if "set_routing_layers" in code:
                options += re.findall(r"-(signal|clock)\s+(\S+)", code)
            options += re.findall(r"-((?:top|bottom|min|max)_routing_layer)\s+(\S+)", code)
            options += [(name, value) for name, value in re.findall(r"\b((?:MIN|MAX)_ROUTING_LAYER)\s*[:?]?=\s*(\S+)", code)]
            for option, value in options:
                if value.startswith("$"):
                    value = setting(settings, value[1:].strip("{}"), setup_path)
                found.append((f"{os.path.relpath(path)}:{number}", option, value))
    return found


# Measure boxes and edges

def pin_box(pin):
    shapes = pin["shapes"]
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def pin_edge(design, pin):
    x0, y0, x1, y1 = pin_box(pin)
    die = design.die
    gaps = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE * design.dbu else "inside"


def component_box(design, library, name):
    component = design.components[name]
    macro = library.macros[component["master"]]
    width = round(macro.width * design.dbu)
    height = round(macro.height * design.dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_boxes(design, row_height):
    return [(row["x"], row["y"], row["x"] + row["count"] * row["step_x"], row["y"] + row_height) for row in design.rows]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Trace scan and clock paths

class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.clock_memo = {}

    def master(self, instance):
        return self.library.macros[self.design.components[instance]["master"]]

    # Find the first port, flop, block or logic cell behind a net, past buffers and inverters
    def source(self, net, through_gates=False):
        design = self.design
        for _ in range(64):
            if net is None:
                return ("open", None)
            driver = design.net_driver.get(net)
            if driver is None:
                return ("undriven", net)
            instance, pin = driver
            if instance == "PIN":
                return ("port", pin)
            macro = self.master(instance)
            if macro.is_flop():
                return ("flop", instance)
            if macro.macro_class == "BLOCK":
                return ("macro", (instance, pin))
            if through_gates and macro.is_clock_gate():
                net = design.pin_net.get((instance, "CLK"))
                continue
            inputs = macro.inputs()
            if len(inputs) == 1 and len(macro.outputs()) == 1:
                net = design.pin_net.get((instance, inputs[0]))
                continue
            return ("logic", instance)
        return ("loop", net)

    def clock(self, instance):
        net = self.design.pin_net.get((instance, "CLK"))
        if net not in self.clock_memo:
            kind, name = self.source(net, through_gates=True)
            self.clock_memo[net] = name if kind == "port" else f"({kind} {name})"
        return self.clock_memo[net]

    # List the flops from a scan output back to its scan input, in shift order
    def chain(self, out_port):
        flops = []
        seen = set()
        kind, name = self.source(self.design.pin_net.get(("PIN", out_port)))
        while kind == "flop":
            if name in seen:
                return flops, ("loop", name)
            seen.add(name)
            flops.append(name)
            kind, name = self.source(self.design.pin_net.get((name, "SI")))
        flops.reverse()
        return flops, (kind, name)

    def stitched(self, flops):
        for flop in flops:
            kind, _ = self.source(self.design.pin_net.get((flop, "SI")))
            if kind in ("flop", "port"):
                return True
        return False


def describe(kind, name):
    return {
        "open": "is on no net",
        "undriven": f"is on net {name}, which nothing drives",
        "port": f"comes from port {name}",
        "logic": f"comes through logic cell {name}",
        "macro": f"comes from block pin {name[0]}/{name[1]}" if isinstance(name, tuple) else f"comes from {name}",
        "loop": f"loops at {name}",
        "flop": f"comes from flop {name}",
    }[kind]


# Print and count items

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, figure, details=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
        for line in list(details)[:12]:
            print(f"      {line}")
        if len(details) > 12:
            print(f"      ... and {len(details) - 12} more")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def edge_rule(report, design, name, ports, edge, extra=None):
    wrong = []
    for port in ports:
        pin = design.pins[port]
        found = pin_edge(design, pin)
        if found != edge:
            wrong.append(f"{port} on the {found} edge")
        elif extra:
            problem = extra(port, pin)
            if problem:
                wrong.append(f"{port} {problem}")
    if not ports:
        report.item(name, False, f"no ports found for the {edge} edge")
        return
    report.item(name, not wrong, f"{len(ports) - len(wrong)} of {len(ports)} ports on the {edge} edge", wrong)


def signal_ports(design):
    return sorted(name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND"))


def placed_ports(report, design, ports):
    unplaced = [port for port in ports if not design.pins[port]["placed"] or not design.pins[port]["shapes"]]
    report.item("ports placed", not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} signal ports placed", unplaced)
    return [port for port in ports if port not in unplaced]


def check_pin_layers(report, design, library, ports, level):
    top = library.layer_index(TOP_LAYER[level])
    wrong = []
    for port in ports:
        for shape in design.pins[port]["shapes"]:
            if library.layer_index(shape[0]) > top:
                wrong.append(f"{port} on {shape[0]}")
    report.item("port layers", not wrong, f"every port shape on {TOP_LAYER[level]} or below" if not wrong else f"{len(wrong)} above {TOP_LAYER[level]}", wrong)


def check_layer_settings(report, library, settings, setup_path, flow_files, level):
    problems = []
    lines = []
    top = library.layer_index(TOP_LAYER[level])
    try:
        for name in ("signal_layers", "clock_layers"):
            value = setting(settings, name, setup_path)
            low, high = layer_range(value, library)
            lines.append(f"{name} {value}")
            if low < 0 or high > top or low > high:
                problems.append(f"{name} {value} leaves M1 to {TOP_LAYER[level]}")
            if name == "signal_layers" and high < top:
                problems.append(f"{name} {value} stops below {TOP_LAYER[level]}")
        for where, option, value in flow_layer_settings(flow_files, settings, setup_path):
            if option in ("signal", "clock"):
                low, high = layer_range(value, library)
            else:
                low = high = library.layer_index(value)
            lines.append(f"{where} -{option} {value}")
            if high > top:
                problems.append(f"{where}: -{option} {value} goes above {TOP_LAYER[level]}")
    except (KeyError, InputError) as error:
        problems.append(str(error).strip("'\""))
    figure = ", ".join(lines[:2]) + (f", and {len(lines) - 2} options in the flow scripts" if len(lines) > 2 else "")
    report.item("routing layers", not problems, figure or "not read", problems)


# Check chains given as (scan input, scan output, clock)
def check_chains(report, tracer, design, library, chains, before_stitch, label):
    flops = sorted(name for name, component in design.components.items() if library.macros[component["master"]].is_flop())
    scan_flops = [name for name in flops if library.macros[design.components[name]["master"]].is_scan_flop()]
    plain = sorted(set(flops) - set(scan_flops))
    if before_stitch:
        print(f"SKIP  {label}: left out, --before-stitch was given ({len(scan_flops)} scan flops)")
        return
    if not scan_flops:
        report.item(label, False, f"no scan flops among {len(flops)} flops", plain)
        return
    if not tracer.stitched(scan_flops):
        report.item(label, False, f"chains are not stitched in this DEF ({len(scan_flops)} scan flops, every SI open or tied)")
        return
    problems = [f"{name} is not a scan flop" for name in plain]
    membership = {}
    lengths = []
    for scan_in, scan_out, clock in chains:
        if scan_in not in design.pins or scan_out not in design.pins:
            problems.append(f"no port {scan_in} or {scan_out}")
            continue
        members, (kind, name) = tracer.chain(scan_out)
        lengths.append(len(members))
        if kind != "port" or name != scan_in:
            start = f"the SI pin of {members[0]}" if members else scan_out
            problems.append(f"{scan_out}: {start} {describe(kind, name)}, not from {scan_in}")
        for member in members:
            membership.setdefault(member, []).append(scan_out)
            found = tracer.clock(member)
            if found != clock:
                problems.append(f"{member} of {scan_out} is clocked by {found}, not {clock}")
    twice = [f"{name} in {' and '.join(outs)}" for name, outs in membership.items() if len(outs) > 1]
    missing = [f"{name} in no chain" for name in scan_flops if name not in membership]
    problems += twice + missing
    figure = f"{len(chains)} chains of {'/'.join(str(n) for n in lengths)} flops, {len(membership)} of {len(scan_flops)} scan flops"
    report.item(label, not problems, figure, problems)


# Check the tile

def check_tile(report, design, library, settings, setup_path, flow_files, netlist, before_stitch):
    die = design.die
    width = design.um(die[2] - die[0])
    height = design.um(die[3] - die[1])
    site = library.sites.get(design.rows[0]["site"]) if design.rows else None
    if site is None:
        raise InputError("the DEF has no rows of a known site")
    row_height = site[1]

    # Check the starting utilization
    problems = []
    try:
        target = float(setting(settings, "core_utilization", setup_path))
        aspect = float(setting(settings, "aspect_ratio", setup_path))
        if target != UTILIZATION_TARGET:
            problems.append(f"core_utilization is {number(target)}, not {number(UTILIZATION_TARGET)}")
        if aspect != 2.0:
            problems.append(f"aspect_ratio is {number(aspect)}, not 2")
    except (KeyError, ValueError) as error:
        problems.append(str(error).strip("'\""))
    report.item("floorplan settings", not problems, f"core_utilization {settings.get('core_utilization')}, aspect_ratio {settings.get('aspect_ratio')}", problems)

    area, count, swapped = read_netlist_area(netlist, library, design.name)
    boxes = row_boxes(design, round(row_height * design.dbu))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    utilization = 100.0 * area / core_area
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report.item("starting utilization", ok,
                f"{utilization:.1f}% ({area:.1f} um2 of {count} cells, {swapped} as scan flops, in {core_area:.1f} um2 of core), "
                f"target {number(UTILIZATION_TARGET)} +/- {number(UTILIZATION_TOLERANCE)}")

    # Check the outline
    problems = []
    if abs(height - 2 * width) > row_height + 1e-6:
        problems.append(f"height {number(height)} um is {number(abs(height - 2 * width))} um from twice the width")
    rows = height / row_height
    if abs(rows - round(rows)) > 1e-6:
        problems.append(f"height {number(height)} um is not a whole number of {number(row_height)} um rows")
    report.item("outline", not problems, f"{number(width)} x {number(height)} um, {rows:.2f} rows high", problems)

    # Sort ports by edge
    ports = placed_ports(report, design, signal_ports(design))
    groups = {"spine": [], "clock": [], "outer": [], "north": [], "south": [], "short": [], "other": []}
    for port in ports:
        if port == "clk":
            groups["clock"].append(port)
        elif re.match(r"(xo|mi|mo|rc)_", port):
            groups["spine"].append(port)
        elif port.startswith("lnk_"):
            groups["outer"].append(port)
        elif port.startswith("pt_in_"):
            groups["north"].append(port)
        elif port.startswith("pt_out_"):
            groups["south"].append(port)
        elif re.match(r"(cfg_|scan_|test_)", port) or port == "rst_sync_n":
            groups["short"].append(port)
        else:
            groups["other"].append(port)

    def spine_layer(port, pin):
        layers = sorted({shape[0] for shape in pin["shapes"]} - {"M4", "M6"})
        return f"on {' '.join(layers)}" if layers else None

    edge_rule(report, design, "spine edge ports (xo_ mi_ mo_ rc_)", groups["spine"], "east", spine_layer)

    # Check clk at mid-height of the spine edge
    if groups["clock"]:
        pin = design.pins["clk"]
        box = pin_box(pin)
        edge = pin_edge(design, pin)
        offset = design.um(abs(box[1] + box[3] - die[1] - die[3]) / 2)
        limit = CLOCK_PIN_TOLERANCE * height
        problems = [f"clk on the {edge} edge"] if edge != "east" else []
        if offset > limit:
            problems.append(f"clk is {number(offset)} um from mid-height, more than {number(limit)} um")
        layer = spine_layer("clk", pin)
        if layer:
            problems.append(f"clk {layer}")
        report.item("clock pin", not problems, f"on the {edge} edge, {number(offset)} um from mid-height (limit {number(limit)} um)", problems)
    else:
        report.item("clock pin", False, "no clk port")
    edge_rule(report, design, "outer edge ports (lnk_)", groups["outer"], "west")
    edge_rule(report, design, "pass-through inputs (pt_in_)", groups["north"], "north")
    edge_rule(report, design, "pass-through outputs (pt_out_)", groups["south"], "south")

    # Check that pass-through bits line up across tiles
    problems = []
    for port in groups["north"]:
        partner = port.replace("pt_in_", "pt_out_", 1)
        if partner not in design.pins:
            problems.append(f"{port} has no {partner}")
            continue
        in_box, out_box = pin_box(design.pins[port]), pin_box(design.pins[partner])
        if in_box[0] + in_box[2] != out_box[0] + out_box[2]:
            problems.append(f"{port} at x = {number(design.um((in_box[0] + in_box[2]) / 2))}, "
                            f"{partner} at x = {number(design.um((out_box[0] + out_box[2]) / 2))}")
    for port in groups["south"]:
        if port.replace("pt_out_", "pt_in_", 1) not in design.pins:
            problems.append(f"{port} has no input partner")
    report.item("pass-through alignment", not problems and bool(groups["north"]),
                f"{len(groups['north']) - len(problems)} of {len(groups['north'])} bits at identical x", problems)

    short = groups["short"]
    wrong = [f"{port} on the {pin_edge(design, design.pins[port])} edge" for port in short
             if pin_edge(design, design.pins[port]) not in ("north", "south")]
    report.item("short edge ports (cfg_ rst_sync_n scan_ test_)", not wrong and bool(short),
                f"{len(short) - len(wrong)} of {len(short)} on the north or south edge", wrong)
    report.item("ports with an edge rule", not groups["other"], f"{len(ports) - len(groups['other'])} of {len(ports)}", groups["other"])
    check_pin_layers(report, design, library, ports, design.name)
    check_layer_settings(report, library, settings, setup_path, flow_files, design.name)

    # Check the scan chains
    tracer = Tracer(design, library)
    chains = [(f"scan_in[{j}]", f"scan_out[{j}]", "clk") for j in range(TILE_CHAINS)]
    check_chains(report, tracer, design, library, chains, before_stitch, "scan chains")


# Check the top

# Check the SRAMs of the spine
def check_srams(report, design, library, settings, setup_path, srams, spine):
    die = design.die
    spine_middle = (spine[0] + spine[1]) / 2
    sram_macro = library.macros[SRAM_CELL]
    sram_boxes = {}
    problems = []
    for name in srams:
        if design.components[name]["status"] is None:
            problems.append(f"{name} has no place")
            continue
        box = component_box(design, library, name)
        sram_boxes[name] = box
        if box[0] < spine[0] or box[2] > spine[1] or box[1] < die[1] or box[3] > die[3]:
            problems.append(f"{name} at x = {number(design.um(box[0]))} to {number(design.um(box[2]))} um")
    report.item("SRAMs in the spine", not problems,
                f"{len(srams) - len(problems)} of {len(srams)} between x = {number(design.um(spine[0]))} and {number(design.um(spine[1]))} um", problems)

    # Find the edge that holds the macro's signal pins, and turn it by each orientation
    signal_rects = [rect for pin in sram_macro.pins.values() if pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]]
    if not signal_rects:
        raise InputError(f"the LEF of {SRAM_CELL} has no signal pin shapes")
    pin_x = [(rect[1] + rect[3]) / 2 for rect in signal_rects]
    if max(pin_x) < sram_macro.width / 2:
        pin_side = "west"
    elif min(pin_x) > sram_macro.width / 2:
        pin_side = "east"
    else:
        raise InputError(f"the signal pins of {SRAM_CELL} are not on its left or right edge")
    turned = {"N": pin_side, "FS": pin_side, "S": {"west": "east", "east": "west"}[pin_side], "FN": {"west": "east", "east": "west"}[pin_side]}
    problems = []
    for name, box in sram_boxes.items():
        orient = design.components[name]["orient"]
        if orient not in turned:
            problems.append(f"{name} is {orient}, which turns its M4 pins across the tracks")
            continue
        facing = "east" if (box[0] + box[2]) / 2 < spine_middle else "west"
        if turned[orient] != facing:
            problems.append(f"{name} is {orient}, pins face {turned[orient]}, the spine's logic lies {facing}")
    report.item("SRAM orientation", not problems, f"{len(sram_boxes) - len(problems)} of {len(sram_boxes)} with pins towards the middle of the spine", problems)

    # Check the keep-out ring
    try:
        halo = float(setting(settings, "sram_halo", setup_path))
    except (KeyError, ValueError) as error:
        report.item("SRAM keep-out", False, str(error).strip("'\""))
        halo = None
    if halo is not None:
        ring = round(halo * design.dbu)
        site = library.sites.get(design.rows[0]["site"]) if design.rows else None
        row_height = round(site[1] * design.dbu) if site else 0
        rows = row_boxes(design, row_height)
        # Global placement leaves cells off the rows, over the ring too, so
        # only the fixed cells are judged until the DEF is legalized
        row_starts = {row[1] for row in rows}
        cells = [name for name, component in design.components.items()
                 if component["status"] is not None and library.macros[component["master"]].macro_class != "BLOCK"]
        legal = all(design.components[name]["y"] in row_starts for name in cells)
        if not legal:
            cells = [name for name in cells if design.components[name]["status"] == "FIXED"]
        cell_boxes = [(name, component_box(design, library, name)) for name in cells]
        problems = []
        for name, box in sram_boxes.items():
            grown = (box[0] - ring, box[1] - ring, box[2] + ring, box[3] + ring)
            rows_in = sum(1 for row in rows if overlaps(row, grown))
            cells_in = [cell for cell, cell_box in cell_boxes if overlaps(cell_box, grown)]
            if rows_in or cells_in:
                problems.append(f"{name}: {rows_in} rows and {len(cells_in)} cells within {number(halo)} um ({' '.join(cells_in[:3])})")
        judged = "rows and cells" if legal else f"rows and {len(cells)} fixed cells (the others are not legalized)"
        report.item("SRAM keep-out", not problems and halo > 0,
                    f"{judged} clear of a {number(halo)} um ring around {len(sram_boxes) - len(problems)} of {len(sram_boxes)} SRAMs", problems)


def check_top(report, design, library, settings, setup_path, flow_files, before_stitch):
    die = design.die

    # Check tiles in two columns, north to south
    tiles = {}
    for name, component in design.components.items():
        match = re.fullmatch(r"u_tile_(\d+)", name)
        if match and component["master"] == TILE_CELL:
            tiles[int(match.group(1))] = name
    if sorted(tiles) != list(range(8)):
        report.item("tile columns", False, f"found tiles {sorted(tiles)}, expected u_tile_0 to u_tile_7 (the other items need them)")
        return
    unplaced = [tiles[t] for t in range(8) if design.components[tiles[t]]["status"] is None]
    if unplaced:
        report.item("tile columns", False, "tiles without a place (the other items need them)", unplaced)
        return
    boxes = {t: component_box(design, library, tiles[t]) for t in range(8)}
    centre_x = (die[0] + die[2]) / 2
    problems = []
    for column, members in (("left", range(4)), ("right", range(4, 8))):
        lefts = {boxes[t][0] for t in members}
        if len(lefts) != 1:
            problems.append(f"{column} column tiles at x = {', '.join(number(design.um(x)) for x in sorted(lefts))}")
        for t in members:
            middle = (boxes[t][0] + boxes[t][2]) / 2
            if (middle < centre_x) != (column == "left"):
                problems.append(f"u_tile_{t} is not in the {column} column")
        for upper, lower in zip(list(members)[:-1], list(members)[1:]):
            if boxes[upper][1] <= boxes[lower][1]:
                problems.append(f"u_tile_{upper} is not north of u_tile_{lower}")
    report.item("tile columns", not problems, f"u_tile_0-3 at x = {number(design.um(boxes[0][0]))}, u_tile_4-7 at x = {number(design.um(boxes[4][0]))} um, north to south", problems)

    orients = {t: design.components[tiles[t]]["orient"] for t in range(8)}
    problems = [f"u_tile_{t} is {orients[t]}, expected N" for t in range(4) if orients[t] != "N"]
    problems += [f"u_tile_{t} is {orients[t]}, expected FN (MY)" for t in range(4, 8) if orients[t] != "FN"]
    report.item("tile orientation", not problems, " ".join(f"{t}:{orients[t]}" for t in range(8)), problems)

    channels = []
    for members in (range(4), range(4, 8)):
        for upper, lower in zip(list(members)[:-1], list(members)[1:]):
            channels.append((upper, lower, design.um(boxes[upper][1] - boxes[lower][3])))
    gaps = [gap for _, _, gap in channels]
    problems = [f"u_tile_{upper} to u_tile_{lower}: {number(gap)} um" for upper, lower, gap in channels if gap > CHANNEL_LIMIT + 1e-9 or gap < 0]
    report.item("tile channels", not problems, f"{number(min(gaps))} to {number(max(gaps))} um, limit {number(CHANNEL_LIMIT)}", problems)

    # Check the SRAMs
    spine = (max(boxes[t][2] for t in range(4)), min(boxes[t][0] for t in range(4, 8)))
    srams = sorted(name for name, component in design.components.items() if component["master"] == SRAM_CELL)
    report.item("SRAM count", len(srams) == 16, f"{len(srams)} of {SRAM_CELL}, expected 16")
    if srams:
        check_srams(report, design, library, settings, setup_path, srams, spine)

    # Check port edges
    ports = placed_ports(report, design, signal_ports(design))
    claimed = set()

    def take(pattern):
        found = [port for port in ports if re.match(pattern, port)]
        claimed.update(found)
        return found

    edge_rule(report, design, "vault-group ports 0-3 (vg_)", take(r"vg_[0-3]_"), "north")
    edge_rule(report, design, "vault-group ports 4-7 (vg_)", take(r"vg_[4-7]_"), "south")

    def beside_tile(port, pin):
        link = int(re.match(r"lnk_(\d+)_", port).group(1))
        tile = link // 2
        box = pin_box(pin)
        if box[1] < boxes[tile][1] or box[3] > boxes[tile][3]:
            return f"at y = {number(design.um(box[1]))} um, outside u_tile_{tile}"
        return None

    edge_rule(report, design, "link ports of the left column (lnk_0-7)", take(r"lnk_[0-7]_"), "west", beside_tile)
    edge_rule(report, design, "link ports of the right column (lnk_8-15)", take(r"lnk_(8|9|1[0-5])_"), "east", beside_tile)
    for column in (0, 1):
        members = range(4 * column, 4 * column + 4)
        left = min(boxes[t][0] for t in members)
        right = max(boxes[t][2] for t in members)

        def over_column(port, pin, left=left, right=right, column=column):
            box = pin_box(pin)
            if box[0] < left or box[2] > right:
                return f"at x = {number(design.um(box[0]))} um, not over column {column}"
            return None

        edge_rule(report, design, f"pass-through inputs of column {column}", take(rf"pt_{column}_in_"), "north", over_column)
        edge_rule(report, design, f"pass-through outputs of column {column}", take(rf"pt_{column}_out_"), "south", over_column)
    # Tile-chain scan ports stand at the die edge beside their own tile,
    # because from the south end they miss the scan budget at the core clock
    problems = []
    tile_scan = take(r"scan_(in|out)\[([0-9]|[12][0-9]|3[01])\]$")
    for port in tile_scan:
        tile = int(re.search(r"\[(\d+)\]", port).group(1)) // TILE_CHAINS
        box = pin_box(design.pins[port])
        edge = pin_edge(design, design.pins[port])
        outer = "west" if tile < 4 else "east"
        beside_y = box[1] >= boxes[tile][1] and box[3] <= boxes[tile][3]
        beside_x = box[0] >= boxes[tile][0] and box[2] <= boxes[tile][2]
        if not ((edge == outer and beside_y) or (edge in ("north", "south") and beside_x)):
            problems.append(f"{port} on the {edge} edge, not beside u_tile_{tile}")
    report.item("tile-chain scan ports beside their tile", not problems and len(tile_scan) == 64,
                f"{len(tile_scan) - len(problems)} of {len(tile_scan)} (64 expected)", problems)
    edge_rule(report, design, "clock, reset, AHB and top test ports", [port for port in take(r"(ahb_|scan_|test_|clk$|hclk$|rst_n$)") if port not in tile_scan], "south")
    other = [port for port in ports if port not in claimed]
    report.item("ports with an edge rule", not other, f"{len(ports) - len(other)} of {len(ports)}", other)
    check_pin_layers(report, design, library, ports, design.name)
    check_layer_settings(report, library, settings, setup_path, flow_files, design.name)

    # Check that tile chains pass through the top
    tracer = Tracer(design, library)
    problems = []
    joined = 0
    for t in range(8):
        for j in range(TILE_CHAINS):
            port_in, port_out = f"scan_in[{4 * t + j}]", f"scan_out[{4 * t + j}]"
            before = len(problems)
            kind, name = tracer.source(design.pin_net.get((tiles[t], f"scan_in[{j}]")))
            if (kind, name) != ("port", port_in):
                problems.append(f"{tiles[t]}/scan_in[{j}] {describe(kind, name)}, not from {port_in}")
            kind, name = tracer.source(design.pin_net.get(("PIN", port_out)))
            if (kind, name) != ("macro", (tiles[t], f"scan_out[{j}]")):
                problems.append(f"{port_out} {describe(kind, name)}, not from {tiles[t]}/scan_out[{j}]")
            joined += len(problems) == before
    report.item("tile chain ports", not problems, f"{joined} of {8 * TILE_CHAINS} tile chains joined to their scan ports", problems)

    chains = [(f"scan_in[{j}]", f"scan_out[{j}]", clock) for j, clock in TOP_OWN_CHAINS.items()]
    check_chains(report, tracer, design, library, chains, before_stitch, "top scan chains")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level and the flow's settings to the floorplan and scan targets.",
        epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=LEVELS, metavar="LEVEL", help="rqn_tile or warbler_rqn")
    parser.add_argument("--def", dest="def_path", metavar="FILE", help="placed DEF (default build/LEVEL/3_1_place_gp.def)")
    parser.add_argument("--setup", metavar="FILE", help="settings of the level (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--flow-dir", action="append", metavar="FOLDER", help="folder of flow scripts to read for layer settings (default flow/lib and flow/LEVEL)")
    parser.add_argument("--netlist", metavar="FILE", help="synthesized netlist of the tile (default build/rqn_tile/1_synth.v)")
    parser.add_argument("--platform-lef", metavar="FOLDER", help="ASAP7 LEF folder (default $PLATFORM_DIR/lef, else $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--lef", action="append", default=[], metavar="FILE", help="more LEF files (the top reads build/rqn_tile/views/rqn_tile.lef unless this names a tile LEF)")
    parser.add_argument("--before-stitch", action="store_true", help="leave out the chain check, for a DEF written before stitching")
    args = parser.parse_args()

    start = time.time()
    level = args.level
    report = Report()
    try:
        platform = args.platform_lef
        if not platform and os.environ.get("PLATFORM_DIR"):
            platform = os.path.join(os.environ["PLATFORM_DIR"], "lef")
        elif not platform and os.environ.get("FLOW_HOME"):
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        elif not platform:
            raise InputError("neither PLATFORM_DIR nor FLOW_HOME is set, and --platform-lef is not given")
        lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lef_files += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files.append(os.path.join(platform, f"{SRAM_CELL}.lef"))
        if level == "warbler_rqn" and not any(os.path.basename(path) == f"{TILE_CELL}.lef" for path in args.lef):
            lef_files.append(os.path.join("build", TILE_CELL, "views", f"{TILE_CELL}.lef"))
        lef_files += args.lef

        library = Library()
        for path in lef_files:
            library.read(path)
        print(f"check_floorplan: read {len(lef_files)} LEFs, {len(library.macros)} masters")

        def_path = args.def_path or os.path.join("build", level, "3_1_place_gp.def")
        design = read_def(def_path, library)
        if design.name != level:
            raise InputError(f"{def_path} holds design {design.name}, not {level}")
        print(f"check_floorplan: read {def_path}, {len(design.components)} components, {len(design.pins)} ports, {len(design.net_driver)} nets")

        setup_path = args.setup or os.path.join("flow", level, "setup.tcl")
        settings = read_settings(setup_path)
        flow_dirs = args.flow_dir or [os.path.join("flow", "lib"), os.path.join("flow", level)]
        flow_files = []
        for folder in flow_dirs:
            if not os.path.isdir(folder):
                raise InputError(f"missing flow folder {folder}")
            flow_files += sorted(glob.glob(os.path.join(folder, "*.tcl")) + glob.glob(os.path.join(folder, "*.mk")))
        print(f"check_floorplan: read {setup_path} and {len(flow_files)} flow files")

        if level == "rqn_tile":
            netlist = args.netlist or os.path.join("build", level, "1_synth.v")
            check_tile(report, design, library, settings, setup_path, flow_files, netlist, args.before_stitch)
        else:
            check_top(report, design, library, settings, setup_path, flow_files, args.before_stitch)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  input: {error}")
        report.failed += 1
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(2)
    print(f"check_floorplan: {level} checked in {time.time() - start:.1f} s")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
