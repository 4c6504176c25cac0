#!/usr/bin/env python3
# usage: reset_reach_far_clear.py NETLIST OUTPUT [PORT]
# Writes a copy of the partition NETLIST in which the register behind the
# output PORT (buf_high unless given) is also cleared by link_rst_n, through an
# added AND gate on its RESET_B. This is the read side taking the link reset
# asynchronously, so scripts/reset_reach.py must fail on the registers that
# the port reaches at the top.

import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFERS = re.compile(r"sg13g2_buf_\d+$")


def main():
    netlist_path, output_path = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) > 3 else "buf_high"
    text = open(netlist_path).read()

    drivers = {}
    statements = {}
    for statement in STATEMENT.finditer(text):
        cell, name = statement.group(1), statement.group(2).strip()
        statements[name] = statement
        pins = dict(PIN.findall(statement.group(3)))
        for pin in ("X", "Y", "Q", "Q_N"):
            if pin in pins:
                drivers[pins[pin].strip()] = (cell, name, pins)

    # back from the port through its buffers to the register
    net = port
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"net {net} behind port {port} has no driver")
        cell, name, pins = drivers[net]
        if not BUFFERS.match(cell):
            break
        net = pins["A"].strip()
    if "RESET_B" not in pins:
        sys.exit(f"{name} ({cell}) behind port {port} has no RESET_B")

    statement = statements[name]
    body = statement.group(3)
    clear = pins["RESET_B"].strip()
    added = "reset_reach_far_clear"
    changed, count = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", f".RESET_B({added})", body)
    if count != 1:
        sys.exit(f"{name} has {count} RESET_B connections")
    gate = (f"  wire {added};\n"
            f"  sg13g2_and2_1 {added}_and (\n"
            f"    .A(link_rst_n),\n"
            f"    .B({clear}{' ' if clear.startswith(chr(92)) else ''}),\n"
            f"    .X({added})\n"
            f"  );\n")
    text = text[:statement.start()] + "\n" + gate + text[statement.start():statement.start(3)] + changed + text[statement.end(3):]

    with open(output_path, "w") as handle:
        handle.write(text)
    register = name.lstrip("\\").split("$", 1)[0]
    print(f"{register} ({cell}) behind port {port} takes RESET_B from link_rst_n and {clear}")


if __name__ == "__main__":
    main()
