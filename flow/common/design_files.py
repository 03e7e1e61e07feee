#!/usr/bin/env python3
"""Print one field of a design description, as words for make."""

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: design_files.py DESIGN.json top|files")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
value = design[sys.argv[2]]
print(" ".join(value) if isinstance(value, list) else value)
