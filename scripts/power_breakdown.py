#!/usr/bin/env python3
"""Cell power of one power run by class and by unit, and the clock tree's
buffers by level and by the gate above them.

Reads the sign-off power run's folder: its netlist (layout/final.v), each
instance's power (power/instances.tsv) and the activity of each pin
(activity/activity.tcl). The clock tree is traced from the clock port
through buffers, inverters, the clock mux and the clock gates to the
flip-flops and macros. Prints reStructuredText tables."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells, pins_of = {}, {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = cell
        pins_of[name] = pins
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not cells:
        sys.exit("power_breakdown: no cell read from %s" % path)
    return cells, pins_of, loads


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_breakdown: unexpected header in %s" % path)
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) < 6:
                sys.exit("power_breakdown: unreadable line in %s: %s" % (path, line.rstrip()))
            power[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[5]))
    return power


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("power_breakdown: no activity read from %s" % path)
    return activity


# Input and output pins of the cells that a clock passes through
THROUGH = {"buf": ("A", "X"), "inv": ("A", "Y"), "slgcp": ("CLK", "GCLK"), "lgcp": ("CLK", "GCLK"),
           "mux2": (("A0", "A1"), "X")}


# Pins at which the tree ends: flip-flops and the memories' two clock pins
CLOCK_PINS = ("CLK", "A_CLK", "A_BIST_CLK")


def kind_of(cell):
    for kind in THROUGH:
        if cell.startswith("sg13g2_" + kind + "_"):
            return kind
    return None


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "(repair buffers)"
    if len(parts) > 2 and parts[1].startswith("u_") and not parts[1].startswith("u_gate") \
            and not parts[1].startswith("u_root"):
        return parts[0] + "." + parts[1]
    return parts[0]


def trace(cells, pins_of, loads, root_net):
    """Walk the tree from the clock port: each passing cell gets its level
    below the nearest gate (or the root) and that gate's name."""
    tree = {}
    sinks = {}
    stack = [(root_net, "(root)", 0, 0)]
    seen = set()
    while stack:
        net, gate, level, depth = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            kind = kind_of(cells[name])
            if kind is None:
                if pin in CLOCK_PINS:
                    sinks[name] = (gate, pin)
                continue
            inputs, output = THROUGH[kind]
            inputs = inputs if isinstance(inputs, tuple) else (inputs,)
            if pin not in inputs:
                continue
            out_net = pins_of[name].get(output)
            if kind in ("slgcp", "lgcp"):
                tree[name] = ("gate", gate, level, depth)
                stack.append((out_net, name, 0, depth + 1))
            elif kind == "mux2":
                tree[name] = ("mux", gate, level, depth)
                stack.append((out_net, gate, level, depth + 1))
            else:
                tree[name] = ("buffer", gate, level + 1, depth)
                stack.append((out_net, gate, level + 1, depth + 1))
    return tree, sinks


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(cell.rjust(width) if index else cell.ljust(width)
                              for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return "%.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of one sign-off power run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    cells, pins_of, loads = read_netlist(args.run + "/layout/final.v")
    power = read_power(args.run + "/power/instances.tsv")
    activity = read_activity(args.run + "/activity/activity.tcl")
    tree, sinks = trace(cells, pins_of, loads, args.clock)
    full_rate = 2e3 / args.period_ns * 1e6

    missing = [name for name in list(tree) + list(sinks) if name not in power]
    if missing:
        sys.exit("power_breakdown: %d tree cells have no power, first %s" % (len(missing), missing[0]))

    def rate(name, pin):
        key = name + "." + pin
        if key not in activity:
            sys.exit("power_breakdown: no activity for %s" % key)
        return activity[key][0]

    # Classes
    classes = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, total) in power.items():
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        if name in tree:
            role = tree[name][0]
            key = {"gate": "clock gates", "mux": "clock mux", "buffer": "clock tree buffers"}[role]
            unit = (unit_of(tree[name][1]) if tree[name][1] != "(root)" else "(above the gates)") \
                if role == "buffer" else unit_of(name)
        elif cell.startswith("RM_"):
            key, unit = "memories (analysis)", unit_of(name)
        elif name in sinks:
            key, unit = "flip-flops", unit_of(name)
        else:
            key, unit = "other logic", unit_of(name)
        classes[key][0] += 1
        classes[key][1] += total
        by_unit[unit][key] += total
    total_cells = sum(value for key, (count, value) in classes.items() if key != "memories (analysis)")
    print(args.title)
    print()
    print("Cell power by class (memories as the analysis gives them, outside the cell total)")
    print()
    rows = [[key, count, mw(value), "%.1f%%" % (100 * value / total_cells) if key != "memories (analysis)" else "-"]
            for key, (count, value) in sorted(classes.items(), key=lambda item: -item[1][1])]
    rows.append(["cells in all", sum(c for k, (c, v) in classes.items() if k != "memories (analysis)"),
                 mw(total_cells), "100%"])
    print(table(["class", "cells", "mW", "share"], rows))
    print()

    # Units
    keys = ["flip-flops", "clock gates", "clock tree buffers", "other logic"]
    print("Cell power by unit in mW (tree buffers under the unit of the gate above them)")
    print()
    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u][k] for k in keys)):
        values = [by_unit[unit][k] for k in keys]
        if sum(values) == 0:
            continue
        rows.append([unit] + [mw(v) for v in values] + [mw(sum(values))])
    print(table(["unit"] + keys + ["all"], rows))
    print()

    # Tree buffers by level and by where they run
    print("Clock tree buffers by the gate above them and by level below it "
          "(rate: output edges per second against the clock's %.0f million)" % (full_rate / 1e6))
    print()
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for name, (role, gate, level, depth) in tree.items():
        if role != "buffer":
            continue
        where = "above the gates" if gate == "(root)" else (
            "below a root gate" if "u_root" in gate else "below a unit gate")
        group = groups[(where, level)]
        group[0] += 1
        group[1] += power[name][3]
        group[2] += rate(name, "X")
        group[3][cells[name]] += 1
    rows = []
    for (where, level), (count, value, rates, sizes) in sorted(groups.items()):
        rows.append([where, level, count, " ".join("%s:%d" % (s.replace("sg13g2_", ""), n)
                                                 for s, n in sorted(sizes.items())),
                     mw(value), "%.3f" % (rates / count / full_rate)])
    print(table(["branch", "level", "buffers", "sizes", "mW", "rate"], rows))
    print()

    # Gates: how often they pass the clock, their buffers and flip-flops
    print("Clock gates with their share of clock edges passed, the buffers below them and their sinks")
    print()
    below = collections.defaultdict(lambda: [0, 0.0])
    for name, (role, gate, level, depth) in tree.items():
        if role == "buffer":
            below[gate][0] += 1
            below[gate][1] += power[name][3]
    flops = collections.defaultdict(lambda: [0, 0.0])
    for name, (gate, pin) in sinks.items():
        flops[gate][0] += 1
        flops[gate][1] += power[name][3]
    per_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0, 0.0])
    for gate in set(list(below) + list(flops)):
        unit = unit_of(gate) if gate != "(root)" else "(ungated)"
        share = rate(gate, "GCLK") / full_rate if gate in tree and tree[gate][0] == "gate" else 1.0
        row = per_unit[unit]
        row[0] += 1
        row[1] += share * flops[gate][0]
        row[2] += below[gate][0]
        row[3] += below[gate][1]
        row[4] += flops[gate][0]
        row[5] += flops[gate][1]
        row[6] += power[gate][3] if gate in power else 0.0
    rows = []
    for unit, (gates, weighted, buffers, bpower, nflops, fpower, gpower) in sorted(
            per_unit.items(), key=lambda item: -(item[1][3] + item[1][5])):
        rows.append([unit, gates, nflops, "%.3f" % (weighted / nflops if nflops else 0), buffers,
                     mw(bpower), mw(fpower), mw(gpower)])
    print(table(["unit", "gates", "sinks", "open share", "buffers below", "buffers mW", "sinks mW", "gates mW"],
                rows))
    print()
    unchanged(cells, sinks, activity, power)


