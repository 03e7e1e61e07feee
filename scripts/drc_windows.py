#!/usr/bin/env python3
# DRC window draws of a level

import argparse
import glob
import itertools
import json
import math
import os
import re
import signal
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_compare import Failure, checksum  # noqa: E402

WINDOW_UM = 10.0
PROBE_POLL_S = 5
PROBE_LIMIT_S = 3600


def say(text):
    print(f"drc-windows: {text}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


# Die and window grid of the level's full GDS
class Grid:
    def __init__(self, gds):
        if not os.path.isfile(gds):
            fail(f"no GDS {gds}")
        layout = db.Layout()
        layout.read(gds)
        self.gds = gds
        self.die = layout.top_cell().dbbox()
        self.columns = math.ceil(self.die.width() / WINDOW_UM)
        self.rows = math.ceil(self.die.height() / WINDOW_UM)
        self.total = self.columns * self.rows
        self.step_x = self.die.width() / self.columns
        self.step_y = self.die.height() / self.rows
        # A die of over 36 windows is checked on 36 of them or a fifth
        self.drawn = self.total if self.total <= 36 else max(36, math.ceil(self.total / 5))
        self.digest = None

    def box(self, square):
        column, row = square
        return db.DBox(self.die.left + column * self.step_x, self.die.bottom + row * self.step_y,
                       self.die.left + (column + 1) * self.step_x, self.die.bottom + (row + 1) * self.step_y)

    def name(self, square):
        box = self.box(square)
        return f"{square[0]},{square[1]} ({box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f})"

    def layout_checksum(self):
        if self.digest is None:
            try:
                self.digest = checksum(self.gds)[0]
            except Failure as failure:
                fail(str(failure))
        return self.digest


# Squares that a cut window can be
# A window file holds every shape that touches the window and a 0.6 um
# margin, each whole, so long wires and straps reach beyond it. Via cuts are
# small, so they lie within the window's margin and a cut's width (the top's
# power vias reach 0.3 um past it). A window at the die's edge may hold vias
# only in its margin, and then fits two squares.
CUTS = (21, 25, 35, 45, 55, 65, 75, 85)
REACH = 1.0


def candidates(grid, path):
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for index, cut in enumerate(CUTS):
        layers.map(db.LayerInfo(cut, 0), index)
    options.layer_map = layers
    options.create_other_layers = False
    part = db.Layout()
    part.read(path, options)
    top = part.top_cell()
    extent = db.DBox()
    for index in part.layer_indexes():
        extent += top.dbbox_per_layer(index)
    if extent.empty():
        raise ValueError(f"{path} holds no via")
    columns_fit = [column for column in range(grid.columns)
                   if grid.die.left + column * grid.step_x - REACH <= extent.left
                   and extent.right <= grid.die.left + (column + 1) * grid.step_x + REACH]
    rows_fit = [row for row in range(grid.rows)
                if grid.die.bottom + row * grid.step_y - REACH <= extent.bottom
                and extent.top <= grid.die.bottom + (row + 1) * grid.step_y + REACH]
    if not columns_fit or not rows_fit:
        raise ValueError(f"{path} has vias over {extent.width():.2f} x {extent.height():.2f} um, more than one window")
    return {(column, row) for column in columns_fit for row in rows_fit}


# Squares of a run's windows
# A run draws each square once, so a window that fits several squares takes
# the one that no other window of the run fits alone. A window that still
# fits several is left open, and counts as covering one of them.
def squares_of(grid, files):
    left = {path: candidates(grid, path) for path in files}
    placed = {}
    while True:
        settled = {path: next(iter(fits)) for path, fits in left.items() if len(fits) == 1}
        if not settled:
            return placed, left
        for path, square in settled.items():
            if square in placed.values():
                raise ValueError(f"{path} falls in a square that another window of the run holds")
            placed[path] = square
            del left[path]
        for path in left:
            left[path] -= set(settled.values())
            if not left[path]:
                raise ValueError(f"{path} fits no square that is still free")


def window_files(run):
    return sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                  key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))


