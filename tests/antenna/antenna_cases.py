"""Layouts for the strict antenna check (scripts/antenna_strict.sh).

Writes three small GDS files into OUT, each with a top cell of its own name:

  antenna_bad         a 1 um2 gate whose poly runs up through Metal1 to Metal3
                      to a Metal4 plate of 255 um2, with no diffusion on the net:
                      a ratio of about 255 on Metal4, against 200
  antenna_late_diode  the same with a diode that only Metal5 joins, over the
                      plate: the gate sees the plate before the diode, so the
                      ratio on Metal4 is still about 255. The kit's own deck
                      counts the diode on every layer and passes it.
  antenna_good        the same with the diode joined on Metal1: no layer counts

Usage: $PYTHON_EXE tests/antenna/antenna_cases.py OUT
Layer numbers are the kit's GDS layers (Activ 1, GatPoly 5, Cont 6, Metal1 8,
Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67).
"""
import os
import sys

import klayout.db as kdb

LAYERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
          "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67}


def box(cell, layout, name, x1, y1, x2, y2):
    cell.shapes(layout.layer(LAYERS[name], 0)).insert(kdb.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A via stack at (x, y) from Metal1 up to the metal named top."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
    for name in order[:order.index(top) + 1]:
        half = 0.095 if name.startswith("Via") else 0.3
        box(cell, layout, name, x - half, y - half, x + half, y + half)


def make(name, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # Transistor: a 1 x 1 um gate, its poly running up onto field oxide
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.5, -0.5, 1.5, 4.0)
    box(cell, layout, "Cont", 0.92, 3.0, 1.08, 3.16)
    # Gate net: Metal1 to Metal3 in a stack, then a Metal4 plate of 25 x 10.2 um
    stack(cell, layout, 1.0, 3.08, "Metal3")
    box(cell, layout, "Via3", 0.905, 2.985, 1.095, 3.175)
    box(cell, layout, "Metal4", 0.0, 2.8, 25.0, 13.0)
    if diode:
        # An n+ diffusion of 1 um2 at x = 30, with a contact
        box(cell, layout, "Activ", 29.5, 2.58, 30.5, 3.58)
        box(cell, layout, "Cont", 29.92, 3.0, 30.08, 3.16)
        if diode == "metal1":
            box(cell, layout, "Metal1", 0.7, 2.78, 30.3, 3.38)
        else:
            # Joined over the plate on Metal5 only: a stack up from the diode,
            # and one down from Metal5 to the plate
            stack(cell, layout, 30.0, 3.08, "Metal5")
            box(cell, layout, "Via4", 20.905, 8.905, 21.095, 9.095)
            box(cell, layout, "Metal5", 20.7, 2.78, 30.3, 9.3)
    return layout


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, diode in (("antenna_bad", None), ("antenna_late_diode", "metal5"), ("antenna_good", "metal1")):
        make(name, diode).write(os.path.join(out, name + ".gds"))
        print(f"antenna case: {name} written")


if __name__ == "__main__":
    main()
