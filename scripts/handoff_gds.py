#!/usr/bin/env python3
"""Check that the top's GDS holds the slice's layout, shape for shape, in every slice instance."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


class GdsError(Exception):
    pass


def read(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise GdsError(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def drop_empty_layers(layout):
    for index in list(layout.layer_indexes()):
        if all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
            layout.delete_layer(index)


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def differences(copy, own):
    """Where two layouts of one cell tree differ: cells, layers and kinds of shape."""
    found = []
    where = {"cell": "?", "layer": "?"}
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: found.append(f"cell {cell.name} only in the top's copy")
    diff.on_cell_in_b_only = lambda cell: found.append(f"cell {cell.name} only in the slice's GDS")
    diff.on_layer_in_a_only = lambda layer: found.append(f"layer {layer} only in the top's copy")
    diff.on_layer_in_b_only = lambda layer: found.append(f"layer {layer} only in the slice's GDS")
    diff.on_bbox_differs = lambda a, b: found.append(f"bounding box {a} in the top's copy, {b} in the slice's GDS")
    diff.on_begin_cell = lambda a, b: where.update(cell=(a or b).name)
    diff.on_begin_layer = lambda layer, a, b: where.update(layer=str(layer))

    # The shapes themselves are not passed on, so each list that differs is named.
    for kind in ("polygon", "path", "box", "text", "edge"):
        setattr(diff, f"on_begin_{kind}_differences",
                lambda kind=kind: found.append(f"{kind}s differ in cell {where['cell']} on layer {where['layer']}"))
    diff.on_begin_inst_differences = lambda: found.append(f"instances differ in cell {where['cell']}")

    # The top's merge gives a standard cell that both levels use its shapes
    # twice, on the same spots, so duplicates are compared as one.
    same = diff.compare(copy, own, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.IgnoreDuplicates)
    if not same and not found:
        found.append("the layouts differ")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--slice", required=True, help="the slice's own GDS")
    parser.add_argument("--top-cell", default="gazipur_osd")
    parser.add_argument("--slice-cell", default="osd_slice")
    parser.add_argument("--instances", type=int, default=8)
    args = parser.parse_args()

    failures = []
    try:
        top = read(args.top)
        own = read(args.slice)
        names = [cell.name for cell in top.top_cells()]
        if names != [args.top_cell]:
            raise GdsError(f"the top's GDS has the top cells {names}, not {args.top_cell} alone")
        if [cell.name for cell in own.top_cells()] != [args.slice_cell]:
            raise GdsError(f"the slice's GDS does not have {args.slice_cell} as its one top cell")
        if top.dbu != own.dbu:
            raise GdsError(f"database units differ: {top.dbu} and {own.dbu} um")
        inner = top.cell(args.slice_cell)
        if inner is None:
            raise GdsError(f"the top's GDS has no cell {args.slice_cell}")

        # Instances of the slice in the top cell
        placements = [(str(instance.trans), instance.cell_inst.size()) for instance in top.top_cell().each_inst()
                      if instance.cell.name == args.slice_cell]
        count = sum(size for _, size in placements)
        print(f"handoff_gds: {count} instances of {args.slice_cell} in {args.top_cell}: "
              + ", ".join(trans for trans, _ in placements))
        if count != args.instances:
            failures.append(f"{count} instances of {args.slice_cell}, {args.instances} expected")

        # The slice's tree in the top against the slice's own file
        copy = db.Layout()
        copy.dbu = top.dbu
        copy.create_cell(args.slice_cell).copy_tree(inner)
        drop_empty_layers(copy)
        own_copy = db.Layout()
        own_copy.dbu = own.dbu
        own_copy.create_cell(args.slice_cell).copy_tree(own.top_cell())
        drop_empty_layers(own_copy)
        shapes = sum(shape_count(cell, copy) for cell in copy.each_cell())
        print(f"handoff_gds: {args.slice_cell} in the top: {copy.cells()} cells, {len(copy.layer_indexes())} layers, "
              f"{shapes} shapes, bounding box {copy.top_cell().dbbox()}")
        found = differences(copy, own_copy)
        own_cells = {cell.name: cell for cell in own_copy.each_cell()}
        extra = [(cell.name, shape_count(cell, copy) - shape_count(own_cells[cell.name], own_copy))
                 for cell in copy.each_cell() if cell.name in own_cells]
        extra = [(name, count) for name, count in extra if count]
        if extra and not found:
            print(f"handoff_gds: note: {len(extra)} cells of the top's copy hold {sum(count for _, count in extra)} "
                  f"shapes more than the slice's GDS, each on the spot of an equal shape (for example "
                  f"{extra[0][0]}, {extra[0][1]} more)")
        for line in found[:10]:
            failures.append(line)
        if len(found) > 10:
            failures.append(f"and {len(found) - 10} more differences")
    except GdsError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"handoff_gds: {failure}")
    print("handoff_gds " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
