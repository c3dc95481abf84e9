#!/usr/bin/env python3
"""Scan chain trace of a placed netlist"""
import argparse
import re
import sys

from scan_netlist import INVERTER, PLAIN_FLOP, SCAN_FLOP, Netlist

CHAIN_COUNT = 16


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
    parser.add_argument("--lengths", help="write the recorded chain lengths here for the testbench")
    args = parser.parse_args()

    failures = 0
    print(f"scan_chains: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    record = read_record(args.record)
    if sorted(record) != list(range(CHAIN_COUNT)):
        print(f"scan_chains: FAIL record lists chains {sorted(record)}")
        return 1

    # Count the flops of both kinds
    scan = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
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

    # Trace every chain and compare it with the record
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

    if failures:
        print(f"scan_chains: FAIL {failures} findings")
        return 1
    print(f"scan_chains: PASS {CHAIN_COUNT} chains, {len(chained)} flops, "
          f"{len(plain)} non-scan flops under {args.plain_scope.rstrip('.')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
