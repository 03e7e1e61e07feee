#!/usr/bin/env python3
# Control outputs known after reset, in four-state simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation as sim

TAG = "reset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["voqs_slice", "voqs_top"])
    parser.add_argument("--views", default="rtl,netlist", help="rtl, netlist or both")
    parser.add_argument("--netlist", action="append", help="netlist in place of the final one")
    arguments = parser.parse_args()
    level = arguments.level
    folder = Path(f"build/checks/{sim.check_name(level)}")
    bench = f"{level}_reset_tb"

    failures = 0
    for view in arguments.views.split(","):
        name = f"{level}_reset_{view}"
        try:
            # Build the file list of the view
            if view == "rtl":
                design_files = sim.rtl_files(level)
            elif view == "netlist":
                netlists = arguments.netlist or sim.final_netlists(level)
                design_files = sim.package_files(level) + [sim.need_file(path) for path in netlists]
            else:
                raise sim.CheckError(f"unknown view {view}")
            files = sim.cell_models(sim.model_folder()) + sim.macro_models() + design_files \
                + [sim.need_file(sim.source_path(f"tests/{bench}.sv"))]
            code, lines = sim.simulate(name, files, bench, 1, [], view == "netlist", folder)
        except sim.CheckError as error:
            sim.say(TAG, f"{view}: FAIL {error}")
            failures += 1
            continue

        # Judge the view by the bench's summary
        summary = [line for line in lines if re.match(r"reset: \d+ idle cycles, \d+ with", line)]
        if code != 0 or "RESET PASS" not in lines or not summary:
            sim.say(TAG, f"{view}: FAIL {summary[-1] if summary else 'no summary'} (exit {code})")
            failures += 1
        else:
            sim.say(TAG, f"{view}: pass, {summary[-1][7:]}")

    key = f"{sim.check_name(level)}-reset-outputs"
    reason = sim.pending_reason(key)
    if failures and reason:
        sim.say(TAG, f"{level}: {failures} views failed, pending ({key}: {reason})")
        return 0
    if failures:
        sim.say(TAG, f"{level}: FAIL, {failures} views failed")
        return 1
    if reason:
        sim.say(TAG, f"{level}: FAIL, every view passes but signoff/pending still lists {key}")
        return 1
    sim.say(TAG, f"{level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
