#!/usr/bin/env python3
"""Every hand-off view of the top is present, not empty, and of the layout that sign-off judged."""

import argparse
import hashlib
import json
import os
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "mbist")
LEVELS = ("rasterizer", "histogram_tile")

EXPECTED = (
    ["rasterizer.gds", "netlist/rasterizer.v", "netlist/rasterizer.pg.v", "netlist/histogram_tile.pg.v",
     "views/rasterizer.lef"]
    + [f"views/rasterizer_{corner}.lib" for corner in CORNERS]
    + [f"spef/rasterizer_{corner.upper()}.spef" for corner in CORNERS]
    + [f"sdc/rasterizer_{mode}.sdc" for mode in MODES]
    + [f"activity/{level}.{kind}" for level in LEVELS for kind in ("saif", "tcl")]
    + [f"ir/{level}_{rail}.{kind}" for level in LEVELS for rail in ("VDD", "VSS")
       for kind in ("voltage.csv", "png")]
)

# First bytes that each kind of text view starts with
OPENINGS = {
    ".spef": b"*SPEF",
    ".saif": b"(SAIFILE",
    ".voltage.csv": b"Instance,Terminal,Layer",
}
# Text that each view has to hold somewhere
CONTENTS = {
    ".lib": b'cell ("rasterizer")',
    ".lef": b"MACRO rasterizer",
    ".sdc": b"create_clock -name clk ",
    ".pg.v": b"inout VDD;",
}

SIGNED_OFF_GDS = "build/rasterizer/final.gds"
TILES = 8


def kind_of(path, table):
    matches = [suffix for suffix in table if path.endswith(suffix)]
    return table[max(matches, key=len)] if matches else None


def check_file(root, item):
    path = os.path.join(root, item)
    if not os.path.isfile(path):
        return f"{item} is missing"
    if os.path.getsize(path) == 0:
        return f"{item} is empty"
    opening = kind_of(item, OPENINGS)
    if opening is not None:
        with open(path, "rb") as handle:
            if not handle.read(len(opening)) == opening:
                return f"{item} does not start with {opening.decode()}"
    content = kind_of(item, CONTENTS)
    if content is not None:
        with open(path, "rb") as handle:
            if content not in handle.read():
                return f"{item} does not hold {content.decode()}"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def check_judged(pairs, report):
    try:
        with open(report) as handle:
            judged = json.load(handle).get("inputs", {})
    except (OSError, ValueError) as error:
        return [f"cannot read the sign-off report: {error}"]
    failures = []
    for pair in pairs:
        key, _, path = pair.partition("=")
        if key not in judged:
            failures.append(f"{report} names no hash of {key}")
        elif not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif sha256(path) != judged[key]:
            failures.append(f"{path} is not the {key} that sign-off judged ({report})")
    return failures


def check_gds(root):
    import klayout.db as db
    layout = db.Layout()
    layout.read(os.path.join(root, "rasterizer.gds"))
    top = layout.top_cell()
    failures = []
    if top.name != "rasterizer":
        failures.append(f"rasterizer.gds has top cell {top.name}")
    tiles = [inst for inst in top.each_inst() if inst.cell.name == "histogram_tile"]
    if len(tiles) != TILES:
        failures.append(f"rasterizer.gds holds {len(tiles)} histogram_tile instances, {TILES} expected")
    elif tiles[0].cell.child_cells() == 0:
        failures.append("rasterizer.gds holds histogram_tile without its cells")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--signoff-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--judged", action="append", default=[], metavar="KEY=PATH",
                        help="a file the views come from, with the name under which sign-off hashed it")
    parser.add_argument("--signed-off-gds", default=SIGNED_OFF_GDS,
                        help="the GDS's name in the sign-off report")
    args = parser.parse_args()

    gds = os.path.join(args.handoff, "rasterizer.gds")
    failures = [failure for failure in (check_file(args.handoff, item) for item in EXPECTED) if failure]
    failures += check_judged([f"{args.signed_off_gds}={gds}"] + args.judged, args.signoff_report)
    if not any(failure.startswith(("rasterizer.gds ", gds)) for failure in failures):
        try:
            failures += check_gds(args.handoff)
        except (OSError, RuntimeError, ImportError) as error:
            failures.append(f"rasterizer.gds could not be read: {error}")

    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if failures:
        print(f"handoff: {len(failures)} problems in {args.handoff}")
        sys.exit(1)
    print(f"handoff: {len(EXPECTED)} views in {args.handoff}, made from the files that sign-off judged, "
          f"GDS with {TILES} tile instances")


if __name__ == "__main__":
    main()
