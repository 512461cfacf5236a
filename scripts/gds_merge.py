#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts in place of their LEF views."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell and block layouts")
    parser.add_argument("--abstract", action="append", default=[],
                        help="macro name pattern that may stay a LEF abstract (no layout of its own)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit("missing input %s" % path)

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute LEF paths, so that the result does not depend on the folder of the DEF
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit("expected one top cell, found %d" % len(top))
    top = top[0]

    # every placed LEF macro needs a layout of its own, except the listed abstracts
    library_cells = set()
    for library in libraries:
        library_cells.update(cell.name for cell in library.each_cell())
    macros = macro_names(args.lef)
    used = {instance.cell.name for instance in top.each_inst()}
    without_layout = sorted(name for name in used & macros if name not in library_cells)
    unresolved = [name for name in without_layout
                  if not any(fnmatch.fnmatch(name, pattern) for pattern in args.abstract)]
    if unresolved:
        sys.exit("cells without a layout: %s" % ", ".join(unresolved))
    if without_layout:
        print("left as LEF abstracts: %s" % ", ".join(without_layout))

    layout.write(args.output)
    print("%s: top %s, %d cells, %d instances in the top" % (
        args.output, top.name, layout.cells(), top.child_instances()))


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


if __name__ == "__main__":
    main()
