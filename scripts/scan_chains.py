#!/usr/bin/env python3
"""Scan chain lengths of a netlist"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def read_cells(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    cells = []
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, pins = match.groups()
        cells.append((master, name, dict(CONNECTION.findall(pins))))
    return cells


def trace(cells, chains):
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (master, name, pins)
    # Spare flip-flops stay out of the chains, also once a change uses one
    flops = sum(1 for master, name, _ in cells if FLOP.match(master) and not name.lstrip("\\").startswith("spare_"))
    spares = sum(1 for master, name, _ in cells if FLOP.match(master) and name.lstrip("\\").startswith("spare_"))
    print("scan_chains: %d spare flip-flops left out of the chains" % spares)

    # Walk each chain back from scan_out to scan_in
    lengths, inversions, faults, seen = [], [], [], set()
    for chain in range(chains):
        net, start = "scan_out[%d]" % chain, "scan_in[%d]" % chain
        length, inverted, fault = 0, 0, None
        while net != start:
            if net not in drivers:
                fault = "net %s has no driver" % net
                break
            master, name, pins = drivers[net]
            if FLOP.match(master):
                if name in seen:
                    fault = "%s is on two chains" % name
                    break
                seen.add(name)
                length += 1
                net = pins.get("SCD", "")
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = pins.get("A", "")
            else:
                fault = "%s (%s) drives the chain" % (name, master)
                break
        lengths.append(length)
        inversions.append(inverted)
        faults.append(fault)
    return flops, lengths, inversions, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the expected lengths as plusargs to this file")
    args = parser.parse_args()

    print("scan_chains: reading %s" % args.netlist, flush=True)
    cells = read_cells(args.netlist)
    flops, lengths, inversions, faults = trace(cells, args.chains)

    # Report each chain
    for chain, (length, inverted, fault) in enumerate(zip(lengths, inversions, faults)):
        state = "broken: %s" % fault if fault else ("inverting" if inverted else "ok")
        print("scan_chains: chain %d, %d flip-flops, %s" % (chain, length, state))
    print("scan_chains: %d of %d scan flip-flops on the chains, lengths %d to %d"
          % (sum(lengths), flops, min(lengths), max(lengths)))

    # Judge the stitching
    errors = ["chain %d is broken" % chain for chain, fault in enumerate(faults) if fault]
    if sum(lengths) != flops:
        errors.append("%d scan flip-flops are on no chain" % (flops - sum(lengths)))
    if max(lengths) - min(lengths) > 1:
        errors.append("chains differ by more than one flip-flop")
    for error in errors:
        print("scan_chains: FAIL %s" % error)
    if errors:
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, length in enumerate(lengths):
                out.write("+chain_length%d=%d\n" % (chain, length))
        print("scan_chains: wrote %s" % args.plusargs)


if __name__ == "__main__":
    main()
