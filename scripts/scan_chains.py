#!/usr/bin/env python3
"""Scan chain trace of a placed netlist"""
import argparse
import re
import sys

from scan_netlist import BUFFER, INVERTER, PLAIN_FLOP, SCAN_FLOP, Netlist, net_name

CHAIN_COUNT = 16
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MERGE = re.compile(r"^OR[2-5]x")
ASYNC_FLOP = re.compile(r"^DFFASR")
SPARE_PREFIX = "spare_"
UNGATED_CLOCKS = ("ck_fast", "ck_slow", "pclk")
ASYNC_PORTS = ("rst_n", "presetn", "rate_sel")
MACRO_OUTPUTS = ("rd_out",)
MACRO_SLOT = re.compile(r"^u_(ingress|middle|egress|replication)\.(?:.*\.)?u_sram_(\d+)\.u_macro$")
STAGES = ("ingress", "middle", "egress", "replication")


def read_record(path):
    """Chain table written by the stitching step: chain, length, first and last flop"""
    chains = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            chain, length, first, last = line.split()
            unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
            chains[int(chain)] = (int(length), unescape(first), unescape(last))
    return chains


def add_macro_drivers(netlist):
    """Enter the macros' read data bits as drivers; the reader keeps a bus connection as one text"""
    for name, (master, pins) in netlist.instances.items():
        for pin in MACRO_OUTPUTS:
            if pin in pins:
                for bit in pins[pin].strip("{} \n").split(","):
                    netlist.drivers[net_name(bit)] = (name, pin)


def source(netlist, net):
    """Port or (instance, pin) that drives a net, past buffers and inverters"""
    for _ in range(256):
        if net in netlist.inputs:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        master, pins = netlist.instances[name]
        if not (BUFFER.match(master) or INVERTER.match(master)) or "A" not in pins:
            return driver
        net = pins["A"]
    return None


def clock_ports(netlist, instance):
    """Input ports that reach a flop's clock pin through repeaters, clock gates and OR cells

    A clock gate is followed through CLK only, so the enable of a scan arm is not taken
    for a clock. Any other cell on the clock path is returned as a problem.
    """
    ports, problems = set(), []
    pending, seen = [netlist.instances[instance][1].get("CLK", "")], set()
    while pending:
        start = source(netlist, pending.pop())
        if start is None or start in seen:
            if start is None:
                problems.append("a clock net without a driver")
            continue
        seen.add(start)
        if isinstance(start, str):
            ports.add(start)
            continue
        name, pin = start
        master, pins = netlist.instances[name]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            pending.append(pins["CLK"])
        elif CLOCK_MERGE.match(master) and pin == "Y":
            pending.extend(net for input_pin, net in pins.items() if input_pin != "Y")
        else:
            problems.append(f"{master} {name} on the clock path")
    return ports, problems


def first_stage(netlist, instance, clocks):
    """True for a flop whose D comes from a port that no clock times or from a flop of other clocks

    None where D has no driver, which the caller reports.
    """
    start = source(netlist, netlist.instances[instance][1].get("D", ""))
    if isinstance(start, str):
        return start in ASYNC_PORTS
    if start is None:
        return None
    master = netlist.instances[start[0]][0]
    if not (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)):
        return False
    return clocks[start[0]] != clocks[instance]


def plain_class(netlist, instance, clocks):
    """Reason for a non-scan flop, or None if nothing allows it"""
    master, pins = netlist.instances[instance]
    start = source(netlist, pins.get("CLK", ""))
    if isinstance(start, str) and start in UNGATED_CLOCKS:
        return f"ungated {start}"
    if ASYNC_FLOP.match(master):
        return "asynchronous set or clear"
    # Reset synchronizer timed stages follow the asynchronous stage on the same clocks
    chain = instance
    for stage in (1, 2):
        start = source(netlist, netlist.instances[chain][1].get("D", ""))
        if not isinstance(start, tuple) or clocks.get(start[0]) != clocks[instance]:
            return None
        if ASYNC_FLOP.match(netlist.instances[start[0]][0]):
            return f"reset synchronizer, timed stage {stage}"
        if not PLAIN_FLOP.match(netlist.instances[start[0]][0]):
            return None
        chain = start[0]
    return None


