#!/usr/bin/env python3
"""Floorplan and scan targets of a placed Stowe-CSC design."""

import argparse
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(PDK, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(PDK, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(PDK, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
BIG = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Orientation of each macro: pins on the bottom edge in N, on the top in FS
ORIENTATION = {
    "a2": "N", "a3": "N", "a0": "FS", "a1": "FS",
    "b0": "N", "b1": "N", "b2": "FS", "b3": "FS",
    "class": "FS", "mask": "FS",
}
EAST_OUTPUTS = ("cls_", "tile_", "scan_out")
PENDING_KEY = "starting-utilization"


def read_sizes():
    sizes = {}
    for path in LEFS:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+::(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


class Design:
    def __init__(self, path, placed=True):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        part = sections(text)
        self.components = {}
        for entry in part["COMPONENTS"].split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            elif placed and re.search(r"-\s+\S+\s+\S+", entry):
                raise SystemExit("check_floorplan: unplaced component in %s" % entry.strip()[:80])
        self.pins = {}
        for entry in part["PINS"].split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            ports = []
            for port in re.split(r"\+\s+PORT", entry):
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if layer and place:
                    x0, y0, x1, y1 = (int(value) / self.units for value in layer.groups()[1:])
                    px, py = (int(value) / self.units for value in place.groups())
                    ports.append((layer.group(1), px + x0, py + y0, px + x1, py + y1))
            self.pins[name.group(1).replace("\\", "")] = (direction.group(1) if direction else "", ports)
        self.blockages = []
        for match in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part["BLOCKAGES"], re.S):
            self.blockages.append([int(value) / self.units for value in match.groups()])
        self.nets = {}
        for entry in part["NETS"].split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        self.special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", part["SPECIALNETS"]))
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(Metal\d|TopMetal\d)", part["NETS"]))


# Reason of a row of the pending file, or None
def pending_row(path, key):
    if not path:
        return None
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0] == key:
            return words[1].strip() if len(words) > 1 else ""
    return None


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covered_area(rects, box):
    xs = sorted({min(max(value, box[0]), box[2]) for rect in rects for value in (rect[0], rect[2])} | {box[0], box[2]})
    ys = sorted({min(max(value, box[1]), box[3]) for rect in rects for value in (rect[1], rect[3])} | {box[1], box[3]})
    total = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            xm, ym = (xa + xb) / 2, (ya + yb) / 2
            if any(rect[0] < xm < rect[2] and rect[1] < ym < rect[3] for rect in rects):
                total += (xb - xa) * (yb - ya)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", help="the design before placement, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", help="the pending file, which may list a starting utilization over the requirement")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes()
    design = Design(args.def_path)
    failures = []

    def check(condition, message):
        print("%s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # Outline: the frozen figures of settings.tcl
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    want_w, want_h = float(settings["die_width_um"]), float(settings["die_height_um"])
    check(abs(width - want_w) < 0.005 and abs(height - want_h) < 0.005 and x0 == 0.0 and y0 == 0.0,
          "outline %.2f x %.2f um at (%.2f, %.2f), frozen at %.2f x %.2f um" % (width, height, x0, y0, want_w, want_h))

    # Macros: names, orientation and place
    macros = {}
    for name, (master, x, y, orient) in design.components.items():
        if master == BIG:
            match = re.search(r"u_bank_([ab])\W+u_sram_(\d)", name)
            key = match.group(1) + match.group(2) if match else name
        elif master == SMALL:
            match = re.search(r"u_linebuf_(class|mask)", name)
            key = match.group(1) if match else name
        else:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros[key] = (x, y, x + w, y + h, orient)
    check(sorted(macros) == sorted(ORIENTATION), "ten macros found: %s" % ", ".join(sorted(macros)))
    for key, want in sorted(ORIENTATION.items()):
        if key in macros:
            check(macros[key][4] == want, "macro %s orientation %s, pins toward its channel or the band (%s)" % (key, macros[key][4], want))
    for key in ("a2", "a3"):
        if key in macros:
            check(abs(macros[key][3] - y1) < 0.01, "macro %s flush with the north edge" % key)
    for key in ("b2", "b3"):
        if key in macros:
            check(abs(macros[key][1] - y0) < 0.01, "macro %s flush with the south edge" % key)

    # Keep-outs: no cell within the halo of a macro face that meets logic
    halo = float(settings["halo_logic_um"])
    across = float(settings["halo_channel_um"])
    intruders = 0
    cell_area = 0.0
    for name, (master, x, y, orient) in design.components.items():
        if master in (BIG, SMALL) or master not in sizes:
            continue
        w, h = sizes[master]
        if "fill" not in master:
            cell_area += w * h
        cell = (x, y, x + w, y + h)
        for key, (mx0, my0, mx1, my1, morient) in macros.items():
            pin_halo = halo if key in ("class", "mask") else across
            below = pin_halo if morient == "N" else halo
            above = pin_halo if morient == "FS" else halo
            zone = (mx0 - halo, my0 - below, mx1 + halo, my1 + above)
            if overlap(cell, zone) > 0.0:
                intruders += 1
                break
    check(intruders == 0, "no cell inside a macro keep-out (%d found)" % intruders)
    check(len(design.blockages) >= 5, "%d placement keep-outs in the floorplan" % len(design.blockages))

    # Utilization of the free area
    core = (x0, y0, x1, y1)
    blocked = covered_area([list(m[:4]) for m in macros.values()] + design.blockages, core)
    free = width * height - blocked
    placed = cell_area / free
    print("     placed utilization %.1f%% (%.0f um2 of cells in %.0f um2 free)" % (100 * placed, cell_area, free))
    check(placed <= 0.75, "placed utilization at most 75%")
    if args.start_def:
        start = Design(args.start_def, placed=False)
        start_area = 0.0
        for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", open(args.start_def).read().split("END COMPONENTS")[0].split("COMPONENTS")[1], re.M):
            if master in sizes and master not in (BIG, SMALL):
                start_area += sizes[master][0] * sizes[master][1]
        # Count the spare groups, which are added after the first placement
        spare_area = 0.0
        for name, (master, x, y, orient) in design.components.items():
            if name.startswith("spare_") and master in sizes:
                spare_area += sizes[master][0] * sizes[master][1]
        start_area += spare_area
        # The outline is frozen, so the starting utilization follows the
        # netlist. Over the requirement it fails unless the pending file
        # lists it, with its figure, under the key below; a row that is no
        # longer needed fails too.
        target = float(settings["util_target"])
        ceiling = float(settings["place_density"])
        start = start_area / free
        print("     starting utilization %.1f%% (%.0f um2 of cells with scan and %.0f um2 of spare cells in %.0f um2 free), requirement %.0f%%"
              % (100 * start, start_area, spare_area, free, 100 * target))
        listed = pending_row(args.pending, PENDING_KEY)
        over = start > target + 0.0005
        if over and listed:
            print("     listed as %s: %s" % (PENDING_KEY, listed))
        check(not over or listed, "starting utilization %.1f%% at most the %.0f%% requirement, or listed as %s"
              % (100 * start, 100 * target, PENDING_KEY))
        check(over or not listed, "no %s row while the requirement is met" % PENDING_KEY)
        check(start <= ceiling, "starting utilization %.1f%% at most the placement density %.0f%%" % (100 * start, 100 * ceiling))

    # Pins: stream and clocks west, outputs east, supplies as taps
    band_low = max(m[3] for k, m in macros.items() if k in ("b0", "b1")) if "b0" in macros else y0
    band_high = min(m[1] for k, m in macros.items() if k in ("a0", "a1")) if "a0" in macros else y1
    wrong_side = []
    for name, (direction, ports) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        east = name.startswith(EAST_OUTPUTS)
        for layer, px0, py0, px1, py1 in ports:
            on_west = px0 <= x0 + 0.01
            on_east = px1 >= x1 - 0.01
            inside = band_low <= py0 and py1 <= band_high
            if (east and not on_east) or (not east and not on_west) or not inside:
                wrong_side.append(name)
    check(not wrong_side, "every signal pin on its side within the central band (%s)" % ", ".join(wrong_side[:5]))
    for rail in ("VDD", "VSS"):
        ports = design.pins.get(rail, ("", []))[1]
        north = sorted((p[1] + p[3]) / 2 for p in ports if p[4] >= y1 - 0.01)
        south = sorted((p[1] + p[3]) / 2 for p in ports if p[2] <= y0 + 0.01)
        layers = {p[0] for p in ports}
        check(len(ports) == 6 and len(north) == 3 and len(south) == 3 and layers == {"TopMetal1"},
              "%s has six TopMetal1 taps, three north and three south (%d found)" % (rail, len(ports)))
        for centre, fraction in zip(north, (1 / 6, 1 / 2, 5 / 6)):
            check(abs(centre - width * fraction) <= 30.0, "%s tap at %.1f um near %.3f W" % (rail, centre, fraction))

    # Scan chains: scan_in[i] through SCD and Q to scan_out[i]
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst.replace("\\", ""), pin))
    driven = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin == "Q":
                driven[inst.replace("\\", "")] = net
    flops = {name.replace("\\", "") for name, (master, *_) in design.components.items()
             if master.startswith("sg13g2_sdfrbpq") and not name.startswith("spare_")}
    # Spare flip-flops stay out of the chains, with their clock pins tied low
    spares = [name for name, (master, *_) in design.components.items()
              if master.startswith("sg13g2_sdfrbpq") and name.startswith("spare_")]
    print("     %d spare flip-flops out of the chains" % len(spares))
    others = [name for name, (master, *_) in design.components.items()
              if re.match(r"sg13g2_(dfrbp|sdfrbp_|dllr|dlhr|dlhq)", master)]
    check(not others, "every flip-flop is a scan flip-flop (%d are not)" % len(others))
    net_of_port = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of_port[pin.replace("\\", "")] = net
    chains = int(settings["scan_chains"])
    masters = {name.replace("\\", ""): master for name, (master, *_) in design.components.items()}
    outputs = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin in ("X", "Y"):
                outputs[inst.replace("\\", "")] = net

    # Follow a net through buffers and inverter pairs to the scan inputs and ports
    def reached(net):
        flops_found, ports_found, todo = [], [], [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            for inst, pin in loads.get(current, []):
                master = masters.get(inst, "")
                if inst == "PIN":
                    ports_found.append((pin.replace("\\", ""), inverted))
                elif pin == "SCD":
                    flops_found.append((inst, inverted))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and inst in outputs:
                    todo.append((outputs[inst], inverted))
                elif pin == "A" and master.startswith("sg13g2_inv") and inst in outputs:
                    todo.append((outputs[inst], 1 - inverted))
        return [inst for inst, inverted in flops_found if not inverted], [name for name, inverted in ports_found if not inverted]

    # Each chain starts next to the west edge and ends next to the east edge,
    # never on the reset synchronizer's first stage
    reach = float(settings["port_reach_um"])
    components = {name.replace("\\", ""): entry for name, entry in design.components.items()}
    lengths = []
    seen = set()
    for chain in range(chains):
        net = net_of_port.get("scan_in[%d]" % chain)
        length = 0
        last_x = None
        backward = 0
        ended = False
        first = last = None
        while net is not None:
            nexts, ports = reached(net)
            if not nexts and "scan_out[%d]" % chain in ports:
                ended = True
                break
            if len(nexts) != 1 or nexts[0] in seen:
                break
            seen.add(nexts[0])
            length += 1
            first = first or nexts[0]
            last = nexts[0]
            x = components.get(nexts[0], (None, 0.0))[1]
            if last_x is not None and x < last_x - 200.0:
                backward += 1
            last_x = x
            net = driven.get(nexts[0])
        check(ended, "chain %d runs from scan_in[%d] to scan_out[%d] (%d flip-flops, %d steps west)" % (chain, chain, chain, length, backward))
        lengths.append(length)
        if first and last:
            master, fx = components[first][0], components[first][1]
            west = fx + sizes.get(master, (0.0, 0.0))[0] - x0
            east = x1 - components[last][1]
            check(west <= reach and east <= reach,
                  "chain %d starts %.1f um from the west edge and ends %.1f um from the east edge, within %.0f um (%s, %s)"
                  % (chain, west, east, reach, first, last))
            check(not re.search(r"u_reset_sync\W+sync_q\W*0\W", last + " "),
                  "chain %d does not end on the reset synchronizer's first stage (%s)" % (chain, last))
    check(len(seen) == len(flops), "chains hold every scan flip-flop (%d of %d)" % (len(seen), len(flops)))
    check(max(lengths) - min(lengths) <= 1, "chains balanced within one flip-flop (%d to %d)" % (min(lengths), max(lengths)))

    # Layers: signals up to the top routing layer, grid on Metal5 and TopMetal1
    top = settings["signal_layers"].split("-")[-1]
    check(top == "Metal5", "signal layers end at %s" % top)
    above = {layer for layer in design.routed_layers if layer.startswith("TopMetal")}
    check(not above, "no signal wire above Metal5 (%s)" % ", ".join(sorted(above)))
    check("TopMetal2" not in design.special_layers, "the grid leaves TopMetal2 to the chip")

    print("check_floorplan: %d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
