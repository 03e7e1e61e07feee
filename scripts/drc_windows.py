#!/usr/bin/env python3
# DRC window draws of a level

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print(f"drc-windows: FAIL {message}")
    sys.exit(1)


# Read the level's die from its full GDS
if len(sys.argv) < 3:
    fail("usage: drc_windows.py LEVEL.gds RUN_FOLDER...")
gds, runs = sys.argv[1], sys.argv[2:]
if not os.path.isfile(gds):
    fail(f"no GDS {gds}")
layout = db.Layout()
layout.read(gds)
die = layout.top_cell().dbbox()
columns = math.ceil(die.width() / WINDOW_UM)
rows = math.ceil(die.height() / WINDOW_UM)
step_x, step_y = die.width() / columns, die.height() / rows
print(f"drc-windows: die {die.width():.2f} x {die.height():.2f} um, {columns} x {rows} = {columns * rows} windows")


# Square of a cut window
# A window file holds every shape that touches the window and a 0.6 um
# margin, each whole, so long wires and straps reach beyond it. Via cuts are
# small, so their extent is the window with its margin and a cut's width
# (the top's power vias reach 0.3 um past the margin).
CUTS = (21, 25, 35, 45, 55, 65, 75, 85)


def square_of(path):
    part = db.Layout()
    part.read(path)
    top = part.top_cell()
    extent = db.DBox()
    for index in part.layer_indexes():
        info = part.get_info(index)
        if info.datatype == 0 and info.layer in CUTS:
            extent += top.dbbox_per_layer(index)
    if extent.empty():
        raise ValueError(f"{path} holds no via")
    if extent.width() > step_x + 2.2 or extent.height() > step_y + 2.2:
        raise ValueError(f"{path} has vias over {extent.width():.2f} x {extent.height():.2f} um, wider than a window")
    centre = extent.center()
    column = int((centre.x - die.left) / step_x)
    row = int((centre.y - die.bottom) / step_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path} lies outside the die")
    return column, row


covered = set()
for run in runs:
    report = os.path.join(run, "report.json")
    try:
        with open(report) as handle:
            drc = json.load(handle)["checks"]["drc"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{run}: no drc check in its report ({error})")
    if drc.get("status") != "pass":
        fail(f"{run}: drc is {drc.get('status')}")
    note = next((text for text in drc.get("notes", []) if "windows" in text), "")
    found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
    if not found:
        fail(f"{run}: no window count in the drc notes")
    drawn, total = int(found.group(1)), int(found.group(2))
    if total != columns * rows:
        fail(f"{run}: the report counts {total} windows, the die {columns * rows}")
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if len(files) != drawn:
        fail(f"{run}: {len(files)} window files for {drawn} drawn windows")
    try:
        squares = {square_of(path) for path in files}
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"{run}: {error}")
    if len(squares) != drawn:
        fail(f"{run}: {drawn} windows fall in only {len(squares)} squares")
    new = len(squares - covered)
    covered |= squares
    violations = drc["figures"]["drc_violations"]["value"]
    print(f"drc-windows: {run} {drawn} windows, {new} not drawn before, {violations} violations, "
          f"{len(covered)} of {total} covered so far")

print(f"drc-windows: PASS {len(covered)} of {columns * rows} windows covered by {len(runs)} draws "
      f"({100 * len(covered) / (columns * rows):.1f}%)")
