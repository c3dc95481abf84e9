#!/usr/bin/env python3
"""Hand-off view checks"""
import argparse
import re
import sys
import tomllib
from collections import defaultdict

SLACK_TOLERANCE_PS = 5.0
INSERTION_TOLERANCE_PS = 5.0
CAPACITANCE_TOLERANCE_FF = 0.02
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGE_LAYER = {"vertical": "M4", "horizontal": "M5"}
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK_PORTS = {"ck_fast", "ck_slow", "pclk", "scan_clk"}
UNTIMED = 1e29

# Port groups, first match wins
GROUPS = [
    ("net bits", "west", re.compile(r"^(net_data\[\d+\]|net_strobe)$")),
    ("landing bus", "south", re.compile(r"^(land_data|land_we|land_step)\[\d+\]$")),
    ("clocks", "notch horizontal", re.compile(r"^(ck_fast|ck_slow|pclk|scan_clk)$")),
    ("asynchronous inputs", "notch horizontal", re.compile(r"^(rst_n|presetn|rate_sel)$")),
    ("sequencer", "notch horizontal", re.compile(r"^(seq_run|seq_busy)$")),
    ("APB inputs", "notch horizontal", re.compile(r"^apb_(psel|penable|pwrite|paddr|pwdata|pstrb|pprot)(\[\d+\])?$")),
    ("APB outputs", "notch horizontal", re.compile(r"^apb_(prdata\[\d+\]|pready|pslverr)$")),
    ("test controls", "notch horizontal", re.compile(r"^(test_mode|scan_en)$")),
    ("scan chains", "notch horizontal", re.compile(r"^scan_(in|out)\[\d+\]$")),
]


def group_of(name):
    for group, edge, pattern in GROUPS:
        if pattern.match(name):
            return group, edge
    return None, None


class Checker:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
            print(f"{self.name}: MISS {message}")
        return condition

    def finish(self, summary):
        if self.misses:
            print(f"{self.name}: FAIL, {len(self.misses)} misses ({summary})")
            return 1
        print(f"{self.name}: PASS ({summary})")
        return 0


# Netlist ports

def top_module(path, top):
    """Port list and body of the top module of a netlist"""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"check_handoff: no module {top} in {path}")
    return module


def netlist_ports(path, top):
    """Port bits and directions of the top module"""
    module = top_module(path, top)
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", module.group(2), re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(low, high), max(low, high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"check_handoff: module {top} in {path} has no ports")
    return ports


def write_wrapper(netlist, top, out):
    """Wrapper that places the timing model as u_block"""
    module = top_module(netlist, top)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", module.group(2), re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"check_handoff: wrote {out}, {len(names)} ports")


# Constraints for the comparison

SDC_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_groups",
                "set_case_analysis", "set_propagated_clock", "set_timing_derate", "set_load", "set_input_delay",
                "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_input_transition",
                "set_disable_timing", "group_path", "set", "source", "if", "}"}
HELPER = "source /opt/signoff/sdc.tcl"
PLAIN_BUDGET = "proc at_mean_arrival {clock} { list -clock $clock }"


def write_compare_sdcs(sdc, block_out, model_out):
    """Budgets against the clock at the port, for the block and for its model

    The mode's port budgets stand against the mean clock arrival of the layout,
    which the model cannot name, so both sides take them against the clock's edge
    at the port. The model's side leaves out the statements on inner objects,
    which the model already holds. It keeps the global derates, because the model
    gives its delay arcs without them (its setup and hold arcs hold them).
    """
    statements = []
    pending = ""
    for line in open(sdc):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        statements.append(pending + line)
        pending = ""
    block, model = [], []
    helpers = 0
    for statement in statements:
        text = statement.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            raise SystemExit(f"check_handoff: {sdc}: command {command} is not known to the comparison: {text}")
        if text == HELPER:
            block.append(PLAIN_BUDGET)
            model.append(PLAIN_BUDGET)
            helpers += 1
            continue
        if command == "source":
            raise SystemExit(f"check_handoff: {sdc}: unexpected source line: {text}")
        block.append(text)
        if re.search(r"get_(pins|cells|lib_cells|nets)\b", text):
            continue
        model.append(text)
    if helpers != 1:
        raise SystemExit(f"check_handoff: {sdc}: expected one '{HELPER}', found {helpers}")
    for path, lines in ((block_out, block), (model_out, model)):
        with open(path, "w") as file:
            file.write(f"# Comparison constraints from {sdc}, written by scripts/check_handoff.py\n")
            file.write("\n".join(lines) + "\n")
    print(f"check_handoff: wrote {block_out} ({len(block)} statements) and {model_out} ({len(model)})")


