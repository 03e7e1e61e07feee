#!/usr/bin/env python3
# Wiring splice between two DEF files

import re
import sys


def fail(text):
    print(f"def-splice: FAIL {text}")
    sys.exit(1)


def nets_section(lines, path):
    # Find the NETS section, which the writer starts with "NETS n ;"
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    return start, end


def entries(lines, start, end, path):
    # Split the section into one entry a net, from "- NAME" to the line that ends it
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: expected a net, read {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} does not end")
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def connections(lines):
    # Pins of an entry, as written before its first "+"
    text = " ".join(lines)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


if len(sys.argv) not in (5, 6):
    fail("usage: def_splice.py PATCHED.def ROUTED.def NETS.txt OUT.def [BRANCHES.txt]")
patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
try:
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = open(nets_path).read().split()
    branch_lines = open(sys.argv[5]).read().split("\n") if len(sys.argv) == 6 else []
except OSError as error:
    fail(str(error))

# Branches routed apart from a net that keeps its old wire, as "BRANCH NET"
branch_of = {}
for line in branch_lines:
    if line.strip():
        branch, name = line.split()
        branch_of[name] = branch
if not names:
    fail(f"{nets_path} names no net")

patched_start, patched_end = nets_section(patched, patched_path)
routed_start, routed_end = nets_section(routed, routed_path)
patched_nets = entries(patched, patched_start, patched_end, patched_path)
routed_nets = entries(routed, routed_start, routed_end, routed_path)
print(f"def-splice: {len(patched_nets)} nets in {patched_path}, {len(routed_nets)} in {routed_path}")

def add_branch(name, entry, branch):
    # Append a branch's wiring to the old wire of its net
    # The branch's pins must all be the net's, and the net must be wired.
    if branch not in routed_nets:
        fail(f"branch {branch} of {name} is not routed in {routed_path}")
    first, last = routed_nets[branch]
    wiring = routed[first:last]
    if not set(connections(wiring)) <= set(connections(entry)):
        fail(f"branch {branch} has pins that {name} lacks")
    text = "\n".join(wiring)
    if " + ROUTED " not in text.replace("\n", " "):
        fail(f"branch {branch} has no wiring in {routed_path}")
    if not any("ROUTED" in line for line in entry):
        fail(f"net {name} has no old wire to add the branch {branch} to")
    start = next(index for index, line in enumerate(wiring) if "+ ROUTED" in line)
    segments = ["      NEW" + wiring[start].split("+ ROUTED", 1)[1]] + wiring[start + 1:]
    segments[-1] = segments[-1].rstrip()
    if segments[-1].endswith(";"):
        segments[-1] = segments[-1][:-1].rstrip()
    ending = [line for line in segments if re.search(r"\+ (?!ROUTED|NEW)", line)]
    if ending:
        fail(f"branch {branch} has properties after its wiring: {ending[0].strip()[:60]}")
    body = list(entry)
    body[-1] = body[-1].rstrip()
    if not body[-1].endswith(";"):
        fail(f"net {name} does not end with ;")
    body[-1] = body[-1][:-1].rstrip()
    if not body[-1].strip():
        body.pop()
    print(f"def-splice: {name} keeps its wire, {len(segments)} lines of {branch} added")
    return body + segments + ["  ;"]


# Replace each changed net's entry by its routed one
# The pins must be the same, so only the wiring moves across.
replacement = {}
for name in names:
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    key = name if name in patched_nets else escaped
    if key not in patched_nets:
        fail(f"net {name} is not in {patched_path}")
    first, last = patched_nets[key]
    if name in branch_of:
        new = add_branch(name, patched[first:last], branch_of[name])
        replacement[first] = (last, new)
        continue
    if key not in routed_nets:
        fail(f"net {name} is not routed in {routed_path}")
    routed_first, routed_last = routed_nets[key]
    new = routed[routed_first:routed_last]
    if connections(patched[first:last]) != connections(new):
        fail(f"net {name} has other pins in {routed_path}")
    if not any("ROUTED" in line for line in new):
        fail(f"net {name} has no wiring in {routed_path}")
    replacement[first] = (last, new)
    print(f"def-splice: {name}, {len(new)} lines of wiring")

out = []
index = 0
while index < len(patched):
    if index in replacement:
        last, new = replacement[index]
        out += new
        index = last
    else:
        out.append(patched[index])
        index += 1
with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"def-splice: PASS {len(replacement)} nets spliced into {out_path}")
