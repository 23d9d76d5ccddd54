#!/usr/bin/env python3
"""Lists the windows that sign-off DRC runs drew, from the window clips in their drc folders,
and how many of the die's windows the runs covered together. The die is cut into
ceil(size / 10 um) equal columns and rows, and a clip holds its window's shapes whole with some
of its neighbours', so its window is the grid square that holds most of its shapes' centres."""
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW = 10.0


def drawn_windows(folder, columns, rows, width, height):
    clips = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not clips:
        raise SystemExit(f"drc_windows: no window clips in {folder}")
    found = []
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        squares = Counter()
        for layer in layout.layer_indexes():
            # a few hundred shapes a layer settle the vote
            shapes = layout.top_cell().begin_shapes_rec(layer)
            counted = 0
            while not shapes.at_end() and counted < 400:
                counted += 1
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                if box.width() < WINDOW and box.height() < WINDOW:
                    column = min(columns - 1, max(0, int(box.center().x / (width / columns))))
                    row = min(rows - 1, max(0, int(box.center().y / (height / rows))))
                    squares[(column, row)] += 1
                shapes.next()
        if not squares:
            raise SystemExit(f"drc_windows: {clip} holds no shape smaller than a window")
        found.append(squares.most_common(1)[0][0])
    if len(set(found)) != len(found):
        raise SystemExit(f"drc_windows: two clips of {folder} fall in one window")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    width, height = args.die
    columns, rows = math.ceil(width / WINDOW), math.ceil(height / WINDOW)
    covered = set()
    for folder in args.folders:
        drawn = drawn_windows(folder, columns, rows, width, height)
        fresh = set(drawn) - covered
        covered |= set(drawn)
        print(f"{folder}: {len(drawn)} windows, {len(fresh)} not drawn before")
        print("  " + " ".join(f"{column},{row}" for column, row in sorted(drawn)))
    total = columns * rows
    print(f"drc_windows: {len(args.folders)} runs drew {len(covered)} of the die's {total} windows "
          f"({100 * len(covered) / total:.1f}%), {columns} columns by {rows} rows")


if __name__ == "__main__":
    sys.exit(main())