# Windows that sign-off's DRC judged in whole runs, counted together
def count(grid, runs):
    say(f"die {grid.die.width():.2f} x {grid.die.height():.2f} um, {grid.columns} x {grid.rows} = {grid.total} windows")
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
        if total != grid.total:
            fail(f"{run}: the report counts {total} windows, the die {grid.total}")
        files = window_files(run)
        if len(files) != drawn:
            fail(f"{run}: {len(files)} window files for {drawn} drawn windows")
        try:
            placed, unsettled = squares_of(grid, files)
        except (OSError, RuntimeError, ValueError) as error:
            fail(f"{run}: {error}")
        squares = set(placed.values())
        new = len(squares - covered)
        covered |= squares
        open_windows += list(unsettled.values())
        violations = drc["figures"]["drc_violations"]["value"]
        say(f"{run} {drawn} windows, {len(squares)} placed ({new} not drawn before), "
            f"{len(unsettled)} fitting two squares or more, {violations} violations")
        for fits in unsettled.values():
            say(f"  open between {', '.join(f'({column}, {row})' for column, row in sorted(fits))}")

    # Count an open window as new unless every square it fits is covered
    most = len(covered) + sum(1 for fits in open_windows if fits - covered)
    say(f"PASS {len(covered)} to {min(most, grid.total)} of {grid.total} windows "
        f"covered by {len(runs)} draws ({100 * len(covered) / grid.total:.1f}% at least)")


