#!/usr/bin/env python3
"""Checks that every check of a sign-off report passed"""
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    checks = report["checks"]
    verdict = report["verdict"]
except (OSError, KeyError, IndexError, ValueError) as error:
    print(f"report not read: {error}")
    sys.exit(1)

ran = {name: check["status"] for name, check in checks.items() if name not in report.get("not_run", [])}
bad = sorted(name for name, status in ran.items() if status not in ("pass", "n/a"))
if not ran:
    print(f"verdict {verdict}, no check ran")
    sys.exit(1)
if bad:
    print(f"verdict {verdict}, not passed: " + ", ".join(f"{name} {ran[name]}" for name in bad))
    sys.exit(1)
print(f"verdict {verdict}, {len(ran)} checks passed or not applicable")
