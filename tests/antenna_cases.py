#!/usr/bin/env python3
"""Writes the two cells of the strict antenna check's selftest into one stream file.

  antenna_cases.py OUT.gds

Both cells hold one gate (GatPoly 0.13 um across an Activ strip 1 um high: 0.13 um2) whose poly is
contacted to a 100 x 1 um Metal1 plate, a ratio of about 770 on Metal1 alone, and a 1 x 1 um Activ
diode with its own contact and Metal1 pad.
  late_diode: the diode's pad reaches the plate only through Via1 and a Metal2 strap, so the diode
              joins the gate from Metal2 on. The kit's deck sees a diode on the net and passes it; the
              strict check must flag Metal1.
  near_diode: the diode's pad is part of the plate, so the diode joins at Metal1. Both must pass.
Layers (number/datatype) as the kit's deck reads them: Activ 1/0, GatPoly 5/0, Cont 6/0,
Metal1 8/0, Metal2 10/0, Via1 19/0. Generated here; no file is taken from the kit.
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def draw(layout, name, near):
    cell = layout.create_cell(name)
    # Transistor: Activ strip with the gate across it, poly running out to a contacted pad
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.3, 0.565, 1.5)
    box(cell, layout, GATPOLY, 0.3, 1.5, 0.7, 1.9)
    box(cell, layout, CONT, 0.42, 1.62, 0.58, 1.78)
    # Metal1 plate over the contact: 100 um2
    box(cell, layout, METAL1, 0.0, 1.5, 100.0, 2.5)
    # Diode: Activ with a contact and a Metal1 pad, 10 um above the plate
    box(cell, layout, ACTIV, 50.0, 12.0, 51.0, 13.0)
    box(cell, layout, CONT, 50.42, 12.42, 50.58, 12.58)
    box(cell, layout, METAL1, 50.2, 12.2, 50.8, 12.8)
    if near:
        # The pad joined to the plate on Metal1
        box(cell, layout, METAL1, 50.2, 2.0, 50.8, 12.8)
    else:
        # The pad joined to the plate through Via1 and a Metal2 strap
        box(cell, layout, VIA1, 50.405, 1.905, 50.595, 2.095)
        box(cell, layout, VIA1, 50.405, 12.405, 50.595, 12.595)
        box(cell, layout, METAL2, 50.2, 1.7, 50.8, 12.8)
    return cell


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    draw(layout, "late_diode", near=False)
    draw(layout, "near_diode", near=True)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
