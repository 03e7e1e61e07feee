#!/usr/bin/env python3
# Damaged copies of a DRC run folder

import glob
import os
import shutil
import sys

import klayout.db as db

run, out = sys.argv[1], sys.argv[2]
windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
if len(windows) < 2:
    print(f"case: FAIL {run} holds fewer than two window files")
    sys.exit(1)


# Link every window of the run, then damage one
def copy(fault):
    folder = os.path.join(out, fault)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "drc"))
    shutil.copy(os.path.join(run, "report.json"), folder)
    for path in windows:
        os.symlink(os.path.abspath(path), os.path.join(folder, "drc", os.path.basename(path)))
    return os.path.join(folder, "drc", os.path.basename(windows[-1]))


# Drop a window file
os.remove(copy("missing-window"))
print("case: missing-window, the last window file removed")

# Cut the same window twice
last = copy("repeated-window")
os.remove(last)
os.symlink(os.path.abspath(windows[0]), last)
print("case: repeated-window, the last window file is the first one again")

# Cut a window with no metal
last = copy("empty-window")
os.remove(last)
layout = db.Layout()
layout.create_cell("empty")
layout.write(last)
print("case: empty-window, the last window file holds no shape")
