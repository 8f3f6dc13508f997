#!/usr/bin/env python3
"""Faults in a layout netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")


# List each cell with the bounds of its statement
def instances(text):
    for match in INSTANCE.finditer(text):
        end = text.index(";", match.end())
        yield match.group(1), match.group(2), match.start(), end


def rewire(text, start, end, pin, value):
    statement = text[start:end]
    changed, count = re.subn(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s]*)\s*\)" % pin,
                             lambda match: match.group(1) + value + ")", statement, count=1)
    if not count:
        sys.exit("damage_netlist: no pin %s" % pin)
    return text[:start] + changed + text[end:]


# Tie the scan input of the first scan flip-flop to 0
def cut_chain(text):
    for master, name, start, end in instances(text):
        if FLOP.match(master):
            print("damage_netlist: %s SCD tied to 0" % name)
            return rewire(text, start, end, "SCD", "1'b0")
    sys.exit("damage_netlist: no scan flip-flop")


# Tie high the reset of a flip-flop named in part
def free_reset_named(text, part):
    for master, name, start, end in instances(text):
        if FLOP.match(master) and part in name:
            print("damage_netlist: %s RESET_B tied to 1" % name)
            return rewire(text, start, end, "RESET_B", "1'b1")
    sys.exit("damage_netlist: no flip-flop named like %s" % part)


# Tie high the reset of the flip-flop that drives an output port
def free_reset(text, port):
    cells = list(instances(text))
    net = port
    for _ in range(16):
        for master, name, start, end in cells:
            statement = text[start:end]
            output = re.search(r"\.(X|Y|Q)\s*\(\s*%s\s*\)" % re.escape(net), statement)
            if not output:
                continue
            if FLOP.match(master):
                print("damage_netlist: %s (drives %s) RESET_B tied to 1" % (name, port))
                return rewire(text, start, end, "RESET_B", "1'b1")
            if not PASS_THROUGH.match(master):
                sys.exit("damage_netlist: %s (%s) drives %s" % (name, master, port))
            net = re.search(r"\.A\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement).group(1).strip()
            break
        else:
            sys.exit("damage_netlist: no driver of %s" % net)
    sys.exit("damage_netlist: no flip-flop drives %s" % port)


# Tie the top bit of one coefficient macro's test data to 0
def stuck_test_data(text):
    match = re.search(r"^\s*RM_IHPSG13_1P_512x64_c2_bm_bist\s+(\\\S+|\w+)\s*\(", text, re.M)
    if not match:
        sys.exit("damage_netlist: no 512x64 macro")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"(\.A_BIST_DIN\s*\(\s*\{\s*)(\\\S+\s|[^,\s]+)", lambda found: found.group(1) + "1'b0", statement, count=1)
    if not count:
        sys.exit("damage_netlist: no A_BIST_DIN on %s" % match.group(1))
    print("damage_netlist: %s A_BIST_DIN[63] tied to 0" % match.group(1))
    return text[:match.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-chain", "free-reset", "stuck-test-data"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="pix_ready")
    parser.add_argument("--flop", help="free this flip-flop instead of the output port's")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.fault == "cut-chain":
        text = cut_chain(text)
    elif args.fault == "stuck-test-data":
        text = stuck_test_data(text)
    elif args.flop:
        text = free_reset_named(text, args.flop)
    else:
        text = free_reset(text, args.port)
    open(args.target, "w").write(text)
    print("damage_netlist: wrote %s" % args.target)


if __name__ == "__main__":
    main()
