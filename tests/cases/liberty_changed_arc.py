#!/usr/bin/env python3
"""Bad Liberty view for check-liberty, made from the top's real slow view:
the setup values of link2_data[7] are 0.2 ns larger."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as lib:
    text = lib.read()

start = text.find('pin("link2_data[7]")')
end = text.find("pin(", start + 1)
block = text[start:end if end >= 0 else len(text)]
arc = re.search(r"timing_type : setup_rising;.*?\n      \}", block, re.S)
if start < 0 or not arc:
    sys.exit(f"{source}: no setup arc on link2_data[7]")
changed = re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + 0.2:.5f}")', arc.group(0))
if changed.count("values(") != 2:
    sys.exit(f"{source}: expected a rise and a fall setup value on link2_data[7]")
with open(target, "w") as lib:
    lib.write(text[:start + arc.start()] + changed + text[start + arc.end():])
