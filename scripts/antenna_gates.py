import json
import re
import time

import pya

# kit layer numbers, bottom up
CONDUCTORS = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29),
              ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67),
              ("TopVia1", 125), ("TopMetal1", 126)]
LABELS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
ACTIV = 1


def gates_of(layout, cell):
    l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, cell, []))
    layers = {name: l2n.make_polygon_layer(layout.layer(number, 0), name) for name, number in CONDUCTORS}
    activ = l2n.make_polygon_layer(layout.layer(ACTIV, 0), "Activ")
    gate = layers["GatPoly"] & activ
    l2n.register(gate, "gate")

    # gate, poly, contacts and the metal stack; the contacts on diffusion
    # stay apart from the gates because Activ itself is not connected
    l2n.connect(gate)
    l2n.connect(gate, layers["GatPoly"])
    names = [name for name, number in CONDUCTORS]
    for name in names:
        l2n.connect(layers[name])
    for lower, upper in zip(names, names[1:]):
        l2n.connect(layers[lower], layers[upper])

    # labels on the drawing, pin and text purposes
    for metal, number in LABELS.items():
        for datatype in (0, 2, 25):
            index = layout.find_layer(number, datatype)
            if index is not None:
                text = l2n.make_text_layer(index, f"{metal}.{datatype}")
                l2n.connect(layers[metal], text)
    l2n.extract_netlist()

    circuit = l2n.netlist().circuit_by_name(cell.name)
    if circuit is None:
        raise RuntimeError(f"no circuit extracted for {cell.name}")
    found = []
    for net in circuit.each_net():
        if not net.name:
            continue
        region = l2n.shapes_of_net(net, gate, True)
        for polygon in region.each():
            box = polygon.bbox()
            found.append([round(value * layout.dbu, 4) for value in (box.left, box.bottom, box.right, box.top)]
                         + [net.name])
    return found


start = time.time()
table = {}
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    wanted = cells.split() if "cells" in globals() and cells else [cell.name for cell in layout.each_cell()]
    for name in wanted:
        cell = layout.cell(name)
        if cell is None:
            continue
        table[name] = gates_of(layout, cell)
        print(f"{name}: {len(table[name])} gates on named nets ({time.time() - start:.0f} s)", flush=True)

with open(output, "w") as out:
    json.dump(table, out)
