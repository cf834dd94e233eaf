import glob
import os
import sys

import klayout.db as db

# USAGE: drc_windows.py SIGNOFF_OUTPUT_FOLDER ...
# Each drc window of sign-off is a GDS clip in the check's folder. Its centre gives the window's
# column and row on the die's grid of 24 by 16 windows (235.98 x 158.76 um).
DIE_UM = (235.98, 158.76)
COLUMNS, ROWS = 24, 16

seen = set()
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"FAIL drc_windows: no window clips in {folder}")
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        # The clip keeps whole shapes that cross its edge, and some layers span the die, so the window's
        # centre is taken as the median of the box centres of the layers with a hundred shapes or more.
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 100:
                continue
            centre = region.bbox().to_dtype(layout.dbu).center()
            xs.append(centre.x)
            ys.append(centre.y)
        if not xs:
            sys.exit(f"FAIL drc_windows: {clip} has no layer with a hundred shapes")
        centre = db.DPoint(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
        column = int(centre.x // (DIE_UM[0] / COLUMNS))
        row = int(centre.y // (DIE_UM[1] / ROWS))
        windows.add((column, row))
    new = windows - seen
    seen |= windows
    print(f"{folder}: {len(windows)} windows, {len(new)} not read before, {len(seen)} of {COLUMNS * ROWS} so far")
print(f"windows read: {len(seen)} of {COLUMNS * ROWS}")
for row in range(ROWS - 1, -1, -1):
    print("".join("#" if (column, row) in seen else "." for column in range(COLUMNS)))
