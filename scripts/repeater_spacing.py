#!/usr/bin/env python3
# Link repeater spacing by layer

import argparse
import bisect
import gzip
import heapq
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIMER_SCRIPT = os.path.join(HERE, "repeater_spacing.tcl")

LAYERS = ["M3", "M4", "M5", "M6", "M7"]
CELLS = ["BUFx4f", "BUFx6f", "BUFx8", "BUFx12f"]
FLAVOUR = "L"
SLEW_LIMIT = 320.0

# Link nets are known by a repeater of top placement or a tile port among
# their pins, as the placement script chooses them
REPEATER_NAME = re.compile(r"^link_(repeater|root)\d+$")
TILE_NAME = re.compile(r"^u_tile_[0-7]$")
TILE_PORT = re.compile(r"^(xo_|mi_|mo_|rc_|cfg_|rst_sync_n)")

# A net is taken as one layer's when that layer carries this share of its
# routed length, and only over this length
MAIN_LAYER_SHARE = 0.8
SHORTEST_SAMPLE = 20.0
FEWEST_SAMPLES = 20

# Lengths of the sweep, and the detour factors priced in the table
LENGTHS = [10.0 * step for step in range(1, 41)]
DETOURS = [1.0, 1.2, 1.3, 1.4]
SEGMENTS = 20

HELP_EPILOG = """
The calibration reads the routed DEF of the top and its extracted SPEF at the
slow corner. For every link net that is routed for at least 80% of its length
on one of M3 to M7 and is longer than 20 um, it takes the total capacitance
(ground and coupling) and, for nets with one load, the resistance from the
driver to the load. A straight-line fit per layer gives the resistance and
capacitance per micron. A layer with fewer than 20 nets has no calibrated
figure and fails the run.

The sweep times a chain of four repeaters on each layer and with each cell,
joined by distributed RC lines of the calibrated values, in the timer at the
slow corner. The last repeater drives the tile's input pin of the largest
load. The spacing of a layer and cell is the longest routed length at which
the slew at the far end stays within the target, both into a repeater and
into the tile pin.

The exit status is 0 when every figure was made, 1 when a layer gets no
spacing at all within the target, and 2 when an input is missing or can't
be read. Example:

  scripts/repeater_spacing.py --def build/warbler_rqn/6_1_final.def \\
    --spef build/signoff/warbler_rqn_full/parasitics/SS.spef \\
    --tile-liberty build/rqn_tile/views/rqn_tile_SS.lib --timer openroad \\
    --out build/repeater_spacing
"""


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


def read_kit_rc(path):
    """Per-micron values of the kit's estimates, as {layer: (ohm, fF)}."""
    values = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise InputError(f"no set_layer_rc of {', '.join(missing)} in {path}")
    return values


def read_def_links(path):
    """Routed length per layer of every link net, as {net: {layer: um}}."""
    links = {}
    units = None
    in_nets = False
    name = None
    pins = []
    lengths = {}
    layer = None
    last = None

    def finish():
        if name is None:
            return
        repeated = any(REPEATER_NAME.match(component) for component, _ in pins)
        tile_port = any(TILE_NAME.match(component) and TILE_PORT.match(pin) for component, pin in pins)
        if (repeated or tile_port) and lengths:
            links[name] = lengths

    with open_text(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                finish()
                break
            text = line.strip()
            if text.startswith("- "):
                finish()
                name = plain(text.split()[1])
                pins = [(plain(component), plain(pin)) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])]
                lengths = {}
                layer = None
                continue
            if name is None:
                continue
            if not text.startswith(("+", "NEW")) and layer is None:
                pins += [(plain(component), plain(pin)) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])]
                if "+" not in text:
                    continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
            if not match or "RECT" in match.group(2):
                continue
            layer = match.group(1)
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    if units is None or not in_nets:
        raise InputError(f"no UNITS or NETS section in {path}")
    if not links:
        raise InputError(f"no routed link net in {path}")
    return links


