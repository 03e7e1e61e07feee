#!/usr/bin/env python3
# Damaged copies of a final GDS and its DEF

import os
import re
import sys

import klayout.db as db

source, out = sys.argv[1], sys.argv[2]
source_def = os.path.splitext(source)[0] + ".def"
os.makedirs(out, exist_ok=True)
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
near = db.DPoint(200, 210)
print(f"case: read {source}, top {top.name}", flush=True)


# Write one case: its GDS, its DEF and the reason that its compare must give
def write(name, text, reason, gds=None, def_file=None):
    path = os.path.join(out, f"{name}.gds")
    for stem in (path, os.path.join(out, f"{name}.def")):
        if os.path.lexists(stem):
            os.remove(stem)
    if gds is None:
        layout.write(path)
    else:
        os.symlink(os.path.abspath(gds), path)
    os.symlink(os.path.abspath(def_file or source_def), os.path.join(out, f"{name}.def"))
    with open(os.path.join(out, f"{name}.expect"), "w") as handle:
        handle.write(reason + "\n")
    print(f"case: {name}, {text}, written to {path}", flush=True)


def nearest(items, box_of):
    return min(items, key=lambda item: box_of(item).center().distance(near))


# Name one routed net as the changed one
with open(source_def) as handle:
    def_text = handle.read()
nets_section = def_text.index("\nNETS ")
segment = re.compile(r"(\n\s*(?:NEW|\+ ROUTED) M3 \( \d+ \d+ \) \( \* )(\d+)( \))")


def lengthen(found, name):
    path = os.path.join(out, f"{name}.damaged.def")
    with open(path, "w") as handle:
        handle.write(def_text[:found.start(2)] + str(int(found.group(2)) + 36) + def_text[found.end(2):])
    return path


def owner(found):
    return re.findall(r"\n\s*- (\S+) ", def_text[nets_section:found.start()])[-1]


unlisted = segment.search(def_text, nets_section)
listed = segment.search(def_text, unlisted.end())
while owner(listed) == owner(unlisted):
    listed = segment.search(def_text, listed.end())
with open(os.path.join(out, "nets.txt"), "w") as handle:
    handle.write(owner(listed) + "\n")
print(f"case: {owner(listed)} is the listed net of every case", flush=True)

# Move one logic cell by a placement site
logic = [instance for instance in top.each_inst()
         if not instance.cell.name.lower().startswith(("via", "filler", "tapcell", "decap"))
         and instance.dbbox().center().distance(near) < 5]
instance = nearest(logic, lambda each: each.dbbox())
place = instance.dcplx_trans
instance.transform(db.DTrans(db.DVector(0.054, 0)))
write("moved-cell", f"{instance.cell.name} moved from {place} by 0.054 um", "cell placements only in the base")
instance.transform(db.DTrans(db.DVector(-0.054, 0)))

# Remove one wire of the top on M5, a layer that the change leaves alone
m5 = top.shapes(layout.layer(50, 0))
wire = nearest(list(m5.each_overlapping(db.DBox(near, near).enlarged(10, 10))), lambda shape: shape.dbbox())
box = wire.dbbox()
saved = wire.polygon
m5.erase(wire)
write("removed-wire", f"the M5 wire over {box} removed", "M5 changed, and is not among the expected layers")
m5.insert(saved)

# Remove one via from M4 to M5
vias = [instance for instance in top.each_inst() if re.search(r"via_?4_?5", instance.cell.name, re.I)
        and instance.dbbox().center().distance(near) < 20]
via = nearest(vias, lambda each: each.dbbox())
cell, place = via.cell_index, via.cplx_trans
box = via.dbbox()
via.delete()
write("removed-via", f"the {layout.cell(cell).name} over {box} removed", "V4 changed, and is not among the expected layers")
top.insert(db.CellInstArray(cell, place))

# Remove one wire of the top on M2 from a net that the list does not name
m2 = top.shapes(layout.layer(20, 0))
wire = nearest(list(m2.each_overlapping(db.DBox(near, near).enlarged(2, 2))), lambda shape: shape.dbbox())
box = wire.dbbox()
saved = wire.polygon
m2.erase(wire)
write("stray-wire", f"the M2 wire over {box} removed", "lie off the changed nets' wiring")
m2.insert(saved)

# Lengthen one wire of an unlisted net in the DEF alone
write("unlisted-net", f"an M3 wire of {owner(unlisted)} lengthened by 36 units in the DEF", "is not listed",
      gds=source, def_file=lengthen(unlisted, "unlisted-net"))

# Lengthen one wire of the listed net in the DEF alone
write("def-only", f"an M3 wire of {owner(listed)} lengthened by 36 units in the DEF", "and its shapes do not",
      gds=source, def_file=lengthen(listed, "def-only"))

# Remove one shape from a library cell's M1
cell = layout.cell("INVx1_ASAP7_75t_R")
m1 = cell.shapes(layout.layer(19, 0))
shape = next(iter(m1.each()))
box = shape.dbbox()
m1.erase(shape)
write("changed-cell", f"the M1 shape over {box} removed from {cell.name}", "child cells differ")

# Cut the stream short
truncated = os.path.join(out, "truncated.gds")
with open(source, "rb") as handle, open(truncated, "wb") as copy:
    copy.write(handle.read(1 << 20))
with open(os.path.join(out, "truncated.expect"), "w") as handle:
    handle.write("can't be read\n")
print(f"case: truncated, the first MiB of {source} written to {truncated}", flush=True)

# Leave no file where a GDS is expected
missing = os.path.join(out, "missing-file.gds")
if os.path.lexists(missing):
    os.remove(missing)
with open(os.path.join(out, "missing-file.expect"), "w") as handle:
    handle.write("no GDS\n")
print(f"case: missing-file, no file at {missing}", flush=True)
