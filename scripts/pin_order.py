#!/usr/bin/env python3
"""Pin order table of the routed block"""
import argparse
import hashlib
import os
import re
import sys

# Order along each edge: west from south to north, horizontal edges from west to east
EDGE_ORDER = [
    ("west", "West edge", "from south to north", 1),
    ("south", "South edge", "from west to east", 0),
    ("notch horizontal", "Notch, horizontal edge", "from the inner corner eastward", 0),
    ("notch vertical", "Notch, vertical edge", "from south to north", 1),
    ("north", "North edge", "from west to east", 0),
    ("east", "East edge", "from south to north", 1),
]
ORIENTATION = {"west": "vertical", "east": "vertical", "notch vertical": "vertical",
               "south": "horizontal", "north": "horizontal", "notch horizontal": "horizontal"}


def read_def(path):
    """Outline, pins and supply straps of a DEF, in DEF units"""
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and unit and die and pins):
        raise SystemExit(f"pin_order: {path} lacks DESIGN, UNITS, DIEAREA or PINS")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    signals, supplies = [], {}
    statements = [item.strip() for item in pins.group(2).split(";") if item.strip()]
    if len(statements) != int(pins.group(1)):
        raise SystemExit(f"pin_order: {path} declares {pins.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        name = statement.split()[1]
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not placed or not shapes:
            raise SystemExit(f"pin_order: pin {name} has no placement or shape")
        if placed.group(3) != "N":
            raise SystemExit(f"pin_order: pin {name} is placed {placed.group(3)}, which this script does not turn")
        x, y = int(placed.group(1)), int(placed.group(2))
        rects = [(layer, (x + int(a), y + int(b), x + int(c), y + int(d))) for layer, a, b, c, d in shapes]
        if "+ SPECIAL" in statement:
            supplies[name] = rects
        elif len(rects) == 1:
            signals.append((name, rects[0][0], rects[0][1]))
        else:
            raise SystemExit(f"pin_order: signal pin {name} has {len(rects)} shapes")
    return design.group(1), int(unit.group(1)), corners, signals, supplies


def edges_of(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    edges = []
    for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
        if xa == xb:
            name = "west" if xa == min(xs) else "east" if xa == max(xs) else "notch vertical"
            edges.append((name, xa, min(ya, yb), max(ya, yb)))
        else:
            name = "south" if ya == min(ys) else "north" if ya == max(ys) else "notch horizontal"
            edges.append((name, ya, min(xa, xb), max(xa, xb)))
    return edges


def nearest_edge(rect, edges):
    """Edge beside a pin shape, and the gap between them"""
    x0, y0, x1, y1 = rect
    best = None
    for name, at, low, high in edges:
        if ORIENTATION[name] == "vertical":
            if not (low <= y0 and y1 <= high):
                continue
            gap = max(0, min(abs(at - x0), abs(at - x1)) if not x0 <= at <= x1 else 0)
        else:
            if not (low <= x0 and x1 <= high):
                continue
            gap = max(0, min(abs(at - y0), abs(at - y1)) if not y0 <= at <= y1 else 0)
        if best is None or gap < best[1]:
            best = (name, gap)
    return best


def table(rows, headers):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="design that the DEF must hold")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", required=True, help="document title")
    parser.add_argument("--command", required=True, help="make call that writes the table again")
    parser.add_argument("--run", help="run that made the DEF, named in the table's source line")
    parser.add_argument("--same-order-as", help="another level's table, whose edges, order and layers the DEF must keep")
    args = parser.parse_args()

    design, unit, corners, signals, supplies = read_def(args.def_file)
    if design != args.top:
        raise SystemExit(f"pin_order: {args.def_file} holds design {design}, not {args.top}")
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    edges = edges_of(corners)
    placed = {}
    for name, layer, rect in signals:
        found = nearest_edge(rect, edges)
        if found is None:
            raise SystemExit(f"pin_order: pin {name} lies beside no edge")
        placed.setdefault(found[0], []).append((name, layer, rect, found[1]))

    source = os.path.relpath(args.def_file) if not os.path.relpath(args.def_file).startswith("..") else args.def_file
    run = f", the routed layout of run {args.run}" if args.run else ""
    lines = ["=" * len(args.title), args.title, "=" * len(args.title), "",
             f"Generated by ``scripts/pin_order.py`` from ``{source}`` (sha256 {digest[:16]}){run}.",
             f"Run ``{args.command}`` to write it again rather than editing it.", "",
             f"The routed block has {len(signals)} signal pins. Each is listed under the edge it lies on, with its",
             "layer, the centre of its pin shape and its place in order along the edge. Positions are in",
             "micrometres from the southwest corner of the block's outline.", ""]
    for key, title, direction, axis in EDGE_ORDER:
        pins = placed.get(key)
        if not pins:
            continue
        pins.sort(key=lambda pin: (pin[2][axis] + pin[2][axis + 2], pin[0]))
        layers = sorted({pin[1] for pin in pins})
        gaps = sorted({pin[3] for pin in pins})
        lines += [title, "=" * len(title), ""]
        text = f"The {len(pins)} pins on this edge are on {' and '.join(layers)} and are numbered {direction}."
        if gaps == [0]:
            text += " Every pin shape touches the edge."
        else:
            touching = sum(1 for pin in pins if pin[3] == 0)
            inside = ", ".join(f"{gap * 1000 // unit} nm" for gap in gaps if gap)
            if touching:
                text += f" {len(pins) - touching} pin shapes stand inside the edge ({inside}), and {touching} touch it."
            else:
                text += f" No pin shape touches the edge. They stand {inside} inside it."
        lines += [text, ""]
        rows = []
        for order, (name, layer, rect, _) in enumerate(pins, 1):
            rows.append([str(order), f"``{name}``", layer,
                         f"{(rect[0] + rect[2]) / 2 / unit:.3f}", f"{(rect[1] + rect[3]) / 2 / unit:.3f}"])
        lines += table(rows, ["Order", "Port", "Layer", "x (um)", "y (um)"]) + [""]

    if supplies:
        lines += ["Supply pins", "===========", ""]
        rows = []
        for name, rects in sorted(supplies.items()):
            layers = sorted({layer for layer, _ in rects})
            widths = sorted({min(r[2] - r[0], r[3] - r[1]) for _, r in rects})
            rows.append([f"``{name}``", " ".join(layers), str(len(rects)),
                         " ".join(f"{width / unit:.3f}" for width in widths)])
        lines += ["Each supply pin is a set of straps over the core.", ""]
        lines += table(rows, ["Net", "Layer", "Straps", "Width (um)"]) + [""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    counts = ", ".join(f"{key} {len(pins)}" for key, pins in placed.items())
    print(f"pin_order: wrote {args.out} from {args.def_file}: {len(signals)} pins ({counts}), {len(supplies)} supply pins")
    if args.same_order_as:
        return compare_order(args.out, args.same_order_as)
    return 0


def order_of(path):
    """Edge, order, port and layer of each row of a pin order table"""
    edge = None
    rows = []
    titles = {title for _, title, _, _ in EDGE_ORDER}
    previous = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line and set(line) == {"="} and previous in titles:
            edge = previous
        match = re.match(r"^(\d+)\s+``(\S+)``\s+(\S+)\s+\S+\s+\S+$", line)
        if match and edge:
            rows.append((edge, int(match.group(1)), match.group(2), match.group(3)))
        previous = line
    return rows


def compare_order(path, reference):
    """Fail unless the table just written keeps the reference's edges, order and layers"""
    ours, theirs = order_of(path), order_of(reference)
    if not theirs:
        print(f"pin_order: FAIL {reference} holds no pin rows")
        return 1
    differ = [(a, b) for a, b in zip(ours, theirs) if a != b]
    if len(ours) != len(theirs) or differ:
        first = differ[0] if differ else (len(ours), len(theirs))
        print(f"pin_order: FAIL {path} does not keep the pin order of {reference}: {len(ours)} and {len(theirs)} pins, "
              f"{len(differ)} rows differ, first {first}")
        return 1
    print(f"pin_order: PASS {path} keeps the edges, order and layers of {reference} for all {len(ours)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
