"""Antenna properties of a level's signal pins, written into its LEF abstract.

Run with OpenROAD's Python:
    openroad -python -no_splash -exit flow/common/antenna_lef.py --odb FINAL.odb --lef IN.lef --out OUT.lef

Each signal pin gets the metal and cuts of its net inside the level, the
diffusion and gate area of the cells on the net, and the largest cumulative
area ratio that check_antennas gives a gate of the net on each layer, in the
form that the kit's SRAM abstracts use.
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb
import odb
from openroad import Design, Tech


def fail(message):
    print(f"antenna_lef: ERROR {message}")
    sys.exit(1)


def net_shapes(net):
    """boxes of the net's routed wire, by layer name, as KLayout boxes in dbu"""
    boxes = {}
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                boxes.setdefault(shape.getTechLayer().getName(), []).append(
                    kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            # a via shape is its definition's outline, placed
            via = shape.getTechVia() or shape.getVia()
            if via is None:
                fail(f"a via of net {net.getName()} has no definition")
            outline = via.getBBox()
            dx = shape.xMin() - outline.xMin()
            dy = shape.yMin() - outline.yMin()
            for part in via.getBoxes():
                boxes.setdefault(part.getTechLayer().getName(), []).append(
                    kdb.Box(part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy))

    # the router's patches (RECT in DEF), which the path iterator passes
    # over: the decoder gives their layers in order, and the encoding their
    # offsets from the point they follow
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            layers.append(decoder.getLayer().getName())
    entries = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    if len(entries) != len(layers):
        fail(f"net {net.getName()} has {len(entries)} patches in its wire and {len(layers)} decoded")
    for index, layer in zip(entries, layers):
        x, y = wire.getCoord(index)
        x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
        boxes.setdefault(layer, []).append(kdb.Box(x + x0, y + y0, x + x1, y + y1))
    return boxes


def macro_ratios(paths):
    """each macro input's own ANTENNAMAXAREACAR from its LEF, by macro and pin"""
    ratios = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*PIN\s+(\S+)", line)
                if found:
                    pin = found.group(1)
                    direction = None
                    continue
                found = re.match(r"\s*DIRECTION\s+(\S+)", line)
                if found:
                    direction = found.group(1)
                    continue
                found = re.match(r"\s*ANTENNAMAXAREACAR\s+(\S+)", line)
                if found and macro and pin and direction == "INPUT":
                    pins = ratios.setdefault(macro, {})
                    pins[pin] = max(pins.get(pin, 0.0), float(found.group(1)))
        if macro is None:
            fail(f"{path} holds no macro")
    return ratios


def cumulative_ratios(design, nets, folder, own):
    """largest cumulative area ratio of a gate on each routing layer, by net,
    with a macro input's own ratio behind its pin added"""
    report = os.path.join(folder, "antennas_verbose.rpt")
    design.evalTclString(f"check_antennas -verbose -report_file {report}")
    if not os.path.isfile(report):
        fail("check_antennas wrote no report")
    ratios = {}
    net = None
    layer = None
    with open(report) as lines:
        for line in lines:
            found = re.match(r"Net: (\S+)", line)
            if found:
                net = found.group(1).replace("\\", "")
                net = net if net in nets else None
                continue
            if net is None:
                continue
            found = re.match(r"\s+Pin:\s+(\S+) \((\S+)\)", line)
            if found:
                name = found.group(1).replace("\\", "").split("/")[-1]
                behind = own.get(found.group(2), {}).get(name, 0.0)
                layer = None
                continue
            found = re.match(r"\s+Layer: (\S+)", line)
            if found:
                layer = found.group(1)
                ratio = None
                continue
            found = re.match(r"\s+Cumulative area ratio:\s+(\S+)", line)
            if found and layer is not None:
                # the gate area's ratio comes first, the side area's second
                if ratio is None:
                    ratio = float(found.group(1)) + behind
                    layers = ratios.setdefault(net, {})
                    layers[layer] = max(layers.get(layer, 0.0), ratio)
    os.remove(report)
    return ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="a macro's LEF, whose inputs' own ratio is added to the gate's")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    routing = {layer.getName(): layer.getRoutingLevel()
               for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    area_unit = block.getDbUnitsPerMicron() ** 2

    # properties of each signal pin
    properties = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            fail(f"pin {bterm.getName()} has no net")
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diffusion = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            diffusion += sum(area for area, _ in mterm.getDiffArea())
        metal = {}
        cuts = {}
        for layer, boxes in net_shapes(net).items():
            region = kdb.Region()
            for box in boxes:
                region.insert(box)
            if layer in routing:
                metal[layer] = region.merged().area() / area_unit
            else:
                cuts[layer] = sum(box.area() for box in boxes) / area_unit
        properties[bterm.getName()] = {"net": net.getName(), "gate": gate, "diffusion": diffusion,
                                       "metal": metal, "cuts": cuts}

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as folder:
        ratios = cumulative_ratios(design, {entry["net"] for entry in properties.values()}, folder,
                                   macro_ratios(args.macro_lef))

    # the abstract with the properties after each signal pin's USE line
    with open(args.lef) as source:
        lines = source.read().split("\n")
    written = set()
    pin = None
    output = []
    for line in lines:
        output.append(line)
        found = re.match(r"\s*PIN (\S+)\s*$", line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"\s*ANTENNA", line):
            fail(f"{args.lef} already holds antenna properties")
        if pin is None or not re.match(r"\s*USE ", line) or pin not in properties:
            continue
        entry = properties[pin]
        for layer in sorted(entry["metal"], key=lambda name: routing[name]):
            output.append(f"    ANTENNAPARTIALMETALAREA {entry['metal'][layer]:.4f} LAYER {layer} ;")
        for layer in sorted(entry["cuts"]):
            output.append(f"    ANTENNAPARTIALCUTAREA {entry['cuts'][layer]:.4f} LAYER {layer} ;")
        if entry["diffusion"] > 0:
            output.append(f"    ANTENNADIFFAREA {entry['diffusion']:.4f} ;")
        if entry["gate"] > 0:
            output.append("    ANTENNAMODEL OXIDE1 ;")
            output.append(f"      ANTENNAGATEAREA {entry['gate']:.4f} ;")
            layers = ratios.get(entry["net"], {})
            for layer in sorted((name for name in layers if name in routing), key=lambda name: routing[name]):
                output.append(f"      ANTENNAMAXAREACAR {layers[layer]:.2f} LAYER {layer} ;")
        written.add(pin)
        pin = None

    missing = sorted(set(properties) - written)
    if missing:
        fail(f"{len(missing)} signal pins not found in {args.lef}: {' '.join(missing[:10])}")
    with open(args.out, "w") as target:
        target.write("\n".join(output))
    gates = sum(1 for entry in properties.values() if entry["gate"] > 0)
    print(f"antenna_lef: {len(written)} signal pins, {gates} reach gates, written to {args.out}")


main()
