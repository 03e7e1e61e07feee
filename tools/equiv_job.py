#!/usr/bin/env python3
# Equivalence job for one level

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv_job: {message}")


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("job")
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--paired", action="store_true")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--reset-cycles", type=int, default=1)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]] + design.get("more_resets", [])
if not clocks or not resets[0]:
    fail(f"{args.design} names no clock or no reset")
for library in args.lib:
    if not Path(library).is_file():
        fail(f"missing library {library}")

# Hold each reset at its active level
levels = {}
for reset in resets:
    if reset["active"] not in ("low", "high"):
        fail(f"reset {reset['port']} is active {reset['active']}")
    levels[reset["port"]] = 0 if reset["active"] == "low" else 1

constants = {}
for item in args.constant:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        fail(f"constant {item} is not NAME=0 or NAME=1")
    constants[name] = int(value)

# Both sides take the black boxes of the reference
lines = [
    "input_paths:",
    f"  - ['{args.golden}', 'in/ref.v.boxes']",
    f"  - ['{args.candidate}', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(args.lib)}",
    f"clock: {quoted(clocks)}",
]

# Pair two netlists register by register, or free the registers against the RTL from reset
if args.paired:
    lines.append("registers: paired")
else:
    lines += [
        "mode: replace",
        "coarse_cells: true",
        "golden_x: free",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in levels.items()) + "}",
        f"reset_cycles: {args.reset_cycles}",
    ]
if constants:
    lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")

# The pulse rule cannot follow several clocks, so it is off there
if len(clocks) > 1:
    lines.append("control_rule: off")

lines += [
    f"report_json: '{Path(args.job).stem}.json'",
    f"log_file: '{Path(args.job).stem}.log'",
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
]
Path(args.job).write_text("\n".join(lines) + "\n")
claim = "register by register" if args.paired else f"from a reset of {args.reset_cycles} cycles"
print(f"equiv_job: {args.job} written, {args.golden} against {args.candidate}, {claim}")
