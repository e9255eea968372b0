#!/usr/bin/env python3
"""Where a sign-off DRC rule's markers lie against the block's own shapes.

Reads the block's GDS (as the flow writes it, with the macros as empty
cells), one layer of it without the cells named by --macro, and one or more
violations.txt files of sign-off DRC runs. For the markers of --rule in each
file it prints: how many there are, their widths, how many pairs lie
--pair-gap um apart on one line, and how many markers come within --touch
um of a block shape on the layer. A marker here is a box or, for a spacing
rule between two edges, a line of zero width; both are grown by --touch
before the test.

It fails on a missing file, an unread line, a layer that the GDS lacks, or
a rule with no marker in a file. Run it with the Python that has the
klayout module.
"""
import argparse
import collections
import sys

import klayout.db as kdb


def block_region(gds, layer, datatype, macros):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"{gds} has no layer {layer}/{datatype}")
    shapes = kdb.RecursiveShapeIterator(layout, top, index)
    left_out = [cell.cell_index() for cell in layout.each_cell()
                if any(cell.name.startswith(prefix) for prefix in macros)]
    shapes.unselect_cells(left_out)
    region = kdb.Region(shapes)
    region.merge()
    return layout, region


def read_markers(path, rule):
    markers = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"{path}: unread line {line.strip()!r}")
            if fields[0] == rule:
                markers.append(tuple(float(value) for value in fields[1:]))
    if not markers:
        raise SystemExit(f"{path}: no marker of {rule}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE, such as 40/0 for M4")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--macro", action="append", default=[], help="start of a cell name to leave out")
    parser.add_argument("--touch", type=float, default=0.001)
    parser.add_argument("--pair-gap", type=float, default=0.024)
    parser.add_argument("violations", nargs="+")
    args = parser.parse_args()
    layer, datatype = (int(value) for value in args.layer.split("/"))
    layout, block = block_region(args.gds, layer, datatype, args.macro)
    print(f"{args.gds}: {block.count()} merged polygons on {args.layer} outside {args.macro}")
    grow = args.touch
    for path in args.violations:
        markers = read_markers(path, args.rule)
        touching = []
        for x1, y1, x2, y2 in markers:
            box = kdb.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow).to_itype(layout.dbu)
            touching.append(not block.interacting(kdb.Region(box)).is_empty())
        widths = collections.Counter(round(x2 - x1, 4) for x1, _, x2, _ in markers)
        lines = collections.defaultdict(list)
        for (x1, y1, x2, y2), touches in zip(markers, touching):
            lines[(round(y1, 4), round(y2, 4))].append((x1, touches))
        pairs = one_side = 0
        for entries in lines.values():
            entries.sort()
            for (left, left_touches), (right, right_touches) in zip(entries, entries[1:]):
                if abs(right - left - args.pair_gap) < 0.0015:
                    pairs += 1
                    one_side += left_touches != right_touches
        print(f"{path}: {len(markers)} markers of {args.rule}, widths {dict(widths)}, "
              f"{pairs} pairs {args.pair_gap} um apart ({one_side} with one side on a block shape), "
              f"{sum(touching)} within {grow} um of a block shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