# LEF abstract

def read_lef(path, top):
    """Macro size, pins and obstructions of the block's LEF"""
    macro = {"size": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    found = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if words[1] != top:
                raise SystemExit(f"check_handoff: {path}:{number}: unexpected macro {words[1]}")
            found = True
        elif not found:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1].lower()
        elif keyword == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if in_obs:
                macro["obs"][layer].append(rect)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, rect))
            else:
                raise SystemExit(f"check_handoff: {path}:{number}: RECT outside a pin or OBS")
        elif keyword == "POLYGON":
            raise SystemExit(f"check_handoff: {path}:{number}: POLYGON is not read by this check")
        elif keyword == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) == 1 and in_obs:
                in_obs = False
        elif keyword in ("PORT", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
            continue
        else:
            raise SystemExit(f"check_handoff: {path}:{number}: unparsed line: {line.strip()}")
    if not found:
        raise SystemExit(f"check_handoff: {path} has no macro {top}")
    return macro


def read_outline(path):
    """Design name and die outline of the DEF in nm, as a list of corners"""
    unit = None
    design = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"DESIGN (\S+) ;", line)
            if match:
                design = match.group(1)
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                unit = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise SystemExit(f"check_handoff: no DIEAREA in {path}")
    if unit is None:
        raise SystemExit(f"check_handoff: no UNITS line in {path}")
    points = [(x * 1000 // unit, y * 1000 // unit) for x, y in points]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design, points


def outline_edges(points):
    """Named edges of a rectilinear outline"""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb:
            name = "west" if xa == min(xs) else "east" if xa == max(xs) else "notch vertical"
            edges.append((name, "vertical", xa, min(ya, yb), max(ya, yb)))
        else:
            name = "south" if ya == min(ys) else "north" if ya == max(ys) else "notch horizontal"
            edges.append((name, "horizontal", ya, min(xa, xb), max(xa, xb)))
    return edges


def pin_edge(rect, edges):
    """Edge that a pin shape touches, and its distance to the nearest edge otherwise"""
    x0, y0, x1, y1 = rect
    nearest = None
    for name, orientation, at, low, high in edges:
        if orientation == "vertical":
            if low <= y0 and y1 <= high:
                if at in (x0, x1):
                    return name, orientation, 0
                distance = min(abs(at - x0), abs(at - x1))
            else:
                continue
        else:
            if low <= x0 and x1 <= high:
                if at in (y0, y1):
                    return name, orientation, 0
                distance = min(abs(at - y0), abs(at - y1))
            else:
                continue
        if nearest is None or distance < nearest[2]:
            nearest = (name, orientation, distance)
    return None, None, nearest[2] if nearest else None


def inside(point, corners):
    """Point strictly inside a rectilinear polygon, by ray crossing"""
    x, y = point
    crossings = 0
    for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
        if xa == xb and min(ya, yb) < y < max(ya, yb) and xa > x:
            crossings += 1
    return crossings % 2 == 1


def coverage(rects, corners):
    """Cells of the compressed grid: (inside the outline, times covered)"""
    xs = sorted({x for x, _ in corners} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({y for _, y in corners} | {r[1] for r in rects} | {r[3] for r in rects})
    cells = []
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            center = ((xa + xb) / 2, (ya + yb) / 2)
            count = sum(1 for r in rects if r[0] <= center[0] <= r[2] and r[1] <= center[1] <= r[3])
            cells.append((inside(center, corners), count, (xa, ya, xb, yb)))
    return cells


def check_lef(args):
    checker = Checker("check_handoff lef")
    macro = read_lef(args.lef, args.top)
    ports = netlist_ports(args.netlist, args.top)
    design, corners = read_outline(args.def_file)
    edges = outline_edges(corners)
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    print(f"check_handoff lef: {args.lef}, {len(macro['pins'])} pins, outline with {len(corners)} corners "
          f"{(max(xs) - min(xs)) / 1000:.3f} x {(max(ys) - min(ys)) / 1000:.3f} um")

    # Compare the size with the outline's bounding box
    checker.expect(design == args.top, f"the DEF holds design {design}, not {args.top}")
    size = macro["size"]
    checker.expect(size is not None and (round(size[0] * 1000), round(size[1] * 1000)) == (max(xs) - min(xs), max(ys) - min(ys)),
                   f"SIZE {size} is not the outline's bounding box")

    # Hold the size to the level's die goal, so that one level's abstract cannot pass for another's
    if args.limits:
        with open(args.limits, "rb") as limits:
            goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
        if checker.expect(len(goals) == 1 and "max" in goals[0], f"{args.limits} has no die_area_um2 goal with a max") \
                and size is not None:
            checker.expect(size[0] * size[1] <= goals[0]["max"],
                           f"SIZE {size[0]} x {size[1]} um is {size[0] * size[1]:.1f} um2, over the level's die goal "
                           f"of {goals[0]['max']} um2 in {args.limits}")

    # Compare the signal pins with the netlist's ports
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signals)):
        checker.expect(False, f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        checker.expect(False, f"pin {name} is no port of the netlist")

    # Check each pin's edge, layer and direction
    placed = defaultdict(list)
    on_edges = defaultdict(int)
    for name in sorted(set(signals) & set(ports)):
        pin = signals[name]
        checker.expect(pin["direction"] == ports[name], f"pin {name} is {pin['direction']}, the port {ports[name]}")
        if not checker.expect(len(pin["shapes"]) == 1, f"pin {name} has {len(pin['shapes'])} shapes, expected one"):
            continue
        layer, rect = pin["shapes"][0]
        edge, orientation, distance = pin_edge(rect, edges)
        group, expected = group_of(name)
        checker.expect(group is not None, f"pin {name} belongs to no port group")
        if not checker.expect(edge is not None, f"pin {name} on {layer} touches no edge of the outline "
                              f"({distance} nm from the nearest)"):
            continue
        on_edges[edge] += 1
        checker.expect(edge == expected, f"pin {name} is on the {edge} edge, expected {expected}")
        checker.expect(layer == EDGE_LAYER[orientation], f"pin {name} on the {orientation} {edge} edge is on {layer}, "
                       f"expected {EDGE_LAYER[orientation]}")
        placed[re.sub(r"\[\d+\]$", "", name)].append((name, rect))

    # Check the order along the edges: net_data from the south, land_data from the west
    for bus, axis in (("net_data", 1), ("land_data", 0)):
        bits = sorted(placed.get(bus, []), key=lambda item: int(item[0].split("[")[1][:-1]))
        positions = [rect[axis] for _, rect in bits]
        checker.expect(positions == sorted(positions) and len(set(positions)) == len(positions),
                       f"{bus} bits do not rise in index along their edge")

    # Check the supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if not checker.expect(pin is not None, f"supply pin {name} is missing"):
            continue
        checker.expect(pin["use"] == use, f"supply pin {name} has USE {pin['use']}, expected {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        checker.expect(layers == {SUPPLY_LAYER}, f"supply pin {name} is on {sorted(layers)}, expected {SUPPLY_LAYER}")
        outside = [rect for _, rect in pin["shapes"] if any(not cell_inside for cell_inside, count, _ in coverage([rect], corners) if count)]
        checker.expect(not outside, f"supply pin {name} has {len(outside)} shapes outside the L")

    # Check that M1 to M7 are obstructed over the L exactly
    for layer in OBSTRUCTED_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not checker.expect(rects, f"no obstruction on {layer}"):
            continue
        cells = coverage(rects, corners)
        bare = sum(1 for cell_inside, count, _ in cells if cell_inside and count == 0)
        outside = sum(1 for cell_inside, count, _ in cells if not cell_inside and count)
        checker.expect(bare == 0, f"{layer} leaves {bare} parts of the L unobstructed")
        checker.expect(outside == 0, f"{layer} obstructs {outside} parts outside the L")
    for layer, rects in sorted(macro["obs"].items()):
        if layer in OBSTRUCTED_LAYERS:
            continue
        outside = sum(1 for cell_inside, count, _ in coverage(rects, corners) if not cell_inside and count)
        checker.expect(outside == 0, f"{layer} obstructs {outside} parts outside the L")

    counts = ", ".join(f"{edge} {count}" for edge, count in sorted(on_edges.items()))
    return checker.finish(f"{len(signals)} signal pins ({counts}), obstructions on {', '.join(sorted(macro['obs']))}")


# Timing model against the routed block

def read_ports_report(path):
    ports, insertion = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "port" and len(words) == 8:
            ports[words[1]] = {"direction": words[2], "max": to_time(words[3]), "min": to_time(words[4]),
                               "cap": float(words[5]), "macro": words[6] == "1", "bound": words[7] == "1"}
        elif words[0] == "insertion" and len(words) == 7:
            insertion[(words[1], words[2])] = {"min": float(words[3]), "max": float(words[4]),
                                               "pins": words[5], "macro": words[6] == "1"}
        else:
            raise SystemExit(f"check_handoff: {path}:{number}: unparsed line: {line.strip()}")
    if not ports:
        raise SystemExit(f"check_handoff: {path} lists no ports")
    return ports, insertion


def to_time(text):
    if text.upper() in ("INF", "-INF"):
        return None
    value = float(text)
    return None if abs(value) >= UNTIMED else value


def budget_clocks(sdc):
    """Clocks that the port budgets of the comparison constraints name"""
    clocks = set(re.findall(r"at_mean_arrival\s+(\w+)", open(sdc).read()))
    if not clocks:
        raise SystemExit(f"check_handoff: {sdc} names no clock for the port budgets")
    return clocks


def check_timing(args):
    label = f"check_handoff timing {args.mode} {args.corner}"
    checker = Checker(label)
    block, block_insertion = read_ports_report(args.block)
    model, model_insertion = read_ports_report(args.model)
    clocks = budget_clocks(args.sdc)
    print(f"{label}: {args.block} against {args.model}, tolerance {SLACK_TOLERANCE_PS} ps on slack and insertion, "
          f"{CAPACITANCE_TOLERANCE_FF} fF on input capacitance")

    # Leave out the supply ports, which the model has as pg pins
    supplies = sorted(name for name, port in block.items() if port["direction"] not in ("input", "output"))
    for name in supplies:
        del block[name]
    for name in sorted(set(block) ^ set(model)):
        checker.expect(False, f"port {name} is on one side only")

    # Compare the port slacks group by group
    # A setup path bound by a set_max_delay -ignore_clock_latency has no counterpart in
    # the model, whose setup arcs already hold the capture clock's insertion, so such
    # ports are listed and not compared.
    rows = defaultdict(lambda: {"ports": 0, "max": 0.0, "min": 0.0, "cap": 0.0, "untimed": 0, "bound": 0, "estimates": 0})
    bound = []
    for name in sorted(set(block) & set(model)):
        group, _ = group_of(name)
        if name in CLOCK_PORTS:
            continue
        group = group or "other"
        row = rows[group]
        row["ports"] += 1
        ours, theirs = block[name], model[name]
        for kind in ("max", "min"):
            a, b = ours[kind], theirs[kind]
            if kind == "max" and ours["bound"]:
                row["bound"] += 1
                bound.append(name)
                continue
            if a is None and b is None:
                row["untimed"] += 1
                continue
            if not checker.expect(a is not None and b is not None,
                                  f"{name} {kind} slack is {a} ps on the block and {b} ps on the model"):
                continue
            if ours["macro"]:
                row["estimates"] += 1
            difference = b - a
            if abs(difference) > abs(row[kind]):
                row[kind] = difference
            checker.expect(abs(difference) <= SLACK_TOLERANCE_PS,
                           f"{name} {'setup' if kind == 'max' else 'hold'} slack {b:.1f} ps on the model, "
                           f"{a:.1f} ps on the block{' (estimate, through a macro)' if ours['macro'] else ''}")
        if ours["direction"] == "input":
            difference = theirs["cap"] - ours["cap"]
            if abs(difference) > abs(row["cap"]):
                row["cap"] = difference
            checker.expect(abs(difference) <= CAPACITANCE_TOLERANCE_FF,
                           f"{name} capacitance {theirs['cap']:.4f} fF on the model, {ours['cap']:.4f} fF on the block")

    print(f"{label}: {'group':<20} {'ports':>5} {'setup diff':>11} {'hold diff':>10} {'cap diff':>9} "
          f"{'untimed':>8} {'bound':>6} {'estimates':>9}")
    for group, row in sorted(rows.items()):
        print(f"{label}: {group:<20} {row['ports']:>5} {row['max']:>+8.1f} ps {row['min']:>+7.1f} ps "
              f"{row['cap']:>+6.3f} fF {row['untimed']:>8} {row['bound']:>6} {row['estimates']:>9}")
    print(f"{label}: clock ports judged by their insertion: {' '.join(sorted(CLOCK_PORTS & set(block)))}")
    print(f"{label}: supply ports left out: {' '.join(supplies) or 'none'}")
    if bound:
        print(f"{label}: setup not compared, bound by a path delay exception: {' '.join(bound)}")

    # Compare the clock insertion of the clocks that time the ports
    for key in sorted(set(block_insertion) | set(model_insertion)):
        ours, theirs = block_insertion.get(key), model_insertion.get(key)
        if key[0] not in clocks:
            figure = f"{ours['min']:.1f} to {ours['max']:.1f} ps on the block" if ours else "absent on the block"
            print(f"{label}: insertion {key[0]} {key[1]} not compared, the clock times no port budget in this mode "
                  f"({figure}, {'absent' if theirs is None else 'present'} in the model)")
            continue
        if not checker.expect(ours is not None and theirs is not None, f"insertion of {key[0]} {key[1]} is on one side only"):
            continue
        note = " (estimate: a macro's clock pin is an extreme)" if ours["macro"] else ""
        print(f"{label}: insertion {key[0]} {key[1]}: block {ours['min']:.1f} to {ours['max']:.1f} ps, "
              f"model {theirs['min']:.1f} to {theirs['max']:.1f} ps{note}")
        for kind in ("min", "max"):
            checker.expect(abs(theirs[kind] - ours[kind]) <= INSERTION_TOLERANCE_PS,
                           f"{key[0]} {key[1]} {kind} insertion {theirs[kind]:.1f} ps on the model, {ours[kind]:.1f} ps on the block")
    for clock in sorted(clocks):
        checker.expect(any(key[0] == clock for key in block_insertion) and any(key[0] == clock for key in model_insertion),
                       f"clock {clock} of the port budgets has no insertion on one side")
    return checker.finish(f"{len(block)} signal ports, {len(bound)} setup paths bound by exceptions, "
                          f"insertion of {', '.join(sorted(clocks))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the wrapper of the timing model")
    wrapper.add_argument("--top", required=True, help="top module of the netlist")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    sdc = commands.add_parser("sdc", help="write the comparison constraints of one mode")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--block-out", required=True)
    sdc.add_argument("--model-out", required=True)
    lef = commands.add_parser("lef", help="check the LEF abstract")
    lef.add_argument("--top", required=True, help="macro of the LEF and top module of the netlist")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--limits", help="locked limits of the level, whose die goal the size must meet")
    timing = commands.add_parser("timing", help="check a timing model against the routed block")
    timing.add_argument("--block", required=True)
    timing.add_argument("--model", required=True)
    timing.add_argument("--sdc", required=True, help="the model's comparison constraints")
    timing.add_argument("--mode", required=True)
    timing.add_argument("--corner", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.out)
    elif args.command == "sdc":
        write_compare_sdcs(args.sdc, args.block_out, args.model_out)
    elif args.command == "lef":
        sys.exit(check_lef(args))
    else:
        sys.exit(check_timing(args))


if __name__ == "__main__":
    main()
