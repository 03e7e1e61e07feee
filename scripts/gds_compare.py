#!/usr/bin/env python3
# Layer-by-layer GDS comparison

import argparse
import collections
import glob
import hashlib
import os
import re
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

RECORD_BGNLIB, RECORD_BGNSTR, RECORD_ENDLIB = 0x01, 0x05, 0x04
REGIONS_SHOWN = 12
NET_NEAR_UM = 0.005
NET_REACH_UM = 0.05


class Failure(Exception):
    pass


def say(text):
    print(f"gds-compare: {text}", flush=True)


# Checksum of a stream with the dates of BGNLIB and BGNSTR zeroed
def checksum(path):
    try:
        with open(path, "rb") as handle:
            data = bytearray(handle.read())
    except OSError as error:
        raise Failure(f"{path} can't be read ({error.strerror})")
    offset, records, ended = 0, 0, False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise Failure(f"{path} has a broken record at byte {offset}")
        if records == 0 and kind != 0x00:
            raise Failure(f"{path} does not begin with a GDS header")
        if kind in (RECORD_BGNLIB, RECORD_BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        records += 1
        offset += length
        if kind == RECORD_ENDLIB:
            ended = True
            break
    if not ended:
        raise Failure(f"{path} ends without ENDLIB")
    # The writer pads the stream to a whole block after ENDLIB
    if any(data[offset:]):
        raise Failure(f"{path} holds data after ENDLIB")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), records


# Checksums of streams and, as they are, of other files
def run_checksums(paths):
    sums = []
    for path in paths:
        if path.lower().endswith((".gds", ".gds2", ".gdsii")):
            digest, records = checksum(path)
            detail = f"{records} records, dates zeroed"
        else:
            try:
                with open(path, "rb") as handle:
                    digest = hashlib.file_digest(handle, "sha256").hexdigest()
            except OSError as error:
                raise Failure(f"{path} can't be read ({error.strerror})")
            detail = f"{os.path.getsize(path)} bytes"
        sums.append(digest)
        print(f"{digest}  {path}  ({detail})", flush=True)
    if len(set(sums)) > 1:
        raise Failure(f"the {len(paths)} files have {len(set(sums))} different checksums")
    return f"{len(paths)} file(s), one checksum {sums[0][:16]}"


# Layer names from the platform's technology and layer properties
def layer_names(technology):
    if not os.path.isfile(technology):
        raise Failure(f"no technology file {technology}")
    names = {}
    properties = glob.glob(os.path.join(os.path.dirname(technology), "*.lyp"))
    for path in properties:
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
            if found:
                names[int(found.group(1)), int(found.group(2))] = " ".join((entry.findtext("name") or "").split()[3:])
    text = open(technology).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[int(layer), int(datatype)] = name
    if not any(re.fullmatch(r"M\d", name) for name in names.values()):
        raise Failure(f"{technology} maps no metal layer")
    return names


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path} can't be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout


def is_wiring(cell):
    return cell.name.lower().startswith("via")


def instance_key(layout, instance, names_of=None):
    array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
    name = names_of[instance.cell_index] if names_of else layout.cell(instance.cell_index).name
    return name, str(instance.dcplx_trans), array


def shape_layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def texts(shapes):
    return collections.Counter(str(shape.text) for shape in shapes.each(db.Shapes.STexts))


# Own content of a cell: its shapes on every layer and its instances
def cell_differences(base, changed, name):
    left, right = base.cell(name), changed.cell(name)
    found = []
    left_layers, right_layers = shape_layers(base), shape_layers(changed)
    for key in sorted(set(left_layers) | set(right_layers)):
        one = left.shapes(left_layers[key]) if key in left_layers else None
        other = right.shapes(right_layers[key]) if key in right_layers else None
        size_one = one.size() if one is not None else 0
        size_other = other.size() if other is not None else 0
        if size_one == 0 and size_other == 0:
            continue
        region_one = db.Region(one) if size_one else db.Region()
        region_other = db.Region(other) if size_other else db.Region()
        if (size_one != size_other or not (region_one ^ region_other).is_empty()
                or (texts(one) if size_one else {}) != (texts(other) if size_other else {})):
            found.append(f"{key[0]}/{key[1]} shapes {size_one} -> {size_other}")
    instances = collections.Counter(instance_key(base, each) for each in left.each_inst())
    instances.subtract(instance_key(changed, each) for each in right.each_inst())
    moved = sum(abs(count) for count in instances.values())
    if moved:
        found.append(f"{moved} instances differ")
    return found


