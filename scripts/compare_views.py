#!/usr/bin/env python3
"""Timing models against the block's own port timing, and the clock table"""

import argparse
import os
import re
import sys

TOLERANCE_NS = 0.010


def fail(message):
    print("compare_views: FAIL: " + message)
    sys.exit(1)


def read_ports(path):
    if not os.path.isfile(path):
        fail("no port timing at %s" % path)
    margins = {}
    for number, line in enumerate(open(path), start=1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "through") or fields[2] not in ("max", "min"):
            fail("%s line %d is not 'port direction check margin': %r" % (path, number, line.strip()))
        # a path from an input straight to an output is kept apart, by its delay
        port = fields[0] + ">" if fields[1] == "through" else fields[0]
        margins[(port, fields[2])] = (fields[1], None if fields[3] == "none" else float(fields[3]))
    if not margins:
        fail("%s holds no ports" % path)
    return margins


def read_clock(path):
    if not os.path.isfile(path):
        fail("no clock figures at %s" % path)
    text = open(path).read()
    head = re.search(r"clock (\S+) mode (\S+) corner (\S+)", text)
    flops = re.search(r"registers (\d+) min (\S+) max (\S+) mean (\S+) spread (\S+)", text)
    reference = re.search(r"budget_reference (\S+)", text)
    macros = re.search(r"macros (\d+) min (\S+) max (\S+)", text)
    if not (head and flops and reference):
        fail("%s lacks the clock, register or reference line" % path)
    return {"clock": head.group(1), "mode": head.group(2), "corner": head.group(3), "registers": int(flops.group(1)),
            "min": float(flops.group(2)), "max": float(flops.group(3)), "mean": float(flops.group(4)),
            "spread": float(flops.group(5)), "reference": float(reference.group(1)),
            "macro_min": float(macros.group(2)) if macros else None, "macro_max": float(macros.group(3)) if macros else None}


def main():
    parser = argparse.ArgumentParser(description="Compare each timing model's port timing with the flat block's")
    parser.add_argument("--pair", nargs=3, action="append", default=[], metavar=("NAME", "BLOCK", "MODEL"),
                        help="a view's name, the block's port timing and the model's")
    parser.add_argument("--clock", nargs="+", default=[], help="clock figures of each view session")
    parser.add_argument("--report", help="text file for the comparison")
    parser.add_argument("--clock-report", help="text file for the clock table")
    arguments = parser.parse_args()
    if not arguments.pair:
        fail("no view to compare")

    lines = ["Port margins referred to the clock pin, flat block on extracted parasitics against its model, in ns",
             "(max: setup margin, min: hold margin; a negative hold margin at an input is a minimum outside delay;",
             "PORT> is the longest (max) or shortest (min) delay from that port straight to an output port)", "",
             "%-12s %-14s %-5s %9s %9s %8s" % ("view", "port", "check", "block", "model", "diff")]
    worst, failed = 0.0, []
    for name, block_path, model_path in arguments.pair:
        block, model = read_ports(block_path), read_ports(model_path)
        if set(block) != set(model):
            failed.append("%s: the block and the model probe different ports" % name)
            continue
        for key in sorted(block):
            ours, theirs = block[key][1], model[key][1]
            if ours is None or theirs is None:
                if ours is not theirs:
                    failed.append("%s: %s %s is timed on one side only" % (name, key[0], key[1]))
                lines.append("%-12s %-14s %-5s %9s %9s %8s" % (name, key[0], key[1], ours, theirs, "-"))
                continue
            difference = theirs - ours
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_NS:
                failed.append("%s: %s %s differs by %.4f ns" % (name, key[0], key[1], difference))
            lines.append("%-12s %-14s %-5s %9.4f %9.4f %+8.4f" % (name, key[0], key[1], ours, theirs, difference))
    lines += ["", "largest difference %.4f ns over %d views (at most %.3f)" % (worst, len(arguments.pair), TOLERANCE_NS)]

    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("compare_views: wrote %s" % arguments.report)

    # Clock insertion per corner
    if arguments.clock:
        table = ["Clock insertion at the registers, midway between early and late, in ns", "",
                 "%-6s %-8s %-6s %6s %6s %6s %6s %6s %9s  %s" % ("mode", "clock", "corner", "regs", "min", "max", "mean", "spread",
                                                              "reference", "macros")]
        for path in arguments.clock:
            clock = read_clock(path)
            macros = "%.3f to %.3f" % (clock["macro_min"], clock["macro_max"]) if clock["macro_min"] is not None else "-"
            table.append("%-6s %-8s %-6s %6d %6.3f %6.3f %6.3f %6.3f %9.3f  %s" % (
                clock["mode"], clock["clock"], clock["corner"], clock["registers"], clock["min"], clock["max"],
                clock["mean"], clock["spread"], clock["reference"], macros))
        table += ["", "reference: the mean arrival that the port budgets count from (mean_clock_arrival)"]
        for line in table:
            print(line)
        if arguments.clock_report:
            with open(arguments.clock_report, "w") as stream:
                stream.write("\n".join(table) + "\n")
            print("compare_views: wrote %s" % arguments.clock_report)
    for message in failed:
        print("compare_views: FAIL " + message)
    if failed:
        return 1
    print("compare_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
