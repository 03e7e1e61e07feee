#!/usr/bin/env python3
# Sequential Liberty without clock gate arc conditions

import os
import re
import sys

CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(.*\)\s*\{\s*$')


def main():
    source, target = sys.argv[1], sys.argv[2]
    print(f"liberty: reading {source}")
    with open(source) as stream:
        lines = stream.readlines()

    # Drop the enable condition of each clock gate's clock-to-output arc
    # Pulse width checks and power groups keep theirs.
    kept = []
    group = ""
    combinational = False
    for line in lines:
        opened = GROUP.match(line)
        if opened:
            group = opened.group(1)
            combinational = False
        if "timing_type : combinational" in line:
            combinational = True
        if group == "timing" and combinational and CONDITION.match(line):
            continue
        kept.append(line)
    removed = len(lines) - len(kept)
    if removed == 0:
        raise SystemExit(f"liberty: FAIL {source} has no clock gate arc condition to remove")

    with open(target + ".tmp", "w") as stream:
        stream.writelines(kept)
    os.replace(target + ".tmp", target)
    print(f"liberty: wrote {target}, {removed} arc conditions removed")


if __name__ == "__main__":
    main()
