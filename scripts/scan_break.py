#!/usr/bin/env python3
"""Broken copy of a stitched netlist for the scan testbench's negative runs"""
import argparse
import re
import sys

from scan_chains import trace
from scan_netlist import STATEMENT, net_name, Netlist

SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def tie_to_port(args):
    """Tie one pin of each named instance to a port, scan_en unless named after an ="""
    with open(args.netlist) as source:
        statements = source.read().split(";")
    pins = {}
    for target in args.target:
        stem, pin = target.rsplit(":", 1)
        pin, _, port = pin.partition("=")
        pins[stem] = (pin, port or "scan_en")
    changed = []
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match:
            continue
        name = net_name(match.group(2))
        for stem, (pin, port) in pins.items():
            if name == stem or name.startswith(stem + "$"):
                statements[index], count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({port})",
                                                   statement)
                if count:
                    changed.append(f"{name} pin {pin} takes {port}")
    if len(changed) != len(pins):
        print(f"scan_break: FAIL found {len(changed)} of {len(pins)} pins")
        return 1
    with open(args.out, "w") as out:
        out.write(";".join(statements))
    for item in changed:
        print(f"scan_break: tie: {item}")
    print(f"scan_break: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", choices=["cut", "swap", "invert", "tie"], required=True)
    parser.add_argument("--target", action="append", required=True, metavar="CHAIN:FLOP|INSTANCE:PIN",
                        help="flop by chain and place (0 is next to scan_in), swap takes two; "
                             "instance, pin and =port for tie")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Tie a pin to a port, by default scan_en, which is high all through the shift and low after it
    if args.mode == "tie":
        return tie_to_port(args)

    # Find the flops on their chains
    netlist = Netlist(args.netlist)
    targets = []
    for link in args.target:
        chain, place = (int(value) for value in link.split(":"))
        flops, _, problems = trace(netlist, chain)
        if problems or place >= len(flops):
            print(f"scan_break: FAIL chain {chain} has no flop {place} ({'; '.join(problems)})")
            return 1
        targets.append(flops[place])
    if len(targets) != (2 if args.mode == "swap" else 1):
        print(f"scan_break: FAIL {args.mode} takes {2 if args.mode == 'swap' else 1} links")
        return 1

    # Swap or clear the scan input text of the targets
    with open(args.netlist) as source:
        statements = source.read().split(";")
    places = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if match and net_name(match.group(2)) in targets:
            places[net_name(match.group(2))] = index
    if len(places) != len(targets):
        print(f"scan_break: FAIL found {len(places)} of {len(targets)} flops in the text")
        return 1
    inputs = {name: SCAN_INPUT.search(statements[places[name]]).group(1) for name in targets}
    if args.mode == "swap":
        replacement = {targets[0]: inputs[targets[1]], targets[1]: inputs[targets[0]]}
    elif args.mode == "invert":
        replacement = {targets[0]: "scan_break_inverted"}
    else:
        replacement = {targets[0]: ""}
    for name, net in replacement.items():
        statements[places[name]] = SCAN_INPUT.sub(lambda _: f".SI({net})", statements[places[name]],
                                                  count=1)
    # Put one inverter into the link, ahead of the module's end
    if args.mode == "invert":
        last = max(index for index, statement in enumerate(statements) if "endmodule" in statement)
        extra = (f"\n wire scan_break_inverted;\n INVx1_ASAP7_75t_R scan_break_inverter "
                 f"(.A({inputs[targets[0]]}), .Y(scan_break_inverted));")
        statements[last - 1] += ";" + extra[:-1]
    with open(args.out, "w") as out:
        out.write(";".join(statements))

    for name in targets:
        old = inputs[name]
        new = replacement[name] or "nothing"
        print(f"scan_break: {args.mode}: {name} takes SI from {new} instead of {old}")
    print(f"scan_break: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
