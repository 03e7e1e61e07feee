#!/usr/bin/env python3
# Slice shift power against the top's shift case

import json
import re
import sys

try:
    report, config = sys.argv[1], sys.argv[2]
    with open(report) as handle:
        measured = float(json.load(handle)["figures"]["power_mw"])
    with open(config) as handle:
        found = re.search(r"^macro_mw\.voqs_slice\s*=\s*([0-9.]+)", handle.read(), re.M)
    if not found:
        raise ValueError(f"no macro_mw.voqs_slice in {config}")
    assumed = float(found.group(1))
except (OSError, IndexError, KeyError, ValueError) as error:
    print(f"shift-power: FAIL {error}")
    sys.exit(1)

difference = abs(assumed - measured) / measured
verdict = "PASS" if difference <= 0.01 else "FAIL"
print(f"shift-power: {verdict} slice case {measured:.2f} mW, top case assumes {assumed:.2f} mW "
      f"({100 * difference:.2f}% apart, at most 1%)")
sys.exit(0 if verdict == "PASS" else 1)
