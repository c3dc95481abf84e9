"""Layout picture"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cells are coloured by the stage that owns them
GROUPS = [
    ("macro", 0x4060c0),
    ("u_ingress", 0xe07020),
    ("u_middle", 0x20a040),
    ("u_egress", 0xc02080),
    ("u_replication", 0x8040c0),
    ("u_landing", 0x10a0c0),
    ("u_net_port", 0xd0b000),
    ("other", 0x808080),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "lef", "fakeram7_256x256.lef"))
    sizes = lef_sizes(lefs)

    # Read the die and the placed components
    print(f"picture: reading {args.def_file}")
    text = open(args.def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [db.DPoint(float(x) / unit, float(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

    # Build a layout of boxes, one layer a group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(db.LayerInfo(index + 1, 0, name)) for index, (name, _) in enumerate(GROUPS)}
    frame = layout.layer(db.LayerInfo(100, 0, "die"))
    if len(points) == 2:
        points = [points[0], db.DPoint(points[0].x, points[1].y), points[1], db.DPoint(points[1].x, points[0].y)]
    top.shapes(frame).insert(db.DPath(points + [points[0]], 0.8))
    counts = {name: 0 for name, _ in GROUPS}
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / unit, float(y) / unit
        if master.startswith("fakeram"):
            group = "macro"
        else:
            group = next((prefix for prefix, _ in GROUPS[1:-1] if name.startswith(prefix + ".")), "other")
        top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))
        counts[group] += 1
    print("picture: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    # Draw it with solid colours on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    shown = view.cellview(index).layout()
    for name, colour in GROUPS + [("die", 0x000000)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{name}@1"
        node.source_layer_index = shown.find_layer(db.LayerInfo(name))
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width // 2 + 20)
    print(f"picture: wrote {args.png} ({os.path.getsize(args.png)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
