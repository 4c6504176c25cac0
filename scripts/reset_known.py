#!/usr/bin/env python3
# usage: scripts/reset_known.py [patch], where a patch is applied to a copy of the RTL in build/reset_known/

import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from functools import lru_cache
from pathlib import Path

# the register set. Every flip-flop belongs to the domain of its root clock
# and is cleared by that domain's reset, as in the Resets table of the
# interface specification (lclkN by linkN_rst_n, cclk by core_rst_n, rclk by
# ring_rst_n). A reset synchronizer belongs to the reset that it carries.
# Resets are asserted asynchronously, so these flops must be known from the
# assertion on. The far ends in the table that can be told by place and clock
# (the cclk flops of link N for linkN_rst_n, the lclk flops of every elastic
# buffer for core_rst_n) must be known by the end of the minimum length. After
# the release every flop that a reset clears must still be known, with these
# exceptions:
#   - a memory capture, a flop whose D input is a macro output, holds the word
#     last read, which is unknown until written. With a reset it is judged at
#     the assertion and at the end of the reset, and without one never.
#   - the ring's input stage has no reset. Its flops run on an ungated root
#     clock and take a top input port, or another such flop, on every edge,
#     so they are judged only from the end of the reset on.
#   - the datapath registers that the plan leaves without reset (section
#     Registers without reset, read from its table) are never judged. They
#     carry samples, line-buffer words and addresses or time stamps, and are
#     only read under a valid bit that is reset.
# Any other flop without an asynchronous reset fails.
def plan_data_registers(path="doc/plan.rst"):
    text = Path(path).read_text()
    section = re.search(r"^Registers without reset\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.M | re.S)
    if not section:
        fail(f"{path} has no section Registers without reset")
    rows = re.findall(r"^   \* - ``(\w+)``\n     - (.+?)\n     - ", section.group(1), re.M | re.S)
    if not rows:
        fail(f"{path}, section Registers without reset: no rows read from its table")
    registers = {}
    for module, cell in rows:
        names = re.findall(r"``(\w+)``", cell)
        if not names or re.sub(r"``\w+``|[,\s]|and", "", cell):
            fail(f"{path}, section Registers without reset: unparsed row for {module}: {cell!r}")
        registers[module] = names
    return registers


RESETS = ["link0_rst_n", "link1_rst_n", "link2_rst_n", "link3_rst_n", "core_rst_n", "ring_rst_n"]
DOMAIN_RESET = {"lclk0": "link0_rst_n", "lclk1": "link1_rst_n", "lclk2": "link2_rst_n",
                "lclk3": "link3_rst_n", "cclk": "core_rst_n", "rclk": "ring_rst_n"}
TASK_NAME = {reset: reset[:-6] for reset in RESETS}

FLOPS = {"$adff", "$adffe", "$dff", "$dffe", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

os.chdir(Path(__file__).resolve().parent.parent)
out = Path("build/reset_known")
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"reset_known FAIL: {message}")
    sys.exit(1)


DATA_REGISTERS = plan_data_registers()


for tool in ["yosys", "iverilog", "vvp", "patch"]:
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")

# kit models, read in place
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
kit = [sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v", sram / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
       sram / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
       sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
for file in kit:
    if not file.is_file():
        fail(f"kit model {file} not found")

# RTL
design = json.load(open("design.json"))
rtl = [file for pattern in design["files"] for file in sorted(Path().glob(pattern))]
if not rtl:
    fail("no RTL files found from design.json")

name = "reset_known"
root = Path(".")
if len(sys.argv) > 1:
    patch_file = Path(sys.argv[1])
    if not patch_file.is_file():
        fail(f"patch {patch_file} not found")
    name = patch_file.stem
    root = out / name
    shutil.rmtree(root, ignore_errors=True)
    for file in rtl:
        (root / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(file, root / file)
    with open(patch_file) as patch_input, open(out / f"{name}.patch.log", "w") as log:
        if subprocess.run(["patch", "-p1", "-d", str(root)], stdin=patch_input, stdout=log, stderr=log).returncode:
            fail(f"{patch_file} does not apply, see {out}/{name}.patch.log")
    print(f"reset_known on the RTL with {patch_file} applied")
sources = [str(root / file) for file in rtl]
work = out / name
work.mkdir(parents=True, exist_ok=True)

# flat netlist of the RTL as Yosys reads it
netlist = work / "flat.json"
script = f"read_verilog {' '.join(sources)}; hierarchy -top {design['top']}; proc; flatten; opt_clean; write_json {netlist}"
if subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode:
    fail(f"yosys failed, see {work}/yosys.log")
top = json.load(open(netlist))["modules"][design["top"]]

port_of = {}
for port, entry in top["ports"].items():
    if entry["direction"] == "input":
        for bit in entry["bits"]:
            port_of[bit] = port

problems = []
driver = {}
instance_module = {}
for cell_name, cell in top["cells"].items():
    if cell["type"] == "$scopeinfo":
        instance_module[cell_name] = re.sub(r"^\$paramod\\([^\\]+)\\.*$", r"\1", cell["attributes"]["module"])
        continue
    for pin, direction in (cell.get("port_directions") or {}).items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                driver[bit] = cell_name
    if cell["type"] == "sg13g2_slgcp_1":
        driver[cell["connections"]["GCLK"][0]] = cell_name

# outputs of the kit's SRAM macros, which Yosys reads without their models
macro_output = set()
for cell_name, cell in top["cells"].items():
    if cell["type"].startswith("RM_IHPSG13_"):
        for pin in ("A_DOUT", "B_DOUT"):
            macro_output |= {bit for bit in cell["connections"].get(pin, []) if not isinstance(bit, str)}
if not macro_output:
    problems.append("no SRAM macro outputs found")

latches = [cell_name for cell_name, cell in top["cells"].items() if cell["type"] in LATCHES]
for cell_name in latches:
    problems.append(f"latch {cell_name} in the RTL")


def clock_root(bit):
    if bit in port_of:
        return port_of[bit], False
    cell = top["cells"].get(driver.get(bit))
    if cell is not None and cell["type"] == "sg13g2_slgcp_1":
        return clock_root(cell["connections"]["CLK"][0])[0], True
    return None, False


def reset_pins(cell):
    kind = cell["type"]
    if kind in ("$adff", "$adffe"):
        return cell["connections"]["ARST"]
    if kind in ("$dffsr", "$dffsre"):
        return cell["connections"]["SET"] + cell["connections"]["CLR"]
    if kind in ("$aldff", "$aldffe") and all(isinstance(bit, str) for bit in cell["connections"]["AD"]):
        return cell["connections"]["ALOAD"]
    return []


# the reset ports that can clear a flop, through logic and through the
# asynchronous clear of the reset synchronizers ahead of it, and, in a
# reset_cross, through the stages that carry the far reset on clock edges
reset_memo = {}


def reset_sources(cell_name, own=False):
    if not own and cell_name in reset_memo:
        return reset_memo[cell_name]
    reset_memo[cell_name] = set()
    found = set()
    pending = [bit for bit in reset_pins(top["cells"][cell_name]) if not isinstance(bit, str)]
    if not own and instance_module.get(instance_of(cell_name)) == "reset_cross":
        pending += [bit for bit in top["cells"][cell_name]["connections"]["D"] if not isinstance(bit, str)]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_of:
            if port_of[bit] in RESETS:
                found.add(port_of[bit])
            continue
        source = driver.get(bit)
        if source is None:
            continue
        cell = top["cells"][source]
        if cell["type"] in FLOPS:
            found |= reset_sources(source)
            # a far reset passes the later stages of a reset_cross as data
            if instance_module.get(instance_of(source)) == "reset_cross":
                pending += [b for b in cell["connections"]["D"] if not isinstance(b, str)]
        elif cell["type"].startswith("$"):
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    pending += [b for b in cell["connections"][pin] if not isinstance(b, str)]
    if own:
        reset_memo.pop(cell_name, None)
    else:
        reset_memo[cell_name] = found
    return found


# whether a flop's asynchronous clear comes from a reset_cross alone
def crossing_end(cell_name):
    drivers = {driver.get(bit) for bit in reset_pins(top["cells"][cell_name]) if not isinstance(bit, str)}
    return bool(drivers) and all(instance_module.get(instance_of(name)) == "reset_cross" for name in drivers)


# the resets that reach a flop's D input as a synchronous clear: a reset_cross
# output within a few levels of logic ahead of it; a flop cell's bits share
# one D cone, so the result is kept per cell
@lru_cache(maxsize=None)
def synchronous_sources(cell_name, depth=6):
    found = set()
    pending = [(bit, 0) for bit in top["cells"][cell_name]["connections"]["D"] if not isinstance(bit, str)]
    seen = set()
    while pending:
        bit, level = pending.pop()
        if bit in seen or level > depth:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if source is None:
            continue
        cell = top["cells"][source]
        if cell["type"] in FLOPS:
            if instance_module.get(instance_of(source)) == "reset_cross":
                found |= reset_sources(source)
            continue
        if cell["type"].startswith("$"):
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    pending += [(b, level + 1) for b in cell["connections"][pin] if not isinstance(b, str)]
    return found


# register names, the reg that the flop's output bit is declared as at the flop's own scope
declarations = {}


def declared_reg(source):
    match = re.match(r"(.+):(\d+)\.", source or "")
    if not match:
        return False
    file, line = match.group(1), int(match.group(2))
    if file not in declarations:
        declarations[file] = Path(file).read_text().splitlines() if Path(file).is_file() else []
    lines = declarations[file]
    return line <= len(lines) and re.search(r"\breg\b", lines[line - 1]) is not None


names_of = defaultdict(list)
for net, entry in top["netnames"].items():
    if entry.get("hide_name"):
        continue
    offset = entry.get("offset", 0)
    width = len(entry["bits"])
    for index, bit in enumerate(entry["bits"]):
        if not isinstance(bit, str):
            position = offset + (width - 1 - index if entry.get("upto") else index)
            names_of[bit].append((net, position, width, entry["attributes"].get("src", "")))


def instance_of(cell_name):
    match = re.match(r"\$flatten\\(.*?)\.\$", cell_name)
    return match.group(1).replace("\\", "") if match else ""


# every flop bit with its register bit, root clock, domain and reset sources
bits = []
for cell_name, cell in top["cells"].items():
    if cell["type"] not in FLOPS:
        continue
    instance = instance_of(cell_name)
    module = instance_module.get(instance, design["top"])
    if instance and instance not in instance_module:
        problems.append(f"{cell_name} is in an instance of no known module")
    cell_file = cell["attributes"].get("src", "").split(":")[0]
    root, gated = clock_root(cell["connections"]["CLK"][0])
    if root not in DOMAIN_RESET:
        problems.append(f"{cell_name} has no root clock among the clock ports")
        continue
    cleared_by = reset_sources(cell_name)
    for index, bit in enumerate(cell["connections"]["Q"]):
        candidates = [entry for entry in names_of.get(bit, [])
                      if entry[3].split(":")[0] == cell_file and declared_reg(entry[3])
                      and entry[0].rsplit(".", 1)[0].startswith(instance)]
        if not candidates:
            problems.append(f"bit {index} of {cell_name} has no register name")
            continue
        register, position, width, _ = min(candidates, key=lambda entry: len(entry[0]))
        local = register[len(instance) + 1:] if instance else register
        bits.append({"register": register, "position": position, "width": width, "local": local,
                     "instance": instance, "module": module, "cell": cell_name, "root": root,
                     "gated": gated, "sources": cleared_by, "type": cell["type"],
                     "d": cell["connections"]["D"][index]})

if not bits:
    fail("no flip-flops found")

# the ring's input stage, without a reset, ungated, D from a top input or another such flop
register_of_bit = {}
for cell_name, cell in top["cells"].items():
    if cell["type"] in FLOPS:
        for bit in cell["connections"]["Q"]:
            register_of_bit[bit] = cell_name
input_stage = set()
changed = True
while changed:
    changed = False
    for entry in bits:
        if entry["cell"] in input_stage or entry["sources"] or entry["gated"]:
            continue
        d = entry["d"]
        if d in port_of or register_of_bit.get(d) in input_stage:
            cell = top["cells"][entry["cell"]]
            if all(b in port_of or register_of_bit.get(b) in input_stage for b in cell["connections"]["D"]):
                input_stage.add(entry["cell"])
                changed = True

# classes, and the resets that clear each bit at its assertion
listed = set()
for entry in bits:
    entry["clears"] = set()
    entry["also"] = set()
    capture = all(bit in macro_output for bit in top["cells"][entry["cell"]]["connections"]["D"])
    if entry["local"] in DATA_REGISTERS.get(entry["module"], []):
        entry["class"] = "data"
        listed.add((entry["module"], entry["local"]))
    elif entry["cell"] in input_stage:
        entry["class"] = "input stage"
    elif capture and not entry["sources"]:
        entry["class"] = "data"
    else:
        entry["class"] = "memory capture" if capture else "reset"
        if entry["module"] == "reset_sync":
            entry["clears"] = set(entry["sources"])
        elif entry["module"] == "reset_cross":
            entry["clears"] = reset_sources(entry["cell"], own=True)
            entry["also"] = set(entry["sources"]) - entry["clears"]
        elif DOMAIN_RESET[entry["root"]] not in entry["sources"] and crossing_end(entry["cell"]):
            # a crossing's far end that only another domain's reset clears,
            # through a reset_cross on this clock, by the end of its length
            entry["also"] = set(entry["sources"])
        else:
            entry["clears"] = {DOMAIN_RESET[entry["root"]]}
        # far ends by place and clock. A reset synchronizer belongs to the reset
        # it carries, a synchronizer of the far side's state takes that side's
        # cleared value on its own edges, and a memory capture is judged for
        # its own reset only.
        link = re.match(r"u_link(\d)\.", entry["register"])
        far = entry["module"] not in ("reset_sync", "reset_cross", "sync_2ff") and entry["class"] == "reset"
        if far and link and entry["root"] == "cclk":
            entry["also"].add(f"link{link.group(1)}_rst_n")
        if far and link and entry["root"].startswith("lclk") and ".u_ebuf." in entry["register"] + ".":
            entry["also"].add("core_rst_n")

for module, registers in DATA_REGISTERS.items():
    for register in registers:
        if (module, register) not in listed:
            problems.append(f"data register {module}.{register} is not in the RTL")

# the RTL must clear each register with the resets above
reported = set()
for entry in bits:
    if entry["class"] not in ("reset", "memory capture") or entry["register"] in reported:
        continue
    if not entry["sources"]:
        problems.append(f"{entry['register']} on {entry['root']} has no asynchronous reset")
        reported.add(entry["register"])
        continue
    missing = (entry["clears"] | entry["also"]) - entry["sources"] - synchronous_sources(entry["cell"])
    if missing:
        problems.append(f"{entry['register']} on {entry['root']} is not cleared by {', '.join(sorted(missing))}")
        reported.add(entry["register"])

# register listing
registers = defaultdict(list)
for entry in bits:
    registers[entry["register"]].append(entry)
with open(work / "registers.txt", "w") as listing:
    for register in sorted(registers):
        entries = registers[register]
        first = entries[0]
        listing.write(f"{register} bits {len(entries)} of {first['width']} {first['root']} {first['class']}"
                      f" clears {','.join(sorted(first['clears'])) or '-'}"
                      f" also {','.join(sorted(first['also'])) or '-'}"
                      f" rtl {','.join(sorted(first['sources'])) or '-'}\n")


# bench tasks that poison the registers and check them
def references(selected):
    by_register = defaultdict(list)
    for entry in selected:
        by_register[entry["register"]].append(entry)
    for register in sorted(by_register):
        entries = by_register[register]
        if len(entries) == entries[0]["width"]:
            yield register, f"dut.{register}"
        else:
            for entry in sorted(entries, key=lambda entry: entry["position"]):
                yield f"{register}[{entry['position']}]", f"dut.{register}[{entry['position']}]"


def check_task(task, selected):
    lines = [f"task {task};", "begin"]
    count = 0
    for label, reference in references(selected):
        lines.append(f"    if (^{reference} === 1'bx) unknown(\"{label}\");")
        count += 1
    lines += [f"    checked = checked + {count};", "end", "endtask", ""]
    return lines


generated = ["// generated by scripts/reset_known.py", ""]
checked_bits = [entry for entry in bits if entry["class"] != "data"]
# a far end takes the reset through a reset_cross on its own clock edges, so
# it keeps its value at the assertion and is not poisoned there
for reset in RESETS:
    domain = [entry for entry in bits
              if reset in entry["clears"]
              or (entry["class"] != "reset" and DOMAIN_RESET[entry["root"]] == reset)]
    generated += [f"task poison_{TASK_NAME[reset]};", "begin"]
    for label, reference in references(domain):
        generated.append(f"    {reference} = 'bx;")
    generated += ["end", "endtask", ""]
    generated += check_task(f"check_{TASK_NAME[reset]}", [entry for entry in bits if reset in entry["clears"]])
    generated += check_task(f"check_{TASK_NAME[reset]}_end",
                            [entry for entry in checked_bits if entry["class"] != "memory capture"
                             or reset in entry["clears"] or reset in entry["also"]])
generated += check_task("check_all", checked_bits)
generated += check_task("check_after", [entry for entry in checked_bits if entry["class"] != "memory capture"])
(work / "registers.vh").write_text("\n".join(generated))

counts = defaultdict(int)
for entry in bits:
    counts[entry["class"]] += 1
print(f"{len(bits)} flop bits in {len(registers)} registers: {counts['reset']} cleared by a reset, "
      f"{counts['memory capture']} memory captures with a reset, {counts['input stage']} in the ring's input stage, "
      f"{counts['data']} in data registers")
for reset in RESETS:
    cleared = sum(1 for entry in bits if reset in entry["clears"])
    also = sum(1 for entry in bits if reset in entry["also"] and reset not in entry["clears"])
    print(f"{reset} clears {cleared} bits at its assertion and {also} more by the end of its length")
for problem in problems:
    print(f"FAIL {problem}")

# build and run
vvp = work / "sim.vvp"
log = work / "sim.log"
for file in (vvp, log):
    if file.exists():
        file.unlink()
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_known_tb", "-I", str(work),
                        "-o", str(vvp), "tests/reset_known_tb.v"] + sources + [str(file) for file in kit],
                       capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode:
    print("\n".join((build.stdout + build.stderr).splitlines()[-30:]))
    fail(f"iverilog failed, see {work}/build.log")
if re.search(r"delayed signal .* will not be driven", build.stdout + build.stderr):
    fail(f"{shutil.which('iverilog')} does not drive the cell models' delayed signals, Icarus 13 or later is needed")

try:
    run = subprocess.run(["vvp", "-n", str(vvp)], capture_output=True, text=True, timeout=300)
except subprocess.TimeoutExpired:
    fail("vvp ran past 300 s")
log.write_text(run.stdout + run.stderr)
print(run.stdout, end="")
if run.returncode:
    fail(f"vvp ended with status {run.returncode}, see {log}")
if not re.search(r"^reset_known_tb PASS$", run.stdout, re.M):
    fail(f"no PASS verdict in {log}")
if problems:
    fail(f"{len(problems)} registers or rules do not match the RTL")
print("reset_known PASS")
