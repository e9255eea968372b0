#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# The platform's layer map gives routing on datatype 0 and pins on 251.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro drawn from its LEF abstract, since the kit has no layout for it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology names its LEF files relative to the DEF's folder, and a
    # DEF read from elsewhere would lose its vias. Absolute paths replace them.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # A black box is drawn from its LEF (pins and outline) although the LEF
    # names it FOREIGN. Blockages and regions are no layout and stay out.
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # CELLS FROM THE LIBRARIES
    # The DEF reader drew every cell from its LEF. All but the vias and the
    # black boxes are emptied here and filled from the kit's layouts.
    boxes = set(args.black_box)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name in boxes:
            continue
        cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name not in boxes:
            print(f"gds_merge: cell {cell.name} has no layout", file=sys.stderr)
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is placed nowhere", file=sys.stderr)
            errors += 1
    for name in boxes:
        if not merged.has_cell(name):
            print(f"gds_merge: black box {name} is not in the design", file=sys.stderr)
            errors += 1

    # PINS AS METAL
    # The top's pin shapes are copied onto the drawn datatype of their layer,
    # so that the rule deck, which reads drawn metal only, sees them.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = merged.layer(info.layer, DRAWN_DATATYPE)
        shapes = merged_top.shapes(index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            merged_top.shapes(drawn).insert(shape)
            copied += 1
    print(f"gds_merge: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")

    cells = sum(1 for _ in merged.each_cell())
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds_merge: {cells} cells, {instances} instances in {args.top}, black boxes: {', '.join(sorted(boxes)) or 'none'}")
    if errors:
        sys.exit(f"gds_merge: {errors} errors, no GDS written")

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out}")


if __name__ == "__main__":
    main()
