"""Estimate which windows of the die signoff's sampled DRC checked, from the window GDS files of its drc folder.

A window's centre is taken as the middle of the lowest vertical layer's x extent (M3, M5 or M7) and of the lowest
horizontal layer's y extent (M2, M4 or M6) that has shapes in it, rounded to 5 um, since shapes that cross a window
are kept whole. This is an estimate: two windows whose centres round to the same point count once. A window with no
routing shape at all (inside a macro, which the deck reads as its LEF pins) cannot be placed; it is counted and
listed apart, and compared with no other.

Usage: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]
"""
import glob
import sys

import klayout.db as kdb


def window_keys(folder):
    files = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {folder}/drc")
    keys = set()
    unplaced = []
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        extents = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            extents[(info.layer, info.datatype)] = top.dbbox_per_layer(index)
        vertical = [extents[(n, 0)] for n in (30, 50, 70) if (n, 0) in extents and not extents[(n, 0)].empty()]
        horizontal = [extents[(n, 0)] for n in (20, 40, 60) if (n, 0) in extents and not extents[(n, 0)].empty()]
        if not vertical or not horizontal:
            unplaced.append(path)
            continue
        x, y = vertical[0], horizontal[0]
        keys.add((round((x.left + x.right) / 10) * 5, round((y.bottom + y.top) / 10) * 5))
    return len(files), keys, unplaced


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sets = {}
    for folder in sys.argv[1:]:
        count, keys, unplaced = window_keys(folder)
        sets[folder] = keys
        print(f"{folder}: {count} windows, {len(keys)} distinct centres, {len(unplaced)} with no routing shape"
              + "".join(f"\n  no routing shape: {path}" for path in unplaced))
    folders = list(sets)
    for i, first in enumerate(folders):
        for second in folders[i + 1:]:
            print(f"shared by {first} and {second}: {len(sets[first] & sets[second])}")
    print(f"distinct centres in all: {len(set().union(*sets.values()))}")


main()
