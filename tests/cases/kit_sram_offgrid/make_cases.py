"""Write the layouts that show the kit SRAM off-grid check failing.

Generated at run time under the given folder (the kit's SRAM layout is read
from the installed kit, never copied into the project):
- good.gds: one kit SRAM placed off the origin and an on-grid metal1 pin
  beside it; the SRAM's own off-grid pins are inside its outline (passes)
- outside.gds: as good.gds, with one metal1 pin box 3 nm off the grid
  outside the SRAM (fails)
- altered.gds: as good.gds, with one Metal2 box added inside the SRAM cell
  (fails: the cell is no longer the kit's layout)
- none.gds: the on-grid pin alone, no SRAM (cannot run)
"""

import os
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def build(path, kit_gds, outside=False, altered=False, sram=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    pin = layout.layer(8, 2)
    top.shapes(pin).insert(db.Box(-20000, 0, -19000, 1000))
    if sram:
        layout.read(kit_gds)
        cell = layout.cell(SRAM)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(10000, 20000))))
        if altered:
            cell.shapes(layout.layer(10, 0)).insert(db.Box(5000, 5000, 5500, 5500))
        for index in list(layout.each_top_cell()):
            if index != top.cell_index():
                layout.delete_cell_rec(index)
    if outside:
        # one edge 3 nm off the 5 nm grid (database unit 1 nm)
        top.shapes(pin).insert(db.Box(-40003, 0, -39000, 1000))
    layout.write(path)


def main():
    out, kit = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    kit_gds = os.path.join(kit, SRAM + ".gds")
    build(os.path.join(out, "good.gds"), kit_gds)
    build(os.path.join(out, "outside.gds"), kit_gds, outside=True)
    build(os.path.join(out, "altered.gds"), kit_gds, altered=True)
    build(os.path.join(out, "none.gds"), kit_gds, sram=False)


if __name__ == "__main__":
    main()
