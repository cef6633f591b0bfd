#!/usr/bin/env python3
"""Copy of a placed netlist for the equivalence check."""

import argparse
import re
import sys


def module_span(text, top):
    start = re.search(r"^module \\?%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"compare_copy: no module {top}")
    end = text.index("\nendmodule", start.start())
    return start.start(), end


def drop_output(body, port):
    # The port leaves the header and its declaration becomes a wire, so that
    # the chain's last net stays declared
    header_end = body.index(");")
    names = [name.strip() for name in body[:header_end].split("(", 1)[1].split(",")]
    if port not in names:
        sys.exit(f"compare_copy: {port} is not a port")
    names.remove(port)
    header = body[:body.index("(") + 1] + ",\n    ".join(names)
    body = header + body[header_end:]

    body, count = re.subn(r"^ output (\[\d+:\d+\] )?%s;$" % re.escape(port),
                          r" wire \g<1>%s;" % port, body, flags=re.M)
    if count != 1:
        sys.exit(f"compare_copy: {count} declarations of output {port}")
    return body


def tie_low(body, master, pin):
    instance = re.compile(r"^ %s (\S+) \((.*?)\);$" % re.escape(master), re.M | re.S)
    connection = re.compile(r"\.%s\((\{[^}]*\}|[^(){}]*)\)" % re.escape(pin))
    tied = []

    def tie(match):
        found = connection.search(match.group(2))
        if not found:
            sys.exit(f"compare_copy: {match.group(1)} has no connection on {pin}")
        nets = found.group(1)
        width = nets.count(",") + 1 if nets.startswith("{") else 1
        tied.append(match.group(1))
        pins = match.group(2)
        pins = pins[:found.start()] + f".{pin}({width}'b{'0' * width})" + pins[found.end():]
        return f" {master} {match.group(1)} ({pins});"

    body = instance.sub(tie, body)
    if not tied:
        sys.exit(f"compare_copy: no instance of {master}")
    print(f"compare_copy: {pin} tied low on {len(tied)} instances of {master}")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-low", action="append", default=[], metavar="MASTER/PIN")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = module_span(text, args.top)
    body = text[start:end]

    for port in args.drop_output:
        body = drop_output(body, port)
        print(f"compare_copy: output {port} removed from {args.top}")
    for item in args.tie_low:
        master, pin = item.split("/")
        body = tie_low(body, master, pin)

    with open(args.copy, "w") as copy:
        copy.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
