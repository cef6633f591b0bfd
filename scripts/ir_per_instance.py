#!/usr/bin/env python3
"""Static IR drop of every tile instance: the top's drop at its supply pins plus the tile's own."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise InputError(f"{path} does not start with the header {','.join(HEADER)}")
        for number, fields in enumerate(reader, start=2):
            try:
                instance, terminal, layer, x, y, volts = fields
                rows.append((instance.replace("\\", ""), terminal, layer, float(x), float(y), float(volts)))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {','.join(fields)}")
    if not rows:
        raise InputError(f"{path} holds no node")
    return rows


def read_placements(def_path, lef_path, block):
    """Outline (x0, y0, x1, y1) in um of every instance of the block."""
    for path in (def_path, lef_path):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    size = None
    with open(lef_path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", block]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        raise InputError(f"{lef_path} gives no SIZE of {block}")

    units = None
    outlines = {}
    instance = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(block) + r"\b")
    placed = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(def_path) as handle:
        components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif components and instance.match(line):
                name = instance.match(line).group(1).replace("\\", "")
                match = placed.search(line)
                if not match or units is None:
                    raise InputError(f"{def_path}: cannot read the placement of {name}")
                x, y, orient = match.groups()
                width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                x0, y0 = int(x) / units, int(y) / units
                outlines[name] = (x0, y0, x0 + width, y0 + height)
    if not outlines:
        raise InputError(f"{def_path} places no instance of {block}")
    return dict(sorted(outlines.items(), key=lambda item: natural(item[0])))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def drop(volts, nominal):
    return abs(nominal - volts)


def report(args):
    rails = dict(parse_rail(text) for text in args.rail)
    outlines = read_placements(args.top_def, args.block_lef, args.block)
    supply_mv = args.supply * 1000
    limit_mv = args.limit_pct / 100 * supply_mv
    checks = 0
    failures = []

    print(f"{'instance':<10} {'rail':<4} {'top mV':>7} {'top %':>6} {'tile mV':>8} {'tile %':>7}"
          f" {'total mV':>9} {'total %':>8}")
    for rail, nominal in rails.items():
        top_rows = read_voltages(os.path.join(args.top, "ir", f"{rail}.voltage.csv"))
        block_rows = read_voltages(os.path.join(args.block_out, "ir", f"{rail}.voltage.csv"))
        block_worst = max(block_rows, key=lambda row: drop(row[5], nominal))
        block_mv = drop(block_worst[5], nominal) * 1000
        top_worst = max(drop(row[5], nominal) for row in top_rows) * 1000

        for instance, (x0, y0, x1, y1) in outlines.items():
            checks += 1
            pins = [row for row in top_rows if row[0] == instance]
            outside = [row for row in pins if not (x0 <= row[3] <= x1 and y0 <= row[4] <= y1)]
            if not pins:
                failures.append(f"FAIL {instance} {rail}: the top's voltage file has no node on its pins")
                continue
            if outside:
                failures.append(f"FAIL {instance} {rail}: node at ({outside[0][3]}, {outside[0][4]}) lies outside"
                                f" its placed outline ({x0}, {y0}) to ({x1}, {y1})")
                continue
            top_mv = max(drop(row[5], nominal) for row in pins) * 1000
            total_mv = top_mv + block_mv
            print(f"{instance:<10} {rail:<4} {top_mv:7.2f} {top_mv / supply_mv * 100:6.3f} {block_mv:8.2f}"
                  f" {block_mv / supply_mv * 100:7.3f} {total_mv:9.2f} {total_mv / supply_mv * 100:8.3f}")
            if total_mv > limit_mv:
                failures.append(f"FAIL {instance} {rail}: {total_mv:.2f} mV ({total_mv / supply_mv * 100:.3f}%)"
                                f" over {limit_mv:.2f} mV ({args.limit_pct}%)")
        print(f"INFO {rail}: worst drop {top_worst:.2f} mV over the top, {block_mv:.2f} mV in the tile"
              f" at {block_worst[0]} ({block_worst[3]:.1f}, {block_worst[4]:.1f})")

    for line in failures:
        print(line)
    print(f"ir-instances: limit {args.limit_pct}% of {args.supply} V ({limit_mv:.2f} mV),"
          f" {f'{len(failures)} of {checks} checks failed' if failures else f'{checks} checks passed'}")
    return 1 if failures else 0


def parse_rail(text):
    name, _, nominal = text.partition("=")
    return name, float(nominal)


# IR maps

# Glyphs of five rows, three pixels wide (m five), for the scale's labels
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "0000000000111101010110101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
}


def colour(fraction):
    """Blue through green to red."""
    stops = [(0.0, (40, 40, 200)), (0.33, (40, 190, 220)), (0.55, (60, 200, 60)),
             (0.78, (240, 220, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(start, end))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, rows, nominal, title, outlines=None, width=900, bins=180):
    """Worst drop in each square bin of the level, a tile instance filled with the drop at its pins."""
    outlines = outlines or {}
    xs = [row[3] for row in rows] + [x for box in outlines.values() for x in (box[0], box[2])]
    ys = [row[4] for row in rows] + [y for box in outlines.values() for y in (box[1], box[3])]
    left, bottom = min(xs), min(ys)
    step = max(max(xs) - left, max(ys) - bottom) / bins
    columns = int((max(xs) - left) / step) + 1
    lines = int((max(ys) - bottom) / step) + 1
    size = max(width // columns, 1)
    width = columns * size
    height = lines * size
    legend = 40
    total = height + legend
    worst = {}

    def binned(x, y):
        return min(int((x - left) / step), columns - 1), lines - 1 - min(int((y - bottom) / step), lines - 1)

    pins = {}
    for row in rows:
        if row[0] in outlines:
            pins[row[0]] = max(pins.get(row[0], 0.0), drop(row[5], nominal))
    for name, (x0, y0, x1, y1) in outlines.items():
        if name not in pins:
            continue
        column0, line1 = binned(x0, y0)
        column1, line0 = binned(x1, y1)
        for line in range(line0, line1 + 1):
            for column in range(column0, column1 + 1):
                worst[line, column] = pins[name]
    for row in rows:
        if row[0] in outlines:
            continue
        key = binned(row[3], row[4])[::-1]
        worst[key] = max(worst.get(key, 0.0), drop(row[5], nominal))

    highest = max(worst.values()) or 1e-9
    pixels = bytearray([30, 30, 30] * width * total)
    for (line, column), value in worst.items():
        shade = bytes(colour(value / highest)) * size
        for dy in range(size):
            at = ((line * size + dy) * width + column * size) * 3
            pixels[at:at + 3 * size] = shade

    # Scale bar and its end values
    for column in range(20, width - 20):
        shade = bytes(colour((column - 20) / (width - 41)))
        for line in range(height + 6, height + 18):
            at = (line * width + column) * 3
            pixels[at:at + 3] = shade

    def text(words, column, line, size=3):
        for glyph in words:
            bits = FONT[glyph]
            across = len(bits) // 5
            for index, bit in enumerate(bits):
                if bit == "0":
                    continue
                top = line + index // across * size
                left = column + index % across * size
                for dy in range(size):
                    at = ((top + dy) * width + left) * 3
                    pixels[at:at + 3 * size] = b"\xff" * 3 * size
            column += (across + 1) * size

    text(f"{title} 0 mV", 20, height + 22)
    label = f"{highest * 1000:.2f} mV"
    text(label, width - 20 - (len(label) + 1) * 12, height + 22)
    write_png(path, pixels, width, total)
    return highest


def maps(args):
    rails = dict(parse_rail(text) for text in args.rail)
    outlines = read_placements(args.top_def, args.block_lef, args.block) if args.top_def else {}
    os.makedirs(args.out, exist_ok=True)
    for rail, nominal in rails.items():
        rows = read_voltages(os.path.join(args.level, "ir", f"{rail}.voltage.csv"))
        path = os.path.join(args.out, f"{args.name}_{rail}.png")
        highest = draw_map(path, rows, nominal, rail, outlines)
        print(f"{path}: drop from 0 to {highest * 1000:.2f} mV")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("report", help="drop per tile instance against the limit")
    table.add_argument("--top", required=True, help="the top's sign-off folder, holding ir/")
    table.add_argument("--block-out", required=True, help="the tile's sign-off folder, holding ir/")
    table.add_argument("--top-def", required=True)
    table.add_argument("--block-lef", required=True)
    table.add_argument("--limit-pct", type=float, default=2.4)
    table.set_defaults(run=report)

    picture = commands.add_parser("maps", help="a PNG of the drop per rail")
    picture.add_argument("--level", required=True, help="a sign-off folder, holding ir/")
    picture.add_argument("--name", required=True)
    picture.add_argument("--out", required=True)
    picture.add_argument("--top-def", help="draws each tile instance at the drop on its pins")
    picture.add_argument("--block-lef")
    picture.set_defaults(run=maps)

    for command in (table, picture):
        command.add_argument("--block", default="histogram_tile")
        command.add_argument("--rail", action="append", default=[], help="NET=NOMINAL volts, VDD=0.63 and VSS=0 if none")
        command.add_argument("--supply", type=float, default=0.63)

    args = parser.parse_args()
    args.rail = args.rail or ["VDD=0.63", "VSS=0"]
    try:
        return args.run(args)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
