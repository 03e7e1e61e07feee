#!/usr/bin/env python3
# Spare cell picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def master_sizes(lef_files):
    # Read each master's outline from the LEF files, in um
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("spare-picture: no master sizes in the LEF files")
    return sizes


def main():
    def_file, output, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
    sizes = master_sizes(sys.argv[4:])
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Draw the die, the macros, the cells and the spares on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "spare", "used"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # Read the spares that a metal change used, which get a mark of their own
    used = set()
    used_list = os.environ.get("SPARE_PICTURE_USED", "")
    if used_list:
        for line in open(used_list):
            words = line.split()
            if words and words[0] == "spare":
                used.add(words[1])
        if not used:
            raise SystemExit(f"spare-picture: no used spare in {used_list}")
    mark = round(float(os.environ.get("SPARE_PICTURE_MARK", "3")) * units)
    marked = 0
    spares = 0
    pattern = re.compile(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if name in used:
            kind = "used"
            marked += 1
            centre = box.center()
            box = db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark)
        elif name.startswith(prefix):
            kind = "spare"
            spares += 1
        elif width > 20 * units:
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    if spares == 0:
        raise SystemExit(f"spare-picture: no cell named {prefix}* in {def_file}")
    if marked != len(used):
        raise SystemExit(f"spare-picture: {len(used) - marked} used spares of {used_list} not in {def_file}")

    # Colour the layers and write the picture
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0x4060c0, "cell": 0xc8c8c8, "spare": 0xe01010, "used": 0x10a010}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    width = 1000
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))

    # Zoom into a window given in um, such as the area of a metal change
    window = os.environ.get("SPARE_PICTURE_WINDOW", "").split()
    if window:
        x1, y1, x2, y2 = (float(value) for value in window)
        view.zoom_box(db.DBox(x1, y1, x2, y2))
        height = round(width * (y2 - y1) / (x2 - x1))
    view.save_image(output, width, height)
    print(f"spare-picture: {spares} spares and {marked} used spares drawn into {output}")


if __name__ == "__main__":
    main()
