#!/usr/bin/env python3
"""A level with two logic cells in five turned SLVT, for the self-test of scripts/check_vt.tcl."""

import re
import sys

source, output = sys.argv[1:3]
count = 0
turned = 0


def flavour(match):
    global count, turned
    count += 1
    if count % 5 < 2:
        turned += 1
        return match.group(1) + "_ASAP7_75t_SL"
    return match.group(0)


with open(source) as handle:
    text = handle.read()
text = re.sub(r"^(\s+- \S+ (?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_R\b", flavour, text, flags=re.M)
with open(output, "w") as handle:
    handle.write(text)
print(f"slvt_heavy: {turned} of {count} RVT logic cells turned SLVT")
