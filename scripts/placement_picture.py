#!/usr/bin/env python3
"""Placement picture coloured by unit"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

# Units by instance prefix, first match wins
UNITS = [
    ("ingress", "#e6194b", ["u_front.u_ingress"]),
    ("prefetch and banks", "#f58231", ["u_front.u_prefetch", "u_front.u_bank_a", "u_front.u_bank_b"]),
    ("calibration", "#ffe119", ["u_front.u_calibration"]),
    ("features", "#bfef45", ["u_classifier.u_features"]),
    ("decision tree", "#3cb44b", ["u_classifier.u_tree"]),
    ("network", "#42d4f4", ["u_classifier.u_network", "u_classifier."]),
    ("morphology", "#4363d8", ["u_back.u_morph"]),
    ("tile statistics", "#911eb4", ["u_back.u_tiles"]),
    ("output queues", "#f032e6", ["u_back.u_class_out", "u_back.u_tile_out", "u_back."]),
    ("clock control", "#000075", ["u_clock."]),
    ("memory test", "#9a6324", ["u_bist."]),
    ("spares and revision", "#000000", ["spare_", "u_revision."]),
]
UNPLACED_UNIT = ("other buffers", "#a9a9a9")
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna)")


def fail(message):
    print("placement_picture: FAIL: " + message)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no LEF at %s" % path)
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    """Die, placed components, placement blockages and the instances on each net"""
    if not os.path.isfile(path):
        fail("no DEF at %s" % path)
    units, die, components, blockages, nets = 1000.0, None, {}, [], []
    section, statement = None, ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = [int(value) / units for value in found.groups()]
                for name in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    if re.match(r"%s \d+" % name, line):
                        section = name
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.S)
                if found:
                    components[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / units,
                                                                    int(found.group(4)) / units, found.group(5))
            elif section == "BLOCKAGES":
                found = re.search(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if found:
                    blockages.append([int(value) / units for value in found.groups()])
            elif section == "NETS":
                members = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text) if name != "PIN"]
                if len(members) > 1:
                    nets.append(members)
    if die is None or not components:
        fail("%s has no DIEAREA or no placed components" % path)
    return die, components, blockages, nets


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def assign_units(components, nets, sizes):
    """Unit of each cell by its name, else by the units of the cells that share its nets"""
    unit = {name: unit_of(name) for name, (master, *_) in components.items() if master in sizes and not SKIPPED.match(master)}
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > 64:
            continue
        for member in members:
            if member in unit:
                neighbours[member].append(members)
    for _ in range(8):
        changed = 0
        for name in [name for name, index in unit.items() if index is None]:
            votes = collections.Counter(unit[other] for members in neighbours[name] for other in members
                                        if other != name and unit.get(other) is not None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return unit


def macro_label(name):
    """Memory name as the interface gives it (coef_a0, linebuf_class)"""
    found = re.search(r"u_bank_([ab])\.u_sram_(\d+)", name)
    if found:
        return "coef_%s%s" % found.groups()
    found = re.search(r"u_(linebuf_\w+?)\.", name)
    return found.group(1) if found else name.split(".")[-2]


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit, the macros and their keep-outs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()

    sizes = read_sizes(LEFS)
    die, components, blockages, nets = read_def(arguments.def_path)
    unit = assign_units(components, nets, sizes)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        fail("no LEF size for %s" % " ".join(missing[:5]))

    # Draw on one layer per unit, then macros, keep-outs, outline and legend
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    macro_layer, keepout_layer, outline_layer, text_layer = (layout.layer(number, 0) for number in (100, 101, 102, 103))
    counts = collections.Counter()
    macros = 0
    labels = []
    for name, (master, x, y, orientation) in components.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13"):
            top.shapes(macro_layer).insert(box)
            labels.append((macro_label(name), box))
            macros += 1
        elif name in unit:
            index = unit[name] if unit[name] is not None else len(UNITS)
            top.shapes(layers[index]).insert(box)
            counts[index] += 1
    for box in blockages:
        top.shapes(keepout_layer).insert(db.DBox(*box))
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 3.0))
    print("placement_picture: %d cells, %d macros, %d keep-outs" % (sum(counts.values()), macros, len(blockages)))

    # Name each macro
    generator = db.TextGenerator.default_generator()
    for label, box in labels:
        size = min(box.height() * 0.25, box.width() / (0.8 * len(label)))
        text = generator.text(label, layout.dbu, size)
        shift = db.DVector(box.center().x - text.bbox().center().x * layout.dbu, box.center().y - text.bbox().center().y * layout.dbu)
        top.shapes(text_layer).insert(text.moved(db.Vector(int(shift.x / layout.dbu), int(shift.y / layout.dbu))))

    # Legend to the right of the die
    entries = [(name, colour, layers[index]) for index, (name, colour, _) in enumerate(UNITS)]
    entries += [(UNPLACED_UNIT[0], UNPLACED_UNIT[1], layers[len(UNITS)]), ("macro", "#d0d0d0", macro_layer),
                ("keep-out", "#ffffff", keepout_layer)]
    left, row = die[2] + 60.0, height_um / 14.0
    for number, (name, colour, layer) in enumerate(entries):
        y = die[3] - (number + 1) * row
        top.shapes(layer).insert(db.DBox(left, y, left + 0.8 * row, y + 0.7 * row))
        top.shapes(outline_layer).insert(db.DPath([db.DPoint(left, y), db.DPoint(left + 0.8 * row, y), db.DPoint(left + 0.8 * row, y + 0.7 * row),
                                                   db.DPoint(left, y + 0.7 * row), db.DPoint(left, y)], 2.0))
        label = name if name in ("macro", "keep-out") else "%s (%d)" % (name, counts[entries.index((name, colour, layer))])
        text = generator.text(label, layout.dbu, 0.45 * row).moved(db.Vector(int((left + row) / layout.dbu), int((y + 0.12 * row) / layout.dbu)))
        top.shapes(text_layer).insert(text)
    for index, (name, _, _) in enumerate(UNITS):
        print("placement_picture: %-20s %6d cells" % (name, counts[index]))
    print("placement_picture: %-20s %6d cells" % (UNPLACED_UNIT[0], counts[len(UNITS)]))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    styles = [(layers[position], colour, 0) for position, (_, colour, _) in enumerate(UNITS)]
    styles += [(layers[len(UNITS)], UNPLACED_UNIT[1], 0), (macro_layer, "#d0d0d0", 0), (keepout_layer, "#909090", 5),
               (outline_layer, "#000000", 0), (text_layer, "#000000", 0)]
    for layer, colour, pattern in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = db.DBox(die[0] - 20.0, die[1] - 20.0, left + 8.0 * row, die[3] + 20.0)
    height = int(arguments.width * extent.height() / extent.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, extent, False)
    if not os.path.isfile(arguments.out):
        fail("no picture written to %s" % arguments.out)
    print("placement_picture: wrote %s, %d by %d, %d kB" % (arguments.out, arguments.width, height, (os.path.getsize(arguments.out) + 1023) // 1024))


if __name__ == "__main__":
    main()
