#!/usr/bin/env python3
# Bench runs with the bound internal rules

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation as sim

TAG = "rules"


def bench_files(level, replaced):
    # Take the bench's own file list, which adds the bound rules
    # Sign-off's bench reads the design description, which cannot hold a
    # bind, so these rules run only here.
    files = []
    for entry in sim.need_file(sim.source_path(f"tb/{level}_tb.f")).read_text().split():
        files.append(sim.need_file(replaced.pop(entry, None) or sim.source_path(entry)))
    if replaced:
        raise sim.CheckError(f"not in tb/{level}_tb.f: {', '.join(replaced)}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["voqs_slice", "voqs_top"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", action="append", help="plusarg of one run in place of the design's list")
    parser.add_argument("--replace", action="append", default=[], metavar="LISTED=FILE",
                        help="simulate FILE in place of a listed file")
    arguments = parser.parse_args()
    level = arguments.level
    folder = Path(f"build/checks/{sim.check_name(level)}_rules")

    failures = []
    try:
        replaced = dict(entry.split("=", 1) for entry in arguments.replace)
        files = bench_files(level, replaced)
        bound = [path for path in files if path.name.endswith(("_rules.sv", "_check.sv"))]
        if not bound:
            raise sim.CheckError(f"tb/{level}_tb.f lists no bound rules")
        runs = arguments.run or sim.design(level)["bench"]["plusargs"]
        if not runs:
            raise sim.CheckError(f"{sim.design_path(level)} lists no bench runs")
        sim.say(TAG, f"{level}: {len(runs)} runs with {', '.join(path.name for path in bound)}")
        for plusarg in runs:
            name = f"{level}_{plusarg.lstrip('+').replace('=', '_')}"
            code, lines = sim.simulate(name, files, f"{level}_tb", arguments.seed, [plusarg], False, folder)
            passed = code == 0 and any("BENCH PASS" in line for line in lines) \
                and not any("BENCH FAIL" in line for line in lines)
            if not passed:
                errors = [line.strip() for line in lines if line.startswith("ERROR")] \
                    or [line.strip() for line in lines if "FAIL" in line]
                failures.append(f"{plusarg}: {errors[0] if errors else f'no BENCH PASS line, exit {code}'}")
    except sim.CheckError as error:
        failures.append(str(error))

    key = f"{sim.check_name(level)}-bench-rules"
    reason = sim.pending_reason(key)
    if failures and reason:
        sim.say(TAG, f"{level}: {'; '.join(failures)}; pending ({key}: {reason})")
        return 0
    if failures:
        sim.say(TAG, f"{level}: FAIL {'; '.join(failures)}")
        return 1
    if reason:
        sim.say(TAG, f"{level}: FAIL, every run passes but signoff/pending still lists {key}")
        return 1
    sim.say(TAG, f"{level}: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
