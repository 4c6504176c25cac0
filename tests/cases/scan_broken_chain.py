#!/usr/bin/env python3
# usage: scan_broken_chain.py NETLIST CHAINS OUTPUT
# Writes a copy of NETLIST in which the flop in the middle of the first chain
# of CHAINS takes its scan input from its functional input, as if the link
# from the flop before it were lost. scripts/scan_shift.sh must fail on it.

import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    netlist_path, chains_path, output_path = sys.argv[1:4]

    chains = {}
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) == 3:
                chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2]
    chain = min(index for index, flops in chains.items() if len(flops) >= 3)
    position = len(chains[chain]) // 2
    victim = chains[chain][position].replace("\\", "")

    text = open(netlist_path).read()
    statement = re.compile(r"(\bsg13g2_sdf\w+\s+" + re.escape(verilog_name(victim)) + r"\s*\()(.*?)(\);)", re.S)
    found = statement.search(text)
    if not found:
        sys.exit(f"instance {victim} not found in {netlist_path}")
    pins = found.group(2)
    functional = re.search(r"\.D\(([^()]*)\)", pins)
    if not functional:
        sys.exit(f"instance {victim} has no D connection")
    broken, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({functional.group(1)})", pins)
    if count != 1:
        sys.exit(f"instance {victim} has {count} SCD connections")
    text = text[:found.start(2)] + broken + text[found.end(2):]

    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"chain {chain} broken ahead of position {position} ({victim})")


if __name__ == "__main__":
    main()
