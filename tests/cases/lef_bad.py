#!/usr/bin/env python3
"""Bad abstracts for check-lef, made from the real ones: raster_valid moved
from the north edge to the south edge, a TopMetal2 obstruction, and an input
pin of each level without its gate area."""

import re
import sys

source, partition_source, folder = sys.argv[1:4]
with open(source) as lef:
    text = lef.read()

# raster_valid keeps its x and its layer and drops to y = 0
pin = re.search(r"(  PIN raster_valid\n.*?RECT +)(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
if not pin or not size or float(pin.group(5)) != float(size.group(2)):
    sys.exit(f"{source}: raster_valid is not on the north edge")
depth = float(pin.group(5)) - float(pin.group(3))
moved = f"{pin.group(1)}{pin.group(2)} 0 {pin.group(4)} {depth:g} ;"
with open(f"{folder}/pin_wrong_edge.lef", "w") as lef:
    lef.write(text[:pin.start()] + moved + text[pin.end():])

# the whole die blocked on TopMetal2
if text.count("\n  OBS\n") != 1:
    sys.exit(f"{source}: no single OBS section")
blocked = f"\n  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
with open(f"{folder}/obstruction_topmetal2.lef", "w") as lef:
    lef.write(text.replace("\n  OBS\n", blocked))


# one input pin without its ANTENNAGATEAREA line, the rest of its model kept
def drop_gate_area(path, text, name, out):
    pin = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if not pin:
        sys.exit(f"{path}: no pin {name}")
    body, count = re.subn(r"\n +ANTENNAGATEAREA [^\n]*", "", pin.group(0))
    if count != 1:
        sys.exit(f"{path}: {name} has {count} ANTENNAGATEAREA lines, not one")
    with open(out, "w") as lef:
        lef.write(text[:pin.start()] + body + text[pin.end():])


drop_gate_area(source, text, "raster_ready", f"{folder}/gate_area_dropped.lef")
with open(partition_source) as lef:
    drop_gate_area(partition_source, lef.read(), "buf_pop", f"{folder}/sdi_link_gate_area_dropped.lef")
