# Layout stream

import re
import sys

import pya

# Read the DEF with the platform's layer map
# The LEF files are given with their full paths, because the technology file
# names them relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Read the cells' own layouts
library = pya.Layout()
for path in cells.split():
    library.read(path)
print(f"gds: {library.cells()} cells in {len(cells.split())} files")

# Replace each cell's LEF view by its layout, keeping the cells as instances
# Vias stay as the DEF drew them. A cell that has no layout stops the stream
# unless its name matches allow_empty, and it then keeps its LEF pins.
missing = []
empty = []
for cell in list(design.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.lower().startswith("via"):
        continue
    if library.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(library.cell(cell.name))
    elif re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
for name in empty:
    print(f"gds: {name} has no layout and stays a black box")
if missing:
    for name in missing:
        print(f"gds: no layout for {name}", file=sys.stderr)
    sys.exit(1)

# Place each hardened block at its DEF location
# The DEF reader sets a flipped instance of a block's LEF view (FS) by an
# empty box, so the block's layout lands mirrored below its place. Each
# block instance is moved so that its layout's box starts at the DEF
# location, and one that can't be matched stops the stream.
orientations = {"N": "r0", "S": "r180", "FN": "m90", "FS": "m0", "W": "r90", "E": "r270", "FW": "m45", "FE": "m135"}
block_names = []
for path in blocks.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    block_names.append(block_layout.top_cell().name)
if block_names:
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"-\s+(\S+)\s+(%s)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % "|".join(map(re.escape, block_names))
    placements = [(match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
                  for match in re.finditer(pattern, text)]
    instances = [inst for inst in top.each_inst() if inst.cell.name in block_names]
    if len(placements) != len(instances):
        print(f"gds: {len(placements)} block placements in the DEF, {len(instances)} in the layout", file=sys.stderr)
        sys.exit(1)
    for name, cell_name, x, y, orient in placements:
        rotation = pya.DCplxTrans.from_s(orientations[orient] + " *1 0,0")
        matches = [inst for inst in instances
                   if inst.cell.name == cell_name and inst.dcplx_trans.rot() == rotation.rot()
                   and inst.dcplx_trans.is_mirror() == rotation.is_mirror()
                   and (abs(inst.dcplx_trans.disp.x - x) < 1e-3 and abs(inst.dcplx_trans.disp.y - y) < 1e-3
                        or abs(inst.dbbox().left - x) < 1e-3 and abs(inst.dbbox().bottom - y) < 1e-3)]
        if len(matches) != 1:
            print(f"gds: {name} matches {len(matches)} instances of {cell_name}", file=sys.stderr)
            sys.exit(1)
        inst = matches[0]
        box = rotation * inst.cell.dbbox()
        inst.dcplx_trans = pya.DCplxTrans(pya.DVector(x - box.left, y - box.bottom)) * rotation
        instances.remove(inst)
        print(f"gds: {name} at {x:.3f} {y:.3f} {orient}, box from {inst.dbbox().left:.3f} {inst.dbbox().bottom:.3f}")

# Write the stream
design.write(output)
print(f"gds: wrote {output}")
