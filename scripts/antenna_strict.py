#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's KLayout deck.

The kit's deck counts a protection diode on a gate's net wherever it joins
the finished net. The copy made here counts it only from the layer at which
it joins, so a layer etched before the diode is connected is measured
against the limit without a diode (Ant.b, Ant.d). The deck also counts the
gates behind a partition's abstract and the metal inside a macro's pin net,
which the router's check on the routed database does not.
"""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as tree

# every ratio is held to the kit's limit. Measured over every gate that both
# report (run record r28), the deck reads plain nets at most 2.6% above the
# router's count from a ratio of 150 up, which the antenna stage's margin of
# 10% covers, so no tolerance is left here
TOLERANCE = 1.0

# rule of each cumulative step and the property that holds its ratio
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for prefix in ["Ant.b", "Ant.e"]:
    RATIO_OF.update({f"{prefix}_{layer}": name for layer, name in zip(METALS, METAL_SUMS)})
for prefix in ["Ant.d", "Ant.f"]:
    RATIO_OF.update({f"{prefix}_{layer}": name for layer, name in zip(VIAS, VIA_SUMS)})


Marker = collections.namedtuple("Marker", "rule ratio place cell x y local values")


class CheckError(Exception):
    pass


def write_deck(kit_folder, path, report_above=None):
    source = os.path.join(kit_folder, "antenna.drc")
    try:
        with open(source) as deck:
            text = deck.read()
    except OSError as error:
        raise CheckError(f"cannot read the kit's antenna deck: {error}")

    # each edit with the number of places it must change. The copy lives in
    # the build folder, so it is pointed back at the kit's folder for the
    # rule values that the deck loads from beside itself.
    edits = [
        ("has_diode", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        ("diode on every layer", r"\{ var =>", '{ "d" => diode, var =>'),
        ("ratio zero once protected", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        ("rule values", r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_folder}'"),
    ]
    # markers down to a lower ratio for comparison with the router's count.
    # Only the selection moves, so the rule descriptions keep the kit's limits
    # and the verdict below still uses them. The selection never rises above
    # the limit, which would drop failing markers. Ant.d is lowered to the
    # same fraction of its own limit.
    if report_above is not None:
        fraction = f"[{report_above:g} / ant_b_ratio, 1].min"
        edits += [
            ("Ant.b selection", r">= #\{ant_b_ratio\}\)", f">= #{{ant_b_ratio * {fraction}}})"),
            ("Ant.d selection", r">= #\{ant_d_ratio\}\)", f">= #{{ant_d_ratio * {fraction}}})"),
        ]
    for name, pattern, replacement in edits:
        text, made = re.subn(pattern, lambda match: match.expand(replacement), text)
        if made != 1:
            raise CheckError(f"the kit's antenna deck has changed: edit '{name}' matched {made} times, not once")

    with open(path, "w") as deck:
        deck.write(text)


def run_klayout(deck, gds, top, report, log_path, threads):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"cannot start KLayout: {error}")
    if result.returncode != 0:
        raise CheckError(f"KLayout ended with status {result.returncode}, see {log_path}")
    if not os.path.isfile(report):
        raise CheckError(f"KLayout wrote no report {report}")


def parse_trans(text):
    match = re.fullmatch(r"([rm])(\d+) \*([-\d.e]+) ([-\d.e]+),([-\d.e]+)", text.strip())
    if not match:
        raise CheckError(f"cannot parse the transformation '{text}'")
    kind, angle, scale, dx, dy = match.groups()
    angle = int(angle)
    scale, dx, dy = float(scale), float(dx), float(dy)
    if kind == "r":
        turn = math.radians(angle)
        cos, sin = round(math.cos(turn)), round(math.sin(turn))
        matrix = (cos, -sin, sin, cos)
    else:
        turn = math.radians(2 * angle)
        cos, sin = round(math.cos(turn)), round(math.sin(turn))
        matrix = (cos, sin, sin, -cos)
    return lambda x, y: (dx + scale * (matrix[0] * x + matrix[1] * y), dy + scale * (matrix[2] * x + matrix[3] * y))


def parse_report(path, top):
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"{path} is for top cell {root.findtext('top-cell')}, not {top}")

    # rules and their limits
    rules = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name")
        found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        rules[name] = float(found.group(1)) if found and name in RATIO_OF else None
        if name in RATIO_OF and not found:
            raise CheckError(f"rule {name} gives no limit in its description")

    # the first placement of each cell, as far as the top
    parents = {}
    cells = root.find("cells")
    for cell in cells if cells is not None else []:
        reference = cell.find("references/ref")
        if reference is not None:
            parents[cell.findtext("name")] = (reference.findtext("parent"), parse_trans(reference.findtext("trans")))

    def to_top(cell, x, y):
        seen = set()
        while cell != top:
            if cell not in parents or cell in seen:
                raise CheckError(f"cell {cell} has no placement in {top} in the report")
            seen.add(cell)
            cell, trans = parents[cell]
            x, y = trans(x, y)
        return x, y

    markers = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if rule not in rules:
            raise CheckError(f"marker of unknown rule '{rule}'")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            property_match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)", text)
            shape_match = re.fullmatch(r"(polygon|box|edge|edge-pair|path): \((.*)\)", text)
            if property_match:
                values[property_match.group(1)] = float(property_match.group(2))
            elif shape_match and shape is None:
                numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?\d+)?", shape_match.group(2))]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise CheckError(f"cannot parse the marker shape '{text}'")
                xs, ys = numbers[0::2], numbers[1::2]
                shape = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            else:
                raise CheckError(f"cannot parse the marker value '{text}'")
        if shape is None:
            raise CheckError(f"marker of {rule} in {cell} has no shape")
        ratio = None
        if rule in RATIO_OF:
            if RATIO_OF[rule] not in values or math.isnan(values[RATIO_OF[rule]]):
                raise CheckError(f"marker of {rule} in {cell} has no {RATIO_OF[rule]} value")
            ratio = values[RATIO_OF[rule]]
        x, y = to_top(cell, *shape)
        place = f"({x:.2f}, {y:.2f})" if cell == top else f"({x:.2f}, {y:.2f}) in {cell}"
        markers.append(Marker(rule, ratio, place, cell, x, y, shape, values))
    return rules, markers


def is_below(marker, rules):
    return marker.ratio is not None and rules[marker.rule] is not None and marker.ratio < rules[marker.rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--report-above", type=float, metavar="RATIO",
                        help="also write a marker for every gate whose Ant.b ratio is at least RATIO")
    args = parser.parse_args()
    if args.report_above is not None and args.report_above <= 0:
        parser.error("--report-above must be positive")

    start = time.time()
    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"{args.gds} does not exist")
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            raise CheckError("PDK_ROOT is not set")
        kit_folder = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
        # KLayout takes a relative report path from the layout's folder
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        deck = os.path.join(out, "antenna_strict.drc")
        report = os.path.join(out, f"{args.top}.lyrdb")
        write_deck(kit_folder, deck, args.report_above)
        run_klayout(deck, os.path.abspath(args.gds), args.top, report, os.path.join(out, "klayout.log"), args.threads)
        rules, markers = parse_report(report, args.top)
    except CheckError as error:
        print(f"ERROR {error}")
        print(f"antenna-strict {args.top}: FAIL, the check did not run to the end ({time.time() - start:.0f} s)")
        return 1

    # markers below the kit's limit come only from --report-above
    below = [marker for marker in markers if is_below(marker, rules)]
    markers = [marker for marker in markers if not is_below(marker, rules)]

    print(f"{args.gds}, top cell {args.top}")
    metal_limit = rules.get("Ant.b_Metal1") or 0
    via_limit = rules.get("Ant.d_Via1") or 0
    print(f"tolerance: a ratio up to {TOLERANCE:g} times its limit stands ({metal_limit * TOLERANCE:g} on Ant.b, "
          f"{via_limit * TOLERANCE:g} on Ant.d). "
          "A marker without a ratio fails.")
    print(f"{'rule':16} {'markers':>7} {'worst':>9} {'limit':>8}  worst at")
    over = 0
    within = 0
    for rule, limit in rules.items():
        found = [marker for marker in markers if marker[0] == rule]
        with_ratio = [marker for marker in found if marker[1] is not None]
        worst = max(with_ratio, key=lambda marker: marker[1]) if with_ratio else (found[0] if found else None)
        worst_text = f"{worst[1]:9.1f}" if worst and worst[1] is not None else f"{'-':>9}"
        limit_text = f"{limit:8g}" if limit is not None else f"{'-':>8}"
        print(f"{rule:16} {len(found):7d} {worst_text} {limit_text}  {worst[2] if worst else ''}".rstrip())
        for marker in found:
            if marker[1] is not None and marker[1] <= limit * TOLERANCE:
                within += 1
            else:
                over += 1

    order = list(rules)
    listed = sorted(markers, key=lambda marker: (order.index(marker[0]), -(marker[1] or math.inf)))
    for rule, ratio, place, *_ in listed[:100]:
        limit = rules[rule]
        verdict = "within tolerance" if ratio is not None and ratio <= limit * TOLERANCE else "FAIL"
        ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        print(f"marker {rule} {ratio_text} at {place} {verdict}")
    if len(listed) > 100:
        print(f"{len(listed) - 100} more markers in the report")

    if args.report_above is not None:
        print(f"{len(below)} markers below their limit (--report-above {args.report_above:g}) "
              "take no part in the verdict")
    verdict = "FAIL" if over else "PASS"
    print(f"antenna-strict {args.top}: {verdict}, {over} failing markers, {within} within the tolerance "
          f"({time.time() - start:.0f} s)")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
