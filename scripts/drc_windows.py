#!/usr/bin/env python3
"""Which of the die's DRC windows a sign-off drc run covered.

Sign-off's drc check of a large die runs the deck on a sample of windows, one
GDS a window (drc/windowN.gds in the run's folder). A window holds every
shape that touches its box, the grid cell grown by a halo, kept whole, and
the standard cells and macros that reach into it, also whole. So the box is
found from the routing layers (M2 to M9 and their vias), whose shapes are
taken one by one: the box's left edge lies at or left of every right edge,
and so on. On a side with dense routing the outermost edge lies within a
track of the box ("sharp"), and the grid line that it sits a halo outside
names the column or row. The halo is measured over all sides of a run. A
side over a memory or at the die's edge has no routing near the box and
only bounds it. Every routing shape must also touch the named cell grown by
the halo.

A window with no routing shapes, with no sharp side, whose sharp sides or
bounds name no cell or two, that has a routing shape apart from the cell, or that names a cell drawn
before in the same run is an error, as is a run folder with no window files,
and the script then exits 1.

  python3 scripts/drc_windows.py --die 447.552 501.12 --grid 45 51 \
      --out runs/drc-windows.txt NAME=build/signoff/gazipur_osd ...
"""

import argparse
import statistics
import sys
from functools import partial
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db
import numpy


# ASAP7 M2 to M9 and V1 to V8
ROUTING = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
COUNT_HALO = 1.0
TOLERANCE = 0.12
SUPPORT = 5


def window_shapes(path, cell_w, cell_h):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    routing, others = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        edges = [(b.left, b.bottom, b.right, b.top)
                 for b in (shape.bbox() for shape in top.shapes(index).each())]
        if info.datatype == 0 and info.layer in ROUTING:
            routing += edges
        else:
            others += edges
    if not routing:
        return {"shapes": len(others), "box": None, "support": None, "counts": {}}
    routing = numpy.array(routing, dtype=numpy.int64) * layout.dbu
    every = numpy.concatenate([routing, numpy.array(others, dtype=numpy.int64).reshape(-1, 4) * layout.dbu])

    # envelope of the routing: the window box lies outside it
    box = (routing[:, 2].min(), routing[:, 3].min(), routing[:, 0].max(), routing[:, 1].max())
    support = (int((routing[:, 2] <= box[0] + TOLERANCE).sum()), int((routing[:, 3] <= box[1] + TOLERANCE).sum()),
               int((routing[:, 0] >= box[2] - TOLERANCE).sum()), int((routing[:, 1] >= box[3] - TOLERANCE).sum()))

    # shapes wholly inside each cell grown by COUNT_HALO
    counts = {}
    col = numpy.floor((every[:, 0] + COUNT_HALO) / cell_w).astype(int)
    row = numpy.floor((every[:, 1] + COUNT_HALO) / cell_h).astype(int)
    for dc in (0, -1):
        for dr in (0, -1):
            c, r = col + dc, row + dr
            inside = ((every[:, 2] <= (c + 1) * cell_w + COUNT_HALO)
                      & (every[:, 3] <= (r + 1) * cell_h + COUNT_HALO)
                      & (every[:, 0] >= c * cell_w - COUNT_HALO)
                      & (every[:, 1] >= r * cell_h - COUNT_HALO))
            for key, n in zip(*numpy.unique(numpy.stack([c[inside], r[inside]], axis=1),
                                             axis=0, return_counts=True)):
                counts[(int(key[0]), int(key[1]))] = counts.get((int(key[0]), int(key[1])), 0) + int(n)
    return {"shapes": len(every), "box": tuple(float(v) for v in box), "support": support, "counts": counts,
            "routing": routing}


def offsets(found, cell_w, cell_h):
    """Distance from each supported side of the envelope out to its nearest grid line."""
    left, bottom, right, top = found["box"]
    distances = (round(left / cell_w) * cell_w - left,
                 round(bottom / cell_h) * cell_h - bottom,
                 right - round(right / cell_w) * cell_w,
                 top - round(top / cell_h) * cell_h)
    return [d if n >= SUPPORT else None for d, n in zip(distances, found["support"])]


