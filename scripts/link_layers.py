#!/usr/bin/env python3
# Top-level links by group and layer

import argparse
import os
import re
import sys
import time
from collections import defaultdict

BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
LINK_REPEATER = re.compile(r"^link_(repeater|root)\d+$")
SLEW_REPEATER = re.compile(r"^slew_repeater\d+$")
TILE_NAME = re.compile(r"^u_tile_(\d+)$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
BUS_SUFFIX = re.compile(r"(_(flit|valid|credit|data))?(\[\d+\])?$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Groups in table order
GROUPS = [
    ("first_across", "First stage, across the spine"),
    ("first_column", "First stage, within a column"),
    ("merge_near", "Middle to merge, near half"),
    ("merge_far", "Middle to merge, far half"),
    ("credit_near", "Reorder credits, near half"),
    ("credit_far", "Reorder credits, far half"),
    ("config", "Configuration and reset"),
    ("tied", "Tile inputs tied off"),
    ("ports", "Link ports"),
    ("pass", "Pass-through bus"),
    ("scan", "Scan and test"),
    ("clock", "Clock"),
    ("unloaded", "Tile outputs with no load"),
    ("other", "Other"),
]
GROUP_LABEL = dict(GROUPS)

HELP_EPILOG = """
A link is a tree of nets that ends at a tile pin, joined through every
buffer and inverter that it passes, up to the pins of other cells, tile
pins and top ports. Each tree is one wire, and each tile port bus that the
trees reach is one link (the sending side for links between tiles).

Capacity is the count of a layer's tracks that cross a cut, less the tracks
that a special wire or a macro obstruction on that layer covers at the cut.
A track is covered when its centre lies within half the shape, the layer's
minimum spacing and half its minimum width of the shape. Demand is the
count of routed signal segments that cross the cut on each layer.

A tree that fits no group is counted in the row Other and named below the
table. The run fails when an input is missing or cut off, a section's count
differs from what it declares, a routed layer or a master is unknown, or a
net with two pins or more has no routing. The exit status is 0 when every check
passes, 1 when a net is unrouted and 2 when an input can't be read. Example:

  scripts/link_layers.py --def build/warbler_rqn/6_1_final.def \\
    --lef tech.lef --lef cells.lef --lef rqn_tile.lef --out build/link_layers
"""


class InputError(Exception):
    pass


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def bus_of(pin):
    return BUS_SUFFIX.sub("", pin)


# LEF

def lef_tokens(path):
    if not os.path.isfile(path):
        raise InputError(f"missing LEF {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    return re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text)


def read_lef(path, layers, macros):
    """Routing layers and macros of one LEF file, added to the given dicts."""
    tokens = [token for token in lef_tokens(path) if not token.startswith("#")]
    count = len(tokens)
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < count and tokens[position] != ";":
            position += 1
        if position >= count:
            raise InputError(f"{path}: statement without its ';' at '{' '.join(tokens[start:start + 6])}'")
        position += 1
        return tokens[start:position - 1]

    def block_end(name):
        nonlocal position
        while position + 1 < count:
            if tokens[position] == "END" and tokens[position + 1] == name:
                position += 2
                return
            position += 1
        raise InputError(f"{path}: block {name} has no END")

    while position < count:
        word = tokens[position]
        if word == "END" and position + 1 < count and tokens[position + 1] == "LIBRARY":
            return
        if word == "LAYER":
            name = tokens[position + 1]
            position += 2
            layer = {"type": None, "direction": None, "width": None, "spacing": None}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                words = statement()
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "WIDTH" and layer["width"] is None:
                    layer["width"] = float(words[1])
                elif words[0] == "SPACING" and layer["spacing"] is None and len(words) >= 2:
                    layer["spacing"] = float(words[1])
            position += 2
            layers[name] = layer
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"size": None, "pins": {}, "obs": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": "INPUT", "rect": None}
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            while tokens[position] != "END":
                                words = statement()
                                if words[0] == "RECT" and pin["rect"] is None:
                                    pin["rect"] = tuple(float(value) for value in words[-4:])
                            position += 1
                        else:
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                    position += 2
                    macro["pins"][plain(pin_name)] = pin
                elif tokens[position] == "OBS":
                    position += 1
                    layer = None
                    while tokens[position] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            macro["obs"].append((layer, *(float(value) for value in words[-4:])))
                    position += 1
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
            position += 2
            macros[name] = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            block_end(word)
        elif word in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING"):
            name = tokens[position + 1] if word != "SPACING" else "SPACING"
            position += 2 if word != "SPACING" else 1
            block_end(name)
        else:
            statement()


# Orientation of a placed macro, as a function of a point in its own frame

def transform(orient, width, height):
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x),
        "FE": lambda x, y: (y, x),
    }
    if orient not in maps:
        raise InputError(f"unknown orientation {orient}")
    rotate = maps[orient]
    corners = [rotate(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = min(x for x, _ in corners)
    shift_y = min(y for _, y in corners)
    return lambda x, y: (rotate(x, y)[0] - shift_x, rotate(x, y)[1] - shift_y)


# DEF

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = defaultdict(set)
        self.components = {}
        self.pins = {}
        self.special = []
        self.nets = []


def def_statements(handle, path, section, declared):
    """Statements of one DEF section as token lists, until its END."""
    tokens = []
    read = 0
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise InputError(f"{path}: {section} ends with '{line.strip()}'")
            if read != declared:
                raise InputError(f"{path}: {section} declares {declared} and lists {read}")
            return
        tokens.extend(words)
        if words[-1] == ";":
            read += 1
            yield tokens
            tokens = []
    raise InputError(f"{path}: {section} is cut off after {read} of {declared} statements")


def parse_wiring(tokens, index, special, layers, net):
    """Walk the routing statements from tokens[index] (a layer name).

    Returns the next index, and lists of segments (layer, x1, y1, x2, y2, width)
    and vias (layer, via name)."""
    segments = []
    vias = []
    count = len(tokens)
    while True:
        layer = tokens[index]
        if layer not in layers:
            raise InputError(f"net {net}: unknown layer {layer}")
        index += 1
        width = 0
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
        last = None
        while index < count:
            word = tokens[index]
            if word == "(" or word == "VIRTUAL":
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                x_text, y_text = tokens[index + 1], tokens[index + 2]
                end = index + 3
                if tokens[end] != ")":
                    end += 1
                if tokens[end] != ")":
                    raise InputError(f"net {net}: unreadable point at '{' '.join(tokens[index:end + 1])}'")
                if "*" in (x_text, y_text) and last is None:
                    raise InputError(f"net {net}: '*' in the first point of a wire")
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and not virtual:
                    segments.append((layer, last[0], last[1], x, y, width))
                last = (x, y)
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise InputError(f"net {net}: unreadable patch at '{' '.join(tokens[index:index + 7])}'")
                index += 7
            elif word == "NEW":
                index += 1
                break
            elif word in (";", "+"):
                return index, segments, vias
            else:
                if last is None:
                    raise InputError(f"net {net}: via {word} before any point")
                vias.append((layer, word))
                index += 1
                if index < count and tokens[index] in ORIENTS:
                    index += 1
        else:
            return index, segments, vias


def read_def(path, layers, progress):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = Design()
    seen = set()
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                design.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif key == "TRACKS":
                start, number, step, layer = int(words[2]), int(words[4]), int(words[6]), words[8]
                if layer not in layers:
                    raise InputError(f"{path}: TRACKS on unknown layer {layer}")
                design.tracks[(layer, words[1])].update(range(start, start + number * step, step))
            elif key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                declared = int(words[1])
                seen.add(key)
                progress(f"reading {key} ({declared:,})")
                for statement in def_statements(handle, path, key, declared):
                    if key == "COMPONENTS":
                        read_component(design, statement, path)
                    elif key == "PINS":
                        read_pin(design, statement)
                    elif key == "SPECIALNETS":
                        read_net(design, statement, layers, special=True)
                    else:
                        read_net(design, statement, layers, special=False)
                        if len(design.nets) % 25000 == 0:
                            progress(f"{len(design.nets):,} of {declared:,} nets read")
            elif key == "END" and words[1:2] == ["DESIGN"]:
                seen.add("END DESIGN")
    missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "END DESIGN") if name not in seen]
    if design.units is None:
        missing.append("UNITS")
    if design.die is None:
        missing.append("DIEAREA")
    if not design.tracks:
        missing.append("TRACKS")
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return design


def read_component(design, tokens, path):
    name = plain(tokens[1])
    master = tokens[2]
    location = None
    orient = "N"
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
            orient = tokens[index + 5]
    if location is None:
        raise InputError(f"{path}: component {name} is not placed")
    design.components[name] = (master, location, orient)


def read_pin(design, tokens):
    name = plain(tokens[1])
    direction = "INPUT"
    location = None
    for index, word in enumerate(tokens):
        if word == "DIRECTION":
            direction = tokens[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and location is None:
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
    design.pins[name] = (direction, location)


def read_net(design, tokens, layers, special):
    name = plain(tokens[1])
    index = 2
    connections = []
    count = len(tokens)
    while index < count and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index = end + 1
    use = "SIGNAL"
    segments = []
    vias = []
    while index < count and tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"net {name}: unreadable '{' '.join(tokens[index:index + 6])}'")
        word = tokens[index + 1]
        if word == "USE":
            use = tokens[index + 2]
            index += 3
        elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index, found, found_vias = parse_wiring(tokens, index + 2, special, layers, name)
            segments.extend(found)
            vias.extend(found_vias)
        else:
            index += 2
            while index < count and tokens[index] not in ("+", ";"):
                index += 1
    if special:
        design.special.append((name, segments))
    else:
        design.nets.append((name, connections, use, segments, vias))


# Geometry of the floorplan

def floorplan(design, macros, tile_master):
    tiles = {}
    for name, (master, location, orient) in design.components.items():
        if master == tile_master:
            match = TILE_NAME.match(name)
            if not match:
                raise InputError(f"tile instance {name} does not match u_tile_<n>")
            tiles[int(match.group(1))] = (name, location, orient)
    if tile_master not in macros or macros[tile_master]["size"] is None:
        raise InputError(f"no LEF with the size of {tile_master}")
    width, height = (round(value * design.units) for value in macros[tile_master]["size"])
    columns = sorted({location[0] for _, location, _ in tiles.values()})
    rows = sorted({location[1] for _, location, _ in tiles.values()})
    if len(columns) != 2 or len(rows) < 2 or len(tiles) != len(columns) * len(rows):
        raise InputError(f"{len(tiles)} tiles in {len(columns)} columns and {len(rows)} rows, expected two full columns")
    plan = {
        "tiles": tiles,
        "tile_size": (width, height),
        "columns": [(x, x + width) for x in columns],
        "rows": [(y, y + height) for y in rows],
        "spine": (columns[0] + width, columns[1]),
        "mid_y": (rows[0] + rows[-1] + height) // 2,
    }
    plan["tile_column"] = {index: columns.index(location[0]) for index, (_, location, _) in tiles.items()}
    plan["tile_half"] = {index: "north" if location[1] + height / 2 > plan["mid_y"] else "south"
                         for index, (_, location, _) in tiles.items()}
    return plan


def cuts_of(plan, units, vertical_layers, horizontal_layers, column_layers):
    """Cuts as (name, direction of the cut line, position, low, high, layers)."""
    cuts = []
    spine_low, spine_high = plan["spine"]
    mid_y = plan["mid_y"]
    cuts.append(("spine mid-height", "horizontal", mid_y, spine_low, spine_high, vertical_layers))
    for column, (low, high) in enumerate(plan["columns"]):
        cuts.append((f"column {column} mid-height", "horizontal", mid_y, low, high, column_layers))
    for column, (low, high) in enumerate(plan["columns"]):
        middle = (low + high) // 2
        for (_, below_top), (above_bottom, _) in zip(plan["rows"], plan["rows"][1:]):
            cuts.append((f"column {column} channel at y {below_top / units:.1f}", "vertical", middle,
                         below_top, above_bottom, horizontal_layers))
    spine_middle = (spine_low + spine_high) // 2
    for row, (low, high) in enumerate(reversed(plan["rows"])):
        cuts.append((f"spine at tile row {row}", "vertical", spine_middle, low, high, horizontal_layers))
    return cuts


# Capacity

def capacity(design, layers, macros, cuts, units):
    """Tracks, covered tracks and free tracks of each cut and layer."""
    blockers = defaultdict(list)
    for _, segments in design.special:
        for layer, x1, y1, x2, y2, width in segments:
            half = width / 2
            blockers[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    for name, (master, location, orient) in design.components.items():
        macro = macros.get(master)
        if not macro or not macro["obs"]:
            continue
        place = transform(orient, *macro["size"])
        for layer, x1, y1, x2, y2 in macro["obs"]:
            corners = [place(x1, y1), place(x2, y2)]
            blockers[layer].append((location[0] + min(x for x, _ in corners) * units,
                                    location[1] + min(y for _, y in corners) * units,
                                    location[0] + max(x for x, _ in corners) * units,
                                    location[1] + max(y for _, y in corners) * units))
    result = {}
    for cut_index, (name, direction, position, low, high, cut_layers) in enumerate(cuts):
        for layer in cut_layers:
            # A horizontal cut line counts the X tracks of a vertical layer
            axis = "X" if direction == "horizontal" else "Y"
            if (layer, axis) not in design.tracks:
                raise InputError(f"no TRACKS {axis} on {layer} for the cut '{name}'")
            tracks = sorted(track for track in design.tracks[(layer, axis)] if low <= track <= high)
            rule = layers[layer]
            if rule["width"] is None or rule["spacing"] is None:
                raise InputError(f"no WIDTH or SPACING of {layer} in the LEF")
            margin = (rule["spacing"] + rule["width"] / 2) * units
            covered = set()
            for x1, y1, x2, y2 in blockers[layer]:
                if direction == "horizontal":
                    if not (y1 <= position <= y2):
                        continue
                    span = (x1 - margin, x2 + margin)
                else:
                    if not (x1 <= position <= x2):
                        continue
                    span = (y1 - margin, y2 + margin)
                if span[1] < low - margin or span[0] > high + margin:
                    continue
                covered.update(track for track in tracks if span[0] < track < span[1])
            result[(cut_index, layer)] = (len(tracks), len(covered))
    return result


# Links

class UnionFind:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def pin_position(design, macros, units, instance, pin):
    master, location, orient = design.components[instance]
    macro = macros[master]
    rect = macro["pins"].get(pin, {}).get("rect")
    if rect is None or macro["size"] is None:
        return location
    place = transform(orient, *macro["size"])
    x, y = place((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    return (location[0] + round(x * units), location[1] + round(y * units))


def classify(tile_pins, others, plan):
    """Group of one tree, its link keys and a note for the other row."""
    prefixes = {pin.split("_")[0] for _, pin in tile_pins}
    buses = sorted({(tile, bus_of(pin)) for tile, pin in tile_pins})
    if prefixes <= {"xo", "mi"}:
        senders = [(tile, pin) for tile, pin in tile_pins if pin.startswith("xo_")]
        receivers = [(tile, pin) for tile, pin in tile_pins if pin.startswith("mi_")]
        if len(senders) == 1 and len(receivers) == 1:
            (source, source_pin), (target, target_pin) = senders[0], receivers[0]
            offset = int(source_pin.split("_")[1])
            same_port = source_pin.split("_", 2)[2] == target_pin.split("_", 2)[2] and \
                target_pin.split("_")[1] == str(offset)
            if same_port and target == (source + offset) % 8:
                column = plan["tile_column"][source] == plan["tile_column"][target]
                return ("first_column" if column else "first_across"), [(source, f"xo_{offset}")], None
        return "other", buses, "xo and mi pins that break the wiring rule"
    if len(prefixes) == 1 and prefixes <= {"mo", "rc"} and len(tile_pins) == 1:
        if not others:
            return "other", buses, f"{prefixes.pop()} pin with no top cell"
        return ("merge" if "mo" in prefixes else "credit"), buses, None
    if prefixes <= {"cfg", "rst"}:
        return "config", buses, None
    for prefixes_of_group, group in (({"lnk"}, "ports"), ({"pt"}, "pass"), ({"scan", "test"}, "scan"), ({"clk"}, "clock")):
        if prefixes <= prefixes_of_group:
            return group, buses, None
    return "other", buses, "tile pins " + ", ".join(sorted({bus for _, bus in buses}))


def trace_links(design, macros, plan, units, progress):
    nets = design.nets
    net_index = {name: index for index, (name, *_) in enumerate(nets)}
    trees = UnionFind(len(nets))

    # Join the nets on both sides of every buffer and inverter
    buffer_nets = defaultdict(list)
    for index, (name, connections, use, _, _) in enumerate(nets):
        if use in ("POWER", "GROUND"):
            continue
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in design.components:
                raise InputError(f"net {name} names the unknown instance {instance}")
            if BUFFER_OR_INVERTER.match(design.components[instance][0]):
                buffer_nets[instance].append(index)
    for indexes in buffer_nets.values():
        for index in indexes[1:]:
            trees.join(indexes[0], index)

    # Terminals, buffers and routing of each tree that reaches a tile pin
    tile_names = {name: index for index, (name, _, _) in plan["tiles"].items()}
    members = {}
    for index, (name, connections, use, _, _) in enumerate(nets):
        if use in ("POWER", "GROUND"):
            continue
        if any(instance in tile_names for instance, _ in connections):
            members.setdefault(trees.find(index), [])
    for index in range(len(nets)):
        root = trees.find(index)
        if root in members:
            members[root].append(index)
    progress(f"{len(members):,} trees reach a tile pin")

    links = []
    for root, indexes in members.items():
        tile_pins = []
        terminals = []
        buffers = set()
        for index in indexes:
            for instance, pin in nets[index][1]:
                if instance == "PIN":
                    direction, location = design.pins.get(pin, ("INPUT", None))
                    terminals.append((location, direction == "INPUT", f"PIN {pin}"))
                    continue
                master = design.components[instance][0]
                if BUFFER_OR_INVERTER.match(master):
                    buffers.add(instance)
                    continue
                if master not in macros or pin not in macros[master]["pins"]:
                    raise InputError(f"no LEF pin {pin} of {master} (instance {instance})")
                output = macros[master]["pins"][pin]["direction"] == "OUTPUT"
                terminals.append((pin_position(design, macros, units, instance, pin), output, f"{instance} {pin}"))
                if instance in tile_names:
                    tile_pins.append((tile_names[instance], pin))
        others = [location for location, _, label in terminals
                  if not label.startswith("PIN ") and label.split()[0] not in tile_names]
        group, keys, note = classify(tile_pins, others, plan)
        drivers = [location for location, output, _ in terminals if output]
        loads = [label for _, output, label in terminals if not output]
        driver_masters = [design.components[label.split()[0]][0] for _, output, label in terminals
                          if output and not label.startswith("PIN ")]
        if not loads:
            group, note = "unloaded", None
        elif driver_masters and all(TIE.match(master) for master in driver_masters):
            group, note = "tied", None
        reaches = []
        if len(drivers) == 1:
            driver = drivers[0]
            reaches = [abs(location[0] - driver[0]) + abs(location[1] - driver[1])
                       for location, output, _ in terminals if not output and location is not None]
        vault_group = int(tile_pins[0][1].split("_")[1].split("[")[0]) if group in ("merge", "credit") else None
        middle_y = sum(position[1] for position in others) / len(others) if others else None
        links.append({
            "vault_group": vault_group, "tile": tile_pins[0][0] if tile_pins else None, "middle_y": middle_y,
            "group": group, "keys": keys, "note": note, "nets": indexes, "drivers": len(drivers),
            "reaches": reaches, "link_repeaters": sum(1 for name in buffers if LINK_REPEATER.match(name)),
            "slew_repeaters": sum(1 for name in buffers if SLEW_REPEATER.match(name)),
            "other_buffers": sum(1 for name in buffers if not LINK_REPEATER.match(name) and not SLEW_REPEATER.match(name)),
            "example": f"{nets[indexes[0]][0]} ({', '.join(f'u_tile_{tile} {pin}' for tile, pin in tile_pins[:3])})",
        })

    # Place each vault group in the half that holds most of its cells, and
    # call its links near when the tile is in that half
    heights = defaultdict(list)
    for link in links:
        if link["vault_group"] is not None:
            heights[link["vault_group"]].append(link["middle_y"])
    halves = {}
    for vault_group, values in heights.items():
        north = sum(1 for value in values if value > plan["mid_y"])
        halves[vault_group] = "north" if 2 * north > len(values) else "south"
    for link in links:
        if link["vault_group"] is not None:
            far = halves[link["vault_group"]] != plan["tile_half"][link["tile"]]
            link["group"] = f"{link['group']}_{'far' if far else 'near'}"
    progress("vault groups by half: " + ", ".join(f"{vault_group} {halves[vault_group]}" for vault_group in sorted(halves)))
    return links


# Lengths and crossings of each net

def measure_nets(design, layer_names, cuts, progress):
    horizontal_cuts = [(index, cut) for index, cut in enumerate(cuts) if cut[1] == "horizontal"]
    vertical_cuts = [(index, cut) for index, cut in enumerate(cuts) if cut[1] == "vertical"]
    position = {layer: index for index, layer in enumerate(layer_names)}
    lengths = []
    via_counts = []
    crossings = []
    unrouted = []
    for name, connections, use, segments, vias in design.nets:
        length = [0] * len(layer_names)
        crossed = defaultdict(int)
        for layer, x1, y1, x2, y2, _ in segments:
            if x1 == x2:
                length[position[layer]] += abs(y2 - y1)
                low, high = min(y1, y2), max(y1, y2)
                for index, (_, _, cut_y, cut_low, cut_high, _) in horizontal_cuts:
                    if low <= cut_y < high and cut_low <= x1 <= cut_high:
                        crossed[(index, layer)] += 1
            elif y1 == y2:
                length[position[layer]] += abs(x2 - x1)
                low, high = min(x1, x2), max(x1, x2)
                for index, (_, _, cut_x, cut_low, cut_high, _) in vertical_cuts:
                    if low <= cut_x < high and cut_low <= y1 <= cut_high:
                        crossed[(index, layer)] += 1
            else:
                raise InputError(f"net {name}: diagonal wire on {layer}")
        if len(connections) >= 2 and not segments and not vias:
            unrouted.append(name)
        lengths.append(length)
        via_counts.append(len(vias))
        crossings.append(dict(crossed))
    progress(f"{len(design.nets):,} nets measured")
    return lengths, via_counts, crossings, unrouted


# Tables

def format_table(header, rows, align_left=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column < align_left else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measures the top's links by group and layer, and the tracks at the spine and channel cuts.",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and tile LEF files")
    parser.add_argument("--tile", default="rqn_tile", help="master of the tile instances")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    started = time.time()

    def progress(text):
        print(f"links: {text} ({time.time() - started:.0f} s)", flush=True)

    try:
        layers = {}
        macros = {}
        for path in args.lef:
            progress(f"reading {path}")
            read_lef(path, layers, macros)
        layers = {name: rule for name, rule in layers.items() if rule["type"] == "ROUTING"}
        design = read_def(args.def_path, layers, progress)
        units = design.units
        unknown = sorted({master for master, _, _ in design.components.values() if master not in macros})
        if unknown:
            raise InputError(f"no LEF for the masters {', '.join(unknown[:10])}")
        routed = sorted({layer for *_, segments, _ in design.nets for layer, *_ in segments},
                        key=list(layers).index)
        for layer in routed:
            if layers[layer]["direction"] not in ("VERTICAL", "HORIZONTAL"):
                raise InputError(f"no DIRECTION of {layer} in the LEF")
        vertical = [layer for layer in routed if layers[layer]["direction"] == "VERTICAL"]
        horizontal = [layer for layer in routed if layers[layer]["direction"] == "HORIZONTAL"]
        plan = floorplan(design, macros, args.tile)
        blocked_over_tile = {layer for layer, *_ in macros[args.tile]["obs"]}
        column_layers = [layer for layer in vertical if layer not in blocked_over_tile]
        progress(f"routed layers {' '.join(routed)}: vertical {' '.join(vertical)}, horizontal {' '.join(horizontal)}, "
                 f"over the tiles {' '.join(column_layers) or 'none'}")
        cuts = cuts_of(plan, units, vertical, horizontal, column_layers)
        layer_names = [name for name in layers if re.match(r"^M\d+$", name)]
        layer_names = [name for name in layer_names if int(name[1:]) <= max(int(layer[1:]) for layer in routed)]
        lengths, via_counts, crossings, unrouted = measure_nets(design, list(layers), cuts, progress)
        links = trace_links(design, macros, plan, units, progress)
        tracks = capacity(design, layers, macros, cuts, units)
    except InputError as error:
        print(f"FAIL  input: {error}")
        sys.exit(2)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input: unreadable input ({type(error).__name__}: {error})")
        sys.exit(2)

    # An unrouted net would leave its length out of every sum
    if unrouted:
        print(f"FAIL  routing: {len(unrouted)} nets with two pins or more have no wire, such as {', '.join(unrouted[:5])}")
        sys.exit(1)
    undriven = [link for link in links if link["drivers"] != 1]
    if undriven:
        print(f"links: {len(undriven)} trees without exactly one driver, reach not measured, such as "
              f"{', '.join(link['example'] for link in undriven[:3])}")

    # Sums by group
    all_layers = list(layers)
    shown = [all_layers.index(layer) for layer in layer_names]
    groups = {}
    for key, _ in GROUPS:
        groups[key] = {"links": set(), "wires": 0, "link_repeaters": 0, "slew_repeaters": 0, "other_buffers": 0,
                       "reaches": [], "length": [0] * len(all_layers), "vias": 0, "notes": {}}
    net_group = {}
    for link in links:
        group = groups[link["group"]]
        group["links"].update(link["keys"])
        group["wires"] += 1
        for field in ("link_repeaters", "slew_repeaters", "other_buffers"):
            group[field] += link[field]
        group["reaches"].extend(link["reaches"])
        for index in link["nets"]:
            net_group[index] = link["group"]
            group["vias"] += via_counts[index]
            for layer, value in enumerate(lengths[index]):
                group["length"][layer] += value
        if link["note"]:
            count, example = group["notes"].get(link["note"], (0, link["example"]))
            group["notes"][link["note"]] = (count + 1, example)
    totals = [0] * len(all_layers)
    for length in lengths:
        for layer, value in enumerate(length):
            totals[layer] += value
    link_totals = [sum(groups[key]["length"][layer] for key, _ in GROUPS) for layer in range(len(all_layers))]

    def millimetres(value):
        return f"{value / units / 1000:.1f}"

    def ratio(part, whole):
        return f"{100 * part / whole:.0f}%" if whole else "-"

    header = ["Group", "Links", "Wires", "Link rep/wire", "Slew rep/wire", "Other buf/wire", "Reach mean um",
              "Reach max um"] + [f"{all_layers[layer]} mm" for layer in shown] + ["All mm", "Vias"]
    group_rows = []
    tsv = ["\t".join(["section", "group", "links", "wires", "link_repeaters", "slew_repeaters", "other_buffers",
                      "reach_mean_um", "reach_max_um"] + [f"{all_layers[layer]}_um" for layer in shown] + ["all_um", "vias"])]
    for key, label in GROUPS:
        group = groups[key]
        if not group["wires"] and key != "other":
            continue
        wires = max(group["wires"], 1)
        reaches = group["reaches"]
        mean = sum(reaches) / len(reaches) / units if reaches else 0
        longest = max(reaches) / units if reaches else 0
        per_layer = [group["length"][layer] for layer in shown]
        group_rows.append([label, len(group["links"]), f"{group['wires']:,}", f"{group['link_repeaters'] / wires:.2f}",
                           f"{group['slew_repeaters'] / wires:.2f}", f"{group['other_buffers'] / wires:.2f}",
                           f"{mean:.0f}", f"{longest:.0f}"] + [millimetres(value) for value in per_layer] +
                          [millimetres(sum(per_layer)), f"{group['vias']:,}"])
        tsv.append("\t".join(["group", key, str(len(group["links"])), str(group["wires"]), str(group["link_repeaters"]),
                              str(group["slew_repeaters"]), str(group["other_buffers"]), f"{mean:.1f}", f"{longest:.1f}"] +
                             [f"{value / units:.1f}" for value in per_layer] + [f"{sum(per_layer) / units:.1f}", str(group["vias"])]))
    all_links = sum(len(groups[key]["links"]) for key, _ in GROUPS)
    all_wires = sum(groups[key]["wires"] for key, _ in GROUPS)
    all_vias = sum(groups[key]["vias"] for key, _ in GROUPS)
    group_rows.append(["All links", all_links, f"{all_wires:,}", "", "", "", "", ""] +
                      [millimetres(link_totals[layer]) for layer in shown] +
                      [millimetres(sum(link_totals[layer] for layer in shown)), f"{all_vias:,}"])
    group_rows.append(["All nets of the die", "", f"{len(design.nets):,}", "", "", "", "", ""] +
                      [millimetres(totals[layer]) for layer in shown] +
                      [millimetres(sum(totals[layer] for layer in shown)), f"{sum(via_counts):,}"])
    group_rows.append(["Links' share of the die", "", "", "", "", "", "", ""] +
                      [ratio(link_totals[layer], totals[layer]) for layer in shown] +
                      [ratio(sum(link_totals), sum(totals)), ""])
    for label, values in (("links", link_totals), ("die", totals)):
        tsv.append("\t".join(["total", label, "", "", "", "", "", "", ""] + [f"{values[layer] / units:.1f}" for layer in shown] +
                             [f"{sum(values[layer] for layer in shown) / units:.1f}", ""]))

    # Share of each layer in each group's length
    share_rows = []
    for key, label in GROUPS:
        group = groups[key]
        if group["wires"]:
            whole = sum(group["length"][layer] for layer in shown)
            share_rows.append([label] + [ratio(group["length"][layer], whole) for layer in shown])
    share_rows.append(["All links"] + [ratio(link_totals[layer], sum(link_totals)) for layer in shown])
    share_rows.append(["All nets of the die"] + [ratio(totals[layer], sum(totals)) for layer in shown])

    # Capacity and demand at each cut
    cut_rows = []
    tsv.append("\t".join(["section", "cut", "layer", "position_um", "from_um", "to_um", "tracks", "covered", "free",
                          "signal_crossings", "link_crossings"] + [f"{key}_crossings" for key, _ in GROUPS]))
    for cut_index, (name, direction, position, low, high, cut_layers) in enumerate(cuts):
        for layer in cut_layers:
            count, covered = tracks[(cut_index, layer)]
            free = count - covered
            by_group = defaultdict(int)
            signal = 0
            for net, crossed in enumerate(crossings):
                number = crossed.get((cut_index, layer))
                if number:
                    signal += number
                    if net in net_group:
                        by_group[net_group[net]] += number
            linked = sum(by_group.values())
            axis = "y" if direction == "horizontal" else "x"
            other_axis = "x" if direction == "horizontal" else "y"
            cut_rows.append([name, layer, f"{axis} {position / units:.3f}", f"{other_axis} {low / units:.1f}-{high / units:.1f}",
                             f"{count:,}", f"{covered:,}", f"{free:,}", f"{signal:,}", f"{linked:,}", ratio(signal, free)])
            tsv.append("\t".join(["cut", name, layer, f"{position / units:.3f}", f"{low / units:.3f}", f"{high / units:.3f}",
                                  str(count), str(covered), str(free), str(signal), str(linked)] +
                                 [str(by_group.get(key, 0)) for key, _ in GROUPS]))

    lines = ["Links by group (lengths are routed centre lines)", ""]
    lines += format_table(header, group_rows)
    lines += ["", "Share of each group's length by layer", ""]
    lines += format_table(["Group"] + [all_layers[layer] for layer in shown], share_rows)
    notes = [(note, count, example) for key, _ in GROUPS for note, (count, example) in groups[key]["notes"].items()]
    if notes:
        lines += ["", "Trees in the other row"]
        lines += [f"  {count} with {note}, such as net {example}" for note, count, example in notes]
    if undriven:
        lines += ["", f"{len(undriven)} trees have no single driver and no reach"]
    lines += ["", "Tracks and crossing segments at each cut (covered: by straps and macro obstructions)", ""]
    lines += format_table(["Cut", "Layer", "Line", "Span um", "Tracks", "Covered", "Free", "Signal", "Links", "Use"],
                          cut_rows, align_left=4)
    text = "\n".join(lines) + "\n"

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "link_layers.txt"), "w", encoding="utf-8") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "link_layers.tsv"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(tsv) + "\n")
    print(text, end="")
    progress(f"wrote {os.path.join(args.out, 'link_layers.txt')} and link_layers.tsv")


if __name__ == "__main__":
    main()