def path_resistance(resistors, start, ends):
    """Resistance from start to each end over a net's resistor graph."""
    graph = {}
    for first, second, ohms in resistors:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        value, node = heapq.heappop(queue)
        if value > distance.get(node, math.inf):
            continue
        for other, ohms in graph.get(node, []):
            if value + ohms < distance.get(other, math.inf):
                distance[other] = value + ohms
                heapq.heappush(queue, (value + ohms, other))
    return [distance.get(end) for end in ends]


def read_spef_links(path, wanted):
    """Capacitance in fF and driver-to-load ohms of the wanted nets."""
    names = {}
    nets = {}
    scale_c = None
    scale_r = None
    seen = 0
    with open_text(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                seen += 1
                if seen % 20000 == 0:
                    print(f"calibrate: {seen} nets of the SPEF read", flush=True)
                fields = line.split()
                name = names.get(fields[1], plain(fields[1]))
                net = None
                if name in wanted:
                    net = {"name": name, "total": float(fields[2]), "ground": 0.0, "coupling": 0.0,
                           "driver": None, "loads": [], "resistors": []}
                section = None
                continue
            if net is None:
                continue
            text = line.strip()
            if text.startswith("*CONN"):
                section = "conn"
            elif text.startswith("*CAP"):
                section = "cap"
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*END"):
                nets[net["name"]] = net
                net = None
                section = None
            elif section == "conn" and text.startswith(("*I", "*P")):
                fields = text.split()
                direction = fields[2]
                output = direction == ("O" if fields[0] == "*I" else "I")
                if output:
                    net["driver"] = fields[1]
                else:
                    net["loads"].append(fields[1])
            elif section == "cap" and text:
                fields = text.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3])
            elif section == "res" and text:
                fields = text.split()
                if len(fields) == 4:
                    net["resistors"].append((fields[1], fields[2], float(fields[3])))
    if scale_c is None or scale_r is None:
        raise InputError(f"no C_UNIT or R_UNIT in {path}")
    print(f"calibrate: {seen} nets of the SPEF read, {len(nets)} of them links", flush=True)
    result = {}
    for name, net in nets.items():
        ohms = None
        if net["driver"] and len(net["loads"]) == 1 and net["resistors"]:
            ohms = path_resistance(net["resistors"], net["driver"], net["loads"])[0]
            if ohms is not None:
                ohms *= scale_r
        result[name] = {"cap": net["total"] * scale_c, "ground": net["ground"] * scale_c,
                        "coupling": net["coupling"] * scale_c, "ohms": ohms}
    return result


def line_fit(points):
    """Slope and intercept of a least-squares line through (x, y) points."""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return slope, mean_y - slope * mean_x


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def calibrate(def_path, spef_path):
    """Resistance and capacitance per micron of each layer from routed links."""
    print(f"calibrate: reading {def_path}", flush=True)
    links = read_def_links(def_path)
    print(f"calibrate: {len(links)} link nets routed in the DEF", flush=True)
    samples = {layer: [] for layer in LAYERS}
    for name, lengths in links.items():
        total = sum(lengths.values())
        layer, longest = max(lengths.items(), key=lambda item: item[1])
        if layer in samples and total >= SHORTEST_SAMPLE and longest >= MAIN_LAYER_SHARE * total:
            samples[layer].append((name, total))
    wanted = {name for layer in samples.values() for name, _ in layer}
    print(f"calibrate: {len(wanted)} of them mostly on one of {', '.join(LAYERS)}; reading {spef_path}", flush=True)
    extracted = read_spef_links(spef_path, wanted)
    missing = wanted - set(extracted)
    if len(missing) > 0.01 * len(wanted):
        raise InputError(f"{len(missing)} of {len(wanted)} link nets of the DEF not in {spef_path} (first {sorted(missing)[0]})")

    rows = {}
    for layer in LAYERS:
        caps = [(total, extracted[name]["cap"]) for name, total in samples[layer] if name in extracted]
        resistances = [(total, extracted[name]["ohms"]) for name, total in samples[layer]
                       if name in extracted and extracted[name]["ohms"] is not None]
        row = {"cap_nets": len(caps), "res_nets": len(resistances)}
        if len(caps) >= FEWEST_SAMPLES:
            row["c"], row["c0"] = line_fit(caps)
            row["c_median"] = median([cap / total for total, cap in caps])
            coupling = sum(extracted[name]["coupling"] for name, _ in samples[layer] if name in extracted)
            row["coupling_share"] = coupling / sum(cap for _, cap in caps)
            row["length_median"] = median([total for total, _ in caps])
        if len(resistances) >= FEWEST_SAMPLES:
            row["r"], row["r0"] = line_fit(resistances)
            row["r_median"] = median([ohms / total for total, ohms in resistances])
        rows[layer] = row
    return rows


