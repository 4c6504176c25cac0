#!/usr/bin/env python3
"""Times the top's ports through its Liberty views and through the flat
netlists with the signed-off parasitics, and compares the slack of each port."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# A Liberty view holds one setup and one hold value for each input pin, taken
# at an ideal edge on the port, so an input that a real cell drives moves by
# the slew that cell gives its first stage. 50 ps is the specification's hold
# uncertainty, which every budget at these ports already keeps.
TOLERANCE = 0.050

GROUPS = [
    ("link0", r"link0_data\[\d+\]", 40),
    ("link1", r"link1_data\[\d+\]", 40),
    ("link2", r"link2_data\[\d+\]", 40),
    ("link3", r"link3_data\[\d+\]", 40),
    ("raster out", r"raster_(data\[\d+\]|valid|line_start|frame_start)", 163),
    ("raster_ready", r"raster_ready", 1),
    ("ring in", r"ring_in_(data\[\d+\]|valid)", 9),
    ("ring out", r"ring_out_(data\[\d+\]|valid)", 9),
]


class Unmeasured(Exception):
    pass


def group_of(port):
    for name, pattern, _ in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def session(environment, log):
    with open(log, "w") as output:
        result = subprocess.run(["nice", "-n", "10", "sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                 "scripts/liberty_ports.tcl"],
                                env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or "liberty ports done" not in lines:
        tail = "\n".join(lines[-10:])
        raise Unmeasured(f"the {environment['VIEW']} view at {environment['CORNER']} stopped "
                         f"(exit {result.returncode}), see {log}\n{tail}")
    slacks = defaultdict(dict)
    for line in lines:
        fields = line.split()
        if fields[:1] != ["port"]:
            continue
        if len(fields) != 5:
            raise Unmeasured(f"{log}: unread line: {line}")
        label, port, setup, hold = fields[1:]
        try:
            values = (float(setup), float(hold))
        except ValueError:
            values = (math.inf, math.inf)
        if not all(math.isfinite(value) for value in values):
            raise Unmeasured(f"{log}: {port} has no slack in the {label} timing: {line}")
        slacks[label][port] = values
    return slacks


def wrapper(netlist, path):
    """A module with the top's ports around one instance of its timing model."""
    with open(netlist) as source:
        text = source.read()
    start = text.find("module badajoz ")
    end = text.find("\n wire ", start)
    if start < 0 or end < 0:
        raise Unmeasured(f"{netlist}: no module badajoz with its port list")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text[start:end], re.M)
    if not ports:
        raise Unmeasured(f"{netlist}: no port declarations")
    names = [name for _, _, name in ports]
    lines = [f"module badajoz_view ({', '.join(names)});"]
    lines += [f" {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    lines.append(f" badajoz u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def require(path, what):
    if not os.path.isfile(path):
        raise Unmeasured(f"no {what}: {path}")
    return path


def worst(values):
    """The value farthest from zero, with its port."""
    return max(values, key=lambda item: abs(item[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff/badajoz", help="folder of badajoz_CORNER.lib")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=list(CORNER_NAMES))
    parser.add_argument("--top-netlist", default="build/flow/badajoz/final.v")
    parser.add_argument("--partition-netlist", default="build/flow/sdi_link/final.v")
    parser.add_argument("--top-spef", default="build/signoff/badajoz/parasitics/{corner}.spef")
    parser.add_argument("--partition-spef", default="build/signoff/sdi_link/parasitics/{corner}.spef")
    parser.add_argument("--out", default="build/handoff/checks/liberty")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rows = []
    try:
        require(args.top_netlist, "top netlist")
        require(args.partition_netlist, "partition netlist")
        view_netlist = os.path.join(args.out, "badajoz_view.v")
        wrapper(args.top_netlist, view_netlist)
        for corner in args.corners:
            name = CORNER_NAMES[corner]
            flat = session({"VIEW": "flat", "CORNER": corner, "REPORT_DIR": args.out,
                            "TOP_NETLIST": args.top_netlist, "PARTITION_NETLIST": args.partition_netlist,
                            "TOP_SPEF": require(args.top_spef.format(corner=name), "top parasitics"),
                            "PARTITION_SPEF": require(args.partition_spef.format(corner=name), "partition parasitics")},
                           os.path.join(args.out, f"flat_{corner}.log"))
            model = session({"VIEW": "liberty", "CORNER": corner, "REPORT_DIR": args.out,
                             "LIBERTY": require(os.path.join(args.views, f"badajoz_{corner}.lib"), "Liberty view"),
                             "WRAPPER": view_netlist},
                            os.path.join(args.out, f"liberty_{corner}.log"))
            for view, label in (("flat", "plain"), ("flat", "ocv"), ("flat", "driven"), ("Liberty", "driven")):
                timed = (flat if view == "flat" else model).get(label, {})
                if set(timed) != set(model["plain"]):
                    raise Unmeasured(f"the views time different ports at {corner}: {len(timed)} in the "
                                     f"{view} view ({label}), {len(model['plain'])} in the Liberty view")
            grouped = defaultdict(list)
            for port in model["plain"]:
                group = group_of(port)
                if group is None:
                    raise Unmeasured(f"{port} is in no port group")
                grouped[group].append(port)
            for group, _, count in GROUPS:
                ports = grouped.get(group, [])
                if len(ports) != count:
                    raise Unmeasured(f"{group} at {corner}: {len(ports)} ports timed, not {count}")
                difference = [[], []]
                ocv = [[], []]
                driven = [[], []]
                for port in ports:
                    for check in (0, 1):
                        plain = flat["plain"][port][check]
                        difference[check].append((model["plain"][port][check] - plain, port))
                        ocv[check].append((flat["ocv"][port][check] - plain, port))
                        driven[check].append((model["driven"][port][check] - flat["driven"][port][check], port))
                rows.append((group, corner, len(ports), [worst(values) for values in difference],
                             [min(values) for values in ocv], [worst(values) for values in driven]))
    except Unmeasured as error:
        print(f"ERROR {error}")
        print("check_liberty: FAIL, not measured")
        return 1

    print("Top Liberty against flat timing at its ports, func mode")
    print("(slack through the Liberty minus flat slack, worst port of each group, both views without OCV and with")
    print(f" ideal clock edges, inputs driven by sg13g2_buf_4, outputs loaded with 10 fF; tolerance {TOLERANCE * 1000:.0f} ps)")
    print()
    print(f"{'group':13} {'corner':6} {'ports':>5} {'setup ps':>9} {'hold ps':>8}  verdict  worst setup / hold port")
    passed = True
    for group, corner, count, (setup, hold), _, _ in rows:
        met = abs(setup[0]) <= TOLERANCE and abs(hold[0]) <= TOLERANCE
        passed &= met
        print(f"{group:13} {corner:6} {count:5d} {setup[0] * 1000:+9.1f} {hold[0] * 1000:+8.1f}  "
              f"{'PASS' if met else 'FAIL':7}  {setup[1]} / {hold[1]}")
    print()
    print("Not held to the tolerance, ps, worst port of each group:")
    print("OCV, the flat slack that the project's 5% derate takes, which the Liberty views leave out;")
    print("clock buf_4, Liberty minus flat slack with the sign-off's driving cell on the clock ports")
    print(f"{'group':13} {'corner':6} {'OCV setup':>10} {'OCV hold':>9} {'clock buf_4 setup':>18} {'clock buf_4 hold':>17}")
    for group, corner, count, _, (ocv_setup, ocv_hold), (driven_setup, driven_hold) in rows:
        print(f"{group:13} {corner:6} {ocv_setup[0] * 1000:+10.1f} {ocv_hold[0] * 1000:+9.1f} "
              f"{driven_setup[0] * 1000:+18.1f} {driven_hold[0] * 1000:+17.1f}")
    print()
    print(f"check_liberty: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
