#!/usr/bin/env python3
"""Cell area by unit and by class, from synthesis area reports."""

import argparse
import sys

CLASSES = ("flops", "gates", "bufinv", "tie", "logic")
NAMES = {"flops": "flip-flops (scan size)", "gates": "clock gates", "bufinv": "buffers and inverters",
         "tie": "tie cells", "logic": "other logic"}


# Read one report: unit -> dict of fields
def read_report(path):
    units = {}
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "unit":
            header = ["cells", "nflops", "macros"] + list(CLASSES) + ["total"]
            continue
        if header is None or len(words) != len(header) + 1:
            sys.exit("area_table: unreadable line in %s: %s" % (path, line.rstrip()))
        units[words[0]] = dict(zip(header, (float(value) for value in words[1:])))
    if "(all)" not in units:
        sys.exit("area_table: no (all) row in %s" % path)
    return units


# Group a unit two levels deep into its block, so small gates join their unit
def block_of(unit):
    parts = unit.split("/")
    if len(parts) > 1 and not parts[1].startswith("u_gate") and not parts[1].startswith("g_stage"):
        return unit if not parts[1].startswith("u_root") else parts[0]
    return parts[0]


def grouped(units):
    blocks = {}
    for unit, row in units.items():
        if unit == "(all)":
            continue
        block = blocks.setdefault(block_of(unit), dict.fromkeys(row, 0.0))
        for key, value in row.items():
            block[key] += value
    return blocks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                              for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=PATH of each area_by_unit.txt")
    args = parser.parse_args()

    labels, reports = [], []
    for item in args.reports:
        label, _, path = item.partition("=")
        if not path:
            sys.exit("area_table: give LABEL=PATH, not %s" % item)
        labels.append(label)
        reports.append(read_report(path))

    # Area by unit, flip-flop count beside it
    blocks = [grouped(report) for report in reports]
    names = sorted(set().union(*blocks))
    header = ["unit"] + ["%s %s" % (label, kind) for label in labels for kind in ("flops", "um2")]
    rows = []
    for name in names:
        row = [name]
        for block in blocks:
            entry = block.get(name)
            row += ["%d" % entry["nflops"], "{:,.0f}".format(entry["total"])] if entry else ["-", "-"]
        rows.append(row)
    rows.append(["all"] + [value for report in reports
                           for value in ("%d" % report["(all)"]["nflops"], "{:,.0f}".format(report["(all)"]["total"]))])
    print(table(header, rows))
    print()

    # Area by class
    header = ["class"] + ["%s um2" % label for label in labels]
    rows = [[NAMES[kind]] + ["{:,.0f}".format(report["(all)"][kind]) for report in reports] for kind in CLASSES]
    rows.append(["all"] + ["{:,.0f}".format(report["(all)"]["total"]) for report in reports])
    print(table(header, rows))


if __name__ == "__main__":
    main()
