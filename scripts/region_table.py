#!/usr/bin/env python3
"""Compare the global-route usage of two layouts' named regions, each scaled by its loss of width

Reads two tables of region usage (the region-congestion target of each level) and prints
an RST table: each region's size and usage in the base layout and in the other, its loss
of width, and the usage that the base predicts once that loss is taken out of the
region's capacity (the base's usage divided by one less the loss).

The loss of a region is that of the dimension that the wires crossing it share out:
the width of the pin channels, the height of the middle and control bands, and the
core's width for the inner corner, the output band (whose height is kept) and the whole
core.
"""
import argparse
import sys

LOSS_BY = {
    "inner_corner": "core",
    "row_n_channels": "width",
    "middle_band": "height",
    "control_band": "height",
    "output_band": "core",
    "row_s_channels": "width",
    "core": "core",
}
LABELS = {
    "inner_corner": "Inner corner",
    "row_n_channels": "Row N channels",
    "middle_band": "Middle band",
    "control_band": "Control band",
    "output_band": "Output band",
    "row_s_channels": "Row S channels",
    "core": "Whole core",
}


def read_table(path):
    """Region rows of a usage table, keyed by region"""
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise ValueError(f"{path}: cannot read the line {line.strip()!r}")
            name, boxes, width, height, cells, capacity, usage, pct, overflow = fields
            rows[name] = {"width": float(width), "height": float(height), "usage": float(pct),
                          "overflow": int(overflow)}
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="usage table of the base layout")
    parser.add_argument("--level", required=True, help="usage table of the other layout")
    parser.add_argument("--base-name", default="umeara_nx")
    parser.add_argument("--level-name", default="umeara_nx_compact")
    args = parser.parse_args()
    try:
        base = read_table(args.base)
        level = read_table(args.level)
    except (OSError, ValueError) as error:
        print(f"region_table: FAIL {error}")
        return 1
    missing = [name for name in LOSS_BY if name not in base or name not in level]
    if missing:
        print(f"region_table: FAIL regions missing from a table: {', '.join(missing)}")
        return 1

    core_loss = 1 - level["core"]["width"] / base["core"]["width"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 16 14 14 8 10 10 14 14")
    print()
    for cell in ("Region", f"Size in ``{args.base_name}``", f"Size in ``{args.level_name}``", "Loss",
                 f"Usage in ``{args.base_name}``", "Scaled by the loss", f"Usage in ``{args.level_name}``",
                 "Overflowing cells"):
        print(f"   {'*' if cell == 'Region' else ' '} - {cell}")
    for name, by in LOSS_BY.items():
        b, l = base[name], level[name]
        loss = core_loss if by == "core" else 1 - l[by] / b[by]
        expected = b["usage"] / (1 - loss)
        print(f"   * - {LABELS[name]}")
        print(f"     - {b['width']:.2f} x {b['height']:.2f} um")
        print(f"     - {l['width']:.2f} x {l['height']:.2f} um")
        print(f"     - {100 * loss:.1f}%")
        print(f"     - {b['usage']:.1f}%")
        print(f"     - {expected:.1f}%")
        print(f"     - {l['usage']:.1f}%")
        print(f"     - {b['overflow']} and {l['overflow']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
