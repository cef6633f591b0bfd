#!/usr/bin/env python3
"""Worst static IR-drop spots of a level, and the cells, pins, straps and vias under each."""

import argparse
import array
import bisect
import csv
import math
import os
import re
import statistics
import sys
from collections import defaultdict

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Side of the square bins that every spatial look-up goes through, in um
BIN = 10.0


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def plain(name):
    return name.replace("\\", "")


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def bins_around(x0, y0, x1, y1):
    for bx in range(int(math.floor(x0 / BIN)), int(math.floor(x1 / BIN)) + 1):
        for by in range(int(math.floor(y0 / BIN)), int(math.floor(y1 / BIN)) + 1):
            yield bx, by


def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


# LEF: outline, supply pins and signal pin edge of each hardened block

class Block:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.supply = defaultdict(list)
        self.signal_x = None

    def pin_layer(self, rail):
        layers = {layer for layer, _ in self.supply[rail]}
        if len(layers) != 1:
            raise InputError(f"{self.name} has its {rail} pins on {sorted(layers) or 'no layer'}, one layer expected")
        return layers.pop()


def read_lef(path):
    need(path)
    blocks = {}
    block = pin = layer = use = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                block = blocks[words[1]] = Block(words[1])
            elif block is None:
                continue
            elif words[0] == "SIZE":
                try:
                    block.size = (number(words[1]), number(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{line_number}: cannot read {line.strip()}")
            elif words[0] == "PIN":
                pin, use, layer = words[1], None, None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                try:
                    rect = tuple(number(word) for word in words[1:5])
                except ValueError:
                    raise InputError(f"{path}:{line_number}: cannot read {line.strip()}")
                if use in ("POWER", "GROUND"):
                    block.supply[pin].append((layer, rect))
                else:
                    block.signal_x = rect[0] if block.signal_x is None else min(block.signal_x, rect[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for block in blocks.values():
        if block.size is None:
            raise InputError(f"{path} gives no SIZE of {block.name}")
    return blocks


# DEF: components, supply straps and clock nets

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.straps = defaultdict(list)
        self.clocked = set()


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*;\s*$")
UNPLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+UNPLACED\s*;\s*$")
WIRE = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(\d+)\s*(?:\+\s*SHAPE\s+(\w+)\s*)?(?:\+\s*MASK\s+\d+\s*)?"
                  r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
                  r"(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+))?\s*;?\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, rails):
    need(path)
    layout = Layout()
    section = None
    expected = {}
    net = None
    header = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise InputError(f"{path}:{line_number}: cannot read {stripped}")
                    layout.die = values
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    if layout.units is None:
                        raise InputError(f"{path}:{line_number}: {words[0]} before UNITS")
                    section = words[0]
                    expected[section] = int(words[1])
                    counted = 0
                continue
            if stripped == f"END {section}":
                if counted != expected[section]:
                    raise InputError(f"{path}: {section} announces {expected[section]} entries and holds {counted}")
                if section == "NETS" and net:
                    close_net(layout, header)
                section, net = None, None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout.components[plain(name)] = (master, int(x) / layout.units, int(y) / layout.units, orient)
                elif not UNPLACED.match(line):
                    raise InputError(f"{path}:{line_number}: cannot read the component {stripped[:120]}")
                counted += 1

            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    counted += 1
                    continue
                if net not in rails or stripped.startswith("+ USE") or stripped == ";":
                    continue
                match = WIRE.match(line)
                if not match:
                    raise InputError(f"{path}:{line_number}: cannot read the {net} wire {stripped[:120]}")
                layer, width, shape, x1, y1, x2, y2, via = match.groups()
                if x2 is None or shape == "DRCFILL":
                    continue
                scale = layout.units
                x1, y1 = int(x1) / scale, int(y1) / scale
                x2 = x1 if x2 == "*" else int(x2) / scale
                y2 = y1 if y2 == "*" else int(y2) / scale
                half = int(width) / scale / 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                layout.straps[net, layer].append(box)

            elif section == "NETS":
                if stripped.startswith("- "):
                    if net:
                        close_net(layout, header)
                    net = stripped.split()[1]
                    header = [stripped]
                    counted += 1
                elif header is not None:
                    header.append(stripped)
                if header and re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)|;$", stripped):
                    close_net(layout, header)
                    header, net = None, None

    if layout.units is None or layout.die is None:
        raise InputError(f"{path} gives no UNITS or DIEAREA")
    if not layout.components:
        raise InputError(f"{path} places no component")
    for rail in rails:
        if not any(key[0] == rail for key in layout.straps):
            raise InputError(f"{path} holds no strap of {rail}")
    return layout


def close_net(layout, header):
    if not header:
        return
    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)", " ".join(header))[0]
    if re.search(r"\+\s*USE\s+CLOCK\b", head):
        for instance, _ in CONNECTION.findall(head):
            if instance != "PIN":
                layout.clocked.add(plain(instance))


def placed_box(origin, orient, size, rect):
    x, y = origin
    width, height = size
    rx0, ry0, rx1, ry1 = rect
    if orient == "N":
        return (x + rx0, y + ry0, x + rx1, y + ry1)
    if orient == "FN":
        return (x + width - rx1, y + ry0, x + width - rx0, y + ry1)
    if orient == "S":
        return (x + width - rx1, y + height - ry1, x + width - rx0, y + height - ry0)
    if orient == "FS":
        return (x + rx0, y + height - ry1, x + rx1, y + height - ry0)
    raise InputError(f"orientation {orient} of a hardened block is not handled")


class Macro:
    """One placed instance of a hardened block."""

    def __init__(self, name, block, origin, orient):
        self.name = name
        self.block = block
        self.origin = origin
        self.orient = orient
        self.box = placed_box(origin, orient, block.size, (0.0, 0.0) + block.size)
        self.pins = {rail: [(layer, placed_box(origin, orient, block.size, rect)) for layer, rect in shapes]
                     for rail, shapes in block.supply.items()}
        self.signal_x = None
        if block.signal_x is not None:
            self.signal_x = placed_box(origin, orient, block.size, (block.signal_x, 0.0, block.signal_x, 0.0))[0]
        self.vias = {}


def find_macros(layout, blocks):
    macros = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master in blocks:
            macros[name] = Macro(name, blocks[master], (x, y), orient)
    if layout.design in blocks:
        # The level is the block itself, its own pins at the die's origin
        block = blocks[layout.design]
        die = layout.die
        macros[layout.design] = Macro(layout.design, block, (die[0] / layout.units, die[1] / layout.units), "N")
    return macros


# Voltage file: every node, then the worst spots clustered

class Rail:
    def __init__(self, name, nominal):
        self.name = name
        self.nominal = nominal
        self.names = []
        self.terminals = []
        self.layers = []
        self.xs = array.array("d")
        self.ys = array.array("d")
        self.drops = array.array("d")
        self.grid = defaultdict(list)
        self.spots = []
        self.macro_drop = {}


def read_voltages(path, rail):
    need(path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise InputError(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                instance, terminal, layer, x, y, volts = fields
                x, y, volts = number(x), number(y), number(volts)
            except ValueError:
                raise InputError(f"{path}:{line}: cannot read {','.join(fields)[:160]}")
            if not instance or not layer:
                raise InputError(f"{path}:{line}: cannot read {','.join(fields)[:160]}")
            index = len(rail.names)
            rail.names.append(plain(instance))
            rail.terminals.append(sys.intern(terminal))
            rail.layers.append(sys.intern(layer))
            rail.xs.append(x)
            rail.ys.append(y)
            rail.drops.append(abs(rail.nominal - volts))
            rail.grid[int(math.floor(x / BIN)), int(math.floor(y / BIN))].append(index)
    if not rail.names:
        raise InputError(f"{path} holds no node")


def match_layout(path, rail, layout, def_path):
    # A voltage file cut at a line boundary still parses, so every placed
    # component must have its node and every node its component.
    names = set(rail.names)
    stray = names - layout.components.keys()
    if stray:
        raise InputError(f"{len(stray)} nodes of {path} name no component of {def_path}, {min(stray)} first")
    absent = layout.components.keys() - names
    if absent:
        raise InputError(f"{len(absent)} components of {def_path} have no node in {path}, {min(absent)} first")


def nodes_near(rail, x, y, radius):
    for key in bins_around(x - radius, y - radius, x + radius, y + radius):
        for index in rail.grid.get(key, ()):
            if math.hypot(rail.xs[index] - x, rail.ys[index] - y) <= radius:
                yield index


class Spot:
    def __init__(self, rank, seed):
        self.rank = rank
        self.seed = seed
        self.macro = None
        self.members = 0
        self.extent = None
        self.near = []
        self.segments = {}
        self.vias = {}


def find_spots(rail, macros, count, cluster, radius):
    order = sorted(range(len(rail.drops)), key=rail.drops.__getitem__, reverse=True)
    for index, name in enumerate(rail.names):
        if name in macros:
            rail.macro_drop[name] = max(rail.macro_drop.get(name, 0.0), rail.drops[index])
    seeds = []
    for index in order:
        x, y = rail.xs[index], rail.ys[index]
        if any(math.hypot(x - rail.xs[seed], y - rail.ys[seed]) <= cluster for seed in seeds):
            continue
        seeds.append(index)
        if len(seeds) == count:
            break

    for rank, seed in enumerate(seeds, start=1):
        spot = Spot(rank, seed)
        spot.macro = macros.get(rail.names[seed])
        x, y, peak = rail.xs[seed], rail.ys[seed], rail.drops[seed]
        hot = [index for index in nodes_near(rail, x, y, cluster) if rail.drops[index] >= 0.9 * peak]
        spot.members = len(hot)
        spot.extent = (min(rail.xs[i] for i in hot), min(rail.ys[i] for i in hot),
                       max(rail.xs[i] for i in hot), max(rail.ys[i] for i in hot))
        spot.near = [(rail.names[i], rail.xs[i], rail.ys[i]) for i in nodes_near(rail, x, y, radius)
                     if rail.names[i] not in macros]
        rail.spots.append(spot)


# Current file: branch currents of the grid, kept only near the spots and in the blocks

def read_currents(path, rail, macros, radius, window):
    need(path)
    queries = defaultdict(list)
    for spot in rail.spots:
        x, y = rail.xs[spot.seed], rail.ys[spot.seed]
        for key in bins_around(x - window, y - window, x + window, y + window):
            queries[key].append(spot)
    for macro in macros.values():
        if rail.name not in macro.pins:
            continue
        macro.vias[rail.name] = [0, 0.0, 0.0]
        for key in bins_around(*macro.box):
            queries[key].append(macro)

    pairs = {name: (macro.block.pin_layer(rail.name), f"M{layer_index(macro.block.pin_layer(rail.name)) + 1}")
             for name, macro in macros.items() if rail.name in macro.pins}
    resistors = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            raise InputError(f"{path} does not start with the header {','.join(CURRENT_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = fields
                x0, y0, x1, y1, amps = number(x0), number(y0), number(x1), number(y1), number(amps)
            except ValueError:
                raise InputError(f"{path}:{line}: cannot read {','.join(fields)[:160]}")
            if layer_index(layer0) is None or layer_index(layer1) is None:
                raise InputError(f"{path}:{line}: cannot read {','.join(fields)[:160]}")
            resistors += 1
            mx, my = (x0 + x1) / 2, (y0 + y1) / 2
            targets = queries.get((int(math.floor(mx / BIN)), int(math.floor(my / BIN))))
            if not targets:
                continue
            via = layer0 != layer1
            if via:
                low, high = sorted((layer0, layer1), key=layer_index)
            for target in targets:
                if isinstance(target, Macro):
                    box = target.box
                    if via and (low, high) == pairs[target.name] and box[0] <= mx <= box[2] and box[1] <= my <= box[3]:
                        tally = target.vias[rail.name]
                        tally[0] += 1
                        tally[1] += amps
                        tally[2] = max(tally[2], amps)
                    continue
                gap = math.hypot(mx - rail.xs[target.seed], my - rail.ys[target.seed])
                if via:
                    key = f"{low}-{high}"
                    if gap <= window and (key not in target.vias or gap < target.vias[key][0]):
                        target.vias[key] = (gap, amps, mx, my)
                elif gap <= radius:
                    best = target.segments.get(layer0)
                    if best is None or amps > best[0]:
                        target.segments[layer0] = (amps, x0, y0, x1, y1)
    if not resistors:
        raise InputError(f"{path} holds no resistor")


def read_power(path, wanted):
    need(path)
    watts = {}
    everything = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != POWER_HEADER:
            raise InputError(f"{path} does not start with the header {' '.join(POWER_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                instance, _, internal, switching, leakage, power = fields
                power = number(power)
                number(internal), number(switching), number(leakage)
            except ValueError:
                raise InputError(f"{path}:{line}: cannot read {' '.join(fields)[:160]}")
            name = plain(instance)
            everything += power
            if name in wanted:
                watts[name] = power
    missing = wanted - watts.keys()
    if missing:
        raise InputError(f"{path} gives no power for {len(missing)} instances near the spots,"
                         f" {sorted(missing)[0]} first")
    return watts, everything


# What lies under a spot

CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|CLKBUF|HB)", re.IGNORECASE)


class Under:
    def __init__(self):
        self.cells = 0
        self.load_ma = 0.0
        self.average_ma = 0.0
        self.clock_ma = 0.0
        self.clock_buffers = []
        self.clock_gates = []
        self.registers = 0
        self.register_rows = set()
        self.sram = ""
        self.sram_um = None
        self.tile_pin = ""
        self.tile_pin_um = None
        self.straps = []
        self.segments = []
        self.stack = []
        self.macro = ""


def describe(spot, rail, layout, macros, watts, args):
    under = Under()
    x, y = rail.xs[spot.seed], rail.ys[spot.seed]
    counter = re.compile(args.counter_pattern)
    under.average_ma = args.density * math.pi * args.radius ** 2

    for name, _, _ in spot.near:
        if name not in layout.components:
            raise InputError(f"{args.def_path} has no component {name}, a node of the voltage file")
        master, _, row_y, _ = layout.components[name]
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith("PHY_EDGE"):
            continue
        under.cells += 1
        under.load_ma += watts[name] / args.supply * 1000
        if master.startswith("ICG"):
            under.clock_gates.append(name)
            under.clock_ma += watts[name] / args.supply * 1000
        elif name.startswith("clkbuf") or (name in layout.clocked and CLOCK_BUFFER.match(master)):
            under.clock_buffers.append(name)
            under.clock_ma += watts[name] / args.supply * 1000
        if counter.search(name):
            under.registers += 1
            under.register_rows.add(round(row_y, 3))

    if spot.macro:
        macro = spot.macro
        count, amps, peak = macro.vias.get(rail.name, (0, 0.0, 0.0))
        pin_layer = macro.block.pin_layer(rail.name)
        upper = f"M{layer_index(pin_layer) + 1}"
        under.load_ma = amps * 1000
        under.macro = (f"{macro.block.name}: {len(macro.pins[rail.name])} {rail.name} pins on {pin_layer},"
                       f" {count} {pin_layer}-{upper} vias carry {amps * 1000:.2f} mA, the largest {peak * 1000:.3f} mA")
        phase = strap_phase(macro, rail.name, layout)
        if phase:
            under.macro += (f"; {phase['straps']} {upper} {rail.name} straps over it, the first"
                            f" {phase['first']:.2f} um past its origin, pin centre {phase['centre_gap']:.2f} um"
                            f" from the nearest")
    else:
        nearest = None
        for macro in macros.values():
            if macro.signal_x is None or macro.block.name in (layout.design, args.tile):
                continue
            x0, y0, x1, y1 = macro.box
            if not (y0 - args.radius <= y <= y1 + args.radius):
                continue
            gap = abs(x - macro.signal_x)
            if nearest is None or gap < nearest[0]:
                side = "west" if x < macro.signal_x else "east"
                nearest = (gap, f"{macro.name} pin edge x={macro.signal_x:.3f}, spot {gap:.2f} um {side}", macro)
        if nearest and nearest[0] <= args.channel:
            under.sram_um, under.sram = nearest[:2]
            count, amps, _ = nearest[2].vias.get(rail.name, (0, 0.0, 0.0))
            under.sram += f", the block draws {amps * 1000:.2f} mA through {count} vias"

        nearest = None
        for macro in macros.values():
            for layer, box in macro.pins.get(rail.name, ()):
                gap = distance_to_box(x, y, box)
                if gap <= args.radius and (nearest is None or gap < nearest[0]):
                    nearest = (gap, f"{macro.name} {rail.name} {layer} pin y={(box[1] + box[3]) / 2:.3f}")
        if nearest:
            under.tile_pin_um, under.tile_pin = nearest

    for layer in sorted({key[1] for key in layout.straps if key[0] == rail.name}, key=layer_index):
        boxes = layout.straps[rail.name, layer]
        gaps = [distance_to_box(x, y, box) for box in boxes]
        best = min(gaps)
        if best <= args.window:
            within = sum(1 for gap in gaps if gap <= args.radius)
            under.straps.append(f"{layer} {best:.2f}/{within}")
    for layer in sorted(spot.segments, key=layer_index):
        amps = spot.segments[layer][0]
        under.segments.append(f"{layer} {amps * 1000:.3f}")
    for pair in sorted(spot.vias, key=lambda key: layer_index(key.split("-")[0])):
        gap, amps, _, _ = spot.vias[pair]
        under.stack.append(f"{pair} {amps * 1000:.3f}@{gap:.1f}")
    return under


def strap_phase(macro, rail, layout):
    """Phase of the straps on the layer above a block's pins against the block's origin."""
    pin_layer = macro.block.pin_layer(rail)
    upper = f"M{layer_index(pin_layer) + 1}"
    boxes = layout.straps.get((rail, upper), [])
    x0, y0, x1, y1 = macro.box
    vertical = sorted({round((box[0] + box[2]) / 2, 4) for box in boxes if box[3] - box[1] > box[2] - box[0]})
    if len(vertical) < 2:
        return None
    pitch = statistics.median(b - a for a, b in zip(vertical, vertical[1:]))
    over = [centre for centre in vertical
            if x0 <= centre <= x1 and any(abs((box[0] + box[2]) / 2 - centre) < 1e-3 and box[1] <= y1 and box[3] >= y0
                                          for box in boxes)]
    if not over:
        return None
    pins = macro.pins[rail]
    centres = [(box[0] + box[2]) / 2 for _, box in pins]
    centre = statistics.median(centres)
    position = bisect.bisect_left(over, centre)
    gaps = [abs(over[i] - centre) for i in (position - 1, position) if 0 <= i < len(over)]
    return {"pitch": pitch, "straps": len(over), "first": over[0] - x0,
            "centre_gap": min(gaps), "layer": upper}


# Reports

def percent(mv, volts):
    return mv / (volts * 1000) * 100


def fixed(value):
    return "" if value is None else f"{value:.3f}"


def spot_rows(rail, layout, macros, watts, args):
    rows = []
    for spot in rail.spots:
        seed = spot.seed
        under = describe(spot, rail, layout, macros, watts, args)
        mv = rail.drops[seed] * 1000
        name = rail.names[seed]
        master = layout.components.get(name, ("?",))[0]
        x0, y0, x1, y1 = spot.macro.box if spot.macro else spot.extent
        rows.append({
            "level": args.name, "rail": rail.name, "rank": spot.rank,
            "x": f"{rail.xs[seed]:.3f}", "y": f"{rail.ys[seed]:.3f}",
            "region": f"{x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "nodes": spot.members,
            "drop_mv": f"{mv:.3f}", "pct_of_ref": f"{percent(mv, args.reference):.3f}",
            "pct_of_supply": f"{percent(mv, args.supply):.3f}",
            "layer": rail.layers[seed], "node": f"{name}/{rail.terminals[seed]}", "master": master,
            "load_ma": f"{under.load_ma:.3f}",
            "load_vs_average": "" if spot.macro else f"{under.load_ma / under.average_ma:.2f}",
            "clock_ma": f"{under.clock_ma:.3f}", "cells": under.cells,
            "clock_buffers": len(under.clock_buffers), "clock_buffer_names": " ".join(under.clock_buffers[:4]),
            "clock_gates": len(under.clock_gates), "bin_registers": under.registers,
            "register_rows": len(under.register_rows),
            "sram_pin_edge": under.sram, "sram_pin_edge_um": fixed(under.sram_um),
            "tile_pin": under.tile_pin, "tile_pin_um": fixed(under.tile_pin_um),
            "block": under.macro,
            "straps_um_count": " ".join(under.straps), "segments_ma": " ".join(under.segments),
            "via_stack_ma_at_um": " ".join(under.stack),
        })
    return rows


def print_spots(rail, rows, args):
    worst = rows[0]
    print(f"{args.name} {rail.name}: {len(rail.names)} nodes, worst {worst['drop_mv']} mV"
          f" ({worst['pct_of_ref']}% of {args.reference} V, {worst['pct_of_supply']}% of {args.supply} V)"
          f" at {worst['node']}")
    print(f"{'#':>2} {'x':>8} {'y':>8} {'mV':>6} {'%' + str(args.reference) + 'V':>7}"
          f" {'%' + str(args.supply) + 'V':>7} {'layer':<5} {'node':<46} {'hot nodes':>9} {'load mA':>8} {'x avg':>5}"
          f" {'clock mA':>8} {'clk buf':>7} {'icg':>4} {'bin regs':>8}")
    for row in rows:
        print(f"{row['rank']:>2} {row['x']:>8} {row['y']:>8} {float(row['drop_mv']):6.2f} {row['pct_of_ref']:>7}"
              f" {row['pct_of_supply']:>7} {row['layer']:<5} {row['node'][:46]:<46} {row['nodes']:>9}"
              f" {float(row['load_ma']):8.3f} {row['load_vs_average']:>5} {float(row['clock_ma']):8.3f}"
              f" {row['clock_buffers']:>7} {row['clock_gates']:>4} {row['bin_registers']:>8}")
    print(f"Under each spot, within {args.radius} um of its node (a block's whole outline):")
    for row in rows:
        lines = [f"cells {row['cells']} ({row['master']} at the node)"]
        if row["block"]:
            lines = [row["block"]]
        if row["clock_buffer_names"]:
            lines.append(f"clock buffers {row['clock_buffer_names']}")
        if row["bin_registers"]:
            lines.append(f"{row['bin_registers']} bin registers in {row['register_rows']} rows")
        if row["sram_pin_edge"]:
            lines.append(f"SRAM {row['sram_pin_edge']}")
        if row["tile_pin"]:
            lines.append(f"block pin {row['tile_pin']}")
        lines.append(f"straps (layer nearest um/count) {row['straps_um_count']}")
        if row["segments_ma"]:
            lines.append(f"largest segment mA {row['segments_ma']}")
        lines.append(f"nearest vias mA@um {row['via_stack_ma_at_um'] or 'none within ' + str(args.window) + ' um'}")
        print(f"{row['rank']:>2}  " + "\n    ".join(lines))
    print()


def phase_rows(rail, layout, macros, args):
    tiles = [macro for macro in macros.values()
             if macro.block.name == args.tile and macro.name != layout.design and rail.name in macro.pins]
    columns = sorted({round(macro.origin[0], 3) for macro in tiles})
    lines = sorted({round(macro.origin[1], 3) for macro in tiles})
    rows = []
    for macro in sorted(tiles, key=lambda item: (item.origin[0], item.origin[1])):
        phase = strap_phase(macro, rail.name, layout)
        if phase is None:
            raise InputError(f"{args.def_path}: no strap above the pins of {macro.name} on {rail.name}")
        if macro.name not in rail.macro_drop:
            raise InputError(f"the {rail.name} voltage file has no node of {macro.name}")
        count, amps, peak = macro.vias.get(rail.name, (0, 0.0, 0.0))
        mv = rail.macro_drop[macro.name] * 1000
        rows.append({
            "level": args.name, "rail": rail.name, "instance": macro.name,
            "column": columns.index(round(macro.origin[0], 3)), "row": lines.index(round(macro.origin[1], 3)),
            "origin_x": f"{macro.origin[0]:.3f}", "strap_layer": phase["layer"], "pitch_um": f"{phase['pitch']:.3f}",
            "first_strap_um": f"{phase['first']:.3f}", "straps": phase["straps"],
            "pin_centre_to_strap_um": f"{phase['centre_gap']:.3f}", "vias": count,
            "current_ma": f"{amps * 1000:.3f}", "largest_via_ma": f"{peak * 1000:.3f}",
            "drop_mv": f"{mv:.3f}", "pct_of_ref": f"{percent(mv, args.reference):.3f}",
            "pct_of_supply": f"{percent(mv, args.supply):.3f}",
        })
    return rows


def print_phase(rail, rows, args):
    if not rows:
        return
    layer = rows[0]["strap_layer"]
    print(f"{args.name} {rail.name}: drop at the {args.tile} pins by column, against the {layer} straps"
          f" (pitch {rows[0]['pitch_um']} um)")
    print(f"{'instance':<10} {'col':>3} {'row':>3} {'origin x':>9} {'1st strap':>9} {'straps':>6} {'centre gap':>10}"
          f" {'vias':>5} {'mA':>7} {'via max':>7} {'mV':>6} {'%' + str(args.reference) + 'V':>7}")
    for row in sorted(rows, key=lambda item: (item["column"], item["row"])):
        print(f"{row['instance']:<10} {row['column']:>3} {row['row']:>3} {row['origin_x']:>9} {row['first_strap_um']:>9}"
              f" {row['straps']:>6} {row['pin_centre_to_strap_um']:>10} {row['vias']:>5} {float(row['current_ma']):7.2f}"
              f" {float(row['largest_via_ma']):7.3f} {float(row['drop_mv']):6.2f} {row['pct_of_ref']:>7}")
    for column in sorted({row["column"] for row in rows}):
        members = [row for row in rows if row["column"] == column]
        drops = [float(row["drop_mv"]) for row in members]
        print(f"column {column}: first strap {members[0]['first_strap_um']} um past the origin, pin centre"
              f" {members[0]['pin_centre_to_strap_um']} um from a strap, {min(drops):.2f} to {max(drops):.2f} mV")
    print()


def print_blocks(rail, layout, macros, args):
    masters = defaultdict(list)
    for macro in macros.values():
        if macro.name != layout.design and rail.name in macro.vias:
            masters[macro.block.name].append(macro)
    for master, members in sorted(masters.items()):
        amps = [macro.vias[rail.name][1] * 1000 for macro in members]
        layer = members[0].block.pin_layer(rail.name)
        print(f"{args.name} {rail.name}: {len(members)} {master} draw {min(amps):.2f} to {max(amps):.2f} mA each"
              f" through their {layer}-M{layer_index(layer) + 1} vias, {sum(amps):.1f} mA in all")
    if masters:
        print()


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the run in the tables and file names")
    parser.add_argument("--run", required=True, help="a sign-off folder holding ir/ and power/")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block (the tile, the SRAM)")
    parser.add_argument("--tile", default="histogram_tile")
    parser.add_argument("--rail", action="append", default=[], help="NET=NOMINAL volts, VDD=0.63 and VSS=0 if none")
    parser.add_argument("--supply", type=float, default=0.63, help="analysis supply, volts")
    parser.add_argument("--reference", type=float, default=0.7, help="supply the drop is also given against, volts")
    parser.add_argument("--spots", type=int, default=10)
    parser.add_argument("--cluster", type=float, default=8.0, help="nodes this close to a worse spot join it, um")
    parser.add_argument("--radius", type=float, default=3.0, help="what lies this close to a spot is listed, um")
    parser.add_argument("--window", type=float, default=10.0, help="farthest nearest strap or via reported, um")
    parser.add_argument("--channel", type=float, default=10.0, help="farthest SRAM pin edge reported, um")
    parser.add_argument("--counter-pattern", default=r"\.bin\[\d+\]\.(count|shadow)\[")
    parser.add_argument("--out", required=True, help="folder for the CSV files")
    args = parser.parse_args()
    args.rail = args.rail or ["VDD=0.63", "VSS=0"]

    try:
        rails = []
        for text in args.rail:
            name, _, nominal = text.partition("=")
            rails.append(Rail(name, float(nominal)))
        for rail in rails:
            for kind in ("voltage", "current"):
                need(os.path.join(args.run, "ir", f"{rail.name}.{kind}.csv"))
        need(os.path.join(args.run, "power", "instances.tsv"))

        blocks = {}
        for path in args.lef:
            blocks.update({name: block for name, block in read_lef(path).items() if block.supply})
        layout = read_def(args.def_path, {rail.name for rail in rails})
        macros = find_macros(layout, blocks)

        for rail in rails:
            path = os.path.join(args.run, "ir", f"{rail.name}.voltage.csv")
            read_voltages(path, rail)
            match_layout(path, rail, layout, args.def_path)
            find_spots(rail, macros, args.spots, args.cluster, args.radius)
        wanted = {name for rail in rails for spot in rail.spots for name, _, _ in spot.near}
        watts, cell_watts = read_power(os.path.join(args.run, "power", "instances.tsv"), wanted)
        die = [value / layout.units for value in layout.die]
        area = (die[2] - die[0]) * (die[3] - die[1]) - sum(
            (macro.box[2] - macro.box[0]) * (macro.box[3] - macro.box[1])
            for macro in macros.values() if macro.name != layout.design)
        args.density = cell_watts / args.supply * 1000 / area

        os.makedirs(args.out, exist_ok=True)
        for rail in rails:
            read_currents(os.path.join(args.run, "ir", f"{rail.name}.current.csv"), rail, macros,
                          args.radius, args.window)
            rows = spot_rows(rail, layout, macros, watts, args)
            print_spots(rail, rows, args)
            print_blocks(rail, layout, macros, args)
            write_csv(os.path.join(args.out, f"{args.name}_{rail.name}_spots.csv"), rows)
            phases = phase_rows(rail, layout, macros, args)
            if phases:
                print_phase(rail, phases, args)
                write_csv(os.path.join(args.out, f"{args.name}_{rail.name}_tiles.csv"), phases)
            rail.grid = None
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1
    print(f"ir-hotspots {args.name}: {', '.join(f'{rail.name} {len(rail.spots)} spots' for rail in rails)}"
          f" written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
