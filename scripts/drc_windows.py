#!/usr/bin/env python3
"""Distinct DRC windows of sign-off draws."""
import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db

# Whole cells end up to a few tenths of a micron past the halo, and at a macro edge they can
# end near the halo edge of the next column. Only the layer edges within 0.05 um of a cut box
# edge count, which the cut routing layers meet and the whole cells mostly don't.
HALO = 0.6
EDGE_TOLERANCE = 0.05
EDGE_VOTES = 3


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def read_clip(path, size):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    die = tops[0].dbbox()
    if die.empty():
        raise ValueError(f"{path}: empty clip")
    grid = (math.ceil(die.width() / size - 1e-9), math.ceil(die.height() / size - 1e-9))
    boxes = []
    for layer in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(layer))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu).moved(-die.left, -die.bottom))
    return boxes, grid, (die.width() / grid[0], die.height() / grid[1])


def centre_index(spans, pitch):
    """Window index on one axis from the median centre of the window-sized layer boxes."""
    centres = [(low + high) / 2 for low, high in spans if pitch / 2 <= high - low <= 2 * pitch]
    return math.floor(median(centres) / pitch) if centres else None


def edge_index(spans, pitch):
    """Window index on one axis from the cut box edges that the layer boxes share."""
    votes = collections.Counter()
    for low, high in spans:
        index = round((low + HALO) / pitch)
        if abs(low - (index * pitch - HALO)) <= EDGE_TOLERANCE:
            votes[index] += 1
        index = round((high - HALO) / pitch) - 1
        if abs(high - ((index + 1) * pitch + HALO)) <= EDGE_TOLERANCE:
            votes[index] += 1
    ranked = votes.most_common(2)
    if not ranked or ranked[0][1] < EDGE_VOTES:
        return None
    if len(ranked) > 1 and ranked[0][1] < 2 * ranked[1][1]:
        return None
    return ranked[0][0]


def place(boxes, pitches):
    """Return the windows (column, row) that a clip can be, and why when it isn't exactly one.

    A clip holds every shape that touches its window and a 0.6 um halo, kept whole, so long
    wires, rails and whole cells reach far past the cut box. Each axis is placed twice: by the
    edges of the cut box that most layer boxes end on, and by the median centre of the layers
    whose box is about a window wide. A clip near a notch can hold only halo shapes, whose
    edges give one window and whose long wires give the next, so it is not placed. A clip with
    neither on both axes (in the notch, say) returns None.
    """
    options = []
    reasons = []
    for name, pitch, spans in (("column", pitches[0], [(box.left, box.right) for box in boxes]),
                               ("row", pitches[1], [(box.bottom, box.top) for box in boxes])):
        by_centre = centre_index(spans, pitch)
        by_edges = edge_index(spans, pitch)
        if by_centre is None and by_edges is None:
            options.append([])
            reasons.append(f"no {name}")
        elif by_centre is not None and by_edges is not None and by_centre != by_edges:
            options.append([by_centre, by_edges])
            reasons.append(f"{name} {by_centre} by centres, {by_edges} by cut edges")
        else:
            options.append([by_edges if by_edges is not None else by_centre])
    if not options[0] and not options[1]:
        return None, "next to nothing drawn"
    return {(column, row) for column in options[0] for row in options[1]}, ", ".join(reasons)


def main():
    parser = argparse.ArgumentParser(description="Count the distinct DRC windows of sign-off draws.")
    parser.add_argument("folders", nargs="+", help="sign-off run folders holding drc/windowN.gds")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window side in um")
    args = parser.parse_args()
    grid = None
    seen = set()
    empties = 0
    apart = 0
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            print(f"drc windows: FAIL, no window clips in {folder}/drc")
            return 1

        # place every clip of the draw
        owners = {}
        empty = 0
        unplaced = []
        for clip in clips:
            try:
                boxes, clip_grid, pitches = read_clip(clip, args.size)
            except (ValueError, RuntimeError) as error:
                print(f"drc windows: FAIL, {error}")
                return 1
            if grid is None:
                grid = clip_grid
            elif clip_grid != grid:
                print(f"drc windows: FAIL, {clip} has a {clip_grid} grid, not {grid}")
                return 1
            windows, reason = place(boxes, pitches)
            if windows is None:
                empty += 1
            elif len(windows) != 1:
                unplaced.append((clip, windows))
                print(f"drc windows: {clip}: not placed ({reason}), counted apart")
            else:
                window = windows.pop()
                if window in owners:
                    print(f"drc windows: FAIL, {clip} and {owners[window]} land on window {window}")
                    return 1
                owners[window] = clip

        # fail when the clips not placed have fewer free windows than clips
        by_windows = collections.defaultdict(list)
        for clip, windows in unplaced:
            if windows:
                by_windows[frozenset(windows)].append(clip)
        for windows, group in by_windows.items():
            free = windows - set(owners)
            if len(free) < len(group):
                print(f"drc windows: FAIL, {', '.join(group)} can only be windows {sorted(windows)},"
                      f" {len(free)} of them free")
                return 1

        # check the draw against the grid
        windows = set(owners)
        outside = [w for w in windows if not (0 <= w[0] < grid[0] and 0 <= w[1] < grid[1])]
        if outside:
            print(f"drc windows: FAIL, {folder}: {len(outside)} windows off the {grid[0]} x {grid[1]} grid")
            return 1
        new = windows - seen
        seen |= windows
        empties += empty
        apart += len(unplaced)
        print(f"drc windows: {folder}: {len(clips)} clips, {len(windows)} windows placed, {len(new)} not drawn"
              f" before, {len(unplaced)} not placed, {empty} with next to nothing drawn")

    total = grid[0] * grid[1]
    print(f"drc windows: {len(seen)} distinct placed windows of {total} ({100.0 * len(seen) / total:.1f}%)"
          f" in {len(args.folders)} draws, besides {apart} clips not placed and {empties} with next to nothing drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
