#!/usr/bin/env python3
"""Merged layout of the block for the chip"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SOURCES = [
    os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(KIT, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"),
]
MACROS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 8, "RM_IHPSG13_1P_256x32_c2_bm_bist": 2}
TOP_METAL2 = (134, 0)


def shapes_of(layout, cell):
    """Shapes of a cell and everything below it, counted once per cell"""
    total = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            total += child.shapes(layer).size()
    return total


def main():
    parser = argparse.ArgumentParser(description="Check that the block's GDS holds the kit's cells and macros")
    parser.add_argument("gds")
    parser.add_argument("--top", default="stowe_csc")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, whose cells the GDS must place")
    arguments = parser.parse_args()

    failed = []

    def judge(ok, message):
        print("%s %s" % ("ok  " if ok else "FAIL", message))
        if not ok:
            failed.append(message)

    if not os.path.isfile(arguments.gds):
        print("check_gds: FAIL: no GDS at %s" % arguments.gds)
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print("check_gds: %s, %d cells, top %s" % (arguments.gds, layout.cells(), " ".join(tops)))
    judge(tops == [arguments.top], "one top cell, %s" % arguments.top)
    top = layout.cell(arguments.top)
    if top is None:
        print("check_gds: FAIL: no cell %s" % arguments.top)
        return 1

    # Read the kit's layouts
    kit = {}
    for path in SOURCES:
        if not os.path.isfile(path):
            print("check_gds: FAIL: no kit layout at %s" % path)
            return 1
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            kit[cell.name] = (source, cell)

    # Every cell below the top has a layout
    # The SRAMs' bit-cell frame cells are empty in the kit's own GDS.
    used = [layout.cell(index) for index in top.called_cells()]
    empty = [cell.name for cell in used if shapes_of(layout, cell) == 0]
    empty_in_kit = [name for name in empty if name.split("$")[0] in kit and shapes_of(*kit[name.split("$")[0]]) == 0]
    empty = [name for name in empty if name not in empty_in_kit]
    judge(not empty, "every one of the %d cells below the top has shapes, but %d empty in the kit too%s"
          % (len(used), len(empty_in_kit), ", not " + " ".join(empty[:5]) if empty else ""))

    # Cells equal the kit's own, shape for shape
    differing, matched = [], 0
    for cell in used:
        if cell.name not in kit:
            continue
        source, original = kit[cell.name]
        if shapes_of(layout, cell) != shapes_of(source, original) or cell.dbbox() != original.dbbox():
            differing.append(cell.name)
        else:
            matched += 1
    judge(not differing, "%d cells equal the kit's layouts in shapes and extent%s" % (matched, ", not " + " ".join(differing[:5]) if differing else ""))

    # The macros are placed as often as the design has them
    counts = {name: 0 for name in MACROS}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in counts:
            counts[name] += instance.size()
    for name, expected in MACROS.items():
        judge(counts[name] == expected, "%s placed %d times (%d)" % (name, expected, counts[name]))

    # Every cell of the DEF is placed in the GDS as often
    if arguments.def_path:
        placed = collections.Counter()
        with open(arguments.def_path) as stream:
            inside = False
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                    if found:
                        placed[found.group(1)] += 1
        drawn = collections.Counter()
        for instance in top.each_inst():
            drawn[instance.cell.name.split("$")[0]] += instance.size()
        differing = sorted(name for name in placed if placed[name] != drawn[name])
        judge(bool(placed) and not differing, "the GDS places the %d cells of %s%s" % (
            sum(placed.values()), arguments.def_path,
            ", but not as often: " + " ".join("%s %d/%d" % (name, drawn[name], placed[name]) for name in differing[:4]) if differing else ""))

    # Nothing on TopMetal2, which the chip keeps
    layer = layout.find_layer(*TOP_METAL2)
    on_top_metal2 = 0
    if layer is not None:
        for index in [top.cell_index()] + list(top.called_cells()):
            on_top_metal2 += layout.cell(index).shapes(layer).size()
    judge(on_top_metal2 == 0, "no shape on TopMetal2 (%d)" % on_top_metal2)

    # Report the extent against the die
    box = top.dbbox()
    print("check_gds: extent %.3f %.3f to %.3f %.3f um" % (box.left, box.bottom, box.right, box.top))
    if arguments.die:
        width, height = arguments.die
        reach = max(-box.left, -box.bottom, box.right - width, box.top - height)
        if reach > 0:
            print("check_gds: note: shapes reach %.3f um beyond the %.2f by %.2f um die" % (reach, width, height))

    if failed:
        print("check_gds: FAIL: %d of the checks failed" % len(failed))
        return 1
    print("check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
