#!/usr/bin/env python3
# usage: async_pin_extra_load.py NETLIST OUTPUT [REGISTER [PIN]]
# Writes a copy of the partition NETLIST in which one more register pin
# (RESET_B of u_decoder.active unless given) takes its net from core_rst_n,
# or from the port buffer behind it. scripts/async_pins.py must fail on it.

import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFERS = re.compile(r"sg13g2_buf_\d+$")


def main():
    netlist_path, output_path = sys.argv[1:3]
    register = sys.argv[3] if len(sys.argv) > 3 else "u_decoder.active"
    target_pin = sys.argv[4] if len(sys.argv) > 4 else "RESET_B"
    port = "core_rst_n"
    text = open(netlist_path).read()

    loads = {}
    outputs = {}
    target = None
    for statement in STATEMENT.finditer(text):
        cell, name = statement.group(1), statement.group(2).strip().lstrip("\\")
        for pin, net in PIN.findall(statement.group(3)):
            if pin in ("X", "Y", "Q", "Q_N"):
                outputs[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((cell, name, pin))
        if name.split("$", 1)[0] == register:
            target = statement
    if target is None:
        sys.exit(f"no register {register} in {netlist_path}")

    # the port net, or the output of the one input buffer behind it
    net = port
    found = loads.get(port, [])
    if len(found) == 1 and BUFFERS.match(found[0][0]) and found[0][2] == "A":
        net = outputs[(found[0][1], "X")]

    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    pins = target.group(3)
    changed, count = re.subn(rf"\.{target_pin}\(\s*[^()]*?\s*\)", lambda match: f".{target_pin}({net})", pins)
    if count != 1:
        sys.exit(f"{target.group(2).strip()} has {count} {target_pin} connections")
    text = text[:target.start(3)] + changed + text[target.end(3):]

    with open(output_path, "w") as handle:
        handle.write(text)
    where = f"port {port}" if net == port else f"{net.strip()}, the buffer behind {port}"
    print(f"{target.group(1)} {target.group(2).strip()} takes {target_pin} from {where}")


if __name__ == "__main__":
    main()
