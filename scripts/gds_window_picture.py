#!/usr/bin/env python3
"""PNG of a window of a GDS on a few layers, with the markers of a spacing check drawn over it."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


DEFAULT_LAYERS = ["M3=30/0=#33aa33", "M4=40/0=#3355dd", "V4=45/0=#000000", "M5=50/0=#ee8822"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--layer", action="append", default=[],
                        help="NAME=LAYER/DATATYPE=COLOUR, drawn in the given order; M4 and its vias by default")
    parser.add_argument("--outline", action="append", default=[], help="x0,y0,x1,y1 in um of a block drawn as a frame")
    parser.add_argument("--markers", help="marker edges, 'RULE x0 y0 x1 y1' a line, in um")
    parser.add_argument("--size", type=int, default=900, help="width of the picture in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    window = db.DBox(x0, y0, x1, y1)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.clear_layers()
    for entry in args.layer or DEFAULT_LAYERS:
        name, source, colour = entry.split("=")
        properties = lay.LayerPropertiesNode()
        properties.name = name
        properties.source = "%s@1" % source
        properties.fill_color = int(colour.lstrip("#"), 16)
        properties.frame_color = int(colour.lstrip("#"), 16)
        properties.dither_pattern = 5
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    for text in args.outline:
        frame = lay.Marker(view)
        frame.set(db.DBox(*(float(value) for value in text.split(","))))
        frame.color = 0x000000
        frame.frame_color = 0x000000
        frame.line_width = 2
        frame.line_style = 2
        frame.dismissable = False

    if args.markers:
        count = 0
        with open(args.markers) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 5:
                    sys.exit("unread marker line: %s" % line.strip())
                left, bottom, right, top = (float(value) for value in words[1:])
                edge = db.DBox(left, bottom, right, top)
                if not edge.overlaps(window) and not window.contains(edge.center()):
                    continue
                marker = lay.Marker(view)
                marker.set(edge.enlarged(0.006, 0.006))
                marker.color = 0xff0000
                marker.frame_color = 0xff0000
                marker.line_width = 2
                marker.vertex_size = 0
                marker.dismissable = False
                count += 1
        print("%d markers in the window" % count)

    view.zoom_box(window)
    height = int(round(args.size * window.height() / window.width()))
    view.save_image(args.output, args.size, height)
    print("%s: (%.3f, %.3f) to (%.3f, %.3f) um" % (args.output, x0, y0, x1, y1))


if __name__ == "__main__":
    main()
