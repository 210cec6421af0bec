#!/usr/bin/env python3
"""Count the distinct DRC windows that several sign-off draws covered.

Sign-off's DRC of a large die runs its deck on a drawn set of 10 um windows,
each cut into a file drc/windowN.gds of the run's folder. This script reads the
layers of every such clip with KLayout, finds the window it was cut for on the
die's grid of equal windows, and prints for each run folder how many windows it drew and
how many of them are new, then the union. A clip of a window with next to
nothing drawn can't be placed and is counted apart. It fails when a folder has
no window clips, a clip can't be read, or two clips of one draw land on one
window.

Usage: drc_windows.py [--size 10] RUN_FOLDER...
Run it with the Python that has the klayout module ($PYTHON_EXE).
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def window_of(path, size):
    """Return the window (column, row) of one clip, and the grid's column and row counts.

    A clip keeps the die's box, whole cells and the straps that cross its window, so its own
    box is no guide. The die is split into ceil(side / size) equal windows each way, and most
    layers are cut to the window and a small halo; the median centre of the layers whose box
    spans half a window to two windows each way lies in the window. A clip with no such layer,
    a window with next to nothing drawn (in the notch, say), is returned as None.
    """
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    die = tops[0].dbbox()
    if die.empty():
        raise ValueError(f"{path}: empty clip")
    columns = math.ceil(die.width() / size - 1e-9)
    rows = math.ceil(die.height() / size - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    xs, ys = [], []
    for layer in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if not (pitch_x / 2 <= box.width() <= 2 * pitch_x and pitch_y / 2 <= box.height() <= 2 * pitch_y):
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None, (columns, rows)
    column = math.floor((median(xs) - die.left) / pitch_x)
    row = math.floor((median(ys) - die.bottom) / pitch_y)
    return (column, row), (columns, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window side in um")
    args = parser.parse_args()
    grid = None
    seen = set()
    empties = []
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            print(f"drc windows: FAIL, no window clips in {folder}/drc")
            return 1
        windows = set()
        empty = 0
        for clip in clips:
            try:
                window, clip_grid = window_of(clip, args.size)
            except (ValueError, RuntimeError) as error:
                print(f"drc windows: FAIL, {error}")
                return 1
            if grid is None:
                grid = clip_grid
            elif clip_grid != grid:
                print(f"drc windows: FAIL, {clip} has a {clip_grid} grid, not {grid}")
                return 1
            if window is None:
                empty += 1
            else:
                windows.add(window)
        if len(windows) + empty != len(clips):
            print(f"drc windows: FAIL, {folder}: {len(clips) - empty} clips map to {len(windows)} windows")
            return 1
        outside = [w for w in windows if not (0 <= w[0] < grid[0] and 0 <= w[1] < grid[1])]
        if outside:
            print(f"drc windows: FAIL, {folder}: {len(outside)} windows off the {grid[0]} x {grid[1]} grid")
            return 1
        new = windows - seen
        seen |= windows
        empties.append(empty)
        print(f"drc windows: {folder}: {len(clips)} clips, {len(windows)} windows placed, {len(new)} not drawn"
              f" before, {empty} with next to nothing drawn and not placed")
    total = grid[0] * grid[1]
    print(f"drc windows: {len(seen)} distinct placed windows of {total} ({100.0 * len(seen) / total:.1f}%)"
          f" in {len(args.folders)} draws, besides {sum(empties)} clips with next to nothing drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
