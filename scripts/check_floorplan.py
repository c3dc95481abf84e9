#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import glob
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROW_HEIGHT = 0.27
HALO = 2.0
COLUMN = 20.0
MACRO_HEIGHT = 84.0
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = 7
GRID = 0.048

# Floor of a pin channel in the compact level, derived from what the channel holds
# Each pin edge feeds the 256 read-data flops of its macro and about ten address and
# enable flops, 266 scan flops of 1.35 x 0.27 um (97 um2). A channel holds the flops of
# the two pin edges that face it, inside the 2 um halos, at no more than half the
# macro's height of rows: the placer's target density of 60%, less 10 points for the
# macro inputs' hold buffers and the repeaters that cross the channel. That is 8.62 um.
EDGE_REGISTERS_UM2 = 266 * 1.35 * 0.27
CHANNEL_FILL = 0.5
COMPACT_MIN_CHANNEL = 2 * HALO + 2 * EDGE_REGISTERS_UM2 / (MACRO_HEIGHT * CHANNEL_FILL)

# Macro plan of each level
# Rows hold back-to-back pairs. An east macro stands alone at the east end of row S with
# its pins west, and a middle macro alone between the rows at the ingress column. The
# output band under row S is 30 um scaled to the core width in umeara_nx and a fixed
# 27 um in the derivative, which needs the height for its middle macro. The compact level
# keeps the plan of umeara_nx on a core sized at 60%, with an output band of 29.5 um and
# its own channel floor; the other levels keep the 15 um floor of their floorplan.
PLANS = {
    "umeara_nx": {
        "top": "umeara_nx",
        "utilization": 0.53,
        "min_channel": 15.0,
        "macros": 18,
        "row_n": ["I2", "I3", "M0", "M1", "M2", "M3"],
        "row_s": ["I0", "I1", "E0", "R0", "R1", "E1", "R2", "E2", "R3", "R4", "E3", "R5"],
        "east": [],
        "middle": [],
        "column": ["I0", "I2"],
        "band": lambda width: 30.0 * width / 540.0,
    },
    "umeara_nx_w16": {
        "top": "umeara_nx_w16",
        "utilization": 0.53,
        "min_channel": 15.0,
        "macros": 20,
        "row_n": ["I2", "I3", "M0", "M1", "M2", "M3"],
        "row_s": ["I0", "R0", "E0", "R1", "R2", "E1", "R3", "R4", "E2", "R5", "R6", "E3"],
        "east": ["R7"],
        "middle": ["I1"],
        "column": ["I0", "I1", "I2"],
        "band": lambda width: 27.0,
    },
}
PLANS["umeara_nx_compact"] = {**PLANS["umeara_nx"], "utilization": 0.60, "min_channel": COMPACT_MIN_CHANNEL,
                              "band": lambda width: 29.5}
STAGE_PREFIX = {"ingress": "I", "middle": "M", "egress": "E", "replication": "R"}
CLOCK_PORTS = ["ck_fast", "ck_slow", "pclk", "scan_clk"]
ASYNC_PORTS = {"rst_n", "presetn", "rate_sel"}
REPEATER = re.compile(r"^(BUF|INV|HB[0-9]|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_ROLES = {"dff0": "SDFHx1", "dff1": "SDFHx1", "nand0": "NAND2xp5", "nand1": "NAND2xp5", "nor0": "NOR2xp33",
               "nor1": "NOR2xp33", "inv0": "INVx2", "inv1": "INVx2", "buf0": "BUFx2", "buf1": "BUFx4",
               "ao0": "AO21x1", "oa0": "OA21x2", "xor0": "XOR2xp5", "tielo": "TIELOx1", "tiehi": "TIEHIx1"}
SPARE_REACH = 40.0


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
            print(f"check_floorplan: FAIL {message}")
        return condition


