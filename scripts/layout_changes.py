#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import os
import re
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError:
    db = None


class CheckError(Exception):
    pass


def peak_memory():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


class Report:
    def __init__(self, path, limit):
        self.path = path
        self.file = open(path, "w")
        self.limit = limit

    def line(self, text=""):
        print(text)
        self.file.write(text + "\n")

    def listing(self, lines):
        for number, text in enumerate(lines):
            if number < self.limit:
                print(text)
            self.file.write(text + "\n")
        if len(lines) > self.limit:
            print(f"  ... {len(lines) - self.limit} more in {self.path}")

    def close(self):
        self.file.close()


# layer names
def layer_names(path):
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        found = re.fullmatch(r"(\d+)/(\d+)", source)
        if name and found:
            key = (int(found.group(1)), int(found.group(2)))
            names.setdefault(key, name[:-len(".drawing")] if name.endswith(".drawing") else name)
    if not names:
        raise CheckError(f"the layer table {path} names no layer")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# flat shape count of each layer, from the number of placements of each cell
def flat_shape_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for key, layer in layer_keys(layout).items():
        counts[key] = sum(count * layout.cell(index).shapes(layer).size() for index, count in placements.items())
    return counts


# hierarchical differences
# Cells are matched by name. Outside the boxes of the instances and shapes of
# the top that differ, and of every placement of a cell whose content
# differs, the two flat layouts are the same, so the XOR is taken inside
# those boxes only. The boxes are kept by source: placed cells (the DEF's
# masters), fill, and wiring (the top's shapes and via cells).
def changed_footprint(old, old_top, new, new_top, masters, fill):
    sources = {"cells": db.Region(), "fill": db.Region(), "wiring": db.Region()}
    found = {"instances": [0, 0], "shapes": [0, 0], "labels": [0, 0], "cells": set(),
             "old only cells": [], "new only cells": []}
    current = {"top": True, "name": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        current["name"] = cell_a.name
        current["top"] = cell_a.name == old_top.name

    def instance(side, layout):
        def record(array, properties):
            if current["top"]:
                name = layout.cell(array.cell_index).name
                source = "fill" if name in fill else "cells" if name in masters else "wiring"
                sources[source].insert(array.bbox(layout))
                found["instances"][side] += 1
            else:
                found["cells"].add(current["name"])
        return record

    def shape(side):
        def record(item, properties):
            if current["top"]:
                sources["wiring"].insert(item.bbox())
                found["shapes"][side] += 1
            else:
                found["cells"].add(current["name"])
        return record

    def label(side):
        def record(item, properties):
            if current["top"]:
                found["labels"][side] += 1
            else:
                found["cells"].add(current["name"])
        return record

    diff.on_begin_cell(begin_cell)
    diff.on_instance_in_a_only(instance(0, old))
    diff.on_instance_in_b_only(instance(1, new))
    for side, letter in [(0, "a"), (1, "b")]:
        for kind in ["polygon", "box", "path", "edge", "edge_pair"]:
            getattr(diff, f"on_{kind}_in_{letter}_only")(shape(side))
        getattr(diff, f"on_text_in_{letter}_only")(label(side))
    diff.on_cell_in_a_only(lambda cell: found["old only cells"].append(cell.name))
    diff.on_cell_in_b_only(lambda cell: found["new only cells"].append(cell.name))
    diff.compare(old_top, new_top,
                 db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)

    # every placement of a changed cell, in both layouts
    for layout, top in [(old, old_top), (new, new_top)]:
        targets = [layout.cell(name).cell_index() for name in found["cells"] if layout.cell(name)]
        if not targets:
            continue
        placements = db.RecursiveInstanceIterator(layout, top)
        placements.targets = targets
        while not placements.at_end():
            cell = placements.inst_cell()
            sources["cells"].insert(cell.bbox().transformed(placements.trans() * placements.inst_trans()))
            placements.next()

    footprint = db.Region()
    for region in sources.values():
        region.merge()
        footprint += region
    footprint.merge()
    return footprint, sources, found


class AreaSum(db.TileOutputReceiver if db else object):
    def __init__(self):
        self.old = 0
        self.new = 0

    def put(self, column, row, tile, value, dbu, clip):
        self.old += value[0]
        self.new += value[1]


# flat XOR of every layer in tiles. With a footprint, the inputs and results
# are confined to it.
def tiled_xor(old, old_top, new, new_top, keys, footprint, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.frame = old_top.dbbox() + new_top.dbbox()
    processor.tile_size(tile, tile)
    processor.threads = threads
    old_layers = layer_keys(old)
    new_layers = layer_keys(new)
    if footprint is not None:
        processor.input("footprint", footprint)

    results = {}
    script = []
    for number, key in enumerate(keys):
        old_layer = old_layers[key] if key in old_layers else old.layer(*key)
        new_layer = new_layers[key] if key in new_layers else new.layer(*key)
        if footprint is None:
            processor.input(f"old{number}", old.begin_shapes(old_top, old_layer))
            processor.input(f"new{number}", new.begin_shapes(new_top, new_layer))
            old_part, new_part, difference = f"old{number}", f"new{number}", f"old{number} ^ new{number}"
        else:
            processor.input(f"old{number}", db.RecursiveShapeIterator(old, old_top, old_layer, footprint, True))
            processor.input(f"new{number}", db.RecursiveShapeIterator(new, new_top, new_layer, footprint, True))
            old_part, new_part = f"(old{number} & footprint)", f"(new{number} & footprint)"
            difference = f"(old{number} ^ new{number}) & footprint"
        markers = db.Region()
        areas = AreaSum()
        processor.output(f"xor{number}", markers)
        processor.output(f"area{number}", areas)
        results[key] = (markers, areas)
        script.append(f"_output(area{number}, [{old_part}.area(_tile.bbox), {new_part}.area(_tile.bbox)])")
        script.append(f"_output(xor{number}, {difference})")
    processor.queue("; ".join(script))
    processor.execute("layout XOR")

    for markers, areas in results.values():
        markers.merge()
    return results


def deep_areas(layout, top, keys, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    layers = layer_keys(layout)
    areas = {}
    for key in keys:
        areas[key] = db.Region(layout.begin_shapes(top, layers[key]), store).area() if key in layers else 0
    return areas


def compare_layouts(args, masters, report):
    start = time.time()
    names = layer_names(args.layers)
    old, old_top = read_layout(args.old_gds, args.top)
    new, new_top = read_layout(args.new_gds, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CheckError(f"the database units differ ({old.dbu} and {new.dbu} um)")
    dbu = old.dbu
    keys = sorted(set(layer_keys(old)) | set(layer_keys(new)))
    old_counts = flat_shape_counts(old, old_top)
    new_counts = flat_shape_counts(new, new_top)
    fill = set(filter(None, args.fill_masters.split(",")))
    footprint, sources, found = changed_footprint(old, old_top, new, new_top, masters, fill)

    # areas and XOR
    if args.flat:
        results = tiled_xor(old, old_top, new, new_top, keys, None, args.threads, args.tile)
        old_areas = {key: results[key][1].old for key in keys}
        new_areas = {key: results[key][1].new for key in keys}
    else:
        results = tiled_xor(old, old_top, new, new_top, keys, footprint, args.threads, args.tile)
        old_areas = deep_areas(old, old_top, keys, args.threads)
        new_areas = {key: old_areas[key] - results[key][1].old + results[key][1].new for key in keys}

    # markers for viewing
    output = db.Layout()
    output.dbu = dbu
    output_top = output.create_cell(f"{args.top}_xor")
    for key, (markers, _) in results.items():
        if not markers.is_empty():
            output_top.shapes(output.layer(*key)).insert(markers)
    output.write(os.path.join(args.out, "xor.gds"))

    report.line(f"GDS old: {args.old_gds}")
    report.line(f"GDS new: {args.new_gds}")
    report.line(f"hierarchy: top instances only in old {found['instances'][0]}, only in new {found['instances'][1]}; "
                f"top shapes only in old {found['shapes'][0]}, only in new {found['shapes'][1]}; "
                f"{footprint.count()} boxes of {footprint.area() * dbu * dbu:.1f} um2 hold them")
    report.line(f"  cells whose content differs: {', '.join(sorted(found['cells'])) or 'none'}")
    report.line(f"  cells only in old: {', '.join(sorted(found['old only cells'])) or 'none'}; "
                f"only in new: {', '.join(sorted(found['new only cells'])) or 'none'}")
    report.line(f"  labels of the top only in old {found['labels'][0]}, only in new {found['labels'][1]} "
                "(the XOR compares no labels)")
    if args.flat:
        report.line(f"XOR of the flat top cell {args.top} over the whole die, in tiles of {args.tile:g} um "
                    f"on {args.threads} threads")
    else:
        report.line(f"XOR of the flat top cell {args.top} inside those boxes (outside them the flat layouts are "
                    f"the same), in tiles of {args.tile:g} um on {args.threads} threads. The area in new is the "
                    "area in old, merged through the hierarchy, with the change inside the boxes.")
    report.line("Shapes are flat counts with labels, areas are merged. A marker is counted at each source that it "
                "touches: placed cells, fill, and wiring with its vias.")
    report.line()
    header = (f"{'layer':18} {'gds':>7} {'shapes old':>11} {'shapes new':>11} {'area old um2':>14} "
              f"{'area new um2':>14} {'xor um2':>10} {'markers':>7} {'cells':>6} {'fill':>5} {'wiring':>6}  changed")
    table = [header]
    changed = []
    outside = 0
    for key in keys:
        markers, _ = results[key]
        count = markers.count()
        if count:
            changed.append(names.get(key, f"{key[0]}/{key[1]}"))
        at = {source: markers.interacting(region).count() for source, region in sources.items()}
        outside += (markers - footprint).count()
        table.append(f"{names.get(key, '-'):18} {key[0]:>4}/{key[1]:<2} {old_counts.get(key, 0):11d} "
                     f"{new_counts.get(key, 0):11d} {old_areas[key] * dbu * dbu:14.3f} "
                     f"{new_areas[key] * dbu * dbu:14.3f} {markers.area() * dbu * dbu:10.3f} {count:7d} "
                     f"{at['cells']:6d} {at['fill']:5d} {at['wiring']:6d}  {'yes' if count else 'no'}")
    for text in table:
        report.line(text)
    with open(os.path.join(args.out, "xor_table.txt"), "w") as file:
        file.write("\n".join(table) + "\n")
    report.line(f"layers changed: {', '.join(changed) if changed else 'none'}")
    if outside:
        raise CheckError(f"{outside} XOR markers lie outside the boxes of the hierarchy's differences")
    report.line(f"XOR: {time.time() - start:.0f} s, peak memory {peak_memory():.0f} MB")
    report.line()
    return changed, sorted(found["cells"])


# DEF reading
# Each file is streamed once. Nets keep a digest of their routing, so that
# two DEFs of 200 MB need little memory.

SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT",
            "PROPERTYDEFINITIONS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Net:
    __slots__ = ("connections", "routing", "elements", "wire", "attributes")


def def_statements(path):
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    words = []
    try:
        with opener(path, "rt") as file:
            for line in file:
                if section is None and not words:
                    first = line.split(None, 1)[0] if line.strip() else ""
                    if first in SECTIONS:
                        section = first
                        yield "section", line.split()
                        continue
                    if first.startswith("#") or not first:
                        continue
                    if line.split() == ["END", "DESIGN"]:
                        yield "top", ["END", "DESIGN"]
                        continue
                elif section is not None and not words and line.split()[:2] == ["END", section]:
                    yield "end", [section]
                    section = None
                    continue
                words.extend(line.split())
                if words and words[-1].endswith(";"):
                    if words[-1] != ";":
                        words[-1:] = [words[-1][:-1], ";"]
                    yield section or "top", words
                    words = []
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if words or section is not None:
        raise CheckError(f"{path} ends inside {section or 'a statement'}")


def point(words, start, last):
    end = words.index(")", start)
    values = words[start + 1:end]
    if len(values) < 2:
        raise CheckError(f"cannot parse the point {' '.join(words[start:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = last[2] if len(values) > 2 and values[2] == "*" else (int(values[2]) if len(values) > 2 else None)
    return (x, y, extension), end + 1


# routing as a sorted list of elements: each wire between two points with its
# ends in order, each via and each patch at its place. The order of the
# segments and the direction of a wire do not matter.
def routing_elements(words, start, special):
    elements = []
    wire = collections.Counter()
    index = start
    layer = status = None
    options = []
    last = None
    mask = ""
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in WIRING:
                status = keyword
                index += 1
                word = "NEW"
            elif keyword in ("SHAPE", "STYLE", "MASK", "WIDTH") and layer is not None:
                options.append(f"{keyword} {words[index + 2]}")
                index += 3
                continue
            elif keyword in ("RECT", "POLYGON") and special:
                layer_name = words[index + 2]
                index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    found, index = point(words, index, points[-1] if points else (0, 0, None))
                    points.append(found)
                elements.append(f"{keyword} {layer_name} {points}")
                layer = None
                continue
            elif keyword == "VIA" and special:
                via = words[index + 2]
                index += 3
                orientation = ""
                if words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    found, index = point(words, index, (0, 0, None))
                    elements.append(f"VIA {via} {orientation} {found}")
                layer = None
                continue
            else:
                return elements, wire, index
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            options = []
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                options.append(f"width {words[index]}")
                index += 1
            last = None
            continue
        if word == ";":
            return elements, wire, index
        if layer is None:
            raise CheckError(f"routing without a layer at '{' '.join(words[index:index + 6])}'")
        if word == "(":
            found, index = point(words, index, last or (0, 0, None))
            if last is not None:
                ends = sorted([last, found], key=lambda item: (item[0], item[1], item[2] or 0))
                elements.append(f"WIRE {status} {layer} {' '.join(options)} {mask}{ends}")
                wire[layer] += abs(found[0] - last[0]) + abs(found[1] - last[1])
            last = found
            mask = ""
        elif word == "MASK":
            mask = f"mask {words[index + 1]} "
            index += 2
        elif word in ("TAPER",):
            options.append(word)
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            options.append(f"{word} {words[index + 1]}")
            index += 2
        elif word == "RECT":
            end = words.index(")", index + 2)
            offsets = [int(value) for value in words[index + 2:end]]
            if words[index + 1] != "(" or len(offsets) != 4 or last is None:
                raise CheckError(f"cannot parse the patch '{' '.join(words[index:end + 1])}'")
            corners = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            elements.append(f"RECT {status} {layer} {mask}{corners}")
            mask = ""
            index = end + 1
        elif word == "VIRTUAL":
            found, index = point(words, index + 1, last or (0, 0, None))
            elements.append(f"VIRTUAL {layer} {last} {found}")
            last = found
        else:
            if last is None:
                raise CheckError(f"via {word} without a point at '{' '.join(words[index - 4:index + 2])}'")
            via = word
            index += 1
            orientation = ""
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            if index < len(words) and words[index] == "DO":
                orientation += " " + " ".join(words[index:index + 7])
                index += 7
            elements.append(f"VIA {status} {via} {orientation} {mask}{last}")
            mask = ""
    return elements, wire, index


def parse_net(words, special):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index + 1:end]))
        index = end + 1
    elements = []
    wire = collections.Counter()
    attributes = []
    while index < len(words):
        if words[index] == ";":
            break
        if words[index] == "+" and index + 1 < len(words) and (
                words[index + 1] in WIRING or (special and words[index + 1] in ("RECT", "POLYGON", "VIA"))):
            found, lengths, index = routing_elements(words, index, special)
            elements.extend(found)
            wire.update(lengths)
            continue
        attributes.append(words[index])
        index += 1
    net = Net()
    net.connections = tuple(sorted(connections))
    elements.sort()
    net.routing = hashlib.blake2b("\n".join(elements).encode(), digest_size=16).digest()
    net.elements = elements if special else len(elements)
    net.wire = dict(wire)
    net.attributes = " ".join(attributes)
    return name, net


def parse_component(words):
    name, master = words[1], words[2]
    placement = ("UNPLACED", None, None, None)
    attributes = []
    index = 3
    while index < len(words) and words[index] != ";":
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                raise CheckError(f"cannot parse the placement of {name}: {' '.join(words[index:index + 7])}")
            placement = (words[index + 1], int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        elif words[index] == "+" and words[index + 1] == "UNPLACED":
            index += 2
        else:
            attributes.append(words[index])
            index += 1
    return name, (master, placement, " ".join(attributes))


def read_def(path):
    start = time.time()
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "other": collections.defaultdict(list),
              "declared": {}, "units": None, "ended": False}
    section = None
    for kind, words in def_statements(path):
        if kind == "section":
            section = words[0]
            design["declared"][section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            continue
        if kind == "end":
            section = None
            continue
        if kind == "top":
            if words[:2] == ["END", "DESIGN"]:
                design["ended"] = True
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            design["other"][words[0]].append(" ".join(words))
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: cannot parse '{' '.join(words[:8])}' in {section}")
        if kind == "COMPONENTS":
            name, component = parse_component(words)
            design["components"][name] = component
        elif kind == "PINS":
            design["pins"][words[1]] = " ".join(words)
        elif kind == "NETS":
            name, net = parse_net(words, False)
            design["nets"][name] = net
        elif kind == "SPECIALNETS":
            name, net = parse_net(words, True)
            design["special"][name] = net
        else:
            design["other"][kind].append(" ".join(words))
    if not design["ended"]:
        raise CheckError(f"{path} has no END DESIGN")
    if design["units"] is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    counts = {"COMPONENTS": "components", "PINS": "pins", "NETS": "nets", "SPECIALNETS": "special"}
    for section, key in counts.items():
        declared = design["declared"].get(section)
        if declared is not None and declared != len(design[key]):
            raise CheckError(f"{path} declares {declared} {section} and holds {len(design[key])}")
    design["summary"] = (f"{path}: {len(design['components'])} components, {len(design['nets'])} nets, "
                         f"{len(design['special'])} special nets, {len(design['pins'])} pins, "
                         f"read in {time.time() - start:.0f} s")
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro and words == ["END", macro]:
                        macro = None
        except OSError as error:
            raise CheckError(f"cannot read the LEF {path}: {error}")
    return sizes


def footprint_box(master, placement, sizes, units):
    if master not in sizes:
        raise CheckError(f"no LEF gives the size of {master}")
    width, height = (round(value * units) for value in sizes[master])
    status, x, y, orientation = placement
    if x is None:
        return None
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def where(placement):
    status, x, y, orientation = placement
    return "unplaced" if x is None else f"({x} {y}) {orientation}" + ("" if status == "PLACED" else f" {status}")


def name_list(names):
    return ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")


def compare_defs(args, old, new, report):
    start = time.time()
    units = old["units"]
    if new["units"] != units:
        raise CheckError(f"the DEF units differ ({units} and {new['units']})")
    only_added = set(filter(None, args.only_added.split(",")))
    allow_moved = set(filter(None, args.allow_moved.split(",")))
    allow_removed = set(filter(None, args.allow_removed.split(",")))
    fill = set(filter(None, args.fill_masters.split(",")))
    report.line(f"DEF old: {old['summary']}")
    report.line(f"DEF new: {new['summary']}")

    # components
    changes = []
    old_components, new_components = old["components"], new["components"]
    for name in sorted(set(old_components) | set(new_components)):
        before, after = old_components.get(name), new_components.get(name)
        if before == after:
            continue
        if before is None:
            changes.append(("added", name, after[0], f"at {where(after[1])}"))
        elif after is None:
            changes.append(("removed", name, before[0], f"from {where(before[1])}"))
        elif before[0] != after[0]:
            changes.append(("resized", name, after[0], f"from {before[0]}, {where(before[1])} to {where(after[1])}"))
        elif before[1] != after[1]:
            changes.append(("moved", name, after[0], f"{where(before[1])} to {where(after[1])}"))
        else:
            changes.append(("attributes", name, after[0], f"'{before[2]}' to '{after[2]}'"))
    kinds = ["added", "removed", "moved", "resized", "attributes"]

    def is_fill(name):
        return all(components[name][0] in fill for components in (old_components, new_components)
                   if name in components)

    # nets of the changed cells other than fill
    watched = {change[1] for change in changes if not is_fill(change[1])}
    joined = []
    for design in (old, new):
        nets = collections.defaultdict(set)
        for net_name, net in design["nets"].items():
            for connection in net.connections:
                instance = connection.split()[0]
                if instance in watched:
                    nets[instance].add(net_name)
        joined.append(nets)
    for number, (kind, name, master, detail) in enumerate(changes):
        if name in watched:
            before, after = sorted(joined[0].get(name, [])), sorted(joined[1].get(name, []))
            if kind == "removed":
                detail += f", was on {' '.join(before) or 'no net'}"
            elif kind == "added" or before == after:
                detail += f", on {' '.join(after) or 'no net'}"
            else:
                detail += f", on {' '.join(before) or 'no net'}, now {' '.join(after) or 'no net'}"
            changes[number] = (kind, name, master, detail)

    by_master = collections.defaultdict(collections.Counter)
    for kind, name, master, detail in changes:
        by_master[master][kind] += 1
    report.line(f"{'master':28} " + " ".join(f"{kind:>10}" for kind in kinds))
    for master in sorted(by_master):
        report.line(f"{master:28} " + " ".join(f"{by_master[master][kind]:10d}" for kind in kinds))
    if not by_master:
        report.line("no component changed")
    cells = [change for change in changes if not is_fill(change[1])]
    fills = [change for change in changes if is_fill(change[1])]
    report.line(f"component changes other than fill: {len(cells)}")
    report.listing([f"  {kind} {name} {master} {detail}" for kind, name, master, detail in cells])
    if fills:
        report.line(f"fill changes: {len(fills)}")
        report.listing([f"  {kind} {name} {master} {detail}" for kind, name, master, detail in fills])

    # sites
    # A design with fill has every site taken, so the changed cells, fill
    # among them, must take exactly the sites that they free.
    fill_problem = None
    if fill and changes:
        sizes = lef_sizes(args.lef)
        boxes = {"old": [], "new": []}
        for kind, name, master, detail in changes:
            for side, components in [("old", old_components), ("new", new_components)]:
                if name in components:
                    box = footprint_box(components[name][0], components[name][1], sizes, units)
                    if box is not None:
                        boxes[side].append(box)
        regions = {side: db.Region(boxes[side]) for side in boxes}
        overlap = {side: sum(box.area() for box in boxes[side]) - regions[side].area() for side in boxes}
        freed = (regions["old"] - regions["new"]).area()
        taken = (regions["new"] - regions["old"]).area()
        square = units * units
        report.line(f"sites: the changed cells cover {regions['old'].area() / square:.3f} um2 in old and "
                    f"{regions['new'].area() / square:.3f} um2 in new; freed and left empty {freed / square:.3f} um2, "
                    f"taken without being freed {taken / square:.3f} um2, overlaps {overlap['old'] / square:.3f} um2 "
                    f"in old and {overlap['new'] / square:.3f} um2 in new")
        if freed or taken or overlap["old"] or overlap["new"]:
            fill_problem = (f"the changed cells do not take exactly the sites that they free ({freed / square:.3f} um2 "
                            f"left empty, {taken / square:.3f} um2 taken without being freed, "
                            f"{overlap['new'] / square:.3f} um2 overlapping)")

    # pins
    old_pins, new_pins = old["pins"], new["pins"]
    pin_changes = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    report.line(f"pins: {len(old_pins)} old, {len(new_pins)} new, {len(pin_changes)} changed")
    report.listing([f"  {name} {'added' if name not in old_pins else 'removed' if name not in new_pins else 'changed'}"
                    for name in pin_changes])

    # nets
    old_nets, new_nets = old["nets"], new["nets"]
    added = sorted(set(new_nets) - set(old_nets))
    removed = sorted(set(old_nets) - set(new_nets))
    common = sorted(set(old_nets) & set(new_nets))
    rerouted = [name for name in common if old_nets[name].routing != new_nets[name].routing]
    rewired = [name for name in common if old_nets[name].connections != new_nets[name].connections]
    attributes = [name for name in common if old_nets[name].attributes != new_nets[name].attributes]
    report.line(f"nets: {len(old_nets)} old, {len(new_nets)} new, {len(added)} added, {len(removed)} removed, "
                f"{len(rewired)} with changed connections, {len(rerouted)} with changed routing, "
                f"{len(attributes)} with changed attributes")
    report.listing([f"  added {name} {' '.join(f'( {item} )' for item in new_nets[name].connections)}"
                    for name in added])
    report.listing([f"  removed {name}" for name in removed])
    lines = []
    for name in rewired:
        before, after = set(old_nets[name].connections), set(new_nets[name].connections)
        lines.append(f"  connections {name}: " + " ".join([f"+( {item} )" for item in sorted(after - before)]
                                                         + [f"-( {item} )" for item in sorted(before - after)]))
    report.listing(lines)
    lines = []
    for name in rerouted:
        before, after = old_nets[name], new_nets[name]
        old_wire = sum(before.wire.values()) / units
        new_wire = sum(after.wire.values()) / units
        layers = sorted(set(before.wire) | set(after.wire))
        lines.append(f"  routing {name}: {before.elements} to {after.elements} elements, wire {old_wire:.2f} to "
                     f"{new_wire:.2f} um ({', '.join(layers)})")
    report.listing(lines)
    report.listing([f"  attributes {name}: '{old_nets[name].attributes}' to '{new_nets[name].attributes}'"
                    for name in attributes])

    # special nets
    old_special, new_special = old["special"], new["special"]
    for name in sorted(set(old_special) | set(new_special)):
        before, after = old_special.get(name), new_special.get(name)
        if before is None or after is None:
            report.line(f"special net {name}: {'added' if before is None else 'removed'}")
            continue
        if (before.routing, before.connections, before.attributes) == (after.routing, after.connections,
                                                                      after.attributes):
            report.line(f"special net {name}: same ({len(before.elements)} elements)")
            continue
        only_old = collections.Counter(before.elements) - collections.Counter(after.elements)
        only_new = collections.Counter(after.elements) - collections.Counter(before.elements)
        report.line(f"special net {name}: changed, {sum(only_old.values())} elements only in old, "
                    f"{sum(only_new.values())} only in new"
                    + (", connections differ" if before.connections != after.connections else "")
                    + (", attributes differ" if before.attributes != after.attributes else ""))
        report.listing([f"  only in old: {element}" for element in sorted(only_old)]
                       + [f"  only in new: {element}" for element in sorted(only_new)])

    # other statements and sections
    other = []
    for key in sorted(set(old["other"]) | set(new["other"])):
        if old["other"].get(key) != new["other"].get(key):
            other.append(f"{key} ({len(old['other'].get(key, []))} to {len(new['other'].get(key, []))} statements)")
    report.line(f"other DEF statements changed: {', '.join(other) if other else 'none'}")
    report.line(f"DEF comparison: {time.time() - start:.0f} s")
    report.line()

    # verdict
    faults = []
    for kind in kinds:
        if kind == "added":
            found = [change for change in cells if change[0] == kind and change[2] not in only_added]
        elif kind in ("moved", "resized", "attributes"):
            found = [change for change in cells if change[0] == kind and change[1] not in allow_moved]
        elif kind == "removed":
            found = [change for change in cells if change[0] == kind and change[1] not in allow_removed]
        else:
            found = [change for change in cells if change[0] == kind]
        if found:
            what = "added of another master" if kind == "added" else kind
            faults.append(f"{len(found)} component{'s' if len(found) > 1 else ''} {what} "
                          f"({name_list([change[1] for change in found])})")
    if fill_problem:
        faults.append(fill_problem)
    if pin_changes:
        faults.append(f"{len(pin_changes)} pins changed")
    summary = collections.Counter(change[2] for change in cells if change[0] == "added")
    added_text = ", ".join(f"{master} {count}" for master, count in sorted(summary.items())) or "none"
    allowed = [change[1] for change in cells if change[0] not in ("added", "removed") and change[1] in allow_moved]
    allowed_text = f"; moved or resized as allowed: {name_list(allowed)}" if allowed else ""
    gone = [change[1] for change in cells if change[0] == "removed" and change[1] in allow_removed]
    allowed_text += f"; removed as allowed: {name_list(gone)}" if gone else ""
    return faults, (f"components added: {added_text}{allowed_text}; fill changes {len(fills)}; "
                    f"{len(rerouted)} nets routed again, {len(added)} nets added, {len(removed)} removed")


def main():
    parser = argparse.ArgumentParser(description="Changes between two layouts of one top: GDS XOR and DEF contents.")
    parser.add_argument("--old-gds", required=True)
    parser.add_argument("--new-gds", required=True)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="badajoz")
    parser.add_argument("--only-added", default="", help="comma list of masters whose additions pass")
    parser.add_argument("--allow-moved", default="", help="comma list of instances that may move or change master")
    parser.add_argument("--allow-removed", default="", help="comma list of instances that may be removed")
    parser.add_argument("--fill-masters", default="", help="comma list of fill masters, checked by the sites they cover")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the sizes of the changed masters")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--flat", action="store_true", help="XOR the whole die, not only where the hierarchy differs")
    parser.add_argument("--limit", type=int, default=40, help="lines of each list printed, the report has all")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    report = Report(os.path.join(args.out, "layout_changes.rpt"), args.limit)
    try:
        for path in [args.old_gds, args.new_gds, args.old_def, args.new_def]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        if db is None:
            raise CheckError("the klayout Python module is missing, run the script in $PYTHON_EXE")
        old = read_def(args.old_def)
        new = read_def(args.new_def)
        masters = {component[0] for design in (old, new) for component in design["components"].values()}
        layers_changed, library_changes = compare_layouts(args, masters, report)
        faults, summary = compare_defs(args, old, new, report)
    except Exception as error:
        if not isinstance(error, CheckError):
            traceback.print_exc()
        report.line(f"ERROR {error}")
        report.line(f"layout-changes: FAIL, the comparison did not run to the end ({time.time() - start:.0f} s)")
        report.close()
        return 1

    report.line(f"only added: {args.only_added or 'none'}; allowed to move: {args.allow_moved or 'none'}; "
                f"allowed to be removed: {args.allow_removed or 'none'}; "
                f"fill: {args.fill_masters or 'none'}")
    report.line(f"run time {time.time() - start:.0f} s, peak memory {peak_memory():.0f} MB")
    # a change inside a library cell is never part of an ECO on the top
    if library_changes:
        count = len(library_changes)
        faults.append(f"the GDS content of {count} cell{'s' if count > 1 else ''} differs ({name_list(library_changes)})")
    verdict = "FAIL" if faults else "PASS"
    detail = "; ".join(faults) if faults else summary
    report.line(f"layout-changes: {verdict}, {detail}; layers changed: {', '.join(layers_changed) or 'none'}")
    report.close()
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
