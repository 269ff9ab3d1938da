#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py
# Layers whose shapes differ between two layouts
# ==============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


def layer_names(properties):
    names = {}
    if properties is None:
        return names
    text = Path(properties).read_text()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            names[key] = " ".join(name.split()[3:]) or name.strip()
    return names


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"mask_diff: {path} has no cell {name}")
    return cell


# Each cell is first compared with its namesake by its own shapes and by its
# instances, which marks boxes where a layer may differ. Only those boxes are
# then XORed flat, so overlaps such as a via's landing on a pin count right,
# and the routed top takes seconds where a flat XOR of the fins took minutes.
# A difference inside a cell other than the top marks its layer whole.
def compare(old_path, new_path, top, properties):
    old = db.Layout()
    new = db.Layout()
    old.read(str(old_path))
    new.read(str(new_path))
    if abs(old.dbu - new.dbu) > 1e-12:
        sys.exit(f"mask_diff: database units differ ({old.dbu} and {new.dbu})")
    old_top = top_cell(old, top, old_path)
    new_top = top_cell(new, top, new_path)
    names = layer_names(properties)

    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    def index_of(layout, key):
        return layout.find_layer(db.LayerInfo(*key))

    def instances(cell, layout):
        found = {}
        for instance in cell.each_inst():
            entry = (layout.cell(instance.cell_index).name, str(instance.cell_inst))
            found.setdefault(entry, []).append(instance.bbox())
        return found

    def layers_below(layout, cell):
        used = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                used.add((info.layer, info.datatype))
        return used

    def reachable(layout):
        cells = {}
        pending = [layout.cell(top)]
        while pending:
            cell = pending.pop()
            if cell.name in cells:
                continue
            cells[cell.name] = cell
            pending.extend(layout.cell(index) for index in cell.each_child_cell())
        return cells

    def region(layout, cell, key, recursive, box=None):
        index = index_of(layout, key)
        if index is None:
            return db.Region()
        if not recursive:
            return db.Region(cell.shapes(index))
        if box is None:
            return db.Region(cell.begin_shapes_rec(index))
        return db.Region(cell.begin_shapes_rec_touching(index, box))

    # Boxes that may differ, and layers to compare whole
    dirty = {key: db.Region() for key in keys}
    whole = set()
    old_cells = reachable(old)
    new_cells = reachable(new)
    for name in sorted(set(old_cells) | set(new_cells)):
        old_cell = old_cells.get(name)
        new_cell = new_cells.get(name)
        if old_cell is None or new_cell is None:
            continue
        at_top = name == top
        for key in keys:
            difference = region(old, old_cell, key, False) ^ region(new, new_cell, key, False)
            if difference.is_empty():
                continue
            if at_top:
                dirty[key] += db.Region([piece.bbox() for piece in difference.each()])
            else:
                whole.add(key)
        old_instances = instances(old_cell, old)
        new_instances = instances(new_cell, new)
        for entry in set(old_instances) | set(new_instances):
            old_boxes = old_instances.get(entry, [])
            new_boxes = new_instances.get(entry, [])
            if len(old_boxes) == len(new_boxes):
                continue
            layout, cells = (old, old_cells) if entry[0] in old_cells else (new, new_cells)
            for key in layers_below(layout, cells[entry[0]]):
                if at_top:
                    dirty[key] += db.Region(old_boxes + new_boxes)
                else:
                    whole.add(key)

    area = old.dbu * old.dbu
    rows = []
    for key in keys:
        removed = db.Region()
        added = db.Region()
        if key in whole:
            old_region = region(old, old_top, key, True)
            new_region = region(new, new_top, key, True)
            removed = old_region - new_region
            added = new_region - old_region
        elif not dirty[key].is_empty():
            boxes = dirty[key].merged()
            old_region = db.Region()
            new_region = db.Region()
            for polygon in boxes.each():
                old_region += region(old, old_top, key, True, polygon.bbox())
                new_region += region(new, new_top, key, True, polygon.bbox())
            removed = (old_region - new_region) & boxes
            added = (new_region - old_region) & boxes
        rows.append({
            "layer": f"{key[0]}/{key[1]}",
            "name": names.get(key, ""),
            "removed": removed.area() * area,
            "added": added.area() * area,
            "pieces": removed.count() + added.count(),
        })
    return rows


def report(rows):
    changed = [row for row in rows if row["pieces"]]
    print(f"{'Layer':<8} {'Name':<20} {'Removed um2':>12} {'Added um2':>12} {'Pieces':>8}")
    for row in changed:
        print(f"{row['layer']:<8} {row['name']:<20} {row['removed']:12.4f} {row['added']:12.4f} {row['pieces']:8d}")
    print(f"mask_diff: {len(changed)} of {len(rows)} layers differ")
    return changed


# Layouts that differ on one layer each, by a top wire, an added via and a
# leaf cell's shape, must give exactly that layer
def selftest():
    def build(folder, name, wire=0, via=0, leaf=0):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("TOP")
        cell = layout.create_cell("LEAF")
        cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100 + 20 * leaf))
        via_cell = layout.create_cell("VIA")
        via_cell.shapes(layout.layer(21, 0)).insert(db.Box(0, 0, 18, 18))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
        top.insert(db.CellInstArray(via_cell.cell_index(), db.Trans(500, 0)))
        if via:
            top.insert(db.CellInstArray(via_cell.cell_index(), db.Trans(700, 0)))
        top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 1000, 36 + 36 * wire))
        path = Path(folder) / f"{name}.gds"
        layout.write(str(path))
        return path

    with tempfile.TemporaryDirectory() as folder:
        start = build(folder, "start")
        cases = {
            "same": (build(folder, "same"), []),
            "wire": (build(folder, "wire", wire=1), ["20/0"]),
            "via": (build(folder, "via", via=1), ["21/0"]),
            "leaf": (build(folder, "leaf", leaf=1), ["19/0"]),
        }
        for name, (path, expected) in cases.items():
            found = [row["layer"] for row in compare(start, path, "TOP", None) if row["pieces"]]
            if found != expected:
                sys.exit(f"mask_diff selftest: {name} gave {found}, expected {expected}")
    print("mask_diff selftest: passed")


def main():
    parser = argparse.ArgumentParser(description="List the layers whose shapes differ between two GDS files.")
    parser.add_argument("--old")
    parser.add_argument("--new")
    parser.add_argument("--top", default="vse_tile")
    parser.add_argument("--layers", help="KLayout layer properties, for the layer names")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        selftest()
        return
    if not args.old or not args.new:
        parser.error("--old and --new are needed")
    for path in (args.old, args.new):
        if not Path(path).is_file():
            sys.exit(f"mask_diff: no file {path}")
    report(compare(Path(args.old), Path(args.new), args.top, args.layers))


if __name__ == "__main__":
    main()
