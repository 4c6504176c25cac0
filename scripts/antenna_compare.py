"""Strict antenna deck against the router's antenna count, gate pin by gate pin.

Run with openroad -python. The deck's markers at or above a lowered ratio
are mapped to the gate pins they belong to and set beside the cumulative
area ratio that check_antennas gives the same pin on the same metal layer.
The result is a measurement and passes or fails nothing, but any step that
cannot run ends the script with an error.
"""

import argparse
import collections
import csv
import json
import math
import os
import re
import statistics
import subprocess
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import antenna_strict  # noqa: E402

METALS = antenna_strict.METALS
GRID = 20000


class CompareError(Exception):
    pass


# deck

def deck_paths(args, out):
    folder = args.deck_folder or os.path.join(out, "deck")
    return (os.path.join(folder, "antenna_strict.drc"), os.path.join(folder, f"{args.top}.lyrdb"),
            os.path.join(folder, "klayout.log"))


def kit_decks():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CompareError("PDK_ROOT is not set")
    return os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


# an earlier run is taken only if it read this GDS with the deck that this
# ratio gives now
def check_deck_folder(args, out):
    deck, report, log = deck_paths(args, out)
    for path in (deck, report, log):
        if not os.path.isfile(path):
            raise CompareError(f"{path} does not exist")
    expected = os.path.join(out, "expected_deck.drc")
    antenna_strict.write_deck(kit_decks(), expected, args.above)
    if open(expected).read() != open(deck).read():
        raise CompareError(f"{deck} is not the deck for a ratio of {args.above:g}")
    with open(log) as text:
        first = text.readline().rstrip()
    if not any(first.endswith(f" on {path}") for path in (os.path.realpath(args.gds), os.path.abspath(args.gds))):
        raise CompareError(f"{log} is not a run on {args.gds}")


def deck_markers(args, out):
    deck, report, log = deck_paths(args, out)
    if not args.deck_folder:
        os.makedirs(os.path.dirname(deck), exist_ok=True)
        antenna_strict.write_deck(kit_decks(), deck, args.above)
        antenna_strict.run_klayout(deck, os.path.abspath(args.gds), args.top, report, log, args.threads)
    return antenna_strict.parse_report(report, args.top)


# gates of each cell layout on a named net, in the cell's own microns

