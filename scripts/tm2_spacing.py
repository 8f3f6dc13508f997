#!/usr/bin/env python3
"""Wide-line spacing on the top metals"""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_PROPERTIES = os.path.join(TECH, "sg13g2.lyp")
RULES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")
LISTED = 10


def fail(message):
    print("tm2_spacing: FAIL: " + message)
    sys.exit(1)


def read_layers(path):
    if not os.path.isfile(path):
        fail("no layer properties at %s" % path)
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            layers[name.strip()] = (int(source.group(1)), int(source.group(2)))
    return layers


def read_rule(path):
    if not os.path.isfile(path):
        fail("no rule values at %s" % path)
    rules = json.load(open(path)).get("drc_rules", {})
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, ValueError):
        fail("%s lacks TM2_bR, TM2_bR_w or TM2_bR_cr" % path)


def run_length(pair):
    """Length over which the two edges of a pair face each other"""
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def check(layout, top, name, number, space, width, run):
    """Count the shapes of one layer and its wide-line spacing faults"""
    index = layout.find_layer(*number)
    shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    count = shapes.count()
    shapes.merge()
    print("tm2_spacing: %s (%d/%d): %d shapes, %d after merging" % (name, number[0], number[1], count, shapes.count()))
    if shapes.is_empty():
        return count, []

    # Keep the parts wider than the rule's width
    # Sizing down by half the width removes a line of exactly that width, so
    # the opening keeps only what is strictly wider.
    half = int(round(width / 2 / layout.dbu))
    wide = shapes.sized(-half).sized(half)
    print("tm2_spacing: %s: %d shapes wider than %g um" % (name, wide.count(), width))
    if wide.is_empty():
        return count, []

    # Check wide against wide, then narrow parts against wide
    # A separation check between a layer and a subset of it misses pairs of
    # wide lines, whose own edges shield each other, so the two sets are
    # checked apart.
    options = dict(metrics=db.Metrics.Projection, min_projection=int(round(run / layout.dbu)) + 1,
                   zero_distance_mode=db.ZeroDistanceMode.NeverIncludeZeroDistance)
    limit = int(round(space / layout.dbu))
    pairs = wide.space_check(limit, **options)
    pairs += (shapes - wide).separation_check(wide, limit, **options)
    faults = []
    for pair in pairs.each():
        box = pair.bbox()
        faults.append((pair.distance() * layout.dbu, run_length(pair) * layout.dbu,
                       box.center().x * layout.dbu, box.center().y * layout.dbu))
    faults.sort()
    for distance, length, x, y in faults[:LISTED]:
        print("  %s: %.3f um apart along %.1f um at (%.1f, %.1f)" % (name, distance, length, x, y))
    if len(faults) > LISTED:
        print("  %s: %d more" % (name, len(faults) - LISTED))
    return count, faults


def main():
    parser = argparse.ArgumentParser(description="TM2.bR on a GDS: wide TopMetal2 lines in long parallel runs")
    parser.add_argument("gds")
    parser.add_argument("--lyp", default=LAYER_PROPERTIES, help="the kit's layer properties")
    parser.add_argument("--rules", default=RULES, help="the kit's rule values")
    arguments = parser.parse_args()

    # Read the kit's layers and rule
    layers = read_layers(arguments.lyp)
    numbers = {}
    for name in ("TopMetal2", "TopMetal1"):
        if name + ".drawing" not in layers:
            fail("%s has no %s.drawing" % (arguments.lyp, name))
        numbers[name] = layers[name + ".drawing"]
    space, width, run = read_rule(arguments.rules)
    print("tm2_spacing: TM2.bR: lines wider than %g um that run side by side for more than %g um "
          "are at least %g um apart" % (width, run, space))

    # Read the layout
    if not os.path.isfile(arguments.gds):
        fail("no GDS at %s" % arguments.gds)
    print("tm2_spacing: reading %s" % arguments.gds)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (arguments.gds, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (arguments.gds, len(tops)))
    top = tops[0]
    box = top.dbbox()
    print("tm2_spacing: top cell %s, %.2f by %.2f um" % (top.name, box.width(), box.height()))

    # Check TopMetal2, then TopMetal1 for information
    count, faults = check(layout, top, "TopMetal2", numbers["TopMetal2"], space, width, run)
    if count == 0:
        print("tm2_spacing: TopMetal2 holds no shapes, so TM2.bR holds")
    grid_count, grid_faults = check(layout, top, "TopMetal1", numbers["TopMetal1"], space, width, run)
    print("tm2_spacing: TopMetal1 places below %g um, for information: %d" % (space, len(grid_faults)))
    if grid_count == 0:
        fail("no TopMetal1 either, where the grid's straps should be: wrong layout or layer numbers")

    verdict = "PASS" if not faults else "FAIL"
    print("tm2_spacing: TopMetal2 places below %g um: %d %s" % (space, len(faults), verdict))
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