def read_lef_masters(paths):
    """Size and pin directions of every LEF macro"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    """Die, components, pins and nets of a DEF"""
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "die": [], "unit": 1000.0, "name": None}
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if name:
        design["name"] = name.group(1)
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        raise ValueError("no UNITS line")
    design["unit"] = float(unit.group(1))
    scale = design["unit"]
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise ValueError("no DIEAREA line")
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["die"] = points

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    for statement in section("COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for statement in section("PINS"):
        words = statement.split()
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        at = (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None
        box = None
        if at and layer and placed.group(4) == "N":
            x0, y0, x1, y1 = (float(layer.group(i)) / scale for i in range(2, 6))
            box = (at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1)
        design["pins"][words[1]] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "layer": layer.group(1) if layer else None,
            "at": at,
            "box": box,
        }
    for statement in section("NETS"):
        words = statement.split()
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        design["nets"][words[1]] = {"terms": terms, "layers": layers}
    return design


def netlist_modules(path):
    """Names of the modules that a netlist defines"""
    with open(path) as netlist:
        return re.findall(r"^module\s+(\w+)", netlist.read(), re.M)


def netlist_cell_area(path, masters):
    """Area of the synthesized standard cells, macros apart"""
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                master = masters[match.group(1)]
                if master["class"] != "BLOCK":
                    area += master["size"][0] * master["size"][1]
    return area


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="umeara_nx", choices=["umeara_nx", "umeara_nx_w16"], help="top module")
    parser.add_argument("--level", choices=sorted(PLANS), help="level, the top's name by default")
    parser.add_argument("--netlist", help="synthesized netlist (build/synth/TOP.v by default)")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", help="locked limits of the level (signoff/LEVEL.limits.toml by default)")
    parser.add_argument("--inject", action="store_true",
                        help="break the design on purpose (macros turned or moved, pins moved, a chain cut short) "
                             "to see the check fail")
    args = parser.parse_args()
    args.netlist = args.netlist or f"build/synth/{args.top}.v"
    args.level = args.level or args.top
    args.limits = args.limits or f"signoff/{args.level}.limits.toml"
    plan = PLANS[args.level]
    failures = Failures()
    failures.check(plan["top"] == args.top, f"level {args.level} lays out {plan['top']}, not {args.top}")

    # Read the views
    lefs = [os.path.join(PLATFORM, "lef", name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef")]
    for path in lefs + [args.def_file, args.netlist, args.limits]:
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL missing {path}")
            return 1
    masters = read_lef_masters(lefs)
    print(f"check_floorplan: {args.level} ({args.top}), reading {args.def_file}, {args.netlist} and {args.limits}")
    design = read_def(args.def_file)
    failures.check(design["name"] == args.top, f"{args.def_file} holds design {design['name']}, not {args.top}")
    defined = netlist_modules(args.netlist)
    failures.check(args.top in defined, f"{args.netlist} defines {defined[:3]}, not {args.top}")
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    for name, component in components.items():
        if component["master"] not in masters:
            print(f"check_floorplan: FAIL {name} has an unknown cell {component['master']}")
            return 1

    # Find the macros by slot
    slots = {}
    for name, component in components.items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        match = re.match(r"^u_(ingress|middle|egress|replication)[./](?:.*[./])?u_sram_(\d+)[./]u_macro$", name.replace("\\", ""))
        if failures.check(match is not None, f"macro {name} has no slot"):
            slots[STAGE_PREFIX[match.group(1)] + match.group(2)] = name
    failures.check(len(slots) == plan["macros"], f"{len(slots)} macros found, {plan['macros']} expected")
    planned = set(plan["row_n"] + plan["row_s"] + plan["east"] + plan["middle"])
    failures.check(set(slots) == planned, f"macros {sorted(set(slots) - planned)} are not in the plan of {args.top}, "
                                          f"{sorted(planned - set(slots))} are missing")

    if args.inject:
        print("check_floorplan: injecting faults")
        first = slots.get("I0")
        if first:
            components[first]["orient"] = "S"
        for slot in plan["row_s"] + plan["east"]:
            if slot in slots:
                x, y = components[slots[slot]]["at"]
                components[slots[slot]]["at"] = (x, y - 0.5)
        for slot in plan["east"]:
            if slot in slots:
                x, y = components[slots[slot]]["at"]
                components[slots[slot]]["at"] = (x - 2.0, y)
        for slot in plan["middle"]:
            if slot in slots:
                x, y = components[slots[slot]]["at"]
                components[slots[slot]]["at"] = (x, y + 1.0)
        for slot in plan["row_n"]:
            if slot in slots:
                x, y = components[slots[slot]]["at"]
                components[slots[slot]]["at"] = (x - 8.0 if slot == "M0" else x, y + GRID)
        if "net_data[0]" in pins:
            west_top = max(pin["at"][1] for pin in pins.values() if pin["at"])
            x, y = pins["net_data[0]"]["at"]
            pins["net_data[0]"]["at"] = (x, west_top + 1.0)
            if pins["net_data[0]"]["box"]:
                x0, y0, x1, y1 = pins["net_data[0]"]["box"]
                pins["net_data[0]"]["box"] = (x0, y0 + west_top + 1.0 - y, x1, y1 + west_top + 1.0 - y)
        if pins.get("land_data[0]", {}).get("box"):
            x0, y0, x1, y1 = pins["land_data[0]"]["box"]
            pins["land_data[0]"]["box"] = (x0, y0 - 0.042, x1, y1 - 0.042)
        victim = min(name for name, component in components.items()
                     if component["master"].startswith("SDFH") and not SPARE.match(name))
        for net in nets.values():
            net["terms"] = [term for term in net["terms"] if term != (victim, "SI")]
        for name in [name for name, component in components.items()
                     if SPARE.match(name) and component["at"] and component["at"][0] < 100.0]:
            del components[name]
        for net in nets.values():
            net["terms"] = [term for term in net["terms"] if term != ("spare_1_nand0", "A")]

    # Check the L outline
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    failures.check(len(die) == 6 and len(xs) == 3 and len(ys) == 3, f"die is not an L: {die}")
    die_x0, die_xm, die_x1 = xs if len(xs) == 3 else (xs[0], xs[0], xs[-1])
    die_y0, die_ym, die_y1 = ys if len(ys) == 3 else (ys[0], ys[0], ys[-1])
    failures.check((die_x1, die_y1) not in die and (die_xm, die_ym) in die and (die_x1, die_ym) in die
                   and (die_xm, die_y1) in die, "the notch is not the northeast corner")
    ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
    failures.check(abs(ratio - 2.0) < 0.02, f"bounding box is {ratio:.3f}:1, not 2:1")
    rows = [(float(x) / design["unit"], float(y) / design["unit"]) for x, y in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", open(args.def_file).read(), re.M)]
    margin = min(x for x, _ in rows) - die_x0
    core_x0, core_y0 = die_x0 + margin, die_y0 + margin
    width = die_x1 - die_x0 - 2 * margin
    height = die_y1 - die_y0 - 2 * margin
    core_xm, core_ym = core_x0 + width / 2, core_y0 + height / 2
    failures.check(abs(die_xm - margin - core_xm) < 0.01 and abs(die_ym - margin - core_ym) < 0.01,
                   "the notch is not exactly the northeast quarter")
    l_area = 0.75 * width * height
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um L, {l_area:.1f} um2")

    # Check the core size against the level's starting utilization of the synthesized cells
    # and the macros. The height is that of the utilization taken down to a whole number of row pairs.
    macro_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                     for name in slots.values())
    cell_area = netlist_cell_area(args.netlist, masters)
    ideal = math.sqrt((cell_area + macro_area) / plan["utilization"] / 1.5)
    pairs = height / (2 * ROW_HEIGHT)
    starting = 100 * (cell_area + macro_area) / l_area
    print(f"check_floorplan: synthesized cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, starting utilization {starting:.1f}%")
    failures.check(abs(pairs - round(pairs)) < 1e-3, f"core height {height:.2f} um is not a whole number of row pairs")
    failures.check(ideal - 2 * ROW_HEIGHT - 1e-3 < height <= ideal + 1e-3,
                   f"core height {height:.2f} um, {100 * plan['utilization']:.0f}% utilization gives {ideal:.2f} um "
                   "taken down to a row pair")

    # Check the die against the outline goal of the locked limits
    with open(args.limits, "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
    die_area = (die_x1 - die_x0) * (die_y1 - die_y0)
    print(f"check_floorplan: die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, {die_area:.1f} um2")
    if failures.check(len(goals) == 1 and "max" in goals[0], f"{args.limits} has no die_area_um2 goal with a max"):
        failures.check(die_area <= goals[0]["max"], f"die area {die_area:.1f} um2 is over the goal of {goals[0]['max']} um2")

    # Check the placed utilization over the L core
    placed_area = 0.0
    unplaced = []
    for name, component in components.items():
        size = masters[component["master"]]["size"]
        placed_area += size[0] * size[1]
        if component["at"] is None:
            unplaced.append(name)
    failures.check(not unplaced, f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")
    utilization = 100 * placed_area / l_area
    print(f"check_floorplan: placed utilization {utilization:.1f}% of the L core")
    failures.check(utilization < 70.0, f"placed utilization {utilization:.1f}% leaves no room for the tree and repair")

    # Check that every cell lies inside the L
    outside = []
    for name, component in components.items():
        if component["at"] is None:
            continue
        x, y = component["at"]
        size = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        x1, y1 = x + size[0], y + size[1]
        if x < core_x0 - 1e-3 or y < core_y0 - 1e-3 or x1 > core_x0 + width + 1e-3 or y1 > core_y0 + height + 1e-3 \
                or (x1 > core_xm + 1e-3 and y1 > core_ym + 1e-3):
            outside.append(name)
    failures.check(not outside, f"{len(outside)} instances outside the L core, first {outside[:3]}")

    # Check macro orientation, pairs and pin channels
    boxes = {}
    for slot, name in slots.items():
        x, y = components[name]["at"]
        w, h = masters[components[name]["master"]]["size"]
        boxes[slot] = (x, y, x + w, y + h)
    for slot, name in sorted(slots.items()):
        orient = components[name]["orient"]
        failures.check(orient in ("N", "FN"), f"macro {slot} stands {orient}, not upright (N or FN)")
    row_edges = {}
    for row, pairs, alone, top in (("N", plan["row_n"], [], True), ("S", plan["row_s"], plan["east"], False)):
        members = pairs + alone
        present = [slot for slot in members if slot in boxes]
        order = sorted(present, key=lambda slot: boxes[slot][0])
        failures.check(order == present, f"row {row} order {order}, expected {members}")
        lows = {round(boxes[slot][1], 3) for slot in present}
        failures.check(len(lows) == 1, f"row {row} macros are not in one row")
        if present:
            row_edges[row] = (min(boxes[slot][1] for slot in present), max(boxes[slot][3] for slot in present))
        if top and present:
            # Flush: the macros snap down to their grid, so the top edge may lie one grid step lower, never higher
            row_top = boxes[present[0]][3]
            print(f"check_floorplan: row N at y {boxes[present[0]][1] - core_y0:.3f} to {row_top - core_y0:.3f} um "
                  f"in the core, whose top edge is at {height:.3f} um")
            failures.check(core_y0 + height - GRID < row_top <= core_y0 + height + 1e-3,
                           f"row N ends at y {row_top - core_y0:.3f} um, not flush with the core's top edge at {height:.3f} um")
        paired = [slot for slot in pairs if slot in boxes]
        for index in range(0, len(paired) - 1, 2):
            west, east = paired[index], paired[index + 1]
            failures.check(components[slots[west]]["orient"] == "N" and components[slots[east]]["orient"] == "FN",
                           f"pair {west} {east} is not back to back with pins outward (N then FN)")
            failures.check(abs(boxes[east][0] - boxes[west][2]) < 0.5, f"pair {west} {east} does not abut")

    # Check the output band under row S
    # Macros snap up to the placement grid, so the band may exceed the plan by one grid step.
    if "S" in row_edges:
        band = row_edges["S"][0] - core_y0
        planned = plan["band"](width)
        print(f"check_floorplan: output band {band:.3f} um under row S, planned {planned:.3f} um")
        failures.check(planned - 1e-3 <= band <= planned + GRID + 1e-3,
                       f"output band under row S is {band:.3f} um, planned {planned:.3f} um")

    # Check the macros that stand alone
    for slot in plan["east"]:
        if slot not in boxes:
            continue
        failures.check(components[slots[slot]]["orient"] == "N", f"macro {slot} at the east end does not face west (N)")
        failures.check(abs(boxes[slot][2] - (core_x0 + width)) < GRID,
                       f"macro {slot} ends at x {boxes[slot][2]:.3f} um, not at the core's east edge "
                       f"{core_x0 + width:.3f} um")
    for slot in plan["middle"]:
        if slot not in boxes:
            continue
        failures.check(components[slots[slot]]["orient"] == "N",
                       f"macro {slot} between the rows does not face the ingress column (N)")
        if "S" in row_edges and "N" in row_edges:
            failures.check(boxes[slot][1] >= row_edges["S"][1] - 1e-3 and boxes[slot][3] <= row_edges["N"][0] + 1e-3,
                           f"macro {slot} spans y {boxes[slot][1]:.3f} to {boxes[slot][3]:.3f} um, not between "
                           f"row S (top {row_edges['S'][1]:.3f}) and row N (bottom {row_edges['N'][0]:.3f})")

    # Check the pin channels
    channels = []
    for slot, (x0, y0, x1, y1) in sorted(boxes.items()):
        pins_west = components[slots[slot]]["orient"] == "N"
        edge = x0 if pins_west else x1
        limits = [core_x0 if pins_west else core_x0 + width]
        if not pins_west and y1 > core_ym + 1e-6:
            limits.append(core_xm)
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other != slot and oy0 < y1 and oy1 > y0:
                limits.append(ox1 if pins_west else ox0)
        if pins_west:
            channel = edge - max(limit for limit in limits if limit <= edge + 1e-6)
        else:
            channel = min(limit for limit in limits if limit >= edge - 1e-6) - edge
        if slot not in plan["column"]:
            channels.append(channel)
        failures.check(channel >= plan["min_channel"] - 1e-6,
                       f"macro {slot} pin channel {channel:.2f} um, under {plan['min_channel']:.2f} um")
        if slot in plan["column"]:
            failures.check(abs(channel - COLUMN) < 0.05, f"ingress column beside {slot} is {channel:.2f} um, not {COLUMN} um")
    if channels:
        print(f"check_floorplan: pin channels {min(channels):.2f} to {max(channels):.2f} um, floor {plan['min_channel']:.2f} um")
    print("check_floorplan: macros checked: " + ", ".join(
        f"{slot} {components[slots[slot]]['orient']}" for slot in sorted(slots)))

    # Check the halo around each macro
    intruders = []
    for name, component in components.items():
        if masters[component["master"]]["class"] == "BLOCK" or component["at"] is None:
            continue
        x, y = component["at"]
        w, h = masters[component["master"]]["size"]
        for slot, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + HALO - 1e-6 and x + w > x0 - HALO + 1e-6 and y < y1 + HALO - 1e-6 and y + h > y0 - HALO + 1e-6:
                intruders.append(f"{name} at {slot}")
    failures.check(not intruders, f"{len(intruders)} cells inside a macro halo, first {intruders[:3]}")

    # Check pin sides and order
    # Each pin shape lies inside the die with its outer end on the edge.
    def on_edge(pin, edge):
        if not pin["box"]:
            return False
        x0, y0, x1, y1 = pin["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if edge == "west":
            return abs(x0 - die_x0) < 1e-3 and x1 > x0 and core_y0 <= y <= core_y0 + height
        if edge == "south":
            return abs(y0 - die_y0) < 1e-3 and y1 > y0 and core_x0 <= x <= core_x0 + width
        if edge == "notch":
            return abs(y1 - die_ym) < 1e-3 and y0 < y1 and die_xm < x0 and x1 <= die_x1
        return False

    unplaced_pins = [name for name, pin in pins.items() if pin["at"] is None]
    failures.check(not unplaced_pins, f"{len(unplaced_pins)} pins unplaced, first {unplaced_pins[:3]}")
    west = [f"net_data[{i}]" for i in range(256)] + ["net_strobe"]
    positions = []
    for name in west:
        if failures.check(name in pins and pins[name]["at"] and on_edge(pins[name], "west"), f"{name} is not on the west edge"):
            positions.append(pins[name]["at"][1])
    failures.check(positions == sorted(positions), "net bits do not rise in order from the south end")
    cluster_width = width / 16
    for cluster in range(16):
        low = core_x0 + cluster_width * cluster
        high = low + cluster_width
        names = [f"land_data[{32 * cluster + i}]" for i in range(32)] + [f"land_we[{cluster}]"]
        xs_cluster = []
        for name in names:
            pin = pins.get(name)
            if failures.check(pin and pin["at"] and on_edge(pin, "south"), f"{name} is not on the south edge"):
                xs_cluster.append(pin["at"][0])
                failures.check(low - 1.0 <= pin["at"][0] <= high + 1.0, f"{name} is not under cluster {cluster}")
        failures.check(xs_cluster == sorted(xs_cluster), f"cluster {cluster} landing bits are out of order")
    for i in range(8):
        name = f"land_step[{i}]"
        failures.check(name in pins and pins[name]["at"] and on_edge(pins[name], "south"), f"{name} is not on the south edge")
    others = [name for name in pins if not re.match(r"^(net_data|net_strobe|land_)", name)]
    clock_x = []
    other_x = []
    for name in others:
        pin = pins[name]
        if failures.check(pin["at"] and on_edge(pin, "notch"), f"{name} is not on the notch's horizontal edge"):
            (clock_x if name in CLOCK_PORTS else other_x).append(pin["at"][0])
    failures.check(clock_x and other_x and max(clock_x) < min(other_x), "clock pins are not at the west end of the notch edge")
    vertical = [name for name, pin in pins.items() if pin["at"] and abs(pin["at"][0] - die_xm) < 1.0 and pin["at"][1] > die_ym + 1.0]
    failures.check(not vertical, f"pins on the notch's vertical edge: {vertical[:3]}")
    print(f"check_floorplan: {len(pins)} signal pins checked")

    # Check signal layers against M7
    def layer_number(layer):
        match = re.match(r"^M(\d+)$", layer or "")
        return int(match.group(1)) if match else 99

    high_pins = [name for name, pin in pins.items() if layer_number(pin["layer"]) > TOP_SIGNAL_LAYER]
    failures.check(not high_pins, f"pins above M7: {high_pins[:3]}")
    high_nets = [name for name, net in nets.items() if any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in net["layers"])]
    failures.check(not high_nets, f"signal wires above M7 on {len(high_nets)} nets")
    settings = []
    for path in sorted(glob.glob(os.path.join(args.flow, "*.tcl"))):
        settings += re.findall(r"set_routing_layers\b[^\n]*-signal\s+(M\d+)-(M\d+)", open(path).read())
    failures.check(bool(settings), "the flow sets no signal routing layers")
    for low, high in settings:
        failures.check(layer_number(high) <= TOP_SIGNAL_LAYER and layer_number(low) >= 1, f"the flow routes signals on {low}-{high}")

    # Build connectivity for the chains
    drivers = {}
    loads = defaultdict(list)
    terms_of = defaultdict(dict)
    for net_name, net in nets.items():
        for component, pin in net["terms"]:
            if component == "PIN":
                continue
            terms_of[component][pin] = net_name
            if component not in components:
                continue
            direction = masters[components[component]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net_name] = (component, pin)
            else:
                loads[net_name].append((component, pin))
    port_of_net = {pin["net"]: name for name, pin in pins.items()}

    def source(net_name):
        for _ in range(64):
            if net_name in port_of_net and net_name not in drivers:
                return ("port", port_of_net[net_name])
            if net_name not in drivers:
                return None
            component, pin = drivers[net_name]
            if not REPEATER.match(components[component]["master"]):
                return (component, pin)
            net_name = terms_of[component].get("A")
        return None

    def clock_root(component):
        net_name = terms_of[component].get("CLK")
        for _ in range(64):
            found = source(net_name)
            if found is None:
                return None
            if found[0] == "port" or not components[found[0]]["master"].startswith("ICG"):
                return found[1] if found[0] == "port" else found[0]
            net_name = terms_of[found[0]].get("CLK")
        return None

    def sync_first_stage(component):
        found = source(terms_of[component].get("D"))
        if found is None:
            return False
        if found[0] == "port":
            return found[1] in ASYNC_PORTS
        if not REGISTER.match(components[found[0]]["master"]):
            return False
        return clock_root(found[0]) != clock_root(component)

    # Trace the chains from scan_in to scan_out
    def next_hop(net_name, chain):
        frontier = [net_name]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if port_of_net.get(current) == f"scan_out[{chain}]":
                return ("port", None)
            for component, pin in loads.get(current, []):
                if pin == "SI":
                    return ("flop", component)
            for component, pin in loads.get(current, []):
                if REPEATER.match(components[component]["master"]) and pin == "A":
                    following = terms_of[component].get("Y")
                    if following:
                        frontier.append(following)
        return (None, None)

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH") and not SPARE.match(name)}
    chained = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        port = pins.get(f"scan_in[{chain}]")
        if not failures.check(port is not None and f"scan_out[{chain}]" in pins, f"chain {chain} has no scan ports"):
            continue
        net_name = port["net"]
        members = []
        while True:
            kind, component = next_hop(net_name, chain)
            if kind == "flop" and component not in chained:
                members.append(component)
                chained.add(component)
                net_name = terms_of[component].get("QN")
                continue
            break
        failures.check(kind == "port", f"chain {chain} breaks after {len(members)} flops")
        if members:
            failures.check(not sync_first_stage(members[-1]), f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        lengths.append(len(members))
    print(f"check_floorplan: chain lengths {lengths}")
    failures.check(len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) <= 1, f"chains are not balanced: {lengths}")
    failures.check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")
    sync_count = sum(1 for name in scan_flops if sync_first_stage(name))
    print(f"check_floorplan: {len(scan_flops)} scan flops, {sync_count} synchronizer first stages among them")

    # Check the spare modules: complete, inputs on their own tie-low cell, outputs open
    modules = defaultdict(dict)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            modules[int(match.group(1))][match.group(2)] = name
    spare_area = 0.0
    for index, members in sorted(modules.items()):
        roles = {role: components[name]["master"].rsplit("_ASAP7", 1)[0] for role, name in members.items()}
        failures.check(roles == SPARE_ROLES, f"spare module {index} holds {sorted(roles.items())}")
        low_net = terms_of.get(members.get("tielo"), {}).get("L")
        for role, name in members.items():
            master = masters[components[name]["master"]]
            spare_area += master["size"][0] * master["size"][1]
            for pin, direction in master["pins"].items():
                net_name = terms_of[name].get(pin)
                if pin in ("VDD", "VSS") or role in ("tielo", "tiehi"):
                    continue
                if direction == "OUTPUT":
                    failures.check(net_name is None or not loads.get(net_name), f"spare {name} pin {pin} drives {net_name}")
                else:
                    failures.check(net_name is not None and net_name == low_net, f"spare {name} pin {pin} is on {net_name}, not tied low")
    print(f"check_floorplan: {len(modules)} spare modules, {sum(len(m) for m in modules.values())} cells of "
          f"{spare_area:.1f} um2, {100 * spare_area / l_area:.2f}% of the L core")

    # Check that every row point lies within reach of a module's centre
    # Row points are taken every 2 um along every second row, distances in x plus y.
    places = []
    for members in modules.values():
        points = [components[name]["at"] for name in members.values() if components[name]["at"]]
        if points:
            places.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    worst = (0.0, None)
    if failures.check(bool(places), "no spare modules"):
        row_lines = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", open(args.def_file).read(), re.M)
        scale = design["unit"]
        for number, (x, y, count, step) in enumerate(sorted(row_lines, key=lambda row: (int(row[1]), int(row[0])))):
            x0, y0 = int(x) / scale, int(y) / scale
            if round((y0 - core_y0) / ROW_HEIGHT) % 2:
                continue
            x1 = x0 + int(count) * int(step) / scale
            point_x = x0
            while point_x <= x1:
                near = min(abs(px - point_x) + abs(py - y0) for px, py in places)
                if near > worst[0]:
                    worst = (near, (point_x, y0))
                point_x += 2.0
        print(f"check_floorplan: farthest row point from a spare module {worst[0]:.1f} um at {worst[1]}")
        failures.check(worst[0] <= SPARE_REACH, f"a row point is {worst[0]:.1f} um from the nearest spare module, over {SPARE_REACH} um")

    if failures.items:
        print(f"check_floorplan: FAILED, {len(failures.items)} findings")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
