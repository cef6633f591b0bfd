#!/usr/bin/env python3
"""Hold cells of a top layout by the endpoint that each serves, at the fast corner.

Reads the files that scripts/hold_cells.tcl writes beside PREFIX: PREFIX.cells (each
hold cell and the endpoints in its fan-out), PREFIX.clocks (every clock pin with its
arrivals and tap) and PREFIX.paths (the worst hold path to each of those endpoints).
A cell serves the endpoint whose worst path runs through it, the worst of them; where
none does, the nearest endpoint in its fan-out. Slack without the cells is the slack
less the delay of the hold cells on that path (their input wires included).
"""
import argparse
import collections
import re
import statistics
import sys


def fail(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"{path} is missing")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} has no header {columns}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: cannot read {line!r}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} is empty")
    return rows


PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(path):
    """Each path as a dict: start, start_kind, end (pin), launch, capture, slack, cells."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        fail(f"{path} is missing")
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        fail(f"{path} holds no path")
    paths = {}
    for block in blocks:
        lines = block.splitlines()
        head = " ".join(line.strip() for line in lines[:4])
        match = re.match(r"Startpoint: (\S+) \(([^)]*)\)", head)
        if not match:
            fail(f"{path}: cannot read the start of {lines[0]!r}")
        start, start_kind = match.group(1), match.group(2)
        section = "arrival"
        launch = capture = slack = None
        end = None
        cells = {}
        first_pin = True
        for line in lines:
            if "data arrival time" in line:
                section = "required"
                continue
            if "data required time" in line and section == "required":
                section = "done"
            pin = PIN_LINE.match(line)
            timed = TIME_LINE.match(line)
            slack_match = SLACK_LINE.match(line)
            if slack_match:
                slack = float(slack_match.group(1))
            elif section == "arrival" and pin:
                delay, time, name, cell = float(pin.group(1)), float(pin.group(2)), pin.group(3), pin.group(4)
                if first_pin and launch is None:
                    launch = time
                first_pin = False
                end = name
                instance = name.rsplit("/", 1)[0]
                if re.fullmatch(r"hold\d+", instance):
                    cells[instance] = delay
            elif timed and "clock network delay" in timed.group(3):
                if section == "arrival" and launch is None:
                    launch = float(timed.group(2))
                elif section == "required" and capture is None:
                    capture = float(timed.group(2))
        if end is None or slack is None:
            fail(f"{path}: path from {start} has no endpoint or slack")
        paths[end] = dict(start=start, start_kind=start_kind, end=end, launch=launch,
                          capture=capture, slack=slack, cells=cells)
    return paths


def read_chains(path):
    """Flop instance -> chain number, from the scan listing."""
    chains = {}
    chain = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                if line.startswith("chain "):
                    chain = int(line.split()[1])
                elif line.strip() and chain is not None:
                    chains[plain(line.strip())] = chain
    except OSError:
        fail(f"{path} is missing")
    if not chains:
        fail(f"{path} lists no flops")
    return chains


PORT_GROUPS = [("hist_tready", r"hist_tready$"), ("acq_*", r"acq_"), ("jtag_*", r"jtag_"),
               ("scan_in*", r"scan_in"), ("scan_en, test_mode", r"scan_en|test_mode")]


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return name


def classify(endpoint, path, clocks, chains):
    """Class, mode and the two taps of a cell's endpoint."""
    instance, _, pin = endpoint.rpartition("/")
    end_clock = clocks.get(instance)
    if not instance:
        return f"output port {endpoint.split('[')[0]}", "func", "-", "-"
    start = path["start"] if path else "-"
    start_instance = start.rpartition("/")[0] or start
    start_clock = clocks.get(start_instance) or clocks.get(start)
    launch_tap = start_clock["tap"] if start_clock else "-"
    capture_tap = end_clock["tap"] if end_clock else "-"
    if path and "input port" in path["start_kind"]:
        mode = "shift" if start.startswith("scan_in") else "func"
        if end_clock and end_clock["master"] == "histogram_tile":
            return f"input port {port_group(start)} to tile pins", mode, "port", capture_tap
        return f"input port {port_group(start)}", mode, "port", capture_tap
    mode = "mbist" if start_instance.startswith("u_mbist.") else "func"
    if end_clock is None:
        return "other", mode, launch_tap, capture_tap
    master = end_clock["master"]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if master.startswith("fakeram7"):
        return f"SRAM {bus}", mode, launch_tap, capture_tap
    if master == "histogram_tile":
        return f"tile pins {bus}", mode, launch_tap, capture_tap
    if master.startswith("ICG"):
        return "clock gate enable", mode, launch_tap, capture_tap
    start_master = start_clock["master"] if start_clock else ""
    source = ""
    if start_master == "histogram_tile":
        source = " from tile outputs"
    elif start_master.startswith("fakeram7"):
        source = " from SRAM outputs"
    if pin == "SI":
        chain = chains.get(instance)
        hop = "one tap" if launch_tap == capture_tap else "between taps"
        return f"scan input, chain {chain}, {hop}{source}", "shift", launch_tap, capture_tap
    hop = "one tap" if launch_tap == capture_tap else "between taps"
    return f"register data, {hop}{source}", mode, launch_tap, capture_tap


