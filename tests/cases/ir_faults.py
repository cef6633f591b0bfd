#!/usr/bin/env python3
"""A top-level ir/ folder with one fault, for the self-test of scripts/ir_per_instance.py."""

import csv
import os
import sys

fault, source, dest = sys.argv[1:4]
os.makedirs(os.path.join(dest, "ir"), exist_ok=True)


NOMINAL = {"VDD": 0.63, "VSS": 0.0}

# The limit that the tile pins and the tile share: 2.4% of 0.63 V
LIMIT = 0.01512


def copy(rail, change=None):
    """The rail's file with every drop scaled so that the worst tile pin sits at half the limit,
    which leaves the planted fault as the only one."""
    with open(os.path.join(source, "ir", f"{rail}.voltage.csv"), newline="") as handle:
        rows = list(csv.reader(handle))
    nominal = NOMINAL[rail]
    pins = [abs(float(row[5]) - nominal) for row in rows[1:] if row[0].startswith("u_tile_")]
    if not pins:
        sys.exit(f"no tile instance in {rail}.voltage.csv of {source}")
    scale = 0.5 * LIMIT / max(max(pins), 1e-6)
    changed = 0
    for row in rows[1:]:
        row[5] = f"{nominal + (float(row[5]) - nominal) * scale:.6f}"
        if change and change(row):
            changed += 1
    with open(os.path.join(dest, "ir", f"{rail}.voltage.csv"), "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    return changed


def hot(row):
    # 16 mV at the pins alone is over the limit
    if row[0] == "u_tile_5":
        row[5] = f"{NOMINAL['VDD'] - 0.016:.6f}"
        return True
    return False


def moved(row):
    # Into the buffer band, well south of the tile's outline
    if row[0] == "u_tile_3":
        row[4] = f"{float(row[4]) - 100:.4f}"
        return True
    return False


if fault == "hot_tile":
    changed = copy("VDD", hot) + copy("VSS")
elif fault == "rail_missing":
    changed = copy("VDD")
elif fault == "node_moved":
    changed = copy("VDD") + copy("VSS", moved)
else:
    sys.exit(f"unknown fault {fault}")
if fault != "rail_missing" and not changed:
    sys.exit(f"{fault}: no node of the tile instance found in {source}")
print(f"ir_faults {fault}: {changed} nodes changed")
