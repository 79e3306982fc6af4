"""Write the layouts that show the strict antenna check failing.

Each layout has a top cell case_top holding one instance of a cell named as
the partition (channel_group), which draws one gate: GatPoly across Activ
(0.13 x 1.0 um, 0.13 um2), the poly carried onto the field, one contact and
a Metal1 pad. Nothing but the gate joins the net, so no diffusion protects
it. The cases differ in the Metal1 wire added to the pad:
- good.gds: a 0.2 x 5 um wire in the top cell (ratio about 9, passes)
- top.gds: a 0.2 x 200 um wire in the top cell, the net that crosses the
  partition's edge (ratio about 300, fails)
- inside.gds: the same long wire inside the partition cell (ratio about 300,
  above the tolerance, fails)
- tolerated.gds: a 0.2 x 135 um wire inside the partition cell (ratio about
  210, within the tolerance of 220, passes with an INFO line)
Generated at run time under the given folder.
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def um(value):
    return int(round(value * 1000))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


def build(path, wire_length, wire_in_partition):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    part = layout.create_cell("channel_group")
    # Gate: poly 0.13 um wide across a 1.0 um high Activ stripe
    box(part, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(part, layout, GATPOLY, 0.435, -0.2, 0.565, 1.6)
    # Poly onto the field, a contact and a Metal1 pad
    box(part, layout, GATPOLY, 0.35, 1.4, 0.65, 1.9)
    box(part, layout, CONT, 0.41, 1.56, 0.57, 1.72)
    box(part, layout, METAL1, 0.3, 1.45, 0.7, 1.85)
    top.insert(db.CellInstArray(part.cell_index(), db.Trans(db.Vector(um(10.0), um(10.0)))))
    if wire_in_partition:
        box(part, layout, METAL1, 0.4, 1.45, 0.6, 1.45 + wire_length)
    else:
        box(top, layout, METAL1, 10.4, 11.45, 10.6, 11.45 + wire_length)
    layout.write(path)


def main():
    out = sys.argv[1]
    build(f"{out}/good.gds", 5.0, False)
    build(f"{out}/top.gds", 200.0, False)
    build(f"{out}/inside.gds", 200.0, True)
    build(f"{out}/tolerated.gds", 135.0, True)
    print(f"make_cases: wrote good, top, inside and tolerated layouts under {out}")


if __name__ == "__main__":
    main()
