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
# runs the deck on a sample of them, one GDS clip each. A clip holds every
# shape that touches its window, so the window is the one grid square that
# all of its shapes touch. Shapes of neighbouring cells that only reach the
# window make the median of their centres fall outside it at times.
COLUMNS = 24
ROWS = 16


def window_of(clip):
    layout = kdb.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / COLUMNS
    height = die.height() / ROWS

    columns = [0, COLUMNS - 1]
    rows = [0, ROWS - 1]
    shapes = 0
    for index in layout.layer_indexes():
        for shape in top.begin_shapes_rec(index).each():
            bounds = shape.shape().bbox().transformed(shape.trans())
            if bounds.empty():
                continue
            shapes += 1
            columns = [max(columns[0], int(bounds.left * layout.dbu / width)),
                       min(columns[1], int(bounds.right * layout.dbu / width))]
            rows = [max(rows[0], int(bounds.bottom * layout.dbu / height)),
                    min(rows[1], int(bounds.top * layout.dbu / height))]
    if shapes == 0:
        raise ValueError(f"{clip} holds no shape")
    if columns[0] > columns[1] or rows[0] > rows[1]:
        raise ValueError(f"{clip}: no grid square touches all of its shapes")
    if columns[0] != columns[1] or rows[0] != rows[1]:
        raise ValueError(f"{clip}: its shapes all touch columns {columns} and rows {rows}")
    return columns[0], rows[0]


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
