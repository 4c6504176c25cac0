#!/usr/bin/env python3
"""Idle-to-full standard-cell power ratio, from the testbench's idle and
workload runs on the final netlist."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_view import Inputs, Unmeasured  # noqa: E402

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
# the standard cells' view is the flow platform's, as in the flow and sign-off
CELL_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
DUT_SCOPE = ["power_trace", "bench", "dut"]
SAIF_NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    with open(log) as output:
        return result.returncode, output.read()


def cell_models(out):
    """Cell models from the typical Liberty. Yosys reads every cell with a
    function; the integrated clock gates, which Liberty gives as a state
    table, are written here as a latch open while the clock is low."""
    path = os.path.join(out, "cells.v")
    if os.path.isfile(path):
        return path
    code, text = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {path}.yosys"],
                     os.path.join(out, "cells.log"))
    if code != 0:
        raise Unmeasured(f"yosys could not read {CELL_LIB}")
    with open(CELL_LIB) as source:
        library = source.read()
    gates = []
    for chunk in re.split(r"\n\s*cell\s*\(", library)[1:]:
        name = chunk.split(")", 1)[0].strip().strip('"')
        kind = re.search(r'clock_gating_integrated_cell\s*:\s*"(\w+)"', chunk)
        if not kind:
            continue
        if kind.group(1) not in ("latch_posedge", "latch_posedge_precontrol"):
            raise Unmeasured(f"{name} is a {kind.group(1)} clock gate, which has no model here")
        pins = {}
        for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", chunk, re.S):
            role = re.search(r'clock_gate_(clock|enable|test|out)_pin\s*:\s*"?true', body)
            if role:
                pins.setdefault(role.group(1), []).append(pin)
        enables = pins.get("enable", []) + pins.get("test", [])
        clock, output = pins["clock"][0], pins["out"][0]
        inputs = [clock] + enables
        gates.append(f"""module {name}({", ".join(inputs + [output])});
  input {", ".join(inputs)};
  output {output};
  reg open;
  always_latch if (!{clock}) open = {" | ".join(enables)};
  assign {output} = {clock} & open;
