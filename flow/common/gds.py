# Layout stream
# klayout -zz -r flow/common/gds.py -rd tech=LYT -rd def_file=DEF -rd lefs="LEF ..."
#   -rd cells="GDS ..." -rd allow_empty=REGEX -rd output=GDS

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

# Write the stream
design.write(output)
print(f"gds: wrote {output}")
