#!/usr/bin/env python3
"""Write a damaged copy of a placed DEF, to see a layout check fail.

Without --move the copy gets floorplan faults for the floorplan check: a
widened outline, a macro the other way up, a scan input on the north edge
and a cut chain link. With --move NAME only that component is moved to the
middle of the die, for the port-register check. With --grow AREA copies of
flip-flops are added until the cells grow by AREA um2, for the starting
utilization check.
"""

import argparse
import os
import re
import sys


def floorplan_faults(text):
    # Widen the frozen outline by one placement site
    def wider(match):
        return "DIEAREA ( %s %s ) ( %d %s )" % (match.group(1), match.group(2), int(match.group(3)) + 480, match.group(4))
    text, widened = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", wider, text, count=1)

    # Turn the first coefficient macro the other way up
    text, turned = re.subn(r"(u_bank_a\S*u_sram_0\S*\s+RM_IHPSG13_1P_512x64_c2_bm_bist\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FS)\b",
                           lambda match: match.group(1) + ("FS" if match.group(2) == "N" else "N"), text, count=1)

    # Move the first scan input to the north edge
    text, moved = re.subn(r"(-\s+scan_in\\?\[0\\?\]\s+.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)",
                          lambda match: match.group(1) + "500000" + match.group(3) + "1400000", text, count=1, flags=re.S)

    # Cut one link of the first chain
    text, cut = re.subn(r"\(\s*(\S+)\s+SCD\s*\)", "", text, count=1)

    print("damage_def: widened %d outline, turned %d macro, moved %d pin, cut %d chain link" % (widened, turned, moved, cut))
    if not (widened and turned and moved and cut):
        sys.exit("damage_def: could not damage every part")
    return text


def move_component(text, name):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("damage_def: no die area")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    pattern = r"(^\s*-\s+(?:%s|%s)\s+\S+\s[^;]*?\+\s+(?:PLACED|FIRM)\s+\(\s*)(-?\d+)(\s+)(-?\d+)" % (escaped, re.escape(name))
    middle_x = (x0 + x1) // 2 // 480 * 480
    middle_y = (y0 + y1) // 2 // 3780 * 3780
    text, moved = re.subn(pattern, lambda match: "%s%d%s%d" % (match.group(1), middle_x, match.group(3), middle_y),
                          text, count=1, flags=re.M)
    print("damage_def: moved %d component %s to (%.2f, %.2f) um" % (moved, name, middle_x / 1000.0, middle_y / 1000.0))
    if not moved:
        sys.exit("damage_def: no placed component %s" % name)
    return text


def grow_cells(text, area):
    flop = "sg13g2_sdfrbpq_1"
    lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    size = re.search(r"MACRO %s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)" % flop, open(lef).read(), re.S)
    if not size:
        sys.exit("damage_def: no size of %s" % flop)
    copies = int(area / (float(size.group(1)) * float(size.group(2)))) + 1
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        sys.exit("damage_def: no components")
    lines = "".join("    - grown_%d %s ;\n" % (index, flop) for index in range(copies))
    text = text[:match.start()] + "COMPONENTS %d ;\n" % (int(match.group(1)) + copies) + lines + text[match.end():]
    print("damage_def: added %d copies of %s" % (copies, flop))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", help="move only this component to the middle of the die")
    parser.add_argument("--grow", type=float, help="add flip-flops of this area in um2")
    args = parser.parse_args()
    text = open(args.source).read()
    if args.grow:
        text = grow_cells(text, args.grow)
    elif args.move:
        text = move_component(text, args.move)
    else:
        text = floorplan_faults(text)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
