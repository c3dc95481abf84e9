#!/usr/bin/env python3
"""Layer-by-layer XOR of two merged layouts"""
import argparse
import os
import sys
import time
from collections import Counter

import klayout.db as db

# Mask layers of ASAP7 by GDS layer number, from the kit's design rule manual, section 2
# "Layer Information": front-end-of-line and middle-of-line layers (tables 2.1.1 and 2.2.1)
# are base layers, back-end-of-line layers (table 2.3.1) metal and via layers, and the marker
# layers of table 2.4.1 make no mask.
LAYERS = {
    1: ("WELL", "base"), 2: ("FIN", "base"), 7: ("GATE", "base"), 10: ("GCUT", "base"),
    11: ("ACTIVE", "base"), 12: ("NSELECT", "base"), 13: ("PSELECT", "base"), 88: ("SDT", "base"),
    97: ("SLVT", "base"), 98: ("LVT", "base"), 110: ("SRAMVT", "base"),
    16: ("LIG", "base"), 17: ("LISD", "base"), 18: ("V0", "base"),
    19: ("M1", "metal"), 21: ("V1", "metal"), 20: ("M2", "metal"), 25: ("V2", "metal"),
    30: ("M3", "metal"), 35: ("V3", "metal"), 40: ("M4", "metal"), 45: ("V4", "metal"),
    50: ("M5", "metal"), 55: ("V5", "metal"), 60: ("M6", "metal"), 65: ("V6", "metal"),
    70: ("M7", "metal"), 75: ("V7", "metal"), 80: ("M8", "metal"), 85: ("V8", "metal"),
    90: ("M9", "metal"), 95: ("V9", "metal"), 96: ("Pad", "metal"),
    8: ("DUMMY", "marker"), 99: ("SRAMDRC", "marker"), 100: ("BOUNDARY", "marker"),
}

# Layers outside the manual's tables: the substrate pin of the kit's layer map, its text
# layer, and the die outline that the platform's KLayout technology maps DEF's DIEAREA to
OTHER_NAMES = {3: "P_SUB", 101: "TEXT", 235: "DIEAREA"}

# Purposes of a layer by datatype, from the layer map of the kit's technology library
PURPOSES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 251: "pin"}

# Take a routing layer flat when it has fewer shapes than this once flattened. Deep mode is
# slow on a layer whose shapes lie in the top cell among its instances, and quick on one
# drawn inside the cells.
FLAT_LIMIT = 1_000_000


def say(message):
    print(f"gds_layers: {message}", flush=True)


def layer_name(layer, datatype):
    name, kind = LAYERS.get(layer, (OTHER_NAMES.get(layer, "unknown"), "other"))
    return f"{name} {PURPOSES.get(datatype, f'datatype {datatype}')}", kind


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path} has no cell {top_name}")
    return layout, top


def flat_multiplicity(layout, top):
    """How many times each cell is placed in the flattened top cell"""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_shapes(layout, layer, counts):
    return sum(layout.cell(index).shapes(layer).size() * count for index, count in counts.items() if count)


def has_texts(layout, layer):
    for cell in layout.each_cell():
        for _ in cell.shapes(layer).each(db.Shapes.STexts):
            return True
    return False


def texts(layout, top, layer):
    found = Counter()
    if layer is None:
        return found
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def empty_cell_placements(layout, top):
    """Placements of cells that hold no shape, such as a macro merged in later"""
    placements = Counter()
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    if not empty:
        return placements
    walk = top.begin_instances_rec()
    walk.targets = empty
    while not walk.at_end():
        transform = walk.dtrans() * walk.inst_dtrans()
        placements[(walk.inst_cell().name, str(transform))] += 1
        walk.next()
    return placements


def xor_layer(old, new, spec, dss):
    """XOR of one layer: merged polygons and their area in um2, texts that differ"""
    old_layout, old_top, old_counts = old
    new_layout, new_top, new_counts = new
    old_layer = old_layout.find_layer(*spec)
    new_layer = new_layout.find_layer(*spec)
    size = max(flat_shapes(old_layout, old_layer, old_counts) if old_layer is not None else 0,
               flat_shapes(new_layout, new_layer, new_counts) if new_layer is not None else 0)
    routed = any(layer is not None and not top.shapes(layer).is_empty()
                 for top, layer in ((old_top, old_layer), (new_top, new_layer)))
    mode = "flat" if routed and size < FLAT_LIMIT else "deep"

    regions = []
    for layout, top, layer in ((old_layout, old_top, old_layer), (new_layout, new_top, new_layer)):
        if layer is None:
            regions.append(db.Region())
        elif mode == "flat":
            regions.append(db.Region(top.begin_shapes_rec(layer)))
        else:
            regions.append(db.Region(top.begin_shapes_rec(layer), dss))
    difference = regions[0] ^ regions[1]
    if difference.is_deep():
        difference.flatten()
    difference.merge()
    polygons = difference.count()
    area = difference.area() * old_layout.dbu ** 2

    # Compare labels apart, since a region drops texts
    changed_texts = 0
    if any(layer is not None and has_texts(layout, layer)
           for layout, layer in ((old_layout, old_layer), (new_layout, new_layer))):
        old_texts = texts(old_layout, old_top, old_layer)
        new_texts = texts(new_layout, new_top, new_layer)
        changed_texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return mode, size, polygons, area, changed_texts


