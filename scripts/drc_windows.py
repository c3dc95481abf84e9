"""DRC window coverage of the die's edges"""
import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

WINDOW_UM = 10.0
OUTLINE_LAYER = 235

# The window files hold every shape that reaches within this margin of their grid cell.
# The value is read off the release draw (all 292 files), not taken from the sign-off.
MARGIN_UM = 0.6

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Die polygon and pin shapes of a DEF, in microns"""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die_match:
        fail(f"{path} has no DIEAREA")
    die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins_match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not pins_match:
        fail(f"{path} has no PINS section")
    pins = []
    blocks = re.split(r"^\s*-\s+", pins_match.group(2), flags=re.M)[1:]
    if len(blocks) != int(pins_match.group(1)):
        fail(f"{path} lists {pins_match.group(1)} pins and holds {len(blocks)}")
    for block in blocks:
        name = block.split()[0]
        ports = block.split("+ PORT")[1:] if "+ PORT" in block else [block]
        for port in ports:
            if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                fail(f"pin {name}: a POLYGON or VIA shape, which this script does not read")
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not rects:
                fail(f"pin {name}: no placement or no layer shape")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                x0, y0, x1, y1 = map(int, corners)
                points = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = sorted(origin_x + x for x, _ in points)
                ys = sorted(origin_y + y for _, y in points)
                pins.append((name, layer, db.DBox(xs[0] / unit, ys[0] / unit, xs[1] / unit, ys[1] / unit)))
    return die, pins


def outline_edges(die):
    """Each side of the die polygon, named by where it lies"""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx:
            low, high = sorted((ay, by))
            name = "west" if ax == min(xs) else "east" if ax == max(xs) else "notch vertical"
            edges.append((name, "x", ax, low, high))
        else:
            low, high = sorted((ax, bx))
            name = "south" if ay == min(ys) else "north" if ay == max(ys) else "notch horizontal"
            edges.append((name, "y", ay, low, high))
    return edges


def touches(box, edge):
    _, axis, at, low, high = edge
    if axis == "x":
        return box.left <= at <= box.right and box.bottom < high and box.top > low
    return box.bottom <= at <= box.top and box.left < high and box.right > low


# The windows split the die's bounding box evenly, a little under 10 um each, as the release
# files show.
class Grid:
    def __init__(self, die):
        self.x0 = min(x for x, _ in die)
        self.y0 = min(y for _, y in die)
        width = max(x for x, _ in die) - self.x0
        height = max(y for _, y in die) - self.y0
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def box(self, column, row):
        return db.DBox(self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                       self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)

    def span(self, low, high, origin, pitch, count):
        first = max(0, math.floor((low - MARGIN_UM - origin) / pitch - 1e-9))
        last = min(count - 1, math.ceil((high + MARGIN_UM - origin) / pitch + 1e-9) - 1)
        return first, last

    def cell_of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.pitch_x)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.pitch_y)))
        return column, row


def window_cell(path, grid):
    """Grid cell that a window file was cut from, or None with the reason"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    spans = Counter()
    extent = db.DBox()
    shapes = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == OUTLINE_LAYER:
            continue
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            spans[(box.left, box.right, box.bottom, box.top)] += 1
            shapes += 1
    if not shapes:
        return None, "no shape besides the outline", shapes, extent

    # Count, for every grid cell, the shapes that reach it
    reach = Counter()
    for (left, right, bottom, top_edge), count in spans.items():
        extent += db.DBox(left * unit, bottom * unit, right * unit, top_edge * unit)
        first_column, last_column = grid.span(left * unit, right * unit, grid.x0, grid.pitch_x, grid.columns)
        first_row, last_row = grid.span(bottom * unit, top_edge * unit, grid.y0, grid.pitch_y, grid.rows)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                reach[(column, row)] += count
    best = max(reach.values())
    cells = [cell for cell, count in reach.items() if count == best]
    if len(cells) > 1:
        return None, f"{len(cells)} cells reach all {best} shapes", shapes, extent

    # A file with less than half a cell of content cannot be told from its neighbours
    if extent.width() < grid.pitch_x / 2 and extent.height() < grid.pitch_y / 2:
        return None, f"content only {extent.width():.3f} x {extent.height():.3f} um", shapes, extent
    return cells[0], f"{best} of {shapes} shapes reach it", shapes, extent


