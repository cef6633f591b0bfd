#!/usr/bin/env python3
"""Slack at the SRAM pins of a sign-off run, at SS (setup) and FF (hold)."""
import argparse
import csv
import os
import re
import statistics
import subprocess
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def session(out, corner, work):
    report = os.path.join(work, f"sram_{corner}.tsv")
    log = os.path.join(work, f"sram_{corner}.log")
    environment = dict(os.environ, SRAM_OUT=out, SRAM_CORNER=corner, SRAM_REPORT=report)
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                                "scripts/sram_paths.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                               env=environment)
    if code or not os.path.exists(report):
        fail(f"{corner} session: see {log}")
    rows = {}
    with open(report) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                row["setup_ps"] = float(row["setup_ps"])
                row["hold_ps"] = float(row["hold_ps"])
                if row["kind"] == "in":
                    row["buffers"] = int(row["buffers"])
                    row["buffer_ps"] = float(row["buffer_ps"])
            except (KeyError, ValueError):
                fail(f"{report}: cannot read {row}")
            rows[(row["instance"], row["pin"])] = row
    if not rows:
        fail(f"{report} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off out folder")
    parser.add_argument("work", help="folder for the sessions' files")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    slow = session(arguments.out, "SS", arguments.work)
    fast = session(arguments.out, "FF", arguments.work)
    if slow.keys() != fast.keys():
        fail("the SS and FF sessions list different pins")

    # Setup at SS and hold at FF, and both without the buffers in front
    groups = {}
    for key, row in slow.items():
        bus = re.sub(r"\[\d+\]$", "", key[1])
        groups.setdefault((row["kind"], bus), []).append((row, fast[key]))
    print(f"{'pins':<12}{'count':>6}{'setup SS':>10}{'hold FF':>9}{'buffers':>9}"
          f"{'setup w/o':>11}{'hold w/o':>10}{'median':>8}")
    for (kind, bus), pairs in sorted(groups.items()):
        setup = min(row["setup_ps"] for row, _ in pairs)
        hold = min(other["hold_ps"] for _, other in pairs)
        if kind == "in":
            buffers = sum(row["buffers"] for row, _ in pairs)
            bare_setup = min(row["setup_ps"] + row["buffer_ps"] for row, _ in pairs)
            bare_hold = [other["hold_ps"] - other["buffer_ps"] for _, other in pairs]
            print(f"{bus:<12}{len(pairs):>6}{setup:>10.1f}{hold:>9.1f}{buffers:>9}"
                  f"{bare_setup:>11.1f}{min(bare_hold):>10.1f}{statistics.median(bare_hold):>8.1f}")
        else:
            print(f"{bus:<12}{len(pairs):>6}{setup:>10.1f}{hold:>9.1f}")


if __name__ == "__main__":
    main()
