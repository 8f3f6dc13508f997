#!/usr/bin/env python3
"""A gate whose only diffusion is joined above its antenna, as a GDS

Writes a small layout for the antenna check's failing case: one
transistor gate (0.13 by 1 um) whose poly lands by a contact on a Metal1
plate of about 100 um2, a ratio near 770. The net reaches a diffusion of
1 um2 only through Via1 and a Metal2 strap, so the kit's deck, which finds
a diode on the net, judges it by the limit with a diode and passes it,
while a deck that counts the diffusion only from Metal2 up finds Metal1
over the limit without a diode. With the word joined after the top cell's
name, a second 1 um2 diffusion sits under the plate, joined on Metal1,
and no deck may flag the layout.
"""

import sys

import klayout.db as db

# Layer numbers of the kit's layer table (drawing purpose)
ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["joined"]):
        sys.exit("usage: antenna_case.py OUT.gds TOP [joined]")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2])

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # Transistor: Activ crossed by a 0.13 um poly line, with a landing pad
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.935, -0.3, 1.065, 1.4)
    box(GATPOLY, 0.8, 1.4, 1.2, 1.8)
    box(CONT, 0.92, 1.52, 1.08, 1.68)
    # The antenna: a Metal1 plate of 10 by 10 um over the contact
    box(METAL1, 0.5, 1.45, 10.5, 11.45)
    # Up to Metal2, across and down to a 1 um2 diffusion far from the gate
    box(VIA1, 10.0, 11.0, 10.19, 11.19)
    box(METAL2, 9.9, 10.9, 30.3, 11.3)
    box(VIA1, 29.95, 11.0, 30.14, 11.19)
    box(METAL1, 29.5, 10.5, 30.5, 11.5)
    box(CONT, 29.92, 10.92, 30.08, 11.08)
    box(ACTIV, 29.5, 10.5, 30.5, 11.5)
    if sys.argv[3:] == ["joined"]:
        box(ACTIV, 5.0, 6.0, 6.0, 7.0)
        box(CONT, 5.42, 6.42, 5.58, 6.58)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
