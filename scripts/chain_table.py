#!/usr/bin/env python3
"""Writes the scan chain table of the integration notes.

Run with OpenROAD's Python:
    openroad -python -no_splash -exit scripts/chain_table.py --out doc/integration_chains.rst
"""

import argparse
import collections
import os
import re
import sys

import odb

CHAIN_COUNT = 20


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"{path} not found")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"could not read {path}")
    return db.getChip().getBlock()


# chain bit and clock of each chain, as the level's stitch script sets them
def stitch_clocks(path):
    text = open(path).read()
    match = re.search(r"^set chains \{([^}]*)\}", text, re.M)
    if not match:
        sys.exit(f"no 'set chains' line in {path}")
    words = match.group(1).split()
    return {int(words[i]): words[i + 1] for i in range(0, len(words), 2)}


def chain_lengths(path):
    lengths = collections.Counter()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"{path}:{number}: not 'chain position flop'")
        lengths[int(fields[0])] += 1
    return lengths


def edge_of(bterm, die):
    box = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()][0]
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    return "east"


# the partition pin behind a top port, through buffers and delay cells
def partition_pin(net, forward, depth=0):
    if depth > 20:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName() == "sdi_link":
            if iterm.isOutputSignal() != forward:
                return inst.getName(), iterm.getMTerm().getName()
            continue
        if iterm.isOutputSignal() == forward:
            continue
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        following = (outputs if forward else inputs)[0].getNet()
        if following is not None:
            found = partition_pin(following, forward, depth + 1)
            if found:
                return found
    return None


def main():
    parser = argparse.ArgumentParser(description="scan chain table of the integration notes")
    parser.add_argument("--db", default="build/flow/badajoz/final.odb")
    parser.add_argument("--top-chains", default="build/flow/badajoz/scan_chains.txt")
    parser.add_argument("--partition-chains", default="build/flow/sdi_link/scan_chains.txt")
    parser.add_argument("--top-stitch", default="flow/badajoz/stitch.tcl")
    parser.add_argument("--partition-stitch", default="flow/sdi_link/stitch.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_clocks = stitch_clocks(args.top_stitch)
    partition_clocks = stitch_clocks(args.partition_stitch)
    top_lengths = chain_lengths(args.top_chains)
    partition_lengths = chain_lengths(args.partition_chains)
    if set(top_lengths) != set(top_clocks):
        sys.exit(f"{args.top_chains} has chains {sorted(top_lengths)}, {args.top_stitch} {sorted(top_clocks)}")
    if set(partition_lengths) != set(partition_clocks):
        sys.exit(f"{args.partition_chains} has chains {sorted(partition_lengths)}, "
                 f"{args.partition_stitch} {sorted(partition_clocks)}")

    block = read_block(args.db)
    die = block.getDieArea()
    rows = []
    for chain in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            sys.exit(f"no port pair for chain {chain}")
        edges = {edge_of(scan_in, die), edge_of(scan_out, die)}
        if len(edges) != 1:
            sys.exit(f"chain {chain} has its ports on the {' and '.join(sorted(edges))} edges")
        entry = partition_pin(scan_in.getNet(), True)
        exit_pin = partition_pin(scan_out.getNet(), False)
        if chain in top_clocks:
            if entry or exit_pin:
                sys.exit(f"chain {chain} is one of the top's own but reaches a partition")
            rows.append((chain, edges.pop(), top_clocks[chain], top_lengths[chain], "top"))
            continue
        if not entry or not exit_pin:
            sys.exit(f"chain {chain} does not pass through a partition and is not one of the top's own")
        inst, pin = entry
        partition_chain = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
        if exit_pin != (inst, f"scan_out[{partition_chain}]"):
            sys.exit(f"chain {chain} enters {inst}/{pin} but leaves {exit_pin[0]}/{exit_pin[1]}")
        if partition_chain not in partition_clocks:
            sys.exit(f"{inst} has no chain {partition_chain}")
        clock = partition_clocks[partition_chain]
        if clock == "lclk":
            lclk = block.findInst(inst).findITerm("lclk").getNet()
            ports = [bterm.getName() for bterm in lclk.getBTerms()]
            if len(ports) != 1:
                sys.exit(f"{inst}/lclk is not wired to one top port")
            clock = ports[0]
        rows.append((chain, edges.pop(), clock, partition_lengths[partition_chain],
                     f"``{inst}`` chain {partition_chain}"))

    lines = [
        ".. generated by scripts/chain_table.py (make chain-table) from",
        f"   {args.db}, {args.top_chains},",
        f"   {args.partition_chains} and the stitch scripts;",
        "   edit the generator, not this file",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - chain",
        "     - ports",
        "     - edge",
        "     - clock",
        "     - flops",
        "     - through",
    ]
    for chain, edge, clock, length, through in rows:
        lines += [
            f"   * - {chain}",
            f"     - ``scan_in[{chain}]``, ``scan_out[{chain}]``",
            f"     - {edge}",
            f"     - ``{clock}``",
            f"     - {length:,}",
            f"     - {through}",
        ]
    total = sum(row[3] for row in rows)
    longest = max(row[3] for row in rows)
    lines += [
        "",
        f"The chains hold {total:,} scan flops, and the longest has {longest:,}.",
    ]
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"chain_table: {len(rows)} chains, {total} flops, written to {args.out}")


if __name__ == "__main__":
    main()
