#!/usr/bin/env python3
# usage: scan_link_capture_shift.py NETLIST OUTPUT [PORT]
# Writes a copy of the partition NETLIST in which the capture register behind
# input PORT (link_data[0] unless given) has its scan enable tied low. It then
# loads link data in shift mode, and its output still feeds the next flop's
# scan input. scripts/scan_shift.sh with LINK_DATA_X=1 must fail on it with
# an X at scan_out.

import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASSING = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")


def main():
    netlist_path, output_path = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) > 3 else "link_data[0]"
    text = open(netlist_path).read()

    loads = {}
    outputs = {}
    for statement in STATEMENT.finditer(text):
        cell, name = statement.group(1), statement.group(2).strip()
        for pin, net in PIN.findall(statement.group(3)):
            if pin in ("X", "Y", "Q", "Q_N"):
                outputs[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((cell, name, pin, statement))

    # walk from the port through buffers and delay cells to the scan flop
    net = port
    flop = None
    for _ in range(20):
        found = loads.get(net, [])
        if len(found) != 1:
            sys.exit(f"net {net} behind {port} has {len(found)} loads")
        cell, name, pin, statement = found[0]
        if PASSING.match(cell) and pin == "A":
            net = outputs[(name, "X")]
            continue
        if pin == "D" and "SCE" in dict(PIN.findall(statement.group(3))):
            flop = statement
        break
    if flop is None:
        sys.exit(f"no scan flop found behind {port}")

    name = flop.group(2).strip()
    successors = [load for load in loads.get(outputs.get((name, "Q")), []) if load[2] == "SCD"]
    if not successors:
        sys.exit(f"{name} feeds no scan input, so it ends its chain")
    pins = flop.group(3)
    changed, count = re.subn(r"\.SCE\(\s*[^()]*?\s*\)", ".SCE(1'b0)", pins)
    if count != 1:
        sys.exit(f"{name} has {count} SCE connections")
    text = text[:flop.start(3)] + changed + text[flop.end(3):]

    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"{name} loads {port} in shift mode and feeds the scan input of {successors[0][1]}")


if __name__ == "__main__":
    main()