def read_rc_table(path):
    """Calibration written by an earlier run, as calibrate returns it."""
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                rows[fields["layer"]] = {key: (float(value) if value not in ("", "NA") else None)
                                         for key, value in fields.items() if key != "layer"}
            except (KeyError, ValueError) as error:
                raise InputError(f"unreadable row of {path}: {line.strip()} ({error})")
    for row in rows.values():
        for key in ("cap_nets", "res_nets"):
            if row.get(key) is not None:
                row[key] = int(row[key])
        for key in [key for key, value in row.items() if value is None]:
            del row[key]
    return rows


CALIBRATION_COLUMNS = ["layer", "r", "r0", "r_median", "res_nets", "c", "c0", "c_median", "coupling_share", "cap_nets", "length_median"]


def write_rc_table(path, rows):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\t".join(CALIBRATION_COLUMNS) + "\n")
        for layer, row in rows.items():
            values = [layer] + [row.get(key) for key in CALIBRATION_COLUMNS[1:]]
            handle.write("\t".join("NA" if value is None else f"{value:.4g}" if isinstance(value, float) else str(value)
                                   for value in values) + "\n")


def read_tile_pin(path):
    """The tile's link input pin of the largest load, with its bus if any."""
    types = {}
    buses = {}
    pins = []
    bus = None
    pin = None
    direction = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r'\s*type\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                bus_type = match.group(1)
                continue
            match = re.match(r"\s*bit_from\s*:\s*(\d+)", line)
            if match:
                types.setdefault(bus_type, {})["from"] = int(match.group(1))
                continue
            match = re.match(r"\s*bit_to\s*:\s*(\d+)", line)
            if match:
                types.setdefault(bus_type, {})["to"] = int(match.group(1))
                continue
            match = re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                bus = match.group(1)
                continue
            match = re.match(r"\s*bus_type\s*:\s*\"?(\w+)", line)
            if match and bus:
                buses[bus] = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin:
                direction = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
            if match and pin and direction == "input":
                if TILE_PORT.match(pin):
                    pins.append((float(match.group(1)), pin))
                pin = None
    if not pins:
        raise InputError(f"no link input pin in {path}")
    capacitance, name = max(pins)
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return name, capacitance, None
    bus_name, bit = match.group(1), int(match.group(2))
    bus_range = types.get(buses.get(bus_name, ""), {})
    if "from" not in bus_range or "to" not in bus_range:
        raise InputError(f"no bus type of {bus_name} in {path}")
    return name, capacitance, (bus_name, bus_range["from"], bus_range["to"], bit)


def tile_connection(net, spare, bus):
    """Port connection of the tile pin, with the rest of its bus on spare wires."""
    if bus is None:
        return None
    name, first, last, bit = bus
    step = -1 if first > last else 1
    bits = [f"{spare}[{position}]" for position in range(abs(first - last) + 1)]
    order = list(range(first, last + step, step))
    bits[order.index(bit)] = net
    return f".{name}({{{', '.join(bits)}}})"


