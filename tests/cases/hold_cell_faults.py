#!/usr/bin/env python3
"""Files of scripts/hold_cells.tcl with one bad input, for the self-test of scripts/hold_cells.py."""

import os
import shutil
import sys

fault, source, dest = sys.argv[1:4]
os.makedirs(os.path.dirname(dest), exist_ok=True)
for suffix in (".cells", ".clocks", ".paths"):
    shutil.copyfile(source + suffix, dest + suffix)


def lines(suffix):
    with open(dest + suffix) as handle:
        return handle.readlines()


def write(suffix, text):
    with open(dest + suffix, "w") as handle:
        handle.write(text)


if fault == "paths_cut":
    # The path report cut between two paths, so that every path left still
    # parses but half of the endpoints have none
    kept = lines(".paths")
    cut = next(number for number in range(len(kept) // 2, len(kept)) if kept[number].startswith("Startpoint:"))
    write(".paths", "".join(kept[:cut]))
elif fault == "path_cut":
    # Cut inside a path, as a session stopped while writing would leave it:
    # ten lines into the first path that starts in the second half, before its
    # slack line. Halving the file alone fell between two paths on one layout.
    kept = lines(".paths")
    start = next(number for number in range(len(kept) // 2, len(kept)) if kept[number].startswith("Startpoint:"))
    if not any("slack (" in line for line in kept[start:start + 10]):
        write(".paths", "".join(kept[:start + 10]))
    else:
        sys.exit("path_cut: a path shorter than ten lines")
elif fault == "no_slack":
    # A path whose slack line is gone
    kept = lines(".paths")
    first = next(number for number, line in enumerate(kept) if "slack (" in line)
    write(".paths", "".join(kept[:first] + kept[first + 1:]))
elif fault == "cells_malformed":
    kept = lines(".cells")
    write(".cells", "".join(kept[:2]) + "hold_bad\tHB1xp67_ASAP7_75t_R\n" + "".join(kept[2:]))
elif fault == "no_endpoint":
    kept = lines(".cells")
    name, master = kept[1].split("\t")[:2]
    write(".cells", kept[0] + f"{name}\t{master}\t\n" + "".join(kept[2:]))
elif fault == "cells_empty":
    write(".cells", lines(".cells")[0])
elif fault == "clocks_missing":
    os.remove(dest + ".clocks")
else:
    sys.exit(f"unknown fault {fault}")
