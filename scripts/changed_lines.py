#!/usr/bin/env python3
"""Lines that a patch adds to the RTL and that sign-off's coverage run left unreached."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL changed lines: {message}")
    sys.exit(1)


def added_lines(patch_path, prefix):
    """File name and line number of every RTL line that the patch adds."""
    added = set()
    current = None
    line = 0
    with open(patch_path) as patch:
        for text in patch:
            header = re.match(r"^\+\+\+ b/(\S+)", text)
            if header:
                current = header.group(1) if header.group(1).startswith(prefix) else None
                continue
            hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
            if hunk:
                line = int(hunk.group(1))
                continue
            if current is None or text.startswith("---"):
                continue
            if text.startswith("+"):
                if text[1:].strip():
                    added.add((current, line))
                line += 1
            elif text.startswith(" "):
                line += 1
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--uncovered", required=True, help="coverage/uncovered.txt of a sign-off run")
    parser.add_argument("--prefix", default="rtl/", help="patched files that count")
    arguments = parser.parse_args()

    for path in (arguments.patch, arguments.uncovered):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    added = added_lines(arguments.patch, arguments.prefix)
    if not added:
        fail(f"{arguments.patch} adds no line under {arguments.prefix}")

    # uncovered.txt: path:line, module, kind, source text, tab-separated
    missed = []
    with open(arguments.uncovered) as uncovered:
        for number, text in enumerate(uncovered, 1):
            if not text.strip():
                continue
            place = re.match(r"^(\S+):(\d+)\t", text)
            if not place:
                fail(f"{arguments.uncovered}:{number}: cannot read '{text.rstrip()}'")
            path, line = place.group(1), int(place.group(2))
            for file_name, added_line in added:
                if path.endswith("/" + file_name) and line == added_line:
                    missed.append(text.rstrip())

    files = sorted({file_name for file_name, _ in added})
    print(f"INFO {len(added)} added lines in {', '.join(files)}")
    for text in missed:
        print(f"FAIL not reached: {text}")
    if missed:
        print(f"changed lines: checks failed ({len(missed)} not reached)")
        sys.exit(1)
    print("PASS changed lines: every added line reached")
    print("changed lines: checks passed")


if __name__ == "__main__":
    main()
