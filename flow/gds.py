#!/usr/bin/env python3
# ==============================================================================
# gds.py
# GDS of the routed design from DEF and cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF and the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths from the technology file count from the DEF's folder, so
    # they are all given here in full. A missing technology LEF would drop
    # every via with no more than a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: %s has no cell %s" % (args.def_file, args.top))

    # The DEF brings each cell as its LEF abstract. Those shapes go, and the
    # cell layouts fill the same cells by name. Vias and fill from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print("gds: error, %s has no layout" % cell.name)
            errors += 1
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print("gds: error, %s is placed nowhere" % cell.name)
            errors += 1

    # Every via that the DEF names must have come through as a cell
    with open(args.def_file) as text:
        named = set(re.findall(r"\) ([A-Za-z]\w*)[ \t]*$", text.read(), re.M))
    lost = sorted(name for name in named if result.cell("VIA_" + name) is None)
    if lost:
        print("gds: error, vias without a layout: %s" % ", ".join(lost))
        errors += 1
    vias = sum(1 for instance in result_top.each_inst() if instance.cell.name.startswith("VIA_"))

    instances = sum(1 for _ in result_top.each_inst()) - vias
    print("gds: %d cells placed, %d vias, %d cell layouts" % (instances, vias, result.cells() - 1))
    if empty:
        print("gds: without a layout, as allowed: %s" % ", ".join(sorted(empty)))
    if errors:
        sys.exit("gds: %d errors" % errors)

    # Without time stamps the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print("gds: wrote %s" % args.out)


if __name__ == "__main__":
    main()
