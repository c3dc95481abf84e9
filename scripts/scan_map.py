#!/usr/bin/env python3
"""Map the scan chain positions of a stitched netlist to RTL register bits"""
import argparse
import re
import sys
from collections import defaultdict

from scan_chains import CHAIN_COUNT, SPARE_PREFIX, read_record, trace
from scan_netlist import BUFFER, INVERTER, OUTPUT_PINS, SCAN_FLOP, Netlist

MAX_LENGTH = 1024
MAX_WIDTH = 1024
MACRO = "fakeram7_256x256"
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MERGE = re.compile(r"^OR[2-5]x")
ROOTS = {frozenset({"ck_fast", "ck_slow", "scan_clk"}): 0, frozenset({"pclk", "scan_clk"}): 1}
ROOT_NAMES = ("core", "apb")
MACRO_LEVELS = 4

# Synthesized flop names keep the RTL path, one bit index and a cell suffix
FLOP_NAME = re.compile(r"^(?P<path>.+?)(?:\[(?P<bit>\d+)\])?\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
RTL_PATH = re.compile(r"^[A-Za-z_]\w*(?:\[\d+\])?(?:\.[A-Za-z_]\w*(?:\[\d+\])?)*$")


def register_bit(instance):
    """RTL register path and bit of a flop instance, or None if the name does not parse"""
    match = FLOP_NAME.match(instance)
    if not match or not RTL_PATH.match(match.group("path")):
        return None
    bit = match.group("bit")
    return match.group("path"), (int(bit) if bit is not None else None)


def clock_ports(netlist, net):
    """Input ports above a clock net, through buffers, inverters, clock gates and OR cells"""
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            ports.add(net)
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        master, pins = netlist.instances[name]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            pending.append(pins["CLK"])
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            pending.append(pins["A"])
        elif CLOCK_MERGE.match(master) and pin == "Y":
            pending.extend(net for input_pin, net in pins.items() if input_pin != "Y")
        else:
            return None
    return frozenset(ports)


def clock_root(netlist, instance):
    """Root above a flop's clock pin, told by the clock ports that its OR cell merges

    The clock tree may clone a root OR cell, so the cell's name does not tell the root.
    """
    net = netlist.instances[instance][1].get("CLK", "")
    inversions = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"clock net {net} has no driver"
        name, pin = driver
        master, pins = netlist.instances[name]
        if CLOCK_MERGE.match(master) and pin == "Y":
            ports = clock_ports(netlist, net)
            if ports not in ROOTS:
                return None, f"{master} {name} merges {sorted(ports or [])}, no known root"
            if inversions % 2:
                return None, f"{inversions} inverters between {name} and the clock pin"
            return ROOTS[ports], ""
        if CLOCK_GATE.match(master) and pin == "GCLK":
            net = pins["CLK"]
        elif BUFFER.match(master) and pin == "Y":
            net = pins["A"]
        elif INVERTER.match(master) and pin == "Y":
            net = pins["A"]
            inversions += 1
        else:
            return None, f"clock net {net} is driven by {master} {name}"
    return None, "clock path longer than 64 cells"


def macro_levels(netlist, flops):
    """Flop stages from a macro read data pin to each flop, up to MACRO_LEVELS

    Level 1 flops take macro read data through logic on D (or on a clock gate's
    enable above them); level n flops take the output of a level n - 1 flop.
    """
    start = set()
    for name, (master, pins) in netlist.instances.items():
        if master == MACRO:
            text = pins.get("rd_out", "")
            start.update(net.strip() for net in text.strip("{}").split(",") if net.strip())
    if not start:
        raise ValueError(f"no {MACRO} read data nets found")
    levels = {}
    for level in range(1, MACRO_LEVELS + 1):
        reached = set()
        pending = list(start)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                master, pins = netlist.instances[instance]
                if instance in flops:
                    if pin in ("D", "CLK"):
                        reached.add(instance)
                elif master == MACRO or master.startswith("DFF"):
                    continue
                else:
                    pending.extend(out for port, out in pins.items() if port in OUTPUT_PINS and out)
        fresh = reached - levels.keys()
        for instance in fresh:
            levels[instance] = level
        start = {netlist.instances[instance][1]["QN"] for instance in fresh}
        if not start:
            break
    return levels


def write_include(path, netlist_path, registers, positions):
    """Deposit and read-back tasks of the RTL prediction run"""
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/scan_map.py from {netlist_path}, do not edit\n\n")
        out.write("task automatic deposit_registers();\n")
        for name, bits in registers.items():
            out.write(f"  value = dut.{name};\n")
            for bit, (chain, place) in sorted(bits.items()):
                out.write(f"  value[{bit}] = state[{chain}][{place}];\n")
            out.write(f"  force dut.{name} = value;\n  release dut.{name};\n")
        out.write("endtask\n\n")
        out.write("task automatic read_registers();\n")
        for name, bits in registers.items():
            out.write(f"  value = dut.{name};\n")
            for bit, (chain, place) in sorted(bits.items()):
                out.write(f"  captured[{chain}][{place}] = value[{bit}];\n")
        out.write("endtask\n\n")
        out.write("// Bits of each chained RTL register that no chain position names\n")
        out.write("function automatic int unchained_bits();\n  int count = 0;\n")
        for name, bits in registers.items():
            width = max(bits) + 1
            out.write(f"  if ($bits(dut.{name}) != {width}) begin\n"
                      f"    $display(\"scan map: {name} has %0d bits, {len(bits)} on chains\", "
                      f"$bits(dut.{name}));\n"
                      f"    count += $bits(dut.{name}) - {len(bits)};\n  end\n")
            if len(bits) != width:
                out.write(f"  $display(\"scan map: {name} has {width - len(bits)} bits below "
                          f"bit {width - 1} on no chain\");\n  count += {width - len(bits)};\n")
        out.write("  return count;\nendfunction\n")
        out.write(f"\nlocalparam int MAPPED_BITS = {len(positions)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="chain table of the stitching step")
    parser.add_argument("--map", required=True, help="table of every chain position")
    parser.add_argument("--include", required=True, help="tasks for the RTL prediction run")
    parser.add_argument("--positions", required=True, help="root and macro level per position, for $readmemh")
    parser.add_argument("--lengths", required=True, help="chain lengths, for $readmemh")
    args = parser.parse_args()

    print(f"scan_map: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    record = read_record(args.record)
    if sorted(record) != list(range(CHAIN_COUNT)):
        print(f"scan_map: FAIL record lists chains {sorted(record)}")
        return 1
    failures = 0

    # Trace the chains against the stitching record
    chains = []
    for chain in range(CHAIN_COUNT):
        flops, inversions, problems = trace(netlist, chain)
        length, first, last = record[chain]
        if len(flops) != length or not flops or flops[0] != first or flops[-1] != last:
            problems.append(f"traced {len(flops)} flops, the record says {length} from {first} to {last}")
        if inversions % 2:
            problems.append(f"{inversions} inverters off the flops flip the chain's parity")
        if len(flops) > MAX_LENGTH:
            problems.append(f"{len(flops)} flops, the testbench takes {MAX_LENGTH}")
        for problem in problems:
            print(f"scan_map: FAIL chain {chain} {problem}")
        failures += len(problems)
        chains.append(flops)
    chained = {flop for flops in chains for flop in flops}
    scan = {name for name, (master, _) in netlist.instances.items()
            if SCAN_FLOP.match(master) and not name.startswith(SPARE_PREFIX)}
    if scan - chained:
        print(f"scan_map: FAIL {len(scan - chained)} scan flops on no chain")
        failures += 1

    # Name the RTL register bit, clock root and macro level of every position
    levels = macro_levels(netlist, scan)

    registers = defaultdict(dict)
    scalar = {}
    positions = {}
    owners = {}
    for chain, flops in enumerate(chains):
        for place, instance in enumerate(flops):
            mapped = register_bit(instance)
            if mapped is None:
                print(f"scan_map: FAIL chain {chain} position {place}: no RTL register in {instance}")
                failures += 1
                continue
            name, bit = mapped
            root, problem = clock_root(netlist, instance)
            if root is None:
                print(f"scan_map: FAIL chain {chain} position {place}: {instance}: {problem}")
                failures += 1
                continue
            bits = registers[name]
            key = (name, bit)
            if key in owners:
                print(f"scan_map: FAIL {instance} and {owners[key]} both name {name} bit {bit}")
                failures += 1
                continue
            owners[key] = instance
            if scalar.setdefault(name, bit is None) != (bit is None):
                print(f"scan_map: FAIL {name} is named both with and without a bit index")
                failures += 1
                continue
            if bit is not None and bit >= MAX_WIDTH:
                print(f"scan_map: FAIL {instance}: bit {bit} beyond the testbench's {MAX_WIDTH}")
                failures += 1
                continue
            bits[bit if bit is not None else 0] = (chain, place)
            positions[(chain, place)] = (instance, name, bit, root, levels.get(instance, 0))
    if failures:
        print(f"scan_map: FAIL {failures} findings")
        return 1

    # Write the tables
    with open(args.map, "w") as out:
        out.write(f"# Generated by scripts/scan_map.py from {args.netlist}, do not edit\n")
        out.write("# chain position root macro_level instance rtl_register bit\n")
        for (chain, place), (instance, name, bit, root, level) in sorted(positions.items()):
            out.write(f"{chain} {place} {ROOT_NAMES[root]} {level} {instance} {name} "
                      f"{bit if bit is not None else '-'}\n")
    with open(args.positions, "w") as out:
        for chain, flops in enumerate(chains):
            out.write(f"@{chain * MAX_LENGTH:x}\n")
            for place in range(len(flops)):
                _, _, _, root, level = positions[(chain, place)]
                out.write(f"{root << 4 | level:02x}\n")
    with open(args.lengths, "w") as out:
        for flops in chains:
            out.write(f"{len(flops):03x}\n")
    write_include(args.include, args.netlist, registers, positions)

    # Summarize
    per_root = defaultdict(int)
    per_level = defaultdict(int)
    for _, _, _, root, level in positions.values():
        per_root[ROOT_NAMES[root]] += 1
        per_level[level] += 1
    print(f"scan_map: {len(positions)} positions on {CHAIN_COUNT} chains name bits of "
          f"{len(registers)} RTL registers")
    print("scan_map: " + ", ".join(f"{count} on the {root} root" for root, count in sorted(per_root.items())))
    print("scan_map: macro levels " + ", ".join(
        f"{level}: {count}" for level, count in sorted(per_level.items())) + " (0: none within "
          f"{MACRO_LEVELS})")
    print(f"scan_map: wrote {args.map}, {args.include}, {args.positions}, {args.lengths}")
    print("scan_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
