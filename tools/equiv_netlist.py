#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys
from pathlib import Path

# Fill, tap and decap cells have no Liberty view and no pins
PHYSICAL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
HEADER = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

source = Path(args.netlist)
if not source.is_file():
    fail(f"missing {source}")
lines = source.read_text().splitlines()

# Drop the physical cells
kept = [line for line in lines if not PHYSICAL.match(line)]
dropped = len(lines) - len(kept)
text = "\n".join(kept) + "\n"

# Turn each removed output into a wire, so that its driver stays legal
for port in args.remove_port:
    match = HEADER.search(text)
    if not match:
        fail("no module header")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        fail(f"no port {port} in the module header")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port}")

Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
Path(args.copy).write_text(text)
print(f"equiv_netlist: {args.copy} written, {dropped} fill and tap cells dropped, "
      f"ports removed: {' '.join(args.remove_port) or 'none'}")
