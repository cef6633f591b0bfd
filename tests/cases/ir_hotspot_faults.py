#!/usr/bin/env python3
"""A sign-off run folder (ir/ and power/) with one bad input, for the self-test of scripts/ir_hotspots.py."""

import os
import shutil
import sys

fault, source, dest = sys.argv[1:4]
FILES = ["ir/VDD.voltage.csv", "ir/VSS.voltage.csv", "ir/VDD.current.csv", "ir/VSS.current.csv",
         "power/instances.tsv"]
MALFORMED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_hotspot_malformed.csv")

shutil.rmtree(dest, ignore_errors=True)
for name in FILES:
    os.makedirs(os.path.dirname(os.path.join(dest, name)), exist_ok=True)
    shutil.copyfile(os.path.join(source, name), os.path.join(dest, name))


def lines(name):
    with open(os.path.join(dest, name)) as handle:
        return handle.readlines()


def write(name, text):
    with open(os.path.join(dest, name), "w") as handle:
        handle.write(text)


if fault == "voltage_cut":
    # Cut at a line boundary, so that every line left still parses
    kept = lines("ir/VDD.voltage.csv")
    write("ir/VDD.voltage.csv", "".join(kept[:len(kept) // 2]))
elif fault == "current_cut":
    # Cut in the middle of a line, as a run stopped while writing would leave it
    kept = lines("ir/VDD.current.csv")
    half = kept[len(kept) // 2]
    write("ir/VDD.current.csv", "".join(kept[:len(kept) // 2]) + half[:len(half) // 2])
elif fault == "malformed":
    kept = lines("ir/VSS.voltage.csv")
    with open(MALFORMED) as handle:
        bad = handle.readlines()
    write("ir/VSS.voltage.csv", "".join(kept[:100] + bad + kept[100:]))
elif fault == "empty":
    write("ir/VSS.current.csv", "")
elif fault == "missing":
    os.remove(os.path.join(dest, "power/instances.tsv"))
else:
    sys.exit(f"unknown fault {fault}")
print(f"ir_hotspot_faults {fault}: {dest}")
