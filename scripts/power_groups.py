#!/usr/bin/env python3
"""Power of a sign-off run's per-instance table (power/instances.tsv), by cell group."""

import argparse
import csv
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")

TILE_GROUPS = (
    ("counter flops", lambda name, cell: SEQUENTIAL.match(cell) and not cell.startswith("ICG") and ".count[" in name),
    ("shadow flops", lambda name, cell: SEQUENTIAL.match(cell) and not cell.startswith("ICG")
        and (".shadow" in name or name.startswith("shadow_slice["))),
    ("counter clock gates", lambda name, cell: cell.startswith("ICG") and "u_count_gate" in name),
    ("shadow clock gates", lambda name, cell: cell.startswith("ICG") and "u_shadow_gate" in name),
    ("pipeline clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: name.startswith("clkbuf_")),
    ("other flops", lambda name, cell: SEQUENTIAL.match(cell) is not None),
    ("other logic", lambda name, cell: True),
)

TOP_GROUPS = (
    ("tiles", lambda name, cell: cell == "histogram_tile"),
    ("SRAM macros", lambda name, cell: cell.startswith("fakeram")),
    ("flops", lambda name, cell: SEQUENTIAL.match(cell) and not cell.startswith("ICG")),
    ("clock tree", lambda name, cell: cell.startswith("ICG") or name.startswith(("clkbuf_", "clock_"))),
    ("SLVT logic", lambda name, cell: cell.endswith("_SL")),
    ("other logic", lambda name, cell: True),
)


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("--level", choices=("histogram_tile", "rasterizer"), required=True)
    arguments = parser.parse_args()

    if not arguments.table.is_file():
        fail(f"{arguments.table} is missing")
    groups = TILE_GROUPS if arguments.level == "histogram_tile" else TOP_GROUPS
    totals = {name: [0, 0.0, 0.0] for name, _ in groups}
    leakage = 0.0
    rows = 0
    with arguments.table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{arguments.table} has columns {reader.fieldnames}, not {sorted(expected)}")
        for row in reader:
            try:
                total = float(row["total_w"])
                leak = float(row["leakage_w"])
            except ValueError:
                fail(f"{arguments.table}: row not understood: {row}")
            rows += 1
            if total == 0.0:
                continue
            leakage += leak
            for name, test in groups:
                if test(row["instance"], row["cell"]):
                    entry = totals[name]
                    entry[0] += 1
                    entry[1] += total - leak
                    entry[2] += leak
                    break
    if rows == 0:
        fail(f"{arguments.table} lists no instance")

    print(f"{'group':24} {'cells':>8} {'dynamic mW':>11} {'leakage mW':>11}")
    for name, _ in groups:
        count, dynamic, leak = totals[name]
        print(f"{name:24} {count:8d} {dynamic * 1e3:11.3f} {leak * 1e3:11.3f}")
    dynamic = sum(entry[1] for entry in totals.values())
    print(f"{'all':24} {sum(entry[0] for entry in totals.values()):8d} {dynamic * 1e3:11.3f} {leakage * 1e3:11.3f}")
    print(f"total {(dynamic + leakage) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
