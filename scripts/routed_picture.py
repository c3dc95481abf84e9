"""Picture of the routed layout from its merged GDS"""
import argparse
import os
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Draw the routed GDS as a PNG")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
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
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width // 2 + 10)
    print(f"routed_picture: wrote {args.png} ({os.path.getsize(args.png)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
