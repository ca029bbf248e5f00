#!/usr/bin/env python3
"""Windows that the sign-off's DRC draws covered, told apart by the box of their via cuts."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Via cut layers V0 to V8 of the kit's layout, whose shapes the window clips
CUTS = {18, 21, 25, 35, 45, 55, 65, 75, 85}

def window_keys(folder):
    """The box around the via cuts of each window layout of one run, in database units."""
    keys = []
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"drc windows: no window layouts in {folder}/drc")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        box = db.Box()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in CUTS and info.datatype == 0:
                for top in layout.top_cells():
                    box += top.bbox_per_layer(index)
        if box.empty():
            sys.exit(f"drc windows: {path} has no via cut")
        keys.append((box.left, box.bottom, box.right, box.top))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each holding drc/window*.gds")
    parser.add_argument("--total", type=int, default=525, help="windows of the die")
    arguments = parser.parse_args()
    seen = set()
    for folder in arguments.runs:
        keys = window_keys(folder)
        distinct = set(keys)
        new = distinct - seen
        seen |= distinct
        print(f"drc windows: {folder}: {len(keys)} windows, {len(distinct)} distinct, {len(new)} not in an earlier draw")
    print(f"drc windows: {len(seen)} of {arguments.total} windows covered, {arguments.total - len(seen)} not checked")


if __name__ == "__main__":
    main()
