#!/usr/bin/env python3
"""Counts the distinct windows that the sign-off's DRC runs judged.

Each run leaves one clip of the layout per judged window in its drc
folder (windowN.gds). A clip is its window with a margin. The
supply grid has straps in both directions over the whole die (M5, M7
and M9 upright, M6 and M8 across), and a clip cuts each strap at its
edges, so the clip's x span is that of the layers that run over 15 um
upright and under 15 um across in it, and its y span that of the layers
that run the other way. Layers that the clip does not cut, such as the
outline, are left out by this. The window is the cell of the grid of
COLUMNS x ROWS over the die that holds the clip's centre. The
union over all runs is printed with each run's count.

    drc_windows.py RUN_FOLDER [RUN_FOLDER ...]
"""
import glob
import os
import sys

import klayout.db as db

# The die of 270.864 x 169.290 um in windows of about 10 um: 28 x 17 = 476
COLUMNS = 28
ROWS = 17


def windows(folder):
    found = set()
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        raise SystemExit(f"{folder}: no window clips under drc/")
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        die = top.dbbox()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty():
                continue
            if box.height() > 15.0 and box.width() < 15.0:
                xs += [box.left, box.right]
            if box.width() > 15.0 and box.height() < 15.0:
                ys += [box.bottom, box.top]
        if not xs or not ys:
            raise SystemExit(f"{clip}: no strap crosses the clip to place the window by")
        centre_x = (min(xs) + max(xs)) / 2
        centre_y = (min(ys) + max(ys)) / 2
        column = int((centre_x - die.left) / (die.width() / COLUMNS))
        row = int((centre_y - die.bottom) / (die.height() / ROWS))
        found.add((column, row))
    return found, len(clips)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        found, clips = windows(folder)
        new = len(found - union)
        union |= found
        print(f"{folder}: {clips} clips, {len(found)} windows, {new} not judged by the runs above")
    print(f"windows judged in all: {len(union)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
