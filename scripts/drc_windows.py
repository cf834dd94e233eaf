import glob
import os
import re
import sys

import klayout.db as db

# USAGE: drc_windows.py [--def DEF LEF ...] SIGNOFF_OUTPUT_FOLDER ...
# Each drc window of sign-off is a GDS clip in the check's folder. Its centre gives the window's
# column and row on the die's grid of 24 by 16 windows (235.98 x 158.76 um).
# With --def, the macros placed in the DEF (their sizes from the LEFs that follow it, up to the first
# folder) are laid over the grid: the map then marks each window that a macro covers by more than half
# (M unread, m read) or in part (P unread, p read), and the counts are given by coverage.
DIE_UM = (235.98, 158.76)
COLUMNS, ROWS = 24, 16
WINDOW_UM = (DIE_UM[0] / COLUMNS, DIE_UM[1] / ROWS)


def macro_boxes(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("FAIL drc_windows: no block macro with a size in the LEFs")
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL drc_windows: no units in {def_file}")
    dbu = float(units.group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((x0, y0, x0 + width, y0 + height))
    if not boxes:
        sys.exit(f"FAIL drc_windows: no macro of the LEFs is placed in {def_file}")
    return boxes


def coverage(column, row, boxes):
    x0, y0 = column * WINDOW_UM[0], row * WINDOW_UM[1]
    x1, y1 = x0 + WINDOW_UM[0], y0 + WINDOW_UM[1]
    area = 0.0
    for bx0, by0, bx1, by1 in boxes:
        area += max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
    return area / (WINDOW_UM[0] * WINDOW_UM[1])


arguments = sys.argv[1:]
boxes = None
if arguments[:1] == ["--def"]:
    lefs = []
    index = 2
    while index < len(arguments) and arguments[index].endswith(".lef"):
        lefs.append(arguments[index])
        index += 1
    if len(arguments) < 2 or not lefs:
        sys.exit("FAIL drc_windows: --def needs a DEF and at least one LEF")
    boxes = macro_boxes(arguments[1], lefs)
    arguments = arguments[index:]
if not arguments:
    sys.exit("FAIL drc_windows: no sign-off output folder given")

seen = set()
for folder in arguments:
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
        column = int(centre.x // WINDOW_UM[0])
        row = int(centre.y // WINDOW_UM[1])
        windows.add((column, row))
    new = windows - seen
    seen |= windows
    print(f"{folder}: {len(windows)} windows, {len(new)} not read before, {len(seen)} of {COLUMNS * ROWS} so far")
print(f"windows read: {len(seen)} of {COLUMNS * ROWS}")
counts = {}
for row in range(ROWS - 1, -1, -1):
    line = ""
    for column in range(COLUMNS):
        read = (column, row) in seen
        share = coverage(column, row, boxes) if boxes else 0.0
        kind = "over half macro" if share > 0.5 else "part macro" if share > 0 else "no macro"
        key = (kind, "read" if read else "unread")
        counts[key] = counts.get(key, 0) + 1
        mark = {"over half macro": "Mm", "part macro": "Pp", "no macro": ".#"}[kind]
        line += mark[1] if read else mark[0]
    print(line)
if boxes:
    for kind in ("no macro", "part macro", "over half macro"):
        read = counts.get((kind, "read"), 0)
        unread = counts.get((kind, "unread"), 0)
        print(f"windows with {kind}: {read} read, {unread} unread")
