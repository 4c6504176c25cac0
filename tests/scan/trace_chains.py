#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

PARTITION = "sdi_link"
PARTITION_CHAINS = 4
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


def read_chain_list(path):
    chains = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected CHAIN_INDEX POSITION INSTANCE")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            if position in chains[chain]:
                raise ValueError(f"{path}:{number}: chain {chain} position {position} given twice")
            chains[chain][position] = normalize(instance)
    lists = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
        lists[chain] = [positions[p] for p in range(len(positions))]
    return lists


def normalize(name):
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)
        self.inputs = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        self.inputs[bit] = (port, index)

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]


# walks back from a bit to an input of the module, and returns the scan flops
# met (scan_out side first), the inversion, and the input reached or an error
def trace(modules, module, start_bit, prefix, depth=0):
    flops = []
    invert = False
    bit = start_bit
    for _ in range(1000000):
        if not isinstance(bit, int):
            return flops, invert, None, f"reaches the constant {bit}"
        if bit in module.inputs:
            return flops, invert, module.inputs[bit], None
        if bit not in module.driver:
            return flops, invert, None, "reaches an undriven net"
        cell_name, port, index = module.driver[bit]
        cell = module.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if BUFFERS.match(kind) and "A" in connections:
            bit = connections["A"][0]
        elif cell_name.startswith("scan_out_gate_") and re.fullmatch(r"sg13g2_and2_\d+", kind):
            # the output gate that holds scan_out low outside shift
            bit = connections["A"][0]
        elif INVERTERS.match(kind) and "A" in connections:
            invert = not invert
            bit = connections["A"][0]
        elif "SCD" in connections and port == "Q":
            flops.append(prefix + cell_name)
            bit = connections["SCD"][0]
        elif kind == PARTITION and port == "scan_out" and kind in modules and depth == 0:
            inner = modules[kind]
            inner_flops, inner_invert, reached, error = trace(
                modules, inner, inner.port_bit("scan_out", index), prefix + cell_name + "/", depth + 1)
            flops.extend(inner_flops)
            invert ^= inner_invert
            if error:
                return flops, invert, None, error
            if reached[0] != "scan_in":
                return flops, invert, None, f"reaches {cell_name}/{reached[0]}[{reached[1]}]"
            bit = connections["scan_in"][reached[1]]
        else:
            return flops, invert, None, f"is driven by {kind} {prefix}{cell_name} pin {port}"
    return flops, invert, None, "does not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist-json", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    with open(options.netlist_json) as handle:
        design = json.load(handle)["modules"]
    modules = {name: Module(name, body) for name, body in design.items()
               if body.get("attributes", {}).get("blackbox") is None and "cells" in body}
    top = modules[options.level]
    count = len(top.ports["scan_out"]["bits"])

    listed = read_chain_list(options.chains)
    partition_listed = {}
    if options.partition_chains:
        partition_listed = read_chain_list(options.partition_chains)

    # expected orders, scan_in side first
    # a top chain through a partition holds the partition's chain of the same
    # index, and the top flops listed for it may stand on either side, unless
    # the top list already names the partition's flops
    expected = {}
    for chain in range(count):
        flops = list(listed.get(chain, []))
        orders = [flops]
        if options.level != PARTITION and chain < 4 * PARTITION_CHAINS:
            instance = f"u_link{chain // PARTITION_CHAINS}"
            if not any(name.startswith(instance + "/") for name in flops):
                inner = [f"{instance}/{name}" for name in partition_listed.get(chain % PARTITION_CHAINS, [])]
                orders = [inner + flops, flops + inner]
        expected[chain] = orders
    unknown = sorted(set(listed) - set(range(count)))
    if unknown:
        print(f"trace FAIL the chain list names chains {unknown}, the netlist has {count}")

    status = 0 if not unknown else 1
    with open(options.plusargs, "w") as plusargs:
        for chain in range(count):
            flops, invert, reached, error = trace(modules, top, top.port_bit("scan_out", chain), "")
            flops.reverse()
            if error is None and reached != ("scan_in", chain):
                error = f"reaches {reached[0]}[{reached[1]}]"
            length = len(expected[chain][0])
            plusargs.write(f"+length{chain}={length}\n")
            plusargs.write(f"+invert{chain}={int(invert and error is None)}\n")
            if error:
                status = 1
                print(f"trace chain {chain} FAIL listed {length} flops, "
                      f"the netlist path from scan_out {error} after {len(flops)} flops")
                continue
            traced = [normalize(name) for name in flops]
            if traced not in expected[chain]:
                status = 1
                order = expected[chain][0]
                first = next((i for i, pair in enumerate(zip(traced, order)) if pair[0] != pair[1]),
                             min(len(traced), len(order)))
                print(f"trace chain {chain} FAIL listed {length} flops, traced {len(traced)}, "
                      f"first difference at position {first}")
                continue
            polarity = ", inverting" if invert else ""
            print(f"trace chain {chain} length {len(traced)}{polarity} OK")
    return status


if __name__ == "__main__":
    sys.exit(main())
