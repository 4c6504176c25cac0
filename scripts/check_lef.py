#!/usr/bin/env python3
"""Holds a level's LEF abstract to its final database and GDS.

Run with OpenROAD's Python, which has both odb and KLayout's module:
    openroad -python -no_splash -exit scripts/check_lef.py --level badajoz --lef FILE
"""

import argparse
import math
import os
import re
import shutil
import sys
import tempfile

import klayout.db as kdb
import odb
from openroad import Design, Tech

DBU = 1000

# pin plan: the edge of every signal pin, the first pattern that matches
SIDES = {
    "badajoz": [
        (r"link[0-3]_data\[\d+\]|lclk[0-3]|link[0-3]_rst_n|scan_(in|out)\[([0-9]|1[0-5])\]", "south"),
        (r"raster_.*", "north"),
        (r"cclk|rclk|core_rst_n|ring_rst_n|ring_(in|out)_.*|scan_en|test_mode|scan_(in|out)\[1[6-9]\]", "west"),
    ],
    "sdi_link": [
        (r"link_data\[\d+\]|lclk|link_rst_n|scan_(in|out)\[\d+\]", "south"),
        (r"cclk|rclk|core_rst_n|ring_rst_n|analysis_run|ring_busy|buf_.*|scan_en|test_mode", "north"),
        (r"ring_in_.*", "west"),
        (r"ring_out_.*", "east"),
    ],
}
EDGE_LAYERS = {"south": "Metal4", "north": "Metal4", "west": "Metal3", "east": "Metal3"}

# the top's west pins enter within the central channel
WEST_SPAN = {"badajoz": (1118.88, 1553.58)}

# layers that the abstract blocks, and the chip's layers that it must leave free
OBSTRUCTED = {
    "badajoz": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
    "sdi_link": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
}
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# antenna properties of a signal pin, by the key that the check keeps them under
LAYER_PROPERTIES = {"ANTENNAPARTIALMETALAREA": "metal", "ANTENNAPARTIALCUTAREA": "cut", "ANTENNAMAXAREACAR": "ratio"}
PIN_PROPERTIES = {"ANTENNADIFFAREA": "diffusion", "ANTENNAGATEAREA": "gate"}
PROPERTY_NAMES = {"metal": "ANTENNAPARTIALMETALAREA", "cut": "ANTENNAPARTIALCUTAREA", "diffusion": "ANTENNADIFFAREA",
                  "gate": "ANTENNAGATEAREA", "ratio": "ANTENNAMAXAREACAR"}

# Areas hold to 0.5% of the database's figure, or to 0.001 um2 where that is
# more. Ratios hold to 0.01 and the rounding of the two printed figures (the
# report's and the LEF's, both to 0.01).
AREA_TOLERANCE = 0.005
AREA_FLOOR = 0.001
RATIO_TOLERANCE = 0.02

# wire opcodes of odb's encoding
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14

# odb orientations as KLayout rotations and mirrors
ORIENTATIONS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
                "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True)}


class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def item(self, name, problems, passed_text):
        self.items += 1
        if problems:
            self.failures += 1
            for problem in problems[:20]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {name}: and {len(problems) - 20} more")
        else:
            print(f"ok   {name}: {passed_text}")


def to_dbu(text):
    return int(round(float(text) * DBU))


def um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def box_text(area):
    return f"x {um(area.left)} to {um(area.right)}, y {um(area.bottom)} to {um(area.top)}"


def shapes_text(shapes):
    return ", ".join(f"{layer} {' '.join(um(value) for value in rect)}" for layer, rect in shapes)


def planned_side(level, name):
    for pattern, side in SIDES[level]:
        if re.fullmatch(pattern, name):
            return side
    return None


