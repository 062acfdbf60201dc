#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws covered, over several draws.

Sign-off's report names no window; each draw leaves one clipped GDS a window
in its drc folder. A window is placed by the median edges of those layers whose
extent is about one window (its halo included; layers cut to a cell, or
running across the die, are left out), and must sit on the grid of
COLUMNS x ROWS windows.
"""
import argparse
import statistics
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


def window_cell(path, pitch_x, pitch_y, columns, rows, tolerance):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path}: unreadable: {error}")
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if (not box.empty() and 0.7 * pitch_x < box.width() < 1.5 * pitch_x
                and 0.7 * pitch_y < box.height() < 1.5 * pitch_y):
            boxes.append(box)
    if not boxes:
        fail(f"{path}: {len(boxes)} layers with window-sized shapes, cannot place it")
    x = (statistics.median(b.left for b in boxes) + statistics.median(b.right for b in boxes)) / 2
    y = (statistics.median(b.bottom for b in boxes) + statistics.median(b.top for b in boxes)) / 2
    column, row = x / pitch_x, y / pitch_y
    if abs(column % 1 - 0.5) > tolerance or abs(row % 1 - 0.5) > tolerance:
        fail(f"{path}: centre {x:.2f} {y:.2f} um is off the window grid")
    column, row = int(column), int(row)
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path}: centre {x:.2f} {y:.2f} um is outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=[48, 24], metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--tolerance", type=float, default=0.35, help="largest offset of a centre from its window's, in windows")
    args = parser.parse_args()

    columns, rows = args.grid
    pitch_x, pitch_y = args.die[0] / columns, args.die[1] / rows
    union = set()
    for folder in args.draws:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            fail(f"{folder}: no window GDS")
        cells = [window_cell(f, pitch_x, pitch_y, columns, rows, args.tolerance) for f in files]
        if len(set(cells)) != len(cells):
            fail(f"{folder}: two windows of one draw fall on one grid cell")
        new = len(set(cells) - union)
        union |= set(cells)
        print(f"{folder}: {len(cells)} windows, {new} not drawn before")
    print(f"DRC WINDOWS: {len(union)} of {columns * rows} covered by {len(args.draws)} draws")


if __name__ == "__main__":
    main()
