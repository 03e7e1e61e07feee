#!/usr/bin/env python3
# Scan shift through every chain of a final netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation as sim

TAG = "shift"
ROW = re.compile(r"^(\d+) (\d+) (\S+) (-?[\d.]+) (-?[\d.]+) (yes|no)$")


def read_chains(report):
    # Read one stitch report into {chain: (length, inverting)}
    # Every row must parse and positions must run from 0 without a gap. The
    # last flop's QN drives the chain end, so the chain inverts when that flop
    # holds the bit as it entered.
    lines = sim.need_file(report).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "flop", "x_um", "y_um", "inverted"]:
        raise sim.CheckError(f"{report}: no header line")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line.strip())
        if not match:
            raise sim.CheckError(f"{report}:{number}: line not understood: {line[:80]}")
        chain, position = int(match.group(1)), int(match.group(2))
        length, _ = chains.get(chain, (0, None))
        if position != length:
            raise sim.CheckError(f"{report}:{number}: chain {chain} position {position}, expected {length}")
        chains[chain] = (length + 1, match.group(6) == "no")
    if not chains:
        raise sim.CheckError(f"{report}: no chains")
    return chains


def level_chains(level):
    slice_chains = read_chains("build/voqs_slice/reports/6_stitch_chains.txt")
    if level == "voqs_slice":
        return slice_chains

    # Join each slice chain to its top segment
    # Top chain k runs through chain k mod 2 of slice k/2 and then the top's
    # own segment k.
    top_segments = read_chains("build/voqs_top/reports/6_stitch_chains.txt")
    chains = {}
    for chain, (length, inverting) in sorted(top_segments.items()):
        slice_length, slice_inverting = slice_chains[chain % 2]
        chains[chain] = (slice_length + length, slice_inverting != inverting)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["voqs_slice", "voqs_top"])
    parser.add_argument("--netlist", action="append", help="netlist in place of the final one")
    parser.add_argument("--chains", help="stitch report in place of the level's")
    arguments = parser.parse_args()
    level = arguments.level
    folder = Path(f"build/checks/{sim.check_name(level)}")
    expected_chains = 2 if level == "voqs_slice" else 16

    try:
        chains = read_chains(arguments.chains) if arguments.chains else level_chains(level)
        if sorted(chains) != list(range(expected_chains)):
            raise sim.CheckError(f"chains {sorted(chains)} found, {expected_chains} expected")
        for chain, (length, inverting) in sorted(chains.items()):
            sim.say(TAG, f"chain {chain}: {length} flops, {'inverting' if inverting else 'not inverting'}")

        netlists = [sim.need_file(path) for path in arguments.netlist] if arguments.netlist \
            else sim.final_netlists(level)
        files = sim.cell_models(sim.model_folder()) + sim.macro_models() + netlists \
            + [sim.need_file(sim.source_path("tests/scan_shift_driver.sv")),
               sim.need_file(sim.source_path(f"tests/{level}_shift_tb.sv"))]
        plusargs = []
        for chain, (length, inverting) in sorted(chains.items()):
            plusargs += [f"+chain{chain}={length}", f"+invert{chain}={int(inverting)}"]
        code, lines = sim.simulate(f"{level}_shift", files, f"{level}_shift_tb", 1, plusargs, True, folder)
    except sim.CheckError as error:
        sim.say(TAG, f"FAIL {error}")
        return 1

    # Judge each chain by its own summary line
    failures = 0
    for chain in sorted(chains):
        summary = [line for line in lines if line.startswith(f"shift: chain {chain}: ")]
        found = re.match(r"shift: chain \d+: (\d+) flops, .*, (\d+) bits checked, (\d+) wrong", summary[-1]) \
            if summary else None
        if not found:
            sim.say(TAG, f"chain {chain}: FAIL no summary from the simulation")
            failures += 1
        elif int(found.group(3)) or int(found.group(2)) == 0:
            sim.say(TAG, f"chain {chain}: FAIL {found.group(3)} of {found.group(2)} bits wrong")
            failures += 1
        else:
            sim.say(TAG, f"chain {chain}: pass, {found.group(2)} bits arrived intact")
    if code != 0 or "SHIFT PASS" not in lines:
        sim.say(TAG, f"simulation did not pass (exit {code})")
        failures += 1

    key = f"{sim.check_name(level)}-scan-shift"
    if failures:
        reason = sim.pending_reason(key)
        if reason:
            sim.say(TAG, f"{level}: {failures} failures, pending ({key}: {reason})")
            return 0
        sim.say(TAG, f"{level}: FAIL, {failures} failures")
        return 1
    if sim.pending_reason(key):
        sim.say(TAG, f"{level}: FAIL, every chain passes but signoff/pending still lists {key}")
        return 1
    sim.say(TAG, f"{level}: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
