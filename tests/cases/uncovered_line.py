#!/usr/bin/env python3
"""Copy of a coverage run's uncovered list with the last RTL line that a patch adds marked unreached."""

import re
import sys

patch_path, uncovered_path, out_path = sys.argv[1:4]
last = None
current = None
line = 0
with open(patch_path) as patch:
    for text in patch:
        header = re.match(r"^\+\+\+ b/(rtl/\S+)", text)
        if header or text.startswith("+++ "):
            current = header.group(1) if header else None
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)", text)
        if hunk:
            line = int(hunk.group(1))
            continue
        if current and text.startswith("+"):
            if text[1:].strip():
                last = (current, line, text[1:].strip())
            line += 1
        elif current and text.startswith(" "):
            line += 1

with open(uncovered_path) as uncovered, open(out_path, "w") as out:
    out.write(uncovered.read())
    file_name, number, source = last
    out.write(f"/copy/{file_name}:{number}\tpatched\tline\t{source}\n")