def unchanged(cells, sinks, activity, power, listed=15):
    """Register groups by the power of clock edges on which their value
    stays, an upper bound that takes each edge's energy as equal."""
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
    for name, (gate, pin) in sinks.items():
        if pin != "CLK":
            continue
        edges = activity.get(name + ".CLK", (0.0, 0.0))[0] / 2
        changes = activity.get(name + ".Q", (0.0, 0.0))[0]
        base = re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name))
        group = groups[base]
        group[0] += 1
        group[1] += edges
        group[2] += changes
        group[3] += power[name][3]
        group[4] = gate
    rows = []
    for base, (count, edges, changes, total, gate) in groups.items():
        share = min(1.0, changes / edges) if edges else 1.0
        rows.append((total * (1 - share), base, count, share, total, gate))
    rows.sort(reverse=True)
    print("Registers by the power of edges on which they keep their value (at most)")
    print()
    print(table(["registers", "flops", "changes per edge", "mW", "at most unchanged mW", "gate"],
                [[base, count, "%.3f" % share, mw(total), mw(waste), gate.replace(".u_cell", "")]
                 for waste, base, count, share, total, gate in rows[:listed]]))
    print()
    print("In all %s mW of %s mW of flip-flop power falls on edges without a change, at most"
          % (mw(sum(row[0] for row in rows)), mw(sum(row[4] for row in rows))))


if __name__ == "__main__":
    main()