def write_chains(folder, chains, cells, tile_pin, bus):
    """Netlist and parasitics of one chain of four repeaters per entry."""
    netlist = os.path.join(folder, "chains.v")
    spef = os.path.join(folder, "chains.spef")
    width = abs(bus[1] - bus[2]) + 1 if bus else 0
    with open(netlist, "w", encoding="utf-8") as handle:
        handle.write("module spacing_chains (in);\n  input in;\n")
        for index, chain in enumerate(chains):
            cell = cells[chain["cell"]]
            nets = [f"ch{index}_w{stage}" for stage in range(4)]
            handle.write(f"  wire {', '.join(nets)};\n")
            if bus:
                handle.write(f"  wire [{width - 1}:0] ch{index}_spare;\n")
            source = "in"
            for stage in range(4):
                handle.write(f"  {cell} ch{index}_r{stage} (.A({source}), .Y({nets[stage]}));\n")
                source = nets[stage]
            connection = tile_connection(nets[3], f"ch{index}_spare", bus) or f".{tile_pin}({nets[3]})"
            handle.write(f"  rqn_tile ch{index}_tile ({connection});\n")
        handle.write("endmodule\n")

    with open(spef, "w", encoding="utf-8") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "spacing_chains"\n*DATE ""\n*VENDOR ""\n*PROGRAM "repeater_spacing.py"\n'
                     '*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
                     "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for index, chain in enumerate(chains):
            for stage in range(4):
                load = f"ch{index}_r{stage + 1}:A" if stage < 3 else f"ch{index}_tile:{tile_pin}"
                write_line(handle, f"ch{index}_w{stage}", f"ch{index}_r{stage}:Y", load, chain)
    return netlist, spef


def write_line(handle, net, driver, load, chain):
    """A distributed line of equal pi segments, with the fitted overheads at its ends."""
    length = chain["length"]
    segment_r = chain["r"] * length / SEGMENTS
    segment_c = chain["c"] * length / SEGMENTS
    end_r = chain["r0"] / 2
    end_c = chain["c0"] / 2
    nodes = [driver] + [f"{net}:{position}" for position in range(1, SEGMENTS + 2)] + [load]
    caps = {node: 0.0 for node in nodes}
    resistors = [(nodes[0], nodes[1], max(end_r, 1e-3))]
    caps[nodes[1]] += end_c
    for position in range(1, SEGMENTS + 1):
        resistors.append((nodes[position], nodes[position + 1], segment_r))
        caps[nodes[position]] += segment_c / 2
        caps[nodes[position + 1]] += segment_c / 2
    resistors.append((nodes[-2], nodes[-1], max(end_r, 1e-3)))
    caps[nodes[-2]] += end_c
    total = sum(caps.values())
    handle.write(f"*D_NET {net} {total:.4f}\n*CONN\n*I {driver} O\n*I {load} I\n*CAP\n")
    for number, node in enumerate(nodes[1:-1], start=1):
        handle.write(f"{number} {node} {caps[node]:.5f}\n")
    handle.write("*RES\n")
    for number, (first, second, ohms) in enumerate(resistors, start=1):
        handle.write(f"{number} {first} {second} {ohms:.4f}\n")
    handle.write("*END\n\n")