def read_lef(path):
    """The one MACRO of an abstract, as written by OpenROAD."""
    macro = {"pins": {}, "obs": {}, "statements": {}}
    pin = None
    port = None
    layer = None
    section = None
    unparsed = []
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if section is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END") and "name" not in macro:
                    continue
                if keyword == "MACRO":
                    if "name" in macro:
                        unparsed.append(f"line {number}: a second MACRO")
                    macro["name"] = words[1]
                    section = "macro"
                    continue
                if keyword == "END" and words[1:2] == ["LIBRARY"]:
                    continue
                unparsed.append(f"line {number}: {raw.strip()}")
                continue
            if section == "macro":
                if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SITE", "SYMMETRY"):
                    macro["statements"][keyword] = words[1:words.index(";")]
                elif keyword == "PIN":
                    pin = {"name": words[1], "ports": [], "direction": None, "use": None,
                           "antenna": {"metal": {}, "cut": {}, "ratio": {}, "diffusion": None, "gate": None,
                                       "model": False},
                           "antenna_errors": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                elif keyword == "END" and words[1:2] == [macro["name"]]:
                    section = None
                else:
                    unparsed.append(f"line {number}: {raw.strip()}")
            elif section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    port = []
                    pin["ports"].append(port)
                    section = "port"
                    layer = None
                elif keyword == "SHAPE":
                    pass
                elif keyword.startswith("ANTENNA"):
                    problem = read_antenna(pin["antenna"], words)
                    if problem:
                        pin["antenna_errors"].append(f"line {number}: {raw.strip()} ({problem})")
                elif keyword == "END" and words[1:2] == [pin["name"]]:
                    section = "macro"
                else:
                    unparsed.append(f"line {number}: {raw.strip()}")
            elif section in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                    if section == "obs":
                        macro["obs"].setdefault(layer, [])
                elif keyword == "RECT" and layer is not None and len(words) >= 6:
                    rect = tuple(to_dbu(value) for value in words[1:5])
                    if section == "port":
                        port.append((layer, rect))
                    else:
                        macro["obs"][layer].append(rect)
                elif keyword == "END" and len(words) == 1:
                    section = "pin" if section == "port" else "macro"
                else:
                    unparsed.append(f"line {number}: {raw.strip()}")
    if section is not None:
        unparsed.append(f"the file ends inside {section}")
    if "name" not in macro:
        unparsed.append("no MACRO")
    return macro, unparsed


def read_antenna(antenna, words):
    """One antenna statement of a pin, in the form that the flow writes."""
    keyword = words[0]
    if keyword == "ANTENNAMODEL":
        if words[1:] != ["OXIDE1", ";"]:
            return "only ANTENNAMODEL OXIDE1 is written"
        if antenna["model"]:
            return "a second ANTENNAMODEL"
        antenna["model"] = True
        return None
    if keyword not in LAYER_PROPERTIES and keyword not in PIN_PROPERTIES:
        return "not a property that the abstract carries"
    if keyword in ("ANTENNAGATEAREA", "ANTENNAMAXAREACAR") and not antenna["model"]:
        return "before any ANTENNAMODEL OXIDE1"
    try:
        value = float(words[1])
    except (IndexError, ValueError):
        return "no number"
    if not math.isfinite(value) or value < 0:
        return "not a figure"
    if keyword in LAYER_PROPERTIES:
        if len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
            return "not VALUE LAYER NAME ;"
        table = antenna[LAYER_PROPERTIES[keyword]]
        if words[3] in table:
            return f"a second figure on {words[3]}"
        table[words[3]] = value
        return None
    if len(words) != 3 or words[2] != ";":
        return "not VALUE ;"
    if antenna[PIN_PROPERTIES[keyword]] is not None:
        return "given twice"
    antenna[PIN_PROPERTIES[keyword]] = value
    return None


def read_layer_map(path):
    """GDS numbers of each layer's drawing, pin, fill and label purpose."""
    layers = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = words
            entry = layers.setdefault(name.split("/")[0] if name != "NAME" else purposes.split("/")[0], {})
            if name == "NAME":
                entry["label"] = (int(number), int(datatype))
            elif "NET" in purposes.split(",") or purposes == "VIA":
                entry["drawing"] = (int(number), int(datatype))
            elif purposes == "PIN,LEFPIN":
                entry["pin"] = (int(number), int(datatype))
            elif purposes == "FILL":
                entry["fill"] = (int(number), int(datatype))
            elif purposes == "ALL" and name == "DIEAREA":
                entry["boundary"] = (int(number), int(datatype))
    return layers


def box(rect):
    return kdb.Box(*rect)


def routed_shapes(net):
    """The metal per routing layer and the cuts per cut layer of a net's routes."""
    metal = {}
    cuts = {}
    wire = net.getWire()
    if wire is None:
        return metal, cuts
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if not item.isVia():
                metal.setdefault(shape.layer.getName(), []).append(
                    kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax()))
                continue
            via = item.getTechVia() or item.getVia()
            x, y = item.getViaXY()
            for via_box in via.getBoxes():
                layer = via_box.getTechLayer().getName()
                found = cuts if layer in CUTS else metal
                found.setdefault(layer, []).append(
                    kdb.Box(via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y))

    # The path iterator passes over the router's patches (RECT in DEF), so
    # they are read from the encoding: four offsets from the point before,
    # with the layer in the order that the decoder meets them.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patch_layers = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            patch_layers.append(decoder.getLayer().getName())
    patches = [index for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
    if len(patches) != len(patch_layers):
        raise ValueError(f"net {net.getName()}: {len(patches)} patches in the wire, {len(patch_layers)} decoded")
    for index, layer in zip(patches, patch_layers):
        x, y = wire.getCoord(index)
        left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
        metal.setdefault(layer, []).append(kdb.Box(x + left, y + bottom, x + right, y + top))
    return metal, cuts


def antenna_figures(net):
    """The database's side of each antenna property of a pin on the net."""
    metal, cuts = routed_shapes(net)
    figures = {"metal": {}, "cut": {}, "ratio": {}, "diffusion": 0.0, "gate": 0.0}
    for layer, boxes in metal.items():
        region = kdb.Region()
        for item in boxes:
            region.insert(item)
        figures["metal"][layer] = region.merged().area() / DBU ** 2
    for layer, boxes in cuts.items():
        figures["cut"][layer] = sum(item.area() for item in boxes) / DBU ** 2
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        figures["diffusion"] += sum(area for area, _ in mterm.getDiffArea())
        if mterm.hasDefaultAntennaModel():
            figures["gate"] += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    return figures


def own_ratios(paths):
    """The largest ANTENNAMAXAREACAR of each macro input in the macros' LEFs,
    by macro and pin, which check_antennas does not count."""
    found = {}
    for path in paths:
        macro = pin = direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin, direction = words[1], None
                elif len(words) >= 2 and words[0] == "DIRECTION":
                    direction = words[1]
                elif len(words) >= 2 and words[0] == "ANTENNAMAXAREACAR" and direction == "INPUT" and macro:
                    pins = found.setdefault(macro, {})
                    pins[pin] = max(pins.get(pin, 0.0), float(words[1]))
        if macro is None:
            raise ValueError(f"{path} holds no macro")
    return found


def antenna_ratios(design, nets, own):
    """Largest cumulative area ratio of each net's gates on each routing
    layer, from the router's antenna check one net at a time."""
    ratios = {}
    problems = []
    folder = tempfile.mkdtemp(prefix="check_lef_")
    report_path = os.path.join(folder, "antennas.rpt")
    log_path = os.path.join(folder, "antennas.log")

    # check_antennas -net prints its report as well, so standard output is
    # sent to a file while it runs
    sys.stdout.flush()
    saved = os.dup(1)
    log = os.open(log_path, os.O_WRONLY | os.O_CREAT)
    os.dup2(log, 1)
    try:
        for name in sorted(nets):
            if os.path.exists(report_path):
                os.remove(report_path)
            try:
                design.evalTclString(f"check_antennas -verbose -net {{{name}}} -report_file {report_path}")
            except Exception as error:
                problems.append(f"check_antennas on net {name} stopped: {str(error).strip()}")
                continue
            if not os.path.isfile(report_path):
                problems.append(f"check_antennas wrote no report for net {name}")
                continue
            ratios[name], found = read_antenna_report(report_path, name, own)
            problems += found
    finally:
        sys.stdout.flush()
        os.dup2(saved, 1)
        os.close(saved)
        os.close(log)
        shutil.rmtree(folder, ignore_errors=True)
    return ratios, problems


def read_antenna_report(path, net, own):
    """The largest cumulative area ratio on each routing layer in the
    check_antennas -verbose report of one net, with a macro input's own
    ratio added to its gate's."""
    ratios = {}
    problems = []
    named = False
    layer = ratio = None
    behind = 0.0
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            if not line:
                continue
            if line.startswith("Net: ") and not named:
                named = True
                if line[5:] != net:
                    problems.append(f"check_antennas reports net {line[5:]} for net {net}")
                continue
            found = re.fullmatch(r"  Pin: +(\S+) \((\S+)\)", line)
            if found and named:
                behind = own.get(found.group(2), {}).get(found.group(1).replace("\\", "").split("/")[-1], 0.0)
                layer = None
                continue
            found = re.fullmatch(r"    Layer: (\S+)", line)
            if found and named:
                layer = found.group(1)
                ratio = None
                continue
            found = re.fullmatch(r"      (Partial|Cumulative) area ratio: +(\d+\.\d+)", line)
            if found and layer is not None and ratio is None:
                ratio = (found.group(1), float(found.group(2)))
                continue

            # each limit follows the ratio that it holds
            found = re.fullmatch(r"      Required ratio: +\d+\.\d+ \((Gate|Side|Cumulative|Cumulative side) area\)"
                                 r"( \(VIOLATED\))?", line)
            kind = found and ("Cumulative" if found.group(1).startswith("Cumulative") else "Partial")
            if found and ratio is not None and ratio[0] == kind:
                if found.group(1) == "Cumulative" and layer in ROUTING:
                    ratios[layer] = max(ratios.get(layer, 0.0), ratio[1] + behind)
                ratio = None
                continue
            problems.append(f"net {net}: check_antennas line not read: {line.strip()}")
    if not named:
        problems.append(f"check_antennas reports nothing for net {net}")
    return ratios, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="badajoz", choices=sorted(SIDES))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--gds")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="a macro's LEF, whose inputs' own ratio (ANTENNAMAXAREACAR) is added to check_antennas' figure")
    args = parser.parse_args()
    level = args.level
    odb_path = args.odb or f"build/flow/{level}/final.odb"
    gds_path = args.gds or f"build/flow/{level}/final.gds"
    layer_map_path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.map")
    for path, what in ((args.lef, "abstract"), (odb_path, "database"), (gds_path, "GDS"), (layer_map_path, "layer map")):
        if not os.path.isfile(path):
            print(f"ERROR no {what}: {path}")
            print(f"check_lef {level}: FAIL, not checked")
            return 1

    report = Report()
    macro, unparsed = read_lef(args.lef)
    report.item("format", unparsed, f"{args.lef} read whole")
    if unparsed:
        print(f"check_lef {level}: FAIL, the abstract could not be read")
        return 1

    # the antenna check runs in the same session, so the database is read once
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    if block.getDbUnitsPerMicron() != DBU:
        print(f"ERROR the database has {block.getDbUnitsPerMicron()} units a micron, not {DBU}")
        return 1
    die = block.getDieArea()
    die_rect = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    layout = kdb.Layout()
    layout.read(gds_path)
    if round(layout.dbu * DBU, 6) != 1.0:
        print(f"ERROR the GDS unit is {layout.dbu} um, not {1 / DBU} um")
        return 1
    layers = read_layer_map(layer_map_path)
    top_cells = [cell for cell in layout.top_cells() if cell.name == level]
    top = top_cells[0] if top_cells else None

    def gds_layer(name, purpose):
        number = layers.get(name, {}).get(purpose)
        if number is None:
            return None
        index = layout.find_layer(*number)
        return index

    # macro, size and site
    statements = macro["statements"]
    problems = []
    if macro["name"] != level:
        problems.append(f"MACRO {macro['name']}, the level is {level}")
    if statements.get("CLASS", [None])[0] != "BLOCK":
        problems.append(f"CLASS {statements.get('CLASS')}, not BLOCK")
    if statements.get("FOREIGN", [None])[:1] != [level] or [to_dbu(v) for v in statements["FOREIGN"][1:3]] not in ([], [0, 0]):
        problems.append(f"FOREIGN {statements.get('FOREIGN')}, not {level} at 0 0")
    if "ORIGIN" in statements and [to_dbu(v) for v in statements["ORIGIN"]] != [0, 0]:
        problems.append(f"ORIGIN {statements['ORIGIN']}, not 0 0")
    if die_rect[:2] != (0, 0):
        problems.append(f"the die starts at ({um(die_rect[0])}, {um(die_rect[1])}), not at the origin")
    if "SITE" in statements:
        problems.append(f"SITE {statements['SITE']}, a block is not placed in rows")
    size = statements.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        problems.append(f"no SIZE W BY H: {size}")
        width = height = None
    else:
        width, height = to_dbu(size[0]), to_dbu(size[2])
        if (width, height) != (die_rect[2] - die_rect[0], die_rect[3] - die_rect[1]):
            problems.append(f"SIZE {um(width)} x {um(height)}, the die is {um(die_rect[2])} x {um(die_rect[3])}")
    if top is None:
        problems.append(f"the GDS has no top cell {level}")
    else:
        boundary = layers.get("DIEAREA", {}).get("boundary")
        index = layout.find_layer(*boundary) if boundary else None
        shapes = list(top.shapes(index).each()) if index is not None else []
        boxes = {tuple((shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top)) for shape in shapes}
        if boxes != {die_rect}:
            problems.append(f"the GDS boundary of {level} is {sorted(boxes)}, not the die")
        extent = top.bbox()
        if not box(die_rect).contains(extent.p1) or not box(die_rect).contains(extent.p2):
            problems.append(f"the GDS reaches {box_text(extent)}, outside the die")
    report.item("size and site", problems,
                f"{level}, CLASS BLOCK, no row site, origin at the die's south-west corner, "
                f"{um(die_rect[2])} x {um(die_rect[3])} um as the database's die and the GDS boundary")

    # signal pins against the database
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    signal_terms = {name for name, bterm in bterms.items() if bterm.getSigType() not in ("POWER", "GROUND")}
    signal_pins = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = [f"{name} is a port of the database and missing here" for name in sorted(signal_terms - signal_pins)]
    problems += [f"{name} is no port of the database" for name in sorted(signal_pins - signal_terms)]
    shapes_checked = 0
    for name in sorted(signal_pins & signal_terms):
        pin = macro["pins"][name]
        bterm = bterms[name]
        if pin["direction"] != bterm.getIoType():
            problems.append(f"{name} is {pin['direction']}, the database has {bterm.getIoType()}")
        lef_shapes = sorted(shape for port in pin["ports"] for shape in port)
        db_shapes = sorted((box_.getTechLayer().getName(), (box_.xMin(), box_.yMin(), box_.xMax(), box_.yMax()))
                           for bpin in bterm.getBPins() for box_ in bpin.getBoxes())
        if lef_shapes != db_shapes:
            problems.append(f"{name} is at {shapes_text(lef_shapes)}, the database places it at {shapes_text(db_shapes)}")
        shapes_checked += len(lef_shapes)
    report.item("pins", problems, f"{len(signal_pins)} signal pins, {shapes_checked} shapes, each the database's "
                f"port with its direction, layer and place")

    # edges and layers of the pin plan
    problems = []
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "sdi_link":
            bbox = inst.getBBox()
            partitions[inst.getName()] = (bbox.xMin(), bbox.xMax())
    counts = {}
    for name in sorted(signal_pins):
        side = planned_side(level, name)
        if side is None:
            problems.append(f"{name} has no edge in the pin plan")
            continue
        for layer, rect in (shape for port in macro["pins"][name]["ports"] for shape in port):
            x1, y1, x2, y2 = rect
            found = ("south" if y1 == die_rect[1] else "north" if y2 == die_rect[3] else
                     "west" if x1 == die_rect[0] else "east" if x2 == die_rect[2] else "inside")
            if found != side:
                problems.append(f"{name} is on the {found} edge, the plan has {side}")
            elif layer != EDGE_LAYERS[side]:
                problems.append(f"{name} is on {layer}, pins on the {side} edge are on {EDGE_LAYERS[side]}")
            if not (x1 >= die_rect[0] and y1 >= die_rect[1] and x2 <= die_rect[2] and y2 <= die_rect[3]):
                problems.append(f"{name} reaches outside the die")
            if level == "badajoz" and side == "south":
                link = None
                if name.startswith("link") or name.startswith("lclk"):
                    link = int(name[4] if name.startswith("link") else name[4])
                elif name.startswith("scan_"):
                    link = int(name[name.index("[") + 1:-1]) // 4
                span = partitions.get(f"u_link{link}")
                if span is None:
                    problems.append(f"{name}: no partition u_link{link} in the database")
                elif not (span[0] <= x1 and x2 <= span[1]):
                    problems.append(f"{name} at x = {um(x1)} is not under u_link{link} ({um(span[0])} to {um(span[1])})")
            if level in WEST_SPAN and side == "west":
                low, high = (to_dbu(value) for value in WEST_SPAN[level])
                if not (low <= y1 and y2 <= high):
                    problems.append(f"{name} at y = {um(y1)} is outside y {WEST_SPAN[level][0]} to {WEST_SPAN[level][1]}")
            counts[side] = counts.get(side, 0) + 1
    report.item("edges", problems, ", ".join(f"{counts[side]} {side} on {EDGE_LAYERS[side]}" for side in sorted(counts))
                + (", link and scan pins under their partition, west pins within the central channel"
                   if level == "badajoz" else ""))

    # nets of the signal pins
    problems = []
    for name in sorted(signal_pins & signal_terms):
        bterm = bterms[name]
        net = bterm.getNet()
        if net is None:
            problems.append(f"{name} has no net in the database")
            continue
        if len(net.getITerms()) == 0:
            problems.append(f"{name}: its net {net.getName()} reaches no cell")
        wire = net.getWire()
        touching = False
        pin_boxes = [(layer, rect) for port in macro["pins"][name]["ports"] for layer, rect in port]
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path) and not touching:
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        continue
                    for layer, rect in pin_boxes:
                        if shape.layer.getName() == layer and box(rect).touches(
                                kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax())):
                            touching = True
        if not touching:
            problems.append(f"{name}: no routed wire of net {net.getName() if net else None} reaches the pin")
    report.item("pin nets", problems, f"every signal pin is on its port's net, with a routed wire of that net on "
                f"the pin's layer reaching the pin shape")

    # pins in the GDS
    problems = []
    labelled = 0
    if top is not None:
        labels = {}
        for layer_name in ROUTING:
            index = gds_layer(layer_name, "label")
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((layer_name, shape.text.string), []).append(shape.text.trans.disp)
        for name in sorted(macro["pins"]):
            for layer, rect in (shape for port in macro["pins"][name]["ports"] for shape in port):
                drawing = gds_layer(layer, "drawing")
                pin_purpose = gds_layer(layer, "pin")
                covered = kdb.Region()
                for index in (drawing, pin_purpose):
                    if index is not None:
                        covered += kdb.Region(top.begin_shapes_rec_touching(index, box(rect)))
                if not (kdb.Region(box(rect)) - covered).is_empty():
                    problems.append(f"{name}: {shapes_text([(layer, rect)])} is not all metal in the GDS")
            if macro["pins"][name]["use"] in ("POWER", "GROUND"):
                continue
            if any(box(rect).contains(point) for port in macro["pins"][name]["ports"]
                   for layer, rect in port for point in labels.get((layer, name), [])):
                labelled += 1
            else:
                problems.append(f"{name}: no label of that name on its shape in the GDS")
    else:
        problems.append("no top cell")
    report.item("pins in the GDS", problems, f"every pin shape is metal in the GDS, and {labelled} signal pins carry "
                f"their name as a label there")

    # supply pins
    problems = []
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_nets = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    if set(supply_pins) != set(supply_nets):
        problems.append(f"supply pins {sorted(supply_pins)}, the database's supply nets are {sorted(supply_nets)}")
    supply_rects = 0
    for name in sorted(set(supply_pins) & set(supply_nets)):
        net = supply_nets[name]
        if supply_pins[name]["use"] != net.getSigType():
            problems.append(f"{name} is USE {supply_pins[name]['use']}, the net is {net.getSigType()}")
        layout_region = kdb.Region()
        for swire in net.getSWires():
            for item in swire.getWires():
                if not item.isVia() and item.getTechLayer().getName() == "TopMetal1":
                    layout_region.insert(kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax()))
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            orient = inst.getOrient()
            if orient not in ORIENTATIONS:
                problems.append(f"{inst.getName()} stands in {orient}, which this check does not transform")
                continue
            rotation, mirror = ORIENTATIONS[orient]
            transform = kdb.Trans(rotation, mirror, *inst.getTransform().getOffset())
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getName() != name:
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for item in mpin.getGeometry():
                        if item.getTechLayer() is None or item.getTechLayer().getName() != "TopMetal1":
                            continue
                        layout_region.insert(transform * kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax()))
        layout_region.merge()
        pin_region = kdb.Region()
        for layer, rect in (shape for port in supply_pins[name]["ports"] for shape in port):
            supply_rects += 1
            if layer != "TopMetal1":
                problems.append(f"{name} has a shape on {layer}, the supply pins are TopMetal1 straps")
            pin_region.insert(box(rect))
        pin_region.merge()
        stray = pin_region - layout_region
        if not stray.is_empty():
            problems.append(f"{name}: {stray.count()} pin areas lie off the net's TopMetal1, "
                            f"all within {box_text(stray.bbox())}")
        hidden = layout_region - pin_region
        if not hidden.is_empty():
            problems.append(f"{name}: {hidden.count()} pieces of the net's TopMetal1 are no pin, "
                            f"all within {box_text(hidden.bbox())}")
    report.item("supply pins", problems, f"{', '.join(sorted(supply_pins))}: {supply_rects} TopMetal1 shapes, all on "
                f"their net's TopMetal1 in the database, and all of that TopMetal1 exposed")

    # obstructions
    problems = []
    expected = OBSTRUCTED[level]
    found = sorted(macro["obs"])
    for layer in expected:
        if not macro["obs"].get(layer):
            problems.append(f"no obstruction on {layer}")
    for layer in found:
        if layer not in expected:
            problems.append(f"obstruction on {layer}, which "
                            + ("belongs to the chip" if layer in CHIP_LAYERS else "the abstract leaves free"))
    for name, pin in macro["pins"].items():
        for layer, rect in (shape for port in pin["ports"] for shape in port):
            if layer in CHIP_LAYERS:
                problems.append(f"pin {name} has a shape on {layer}, which belongs to the chip")
    covered_layers = []
    if top is not None:
        for layer in CHIP_LAYERS:
            for purpose in ("drawing", "pin", "fill"):
                index = gds_layer(layer, purpose)
                if index is not None and not top.bbox_per_layer(index).empty():
                    problems.append(f"the GDS has {layer} shapes ({layers[layer][purpose]}) within "
                                    f"{box_text(top.bbox_per_layer(index))}")
        for layer in ROUTING:
            if layer in CHIP_LAYERS:
                continue
            cover = kdb.Region()
            for rect in macro["obs"].get(layer, []):
                cover.insert(box(rect))
            for pin in macro["pins"].values():
                for pin_layer, rect in (shape for port in pin["ports"] for shape in port):
                    if pin_layer == layer:
                        cover.insert(box(rect))
            cover.merge()
            open_area = kdb.Region(top.bbox()) - cover
            bare = 0
            for purpose in ("drawing", "pin", "fill"):
                index = gds_layer(layer, purpose)
                if index is None or top.bbox_per_layer(index).empty():
                    continue
                for polygon in open_area.each():
                    metal = kdb.Region(top.begin_shapes_rec_overlapping(index, polygon.bbox()))
                    bare += (metal & kdb.Region(polygon)).count()
            if bare:
                problems.append(f"{bare} pieces of {layer} in the GDS lie outside the abstract's obstructions and pins")
            else:
                covered_layers.append(layer)
    else:
        problems.append("no top cell")
    report.item("obstructions", problems, f"on {', '.join(found)}; every GDS shape on {', '.join(covered_layers)} "
                f"lies under an obstruction or a pin; no {' or '.join(CHIP_LAYERS)} in the abstract or the GDS")

    # antenna properties of the pins
    pin_nets = {name: bterms[name].getNet() for name in signal_pins & signal_terms if bterms[name].getNet() is not None}
    ratios, problems = antenna_ratios(design, {net.getName() for net in pin_nets.values()}, own_ratios(args.macro_lef))
    unmatched = []
    differences = []
    compared = {key: 0 for key in PROPERTY_NAMES}
    worst = {key: 0.0 for key in PROPERTY_NAMES}
    worst_ratio = 0.0
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        antenna = pin["antenna"]
        unmatched += [f"{name}: {error}" for error in pin["antenna_errors"]]
        if pin["use"] in ("POWER", "GROUND"):
            given = [PROPERTY_NAMES[key] for key in PROPERTY_NAMES if antenna[key] not in (None, {})]
            given += ["ANTENNAMODEL"] if antenna["model"] else []
            if given:
                unmatched.append(f"{name} is a supply pin and carries {', '.join(given)}")
            continue
        if name not in pin_nets:
            continue
        net = pin_nets[name]
        try:
            figures = antenna_figures(net)
        except ValueError as error:
            unmatched.append(f"{name}: {error}")
            continue
        figures["ratio"] = ratios.get(net.getName(), {})
        if figures["gate"] > 0 and not figures["ratio"]:
            unmatched.append(f"{name}: net {net.getName()} reaches {figures['gate']:.4f} um2 of gate, "
                             f"and check_antennas gives no ratio for it")
        if antenna["model"] and figures["gate"] == 0:
            unmatched.append(f"{name}: ANTENNAMODEL OXIDE1 given, the net reaches no gate")
        if not antenna["model"] and figures["gate"] > 0:
            unmatched.append(f"{name}: no ANTENNAMODEL OXIDE1, the net reaches a gate")
        for key, property_name in PROPERTY_NAMES.items():
            if key in ("metal", "cut", "ratio"):
                pairs = [(f" on {layer}", antenna[key].get(layer), figures[key].get(layer))
                         for layer in sorted(set(antenna[key]) | set(figures[key]))]
            else:
                pairs = [("", antenna[key], figures[key] or None)]
            shown = "{:.2f}" if key == "ratio" else "{:.4f} um2"
            for where, lef_value, db_value in pairs:
                if lef_value is None and db_value is None:
                    continue
                if lef_value is None:
                    unmatched.append(f"{name}: no {property_name}{where}, the database has {shown.format(db_value)}")
                    continue
                if db_value is None:
                    unmatched.append(f"{name}: {property_name} {lef_value:g}{where}, the database has no such figure")
                    continue
                compared[key] += 1
                difference = abs(lef_value - db_value)
                if db_value > 0:
                    worst[key] = max(worst[key], difference / db_value)
                if key == "ratio":
                    worst_ratio = max(worst_ratio, difference)
                    allowed = RATIO_TOLERANCE
                else:
                    allowed = max(AREA_TOLERANCE * db_value, AREA_FLOOR)
                if difference > allowed:
                    differences.append(f"{name}: {property_name} {lef_value:g}{where}, "
                                       f"the database has {shown.format(db_value)}")
    counted = ", ".join(f"{PROPERTY_NAMES[key]} {compared[key]} ({100 * worst[key]:.2f}%)" for key in PROPERTY_NAMES)
    summary = (f"{len(pin_nets)} signal pins held to the database, figures compared and their worst difference: "
               f"{counted}, the largest ratio difference {worst_ratio:.2f}. Metal is the union of wires, via pads and "
               f"patches on each layer, cuts are summed, gate and diffusion areas come from the cells' antenna models, "
               f"and ratios from check_antennas -verbose (cumulative area ratio) run on each pin's net. Areas hold to "
               f"{100 * AREA_TOLERANCE:g}% or {AREA_FLOOR:g} um2, ratios to {RATIO_TOLERANCE:g}. "
               f"{' and '.join(sorted(supply_pins))} carry no antenna property")

    # properties without their counterpart are listed ahead of the figures that differ
    problems += unmatched + differences
    if problems:
        print(f"     antennas: {summary}")
    report.item("antennas", problems, summary)

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"check_lef {level}: {report.items} items, {report.failures} failed: {verdict}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
