#!/usr/bin/env python3
"""Write a copy of a placed DEF with floorplan faults, to see the floorplan check fail."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the first coefficient macro the other way up
text, turned = re.subn(r"(u_bank_a\S*u_sram_0\S*\s+RM_IHPSG13_1P_512x64_c2_bm_bist\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FS)\b",
                       lambda match: match.group(1) + ("FS" if match.group(2) == "N" else "N"), text, count=1)

# Move the first scan input to the north edge
text, moved = re.subn(r"(-\s+scan_in\\?\[0\\?\]\s+.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)",
                      lambda match: match.group(1) + "500000" + match.group(3) + "1400000", text, count=1, flags=re.S)

# Cut one link of the first chain
text, cut = re.subn(r"\(\s*(\S+)\s+SCD\s*\)", "", text, count=1)

print("damage_def: turned %d macro, moved %d pin, cut %d chain link" % (turned, moved, cut))
if not (turned and moved and cut):
    sys.exit("damage_def: could not damage every part")
open(target, "w").write(text)