def gate_tables(gds, masters, out):
    path = os.path.join(out, "gates.json")
    command = ["klayout", "-b", "-r", os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_gates.py"),
               "-rd", f"gds={gds}", "-rd", f"cells={' '.join(sorted(masters))}", "-rd", f"output={path}"]
    with open(os.path.join(out, "gates.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CompareError(f"the gate table was not written, see {out}/gates.log")
    with open(path) as table:
        gates = json.load(table)
    missing = sorted(set(masters) - set(gates))
    if missing:
        raise CompareError(f"{gds} holds no layout of {', '.join(missing)}")
    return gates


# router

def router_report(database, path, threads):
    script = path + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\ncheck_antennas -verbose -report_file {path}\n")
    if os.path.exists(path):
        os.remove(path)
    with open(path + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT)
    text = open(path + ".log").read()
    if result.returncode != 0 or not re.search(r"ANT-0001\] Found \d+ pin violations", text):
        raise CompareError(f"check_antennas did not finish on {database}, see {path}.log")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CompareError(f"check_antennas wrote no report {path}")


def parse_router(path, limit):
    pins = {}
    net = None
    pin = None
    layer = None
    patterns = [
        ("net", re.compile(r"Net: (\S+)")),
        ("pin", re.compile(r" +Pin: +(\S+) \((\S+)\)")),
        ("layer", re.compile(r" +Layer: (\S+)")),
        ("partial", re.compile(r" +Partial area ratio: +[-0-9.e+]+")),
        ("cumulative", re.compile(r" +Cumulative area ratio: +([-0-9.e+]+)")),
        ("required", re.compile(r" +Required ratio: +([-0-9.e+]+) \(([A-Za-z ]+)\)( \(VIOLATED\))? *")),
    ]
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for kind, pattern in patterns:
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                raise CompareError(f"{path} line {number}: cannot parse '{line}'")
            if kind == "net":
                net = match.group(1)
            elif kind == "pin":
                pin = {"net": net, "master": match.group(2), "layers": {}}
                pins[match.group(1)] = pin
                layer = None
            elif kind == "layer":
                if pin is None:
                    raise CompareError(f"{path} line {number}: layer outside a pin")
                layer = {"ratio": None, "required": None}
                pin["layers"][match.group(1)] = layer
            elif kind == "cumulative" and layer["ratio"] is None:
                # the gate area's ratio comes first, the side area's second
                layer["ratio"] = float(match.group(1))
            elif kind == "required" and match.group(2) == "Cumulative area":
                layer["required"] = float(match.group(1))

    # metal layers only; a limit above the kit's marks a layer that a
    # diffusion protects
    for name, pin in pins.items():
        for layer_name, layer in list(pin["layers"].items()):
            if layer_name not in METALS:
                del pin["layers"][layer_name]
                continue
            if layer["ratio"] is None or layer["required"] is None:
                raise CompareError(f"{path}: {name} on {layer_name} has no cumulative area ratio or limit")
            if layer["required"] < limit:
                raise CompareError(f"{path}: {name} on {layer_name} has a limit of {layer['required']:g}, "
                                   f"below the kit's {limit:g}")
            layer["protected"] = layer["required"] > limit
    if not pins:
        raise CompareError(f"{path} names no pin")
    return pins


# instances by location

class Placement:
    def __init__(self, block):
        self.block = block
        self.unit = block.getDbUnitsPerMicron()
        self.grid = collections.defaultdict(list)
        for inst in block.getInsts():
            box = inst.getBBox()
            for column in range(box.xMin() // GRID, box.xMax() // GRID + 1):
                for row in range(box.yMin() // GRID, box.yMax() // GRID + 1):
                    self.grid[column, row].append(inst)

    def at(self, x, y):
        px, py = round(x * self.unit), round(y * self.unit)
        found = []
        for inst in self.grid.get((px // GRID, py // GRID), []):
            box = inst.getBBox()
            if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
                found.append(inst)
        return found

    def local(self, inst, x, y):
        transform = inst.getTransform()
        transform.invert()
        point = odb.Point(round(x * self.unit), round(y * self.unit))
        transform.apply(point)
        return point.x() / self.unit, point.y() / self.unit


def gate_net(gates, x, y):
    margin = 1e-6
    return {gate[4] for gate in gates
            if gate[0] - margin <= x <= gate[2] + margin and gate[1] - margin <= y <= gate[3] + margin}


def macro_pin_name(master, label):
    # the SRAM layouts spell a bus bit A_DIN<3>, their LEF A_DIN[3]
    name = re.sub(r"<(\d+)>$", r"[\1]", label)
    return name if master.findMTerm(name) else None


# a marker's pin as (kind, instance, pin, net, master, pin inside a
# partition) or else the reason why not
def map_marker(x, y, placement, gates, partitions, level):
    found = placement.at(x, y)
    hits = []
    for inst in found:
        master = inst.getMaster()
        name = master.getName()
        lx, ly = placement.local(inst, x, y)
        if name in partitions:
            inner = map_marker(lx, ly, partitions[name], gates, {}, name)
            if isinstance(inner, str):
                hits.append(f"in {inst.getName()}: {inner}")
                continue
            _, inner_inst, inner_pin, inner_net, inner_master, _ = inner
            net = partitions[name].block.findNet(inner_net)
            ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
            if len(ports) != 1:
                hits.append(f"in {inst.getName()}: {inner_inst}/{inner_pin} on partition net {inner_net}, "
                            f"which reaches {len(ports)} ports")
                continue
            iterm = inst.findITerm(ports[0])
            top_net = iterm.getNet().getName() if iterm and iterm.getNet() else "-"
            hits.append(("partition port", inst.getName(), ports[0], top_net, name, f"{inner_inst}/{inner_pin}"))
            continue
        if name not in gates:
            continue
        labels = gate_net(gates[name], lx, ly)
        if not labels:
            continue
        if len(labels) > 1:
            hits.append(f"gate of {inst.getName()} ({name}) on {len(labels)} named nets")
            continue
        label = labels.pop()
        if master.getType() == "BLOCK":
            pin = macro_pin_name(master, label)
            if pin is None:
                hits.append(f"gate of {inst.getName()} ({name}) on its own net {label}")
                continue
            kind = "macro"
        else:
            pin = label
            kind = level
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getMTerm().getIoType() != "INPUT":
            hits.append(f"gate of {inst.getName()} ({name}) on {pin}, not an input")
            continue
        net = iterm.getNet().getName() if iterm.getNet() else "-"
        hits.append((kind, inst.getName(), pin, net, name, None))
    pins = [hit for hit in hits if not isinstance(hit, str)]
    if len(pins) == 1:
        return pins[0]
    if len(pins) > 1:
        return f"{len(pins)} gates at the point"
    if hits:
        return hits[0]
    return "no instance with a gate at the point" if found else "no instance at the point"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--top", default="badajoz")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=ODB",
                        help="a hardened partition's own routed database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--above", type=float, default=50)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--deck-folder", help="the folder of an earlier antenna_strict.py run to read again")
    args = parser.parse_args()

    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        for path in [args.gds, args.odb] + [entry.partition("=")[2] for entry in args.partition]:
            if not os.path.isfile(path):
                raise CompareError(f"{path} does not exist")
        if args.deck_folder:
            check_deck_folder(args, out)

        # databases
        paths = {args.top: os.path.abspath(args.odb)}
        for entry in args.partition:
            level, _, path = entry.partition("=")
            paths[level] = os.path.abspath(path)
        databases = {}
        placements = {}
        for level, path in paths.items():
            database = odb.dbDatabase.create()
            odb.read_db(database, path)
            if database.getChip() is None or database.getChip().getBlock().getName() != level:
                raise CompareError(f"{path} holds no block {level}")
            databases[level] = database
            placements[level] = Placement(database.getChip().getBlock())
        partitions = {level: placements[level] for level in placements if level != args.top}
        for level in partitions:
            if not any(inst.getMaster().getName() == level for inst in placements[args.top].block.getInsts()):
                raise CompareError(f"{args.top} places no {level}")

        # router counts of every level
        routers = {}
        for level, database in databases.items():
            report = os.path.join(out, f"{level}.antenna.rpt")
            router_report(paths[level], report, args.threads)
            routers[level] = report
        print(f"router reports written ({time.time() - start:.0f} s)", flush=True)

        # gate tables of every master with a layout of its own
        masters = set()
        for level, placement in placements.items():
            for inst in placement.block.getInsts():
                master = inst.getMaster()
                if master.getName() not in partitions and any(
                        mterm.getIoType() == "INPUT" for mterm in master.getMTerms()):
                    masters.add(master.getName())
        gates = gate_tables(os.path.abspath(args.gds), masters, out)
        print(f"gate tables of {len(gates)} masters ({time.time() - start:.0f} s)", flush=True)

        rules, markers = deck_markers(args, out)
        print(f"{len(markers)} deck markers ({time.time() - start:.0f} s)", flush=True)
        limit = rules.get("Ant.b_Metal1")
        if not limit:
            raise CompareError("the deck's report gives no Ant.b limit")
        router_pins = {level: parse_router(path, limit) for level, path in routers.items()}
    except (CompareError, antenna_strict.CheckError, OSError) as error:
        print(f"ERROR {error}")
        print(f"antenna-compare: the comparison did not run to the end ({time.time() - start:.0f} s)")
        return 1

    # markers to pins
    groups = collections.defaultdict(list)
    unmapped = collections.Counter()
    unmapped_examples = {}
    other_rules = collections.Counter()
    for marker in markers:
        if not marker.rule.startswith("Ant.b_"):
            other_rules[marker.rule] += 1
            continue
        layer = marker.rule[len("Ant.b_"):]
        if marker.cell == args.top:
            mapped = map_marker(marker.x, marker.y, placements[args.top], gates, partitions, args.top)
        elif marker.cell in partitions:
            mapped = map_marker(*marker.local, placements[marker.cell], gates, {}, marker.cell)
        else:
            mapped = f"in cell {marker.cell}"
        if isinstance(mapped, str):
            reason = re.sub(r"u_\S+|net\S*|_\d+_", "*", mapped)
            unmapped[reason] += 1
            worst = unmapped_examples.get(reason)
            if worst is None or marker.ratio > worst[0]:
                unmapped_examples[reason] = (marker.ratio,
                                             f"{marker.rule} {marker.ratio:.1f} at {marker.place}: {mapped}")
            continue
        kind, inst, pin, net, master, inner = mapped
        level = marker.cell if marker.cell in partitions else args.top
        groups[kind, level, f"{inst}/{pin}", net, master, layer, inner].append(
            (marker.ratio, marker.values.get("m1_ratio", 0.0)))

    # deck against router
    compared = []
    macros = []
    protected = []
    above_top = []
    missing = []
    behind = []
    # nets that reach a macro's input, where the router takes the macro's
    # gate area as joined at its pin
    macro_masters = {master.getName() for database in databases.values() for library in database.getLibs()
                     for master in library.getMasters() if master.getType() == "BLOCK"}
    macro_nets = {(level, router["net"]) for level, pins in router_pins.items() for router in pins.values()
                  if router["master"] in macro_masters}

    for (kind, level, pin, net, master, layer, inner), entries in groups.items():
        ratios = [ratio for ratio, _ in entries]
        deck, metal1 = max(entries)
        spread = deck / min(ratios) - 1 if min(ratios) > 0 else math.inf
        row = {"kind": kind, "level": level, "pin": pin, "net": net, "master": master, "layer": layer,
               "deck": deck, "gates": len(ratios), "spread": spread, "macro net": (level, net) in macro_nets}
        if kind == "partition port":
            # the partition's own count of the same gate holds only its own metal
            row["inner"] = inner
            figure = router_pins[master].get(inner, {"layers": {}})["layers"].get(layer)
            row["router"] = figure["ratio"] if figure else None
            row["protected"] = figure["protected"] if figure else None
            behind.append(row)
            continue
        router = router_pins[level].get(pin)
        if router is None:
            missing.append(dict(row, why="pin not in the router's report"))
            continue
        figure = router["layers"].get(layer)
        if figure is None:
            listed = [METALS.index(name) for name in router["layers"]]
            if listed and METALS.index(layer) > max(listed):
                above_top.append(row)
            else:
                missing.append(dict(row, why=f"router lists {', '.join(router['layers']) or 'no metal'}"))
            continue
        row["router"] = figure["ratio"]
        row["required"] = figure["required"]
        if figure["protected"]:
            protected.append(row)
            continue
        row["difference"] = deck / figure["ratio"] - 1 if figure["ratio"] > 0 else math.inf
        # the cells' own Metal1, which the router leaves out where it lists no Metal1 wire
        if "Metal1" not in router["layers"]:
            row["without metal1"] = (deck - metal1) / figure["ratio"] - 1 if figure["ratio"] > 0 else math.inf
        if kind == "macro":
            # the macro's own ratio behind the pin, as the antenna stage adds it
            mterm = databases[level].findMaster(master).findMTerm(pin.rsplit("/", 1)[1])
            model = mterm.getDefaultAntennaModel() if mterm else None
            row["own"] = sum(value for value, _ in model.getMaxAreaCAR()) if model else 0.0
            row["with_own"] = deck / (figure["ratio"] + row["own"]) - 1
            macros.append(row)
        else:
            compared.append(row)

    marked = {(row["level"], row["pin"], row["layer"]) for rows in (compared, macros, protected, above_top, missing)
              for row in rows}
    marked |= {(row["master"], row["inner"], row["layer"]) for row in behind}
    router_only = []
    for level, pins in router_pins.items():
        for pin, router in pins.items():
            for layer, figure in router["layers"].items():
                if figure["ratio"] >= args.above and not figure["protected"] and (level, pin, layer) not in marked:
                    router_only.append({"level": level, "pin": pin, "net": router["net"], "master": router["master"],
                                        "layer": layer, "router": figure["ratio"]})

    classes = {"compared": compared, "macro pin": macros, "partition port": behind, "no router figure": missing,
               "protected": protected, "above top layer": above_top, "router only": router_only}
    lines = write_results(args, out, len(markers), classes, unmapped, unmapped_examples, other_rules, limit)
    print("\n".join(lines))
    print(f"antenna-compare: {len(compared)} pin layers compared ({time.time() - start:.0f} s)")
    if not compared:
        print("ERROR no pin layer was found in both counts")
        return 1
    return 0


def table(rows, columns):
    widths = [max(len(name), *(len(row[index]) for row in rows)) if rows else len(name)
              for index, name in enumerate(columns)]
    lines = ["  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def number(value, form):
    return "-" if value is None else format(value, form)


def write_results(args, out, marker_count, classes, unmapped, unmapped_examples, other_rules, limit):
    compared = classes["compared"]
    lines = [f"deck {args.gds}, markers from an Ant.b ratio of {args.above:g}",
             f"router {args.odb}" + "".join(f", {entry}" for entry in args.partition),
             f"{marker_count} deck markers, {sum(unmapped.values())} not mapped to exactly one input pin"]
    for reason, count in unmapped.most_common():
        lines.append(f"  {count:6d}  the highest {unmapped_examples[reason][1]}")
    for rule, count in sorted(other_rules.items()):
        lines.append(f"  {count:6d}  markers of {rule}, not compared")

    # distribution by level
    lines.append("")
    lines.append("deck / router - 1 on every gate pin and metal layer that both count above the ratio and no "
                 "diffusion protects")
    summary = []
    populations = []
    for level in sorted({row["level"] for row in compared}):
        populations += [(level, lambda row, level=level: row["level"] == level),
                        (f"{level}, nets without an SRAM pin",
                         lambda row, level=level: row["level"] == level and not row["macro net"]),
                        (f"{level}, nets with an SRAM pin",
                         lambda row, level=level: row["level"] == level and row["macro net"])]
    near = 0.75 * limit
    populations += [("all", lambda row: True),
                     (f"all, nets without an SRAM pin, router at {near:g} or more",
                      lambda row: not row["macro net"] and row["router"] >= near)]
    for name, member in populations:
        values = [row["difference"] for row in compared if member(row)]
        if values:
            summary.append([name, str(len(values)), f"{statistics.mean(values):+.4f}",
                            f"{statistics.median(values):+.4f}", f"{percentile(values, 0.9):+.4f}",
                            f"{percentile(values, 0.99):+.4f}", f"{max(values):+.4f}", f"{min(values):+.4f}"])
    values = [row["without metal1"] for row in compared if not row["macro net"] and "without metal1" in row]
    if values:
        summary.append(["nets without an SRAM pin, deck less its Metal1", str(len(values)),
                        f"{statistics.mean(values):+.4f}", f"{statistics.median(values):+.4f}",
                        f"{percentile(values, 0.9):+.4f}", f"{percentile(values, 0.99):+.4f}",
                        f"{max(values):+.4f}", f"{min(values):+.4f}"])
    lines += table(summary, ["population", "count", "mean", "median", "p90", "p99", "max", "min"])
    values = [row["deck"] - row["router"] for row in compared if not row["macro net"]]
    if values:
        lines.append(f"deck - router on nets without an SRAM pin: median {statistics.median(values):+.2f}, "
                     f"p99 {percentile(values, 0.99):+.2f}, max {max(values):+.2f}, min {min(values):+.2f}")
    by_layer = []
    for layer in METALS:
        values = [row["difference"] for row in compared if row["layer"] == layer]
        if values:
            by_layer.append([layer, str(len(values)), f"{statistics.median(values):+.4f}",
                             f"{percentile(values, 0.99):+.4f}", f"{max(values):+.4f}"])
    lines += [""] + table(by_layer, ["layer", "count", "median", "p99", "max"])
    spread = [row for row in compared if row["spread"] > 1e-6]
    lines.append(f"pin layers whose gates carry different deck ratios: {len(spread)}")

    columns = ["level", "pin", "net", "layer", "deck", "router", "difference", "SRAM pin on net"]

    def rows_of(rows):
        return [[row["level"], row["pin"], row["net"], row["layer"], f"{row['deck']:.2f}", f"{row['router']:.2f}",
                 f"{row['difference']:+.4f}", "yes" if row["macro net"] else ""] for row in rows]

    lines += ["", "largest deck / router - 1"]
    lines += table(rows_of(sorted(compared, key=lambda row: -row["difference"])[:20]), columns)
    lines += ["", "smallest deck / router - 1"]
    lines += table(rows_of(sorted(compared, key=lambda row: row["difference"])[:10]), columns)

    # macro pins, whose own metal only the deck counts
    macros = sorted(classes["macro pin"], key=lambda row: -row["deck"])
    lines += ["", f"SRAM pin layers, where only the deck counts the macro's own metal ({len(macros)}); "
              "own is the pin's ANTENNAMAXAREACAR"]
    values = [row["with_own"] for row in macros]
    if values:
        lines.append(f"deck / (router + own) - 1: median {statistics.median(values):+.4f}, "
                     f"max {max(values):+.4f}, min {min(values):+.4f}")
    lines += table([[row["pin"], row["net"], row["layer"], f"{row['deck']:.2f}", f"{row['router']:.2f}",
                     f"{row['own']:.2f}", f"{row['with_own']:+.4f}"] for row in macros[:20]],
                   ["pin", "net", "layer", "deck", "router", "own", "deck / (router + own) - 1"])
    if len(macros) > 20:
        lines.append(f"{len(macros) - 20} more in {out}/compare.csv")

    behind = sorted(classes["partition port"], key=lambda row: -row["deck"])
    lines += ["", f"partition ports, with gates behind the abstract that the top's router does not count "
              f"({len(behind)} port, gate and layer); partition is the partition's own count of its metal"]
    lines += table([[row["pin"], row["net"], row["inner"], row["layer"], f"{row['deck']:.2f}",
                     number(row["router"], ".2f") + (" protected" if row["protected"] else "")]
                    for row in behind[:20]], ["port", "net", "gate pin", "layer", "deck", "partition"])
    if len(behind) > 20:
        lines.append(f"{len(behind) - 20} more in {out}/compare.csv")

    missing = sorted(classes["no router figure"], key=lambda row: -row["deck"])
    lines += ["", f"deck markers with no router figure on their layer ({len(missing)} pin layers)"]
    lines += table([[row["level"], row["pin"], row["net"], row["layer"], f"{row['deck']:.2f}", row["why"]]
                    for row in missing[:20]], ["level", "pin", "net", "layer", "deck", "reason"])
    if len(missing) > 20:
        lines.append(f"{len(missing) - 20} more in {out}/compare.csv")
    lines.append(f"deck markers on layers that a diffusion protects in the router's count: "
                 f"{len(classes['protected'])} pin layers")
    lines.append(f"deck markers above the highest layer that the router lists for the pin: "
                 f"{len(classes['above top layer'])} pin layers")

    router_only = sorted(classes["router only"], key=lambda row: -row["router"])
    lines += ["", f"router pin layers at or above {args.above:g}, unprotected, without a deck marker "
              f"({len(router_only)})"]
    lines += table([[row["level"], row["pin"], row["net"], row["layer"], f"{row['router']:.2f}"]
                    for row in router_only[:20]], ["level", "pin", "net", "layer", "router"])
    if len(router_only) > 20:
        lines.append(f"{len(router_only) - 20} more in {out}/compare.csv")

    # every row for later reading
    with open(os.path.join(out, "compare.csv"), "w", newline="") as sheet:
        writer = csv.writer(sheet)
        writer.writerow(["class", "level", "pin", "net", "master", "layer", "deck", "router", "difference",
                         "deck less its Metal1", "SRAM pin on net", "gates", "partition pin"])
        for name, rows in classes.items():
            for row in rows:
                writer.writerow([name, row["level"], row["pin"], row["net"], row["master"], row["layer"],
                                 number(row.get("deck"), ".3f"), number(row.get("router"), ".3f"),
                                 number(row.get("difference"), ".5f"), number(row.get("without metal1"), ".5f"),
                                 "yes" if row.get("macro net") else "", row.get("gates", ""), row.get("inner", "")])
    with open(os.path.join(out, "compare.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    return lines


# openroad -python reports a traceback for every SystemExit, so the status
# is handed to the process directly
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
