#!/usr/bin/env python3
# usage: partition_port_to_flop.py NETLIST OUTPUT [PORT]
# Writes a copy of the partition NETLIST in which the flop behind input PORT
# (link_data[0] unless given) takes its D straight from the port net, beside
# the port buffer. scripts/check_partition_ports.py must fail on it.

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

    # walk from the port through buffers and delay cells to a flop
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
        if pin == "D":
            flop = statement
        break
    if flop is None:
        sys.exit(f"no flop D pin found behind {port}")

    pins = flop.group(3)
    changed, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", lambda match: f".D({port})", pins)
    if count != 1:
        sys.exit(f"{flop.group(2).strip()} has {count} D connections")
    text = text[:flop.start(3)] + changed + text[flop.end(3):]

    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"{flop.group(1)} {flop.group(2).strip()} takes D from {port}")


if __name__ == "__main__":
    main()
