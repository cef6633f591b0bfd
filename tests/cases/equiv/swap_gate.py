#!/usr/bin/env python3
"""Bad netlist for the equivalence self-test: the first AND2 becomes an OR2."""

import re
import sys

source, bad = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

gate = re.compile(r"^ AND2(x\d+_ASAP7_75t_(?:R|L|SL)) (\S+) ", re.M)
found = gate.search(text)
if not found:
    sys.exit("swap_gate: no AND2 cell in " + source)

swapped = f" OR2{found.group(1)} {found.group(2)} "
text = text[:found.start()] + swapped + text[found.end():]
with open(bad, "w") as netlist:
    netlist.write(text)
print(f"swap_gate: {found.group(2)} AND2{found.group(1)} -> OR2{found.group(1)}")