def write_macro_probes(netlist, master, netlist_path, path):
    """Enable and write probes of every macro for the shift testbench, by stage and index

    Returns the number of macros, or None where a macro name tells no stage.
    """
    macros = []
    for name, (cell, _) in netlist.instances.items():
        if cell != master:
            continue
        match = MACRO_SLOT.match(name)
        if not match:
            print(f"scan_chains: FAIL macro {name} has no stage and index")
            return None
        macros.append((STAGES.index(match.group(1)), int(match.group(2)), name))
    if not macros:
        print(f"scan_chains: FAIL no {master} macro in the netlist")
        return None
    macros.sort()
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/scan_chains.py from {netlist_path}, do not edit\n\n")
        out.write(f"localparam int MAPPED_MACROS = {len(macros)};\n")
        for signal, pin in (("macro_ce", "ce_in"), ("macro_we", "we_in")):
            probes = ",\n".join(f"  dut.\\{name} .{pin}" for _, _, name in macros)
            out.write(f"\nassign {signal} = {{\n{probes}\n}};\n")
    return len(macros)


def trace(netlist, chain):
    """Walk one chain from scan_in to scan_out; returns flops, extra inversions, problems"""
    flops = []
    inversions = 0
    problems = []
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        # Functional output ports hang off the port registers' links, so only scan_out ends a chain
        endpoints = [endpoint for endpoint in netlist.follow(net)
                     if endpoint[0] == "si" or endpoint[1].startswith("scan_out[")]
        if len(endpoints) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in endpoints) or "nothing"
            problems.append(f"after {len(flops)} flops, {net} reaches {names}")
            break
        kind, name, inverted = endpoints[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problems.append(f"ends on {name}")
            break
        if name in seen:
            problems.append(f"loops back to {name}")
            break
        seen.add(name)
        flops.append(name)
        net = netlist.instances[name][1].get("QN", "")
        if not net:
            problems.append(f"{name} has no QN net")
            break
    return flops, inversions, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="chain table of the stitching step")
    parser.add_argument("--non-scan", type=int, required=True, help="expected count of non-scan flops")
    parser.add_argument("--plain-scope", default="u_clock_control.",
                        help="instance prefix that every non-scan flop must carry")
    parser.add_argument("--end-clocks", default="ck_fast,ck_slow",
                        help="clocks that time scan_out in the functional modes; every chain end must take all of them")
    parser.add_argument("--lengths", help="write the recorded chain lengths here for the testbench")
    parser.add_argument("--macro", default="fakeram7_256x256", help="master of the macros")
    parser.add_argument("--macro-include", help="write the macros' enable probes here for the testbench")
    args = parser.parse_args()

    failures = 0
    print(f"scan_chains: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    add_macro_drivers(netlist)
    record = read_record(args.record)
    if sorted(record) != list(range(CHAIN_COUNT)):
        print(f"scan_chains: FAIL record lists chains {sorted(record)}")
        return 1

    # Set the spare flops aside: they sit on no chain, with every input on a tie-low cell
    spares = [name for name, (master, _) in netlist.instances.items()
              if name.startswith(SPARE_PREFIX) and SCAN_FLOP.match(master)]
    for name in spares:
        pins = netlist.instances[name][1]
        for pin in ("CLK", "D", "SI", "SE"):
            driver = netlist.drivers.get(pins.get(pin))
            if driver is None or not netlist.instances[driver[0]][0].startswith("TIELO"):
                print(f"scan_chains: FAIL spare flop {name} pin {pin} is not tied low")
                failures += 1
    print(f"scan_chains: {len(spares)} spare flops set aside")

    # Count the flops of both kinds
    scan = [name for name, (master, _) in netlist.instances.items()
            if SCAN_FLOP.match(master) and name not in spares]
    plain = sorted((name, master) for name, (master, _) in netlist.instances.items()
                   if PLAIN_FLOP.match(master))
    print(f"scan_chains: {len(scan)} scan flops, {len(plain)} non-scan flops")
    if len(plain) != args.non_scan:
        print(f"scan_chains: FAIL {len(plain)} non-scan flops, expected {args.non_scan}")
        failures += 1
    outside = [name for name, _ in plain if not name.startswith(args.plain_scope)]
    for name in outside:
        print(f"scan_chains: FAIL non-scan flop outside {args.plain_scope.rstrip('.')}: {name}")
    failures += len(outside)

    # Find the clock ports of every flop
    clocks = {}
    for name, (master, _) in netlist.instances.items():
        if (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)) and name not in spares:
            ports, problems = clock_ports(netlist, name)
            clocks[name] = frozenset(ports)
            for problem in problems:
                print(f"scan_chains: FAIL {name}: {problem}")
            failures += len(problems)

    # Allow a non-scan flop only on an ungated clock or in a reset synchronizer
    classes = {}
    for name, _ in plain:
        kind = plain_class(netlist, name, clocks)
        if kind is None:
            print(f"scan_chains: FAIL non-scan flop {name} on {', '.join(sorted(clocks[name]))}, "
                  "neither on an ungated clock nor in a reset synchronizer")
            failures += 1
        else:
            classes[kind] = classes.get(kind, 0) + 1
    for kind, count in sorted(classes.items()):
        print(f"scan_chains: {count:>5} non-scan flops, {kind}")

    # Trace every chain and compare it with the record
    end_clocks = set(args.end_clocks.split(","))
    chained = set()
    print(f"scan_chains: {'chain':>5} {'length':>7} {'record':>7} {'inverters':>9}  first / last")
    for chain in range(CHAIN_COUNT):
        flops, inversions, problems = trace(netlist, chain)
        length, first, last = record[chain]
        print(f"scan_chains: {chain:>5} {len(flops):>7} {length:>7} {inversions:>9}  "
              f"{flops[0] if flops else '-'} / {flops[-1] if flops else '-'}")
        if len(flops) != length:
            problems.append(f"traced {len(flops)} flops, the record says {length}")
        elif flops[0] != first or flops[-1] != last:
            problems.append(f"ends are {flops[0]} / {flops[-1]}, the record says {first} / {last}")
        if inversions % 2:
            problems.append(f"{inversions} inverters off the flops flip the chain's parity")
        if flops and not end_clocks <= clocks[flops[-1]]:
            problems.append(f"ends on {flops[-1]}, clocked from {', '.join(sorted(clocks[flops[-1]]))}, "
                            f"while {', '.join(sorted(end_clocks))} time scan_out")
        synchronizer = first_stage(netlist, flops[-1], clocks) if flops else False
        if synchronizer is None:
            problems.append(f"ends on {flops[-1]}, whose D has no driver")
        elif synchronizer:
            problems.append(f"ends on {flops[-1]}, the first stage of a synchronizer")
        overlap = chained.intersection(flops)
        if overlap:
            problems.append(f"{len(overlap)} flops also sit on an earlier chain")
        chained.update(flops)
        for problem in problems:
            print(f"scan_chains: FAIL chain {chain} {problem}")
        failures += len(problems)

    missing = len(scan) - len(chained)
    if missing:
        print(f"scan_chains: FAIL {missing} scan flops on no chain")
        failures += 1

    if args.lengths:
        with open(args.lengths, "w") as table:
            for chain in range(CHAIN_COUNT):
                table.write(f"{record[chain][0]:03x}\n")
        print(f"scan_chains: wrote {args.lengths}")
    if args.macro_include:
        count = write_macro_probes(netlist, args.macro, args.netlist, args.macro_include)
        if count is None:
            failures += 1
        else:
            print(f"scan_chains: wrote the probes of {count} {args.macro} macros to {args.macro_include}")

    if failures:
        print(f"scan_chains: FAIL {failures} findings")
        return 1
    print(f"scan_chains: PASS {CHAIN_COUNT} chains, {len(chained)} flops, "
          f"{len(plain)} non-scan flops under {args.plain_scope.rstrip('.')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
