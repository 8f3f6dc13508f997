#!/usr/bin/env python3
"""Abstract of the block for the chip"""

import argparse
import re
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN = "TopMetal2"
TAPS_PER_EDGE = 3

# Edge of each port group, as the interface document places them
WEST = ("clk", "rst_n", "pix_", "scan_clk", "scan_en", "scan_in", "test_mode")
EAST = ("cls_", "tile_", "scan_out")


def read_lef(path):
    """Size and pins of the one macro, with their shapes, and its obstructions"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("check_lef: FAIL: cannot read %s: %s" % (path, error))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit("check_lef: FAIL: %s holds %d macros, not one" % (path, len(macros)))
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    kind = re.search(r"^\s*CLASS\s+(\S+)\s*;", text, re.M)
    if not size or not kind:
        sys.exit("check_lef: FAIL: %s has no SIZE or CLASS" % path)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        ports = []
        for port in re.findall(r"PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line)
                if found:
                    ports.append((layer, [float(value) for value in found.groups()]))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": ports}
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
            found = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line)
            if found and layer:
                obstructions[layer].append([float(value) for value in found.groups()])
    return macros[0], kind.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions, text


def read_ports(path):
    """Port bits of the netlist's top module"""
    ports = []
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if found:
                if found.group(2) is None:
                    ports.append(found.group(4))
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    ports += ["%s[%d]" % (found.group(4), bit) for bit in range(min(high, low), max(high, low) + 1)]
            elif re.match(r"\s*wire\b", line):
                break
    return ports


def covers(boxes, width, height):
    """True when one box spans the whole outline"""
    return any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="Check the block's LEF abstract for the chip")
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="netlist whose ports the pins must equal")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="outline in um")
    parser.add_argument("--signal-layers", nargs="+", default=["Metal3"])
    parser.add_argument("--pins", help="text file for the table of pins with edge, layer and centre")
    arguments = parser.parse_args()

    name, kind, (width, height), pins, obstructions, text = read_lef(arguments.lef)
    failed = []

    def judge(ok, message):
        print("%s %s" % ("ok  " if ok else "FAIL", message))
        if not ok:
            failed.append(message)

    print("check_lef: %s, macro %s of class %s, %.2f by %.2f um, %d pins" % (arguments.lef, name, kind, width, height, len(pins)))
    judge(kind == "BLOCK", "class is BLOCK")
    if arguments.die:
        judge(abs(width - arguments.die[0]) < 0.005 and abs(height - arguments.die[1]) < 0.005,
              "size equals the die, %.2f by %.2f um" % tuple(arguments.die))

    # Signal pins on their layers and edges
    signals = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    if arguments.netlist:
        ports = read_ports(arguments.netlist)
        judge(bool(ports), "netlist %s has ports" % arguments.netlist)
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        judge(not missing, "every port of the netlist has a pin (%d ports%s)" % (len(ports), ", missing " + " ".join(missing[:5]) if missing else ""))
        judge(not extra, "every signal pin is a port of the netlist%s" % (", extra " + " ".join(extra[:5]) if extra else ""))
    wrong_layer, off_edge, wrong_side, sides = [], [], [], {"west": 0, "east": 0, "north": 0, "south": 0}
    for pin, data in sorted(signals.items()):
        if not data["shapes"]:
            wrong_layer.append(pin)
            continue
        for layer, box in data["shapes"]:
            if layer not in arguments.signal_layers:
                wrong_layer.append(pin)
            side = "west" if box[0] <= 0 else "east" if box[2] >= width else "south" if box[1] <= 0 else "north" if box[3] >= height else None
            if side is None:
                off_edge.append(pin)
                continue
            sides[side] += 1
            expected = "west" if pin.startswith(WEST) else "east" if pin.startswith(EAST) else None
            if expected and side != expected:
                wrong_side.append("%s on %s" % (pin, side))
    if arguments.pins:
        with open(arguments.pins, "w") as stream:
            stream.write("%-16s %-9s %-6s %-10s %10s %10s %6s %6s\n" % ("pin", "direction", "edge", "layer", "x um", "y um", "w um", "h um"))
            for pin, data in sorted(pins.items(), key=lambda item: (item[1]["shapes"][0][1][0] if item[1]["shapes"] else 0,
                                                                    item[1]["shapes"][0][1][1] if item[1]["shapes"] else 0)):
                for layer, box in data["shapes"]:
                    edge = "west" if box[0] <= 0 else "east" if box[2] >= width else "south" if box[1] <= 0 else "north" if box[3] >= height else "inside"
                    stream.write("%-16s %-9s %-6s %-10s %10.3f %10.3f %6.2f %6.2f\n" % (
                        pin, (data["direction"] or "-").lower(), edge, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                        box[2] - box[0], box[3] - box[1]))
        print("check_lef: wrote %s" % arguments.pins)
    judge(not wrong_layer, "signal pins only on %s%s" % (" ".join(arguments.signal_layers), ", not " + " ".join(wrong_layer[:5]) if wrong_layer else ""))
    judge(not off_edge, "signal pins touch the outline%s" % (", not " + " ".join(off_edge[:5]) if off_edge else ""))
    judge(not wrong_side, "signal pins on the interface's edges%s" % (", not " + " ".join(wrong_side[:5]) if wrong_side else ""))
    print("check_lef: signal pin shapes by edge: %s" % ", ".join("%s %d" % item for item in sides.items()))

    # Six taps per rail on TopMetal1, three on each of the north and south edges
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        data = pins.get(net)
        judge(data is not None and data["use"] == use, "%s is a pin of use %s" % (net, use))
        if data is None:
            continue
        shapes = data["shapes"]
        on_layer = [box for layer, box in shapes if layer == SUPPLY_LAYER]
        south = [box for box in on_layer if box[1] <= 0]
        north = [box for box in on_layer if box[3] >= height]
        judge(len(shapes) == 2 * TAPS_PER_EDGE and len(on_layer) == len(shapes),
              "%s has %d taps, all on %s (%d)" % (net, 2 * TAPS_PER_EDGE, SUPPLY_LAYER, len(on_layer)))
        judge(len(south) == TAPS_PER_EDGE and len(north) == TAPS_PER_EDGE,
              "%s has %d taps on the south edge and %d on the north (%d, %d)" % (net, TAPS_PER_EDGE, TAPS_PER_EDGE, len(south), len(north)))
        for box in sorted(on_layer, key=lambda box: (box[1], box[0])):
            print("check_lef: %s tap %s x %.2f to %.2f, y %.2f to %.2f, %.1f by %.1f um"
                  % (net, "south" if box[1] <= 0 else "north", box[0], box[2], box[1], box[3], box[2] - box[0], box[3] - box[1]))

    # Obstructions over the whole block on every layer that the block uses
    for layer in OBSTRUCTED:
        judge(covers(obstructions.get(layer, []), width, height), "%s is obstructed over the whole outline" % layer)
    beyond = [layer for layer, boxes in obstructions.items()
              if any(box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height for box in boxes)]
    if beyond:
        reach = max(max(-box[0], -box[1], box[2] - width, box[3] - height)
                    for layer in beyond for box in obstructions[layer])
        print("check_lef: note: obstructions on %s reach %.2f um beyond the outline" % (" ".join(beyond), reach))

    # Nothing on TopMetal2
    judge(not re.search(r"LAYER\s+%s\b" % FORBIDDEN, text), "nothing on %s" % FORBIDDEN)

    if failed:
        print("check_lef: FAIL: %d of the checks failed" % len(failed))
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
