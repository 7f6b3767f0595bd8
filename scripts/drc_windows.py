import argparse
import glob
import math
import os
import sys

import klayout.db as db

# Layers that every cut window holds within its own box (M2 to M6 and their vias), tried in order.
# Wider layers such as the M8 and M9 straps keep whole shapes and reach past the window.
WINDOW_LAYERS = (25, 21, 35, 45, 55, 65, 75, 85)
DIE_LAYER = (235, 0)
WINDOW_UM = 10.0


def window_box(layout):
    top = layout.top_cell()
    for number in WINDOW_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            return region.bbox().to_dtype(layout.dbu)
    return None


def die_box(layout):
    index = layout.find_layer(*DIE_LAYER)
    if index is None:
        return None
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    return None if region.is_empty() else region.bbox().to_dtype(layout.dbu)


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off drc runs have checked")
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    args = parser.parse_args()

    checked = set()
    grid = None
    for run in args.runs:
        files = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not files:
            sys.exit(f"{run}: no window GDS")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            die = die_box(layout)
            box = window_box(layout)
            if die is None or box is None:
                sys.exit(f"{path}: no die outline or no window shapes")
            columns = math.ceil(die.width() / WINDOW_UM)
            rows = math.ceil(die.height() / WINDOW_UM)
            if grid not in (None, (columns, rows)):
                sys.exit(f"{path}: grid {columns} x {rows} differs from {grid[0]} x {grid[1]}")
            grid = (columns, rows)
            x = (box.left + box.right) / 2
            y = (box.bottom + box.top) / 2
            checked.add((int(x // (die.width() / columns)), int(y // (die.height() / rows))))

    # MAP
    columns, rows = grid
    print(f"{len(checked)} of {columns * rows} windows checked in {len(args.runs)} runs")
    for row in range(rows - 1, -1, -1):
        print("".join("#" if (column, row) in checked else "." for column in range(columns)))


if __name__ == "__main__":
    main()