endmodule
""")
    with open(path + ".yosys") as source, open(path, "w") as models:
        models.write(source.read())
        models.write("\n".join(gates))
    return path


def build(inputs, out):
    with open("design.json") as source:
        design = json.load(source)
    bench = design["bench"]
    sources = [cell_models(out)] + SRAM_MODELS + [inputs.netlists["sdi_link"], inputs.netlists["badajoz"]] \
        + bench["files"] + ["scripts/power_trace.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "--trace-saif", "--trace-underscore", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "power_trace", "-j", "2", "--Mdir", os.path.join(out, "obj"),
               "-o", "power_sim"]
    command += [f"-I{path}" for path in bench.get("inc", [])] + sources
    binary = os.path.join(out, "obj", "power_sim")
    recorded = os.path.join(out, "obj", "command")
    if os.path.isfile(binary) and os.path.isfile(recorded) and open(recorded).read() == " ".join(command) \
            and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in sources):
        return binary, design
    code, _ = run(command, os.path.join(out, "build.log"))
    if code != 0 or not os.path.isfile(binary):
        raise Unmeasured(f"the gate-level testbench did not build, see {out}/build.log")
    with open(recorded, "w") as record:
        record.write(" ".join(command))
    return binary, design


def simulate(binary, design, plusargs, name, out, stop_ns=None, trace=True):
    """One run of the bench. A run cut short has no verdict of its own; a
    full run that does not pass is returned as its count of error lines."""
    period = design["clocks"][0]["period_ns"]
    command = [binary] + plusargs.split() + [f"+period_ns={period}"]
    saif = os.path.join(out, f"{name}.saif")
    if trace:
        command.append(f"+trace_file={saif}")
    if stop_ns is not None:
        command.append(f"+trace_stop_ns={stop_ns}")
    code, text = run(command, os.path.join(out, f"{name}.log"))
    if code != 0:
        raise Unmeasured(f"the {name} run crashed (exit {code}), see {out}/{name}.log")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    failure = None
    if stop_ns is None and (not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text):
        errors = sum(1 for line in lines if line.startswith("BENCH ERROR"))
        failure = f"the {name} run fails on the netlist with {errors} errors, see {out}/{name}.log"
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if trace:
        saif = subtree(saif, DUT_SCOPE)
    return saif, figures, failure


def subtree(path, scope):
    """The design's part of a SAIF file from Verilator, as the single top
    instance that OpenSTA reads. Empty NET groups are dropped too."""
    result_path = path.replace(".saif", "_dut.saif")
    stack = []
    pending_net = False
    found = False
    with open(path) as source, open(result_path, "w") as result:
        for line in source:
            text = line.strip()
            inside = stack[:len(scope)] == scope and len(stack) >= len(scope)
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
                if stack == scope:
                    found = True
                if stack[:len(scope)] == scope:
                    result.write(line)
            elif text == "(NET":
                stack.append(None)
                pending_net = inside
            elif text == ")":
                closed = stack.pop() if stack else "file"
                if closed is None:
                    if inside and not pending_net:
                        result.write(line)
                    pending_net = False
                elif inside:
                    result.write(line)
            elif inside and SAIF_NET.match(line.rstrip("\n")):
                if pending_net:
                    result.write("(NET\n")
                    pending_net = False
                result.write(line)
            elif not stack:
                if text.startswith("(SAIFILE") or (text.startswith("(") and not text.startswith("(INSTANCE")):
                    result.write(line)
    if not found:
        raise Unmeasured(f"{path} holds no instance {'/'.join(scope)}")
    with open(result_path, "a") as result:
        result.write(")\n")
    return result_path


def window(early, late, path):
    """Activity between the ends of two runs of one binary that differ only
    in when they stop."""
    with open(early) as first, open(late) as second, open(path, "w") as result:
        for line_early, line_late in zip(first, second):
            match_early = SAIF_NET.match(line_early.rstrip("\n"))
            match_late = SAIF_NET.match(line_late.rstrip("\n"))
            if match_early and match_late and match_early.group(1) == match_late.group(1):
                counts = [int(late) - int(early) for early, late in zip(match_early.groups()[1:], match_late.groups()[1:])]
                if min(counts) < 0:
                    raise Unmeasured(f"activity falls between the two idle runs at {match_late.group(1).strip()}")
                result.write("{}(T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(match_late.group(1), *counts))
            elif line_early.startswith("(DURATION") and line_late.startswith("(DURATION"):
                duration = int(line_late.split()[1].rstrip(")")) - int(line_early.split()[1].rstrip(")"))
                result.write(f"(DURATION {duration})\n")
            elif line_early == line_late:
                result.write(line_late)
            else:
                raise Unmeasured(f"the idle runs' activity files differ in structure: {line_late.strip()}")


def power(inputs, saif, name, out):
    environment = inputs.environment("typ")
    environment.update({"SAIF": saif, "POWER_REPORT": os.path.join(out, f"{name}.rpt")})
    log = os.path.join(out, f"{name}_power.log")
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/power.tcl"], log,
                     env={**os.environ, **environment})
    if code != 0 or "power done" not in text:
        raise Unmeasured(f"the power analysis of the {name} run stopped, see {log}")
    return environment["POWER_REPORT"]


def standard_cell_mw(report):
    """Sequential, combinational and clock power from report_power, which
    leaves the macros and pads in groups of their own."""
    if not os.path.isfile(report):
        raise Unmeasured(f"no power report {report}")
    groups = {}
    annotated = None
    with open(report) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = float(fields[4]) * 1e3
            match = re.match(r"^annotated pins ([\d.]+) %", line)
            if match:
                annotated = float(match.group(1))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} or annotated is None:
        raise Unmeasured(f"{report} is not a complete power report")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells + groups["Macro"] + groups["Pad"] - groups["Total"]) > 1e-3 * max(groups["Total"], 1e-9):
        raise Unmeasured(f"the groups of {report} do not add up to its total")
    return cells, groups, annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", default="build/flow/badajoz/final.odb")
    parser.add_argument("--partition-db", default="build/flow/sdi_link/final.odb")
    parser.add_argument("--top-netlist", default="build/flow/badajoz/final.v")
    parser.add_argument("--partition-netlist", default="build/flow/sdi_link/final.v")
    parser.add_argument("--top-spef", help="parasitics of the top, {corner} for the corner's name")
    parser.add_argument("--partition-spef", help="parasitics of the partition, {corner} for the corner's name")
    parser.add_argument("--estimate", nargs="*", choices=["badajoz", "sdi_link"],
                        help="netlists and estimated parasitics from the databases of these levels (default both), "
                        "before routing")
    parser.add_argument("--reports", nargs=2, metavar=("IDLE", "WORKLOAD"),
                        help="power reports of earlier runs, judged without simulating")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    args.doctor = None

    out = args.out or os.path.join("build/measure", "power" + ("" if args.estimate is None else "_estimated"))
    os.makedirs(out, exist_ok=True)
    notes = []
    failures = []
    try:
        if args.reports:
            idle_report, workload_report = args.reports
            window_text = workload_text = "as given"
            label = "reports given"
        else:
            inputs = Inputs(args, out)
            label = inputs.label()
            binary, design = build(inputs, out)
            plusargs = {name: next((entry for entry in design["bench"]["plusargs"] if f"+test={name}" in entry.split()), None)
                        for name in ("idle", "workload")}
            if None in plusargs.values():
                raise Unmeasured("design.json lists no idle or no workload run")

            workload_saif, _, failure = simulate(binary, design, plusargs["workload"], "workload", out)
            failures.append(failure)
            _, figures, failure = simulate(binary, design, plusargs["idle"], "idle", out, trace=False)
            failures.append(failure)
            if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
                raise Unmeasured("the idle run prints no idle_start_ns and idle_end_ns")
            start, end = float(figures["idle_start_ns"]), float(figures["idle_end_ns"])
            before, _, _ = simulate(binary, design, plusargs["idle"], "idle_to_start", out, stop_ns=start)
            through, _, _ = simulate(binary, design, plusargs["idle"], "idle_to_end", out, stop_ns=end)
            idle_saif = os.path.join(out, "idle_window.saif")
            window(before, through, idle_saif)
            window_text = f"{start:.0f} to {end:.0f} ns"
            workload_text = "whole run"

            idle_report = power(inputs, idle_saif, "idle", out)
            workload_report = power(inputs, workload_saif, "workload", out)
            notes = inputs.notes
    except Unmeasured as error:
        print(f"ERROR {error}")
        print("power-ratio: FAIL, not measured")
        return 1

    try:
        idle, idle_groups, idle_annotated = standard_cell_mw(idle_report)
        full, full_groups, full_annotated = standard_cell_mw(workload_report)
        low = [(name, value) for name, value in (("idle", idle_annotated), ("workload", full_annotated))
               if value < MIN_ANNOTATED_PCT]
        if low:
            raise Unmeasured(", ".join(f"the {name} run annotates {value:.1f}% of the pins" for name, value in low))
        if full <= 0:
            raise Unmeasured("the workload draws no standard-cell power")
    except Unmeasured as error:
        print(f"ERROR {error}")
        print("power-ratio: FAIL, not measured")
        return 1

    ratio = 100.0 * idle / full
    failures = [failure for failure in failures if failure]
    passed = ratio <= LIMIT_PCT and not failures
    suffix = "" if args.estimate is None else "(estimated)"
    print(f"Standard-cell power, typical corner, {label}, macros and pads left out")
    print()
    print(f"{'run':9} {'window':>18} {'sequential':>11} {'combinat.':>11} {'clock':>11} {'cells mW':>11} "
          f"{'macros mW':>11} {'annotated':>10}")
    for name, span, groups, annotated in (("idle", window_text, idle_groups, idle_annotated),
                                          ("workload", workload_text, full_groups, full_annotated)):
        cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        print(f"{name:9} {span:>18} {groups['Sequential']:11.4f} {groups['Combinational']:11.4f} "
              f"{groups['Clock']:11.4f} {cells:11.4f} {groups['Macro']:11.4f} {annotated:9.1f}%")
    print()
    print(f"{'target':24} {'value':>8} {'limit':>8}  verdict")
    print(f"{'idle / full, cells':24} {ratio:7.2f}% {LIMIT_PCT:7.1f}%  {'PASS' if ratio <= LIMIT_PCT else 'FAIL'}{suffix}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    for note in notes:
        print(f"note: {note}")
    print(f"power-ratio: {'PASS' if passed else 'FAIL'}{suffix}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
