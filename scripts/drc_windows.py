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


# Squares that a cut window can be
# A window file holds every shape that touches the window and a 0.6 um
# margin, each whole, so long wires and straps reach beyond it. Via cuts are
# small, so they lie within the window's margin and a cut's width (the top's
# power vias reach 0.3 um past it). A window at the die's edge may hold vias
# only in its margin, and then fits two squares.
CUTS = (21, 25, 35, 45, 55, 65, 75, 85)
REACH = 1.0


def candidates(path):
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
    columns_fit = [column for column in range(columns)
                   if die.left + column * step_x - REACH <= extent.left
                   and extent.right <= die.left + (column + 1) * step_x + REACH]
    rows_fit = [row for row in range(rows)
                if die.bottom + row * step_y - REACH <= extent.bottom
                and extent.top <= die.bottom + (row + 1) * step_y + REACH]
    if not columns_fit or not rows_fit:
        raise ValueError(f"{path} has vias over {extent.width():.2f} x {extent.height():.2f} um, more than one window")
    return {(column, row) for column in columns_fit for row in rows_fit}


# Squares of a run's windows
# A run draws each square once, so a window that fits several squares takes
# the one that no other window of the run fits alone. A window that still
# fits several is left open, and counts as covering one of them.
def squares_of(files):
    left = {path: candidates(path) for path in files}
    placed = {}
    while True:
        settled = {path: next(iter(fits)) for path, fits in left.items() if len(fits) == 1}
        if not settled:
            return set(placed.values()), list(left.values())
        for path, square in settled.items():
            if square in placed.values():
                raise ValueError(f"{path} falls in a square that another window of the run holds")
            placed[path] = square
            del left[path]
        for path in left:
            left[path] -= set(settled.values())
            if not left[path]:
                raise ValueError(f"{path} fits no square that is still free")


covered = set()
open_windows = []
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
        squares, unsettled = squares_of(files)
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"{run}: {error}")
    new = len(squares - covered)
    covered |= squares
    open_windows += unsettled
    violations = drc["figures"]["drc_violations"]["value"]
    print(f"drc-windows: {run} {drawn} windows, {len(squares)} placed ({new} not drawn before), "
          f"{len(unsettled)} fitting two squares or more, {violations} violations")
    for fits in unsettled:
        print(f"drc-windows:   open between {', '.join(f'({column}, {row})' for column, row in sorted(fits))}")

# Count an open window as new unless every square it fits is covered
most = len(covered) + sum(1 for fits in open_windows if fits - covered)
print(f"drc-windows: PASS {len(covered)} to {min(most, columns * rows)} of {columns * rows} windows "
      f"covered by {len(runs)} draws ({100 * len(covered) / (columns * rows):.1f}% at least)")
