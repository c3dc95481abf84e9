"""Picture of the routed layout from its merged GDS"""
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Upper metals of the kit's GDS map (layer, datatype 0), drawn over the macro outlines
METALS = [
    ("M4", 40, 0xd08020),
    ("M5", 50, 0x20a060),
    ("M6", 60, 0x4070d0),
    ("M7", 70, 0xc04080),
    ("M8", 80, 0x909090),
    ("M9", 90, 0x404040),
]

SPARE = re.compile(r"^\s*-\s+spare_(\d+)_\w+\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE_LAYER = (999, 0)
SPARE_MARK_UM = 8.0
USED_LAYER = (998, 0)
USED_MARK_UM = 12.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TIE_NET = re.compile(r"^spare_\d+_(lo|hi)$")


def spare_centres(path):
    """Centre of each spare module in a DEF, in microns"""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = defaultdict(list)
    for line in text.splitlines():
        match = SPARE.match(line)
        if match:
            points[int(match.group(1))].append((int(match.group(2)) / unit, int(match.group(3)) / unit))
    return {index: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for index, cells in points.items()}


def used_spares(path):
    """Spare cells on nets other than their module's ties, with their places in microns"""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for line in text.split("END COMPONENTS")[0].splitlines():
        match = COMPONENT.match(line)
        if match and match.group(1).startswith("spare_"):
            places[match.group(1)] = (int(match.group(2)) / unit, int(match.group(3)) / unit)
    nets = text.split("\nNETS ")[1].split("END NETS")[0]
    used = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or TIE_NET.match(match.group(1)):
            continue
        for name in re.findall(r"\(\s*(spare_\d+_\w+)\s+\w+\s*\)", entry):
            used[name] = places[name]
    return used


def main():
    parser = argparse.ArgumentParser(description="Draw the routed GDS as a PNG")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--spares-def", help="mark the spare modules of this DEF")
    parser.add_argument("--used-def", help="mark the spare cells that this DEF connects to logic")
    args = parser.parse_args()

    print(f"routed_picture: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"routed_picture: FAIL no cell {args.top} in {args.gds}")
        return 1
    shown = []
    for name, number, colour in METALS:
        index = layout.find_layer(db.LayerInfo(number, 0))
        if index is None:
            print(f"routed_picture: FAIL no {name} ({number}/0) in {args.gds}")
            return 1
        shown.append((name, number, colour))

    # Mark the spare modules, and the spare cells in use, with a square each
    marks = []
    if args.spares_def:
        marks.append(("spare modules", args.spares_def, spare_centres(args.spares_def), SPARE_LAYER,
                      SPARE_MARK_UM, 0xff0000))
    if args.used_def:
        marks.append(("spare cells in use", args.used_def, used_spares(args.used_def), USED_LAYER,
                      USED_MARK_UM, 0x0000ff))
    for label, path, points, layer, size, colour in marks:
        if not points:
            print(f"routed_picture: FAIL no {label} in {path}")
            return 1
        shapes = top.shapes(layout.layer(*layer))
        for x, y in points.values():
            shapes.insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        shown.append((label, layer[0], colour))
        print(f"routed_picture: {len(points)} {label} marked")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.cellview(cellview).cell_name = args.top
    for name, number, colour in shown:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if (number, 0) in (SPARE_LAYER, USED_LAYER) else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width // 2 + 10)
    print(f"routed_picture: wrote {args.png} ({os.path.getsize(args.png)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
