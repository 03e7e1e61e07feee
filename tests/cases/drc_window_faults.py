#!/usr/bin/env python3
# Damaged copies of a DRC run folder, or of a placed draw and its changed regions

import glob
import os
import shutil
import sys

import klayout.db as db


# Regions and draws for the changed windows' check
# Each case is a regions file, a draw file and the reason that the check
# must give. The case 'held' keeps to the squares that the draw holds and
# must pass.
def changed_cases(gds, draw, regions, out):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
    from drc_windows import Grid

    grid = Grid(gds)
    os.makedirs(out, exist_ok=True)
    lines = open(draw).read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    windows = [line for line in lines if line.strip() and not line.startswith("#")]
    held = [tuple(int(value) for value in line.split()[1].split(",")) for line in windows if len(line.split()) == 2]
    source = open(regions).read().splitlines()
    named = [line + "\n" for line in source if line.startswith("# gds ")]
    layer = next(line for line in source if not line.startswith("#")).split()[0]
    print(f"case: {len(held)} placed windows in {draw}, regions on {layer}", flush=True)

    def region(square):
        centre = grid.box(square).center()
        return f"{layer} {centre.x:.3f} {centre.y:.3f} {centre.x + 0.1:.3f} {centre.y + 0.02:.3f} net\n"

    def case(name, region_lines, draw_lines, reason, keep_layout=True):
        with open(os.path.join(out, f"{name}.regions"), "w") as handle:
            handle.writelines((named if keep_layout else [line.rsplit(" ", 1)[0] + " " + "0" * 64 + "\n"
                                                          for line in named]) + region_lines)
        with open(os.path.join(out, f"{name}.txt"), "w") as handle:
            handle.writelines(line + "\n" for line in draw_lines)
        with open(os.path.join(out, f"{name}.expect"), "w") as handle:
            handle.write(reason + "\n")
        print(f"case: {name}, expecting '{reason}'", flush=True)

    free = next((column, row) for row in range(grid.rows) for column in range(grid.columns)
                if (column, row) not in held)
    inside = [region(held[0]), region(held[1])]
    case("held", inside, header + windows, "PASS the draws")

    # Add a region in a square that the draw does not hold
    case("unheld-window", inside + [region(free)], header + windows, "1 changed windows are in no draw")

    # Name another layout's checksum in the draw
    other = [line.rsplit(" ", 1)[0] + " " + "0" * 64 if line.startswith("# gds ") else line for line in header]
    case("other-layout", inside, other + windows, "was drawn on another layout")

    # Drop the draw's last window
    case("short-draw", inside, header + windows[:-1], f"holds {len(windows) - 1} windows")

    # Name another layout's checksum in the regions
    case("other-regions", inside, header + windows, "the changes of another layout", keep_layout=False)

    # Add a region beyond the die
    case("outside-die", inside + [f"{layer} -5.000 -5.000 -4.000 -4.000 net\n"], header + windows,
         "lies outside the die")


if len(sys.argv) > 1 and sys.argv[1] == "--changed":
    changed_cases(*sys.argv[2:6])
    sys.exit(0)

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
