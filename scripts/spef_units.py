#!/usr/bin/env python3
"""Fold a SPEF file's capacitance scale into its values

The flow writes the slow and fast parasitics as one extraction whose
*C_UNIT line carries the corner's scale (1.12 PF, 0.88 PF). Readers that
take only the standard multipliers of a unit may refuse such a line, or
read it as 1 PF. This writes the same parasitics with every capacitance
multiplied by the scale and *C_UNIT 1 PF, and fails on any line of a
capacitance section that it cannot read.
"""

import argparse
import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def fail(message):
    print("spef_units: FAIL: " + message)
    sys.exit(1)


def scaled(text, scale, where):
    if not NUMBER.match(text):
        fail("%s: %r is not a number" % (where, text))
    return "%.7g" % (float(text) * scale)


def main():
    parser = argparse.ArgumentParser(description="Write a SPEF file with its capacitance scale folded into the values")
    parser.add_argument("spef", help="SPEF file whose *C_UNIT is a multiple of PF")
    parser.add_argument("-o", "--output", required=True, help="SPEF file to write, with *C_UNIT 1 PF")
    args = parser.parse_args()

    try:
        source = open(args.spef)
    except OSError as error:
        fail("cannot read %s: %s" % (args.spef, error))
    out = open(args.output, "w")

    scale = None
    section = None
    nets = caps = 0
    total_in = total_out = 0.0
    for number, line in enumerate(source, 1):
        where = "%s:%d" % (args.spef, number)
        text = line.rstrip("\n")
        words = text.split()
        if scale is None:
            match = UNIT.match(text)
            if match:
                if match.group(2) != "PF" or not NUMBER.match(match.group(1)) or float(match.group(1)) <= 0:
                    fail("%s: capacitance unit %r is not a positive multiple of PF" % (where, text))
                scale = float(match.group(1))
                out.write("*C_UNIT 1 PF\n")
                continue
            if words and words[0] in ("*D_NET", "*R_NET", "*CAP"):
                fail("%s: a net comes before the *C_UNIT line" % where)
            out.write(line)
            continue
        if UNIT.match(text):
            fail("%s: a second *C_UNIT line" % where)
        if words and words[0] == "*D_NET":
            if len(words) != 3:
                fail("%s: cannot read the net header %r" % (where, text))
            nets += 1
            section = None
            out.write("*D_NET %s %s\n" % (words[1], scaled(words[2], scale, where)))
            continue
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*R_NET":
                fail("%s: reduced nets are not read" % where)
            out.write(line)
            continue
        if section == "*CAP" and words:
            # index, one node (to ground) or two (coupling), value
            if len(words) not in (3, 4) or not words[0].isdigit():
                fail("%s: cannot read the capacitance %r" % (where, text))
            value = scaled(words[-1], scale, where)
            total_in += float(words[-1])
            total_out += float(value)
            caps += 1
            out.write(" ".join(words[:-1] + [value]) + "\n")
            continue
        if section == "*CONN" and "*L" in words:
            fail("%s: a load capacitance in a connection, which is not read" % where)
        out.write(line)
    out.close()

    if scale is None:
        fail("%s has no *C_UNIT line" % args.spef)
    if not nets or not caps:
        fail("%s has %d nets and %d capacitances" % (args.spef, nets, caps))
    if abs(total_out - total_in * scale) > 1e-6 * total_in * scale:
        fail("the written capacitance %.6g pF is not %.6g times the %.6g read" % (total_out, scale, total_in))
    print("spef_units: %s: %d nets, %d capacitances, scale %g folded in, %.4f pF in all, written as %s with *C_UNIT 1 PF"
          % (args.spef, nets, caps, scale, total_out, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