# Place the windows of one run, whole or stopped once its windows were cut
def place(grid, run, draws):
    files = window_files(run)
    if len(files) != grid.drawn:
        raise ValueError(f"{run}: {len(files)} window files, and a draw has {grid.drawn}")
    started = glob.glob(os.path.join(run, "drc", "window*.log.cmd"))
    if not started and not os.path.exists(os.path.join(run, "report.json")):
        raise ValueError(f"{run}: the deck never started, so its windows may be cut only in part")
    placed, unsettled = squares_of(grid, files)
    label = os.path.basename(os.path.normpath(run))
    path = os.path.join(draws, f"{label}.txt")
    os.makedirs(draws, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# run {run}\n# gds {grid.gds} {grid.layout_checksum()}\n")
        for file in files:
            fits = [placed[file]] if file in placed else sorted(unsettled[file])
            handle.write(f"{os.path.basename(file)[:-4]} {' '.join(f'{column},{row}' for column, row in fits)}\n")
    say(f"{run}: {len(placed)} windows placed, {len(unsettled)} fitting two squares or more, written to {path}")
    return path


# Run sign-off's DRC on a seed until its windows are cut, then stop it
# The deck starts only once every window is cut, so its first command file
# marks a complete draw. Sign-off catches SIGTERM and goes on starting
# decks, so it is killed. Its decks run in sessions of their own and are
# found by the run's folder in their command lines.
def decks_of(folder):
    marker = os.path.join(os.path.realpath(folder), "drc", "")
    found = []
    for path in glob.glob("/proc/[0-9]*/cmdline"):
        try:
            command = open(path, "rb").read().decode(errors="replace")
        except OSError:
            continue
        if marker in command and "klayout" in command:
            found.append(int(path.split("/")[2]))
    return found


def stop(process, folder):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()
    decks = decks_of(folder)
    for pid in decks:
        try:
            os.kill(pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
    return decks


def probe(grid, options):
    layout = os.stat(grid.gds)
    say(f"layout {grid.gds} {grid.layout_checksum()}")
    pending = list(options.probe)
    running = {}
    written = []
    try:
        while pending or running:
            while pending and len(running) < options.jobs:
                seed = pending.pop(0)
                folder = os.path.join(options.out, f"drc_{seed}")
                log = open(os.path.join(options.out, f"probe_{seed}.log"), "w")
                command = ["signoff", "run", options.config, "--only", "drc", "-j", "1", "--out", folder]
                if seed != "default":
                    command += ["--seed", seed]
                process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                           start_new_session=True)
                running[seed] = (process, folder, time.time())
                say(f"seed {seed}: started sign-off's DRC as process {process.pid} into {folder}")
            time.sleep(PROBE_POLL_S)
            for seed, (process, folder, started) in list(running.items()):
                cut = glob.glob(os.path.join(folder, "drc", "window*.log.cmd"))
                waited = time.time() - started
                if not cut and process.poll() is None and waited < PROBE_LIMIT_S:
                    continue
                del running[seed]
                decks = stop(process, folder)
                if not cut:
                    raise ValueError(f"seed {seed}: no deck started in {waited:.0f} s "
                                     f"(exit {process.returncode}), see {options.out}/probe_{seed}.log")
                say(f"seed {seed}: windows cut after {waited:.0f} s, run stopped"
                    + (f" with {len(decks)} deck processes" if decks else ""))
                now = os.stat(grid.gds)
                if (now.st_mtime_ns, now.st_size) != (layout.st_mtime_ns, layout.st_size):
                    raise ValueError(f"seed {seed}: {grid.gds} was written again during the probe")
                written.append(place(grid, folder, options.draws))
                if not options.keep:
                    for path in window_files(folder):
                        os.remove(path)
    except (OSError, RuntimeError, ValueError) as error:
        fail(str(error))
    finally:
        for process, folder, _ in running.values():
            stop(process, folder)
    return written


# Windows that hold changed shapes, and the draws that judge them
def read_regions(grid, path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    named = [line.split()[-1] for line in text if line.startswith("# gds ")]
    if named != [grid.layout_checksum()]:
        fail(f"{path} lists the changes of another layout ({' '.join(named) or 'none named'}), not of {grid.gds}")
    lines = [line.split() for line in text if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{path} holds no changed region")
    windows = {}
    for words in lines:
        try:
            box = db.DBox(*(float(word) for word in words[1:5]))
        except (ValueError, TypeError):
            fail(f"{path}: bad line '{' '.join(words)}'")
        if not grid.die.contains(box.p1) or not grid.die.contains(box.p2):
            fail(f"{path}: region {' '.join(words[:5])} lies outside the die")
        nets = set(words[5].split(",")) if len(words) > 5 else set()
        columns = range(int((box.left - grid.die.left) // grid.step_x),
                        int((box.right - grid.die.left) // grid.step_x) + 1)
        rows = range(int((box.bottom - grid.die.bottom) // grid.step_y),
                     int((box.top - grid.die.bottom) // grid.step_y) + 1)
        for square in itertools.product(columns, rows):
            if not grid.box(square).overlaps(box):
                continue
            entry = windows.setdefault(square, {"layers": set(), "nets": set(), "regions": 0})
            entry["layers"].add(words[0])
            entry["nets"] |= nets
            entry["regions"] += 1
    return windows


def read_draw(grid, path):
    squares, unsettled, files = set(), [], {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    header = dict(line[2:].split(" ", 1) for line in lines if line.startswith("# "))
    digest = header.get("gds", "").split()[-1:]
    if digest != [grid.layout_checksum()]:
        fail(f"{path} was drawn on another layout ({header.get('gds', 'none named')}), not {grid.gds}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        name, *fits = line.split()
        fits = {tuple(int(value) for value in fit.split(",")) for fit in fits}
        if len(fits) == 1:
            squares |= fits
            files[next(iter(fits))] = name
        else:
            unsettled.append(fits)
    if len(squares) + len(unsettled) != grid.drawn:
        fail(f"{path} holds {len(squares) + len(unsettled)} windows, and a draw has {grid.drawn}")
    return squares, unsettled, files


# Smallest set of draws that holds every changed window
def cover(windows, draws):
    wanted = set(windows)
    useful = [label for label in draws if draws[label][0] & wanted]
    for size in range(1, len(useful) + 1):
        if math.comb(len(useful), size) > 2_000_000:
            break
        for chosen in itertools.combinations(useful, size):
            if set().union(*(draws[label][0] for label in chosen)) >= wanted:
                return list(chosen)
    chosen, left = [], set(wanted)
    while left:
        best = max(useful, key=lambda label: len(draws[label][0] & left), default=None)
        if best is None or not draws[best][0] & left:
            return None
        chosen.append(best)
        left -= draws[best][0]
    return chosen


def changed(grid, options):
    windows = read_regions(grid, options.changed)
    say(f"die {grid.columns} x {grid.rows} = {grid.total} windows of {grid.step_x:.3f} x {grid.step_y:.3f} um, "
        f"{grid.drawn} a draw")
    say(f"{len(windows)} windows hold changed shapes, from {options.changed}")
    paths = list(options.draws_from)
    for run in options.runs:
        try:
            paths.append(place(grid, run, options.draws))
        except (OSError, RuntimeError, ValueError) as error:
            fail(str(error))
    draws = {}
    for path in paths:
        label = os.path.basename(path)[:-4]
        draws[label] = read_draw(grid, path)
    for square in sorted(windows, key=lambda square: (square[1], square[0])):
        entry = windows[square]
        holders = [f"{label} ({draws[label][2][square]})" for label in draws if square in draws[label][0]]
        maybe = [label for label in draws if any(square in fits for fits in draws[label][1])]
        say(f"window {grid.name(square)}: {entry['regions']} regions on {' '.join(sorted(entry['layers']))}; "
            f"drawn by {', '.join(holders) or 'none'}" + (f"; perhaps by {', '.join(maybe)}" if maybe else ""))
    for label in draws:
        held = sorted(draws[label][0] & set(windows))
        say(f"draw {label}: {len(held)} of the {len(windows)} changed windows")
    missing = set(windows) - set().union(set(), *(draw[0] for draw in draws.values()))
    if missing:
        fail(f"{len(missing)} changed windows are in no draw: "
             f"{'; '.join(grid.name(square) for square in sorted(missing))}")
    chosen = cover(windows, draws)
    for label in chosen:
        held = sorted(draws[label][0] & set(windows))
        say(f"  {label}: {' '.join(f'{column},{row}' for column, row in held)}")
    say(f"PASS the draws {' '.join(chosen)} together hold all {len(windows)} changed windows")


def main():
    parser = argparse.ArgumentParser(description="Place and count the windows of sign-off's DRC draws")
    parser.add_argument("gds", help="the level's full GDS, which the draws were cut from")
    parser.add_argument("runs", nargs="*", help="run folders of sign-off's DRC")
    parser.add_argument("--changed", help="changed regions (layer x1 y1 x2 y2 [nets] a line), to find their draws")
    parser.add_argument("--draws", default="build/drc_draws", help="folder of the placed draws, a file each")
    parser.add_argument("--draw", dest="draws_from", action="append", default=[], help="a placed draw, more than once")
    parser.add_argument("--probe", nargs="+", metavar="SEED",
                        help="cut the windows of these seeds only ('default': sign-off's own draw)")
    parser.add_argument("--config", help="sign-off configuration of the level, for --probe")
    parser.add_argument("--out", help="folder for the probe runs, for --probe")
    parser.add_argument("--jobs", type=int, default=1, help="probe runs at once, one core each")
    parser.add_argument("--keep", action="store_true", help="keep the probe runs' window files")
    options = parser.parse_intermixed_args()
    grid = Grid(options.gds)
    if options.probe:
        if not options.config or not options.out:
            fail("--probe needs --config and --out")
        os.makedirs(options.out, exist_ok=True)
        written = probe(grid, options)
        say(f"PASS {len(written)} draws placed in {options.draws}")
    elif options.changed:
        changed(grid, options)
    elif options.runs:
        count(grid, options.runs)
    else:
        fail("give run folders, --changed REGIONS or --probe SEED...")


if __name__ == "__main__":
    main()