def write_rst(path, rows, old_path, new_path, verdict):
    with open(path, "w") as out:
        out.write(f".. Generated by scripts/gds_layers.py from {old_path} and {new_path}.\n")
        out.write("   Regenerate it rather than edit it.\n\n")
        out.write(".. list-table:: Layer-by-layer XOR of the two layouts\n")
        out.write("   :header-rows: 1\n\n")
        out.write("   * - Layer\n     - Name\n     - Class\n     - Shapes in the XOR\n     - XOR area (um2)\n")
        for row in rows:
            spec, name, kind, shapes, area, error = row
            out.write(f"   * - {spec[0]}/{spec[1]}\n     - {name}\n     - {kind}\n")
            if error:
                out.write(f"     - not read\n     - {error}\n")
            else:
                out.write(f"     - {shapes}\n     - {area:.6f}\n")
        out.write(f"\n{verdict}\n")


def main():
    parser = argparse.ArgumentParser(
        description="XOR two merged GDS layer by layer and fail where a layer other than a metal or via layer differs. "
                    "Exit 1 on such a difference, 2 where an input or a layer cannot be read.")
    parser.add_argument("old", help="merged GDS of the released layout")
    parser.add_argument("new", help="merged GDS of the changed layout")
    parser.add_argument("--top", default="umeara_nx")
    parser.add_argument("--rst", help="write the table here as well")
    parser.add_argument("--threads", type=int, default=2, help="threads of the deep-mode XOR")
    args = parser.parse_args()
    start = time.time()

    # Read both layouts
    layouts = []
    for path in (args.old, args.new):
        say(f"reading {path}")
        try:
            layout, top = read_layout(path, args.top)
        except RuntimeError as error:
            say(f"FAIL cannot read {path}: {error}")
            return 2
        layouts.append((layout, top, flat_multiplicity(layout, top)))
    (old_layout, old_top, _), (new_layout, new_top, _) = layouts
    if old_layout.dbu != new_layout.dbu:
        say(f"FAIL database units differ: {old_layout.dbu} and {new_layout.dbu} um")
        return 2
    say(f"read both in {time.time() - start:.1f} s, top {args.top} of {old_top.dbbox().width():.2f} x "
        f"{old_top.dbbox().height():.2f} um")

    # XOR every layer present in either layout
    specs = sorted({(info.layer, info.datatype) for layout, _, _ in layouts
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    dss = db.DeepShapeStore()
    dss.threads = args.threads
    rows = []
    for spec in specs:
        name, kind = layer_name(*spec)
        began = time.time()
        try:
            mode, size, polygons, area, changed_texts = xor_layer(layouts[0], layouts[1], spec, dss)
        except Exception as error:
            say(f"{spec[0]}/{spec[1]} {name}: cannot be read ({error})")
            rows.append((spec, name, kind, 0, 0.0, str(error)))
            continue
        shapes = polygons + changed_texts
        rows.append((spec, name, kind, shapes, area, None))
        say(f"{spec[0]}/{spec[1]} {name} ({kind}): {mode} over {size} shapes, {shapes} in the XOR"
            f"{f' ({changed_texts} texts)' if changed_texts else ''}, {area:.6f} um2, {time.time() - began:.1f} s")

    # Compare where cells without layout are placed
    # Such a cell (the SRAM macro) is merged into the GDS later and holds base layers of its
    # own, so moving it changes base masks that the XOR cannot see.
    old_empty = empty_cell_placements(old_layout, old_top)
    new_empty = empty_cell_placements(new_layout, new_top)
    moved = (old_empty - new_empty) + (new_empty - old_empty)
    say(f"cells without layout: {sum(old_empty.values())} placements, {sum(moved.values())} differ")
    for (cell, transform), count in sorted(moved.items()):
        side = "old only" if old_empty[(cell, transform)] > new_empty[(cell, transform)] else "new only"
        say(f"cell without layout {cell} at {transform}: {side}")

    # Print the table and the verdict
    print()
    print(f"{'Layer':<9} {'Name':<22} {'Class':<7} {'Shapes':>8} {'Area (um2)':>14}")
    for spec, name, kind, shapes, area, error in rows:
        figures = f"{'not read':>8} {'':>14}" if error else f"{shapes:>8} {area:>14.6f}"
        print(f"{f'{spec[0]}/{spec[1]}':<9} {name:<22} {kind:<7} {figures}")
    print()

    # Fail on every layer but the metal and via layers
    # A marker or unlisted layer makes no mask, but it changes only where a cell or the outline
    # does, and that changes base masks too.
    unread = [row for row in rows if row[5]]
    changed = [row for row in rows if not row[5] and row[3]]
    base = [row for row in changed if row[2] != "metal"]
    metal = [row for row in changed if row[2] == "metal"]
    listing = lambda group: ", ".join(f"{spec[0]}/{spec[1]} {name}" for spec, name, *_ in group)
    say(f"{len(rows)} layers compared in {time.time() - start:.1f} s wall time")
    say(f"metal and via layers that differ: {listing(metal) or 'none'}")
    failures = []
    if base:
        failures.append(f"layers other than metal and via layers differ: {listing(base)}")
    if moved:
        failures.append(f"{sum(moved.values())} placements of cells without layout differ")
    if unread:
        failures.append(f"layers not read: {listing(unread)}")
    for failure in failures:
        say(f"FAIL {failure}")
    verdict = (f"FAIL: {'; '.join(failures)}." if failures else
               f"PASS: only metal and via layers differ ({listing(metal) or 'none'}).")
    if args.rst:
        write_rst(args.rst, rows, args.old, args.new, verdict)
        say(f"wrote {args.rst}")
    if failures:
        return 2 if unread and not base and not moved else 1
    say("PASS only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
