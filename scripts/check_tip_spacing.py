#!/usr/bin/env python3
"""Tip-to-tip spacing of a horizontal metal layer in a GDS, over the whole die or in one window."""
import argparse
import sys
from collections import Counter

import klayout.db as db


def parse_window(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError("window is x0,y0,x1,y1 in um")
    return db.DBox(*values)


def owner(layout, top, layer, edge):
    # the cells whose shapes touch the marker edge, deepest first, with their cell path
    probe = db.Box(edge.bbox()).enlarged(1, 1)
    owners = []
    shapes = top.begin_shapes_rec_touching(layer, probe)
    while not shapes.at_end():
        path = [element.inst().cell.name for element in shapes.path()]
        owners.append("/".join([top.name] + path) if path else top.name)
        shapes.next()
    return " ".join(sorted(set(owners))) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", default="40/0", help="layer/datatype of the drawn metal (M4 is 40/0)")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--space", type=float, default=0.040, help="minimum tip-to-tip spacing in um")
    parser.add_argument("--window", type=parse_window, help="x0,y0,x1,y1 in um; the whole die by default")
    parser.add_argument("--output", help="marker list, one edge a line as in the sign-off's violations.txt")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit("FAIL %s: %s" % (args.gds, error))
    if len(layout.top_cells()) != 1:
        sys.exit("FAIL %s: expected one top cell, found %d" % (args.gds, len(layout.top_cells())))
    top = layout.top_cell()
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        sys.exit("FAIL %s: no layer %s" % (args.gds, args.layer))

    # shapes reaching into the window count whole, so that a pair across its edge is seen
    if args.window:
        window = args.window.to_itype(layout.dbu)
        margin = int(round(1.0 / layout.dbu))
        metal = db.Region(top.begin_shapes_rec_touching(layer, window.enlarged(db.Vector(margin, margin))))
    else:
        window = top.bbox()
        metal = db.Region(top.begin_shapes_rec(layer))
    if metal.is_empty():
        sys.exit("FAIL %s: no shape on %s in the window" % (args.gds, args.layer))
    metal.merge()

    # horizontal spacing: the pairs of vertical edges closer than the rule, projected
    space = int(round(args.space / layout.dbu))
    pairs = metal.space_check(space, False, db.Metrics.Projection)
    edges = pairs.edges().with_angle(90, False).interacting(db.Region(window))

    lines = []
    owners = Counter()
    for edge in edges.each():
        box = edge.bbox().to_dtype(layout.dbu)
        lines.append("%s %.4f %.4f %.4f %.4f" % (args.rule, box.left, box.bottom, box.right, box.top))
        owners[owner(layout, top, layer, edge)] += 1
    lines.sort()
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("".join(line + "\n" for line in lines))

    area = window.to_dtype(layout.dbu)
    print("%s on %s, window (%.3f, %.3f) to (%.3f, %.3f) um: %d shapes, %d marker edges" % (
        args.rule, args.gds, area.left, area.bottom, area.right, area.top, metal.count(), len(lines)))
    for name, count in owners.most_common():
        print("  %5d edges on %s" % (count, name))

    if lines:
        print("FAIL %s: %d marker edges" % (args.rule, len(lines)))
        return 1
    print("PASS %s: %d marker edges" % (args.rule, len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
