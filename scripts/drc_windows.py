#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py : die windows judged by layout-rule runs
# ------------------------------------------------------------------
"""Usage: drc_windows.py WINDOWS_IN_DIE DRC_FOLDER...

Reads the window layouts that each layout-rule run on one layout left
in its folder and counts the windows of every run, those that no
earlier folder judged, and those of all runs together. Two windows are
the same where every layer has the same extent."""

import glob
import os
import sys

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if not extent.empty():
            info = layout.get_info(index)
            extents.append((info.layer, info.datatype, round(extent.left, 4), round(extent.bottom, 4),
                            round(extent.right, 4), round(extent.top, 4)))
    if not extents:
        sys.exit(f"drc_windows: {path} is empty")
    return tuple(sorted(extents))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    total = int(sys.argv[1])
    union = set()
    for folder in sys.argv[2:]:
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            sys.exit(f"drc_windows: no window layouts in {folder}")
        found = {signature(path) for path in paths}
        if len(found) != len(paths):
            sys.exit(f"drc_windows: {folder} holds {len(paths)} windows but only {len(found)} differ")
        new = found - union
        union |= found
        print(f"{folder}: {len(found)} windows, {len(new)} not judged by an earlier run")
    print(f"all: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}% of the die)")


if __name__ == "__main__":
    main()
