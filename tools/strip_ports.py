#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def strip(text, ports):
    # Find the top module header
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError("no module header found")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("ports not in the header: " + " ".join(missing))

    # Drop the ports from the header
    kept = [name for name in names if name not in ports]
    text = (text[:header.start(2)] + ", ".join(kept) + text[header.end(2):])

    # Declare them as wires
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise ValueError("no output declaration for " + port)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = strip(text, args.ports)
    except ValueError as error:
        print(f"strip_ports: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"strip_ports: {args.output} without {' '.join(args.ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
