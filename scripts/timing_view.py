#!/usr/bin/env python3
"""Clock insertion and skew, link capture slack, flat timing and the release
loop's worst paths of the final layout, with the partition's netlist and
parasitics in every copy, and the clock-path slew of both levels."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LIMITS = {
    "lclk_insertion": 4.6,
    "lclk_skew": 0.5,
    "capture_skew": 0.3,
    "cclk_insertion": 5.1,
    "cclk_skew": 0.7,
}
CAPTURE_FLOPS = 40
MACROS = 20
LEVEL_MACROS = {"badajoz": MACROS, "sdi_link": 2}
WORST_PINS = 5
LISTED_OVER = 20
ESTIMATED = False


class Unmeasured(Exception):
    pass


def session(script, env, log, tool="sta"):
    with open(log, "w") as output:
        result = subprocess.run([*tool.split(), "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or not any(line.endswith(" done") for line in lines):
        tail = "\n".join(lines[-15:])
        raise Unmeasured(f"{script} stopped (exit {result.returncode}), see {log}\n{tail}")
    return lines


def openroad(script, env, log):
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unmeasured(f"{script} stopped (exit {result.returncode}), see {log}")


def require(path, what):
    if not path or not os.path.isfile(path):
        raise Unmeasured(f"no {what}: {path}")
    return path


class Inputs:
    """Netlists and parasitics of both levels, one set for each corner."""

    views = "build/measure/views"

    def __init__(self, args, out):
        self.args = args
        self.out = out
        self.notes = []
        self.spefs = {}
        self.netlists = {}
        levels = {"badajoz": (args.top_db, args.top_netlist, args.top_spef),
                  "sdi_link": (args.partition_db, args.partition_netlist, args.partition_spef)}
        if args.estimate == []:
            args.estimate = list(levels)
        for level, (database, netlist, spef) in levels.items():
            if level in (args.estimate or []):
                require(database, f"{level} database")
                self.netlists[level] = os.path.join(self.views, f"{level}_estimated.v")
                self.spefs[level] = {None: os.path.join(self.views, f"{level}_estimated.spef")}
                self.write_view(database, "estimate", self.spefs[level][None], self.netlists[level])
                self.notes.append(f"{level}: ESTIMATED parasitics and netlist from {database}")
            else:
                self.netlists[level] = require(netlist, f"{level} netlist")
                self.spefs[level] = {"source": spef, "database": database}

    @staticmethod
    def stale(target, source):
        return not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(source)

    def write_view(self, database, kind, spef, netlist=""):
        """Parasitics, and a netlist for an estimate, written under temporary
        names first, so that a run beside this one never reads half a file."""
        if not self.stale(spef, database) and (not netlist or not self.stale(netlist, database)):
            return
        os.makedirs(self.views, exist_ok=True)
        temporary = f".{os.getpid()}"
        log = spef.replace(".spef", ".log")
        openroad("scripts/parasitics.tcl", {"DB": database, "KIND": kind, "SPEF": spef + temporary,
                                            "NETLIST": netlist + temporary if netlist else ""}, log)
        if netlist:
            os.replace(netlist + temporary, netlist)
        os.replace(spef + temporary, spef)

    def spef(self, level, corner):
        known = self.spefs[level]
        if None in known:
            return known[None]
        if corner in known:
            return known[corner]
        # given on the command line, else sign-off's extraction if it is not
        # older than the netlist, else our own
        database = known["database"]
        found = [path for path in sorted(glob.glob(f"build/signoff/{level}/parasitics/*{corner}*.spef"))
                 if not self.stale(path, self.netlists[level])]
        if known["source"]:
            path = require(known["source"].format(corner=CORNER_NAMES[corner]), f"{level} parasitics")
            self.notes.append(f"{level} {corner}: parasitics {path}")
        elif found:
            path = found[0]
            self.notes.append(f"{level} {corner}: sign-off's extracted parasitics {path}")
        else:
            require(database, f"{level} database to extract")
            path = os.path.join(self.views, f"{level}_extracted.spef")
            self.write_view(database, "extract", path)
            self.notes.append(f"{level} {corner}: own extraction of {database} (nominal RC, one rule corner)")
        known[corner] = path
        return path

    def environment(self, corner, mode="func"):
        return {"CORNER": corner, "MODE": mode, "REPORT_DIR": self.out,
                "TOP_NETLIST": self.netlists["badajoz"], "PARTITION_NETLIST": self.netlists["sdi_link"],
                "TOP_SPEF": self.spef("badajoz", corner), "PARTITION_SPEF": self.spef("sdi_link", corner),
                "DOCTOR": self.args.doctor or ""}

    def label(self):
        if self.args.estimate:
            return f"ESTIMATED parasitics of {' and '.join(self.args.estimate)}"
        return "extracted parasitics"


def verdict(passed):
    return ("PASS" if passed else "FAIL") + ("(estimated)" if ESTIMATED else "")


def worst_skew(nodes, sinks):
    """Latest late arrival less the earliest early arrival over every pair of
    sinks, less the late-minus-early difference at the pair's last common
    driver pin. Each node passes its latest and earliest sink up to its own
    driver, so the tree is read once from the leaves."""
    depth = {}
    for name in nodes:
        chain = []
        while name != "-" and name not in depth:
            chain.append(name)
            name = nodes[name][2]
        base = depth.get(name, -1)
        for number, node in enumerate(reversed(chain)):
            depth[node] = base + number + 1

    below = defaultdict(list)
    for late, early, parent, pin in sinks:
        below[parent].append(((late, pin), (early, pin)))
    worst = None
    for node in sorted(depth, key=depth.get, reverse=True):
        entries = below.pop(node, [])
        if not entries:
            continue
        late_node, early_node, parent = nodes[node]
        credit = late_node - early_node
        latest, earliest = entries[0]
        for late, early in entries[1:]:
            for skew, late_pin, early_pin in ((latest[0] - early[0], latest[1], early[1]),
                                              (late[0] - earliest[0], late[1], earliest[1])):
                if worst is None or skew - credit > worst["skew"]:
                    worst = {"skew": skew - credit, "late": late_pin, "early": early_pin, "common": node,
                             "credit": credit}
            latest = max(latest, late)
            earliest = min(earliest, early)
        if parent != "-":
            below[parent].append((latest, earliest))
    return worst


def clock_report(inputs, out):
    lines = session("scripts/clock_report.tcl", inputs.environment("slow"), os.path.join(out, "clock_report.log"))
    nodes = defaultdict(dict)
    sinks = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["node"] and len(fields) == 6:
            clock, late, early, parent, pin = fields[1:]
            nodes[clock][pin] = (float(late), float(early), parent)
        elif fields[:1] == ["sink"] and len(fields) == 8:
            clock, place, kind, late, early, parent, pin = fields[1:]
            sinks.append({"clock": clock, "place": place, "kind": kind, "late": float(late), "early": float(early),
                          "parent": parent, "pin": pin})
        elif fields[:1] in (["node"], ["sink"]):
            raise Unmeasured(f"unparsed line: {line}")
    if not sinks:
        raise Unmeasured("the clock report lists no sink")
    for clock, tree in nodes.items():
        loose = [pin for pin, (_, _, parent) in tree.items() if parent != "-" and parent not in tree]
        if loose:
            raise Unmeasured(f"{clock}: {loose[0]} hangs from no pin of the tree")
    loose = [sink["pin"] for sink in sinks if sink["parent"] not in nodes[sink["clock"]]]
    if loose:
        raise Unmeasured(f"{loose[0]} hangs from no pin of its clock tree")
    if not any(sink["late"] > sink["early"] for sink in sinks):
        raise Unmeasured("no sink has a late arrival after its early one, so the on-chip derate is missing")

    def measure(chosen):
        clock = chosen[0]["clock"]
        worst = worst_skew(nodes[clock], [(sink["late"], sink["early"], sink["parent"], sink["pin"]) for sink in chosen])
        latest = max(chosen, key=lambda sink: sink["late"])
        return latest, worst

    groups = defaultdict(list)
    for sink in sinks:
        groups[(sink["clock"], sink["place"], sink["kind"])].append(sink)

    print(f"Clock insertion and skew, slow corner, func mode, {inputs.label()}")
    print("measure: insertion is the late arrival at a sink; skew is the latest late arrival less the earliest early "
          "arrival over every pair of sinks, less the late-minus-early difference at their last common tree pin, "
          "with the on-chip derates of the constraints")
    print()
    print(f"{'clock':7} {'sinks':22} {'count':>6} {'early ns':>9} {'late ns':>8} {'skew ns':>8}")
    for (clock, place, kind), chosen in sorted(groups.items()):
        latest, worst = measure(chosen)
        skew = f"{worst['skew']:8.3f}" if worst else f"{'-':>8}"
        print(f"{clock:7} {place + ' ' + kind:22} {len(chosen):6d} {min(sink['early'] for sink in chosen):9.3f} "
              f"{latest['late']:8.3f} {skew}")
    print()

    checks = []
    pairs = []

    def check(name, chosen, insertion_limit, skew_limit):
        latest, worst = measure(chosen)
        if insertion_limit is not None:
            checks.append((f"{name} insertion", latest["late"], insertion_limit, latest["pin"]))
        if worst is None:
            raise Unmeasured(f"{name}: fewer than two sinks")
        checks.append((f"{name} skew", worst["skew"], skew_limit, f"{worst['early']} to {worst['late']}"))
        pairs.append((name, worst, nodes[chosen[0]["clock"]]))

    for link in range(4):
        clock = f"lclk{link}"
        chosen = [sink for sink in sinks if sink["clock"] == clock]
        capture = [sink for sink in chosen if sink["place"] == f"u_link{link}" and sink["kind"] == "capture"]
        if not chosen:
            raise Unmeasured(f"{clock} reaches no sink")
        if len(capture) != CAPTURE_FLOPS:
            raise Unmeasured(f"{clock} reaches {len(capture)} capture flops in u_link{link}, not {CAPTURE_FLOPS}")
        check(clock, chosen, LIMITS["lclk_insertion"], LIMITS["lclk_skew"])
        check(f"{clock} capture", capture, None, LIMITS["capture_skew"])

    core = [sink for sink in sinks if sink["clock"] == "cclk"]
    core_macros = {sink["pin"].rsplit("/", 1)[0] for sink in core if sink["kind"] == "macros"}
    partitions = {sink["place"] for sink in core if sink["place"] != "top"}
    if len(core_macros) != MACROS:
        raise Unmeasured(f"cclk reaches {len(core_macros)} macros, not {MACROS}")
    if len(partitions) != 4:
        raise Unmeasured(f"cclk reaches the flops of {len(partitions)} partitions, not 4")
    check("cclk", core, LIMITS["cclk_insertion"], LIMITS["cclk_skew"])

    print(f"{'target':20} {'ns':>8} {'limit':>7}  verdict  sink")
    for name, value, limit, detail in checks:
        print(f"{name:20} {value:8.3f} {limit:7.2f}  {verdict(value <= limit):7}  {detail}")
    print()

    print("Worst pair of each skew (late and early arrival, ns)")
    for name, worst, tree in pairs:
        late_sink = next(sink for sink in sinks if sink["pin"] == worst["late"])
        early_sink = next(sink for sink in sinks if sink["pin"] == worst["early"])
        common_late, common_early, _ = tree[worst["common"]]
        print(f"{name}: {late_sink['late']:.3f} - {early_sink['early']:.3f} - {worst['credit']:.3f} credit "
              f"= {worst['skew']:.3f}")
        print(f"  late   {late_sink['late']:7.3f} {late_sink['early']:7.3f}  {worst['late']}")
        print(f"  early  {early_sink['late']:7.3f} {early_sink['early']:7.3f}  {worst['early']}")
        print(f"  common {common_late:7.3f} {common_early:7.3f}  {worst['common']}")
    return all(value <= limit for _, value, limit, _ in checks)


def capture_slack(inputs, out):
    results = {}
    for corner in ("slow", "fast"):
        environment = inputs.environment(corner)
        environment.update({"WINDOW_BEFORE": str(inputs.args.window[0]), "WINDOW_AFTER": str(inputs.args.window[1])})
        lines = session("scripts/capture_slack.tcl", environment, os.path.join(out, f"capture_{corner}.log"))
        for line in lines:
            fields = line.split()
            if fields[:1] == ["capture"] and len(fields) == 6:
                link, check, slack, start, end = int(fields[1]), fields[2], float(fields[3]), fields[4], fields[5]
                if not end.startswith(f"u_link{link}/u_capture."):
                    raise Unmeasured(f"link {link} data reaches {end}, which is no capture flop")
                results.setdefault((link, corner, check), []).append((slack, start, end))

    before, after = inputs.args.window
    print(f"Link capture slack, func mode, {inputs.label()}")
    print(f"(data valid from {before} ns before to {after} ns after the lclk edge at the port)")
    print()
    print(f"{'link':5} {'corner':7} {'setup ns':>9} {'hold ns':>9} {'flops':>6}  verdict  worst setup / worst hold endpoint")
    passed = True
    for link in range(4):
        for corner in ("slow", "fast"):
            setup = results.get((link, corner, "max"), [])
            hold = results.get((link, corner, "min"), [])
            if len(setup) != CAPTURE_FLOPS or len(hold) != CAPTURE_FLOPS:
                raise Unmeasured(f"link {link} at {corner}: {len(setup)} setup and {len(hold)} hold paths, "
                                 f"not {CAPTURE_FLOPS}")
            worst_setup = min(setup)
            worst_hold = min(hold)
            met = worst_setup[0] >= 0 and worst_hold[0] >= 0
            passed &= met
            print(f"{link:<5} {corner:7} {worst_setup[0]:9.3f} {worst_hold[0]:9.3f} {len(setup):6d}  {verdict(met):7}  "
                  f"{worst_setup[2]} / {worst_hold[2]}")
    return passed


def flat_timing(inputs, out):
    rows = []
    far_rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            lines = session("scripts/flat_timing.tcl", inputs.environment(corner, mode),
                            os.path.join(out, f"flat_{mode}_{corner}.log"))
            failing = {"max": {}, "min": {}}
            paths = defaultdict(list)
            release = {}
            link_data = {}
            far_reset = {}
            unmatched = sum(1 for line in lines if line.startswith("Warning") and "not a valid" in line)
            for line in lines:
                fields = line.split()
                if fields[:1] == ["failing"] and len(fields) == 4:
                    ends = failing[fields[1]]
                    ends[fields[3]] = min(float(fields[2]), ends.get(fields[3], 0.0))
                elif fields[:1] == ["path"] and len(fields) == 5:
                    paths[fields[1]].append((float(fields[2]), fields[3], fields[4]))
                elif fields[:1] == ["release"] and len(fields) == 6:
                    release[(int(fields[1]), fields[2])] = (float(fields[3]), fields[4], fields[5])
                elif fields[:1] == ["linkdata"] and len(fields) == 6:
                    link_data[(int(fields[1]), fields[2])] = (float(fields[3]), fields[4], fields[5])
                elif fields[:1] == ["farreset"] and len(fields) == 6:
                    far_reset[fields[1]] = (float(fields[2]), int(fields[3]), fields[4], fields[5])
            if len(release) != 8 or len(link_data) != 8 or not paths["max"] or not paths["min"]:
                raise Unmeasured(f"the flat timing report of {mode} {corner} is incomplete")
            if mode == "func" and len(far_reset) != 2:
                raise Unmeasured(f"the flat timing report of {mode} {corner} has no far reset paths")
            totals = {check: (sum(ends.values()), len(ends)) for check, ends in failing.items()}
            rows.append((mode, corner, totals, paths, release, link_data, unmatched))
            if far_reset:
                far_rows.append((mode, corner, far_reset))

    print(f"Flat timing across the hierarchy, {inputs.label()}")
    print()
    print(f"{'mode':6} {'corner':7} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} {'hold WNS':>10} "
          f"{'hold TNS':>11} {'fails':>6}  verdict")
    passed = True
    for mode, corner, totals, paths, release, link_data, unmatched in rows:
        setup = min(paths["max"])[0]
        hold = min(paths["min"])[0]
        met = setup >= 0 and hold >= 0
        passed &= met
        print(f"{mode:6} {corner:7} {setup:10.3f} {totals['max'][0]:11.3f} {totals['max'][1]:6d} {hold:10.3f} "
              f"{totals['min'][0]:11.3f} {totals['min'][1]:6d}  {verdict(met)}")

    print()
    print("Release path into each partition (setup / hold slack, ns)")
    print(f"{'mode':6} {'corner':7} " + " ".join(f"{'u_link' + str(link):>15}" for link in range(4)))
    for mode, corner, totals, paths, release, link_data, unmatched in rows:
        cells = [f"{release[(link, 'max')][0]:7.3f}/{release[(link, 'min')][0]:<7.3f}" for link in range(4)]
        print(f"{mode:6} {corner:7} " + " ".join(f"{cell:>15}" for cell in cells))

    print()
    print("Link data inputs of each link (worst setup / hold slack, ns)")
    print(f"{'mode':6} {'corner':7} " + " ".join(f"{'link' + str(link):>15}" for link in range(4)))
    for mode, corner, totals, paths, release, link_data, unmatched in rows:
        cells = [f"{link_data[(link, 'max')][0]:7.3f}/{link_data[(link, 'min')][0]:<7.3f}" for link in range(4)]
        print(f"{mode:6} {corner:7} " + " ".join(f"{cell:>15}" for cell in cells))

    print()
    print("Far resets through the asynchronous clears (setup / hold slack, ns; paths to registers)")
    for mode, corner, far_reset in far_rows:
        setup, hold = far_reset["max"], far_reset["min"]
        met = setup[0] >= 0 and hold[0] >= 0
        passed &= met
        print(f"{mode:6} {corner:7} {setup[0]:7.3f} / {hold[0]:<7.3f} {setup[1]:6d}  {verdict(met)}")
        print(f"  setup {setup[2]} -> {setup[3]}")
        print(f"  hold  {hold[2]} -> {hold[3]}")

    for mode, corner, totals, paths, release, link_data, unmatched in rows:
        print()
        print(f"Worst paths, {mode} {corner}")
        for check, name in (("max", "setup"), ("min", "hold")):
            for slack, start, end in sorted(paths[check])[:5]:
                print(f"  {name:5} {slack:9.3f}  {start} -> {end}")
        for link in range(4):
            for check, name in (("max", "setup"), ("min", "hold")):
                slack, start, end = release[(link, check)]
                print(f"  release u_link{link} {name:5} {slack:9.3f}  {start} -> {end}")
        for link in range(4):
            for check, name in (("max", "setup"), ("min", "hold")):
                slack, start, end = link_data[(link, check)]
                print(f"  link{link}_data {name:5} {slack:9.3f}  {start} -> {end}")
        if unmatched:
            print(f"  note: {unmatched} constraints name a pin that is no timing endpoint in the flat view")
    return passed


NUMBER = r"(-?\d+\.\d+)"
REPORT_LINES = {
    "driver": re.compile(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \((\S+)\)"),
    "load": re.compile(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \((\S+)\)"),
    "net": re.compile(r"\s+(\S+) \(net\)"),
    "arrival": re.compile(rf"\s*{NUMBER}\s+data arrival time"),
    "slack": re.compile(rf"\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)"),
    "step": re.compile(rf"\s*(?:{NUMBER}\s+)?{NUMBER}\s+(clock \S+ \((rise|fall) edge\)|clock source latency|"
                       r"clock uncertainty|clock reconvergence pessimism|library setup time|data required time)"),
    "heading": re.compile(r"(Endpoint|Path Group|Path Type): \S+|\s+\([a-z -]+ clocked by \S+\)|"
                          r"\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|"),
}
LINK_NAME = re.compile(r"(u_link\d)/(.+)")


def path_report(path, start, end):
    """The launch clock's arrival at the startpoint, the data path's pins and
    its net segments, from a full_clock_expanded report with slew, cap, input
    pins and nets."""
    with open(path) as report:
        lines = report.read().splitlines()
    while lines and lines[0].startswith("Warning "):
        lines.pop(0)
    if not lines or not lines[0].startswith("Startpoint: "):
        raise Unmeasured(f"{path} holds no path")

    items = []
    for line in lines[1:]:
        for kind, pattern in REPORT_LINES.items():
            found = pattern.fullmatch(line)
            if found:
                break
        else:
            raise Unmeasured(f"unparsed line in {path}: {line}")
        if kind == "driver":
            cap, slew, _, time, edge, pin, cell = found.groups()
            items.append({"kind": kind, "cap": float(cap), "slew": float(slew), "time": float(time),
                          "edge": edge, "pin": pin, "cell": cell})
        elif kind == "load":
            slew, _, time, edge, pin, cell = found.groups()
            items.append({"kind": kind, "slew": float(slew), "time": float(time), "edge": edge, "pin": pin,
                          "cell": cell})
        elif kind in ("net", "arrival", "slack"):
            items.append({"kind": kind, "value": found.group(1)})

    pins = [position for position, item in enumerate(items) if item["kind"] in ("driver", "load")]
    first = next((position for position in pins if items[position]["pin"] == start), None)
    if first is None or first == pins[0]:
        raise Unmeasured(f"{path}: no launch clock pin ahead of {start}")
    clock_pin = items[pins[pins.index(first) - 1]]
    if clock_pin["pin"].rsplit("/", 1)[0] != start.rsplit("/", 1)[0]:
        raise Unmeasured(f"{path}: {clock_pin['pin']} ahead of {start} is not its clock pin")
    last = next((position for position in pins if position > first and items[position]["pin"] == end), None)
    if last is None:
        raise Unmeasured(f"{path}: {end} does not follow {start}")
    arrival = next((item["value"] for item in items if item["kind"] == "arrival"), None)
    slack = [item["value"] for item in items if item["kind"] == "slack"]
    if arrival is None or float(arrival) != items[last]["time"] or len(slack) != 1:
        raise Unmeasured(f"{path}: the data arrival or slack does not match the path")

    data = items[first:last + 1]
    segments = []
    driver = None
    net = None
    for item in data:
        if item["kind"] == "driver":
            driver = item
            net = None
        elif item["kind"] == "net" and driver and net is None:
            net = item["value"]
        elif item["kind"] == "load" and net:
            segments.append({"net": net, "driver": driver, "load": item})
            driver = None
            net = None
        else:
            raise Unmeasured(f"{path}: the data path runs {item['kind']} {item.get('pin', item.get('value'))} "
                             f"out of order")
    pins = [item for item in data if item["kind"] != "net"]
    return {"launch": clock_pin["time"], "clock_pin": clock_pin["pin"], "arrival": items[last]["time"],
            "slack": float(slack[0]), "pins": pins, "segments": segments}


def route_lengths(database, requests, out, name):
    """Routed length in um of each (kind, name), where kind is a net, or a pin
    whose net is wanted."""
    listing = os.path.join(out, f"{name}_requests.txt")
    with open(listing, "w") as requested:
        for key, (kind, item) in enumerate(requests):
            requested.write(f"{key} {kind} {item}\n")
    lines = session("scripts/route_length.py", {"DB": database, "REQUESTS": listing},
                    os.path.join(out, f"{name}_lengths.log"), "openroad -python")
    lengths = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["wire"] and len(fields) == 4:
            lengths[requests[int(fields[1])]] = (float(fields[2]), fields[3])
    if len(lengths) != len(requests):
        raise Unmeasured(f"{database}: {len(requests) - len(lengths)} of {len(requests)} nets without a length")
    return lengths


def release_path(inputs, out):
    database = {"top": require(inputs.args.top_db, "top database"),
                "partition": require(inputs.args.partition_db, "partition database")}
    lines = session("scripts/release_path.tcl", inputs.environment("slow"), os.path.join(out, "release_path.log"))
    paths = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["loop"] and len(fields) == 7:
            link, side, slack, start, end, report = int(fields[1]), fields[2], float(fields[3]), *fields[4:]
            paths[(link, side)] = {**path_report(report, start, end), "start": start, "end": end}
            if paths[(link, side)]["slack"] != slack:
                raise Unmeasured(f"{report} reads a slack of {paths[(link, side)]['slack']}, not {slack}")
    if len(paths) != 8:
        raise Unmeasured(f"{len(paths)} release loop paths found, 8 expected")

    # wire of each segment
    # a net that crosses into a partition is counted at the top as far as the
    # partition's pin, and the rest is the partition's own net of that pin
    requests = {"top": [], "partition": []}
    for path in paths.values():
        path["wires"] = []
        for segment in path["segments"]:
            inside = LINK_NAME.fullmatch(segment["net"])
            if inside:
                wires = [(inside.group(1), "net", inside.group(2))]
            else:
                wires = [("top", "net", segment["net"])]
                for pin in (segment["driver"]["pin"], segment["load"]["pin"]):
                    crossing = LINK_NAME.fullmatch(pin)
                    if crossing:
                        wires.append((crossing.group(1), "pin", crossing.group(2)))
            for level, kind, name in wires:
                known = requests["top" if level == "top" else "partition"]
                if (kind, name) not in known:
                    known.append((kind, name))
            path["wires"].append(wires)
    lengths = {level: route_lengths(database[level], requests[level], out, level) for level in requests}
    for path in paths.values():
        top = {}
        partition = {}
        for wires in path["wires"]:
            for level, kind, name in wires:
                if level == "top":
                    length, net = lengths["top"][(kind, name)]
                    top[net] = length
                else:
                    length, net = lengths["partition"][(kind, name)]
                    partition[(level, net)] = length
        path["top_wire"] = sum(top.values())
        path["partition_wire"] = sum(partition.values())
        path["slew"] = max(path["pins"], key=lambda pin: pin["slew"])

    print(f"Release and pop loop, slow corner, func mode, {inputs.label()}")
    print("pop: from the head outputs of any partition into this partition's buf_pop or buf_flush")
    print("release: from this partition's head outputs into the release unit's registers")
    print("delay: arrival at the endpoint less the launch clock's arrival at the startpoint")
    print("top um: routed wire of the path's top-level nets in the top's database")
    print("partition um: routed wire of the partition's own nets (u_linkN/...) and of its side of each net")
    print("at its pins, from the partition's database, not included in top um")
    print()
    print(f"{'path':16} {'slack ns':>9} {'delay ns':>9} {'slew ns':>8} {'top um':>9} {'partition um':>13}  "
          f"largest slew at")
    rows = [(f"u_link{link} {side}", paths[(link, side)]) for side in ("pop", "release") for link in range(4)]
    for side in ("pop", "release"):
        worst = min((path for (_, name), path in paths.items() if name == side), key=lambda path: path["slack"])
        rows.append((f"worst {side}", worst))
    for name, path in rows:
        print(f"{name:16} {path['slack']:9.4f} {path['arrival'] - path['launch']:9.4f} {path['slew']['slew']:8.4f} "
              f"{path['top_wire']:9.1f} {path['partition_wire']:13.1f}  {path['slew']['pin']}")

    for link, side in sorted(paths, key=lambda key: (key[1], key[0])):
        path = paths[(link, side)]
        print()
        print(f"u_link{link} {side}: {path['start']} -> {path['end']}")
        print(f"  launch clock at {path['clock_pin']} {path['launch']:.4f} ns, data arrival {path['arrival']:.4f} ns")
        print(f"  {'level':8} {'wire um':>9} {'cap pF':>7} {'slew ns':>8}  net: driver (cell) -> load, slew at the load")
        for segment, wires in zip(path["segments"], path["wires"]):
            driver = segment["driver"]
            load = segment["load"]
            for number, (level, kind, name) in enumerate(wires):
                length, net = lengths["top" if level == "top" else "partition"][(kind, name)]
                if number == 0:
                    print(f"  {level:8} {length:9.1f} {driver['cap']:7.4f} {load['slew']:8.4f}  {segment['net']}: "
                          f"{driver['pin']} ({driver['cell']}) -> {load['pin']}")
                else:
                    print(f"  {level:8} {length:9.1f} {'':7} {'':8}  {net}: the net of {name} in the partition")
    return all(path["slack"] >= 0 for path in paths.values())


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[{}():;]|[^\s{}():;,"\\]+', re.S)
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}


def liberty_limits(path):
    """The library's default_max_transition and each cell's pin and bus
    max_transition, in ns."""
    with open(path) as source:
        tokens = [token for token in LIBERTY_TOKEN.findall(source.read()) if not token.startswith("/*")]
    default = None
    scale = 1.0
    cells = {}
    groups = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            groups.pop()
            position += 1
        elif following == ":":
            value = tokens[position + 2].strip('"')
            position += 3
            if token == "time_unit":
                if value not in TIME_UNITS:
                    raise Unmeasured(f"{path}: time unit {value}")
                scale = TIME_UNITS[value]
            elif token == "default_max_transition" and len(groups) == 1:
                default = float(value) * scale
            elif token == "max_transition" and groups and groups[-1][0] in ("pin", "bus"):
                cell = next(names[0] for kind, names in groups if kind == "cell")
                kind, names = groups[-1]
                for name in names:
                    cells[cell][kind][name] = float(value) * scale
        elif following == "(":
            close = tokens.index(")", position)
            names = [name.strip('"') for name in tokens[position + 2:close]]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                groups.append((token, names))
                position += 1
                if token == "cell":
                    cells[names[0]] = {"pin": {}, "bus": {}}
        else:
            position += 1
    if groups:
        raise Unmeasured(f"{path}: {len(groups)} groups left open")
    return default, cells


def liberty_limit(library, cell, port):
    """A pin's own max_transition, else its bus's, else the library default."""
    default, cells = library
    member = re.fullmatch(r"(.+)\[(\d+)\]", port)
    base = member.group(1) if member else port
    for name, value in cells[cell]["pin"].items():
        span = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if name == port or (span and member and span.group(1) == base
                            and min(int(span.group(2)), int(span.group(3))) <= int(member.group(2))
                            <= max(int(span.group(2)), int(span.group(3)))):
            return value, "Liberty pin"
    if base in cells[cell]["bus"]:
        return cells[cell]["bus"][base], "Liberty bus"
    if default is not None:
        return default, "Liberty default"
    return None, ""


def clock_path_limits(path):
    """set_max_transition -clock_path of each clock in the constraints that the
    tool wrote back."""
    limits = {}
    with open(path) as source:
        for line in source:
            if not line.startswith("set_max_transition") or "-clock_path" not in line:
                continue
            found = re.search(r"\s([0-9.]+)\s+\[get_clocks \{?([^\]}]*)\}?\]", line)
            if not found:
                raise Unmeasured(f"unparsed limit in {path}: {line.strip()}")
            for clock in found.group(2).split():
                limits[clock] = min(limits.get(clock, float("inf")), float(found.group(1)))
    return limits


def slew_run(level, mode, corner, lines, libraries, out):
    files = []
    constraints = None
    macros = {}
    outside = []
    pins = []
    unannotated = set()
    listing = False
    for line in lines:
        fields = line.split()
        if listing and line.startswith(" ") and len(fields) == 1:
            unannotated.add(fields[0])
            continue
        listing = line.startswith("Found ") and line.endswith("unannotated drivers.")
        if fields[:1] == ["library"] and len(fields) == 2:
            files.append(fields[1])
        elif fields[:1] == ["constraints"] and len(fields) == 2:
            constraints = fields[1]
        elif fields[:1] == ["macro"] and len(fields) == 3:
            macros[fields[2]] = fields[1]
        elif fields[:1] == ["outside"] and len(fields) == 2:
            outside.append(fields[1])
        elif fields[:1] == ["clockpin"]:
            if len(fields) != 9:
                raise Unmeasured(f"unparsed line: {line}")
            clocks, cell, port, _, driver, rise, fall, name = fields[1:]
            pins.append((name, cell, port, clocks, driver == "1", max(float(rise), float(fall))))

    run = f"{level} {mode} {corner}"
    if not pins:
        raise Unmeasured(f"{run}: no clock pin measured")
    if outside:
        raise Unmeasured(f"{run}: {len(outside)} register clock pins outside the clock network, such as {outside[0]}")
    bare = [name for name, _, _, _, driver, _ in pins if driver and name in unannotated]
    if bare:
        raise Unmeasured(f"{run}: {len(bare)} clock nets without parasitics, such as the one of {bare[0]}")
    if constraints is None:
        raise Unmeasured(f"{run}: the constraints were not written")
    limits = clock_path_limits(constraints)
    if not limits:
        raise Unmeasured(f"{run}: the constraints set no clock-path transition limit")

    # cells by library
    owners = {}
    for path in files:
        if path not in libraries:
            libraries[path] = liberty_limits(path)
        for cell in libraries[path][1]:
            if cell in owners:
                raise Unmeasured(f"{run}: {cell} is in {owners[cell]} and {path}")
            owners[cell] = path

    measured = []
    own_limits = {}
    idle = 0
    for name, cell, port, clocks, _, slew in pins:
        if clocks == "-":
            idle += 1
            continue
        if cell not in owners:
            raise Unmeasured(f"{run}: no Liberty view read holds {cell} of {name}")
        unlimited = [clock for clock in clocks.split(",") if clock not in limits]
        if unlimited:
            raise Unmeasured(f"{run}: the constraints set no clock-path limit on {unlimited[0]}")
        limit = min(limits[clock] for clock in clocks.split(","))
        source = "constraints"
        if (cell, port) not in own_limits:
            own_limits[(cell, port)] = liberty_limit(libraries[owners[cell]], cell, port)
        own, kind = own_limits[(cell, port)]
        if own is not None and own < limit:
            limit, source = own, kind
        measured.append((limit - slew, name, cell, port, clocks, slew, limit, source))
    if not measured:
        raise Unmeasured(f"{run}: no clock reaches any pin of the clock network")

    measured.sort()
    macro_pins = [item for item in measured if item[2] in macros.values()]
    reached = {item[1].rsplit("/", 1)[0] for item in macro_pins}
    if len(macros) != LEVEL_MACROS[level] or reached != set(macros):
        raise Unmeasured(f"{run}: {len(reached)} of {len(macros)} macros have a clock pin in the tree, "
                         f"{LEVEL_MACROS[level]} expected")
    with open(os.path.join(out, f"{level}_{mode}_{corner}.pins"), "w") as table:
        table.write(f"{'slack':>8} {'slew':>7} {'limit':>7}  {'limit from':16} {'cell/pin':40} {'clocks':12} pin\n")
        for slack, name, cell, port, clocks, slew, limit, source in measured:
            table.write(f"{slack:8.4f} {slew:7.4f} {limit:7.4f}  {source:16} {cell + '/' + port:40} {clocks:12} {name}\n")
    macro_limits = {(cell, port): own_limits[(cell, port)] + (limit,) for _, _, cell, port, _, _, limit, _ in macro_pins}
    unknown = [f"{cell}/{port}" for (cell, port), (own, _, _) in macro_limits.items() if own is None]
    if unknown:
        raise Unmeasured(f"{run}: no Liberty max_transition for {unknown[0]}")
    return {"run": run, "level": level, "mode": mode, "corner": corner, "pins": measured, "idle": idle,
            "macro_pins": macro_pins, "macro_limits": macro_limits, "limits": limits,
            "files": {cell: owners[cell] for cell in set(macros.values())}}


def clock_slew(inputs, out):
    libraries = {}
    runs = []
    for level in inputs.args.levels:
        for mode in inputs.args.modes:
            for corner in ("slow", "fast"):
                environment = inputs.environment(corner, mode)
                environment.update({"LEVEL": level, "PARTITION_DB": inputs.args.partition_db})
                tool = "sta" if level == "badajoz" else "openroad"
                lines = session("scripts/clock_slew.tcl", environment,
                                os.path.join(out, f"{level}_{mode}_{corner}.log"), tool)
                runs.append(slew_run(level, mode, corner, lines, libraries, out))

    print(f"Clock-path slew, {inputs.label()}")
    print("(worst of rise and fall at every pin of every clock tree, against the lower of the constraints'")
    print("clock-path limit and the pin's own Liberty max_transition)")
    passed = True
    for run in runs:
        pins = run["pins"]
        over = [item for item in pins if item[0] < 0]
        passed &= not over
        limits = ", ".join(f"{clock} {limit:.3f}" for clock, limit in sorted(run["limits"].items()))
        print()
        print(f"{run['run']}: {len(pins)} clock pins, {len(run['macro_pins'])} of them on macros, "
              f"{len(over)} over the limit")
        print(f"  clock-path limits in the constraints (ns): {limits}")
        for (cell, port), (own, kind, limit) in sorted(run["macro_limits"].items()):
            print(f"  {cell}/{port}: max_transition {own:.4f} ns ({kind}) in {os.path.basename(run['files'][cell])}, "
                  f"limit {limit:.4f} ns")
        if run["idle"]:
            print(f"  note: {run['idle']} pins of the clock network carry no clock in this mode")
        print(f"  {'slack':>7} {'slew':>7} {'limit':>7}  {'cell/pin':36} pin")
        shown = pins[:max(WORST_PINS, min(len(over), LISTED_OVER))]
        shown += [item for item in run["macro_pins"][:2] if item not in shown]
        for slack, name, cell, port, clocks, slew, limit, source in shown:
            print(f"  {slack:7.3f} {slew:7.3f} {limit:7.3f}  {cell + '/' + port:36} {name}")
        if len(over) > LISTED_OVER:
            print(f"  and {len(over) - LISTED_OVER} more over the limit in {run['level']}_{run['mode']}_{run['corner']}.pins")
        print(f"{run['run']}: {verdict(not over)}")

    print()
    print("Least slack of each run, and its pin")
    print(f"{'level':9} {'mode':6} {'corner':7} {'pins':>6} {'over':>5} {'slew ns':>8} {'limit':>7} {'slack':>7}  "
          f"verdict  pin")
    for run in runs:
        slack, name, _, _, _, slew, limit, _ = run["pins"][0]
        over = sum(1 for item in run["pins"] if item[0] < 0)
        print(f"{run['level']:9} {run['mode']:6} {run['corner']:7} {len(run['pins']):6d} {over:5d} "
              f"{slew:8.3f} {limit:7.3f} {slack:7.3f}  {verdict(over == 0):7}  {name}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", choices=["clock", "capture", "flat", "release", "slew"])
    parser.add_argument("--top-db", default="build/flow/badajoz/final.odb")
    parser.add_argument("--partition-db", default="build/flow/sdi_link/final.odb")
    parser.add_argument("--top-netlist", default="build/flow/badajoz/final.v")
    parser.add_argument("--partition-netlist", default="build/flow/sdi_link/final.v")
    parser.add_argument("--top-spef", help="parasitics of the top, {corner} for the corner's name")
    parser.add_argument("--partition-spef", help="parasitics of the partition, {corner} for the corner's name")
    parser.add_argument("--estimate", nargs="*", choices=["badajoz", "sdi_link"],
                        help="netlists and estimated parasitics from the databases of these levels (default both), "
                        "before routing")
    parser.add_argument("--window", type=float, nargs=2, default=[2.6, 2.4], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--levels", nargs="+", choices=["sdi_link", "badajoz"], default=["sdi_link", "badajoz"],
                        help="levels of the clock-path slew")
    parser.add_argument("--modes", nargs="+", choices=["func", "shift"], default=["func", "shift"],
                        help="modes of the clock-path slew")
    parser.add_argument("--doctor", help="Tcl sourced after the constraints, for a bad case")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    global ESTIMATED
    ESTIMATED = args.estimate is not None

    out = args.out or os.path.join("build/measure", args.target + ("" if args.estimate is None else "_estimated"))
    os.makedirs(out, exist_ok=True)
    try:
        inputs = Inputs(args, out)
        passed = {"clock": clock_report, "capture": capture_slack, "flat": flat_timing,
                  "release": release_path, "slew": clock_slew}[args.target](inputs, out)
    except Unmeasured as error:
        print(f"ERROR {error}")
        print(f"{args.target}: FAIL, not measured")
        return 1
    print()
    for note in inputs.notes:
        print(f"note: {note}")
    print(f"{args.target}: {verdict(passed)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
