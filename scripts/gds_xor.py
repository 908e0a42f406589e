#!/usr/bin/env python3
"""Layout XOR of two GDS files of the top, window by window over the die."""

import argparse
import collections
import sys
import time
from pathlib import Path

import klayout.db as db


class XorError(Exception):
    pass


class AreaSum(db.TileOutputReceiver):
    def __init__(self, size):
        self.size = size
        self.areas = collections.Counter()

    def put(self, ix, iy, tile, area, dbu, clip):
        if area:
            center = tile.center()
            self.areas[(center.x // self.size, center.y // self.size)] += area


def read(path):
    if not Path(path).is_file():
        raise XorError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise XorError(f"{path} cannot be read: {error}")
    return layout


def top_cell(layout, name, path):
    if layout.cells() == 0:
        raise XorError(f"{path} holds no cells")
    if name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise XorError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), "
                           "name one with --top-cell")
        cell = tops[0]
    else:
        cell = layout.cell(name)
        if cell is None:
            raise XorError(f"{path} has no cell {name}")
    if cell.bbox().empty():
        raise XorError(f"{path}: {cell.name} holds no shapes")
    return cell


def present_layers(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def placement_counts(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += count * instance.cell_inst.size()
    return {layout.cell_name(index): count for index, count in counts.items()}


def placements(layout, top_index, index, memo):
    if index not in memo:
        if index == top_index:
            memo[index] = [db.ICplxTrans()]
        else:
            found = []
            for parent in layout.cell(index).each_parent_inst():
                outer = placements(layout, top_index, parent.parent_cell_index(), memo)
                for inner in parent.child_inst().cell_inst.each_cplx_trans():
                    found.extend(trans * inner for trans in outer)
            memo[index] = found
    return memo[index]


def tree_differences(a, top_a, b, top_b):
    """Boxes in cell coordinates of the shapes and instances that one file's cell holds and the other's lacks."""
    found = {"a": collections.defaultdict(list), "b": collections.defaultdict(list)}
    current = {"a": None, "b": None}
    kinds = collections.Counter()

    def begin_cell(cell_a, cell_b):
        current["a"] = cell_a.cell_index() if cell_a else None
        current["b"] = cell_b.cell_index() if cell_b else None

    # The objects handed to these callbacks live only for the call, so their
    # boxes are taken at once.
    def note(side, box, kind):
        kinds[kind] += 1
        if current[side] is not None:
            found[side][current[side]].append(box)

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    for kind in ("polygon", "path", "box", "text"):
        setattr(diff, f"on_{kind}_in_a_only", lambda shape, prop: note("a", shape.bbox(), "shapes"))
        setattr(diff, f"on_{kind}_in_b_only", lambda shape, prop: note("b", shape.bbox(), "shapes"))
    diff.on_instance_in_a_only = lambda instance, prop: note("a", instance.bbox(a), "instances")
    diff.on_instance_in_b_only = lambda instance, prop: note("b", instance.bbox(b), "instances")
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.NoTextOrientation
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(top_a, top_b, flags)
    return found, kinds


def touched_windows(box, size, grid):
    columns, rows = grid
    first_col, first_row = max(box.left // size, columns.start), max(box.bottom // size, rows.start)
    last_col, last_row = min(box.right // size, columns.stop - 1), min(box.top // size, rows.stop - 1)
    return {(col, row) for col in range(first_col, last_col + 1) for row in range(first_row, last_row + 1)}


def candidate_windows(a, top_a, b, top_b, found, size, grid):
    total = len(grid[0]) * len(grid[1])
    windows = set()
    for side, layout, top in (("a", a, top_a), ("b", b, top_b)):
        memo = {}
        for index, boxes in found[side].items():
            for trans in placements(layout, top.cell_index(), index, memo):
                for box in boxes:
                    windows |= touched_windows(trans * box, size, grid)
            if len(windows) == total:
                return windows
    return windows


def xor_areas(a, top_a, b, top_b, pairs, frame, size, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = a.dbu
    processor.frame = frame.to_dtype(a.dbu)
    processor.tile_origin(frame.left * a.dbu, frame.bottom * a.dbu)
    processor.tile_size(size * a.dbu, size * a.dbu)
    receivers = {}
    for number, (key, (index_a, index_b)) in enumerate(pairs.items()):
        sides = []
        if index_a is not None:
            processor.input(f"a{number}", top_a.begin_shapes_rec(index_a))
            sides.append(f"(a{number} & _tile)")
        if index_b is not None:
            processor.input(f"b{number}", top_b.begin_shapes_rec(index_b))
            sides.append(f"(b{number} & _tile)")
        receivers[key] = AreaSum(size)
        processor.output(f"out{number}", receivers[key])
        processor.queue(f"_output(out{number}, ({' ^ '.join(sides)}).area)")
    processor.execute("gds_xor")
    areas = collections.defaultdict(dict)
    for key, receiver in receivers.items():
        for window, area in receiver.areas.items():
            areas[window][key] = area * a.dbu * a.dbu
    return areas


def labels(top, index, box):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec_touching(index, box)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def label_differences(top_a, top_b, pairs, box):
    counts = {}
    for key, (index_a, index_b) in pairs.items():
        texts_a, texts_b = labels(top_a, index_a, box), labels(top_b, index_b, box)
        count = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        if count:
            counts[key] = count
    return counts


def read_expect(path):
    windows = set()
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise XorError(f"--expect {path} cannot be read: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            windows.add((int(words[0]), int(words[1])))
        except (IndexError, ValueError):
            raise XorError(f"--expect {path} line {number} is not a column and a row: {line.strip()}")
    return windows


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def window_box(window, size):
    col, row = window
    return db.Box(col * size, row * size, (col + 1) * size, (row + 1) * size)


def um(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def finish(lines, out, status):
    lines.append("# gds_xor " + ("PASS", "FAIL", "ERROR")[status])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def thread_count(text):
    count = int(text)
    if not 1 <= count <= 4:
        raise argparse.ArgumentTypeError("must be 1 to 4")
    return count


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The exit status is 0 when no window differs or every differing window is in --expect, "
               "1 when any other window differs and 2 on an error.")
    parser.add_argument("before", help="layout A")
    parser.add_argument("after", help="layout B")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--expect", help="windows that may differ, one column and row a line")
    parser.add_argument("--top-cell", help="by default the one top cell of A")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--threads", type=thread_count, default=4, help="1 to 4")
    parser.add_argument("--every-window", action="store_true",
                        help="XOR every window, not only those that the cell trees point to")
    args = parser.parse_args()
    begun = time.time()
    lines = [f"# gds_xor: A {args.before}", f"# gds_xor: B {args.after}"]
    try:
        expected = read_expect(args.expect) if args.expect else None
        a = read(args.before)
        b = read(args.after)
        if abs(a.dbu - b.dbu) > 1e-12:
            raise XorError(f"database units differ: {a.dbu:g} um in A, {b.dbu:g} um in B")
        top_a = top_cell(a, args.top_cell, args.before)
        top_b = top_cell(b, top_a.name, args.after)
        size = round(args.window / a.dbu)
        if size < 1:
            raise XorError(f"a window of {args.window:g} um is less than the database unit")
    except XorError as error:
        return finish(lines + [f"# gds_xor: error: {error}"], args.out, 2)
    read_time = time.time() - begun

    # Die and window grid
    die = top_a.bbox() + top_b.bbox()
    grid = (range(die.left // size, (die.right - 1) // size + 1),
            range(die.bottom // size, (die.top - 1) // size + 1))
    total = len(grid[0]) * len(grid[1])
    die_um = die.to_dtype(a.dbu)
    lines.append(f"# gds_xor: top {top_a.name}, die {um(die_um.left)},{um(die_um.bottom)} to "
                 f"{um(die_um.right)},{um(die_um.top)} um, {len(grid[0])} x {len(grid[1])} windows "
                 f"of {um(args.window)} um")

    # Layers and cells
    layers_a, layers_b = present_layers(a, top_a), present_layers(b, top_b)
    pairs = {key: (layers_a.get(key), layers_b.get(key)) for key in sorted(set(layers_a) | set(layers_b))}
    for key, (index_a, index_b) in pairs.items():
        if index_b is None:
            lines.append(f"# gds_xor: layer {layer_name(key)} only in A")
        elif index_a is None:
            lines.append(f"# gds_xor: layer {layer_name(key)} only in B")

    # A flat XOR of the whole top takes about 20 minutes at four threads. So
    # the cell trees are compared first (cells matched by name), and only the
    # windows that a differing shape or instance touches, in any of its
    # placements, are XORed.
    tree_begun = time.time()
    found, kinds = tree_differences(a, top_a, b, top_b)
    lines.append(f"# gds_xor: cell trees: {kinds['shapes']} shapes and {kinds['instances']} instances "
                 "in one file only")

    # Placement counts can only differ where instances do, and counting them
    # takes seconds on the top.
    if kinds["instances"]:
        counts_a, counts_b = placement_counts(a, top_a), placement_counts(b, top_b)
        for name in sorted(set(counts_a) | set(counts_b)):
            in_a, in_b = counts_a.get(name, 0), counts_b.get(name, 0)
            if not in_b:
                lines.append(f"# gds_xor: cell {name} only in A ({in_a} placements)")
            elif not in_a:
                lines.append(f"# gds_xor: cell {name} only in B ({in_b} placements)")
            elif in_a != in_b:
                lines.append(f"# gds_xor: cell {name} placed {in_a} times in A, {in_b} in B")

    if args.every_window:
        windows = {(col, row) for col in grid[0] for row in grid[1]}
    else:
        windows = candidate_windows(a, top_a, b, top_b, found, size, grid)
    tree_time = time.time() - tree_begun

    # XOR and labels by window
    xor_begun = time.time()
    areas = {}
    if args.every_window:
        frame = db.Box(grid[0].start * size, grid[1].start * size, grid[0].stop * size, grid[1].stop * size)
        areas.update(xor_areas(a, top_a, b, top_b, pairs, frame, size, args.threads))
    else:
        for window in sorted(windows):
            areas.update(xor_areas(a, top_a, b, top_b, pairs, window_box(window, size), size, args.threads))
    label_counts = {}
    for window in sorted(windows):
        counts = label_differences(top_a, top_b, pairs, window_box(window, size))
        if counts:
            label_counts[window] = counts
    xor_time = time.time() - xor_begun

    # Window list
    differing = set(areas) | set(label_counts)
    for window in sorted(differing):
        box = (window_box(window, size) & die).to_dtype(a.dbu)
        items = [f"{layer_name(key)} {area:.6g} um2" for key, area in sorted(areas.get(window, {}).items())]
        items += [f"{layer_name(key)} {count} label" + ("s" if count > 1 else "")
                  for key, count in sorted(label_counts.get(window, {}).items())]
        status = "" if expected is None else ("  expected" if window in expected else "  not expected")
        lines.append(f"{window[0]} {window[1]}  x {um(box.left)} {um(box.right)}  y {um(box.bottom)} {um(box.top)}  "
                     + ", ".join(items) + status)

    # Summary
    summary = f"# gds_xor: {len(differing)} " + ("window differs" if len(differing) == 1 else "windows differ")
    unexpected = differing
    if expected is not None:
        unexpected = differing - expected
        summary += f", {len(differing & expected)} expected, {len(unexpected)} not expected"
        for col, row in sorted(expected - differing):
            lines.append(f"# gds_xor: expected window {col} {row} does not differ")
    lines.append(summary + f" ({len(windows)} of {total} windows XORed)")
    lines.append(f"# gds_xor: {time.time() - begun:.1f} s at {args.threads} threads: reading {read_time:.1f} s, "
                 f"cell trees {tree_time:.1f} s, XOR {xor_time:.1f} s")
    return finish(lines, args.out, 1 if unexpected else 0)


if __name__ == "__main__":
    sys.exit(main())