def read_markers(path):
    markers = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            markers.append((fields[0], *map(float, fields[1:5])))
        except ValueError:
            fail(f"{path} line {number} is not RULE X0 Y0 X1 Y1: {line.strip()}")
    return markers


def read_draw(label, folder, grid):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if not files:
        fail(f"draw {label}: no window*.gds in {folder}")
    print(f"drc_windows: draw {label}: reading {len(files)} window files of the sign-off's drc check in {folder}")
    placed = {}
    unplaced = []
    for index, path in enumerate(files, 1):
        cell, note, shapes, extent = window_cell(path, grid)
        name = os.path.basename(path)
        if cell is None:
            unplaced.append((name, note, extent))
        elif cell in placed:
            unplaced.append((name, f"same cell as {placed[cell]}", extent))
        else:
            placed[cell] = name
        if index % 50 == 0:
            print(f"drc_windows: draw {label}: {index} of {len(files)} read")

    # A draw whose check is still running has its windows but no violations.txt yet
    violations = os.path.join(folder, "violations.txt")
    markers = read_markers(violations) if os.path.exists(violations) else None
    report_path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    figures = {}
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        figures = {key: report["figures"].get(key) for key in ("drc_violations", "drc_stock_markers")}
        figures["notes"] = report["checks"].get("drc", {}).get("notes", [])
    return {"label": label, "grid": grid, "files": len(files), "placed": placed, "unplaced": unplaced,
            "markers": markers, "figures": figures, "report": report_path if figures else None}


def write_rst(path, draws, edge_rows, summary, def_path):
    labels = [draw["label"] for draw in draws]
    with open(path, "w") as out:
        out.write(".. Generated by scripts/drc_windows.py from the window files of the sign-off's drc check\n")
        out.write(f"   ({', '.join(labels)}) and {def_path}. Regenerate it rather than edit it.\n\n")
        out.write(".. list-table:: Edge windows covered by each draw (column, row)\n")
        out.write("   :header-rows: 1\n\n")
        out.write("   * - Edge\n     - Windows\n     - With pins\n")
        for label in labels:
            out.write(f"     - {label}\n")
        out.write("     - Not drawn\n")
        for edge, total, with_pins, per_draw, any_draw in summary:
            out.write(f"   * - {edge}\n     - {total}\n     - {with_pins}\n")
            for label in labels:
                cells = [f"{cell[0]},{cell[1]}" for name, cell, _, _, covered in edge_rows
                         if name == edge and covered[label]]
                out.write(f"     - {len(cells)}{': ' + '; '.join(cells) if cells else ''}\n")
            out.write(f"     - {total - any_draw}\n")

        out.write("\n.. list-table:: Markers in the covered edge windows\n")
        out.write("   :header-rows: 1\n\n")
        out.write("   * - Draw\n     - Windows\n     - Markers\n     - Rules\n")
        for draw in draws:
            cells = {cell for _, cell, _, _, covered in edge_rows if covered[draw["label"]]}
            if draw["markers"] is None:
                out.write(f"   * - {draw['label']}\n     - {len(cells)}\n     - not read\n     - no violations.txt\n")
                continue
            rules = Counter(rule for rule, x0, y0, x1, y1 in draw["markers"]
                            if draw["grid"].cell_of((x0 + x1) / 2, (y0 + y1) / 2) in cells)
            listing = ", ".join(f"{rule} {count}" for rule, count in rules.most_common()) or "none"
            out.write(f"   * - {draw['label']}\n     - {len(cells)}\n     - {sum(rules.values())}\n     - {listing}\n")


