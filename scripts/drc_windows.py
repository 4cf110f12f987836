#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   Windows and markers of sign-off's sampled DRC runs
# ============================================================================

import argparse
import collections
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    print("FAIL drc_windows: the klayout Python module is missing (run it with $PYTHON_EXE)")
    sys.exit(1)

# Sign-off cuts the die into a grid of windows about 10 um on a side and
# runs the deck on a sample of them, one GDS clip each. A clip also holds
# shapes of the neighbouring squares near its window, so neither the median
# of the shapes' centres nor a square that all of them touch finds the
# window every time. The window is the square that holds the centres of
# most shapes, and it must hold more than half of them.
COLUMNS = 24
ROWS = 16


def window_of(clip):
    layout = kdb.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / COLUMNS
    height = die.height() / ROWS

    squares = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.begin_shapes_rec(index).each():
            bounds = shape.shape().bbox().transformed(shape.trans())
            if bounds.empty():
                continue
            centre = bounds.center()
            column = min(COLUMNS - 1, max(0, int(centre.x * layout.dbu / width)))
            row = min(ROWS - 1, max(0, int(centre.y * layout.dbu / height)))
            squares[column, row] += 1
    shapes = sum(squares.values())
    if shapes == 0:
        raise ValueError(f"{clip} holds no shape")
    square, count = squares.most_common(1)[0]
    if 2 * count <= shapes:
        raise ValueError(f"{clip}: no square holds the centres of most shapes "
                         f"(square {square[0]},{square[1]} holds {count} of {shapes})")
    return square


def markers(violations):
    counts = collections.Counter()
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise ValueError(f"{violations}:{number}: not a rule and a box")
        counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="List the windows and markers of sign-off's DRC runs.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each holding drc/")
    arguments = parser.parse_args()

    union = set()
    try:
        for run in map(Path, arguments.runs):
            folder = run / "drc"
            clips = sorted(folder.glob("window*.gds"), key=lambda path: int(path.stem[6:]))
            if not clips:
                raise ValueError(f"{folder} holds no window clips")
            windows = sorted({window_of(clip) for clip in clips})
            if len(windows) != len(clips):
                raise ValueError(f"{folder}: {len(clips)} clips fall on {len(windows)} windows")
            union |= set(windows)
            counts = markers(folder / "violations.txt")
            print(f"{run}: {len(windows)} windows, {sum(counts.values())} markers")
            print("  windows (column, row): " + " ".join(f"{c},{r}" for c, r in windows))
            print("  markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in counts.most_common()))
    except (OSError, ValueError) as failure:
        print(f"FAIL drc_windows: {failure}")
        return 1
    print(f"together: {len(union)} of {COLUMNS * ROWS} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
