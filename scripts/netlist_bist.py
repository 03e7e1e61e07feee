#!/usr/bin/env python3
# Memory BIST on the final netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation as sim

TAG = "bist"


def bench_files(level, netlists):
    # Take the bench's own file list with the final netlists for the RTL
    # Packages stay, because the bench imports them.
    listed = sim.need_file(sim.source_path(f"tb/{level}_tb.f")).read_text().split()
    files = []
    for entry in listed:
        if entry.startswith("rtl/") and not entry.endswith("_pkg.sv"):
            continue
        if "/verilog/stdcell/" in entry:
            continue
        # Skip the bound internal rules, which name RTL signals that a netlist lacks
        if entry.endswith("_rules.sv"):
            continue
        files.append(sim.need_file(sim.source_path(entry)))
    package_index = max(index for index, path in enumerate(files) if str(path).endswith("_pkg.sv"))
    return files[:package_index + 1] + netlists + files[package_index + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["voqs_slice", "voqs_top"])
    parser.add_argument("--netlist", action="append", help="netlist in place of the final one")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    level = arguments.level
    folder = Path(f"build/checks/{sim.check_name(level)}")

    try:
        netlists = [sim.need_file(path) for path in arguments.netlist] if arguments.netlist \
            else sim.final_netlists(level)
        files = sim.cell_models(sim.model_folder()) + bench_files(level, netlists)
        for path in netlists:
            sim.say(TAG, f"netlist {path}")
        code, lines = sim.simulate(f"{level}_bist", files, f"{level}_tb", arguments.seed, ["+test=bist"], True,
                                   folder)
        failed = code != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines)
        done = [line for line in lines if re.search(r"bist: done after", line)]
        detail = done[-1].strip() if done else "no BIST completion line"
    except sim.CheckError as error:
        failed, detail, code = True, str(error), None

    key = f"{sim.check_name(level)}-netlist-bist"
    reason = sim.pending_reason(key)
    if failed and reason:
        sim.say(TAG, f"{level}: {detail}; pending ({key}: {reason})")
        return 0
    if failed:
        sim.say(TAG, f"{level}: FAIL {detail} (exit {code})")
        return 1
    if reason:
        sim.say(TAG, f"{level}: FAIL, BIST passes but signoff/pending still lists {key}")
        return 1
    sim.say(TAG, f"{level}: PASS, {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
