"""Off-grid pin shapes inside the kit's SRAMs, at a level that holds partitions.

The sign-off command leaves the kit's SRAMs out of DRC at the level that
places them, and at the top it takes a partition that passed its own run as a
black box. With a partition whose report said FAIL, it checked the partitions'
SRAMs inside their GDS, where their own metal1 pin shapes lie off the 5 nm
drawing grid. This check reads the whole layout, partitions and SRAMs drawn in
full. It passes when:

- every off-grid shape on the given layer (metal1 pin, 8/2, by default) lies
  wholly inside an instance of a kit SRAM cell, and
- every kit SRAM cell in the layout is the kit's own layout: on every layer,
  the flattened shapes of the cell equal those of the kit's GDS of the same
  name.

Off-grid shapes anywhere else, or a kit SRAM cell that differs from the
kit's, fail (exit 1). A GDS, top cell or kit file that cannot be read fails
too (exit 2), as does a layout with no kit SRAM cell in it.

Run with a Python that has the klayout module:
    python kit_sram_offgrid.py --gds TOP.gds --top channelizer [--kit DIR]
"""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:  # the module is named pya inside KLayout itself
    try:
        import pya as db
    except ImportError:
        db = None


def cannot_run(reason):
    print(f"FAIL cannot run: {reason}")
    sys.exit(2)


def flat_region(layout, cell, layer_index):
    region = db.Region(cell.begin_shapes_rec(layer_index))
    region.merge()
    return region


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def compare_with_kit(layout, cell, kit_path):
    """Return a list of layers on which the cell differs from the kit's."""
    kit = db.Layout()
    try:
        kit.read(kit_path)
    except RuntimeError as error:
        cannot_run(f"kit GDS {kit_path}: {error}")
    kit_cell = kit.cell(cell.name)
    if kit_cell is None:
        cannot_run(f"kit GDS {kit_path} has no cell {cell.name}")
    if abs(kit.dbu - layout.dbu) > 1e-12:
        cannot_run(f"kit GDS {kit_path} has a database unit of {kit.dbu}, the layout {layout.dbu}")
    ours = layer_map(layout)
    theirs = layer_map(kit)
    differing = []
    for key in sorted(set(ours) | set(theirs)):
        a = flat_region(layout, cell, ours[key]) if key in ours else db.Region()
        b = flat_region(kit, kit_cell, theirs[key]) if key in theirs else db.Region()
        if not (a ^ b).is_empty():
            differing.append(f"{key[0]}/{key[1]}")
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_sram/gds"))
    parser.add_argument("--prefix", default="RM_IHPSG13_")
    parser.add_argument("--layer", default="8/2", help="layer/datatype (metal1 pin)")
    parser.add_argument("--grid", type=float, default=0.005, help="drawing grid in um")
    args = parser.parse_args()

    if db is None:
        cannot_run("no klayout module in this Python")
    if not os.path.isfile(args.gds):
        cannot_run(f"no GDS {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        cannot_run(f"GDS {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        cannot_run(f"GDS {args.gds} has no cell {args.top}")
    try:
        layer, datatype = (int(x) for x in args.layer.split("/"))
    except ValueError:
        cannot_run(f"layer {args.layer} is not LAYER/DATATYPE")

    # Kit SRAM cells used under the top, and the outline of every instance
    called = set(top.called_cells())
    # A kit SRAM is a cell of that name that a cell of another name places;
    # the cells inside it are part of its layout
    def kit_name(index):
        return layout.cell(index).name.startswith(args.prefix)
    srams = [cell for cell in layout.each_cell()
             if cell.cell_index() in called and kit_name(cell.cell_index())
             and any(not kit_name(parent) for parent in cell.each_parent_cell())]
    if not srams:
        cannot_run(f"no cell named {args.prefix}* under {args.top}")
    sram_indexes = {cell.cell_index() for cell in srams}
    holders = {index for index in called | {top.cell_index()}
               if sram_indexes & set(layout.cell(index).called_cells())}
    outlines = db.Region()
    instances = {cell.name: 0 for cell in srams}

    def walk(cell, trans):
        for inst in cell.each_inst():
            child = inst.cell_index
            if child not in sram_indexes and child not in holders:
                continue
            for element in inst.cell_inst.each_cplx_trans():
                placed = trans * element
                if child in sram_indexes:
                    outlines.insert(layout.cell(child).bbox().transformed(placed))
                    instances[layout.cell(child).name] += 1
                else:
                    walk(layout.cell(child), placed)

    walk(top, db.ICplxTrans())

    # Off-grid shapes on the layer, flat
    index = layout.find_layer(layer, datatype)
    grid = int(round(args.grid / layout.dbu))
    if grid <= 0:
        cannot_run(f"grid {args.grid} um is below the database unit {layout.dbu}")
    offgrid = db.EdgePairs()
    if index is not None:
        shapes = db.Region(top.begin_shapes_rec(index))
        offgrid = shapes.grid_check(grid, grid)
    markers = db.Region()
    for pair in offgrid.each():
        markers.insert(pair.bbox().enlarged(1, 1))
    outside = markers.not_inside(outlines.sized(1))
    inside = markers.count() - outside.count()

    failures = 0
    print(f"kit_sram_offgrid: {args.gds} cell {args.top}, layer {layer}/{datatype}, grid {args.grid} um")
    print(f"kit_sram_offgrid: {offgrid.count()} off-grid markers, {inside} inside kit SRAM instances, "
          f"{outside.count()} outside")
    for polygon in list(outside.each())[:20]:
        box = polygon.bbox()
        print(f"FAIL off-grid outside a kit SRAM at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um")
    failures = max(failures, outside.count())

    for cell in sorted(srams, key=lambda c: c.name):
        kit_path = os.path.join(args.kit, cell.name + ".gds")
        if not os.path.isfile(kit_path):
            cannot_run(f"no kit GDS {kit_path} for cell {cell.name}")
        differing = compare_with_kit(layout, cell, kit_path)
        if differing:
            failures += 1
            print(f"FAIL {cell.name} ({instances[cell.name]} instances) differs from the kit's layout "
                  f"on layers {' '.join(differing)}")
        else:
            print(f"ok   {cell.name} ({instances[cell.name]} instances) equals the kit's layout on every layer")

    if failures:
        print("kit-sram-offgrid: FAIL")
        sys.exit(1)
    print("kit-sram-offgrid: PASS")


if __name__ == "__main__":
    main()