def row_n_channels(path, die):
    """Pin channels of row N: the gaps between its macros and from its last macro to the notch, in microns"""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    size = (33.25, 84.0)
    ys = sorted({y for _, y in die})
    xs = sorted({x for x, _ in die})
    middle_y = (ys[0] + ys[-1]) / 2
    notch_x = xs[1] if len(xs) == 3 else xs[-1]
    macros = []
    for x, y in re.findall(r"^\s*- \S+ fakeram7_256x256 \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        x, y = int(x) / unit, int(y) / unit
        if y > middle_y:
            macros.append((x, y))
    if not macros:
        fail(f"{path} has no macro in row N")
    macros.sort()
    channels = []
    for (x0, y0), (x1, _) in zip(macros, macros[1:] + [(notch_x, None)]):
        if x1 - (x0 + size[0]) > 1.0:
            channels.append(db.DBox(x0 + size[0], y0, x1, y0 + size[1]))
    return channels


def main():
    parser = argparse.ArgumentParser(description="Which windows along the die's edges the sign-off's DRC draws covered")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the layout the draws judged")
    parser.add_argument("--draw", action="append", required=True, metavar="LABEL=FOLDER",
                        help="drc folder of a sign-off run (holds window*.gds and violations.txt)")
    parser.add_argument("--rst", help="write the coverage tables here")
    parser.add_argument("--row-n-channels", action="store_true",
                        help="also list the windows over row N's pin channels that each draw covered")
    args = parser.parse_args()

    print(f"drc_windows: reading {args.def_path}")
    die, pins = read_def(args.def_path)
    grid = Grid(die)
    print(f"drc_windows: die {len(die)} corners, grid {grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows "
          f"of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    # Hold every pin shape to the outline
    outline = db.Region(db.DPolygon([db.DPoint(x, y) for x, y in die]).to_itype(0.001))
    edges = outline_edges(die)
    outside = []
    pin_edges = defaultdict(list)
    for name, layer, box in pins:
        shape = db.Region(box.to_itype(0.001))
        if not (shape - outline).is_empty():
            outside.append((name, layer, box))
        named = [edge[0] for edge in edges if touches(box, edge)]
        pin_edges[named[0] if named else None].append((name, layer, box))
    print(f"drc_windows: {len(pins)} pin shapes, {len(outside)} outside the outline")
    for edge, shapes in sorted(pin_edges.items(), key=lambda item: item[0] or ""):
        layers = Counter(layer for _, layer, _ in shapes)
        where = f"on the {edge} edge" if edge else "off the edges"
        print(f"drc_windows: pins {where}: {len(shapes)} shapes ({', '.join(f'{n} on {l}' for l, n in sorted(layers.items()))})")
    for name, layer, box in outside:
        print(f"drc_windows: OUTSIDE pin {name} {layer} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    draws = []
    for item in args.draw:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"--draw {item} is not LABEL=FOLDER")
        draw = read_draw(label, folder, grid)
        print(f"drc_windows: draw {label}: {len(draw['placed'])} windows placed on the grid, {len(draw['unplaced'])} not")
        for name, note, extent in draw["unplaced"]:
            print(f"drc_windows: draw {label}: {name} not placed ({note}); content {extent.left:.3f} {extent.bottom:.3f} "
                  f"{extent.right:.3f} {extent.top:.3f}")
        if draw["markers"] is None:
            print(f"drc_windows: draw {label}: no violations.txt in {folder}, so its markers are not read")
        if draw["figures"]:
            print(f"drc_windows: draw {label}: {draw['report']}: drc_violations {draw['figures']['drc_violations']}, "
                  f"drc_stock_markers {draw['figures']['drc_stock_markers']}")
            for note in draw["figures"]["notes"]:
                print(f"drc_windows: draw {label}: note: {note}")
        else:
            print(f"drc_windows: draw {label}: no report.json beside the drc folder, so no judged marker count")
        draws.append(draw)

    # List the windows along each inner edge and each edge with pins
    # A window on two of these edges is listed once, under the edge whose pins it holds.
    listed = [edge for edge in edges if edge[0].startswith("notch") or edge[0] in pin_edges]
    pin_count = {}
    owner = {}
    for edge in listed:
        for column in range(grid.columns):
            for row in range(grid.rows):
                box = grid.box(column, row)
                if not touches(box, edge):
                    continue
                count = sum(1 for _, _, pin in pin_edges.get(edge[0], []) if box.overlaps(pin))
                pin_count[(edge[0], column, row)] = count
                if (column, row) not in owner or (count and not pin_count[(owner[(column, row)], column, row)]):
                    owner[(column, row)] = edge[0]

    edge_rows = []
    summary = []
    for edge in listed:
        cells = sorted((cell for cell, name in owner.items() if name == edge[0]),
                       key=lambda cell: (pin_count[(edge[0], *cell)] == 0, cell))
        shared = [cell for (name, *cell) in pin_count if name == edge[0] and owner[tuple(cell)] != edge[0]]
        with_pins = sum(1 for cell in cells if pin_count[(edge[0], *cell)])
        print(f"drc_windows: {edge[0]} edge: {len(cells)} windows, {with_pins} with pins"
              + "".join(f"; {c},{r} listed under {owner[(c, r)]}" for c, r in shared))
        per_draw = Counter()
        any_draw = 0
        for cell in cells:
            box = grid.box(*cell)
            covered = {}
            for draw in draws:
                name = draw["placed"].get(cell)
                if name and draw["markers"] is None:
                    covered[draw["label"]] = f"{name}, markers not read"
                    per_draw[draw["label"]] += 1
                elif name:
                    inside = Counter(rule for rule, x0, y0, x1, y1 in draw["markers"]
                                     if grid.cell_of((x0 + x1) / 2, (y0 + y1) / 2) == cell)
                    covered[draw["label"]] = f"{name}, {sum(inside.values())} markers"
                    per_draw[draw["label"]] += 1
                else:
                    covered[draw["label"]] = ""
            any_draw += any(covered.values())
            pins_here = pin_count[(edge[0], *cell)]
            edge_rows.append((edge[0], cell, box, pins_here, covered))
            state = "; ".join(f"{label} {text or 'not drawn'}" for label, text in covered.items())
            print(f"drc_windows: {edge[0]} window {cell[0]},{cell[1]} pins {pins_here}: {state}")
        summary.append((edge[0], len(cells), with_pins, per_draw, any_draw))

    for edge, total, with_pins, per_draw, any_draw in summary:
        counts = ", ".join(f"{label} {per_draw[label]}" for label in (draw["label"] for draw in draws))
        print(f"drc_windows: {edge}: {total} windows ({with_pins} with pins); covered: {counts}; by any draw {any_draw}")
    print(f"drc_windows: {len(owner)} edge windows in all")

    # List the windows over row N's pin channels, each with the draws that covered it
    channel_rows = []
    if args.row_n_channels:
        for index, channel in enumerate(row_n_channels(args.def_path, die), 1):
            (c0, r0), (c1, r1) = grid.cell_of(channel.left + 1e-6, channel.bottom + 1e-6), \
                grid.cell_of(channel.right - 1e-6, channel.top - 1e-6)
            cells = [(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)]
            covered = {draw["label"]: [cell for cell in cells if cell in draw["placed"]] for draw in draws}
            markers = {draw["label"]: sum(1 for rule, x0, y0, x1, y1 in (draw["markers"] or [])
                                          if grid.cell_of((x0 + x1) / 2, (y0 + y1) / 2) in covered[draw["label"]])
                       for draw in draws}
            channel_rows.append((index, channel, cells, covered, markers))
            state = "; ".join(f"{label} {len(found)} ({' '.join(f'{c},{r}' for c, r in found) or 'none'}), "
                              f"{markers[label]} markers" for label, found in covered.items())
            print(f"drc_windows: row N channel {index} x {channel.left:.3f} to {channel.right:.3f} y {channel.bottom:.3f} "
                  f"to {channel.top:.3f}: {len(cells)} windows; {state}")

    if args.rst:
        write_rst(args.rst, draws, edge_rows, summary, args.def_path)
        if channel_rows:
            with open(args.rst, "a") as out:
                out.write("\n.. list-table:: Windows over the pin channels of row N covered by each draw (column, row)\n")
                out.write("   :header-rows: 1\n\n   * - Channel\n     - Windows\n")
                for draw in draws:
                    out.write(f"     - {draw['label']}\n")
                for index, channel, cells, covered, markers in channel_rows:
                    out.write(f"   * - {index}: x {channel.left:.2f} to {channel.right:.2f}\n     - {len(cells)}\n")
                    for draw in draws:
                        found = covered[draw["label"]]
                        listing = "; ".join(f"{c},{r}" for c, r in found)
                        out.write(f"     - {len(found)}{': ' + listing if found else ''}, {markers[draw['label']]} markers\n")
        print(f"drc_windows: wrote {args.rst}")
    unread = [draw["label"] for draw in draws if draw["markers"] is None]
    if outside:
        fail(f"{len(outside)} pin shapes lie outside the outline")
    if unread:
        fail(f"markers not read for draw {', '.join(unread)}")
    print("drc_windows: done")


if __name__ == "__main__":
    main()
