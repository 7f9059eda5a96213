#!/usr/bin/env python3
"""Lists which windows of the die each sign-off DRC run checked, and how many of them all runs drew together."""
import argparse
import glob
import os
import sys

import klayout.db as db

M5 = (50, 0)
M6 = (60, 0)


def window_of(path, pitch_x, pitch_y):
    # A window file holds what lies within 0.6 um of the window, and whole
    # wires where they cross it. The vertical M5 straps (5.4 um pitch) cross
    # every window and are cut at its sides, the horizontal M6 straps at its
    # top and bottom.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in (M5, M6):
        index = layout.find_layer(*layer)
        if index is None:
            raise SystemExit(f"{path}: no shapes on layer {layer[0]}/{layer[1]}")
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            raise SystemExit(f"{path}: no shapes on layer {layer[0]}/{layer[1]}")
        boxes.append(box)
    return int(boxes[0].center().x // pitch_x), int(boxes[1].center().y // pitch_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="DRC_FOLDER", help="a sign-off run's drc folder")
    parser.add_argument("--die", type=float, nargs=2, default=(233.28, 116.64), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", type=int, nargs=2, default=(24, 12), metavar=("COLUMNS", "ROWS"),
                        help="windows across and up the die, as the sign-off note counts them")
    parser.add_argument("--wanted", nargs="+", default=[], metavar="COLUMN,ROW",
                        help="windows to report on, such as those that a patch touched")
    args = parser.parse_args()

    columns, rows = args.grid
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    drawn = set()
    for folder in args.runs:
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            raise SystemExit(f"{folder}: no window files")
        windows = sorted({window_of(path, pitch_x, pitch_y) for path in paths})
        if len(windows) != len(paths):
            raise SystemExit(f"{folder}: {len(paths)} window files name only {len(windows)} windows")
        new = set(windows) - drawn
        drawn |= set(windows)
        print(f"{folder}: {len(windows)} windows, {len(new)} not drawn before")
        print("  " + " ".join(f"{column},{row}" for column, row in windows))
    print(f"all runs: {len(drawn)} of {columns * rows} windows ({100.0 * len(drawn) / (columns * rows):.0f}%)")
    if args.wanted:
        wanted = {tuple(int(part) for part in window.split(",")) for window in args.wanted}
        missed = sorted(wanted - drawn)
        print(f"wanted windows checked: {len(wanted) - len(missed)} of {len(wanted)}")
        print("  not checked: " + (" ".join(f"{column},{row}" for column, row in missed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
