#!/usr/bin/env python3
"""Compare the flow's endpoint slack with sign-off's (reports of flow/slack_spread.tcl)."""

import argparse
import pathlib
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group .+$|^Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$")
SIGNOFF_SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def fail(message):
    print(f"FAIL slack_spread: {message}")
    sys.exit(1)


def read_endpoints(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or HEADER.match(line.strip()):
            continue
        match = ENDPOINT.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line!r}")
        name, slack = match.group(1), float(match.group(5))
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def signoff_worst(path):
    if not path.is_file():
        fail(f"{path} is missing")
    values = [float(match.group(1)) * 1000 for match in map(SIGNOFF_SLACK.match, path.read_text().splitlines()) if match]
    if not values:
        fail(f"{path} gives no slack")
    return min(values)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    print("mode  check  parasitics  endpoints  worst_flow  worst_signoff_same_endpoints  "
          "signoff_minus_flow: median  5th_percentile  worst  best")
    for mode in arguments.modes.split():
        for check, corner, report in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
            reference = read_endpoints(arguments.reports / f"signoff.{mode}.{check}.rpt")
            for parasitics in ("flow",):
                own = read_endpoints(arguments.reports / f"{parasitics}.{mode}.{check}.rpt")
                common = sorted(set(own) & set(reference))
                if len(common) < 0.99 * max(len(own), len(reference)):
                    fail(f"{mode} {check}: {parasitics} and signoff share only {len(common)} of "
                         f"{len(own)} and {len(reference)} endpoints")
                differences = [reference[name] - own[name] for name in common]
                print(f"{mode}  {check}  {parasitics}  {len(common)}  {min(own.values()):.1f}  "
                      f"{min(reference.values()):.1f}  {statistics.median(differences):.1f}  "
                      f"{percentile(differences, 0.05):.1f}  {min(differences):.1f}  {max(differences):.1f}")
            worst = signoff_worst(arguments.signoff / "timing" / mode / corner / report)
            print(f"{mode}  {check}  signoff_report  -  -  {worst:.1f}")
    print("PASS slack_spread: every report read")


if __name__ == "__main__":
    main()
