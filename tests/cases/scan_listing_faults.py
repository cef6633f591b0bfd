#!/usr/bin/env python3
"""Chain listings with one scan fault each, for the self-test of scripts/check_floorplan.tcl."""

import re
import sys


def read(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"head": fields[:4], "flops": []})
            elif line.startswith("  "):
                chains[-1]["flops"].append(line.strip())
    return chains


def write(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain, scan input, scan output, length, inversions; then the flops from input to output\n")
        for chain in chains:
            length = len(chain["flops"])
            handle.write(" ".join(chain["head"] + [str(length), str(length)]) + "\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")


def main():
    fault, listing, output = sys.argv[1:4]
    chains = read(listing)

    if fault == "unbalanced":
        # A fifth of chain 0 moves to the end of chain 1
        moved = len(chains[0]["flops"]) // 5
        chains[1]["flops"] += chains[0]["flops"][-moved:]
        chains[0]["flops"] = chains[0]["flops"][:-moved]
    elif fault == "renamed_flop":
        chains[0]["flops"][0] = "no_such_flop"
    elif fault == "tile_flops_dropped":
        # A hundred flops of one tile instance go missing from the top's chains
        dropped = 0
        for chain in chains:
            kept = []
            for flop in chain["flops"]:
                if flop.startswith("u_tile_3/") and dropped < 100:
                    dropped += 1
                else:
                    kept.append(flop)
            chain["flops"] = kept
    elif fault == "dropped_chain":
        chains.pop()
    elif fault == "synchronizer_end":
        # The first stage of a pointer synchronizer, from the placed design, ends the last chain
        with open(sys.argv[4]) as handle:
            found = re.search(r"^\s+- (\S*gray_sync/meta\S*) ", handle.read(), re.M)
        if not found:
            sys.exit("no synchronizer stage in the placed design")
        chains[-1]["flops"].append(found.group(1).replace("\\", ""))
    else:
        sys.exit(f"unknown fault {fault}")

    write(output, chains)


if __name__ == "__main__":
    main()
