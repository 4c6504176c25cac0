import os
import re
import sys

import odb


def find(kind, lookup, name):
    # a Verilog escaped name keeps its brackets escaped in the database, a bus
    # bit does not, and the timer prints both alike
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    found = {candidate: lookup(candidate) for candidate in {name, escaped}}
    found = {candidate: item for candidate, item in found.items() if item}
    if len(found) != 1:
        sys.exit(f"{kind} {name}: {len(found)} matches in {os.environ['DB']}")
    return next(iter(found.values()))


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

with open(os.environ["REQUESTS"]) as requests:
    for line in requests:
        key, kind, name = line.split()
        if kind == "net":
            net = find("net", block.findNet, name)
        else:
            instance_name, pin = name.rsplit("/", 1)
            instance = find("instance", block.findInst, instance_name)
            terminal = instance.findITerm(pin)
            if terminal is None or terminal.getNet() is None:
                sys.exit(f"pin {name}: no net in {os.environ['DB']}")
            net = terminal.getNet()
        wire = net.getWire()
        if wire is None:
            sys.exit(f"net {net.getName()}: no routed wire in {os.environ['DB']}")
        print(f"wire {key} {wire.getLength() / micron:.2f} {net.getName()}")

print("route length done")