def run_timer(timer, folder, chains, cells, tile_liberty, tile_pin, platform, input_slew):
    out = os.path.join(folder, "timing.tsv")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, PLATFORM_DIR=platform, SPACING_CORNER="SS", SPACING_TILE_LIBERTY=tile_liberty,
                       SPACING_CELLS=" ".join(cells), SPACING_NETLIST=os.path.join(folder, "chains.v"),
                       SPACING_SPEF=os.path.join(folder, "chains.spef"), SPACING_OUT=out, SPACING_CHAINS=str(len(chains)),
                       SPACING_TILE_PIN=tile_pin, SPACING_INPUT_SLEW=str(input_slew))
    log_path = os.path.join(folder, "timing.log")
    reasons = []
    with open(log_path, "w", encoding="utf-8") as log:
        process = subprocess.Popen([*timer, TIMER_SCRIPT], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=environment)
        for line in process.stdout:
            log.write(line)
            if line.startswith("spacing:"):
                print(line.rstrip(), flush=True)
            elif line.startswith("FAIL  input: "):
                reasons.append(line[len("FAIL  input: "):].strip())
        status = process.wait(timeout=1800)
    if status != 0 or not os.path.isfile(out):
        reason = f" ({reasons[0]})" if reasons else ""
        raise InputError(f"the timer exited {status} without {out}{reason}, see {log_path}")

    areas = {}
    loads = {}
    timing = {}
    with open(out, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                areas[fields[1]] = float(fields[2])
                loads[fields[1]] = float(fields[3])
            elif fields[0] == "tile":
                loads["tile"] = float(fields[2])
            elif fields[0] == "chain":
                stage, wire, slew, tile_wire, tile_slew = (float(value) for value in fields[2:7])
                timing[int(fields[1])] = {"stage": stage, "wire": wire, "slew": slew, "tile_wire": tile_wire, "tile_slew": tile_slew}
            else:
                raise InputError(f"unparsed line of {out}: {line.strip()}")
    if len(timing) != len(chains) or set(areas) != set(cells):
        raise InputError(f"{out} holds {len(timing)} of {len(chains)} chains and {len(areas)} of {len(cells)} cells")
    return timing, areas, loads


def interpolate(points, target):
    """Longest length whose slew is within target, with the stage delay there."""
    previous = None
    for length, slew, stage in points:
        if slew > target:
            if previous is None:
                return None
            fraction = (target - previous[1]) / (slew - previous[1])
            return (previous[0] + fraction * (length - previous[0]), target,
                    previous[2] + fraction * (stage - previous[2]), False)
        previous = (length, slew, stage)
    return previous[0], previous[1], previous[2], True


def at_length(points, length, column):
    """A value of the sweep at one length, interpolated."""
    lengths = [point["length"] for point in points]
    position = bisect.bisect_left(lengths, length)
    if position == 0:
        return points[0][column]
    if position >= len(points):
        return None
    low, high = points[position - 1], points[position]
    fraction = (length - low["length"]) / (high["length"] - low["length"])
    return low[column] + fraction * (high[column] - low[column])


def parse_list(text, known, what):
    items = [item for item in text.split(",") if item]
    unknown = [item for item in items if known is not None and item not in known]
    if unknown or not items:
        raise InputError(f"unknown {what} {', '.join(unknown) or '(none)'}; known are {', '.join(known)}")
    return items


def parse_lengths(text):
    try:
        first, last, step = (float(value) for value in text.split(":"))
    except ValueError:
        raise InputError(f"lengths must be FIRST:LAST:STEP in um, not {text}")
    if not 0 < first <= last or step <= 0:
        raise InputError(f"lengths {text} are not a rising range")
    count = int(round((last - first) / step)) + 1
    return [first + step * index for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Derives the link repeater spacing of each layer from its resistance and capacitance.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", help="routed DEF of the top, for the calibration")
    parser.add_argument("--spef", help="extracted SPEF of the top at the slow corner, for the calibration")
    parser.add_argument("--rc-table", help="calibration table of an earlier run, instead of --def and --spef")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), help="kit platform folder")
    parser.add_argument("--tile-liberty", required=True, help="the tile's Liberty view at the slow corner")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit", help="command line of the timer that runs a Tcl script")
    parser.add_argument("--layers", default=",".join(LAYERS), help="layers to derive, from M3 to M7")
    parser.add_argument("--cells", default=",".join(CELLS), help="repeater cells, without the flavour suffix")
    parser.add_argument("--target", type=float, default=208.0, help="far-end slew target in ps")
    parser.add_argument("--lengths", default="10:400:10", help="routed lengths of the sweep in um, FIRST:LAST:STEP")
    parser.add_argument("--input-slew", type=float, default=60.0, help="slew at the first repeater of each chain in ps")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        layers = parse_list(args.layers, LAYERS, "layer")
        cells = {cell: f"{cell}_ASAP7_75t_{FLAVOUR}" for cell in parse_list(args.cells, None, "cell")}
        lengths = parse_lengths(args.lengths)
        if not 0 < args.target <= SLEW_LIMIT:
            raise InputError(f"target {args.target} ps is not within the {SLEW_LIMIT:.0f} ps slew limit")
        os.makedirs(args.out, exist_ok=True)
        for name in ("spacing.txt", "sweep.tsv"):
            if os.path.exists(os.path.join(args.out, name)):
                os.remove(os.path.join(args.out, name))

        # Calibrate each layer, or read an earlier calibration
        kit = read_kit_rc(os.path.join(args.platform, "setRC.tcl"))
        if args.rc_table:
            calibration = read_rc_table(args.rc_table)
            print(f"spacing: calibration read from {args.rc_table}", flush=True)
        elif args.def_path and args.spef:
            calibration = calibrate(args.def_path, args.spef)
        else:
            raise InputError("give --def and --spef, or --rc-table")
        write_rc_table(os.path.join(args.out, "calibration.tsv"), calibration)
        uncalibrated = [layer for layer in layers if "r" not in calibration.get(layer, {}) or "c" not in calibration.get(layer, {})]
        if uncalibrated:
            raise InputError(f"no calibrated resistance and capacitance of {', '.join(uncalibrated)} "
                             f"(at least {FEWEST_SAMPLES} nets each)")

        # Write a chain for each layer, cell and length, with calibrated and kit values
        tile_pin, tile_cap, bus = read_tile_pin(args.tile_liberty)
        print(f"spacing: tile pin {tile_pin} of {tile_cap:.2f} fF is the far-end load", flush=True)
        chains = []
        for source in ("calibrated", "kit"):
            for layer in layers:
                if source == "calibrated":
                    row = calibration[layer]
                    values = {"r": row["r"], "c": row["c"], "r0": max(row.get("r0", 0.0), 0.0), "c0": max(row.get("c0", 0.0), 0.0)}
                else:
                    values = {"r": kit[layer][0], "c": kit[layer][1], "r0": 0.0, "c0": 0.0}
                for cell in cells:
                    for length in lengths:
                        chains.append({"source": source, "layer": layer, "cell": cell, "length": length, **values})
        write_chains(args.out, chains, cells, tile_pin, bus)
        print(f"spacing: wrote {len(chains)} chains", flush=True)

        # Time them
        timing, areas, loads = run_timer(args.timer.split(), args.out, chains, list(cells.values()), args.tile_liberty,
                                         tile_pin, args.platform, args.input_slew)
    except InputError as error:
        print(f"FAIL  input: {error}")
        sys.exit(2)

    # Join the sweep
    sweep = {}
    with open(os.path.join(args.out, "sweep.tsv"), "w", encoding="utf-8") as handle:
        handle.write("source\tlayer\tcell\tlength_um\tr_ohm_um\tc_ff_um\tstage_ps\twire_ps\tslew_repeater_ps\ttile_wire_ps\tslew_tile_ps\n")
        for index, chain in enumerate(chains):
            point = {**chain, **timing[index]}
            sweep.setdefault((chain["source"], chain["layer"], chain["cell"]), []).append(point)
            handle.write("\t".join([chain["source"], chain["layer"], chain["cell"], f"{chain['length']:g}", f"{chain['r']:.2f}",
                                    f"{chain['c']:.4f}"] + [f"{point[key]:.1f}" for key in ("stage", "wire", "slew", "tile_wire", "tile_slew")]) + "\n")

    # Find each spacing within the target, into a repeater or the tile pin
    failed = []
    lines = [f"Link repeater spacing at SS, far-end slew target {args.target:.0f} ps (limit {SLEW_LIMIT:.0f} ps)",
             f"Far-end load: tile pin {tile_pin}, {tile_cap:.2f} fF; repeater inputs: "
             + ", ".join(f"{cell} {loads[cells[cell]]:.2f} fF" for cell in cells), ""]
    lines.append("Calibration from routed links (fit over length; overheads are per net)")
    lines.append(f"{'Layer':6} {'r ohm/um':>9} {'kit r':>7} {'r0 ohm':>7} {'nets':>5} {'c fF/um':>8} {'kit c':>7} {'c0 fF':>6} "
                 f"{'median c':>9} {'coupling':>9} {'nets':>5}")
    for layer in layers:
        row = calibration[layer]
        lines.append(f"{layer:6} {row['r']:9.1f} {kit[layer][0]:7.1f} {row.get('r0', 0.0):7.0f} {row.get('res_nets', 0):5d} "
                     f"{row['c']:8.3f} {kit[layer][1]:7.3f} {row.get('c0', 0.0):6.2f} {row.get('c_median', math.nan):9.3f} "
                     f"{100 * row.get('coupling_share', math.nan):8.0f}% {row.get('cap_nets', 0):5d}")
    lines.append("")
    spacing = {}
    lines.append("Spacing as routed length, from calibrated values (kit values for comparison)")
    lines.append(f"{'Layer':6} {'Cell':8} {'spacing um':>10} {'kit um':>7} {'stage ps':>9} {'ps/mm':>6} {'wire ps':>8} "
                 f"{'rep. slew':>9} {'tile slew':>9} {'per mm':>7} {'um2/mm':>7} {'inner um':>9}")
    for layer in layers:
        for cell in cells:
            found = {}
            for source in ("calibrated", "kit"):
                points = sweep[(source, layer, cell)]
                found[source] = interpolate([(point["length"], max(point["slew"], point["tile_slew"]), point["stage"]) for point in points], args.target)
            result = found["calibrated"]
            if result is None:
                failed.append(f"{layer} {cell}")
                print(f"FAIL  spacing {layer} {cell}: slew over {args.target:.0f} ps at {lengths[0]:g} um")
                continue
            length, _, stage, capped = result
            points = sweep[("calibrated", layer, cell)]
            spacing[(layer, cell)] = {"length": length, "stage": stage, "capped": capped,
                                      "wire": at_length(points, length, "wire"), "slew": at_length(points, length, "slew"),
                                      "tile_slew": at_length(points, length, "tile_slew")}
            entry = spacing[(layer, cell)]
            inner = interpolate([(point["length"], point["slew"], point["stage"]) for point in points], args.target)
            entry["inner"] = inner[0] if inner else 0.0
            kit_length = f"{found['kit'][0]:.0f}" if found["kit"] else "none"
            lines.append(f"{layer:6} {cell:8} {length:9.0f}{'+' if capped else ' '} {kit_length:>7} {stage:9.1f} {1000 * stage / length:6.0f} "
                         f"{entry['wire']:8.1f} {entry['slew']:9.1f} {entry['tile_slew']:9.1f} {1000 / length:7.1f} "
                         f"{1000 * areas[cells[cell]] / length:7.2f} {entry['inner']:8.0f}{'+' if inner and inner[3] else ' '}")
    lines.append("")

    # Price the detour between the router's length and the placed reach
    lines.append("Spacing as placed reach, for a detour factor (routed length over Manhattan reach)")
    lines.append(f"{'Layer':6} {'Cell':8} " + " ".join(f"{'x' + format(detour, 'g'):>16}" for detour in DETOURS))
    lines.append(f"{'':15} " + " ".join(f"{'um   ps/mm  /mm':>16}" for _ in DETOURS))
    for layer in layers:
        for cell in cells:
            if (layer, cell) not in spacing:
                continue
            entry = spacing[(layer, cell)]
            cells_text = []
            for detour in DETOURS:
                reach = entry["length"] / detour
                cells_text.append(f"{reach:5.0f} {detour * 1000 * entry['stage'] / entry['length']:6.0f} {1000 / reach:4.1f}")
            lines.append(f"{layer:6} {cell:8} " + " ".join(f"{text:>16}" for text in cells_text))
    lines.append("")

    # Slew of the release's spacings at the tile pin, for the target
    lines.append("Tile-pin slew of BUFx4f at the release's placed spacings, by detour factor (ps)")
    lines.append(f"{'Layer':6} {'reach':>6} " + " ".join(f"{'x' + format(detour, 'g'):>7}" for detour in DETOURS))
    reference = "BUFx4f" if "BUFx4f" in cells else next(iter(cells))
    for layer in layers:
        for reach in (70.0, 100.0, 180.0):
            values = [at_length(sweep[("calibrated", layer, reference)], reach * detour, "tile_slew") for detour in DETOURS]
            lines.append(f"{layer:6} {reach:6.0f} " + " ".join(f"{value:7.0f}" if value is not None else f"{'beyond':>7}" for value in values))
    lines.append("")
    lines.append("A + marks a spacing at the end of the sweep, which the target did not limit. The inner spacing holds")
    lines.append("between repeaters only, where no tile pin is at the far end.")

    report = os.path.join(args.out, "spacing.txt")
    with open(report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"spacing: wrote {report}")
    if failed:
        sys.exit(1)
    print(f"PASS  spacing: {len(spacing)} layers and cells within {args.target:.0f} ps")


if __name__ == "__main__":
    main()