def summary_line(label, items, width):
    slack = [item["slack"] for item in items]
    bare = [item["bare"] for item in items]
    launch = [item["launch"] for item in items if item["launch"] is not None]
    capture = [item["capture"] for item in items if item["capture"] is not None]
    modes = ",".join(sorted({item["mode"] for item in items}))
    endpoints = len({item["endpoint"] for item in items})
    mean = lambda values: f"{statistics.mean(values):.1f}" if values else "-"
    return (f"{label:<{width}}{len(items):>6}{endpoints:>6}  {modes:<12}{min(slack):>8.1f}{min(bare):>9.1f}"
            f"{statistics.median(bare):>8.1f}{mean(launch):>8}{mean(capture):>8}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="files of scripts/hold_cells.tcl: PREFIX.cells, .clocks, .paths")
    parser.add_argument("--chains", required=True, help="scan listing of the layout")
    parser.add_argument("--taps", type=int, default=12, help="tap pairs to list")
    arguments = parser.parse_args()

    cells = read_tsv(arguments.prefix + ".cells", ["cell", "master", "endpoints"])
    clocks = {plain(row["instance"]): row for row in
              read_tsv(arguments.prefix + ".clocks", ["instance", "master", "pin", "arrival_max_ps",
                                                     "arrival_min_ps", "tap"])}
    paths = read_paths(arguments.prefix + ".paths")
    chains = read_chains(arguments.chains)

    items = []
    for row in cells:
        endpoints = [plain(name) for name in row["endpoints"].split()]
        if not endpoints:
            fail(f"hold cell {row['cell']} reaches no endpoint")
        missing = [name for name in endpoints if name not in paths]
        if missing:
            fail(f"no hold path to {missing[0]} (served by {row['cell']})")
        through = [name for name in endpoints if row["cell"] in paths[name]["cells"]]
        endpoint = min(through, key=lambda name: paths[name]["slack"]) if through else endpoints[0]
        path = paths[endpoint]
        kind, mode, launch_tap, capture_tap = classify(endpoint, path, clocks, chains)
        items.append(dict(cell=row["cell"], master=row["master"], endpoint=endpoint, kind=kind, mode=mode,
                          slack=path["slack"], bare=path["slack"] - sum(path["cells"].values()),
                          launch=path["launch"], capture=path["capture"], launch_tap=launch_tap,
                          capture_tap=capture_tap, on_path=bool(through)))

    # Scan chains are summed over chains in the main table and listed below it
    def main_kind(kind):
        return re.sub(r", chain \d+", "", kind)

    width = 52
    header = (f"{'class':<{width}}{'cells':>6}{'ends':>6}  {'mode':<12}{'hold':>8}{'w/o min':>9}"
              f"{'w/o med':>8}{'launch':>8}{'capture':>8}")
    print(f"hold cells: {len(items)} ({sum(1 for item in items if not item['on_path'])} off their endpoint's"
          " worst path, counted at the nearest endpoint)")
    print("hold: worst slack with the cells, ps at FF; w/o: less the cells' delay (worst, median);"
          " launch, capture: mean clock arrival of the worst paths, ps at FF\n")
    print(header)
    groups = collections.defaultdict(list)
    for item in items:
        groups[main_kind(item["kind"])].append(item)
    for kind, members in sorted(groups.items(), key=lambda pair: -len(pair[1])):
        print(summary_line(kind, members, width))

    print("\nby chain (scan inputs):")
    chains_seen = collections.defaultdict(list)
    for item in items:
        match = re.search(r"chain (\S+),", item["kind"])
        if match:
            chains_seen[match.group(1)].append(item)
    for chain, members in sorted(chains_seen.items(), key=lambda pair: -len(pair[1])):
        hops = sum(1 for item in members if item["launch_tap"] != item["capture_tap"])
        print(summary_line(f"chain {chain} ({hops} cells on hops between taps)", members, width))

    print(f"\ntap pairs with the most cells (launch tap -> capture tap):")
    pairs = collections.defaultdict(list)
    for item in items:
        pairs[(item["launch_tap"], item["capture_tap"], main_kind(item["kind"]).split(",")[0])].append(item)
    for (launch, capture, kind), members in sorted(pairs.items(), key=lambda pair: -len(pair[1]))[:arguments.taps]:
        print(summary_line(f"{kind}: {launch} -> {capture}", members, 0))

    with open(arguments.prefix + "_cells.tsv", "w") as handle:
        columns = ["cell", "master", "endpoint", "kind", "mode", "slack", "bare", "launch", "capture",
                   "launch_tap", "capture_tap", "on_path"]
        handle.write("\t".join(columns) + "\n")
        for item in items:
            handle.write("\t".join(str(item[column]) for column in columns) + "\n")


if __name__ == "__main__":
    main()