def name_cell(found, halo, cell_w, cell_h, columns, rows):
    """Column and row of one window, or a reason why there is none."""
    left, bottom, right, top = found["box"]
    sides = offsets(found, cell_w, cell_h)
    sharp = [halo is not None and o is not None and abs(o - halo) <= TOLERANCE for o in sides]
    if not any(sharp):
        return None, (f"no side where {SUPPORT} or more routing shapes end lies a halo outside "
                      "a grid line, so no clip box")
    picks = []
    for low, high, low_sharp, high_sharp, size, count, axis in (
            (left, right, sharp[0], sharp[2], cell_w, columns, "column"),
            (bottom, top, sharp[1], sharp[3], cell_h, rows, "row")):
        named = set()
        if low_sharp:
            named.add(round((low + halo) / size))
        if high_sharp:
            named.add(round((high - halo) / size) - 1)
        bounded = [i for i in range(count)
                   if i * size - halo - TOLERANCE <= low and (i + 1) * size + halo + TOLERANCE >= high]
        if len(named) > 1:
            return None, f"its sharp sides name {axis}s {sorted(named)}"
        if named and not set(bounded) >= named:
            return None, f"its sharp side names {axis} {min(named)}, outside the bounds of its routing"
        if not named and len(bounded) != 1:
            return None, f"no sharp side, and its routing fits {axis}s {bounded or 'none'}"
        picks.append(min(named) if named else bounded[0])
    col, row = picks
    if not (0 <= col < columns and 0 <= row < rows):
        return None, f"cell ({col}, {row}) lies outside the grid"

    # cross-check: every routing shape must touch the cell grown by the halo.
    # A count of shapes wholly inside each cell, used before, can prefer a
    # neighbour where long shapes kept whole reach into it, as beside a memory.
    own = found["counts"].get((col, row), 0)
    grown = (col * cell_w - halo, row * cell_h - halo, (col + 1) * cell_w + halo, (row + 1) * cell_h + halo)
    routing = found["routing"]
    apart = int(((routing[:, 0] > grown[2] + TOLERANCE) | (routing[:, 2] < grown[0] - TOLERANCE)
                 | (routing[:, 1] > grown[3] + TOLERANCE) | (routing[:, 3] < grown[1] - TOLERANCE)).sum())
    if apart:
        return None, f"{apart} routing shapes do not touch cell ({col}, {row}) grown by the halo"

    error = max(abs(found["box"][i] - grown[i]) for i in range(4) if sharp[i])
    flags = "".join(side if s else "-" for side, s in zip("LBRT", sharp))
    return (col, row, own, flags, error), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--drop-unnamed", action="store_true",
                        help="leave a window that names no cell out of the counts, as unchecked, and go on")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run")
    args = parser.parse_args()
    width, height = args.die
    columns, rows = args.grid
    cell_w, cell_h = width / columns, height / rows

    errors = []
    dropped = []
    covered = {}
    halos = {}
    worst = {}
    lines = ["# generated by scripts/drc_windows.py: run, window file, column, row, "
             f"shapes inside the cell grown by {COUNT_HALO} um, sharp sides (LBRT), "
             "largest distance in um of a sharp side from the cell grown by the run's halo"]
    for spec in args.runs:
        name, _, folder = spec.partition("=")
        files = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
        if not files:
            errors.append(f"{name}: no window files in {folder}/drc")
            continue
        with ProcessPoolExecutor(args.jobs) as pool:
            windows = list(pool.map(partial(window_shapes, cell_w=cell_w, cell_h=cell_h), files))

        # halo of the run
        measured = [o for w in windows if w["box"] for o in offsets(w, cell_w, cell_h)
                    if o is not None and 0 < o < min(cell_w, cell_h) / 2]
        halo, near = None, []
        if measured:
            guess = statistics.median(measured)
            near = [o for o in measured if abs(o - guess) <= TOLERANCE]
            # Routing can only end inside the box, so the outermost side is the halo.
            halo = max(near)
        halos[name] = (halo, len(near), 4 * len(windows))

        covered[name] = set()
        worst[name] = 0.0
        for path, found in zip(files, windows):
            if found["box"] is None:
                errors.append(f"{name}: {path.name} has no routing shapes ({found['shapes']} others), "
                              "so no clip box")
                continue
            named, reason = name_cell(found, halo, cell_w, cell_h, columns, rows)
            if reason and args.drop_unnamed:
                dropped.append(f"{name}: {path.name}: {reason}")
                lines.append(f"# {name} {path.name} left out of the counts: {reason}")
                continue
            if reason:
                errors.append(f"{name}: {path.name}: {reason}")
                continue
            col, row, inside, flags, error = named
            if (col, row) in covered[name]:
                errors.append(f"{name}: {path.name} is cell ({col}, {row}) a second time")
                continue
            covered[name].add((col, row))
            worst[name] = max(worst[name], error)
            lines.append(f"{name} {path.name} {col} {row} {inside} {flags} {error:.3f}")

    total = columns * rows
    summary = []
    union = set()
    for name, cells in covered.items():
        halo, sides, all_sides = halos[name]
        measured = f"halo {halo:.3f} um from {sides} of {all_sides} sides" if halo is not None else "no halo"
        summary.append(f"{name}: {len(cells)} windows of {total}, {measured}, "
                       f"sharp sides within {worst[name]:.3f} um of the cell grown by it")
        union |= cells
    names = list(covered)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            summary.append(f"{a} and {b}: {len(covered[a] & covered[b])} windows in both")
    summary.append(f"union: {len(union)} windows of {total} ({100.0 * len(union) / total:.1f}%)")
    if dropped:
        summary.append(f"left out as unchecked, since they name no cell: {len(dropped)} window files")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines + ["# " + s for s in summary]) + "\n")
    for s in summary:
        print(s)
    for d in dropped:
        print("drc_windows: left out:", d)
    for e in errors:
        print("drc_windows: error:", e)
    if errors:
        print("drc_windows FAIL")
        return 1
    print("drc_windows PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
