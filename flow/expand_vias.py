#!/usr/bin/env python3
"""Write a DEF whose generated vias are given as plain rectangles."""

import re
import sys

# The router names the via rules that it generated for the grid, and the
# kit's technology LEF has no such rules, so other readers reject the DEF.
# Each generated via is rewritten as the rectangles that its parameters give.

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.S | re.M)
if not match:
    open(target, "w").write(text)
    print("expand_vias: no vias in %s" % source)
    sys.exit(0)


def numbers(entry, key, count):
    found = re.search(r"\+\s+%s((?:\s+-?\d+){%d})" % (key, count), entry)
    return [int(value) for value in found.group(1).split()] if found else None


entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
written = []
expanded = 0
for entry in entries:
    if "VIARULE" not in entry:
        written.append("    " + entry + " ;")
        continue
    name = re.match(r"-\s+(\S+)", entry).group(1)
    layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry).groups()
    cut_x, cut_y = numbers(entry, "CUTSIZE", 2)
    space_x, space_y = numbers(entry, "CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers(entry, "ENCLOSURE", 4)
    rows, columns = numbers(entry, "ROWCOL", 2)
    origin = numbers(entry, "ORIGIN", 2) or [0, 0]
    offset = numbers(entry, "OFFSET", 4) or [0, 0, 0, 0]
    if "PATTERN" in entry:
        sys.exit("expand_vias: %s has a cut pattern, which is not handled" % name)

    # Centre the cut array on the via's origin
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin[0] - width // 2
    bottom = origin[1] - height // 2
    rects = []
    rects.append((layers[0], left - bottom_x + offset[0], bottom - bottom_y + offset[1],
                  left + width + bottom_x + offset[0], bottom + height + bottom_y + offset[1]))
    rects.append((layers[2], left - top_x + offset[2], bottom - top_y + offset[3],
                  left + width + top_x + offset[2], bottom + height + top_y + offset[3]))
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = bottom + row * (cut_y + space_y)
            rects.append((layers[1], x, y, x + cut_x, y + cut_y))
    lines = ["    - %s" % name]
    lines += ["      + RECT %s ( %d %d ) ( %d %d )" % rect for rect in rects]
    written.append("\n".join(lines) + " ;")
    expanded += 1

section = "VIAS %d ;\n%s\nEND VIAS\n" % (len(entries), "\n".join(written))
text = text[:match.start()] + section + text[match.end():]
open(target, "w").write(text)
print("expand_vias: %d of %d vias written as rectangles" % (expanded, len(entries)))
