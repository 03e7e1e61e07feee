#!/usr/bin/env python3
# Faulty copies of the slice's final netlist

import re
import sys
from pathlib import Path

# Each fault is a pattern and its replacement, which must match exactly once
FAULTS = {
    # deq_valid[0] driven from a net that nothing drives
    "deq_valid_open": (r"\(\.A\((\w+)\),(\s+)\.Y\(deq_valid\[0\]\)\)", r"(.A(\1_open),\2.Y(deq_valid[0]))"),
    # Bit 63 of the first shaper macro's write data stuck at 0
    "shaper_data_stuck": (r"(fakeregfile_64x64 [^;]*?\.wdata_in\(\{)(\w+),", r"\g<1>1'b0,"),
    # Chain 0 cut behind its input buffer's first hold buffer
    "chain_cut": (r"(hold\d+ \(\.A\()scan_chain0_in\)", r"\g<1>1'b0)"),
}

if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    sys.exit(f"usage: netlist_faults.py NETLIST COPY {{{','.join(FAULTS)}}}")
source, copy, fault = sys.argv[1:]
pattern, replacement = FAULTS[fault]
text, count = re.subn(pattern, replacement, Path(source).read_text(), count=1, flags=re.S)
if count != 1:
    sys.exit(f"netlist_faults: {fault} not found in {source}")
Path(copy).parent.mkdir(parents=True, exist_ok=True)
Path(copy).write_text(text)
print(f"netlist_faults: {copy} written with {fault}")
