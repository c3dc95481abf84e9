#!/usr/bin/env python3
"""SLVT share of the placed standard cells"""
import argparse
import gzip
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_masters(path):
    """Masters of the placed or fixed components of a DEF, and the count left out as unplaced"""
    masters = []
    unplaced = 0
    with open_text(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    for record in section.group(1).split(";"):
        match = DEF_COMPONENT.search(record)
        if not match:
            if record.strip():
                raise ValueError(f"unparsed component in {path}: {record.strip()[:80]}")
            continue
        _, master, properties = match.groups()
        if re.search(r"\+\s*(PLACED|FIXED|COVER)\b", properties):
            masters.append(master)
        else:
            unplaced += 1
    return masters, unplaced


def netlist_masters(path):
    """Masters of the cell instances of a flat Verilog netlist"""
    masters = []
    with open_text(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in NETLIST_KEYWORDS:
                masters.append(match.group(1))
    return masters, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = args.def_file or args.netlist
    print(f"slvt_share: reading {path}")
    try:
        masters, unplaced = def_masters(path) if args.def_file else netlist_masters(path)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL {error}")
        return 1

    # Sort the cells by Vt, leaving out fill, taps and macros
    flavours = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if PHYSICAL.match(master):
            physical += 1
        elif match:
            flavours[match.group(2)] += 1
        else:
            others[master] += 1
    cells = sum(flavours.values())
    print(f"slvt_share: {cells} standard cells, {physical} fill and tap cells left out, "
          f"{sum(others.values())} other instances left out ({', '.join(sorted(others)) or 'none'})")
    if unplaced:
        print(f"slvt_share: {unplaced} unplaced components left out")
    if cells == 0:
        print("slvt_share: FAIL no standard cells found")
        return 1

    share = 100.0 * flavours["SL"] / cells
    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"slvt_share: {name:<5} {flavours[vt]:>7}  {100.0 * flavours[vt] / cells:6.2f}%")
    if share > args.limit:
        print(f"slvt_share: FAIL SLVT share {share:.2f}% is above the {args.limit:g}% limit")
        return 1
    print(f"slvt_share: PASS SLVT share {share:.2f}% is within the {args.limit:g}% limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