# Top cell's own shapes and its vias on one layer, near the given area
def wiring(layout, key, area):
    top = layout.top_cell()
    index = shape_layers(layout).get(key)
    if index is None:
        return db.Region()
    search = top.begin_shapes_rec(index)
    search.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                           if cell.cell_index() != top.cell_index() and not is_wiring(cell)])
    search.region = area
    return db.Region(search)


# Nets of a DEF: each net's text, a hash of the special nets, and the units
def def_nets(path):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    nets, special, units = {}, [], None
    section, name, block = None, None, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if section is None:
                if re.match(r"(SPECIAL)?NETS \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "SPECIALNETS":
                special.append(stripped)
                continue
            if stripped.startswith("- "):
                name, block = stripped.split()[1].replace("\\", ""), []
            block.append(stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = "\n".join(block)
                name = None
    if units is None or not nets:
        raise Failure(f"{path} has no units or no NETS section")
    return nets, hashlib.sha256("\n".join(special).encode()).hexdigest(), units


def via_layers(via):
    found = re.match(r"via_?(\d)_?(\d)", via, re.I)
    if not found:
        return []
    low, high = int(found.group(1)), int(found.group(2))
    return [f"M{low}", f"V{low}", f"M{high}"]


# Wiring of one net as pieces on each layer: wire segments, vias and patches
# A piece is keyed by its geometry, so a net that the DEF writes in another
# order or with other statements keeps its pieces.
def net_wiring(text, units):
    pieces = collections.defaultdict(dict)
    body = re.sub(r"\s+", " ", text)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]:
        tokens = re.findall(r"[()]|[^\s()]+", part.split(" + ")[0].replace(";", " "))
        if not tokens:
            continue
        layer, last, index, keyword = tokens[0], None, 1, None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values, index = tokens[index + 1:close], close + 1
                if keyword == "RECT" and last is not None and len(values) == 4:
                    box = [int(value) for value in values]
                    key = ("rect", layer, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
                    pieces[layer][key] = db.DBox(*(value / units for value in key[2:]))
                elif len(values) >= 2:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and keyword != "VIRTUAL":
                        ends = tuple(sorted((last, (x, y))))
                        key = ("wire", layer) + ends[0] + ends[1]
                        pieces[layer][key] = db.DBox(ends[0][0] / units, ends[0][1] / units,
                                                     ends[1][0] / units, ends[1][1] / units)
                    last = (x, y)
                keyword = None
                continue
            if token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                keyword = token
            elif token != "TAPER" and not re.fullmatch(r"-?\d+", token) and last is not None:
                levels = via_layers(token) or [layer]
                for level in levels:
                    pieces[level][("via", token) + last] = db.DBox(last[0] / units, last[1] / units,
                                                                    last[0] / units, last[1] / units)
                if len(levels) == 3:
                    layer = levels[2] if layer == levels[0] else levels[0]
            index += 1
    return pieces


# Nets whose wiring differs on each DEF layer, with the differing pieces
def changed_nets(base_def, changed_def, listed):
    say(f"reading {base_def} and {changed_def}")
    base_nets, base_special, units = def_nets(base_def)
    changed_nets_, changed_special, changed_units = def_nets(changed_def)
    problems = []
    if units != changed_units:
        raise Failure(f"the DEFs have {units} and {changed_units} units a micron")
    if base_special != changed_special:
        problems.append("the special nets' wiring differs")
    moved = {name for name in base_nets.keys() | changed_nets_.keys()
             if base_nets.get(name) != changed_nets_.get(name)}
    differing = collections.defaultdict(dict)
    for name in sorted(moved | listed):
        old = net_wiring(base_nets.get(name, ""), units)
        new = net_wiring(changed_nets_.get(name, ""), units)
        layers = []
        for layer in sorted(old.keys() | new.keys()):
            pieces = old.get(layer, {}).keys() ^ new.get(layer, {}).keys()
            if pieces:
                layers.append(layer)
                boxes = {**old.get(layer, {}), **new.get(layer, {})}
                differing[layer][name] = [boxes[piece] for piece in pieces]
        if name not in listed and layers:
            problems.append(f"net {name} is not listed, and its wiring changed on {', '.join(layers)}")
        if name in listed and name not in base_nets and name not in changed_nets_:
            problems.append(f"listed net {name} is in neither DEF")
        elif name in listed and not layers:
            say(f"note: listed net {name} keeps its wiring")
        elif layers:
            say(f"net {name}: {'new, ' if name not in base_nets else ''}wiring changed on {', '.join(layers)}")
    say(f"{len(moved)} nets differ between the DEFs, {len(listed)} listed")
    return differing, problems


# Region around the differing pieces of each net on one layer
def reaches(nets, margin, dbu):
    found = {}
    for name, boxes in nets.items():
        region = db.Region()
        for box in boxes:
            region.insert(box.enlarged(margin, margin).to_itype(dbu))
        found[name] = region.merged()
    return found


# Nets whose differing pieces touch a changed region
# A region is first matched within a few nanometres of a net's centre
# lines and vias, so that a neighbour on the next track is not named, and
# only then within NET_REACH_UM, which takes in a changed width.
def region_nets(polygon, near, far):
    shape = db.Region(polygon)
    names = sorted(name for name, region in near.items() if not shape.interacting(region).is_empty())
    return names or sorted(name for name, region in far.items() if not shape.interacting(region).is_empty())


def compare(options):
    names = layer_names(options.technology)
    started = time.time()
    say(f"reading {options.base} and {options.changed}")
    base, changed = read(options.base), read(options.changed)
    top = base.top_cell().name
    if changed.top_cell().name != top:
        raise Failure(f"the top cells differ: {top} and {changed.top_cell().name}")
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise Failure(f"the database units differ: {base.dbu} and {changed.dbu}")
    dbu = base.dbu
    say(f"top {top}, read in {time.time() - started:.0f} s")
    faults = []

    # Compare every child cell by name
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.name != top}
    changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.name != top}
    differing = []
    for name in sorted(base_cells.keys() | changed_cells.keys()):
        if name not in base_cells or name not in changed_cells:
            side = "changed" if name in changed_cells else "base"
            if is_wiring(base_cells.get(name) or changed_cells[name]):
                say(f"note: via {name} is only in the {side} GDS")
            else:
                differing.append(f"{name} only in the {side} GDS")
            continue
        found = cell_differences(base, changed, name)
        if found:
            differing.append(f"{name}: {'; '.join(found)}")
    say(f"child cells: {len(base_cells)} and {len(changed_cells)}, {len(differing)} differ")
    for text in differing[:REGIONS_SHOWN]:
        say(f"  cell {text}")
    if differing:
        faults.append(f"{len(differing)} child cells differ")

    # Compare the top's cell placements and, apart, its vias
    placements, vias = collections.Counter(), collections.Counter()
    counts, via_boxes = [], {}
    for layout, sign in ((base, 1), (changed, -1)):
        names_of = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        wiring_cells = {cell.cell_index() for cell in layout.each_cell() if is_wiring(cell)}
        count = 0
        for instance in layout.top_cell().each_inst():
            key = instance_key(layout, instance, names_of)
            if instance.cell_index in wiring_cells:
                vias[key] += sign
                if key not in via_boxes:
                    via_boxes[key] = instance.dbbox()
            else:
                placements[key] += sign
                count += 1
        counts.append(count)
    moved = sorted((key, count) for key, count in placements.items() if count)
    say(f"placements: {counts[0]} and {counts[1]} cell instances, {sum(abs(count) for _, count in moved)} differ")
    for (cell, place, _), count in moved[:REGIONS_SHOWN]:
        say(f"  {'only in the base' if count > 0 else 'only in the changed'}: {cell} at {place}")
    if moved:
        faults.append(f"{sum(count for _, count in moved if count > 0)} cell placements only in the base, "
                      f"{-sum(count for _, count in moved if count < 0)} only in the changed GDS")
    rerouted = [key for key, count in vias.items() if count]
    say(f"vias: {sum(count for count in vias.values() if count > 0)} placements only in the base, "
        f"{-sum(count for count in vias.values() if count < 0)} only in the changed GDS")

    # Find the nets whose DEF wiring differs on each layer
    net_pieces = {}
    if options.nets is not None:
        try:
            listed = {line.strip().replace("\\", "") for line in open(options.nets) if line.strip()}
        except OSError as error:
            raise Failure(f"{options.nets} can't be read ({error.strerror})")
        if not listed:
            raise Failure(f"{options.nets} names no net")
        net_pieces, problems = changed_nets(options.base_def, options.changed_def, listed)
        faults += problems
        for text in problems[:REGIONS_SHOWN]:
            say(f"  {text}")

    # Find where the top's own shapes or its vias differ
    # Only that area is compared through the vias, because a flat XOR of the
    # whole die takes minutes on the via layers of the power grid.
    keys = sorted(set(shape_layers(base)) | set(shape_layers(changed)))
    base_layers, changed_layers_of = shape_layers(base), shape_layers(changed)
    own, label_changes = {}, {}
    suspect = db.Region()
    for key in keys:
        one = base.top_cell().shapes(base_layers[key]) if key in base_layers else None
        other = changed.top_cell().shapes(changed_layers_of[key]) if key in changed_layers_of else None
        old = db.Region(one) if one is not None else db.Region()
        new = db.Region(other) if other is not None else db.Region()
        old_texts = texts(one) if one is not None else collections.Counter()
        new_texts = texts(other) if other is not None else collections.Counter()
        label_changes[key] = sum((old_texts - new_texts).values()) + sum((new_texts - old_texts).values())
        own[key] = (one.size() if one is not None else 0, other.size() if other is not None else 0)
        for polygon in (old ^ new).merged().each():
            suspect.insert(polygon.bbox())
    for key in rerouted:
        suspect.insert(via_boxes[key].to_itype(dbu))
    area = suspect.merged().sized(int(round(1.0 / dbu)))
    say(f"compare area: {suspect.count()} differing shapes and vias" +
        (f", within {area.bbox().to_dtype(dbu)}" if not area.is_empty() else ""))

    # Compare the top's wiring layer by layer
    via_keys = {key for layout in (base, changed) for cell in layout.each_cell() if is_wiring(cell)
                for key, index in shape_layers(layout).items() if not cell.shapes(index).is_empty()}
    expected = None if options.expect_layers is None else {
        word.strip() for word in options.expect_layers.split(",") if word.strip()}
    regions_out, changed_layers, layer_nets = [], [], {}
    for key in keys:
        name = names.get(key, "")
        label = f"{key[0]}/{key[1]}"
        if area.is_empty():
            difference = db.Region()
        else:
            difference = (wiring(base, key, area) ^ wiring(changed, key, area)).merged()
        shapes = f"{own[key][0]} -> {own[key][1]} own shapes"
        if difference.is_empty() and not label_changes[key]:
            if own[key] != (0, 0) or key in via_keys:
                say(f"{name or '-':10} {label:7} same     {shapes}")
            continue
        changed_layers.append(name or label)
        square = difference.area() * dbu * dbu
        polygons = list(difference.each())
        say(f"{name or '-':10} {label:7} CHANGED  {square:.4f} um2 in {len(polygons)} regions, {shapes}" +
            (f", {label_changes[key]} labels" if label_changes[key] else ""))
        if expected is not None and name not in expected and label not in expected:
            faults.append(f"{name or label} changed, and is not among the expected layers")

        # Name the nets of each changed region
        near = reaches(net_pieces.get(name, {}), NET_NEAR_UM, dbu)
        far = reaches(net_pieces.get(name, {}), NET_REACH_UM, dbu)
        named, stray, lines = collections.Counter(), [], []
        for polygon in polygons:
            box = polygon.bbox().to_dtype(dbu)
            nets = region_nets(polygon, near, far) if options.nets is not None else []
            named.update(nets)
            if options.nets is not None and not nets:
                stray.append(box)
            lines.append(f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
                         + (f" {','.join(nets)}" if nets else ""))
        regions_out += [f"{name or label} {line}" for line in lines]
        for line in lines[:REGIONS_SHOWN]:
            say(f"  region {line}")
        if len(polygons) > REGIONS_SHOWN:
            say(f"  and {len(polygons) - REGIONS_SHOWN} more regions")
        if options.nets is not None:
            layer_nets[name or label] = sorted(named)
            say(f"  nets: {', '.join(f'{net} ({named[net]})' for net in sorted(named)) or 'none'}")
            quiet = sorted(set(net_pieces.get(name, {})) - set(named))
            if quiet:
                say(f"  note: the DEF wiring of {', '.join(quiet)} differs here without a changed shape")
        if stray:
            box = stray[0]
            faults.append(f"{len(stray)} changed regions of {name or label} lie off the changed nets' wiring, "
                          f"the first at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # Fail a layer whose DEF wiring changed and whose shapes did not
    # The GDS was then not streamed from the changed DEF.
    for layer in sorted(set(net_pieces) - set(changed_layers)):
        faults.append(f"the DEF wiring of {', '.join(sorted(net_pieces[layer]))} differs on {layer}, "
                      f"and its shapes do not")

    # List the nets of each changed layer
    if options.nets is not None:
        for layer in changed_layers:
            say(f"layer {layer}: {len(layer_nets[layer])} nets, {' '.join(layer_nets[layer]) or 'none'}")

    # Write the regions under the checksum of the layout that holds them
    if options.regions:
        os.makedirs(os.path.dirname(os.path.abspath(options.regions)), exist_ok=True)
        with open(options.regions, "w") as handle:
            handle.write(f"# gds {options.changed} {checksum(options.changed)[0]}\n")
            handle.write("".join(line + "\n" for line in regions_out))
        say(f"{len(regions_out)} changed regions written to {options.regions}")
    say(f"compared in {time.time() - started:.0f} s")
    if faults:
        raise Failure("; ".join(faults))
    layers = ", ".join(changed_layers) or "none"
    return f"{len(changed_layers)} layers changed ({layers}), no cell or placement differs"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer")
    parser.add_argument("base", nargs="?")
    parser.add_argument("changed", nargs="?")
    parser.add_argument("--checksum", nargs="+", metavar="FILE", help="print the sha256 of each file, of a GDS with its dates zeroed, and fail unless all agree")
    parser.add_argument("--nets", help="the changed nets, one a line, to name the nets of each changed layer")
    parser.add_argument("--base-def", help="DEF of the base (default: beside its GDS)")
    parser.add_argument("--changed-def", help="DEF of the changed layout (default: beside its GDS)")
    parser.add_argument("--expect-layers", help="layers that may change, by name or layer/datatype (L1,L2)")
    parser.add_argument("--regions", help="file for the changed regions, a line each: layer x1 y1 x2 y2 in um")
    platform = os.environ.get("FLOW_PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--technology", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    options = parser.parse_args()
    try:
        if options.checksum:
            verdict = run_checksums(options.checksum)
        elif options.base and options.changed:
            options.base_def = options.base_def or os.path.splitext(options.base)[0] + ".def"
            options.changed_def = options.changed_def or os.path.splitext(options.changed)[0] + ".def"
            verdict = compare(options)
        else:
            raise Failure("give BASE.gds CHANGED.gds, or --checksum FILE...")
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
    say(f"PASS {verdict}")


if __name__ == "__main__":
    main()
