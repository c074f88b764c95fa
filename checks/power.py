#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import time
from pathlib import Path

import common

LIMIT_PERCENT = 15.0
LEAST_ANNOTATED = 0.95
RUNS = ["idle", "workload"]
HAND_MODELS = {"sg13g2_slgcp_1", "sg13g2_dllrq_1"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/6_final.v", help="final netlist, written from the database")
parser.add_argument("--spef", help="extracted parasitics of the final netlist")
parser.add_argument("--fault", help="netlist fault from tests/cases, a perl substitution")
parser.add_argument("--work", help="scratch folder")
parser.add_argument("--syn-period", type=float, required=True, help="clk_syn period in ns")
parser.add_argument("--sdc", required=True, help="the configuration's constraints, read for the clocks")
arguments = parser.parse_args()
begin = time.time()

for name in ["yosys", "verilator", "sta", "perl"]:
    common.tool(name)
for name in ["FLOW_HOME", "PDK_ROOT"]:
    if name not in os.environ:
        common.fail(f"{name} is not set")
work = Path(arguments.work).resolve() if arguments.work else common.workspace("power")
work.mkdir(parents=True, exist_ok=True)

# inputs
netlist = Path(arguments.netlist).resolve()
common.require(netlist)
if arguments.fault:
    netlist = common.faulty_netlist(work, netlist, arguments.fault)
spef = ""
if arguments.spef:
    spef = Path(arguments.spef).resolve()
    common.require(spef)
cell_liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
macros = common.design()["macros"]
sram_liberty = [Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
                for name in macros]
common.require(cell_liberty, *sram_liberty)
common.check_periods(arguments.sdc, {"clk_syn": arguments.syn_period})
period = arguments.syn_period
print(f"netlist {netlist}")
print(f"parasitics {spef if spef else 'none, pin capacitance only'}")

# instances and their masters
text = netlist.read_text(errors="replace")
statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
masters = {}
for match in statement.finditer(text):
    masters[match.group(2).lstrip("\\")] = match.group(1)
macro_count = sum(1 for master in masters.values() if master.startswith("RM_IHPSG13_"))
print(f"{len(masters)} instances, {macro_count} of them macros")

# Verilator cannot read the kit's UDP models, so the cells are modelled from the Liberty functions. The clock gate
# and the lockup latch have no function there and are modelled by hand in power_cells.sv.
liberty_models = work / "liberty_models.v"
liberty_models.unlink(missing_ok=True)
script = f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {liberty_models}"
if common.run(["yosys", "-q", "-p", script], work / "models.log", 300) != 0 or not liberty_models.is_file():
    common.fail(f"yosys did not write the cell models, see {work / 'models.log'}")

# Only cell ports are traced, since a port is what the timer annotates.
header = re.compile(r"^module\s+(\w+)\s*\(([^;]*?)\);", re.MULTILINE | re.DOTALL)
declaration = re.compile(r"^\s*(?:reg|wire)\s+(?:\[[^\]]*\]\s*)?(\S+);")
models = []
ports = {}
for block in re.findall(r"^module .*?^endmodule\n", liberty_models.read_text(), re.MULTILINE | re.DOTALL):
    name, port_list = header.match(block).groups()
    if name in HAND_MODELS:
        continue
    ports[name] = {port.strip() for port in port_list.split(",")}
    lines = block.splitlines()
    for index, line in enumerate(lines):
        found = declaration.match(line)
        if found and found.group(1) not in ports[name]:
            lines.insert(index, "  /*verilator tracing_off*/")
            lines.insert(-1, "  /*verilator tracing_on*/")
            break
    models.append("\n".join(lines) + "\n")
cell_models = work / "cell_models.v"
cell_models.write_text("`timescale 1ns / 1ps\n" + "\n".join(models))
hand_models = common.ROOT / "checks" / "power_cells.sv"
for name, port_list in header.findall(hand_models.read_text()):
    ports[name] = set(re.findall(r"(\w+)\s*(?:,|$)", port_list.strip()))
sram_models = common.sram_models()
for path in sram_models:
    for name, port_list in header.findall(path.read_text(errors="replace")):
        ports[name] = {port.strip() for port in port_list.split(",")}
unmodelled = sorted({master for master in masters.values() if master not in ports})
if unmodelled:
    common.fail(f"no simulation model for {', '.join(unmodelled)}")

# simulator, rebuilt only when a source or the command changes
binary = work / "obj" / "power_sim"
build = [
    "verilator", "--cc", "--exe", "--build", "-j", "4", "--timing", "--trace-saif", "--trace-underscore",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "--top-module", "canakkale_pns_tb", "-Mdir", work / "obj", "-o", "power_sim",
    common.ROOT / "checks" / "power.vlt", common.ROOT / "checks" / "power_main.cpp",
    *[common.ROOT / name for name in common.design()["bench"]["files"]],
    netlist, cell_models, hand_models, *sram_models,
]
digest = hashlib.sha256(" ".join(str(part) for part in build).encode())
for part in build:
    if Path(part).is_file():
        digest.update(Path(part).read_bytes())
stamp = work / "obj" / "sources.sha256"
if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
    print("simulator up to date")
else:
    stamp.unlink(missing_ok=True)
    start = time.time()
    if common.run(build, work / "build.log", 3600) != 0 or not binary.is_file():
        common.fail(f"verilator failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"simulator built in {time.time() - start:.0f} s")


def run_parallel(commands, timeout):
    processes = {}
    for name, (command, log, settings) in commands.items():
        output = open(log, "w")
        processes[name] = (subprocess.Popen([str(part) for part in command], cwd=common.ROOT, stdout=output,
                                            stderr=subprocess.STDOUT, env={**os.environ, **settings}), output)
    codes = {}
    for name, (process, output) in processes.items():
        try:
            codes[name] = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            for other, _ in processes.values():
                other.kill()
            common.fail(f"{name} did not finish within {timeout} s, see {commands[name][1]}")
        output.close()
    return codes


# simulation of both runs on the netlist
# A bench error does not end the run, so that the power of a failing netlist is still reported.
start = time.time()
simulations = {}
for run in RUNS:
    (work / f"{run}.saif").unlink(missing_ok=True)
    command = [binary, "+verilator+error+limit+1000", f"+test={run}", f"+period_ns={period}", f"+window={run}",
               f"+activity={work / f'{run}.saif'}"]
    simulations[run] = (command, work / f"{run}_sim.log", {})
run_parallel(simulations, 3600)
windows = {}
problems = []
for run in RUNS:
    log = simulations[run][1].read_text(errors="replace")
    printed = []
    for edge in ["start", "end"]:
        figure = re.search(rf"^FIGURE {run}_{edge}_ns (\d+)$", log, re.MULTILINE)
        if not figure:
            common.fail(f"the {run} run printed no {run}_{edge}_ns line, see {simulations[run][1]}")
        printed.append(int(figure.group(1)))
    found = re.search(rf"^POWER_SIM window {run} ([\d.]+) to ([\d.]+) ns$", log, re.MULTILINE)
    if not found or not (work / f"{run}.saif").is_file():
        common.fail(f"no activity written for the {run} window, see {simulations[run][1]}")
    windows[run] = (float(found.group(1)), float(found.group(2)))
    if any(abs(traced - figure) > 1.0 for traced, figure in zip(windows[run], printed)):
        common.fail(f"{run}: activity traced from {windows[run][0]} to {windows[run][1]} ns, the bench printed "
                    f"{printed[0]} to {printed[1]} ns")
    passed = re.search(r"^BENCH PASS$", log, re.MULTILINE)
    print(f"{run}: window {windows[run][0]:.0f} to {windows[run][1]:.0f} ns, bench {'passes' if passed else 'fails'}")
    if not passed:
        problems.append(f"the {run} run fails on the netlist, see {simulations[run][1]}")
print(f"simulation {time.time() - start:.0f} s")


# SAIF to one line a pin; the timer's own SAIF reader cannot take the '/' in flat instance names
def pin_activity(saif, output):
    scope = ["TOP", "canakkale_pns_tb", "dut"]
    entry = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
    stack = []
    duration = None
    unit = None
    written = 0
    with open(saif) as lines, open(output, "w") as result:
        for line in lines:
            content = line.strip()
            indent = len(line) - len(line.lstrip())
            if content.startswith("(INSTANCE "):
                stack.append((content[10:], indent))
            elif content.startswith("(DURATION "):
                duration = int(content[10:-1])
            elif content.startswith("(TIMESCALE "):
                scale = re.fullmatch(r"\(TIMESCALE (1|10|100) ?(fs|ps|ns)\)", content)
                if not scale:
                    common.fail(f"unknown {content} in {saif}")
                unit = int(scale.group(1)) * units[scale.group(2)]
            elif content == ")":
                if stack and stack[-1][1] == indent:
                    stack.pop()
            elif len(stack) == 4 and [name for name, _ in stack[:3]] == scope:
                found = entry.match(content)
                instance = stack[3][0]
                if not found or instance not in masters or duration is None or unit is None:
                    continue
                name = found.group(1).replace("\\[", "[").replace("\\]", "]")
                if name.split("[")[0] not in ports[masters[instance]]:
                    continue
                high, toggles = int(found.group(2)), int(found.group(3))
                result.write(f"{instance}/{name} {toggles / (duration * unit):.6g} {high / duration:.6g}\n")
                written += 1
    if duration is None or written == 0:
        common.fail(f"no cell activity in {saif}")
    return written


for run in RUNS:
    count = pin_activity(work / f"{run}.saif", work / f"{run}_activity.txt")
    print(f"{run}: {count} pin activities")

# power at the typical corner, both runs side by side
start = time.time()
analyses = {}
for run in RUNS:
    (work / f"{run}_power.json").unlink(missing_ok=True)
    (work / f"{run}_power_macros.json").unlink(missing_ok=True)
    settings = {
        "POWER_LIBERTY": " ".join(str(path) for path in [cell_liberty, *sram_liberty]),
        "POWER_NETLIST": str(netlist),
        "POWER_SPEF": str(spef),
        "POWER_SDC": str(Path(arguments.sdc).resolve()),
        "POWER_ACTIVITY": str(work / f"{run}_activity.txt"),
        "POWER_REPORT": str(work / f"{run}_power"),
    }
    analyses[run] = (["sta", "-no_init", "-no_splash", "-exit", common.ROOT / "checks" / "power.tcl"],
                     work / f"{run}_sta.log", settings)
codes = run_parallel(analyses, 1800)
print(f"power analysis {time.time() - start:.0f} s")

standard_cell = {}
for run in RUNS:
    log_path = analyses[run][1]
    log = log_path.read_text(errors="replace")
    if codes[run] != 0 or re.search(r"^Error", log, re.MULTILINE):
        common.fail(f"sta failed on the {run} run, see {log_path}")
    loaded = re.search(r"^activity loaded (\d+) missing (\d+)$", log, re.MULTILINE)
    annotation = re.search(r"^activity loaded.*?\n(.*?)^Group", log, re.MULTILINE | re.DOTALL)
    counts = dict((origin, int(count)) for origin, count in
                  re.findall(r"^(\w+)\s+(\d+)$", annotation.group(1) if annotation else "", re.MULTILINE))
    parasitics = re.search(r"^Found (\d+) unannotated drivers", log, re.MULTILINE)
    if spef and not parasitics:
        common.fail(f"no parasitic annotation report in {log_path}")
    macro_line = re.search(r"^macros (\d+)$", log, re.MULTILINE)
    try:
        design = json.loads((work / f"{run}_power.json").read_text())
        instances = json.loads((work / f"{run}_power_macros.json").read_text())
        total = design["Total"]["total"]
        macro_power = sum(instance["total"] for instance in instances)
    except (OSError, ValueError, KeyError, TypeError) as error:
        common.fail(f"unreadable power report of the {run} run ({error}), see {log_path}")
    if not loaded or "unannotated" not in counts or not macro_line:
        common.fail(f"unparsed sta output of the {run} run, see {log_path}")
    if int(macro_line.group(1)) != macro_count or len(instances) != macro_count:
        common.fail(f"{run}: {macro_line.group(1)} macros in the timer, {macro_count} in the netlist")
    annotated = sum(count for origin, count in counts.items() if origin != "unannotated")
    share = annotated / max(1, annotated + counts["unannotated"])
    standard_cell[run] = total - macro_power
    groups = ", ".join(f"{group.lower()} {design[group]['total'] * 1e3:.3f}" for group in
                       ["Sequential", "Combinational", "Clock"])
    if parasitics:
        print(f"{run}: {parasitics.group(1)} drivers without parasitics")
    print(f"{run}: {loaded.group(1)} pins set, {loaded.group(2)} not found, {share:.1%} of pins annotated; "
          f"total {total * 1e3:.3f} mW, macros {macro_power * 1e3:.3f} mW, standard cells "
          f"{standard_cell[run] * 1e3:.3f} mW ({groups} mW by group)")
    if int(loaded.group(2)) > 0:
        problems.append(f"{run}: {loaded.group(2)} traced pins not found in the netlist, see {log_path}")
    if share < LEAST_ANNOTATED:
        problems.append(f"{run}: activity annotates {share:.1%} of pins, at least {LEAST_ANNOTATED:.0%} needed")

if standard_cell["workload"] <= 0:
    common.fail("no workload power")
ratio = 100.0 * standard_cell["idle"] / standard_cell["workload"]
verdict = "PASS" if ratio <= LIMIT_PERCENT and not problems else "FAIL"
print(f"check took {time.time() - begin:.0f} s")
print(f"power: idle {standard_cell['idle'] * 1e3:.3f} mW, workload {standard_cell['workload'] * 1e3:.3f} mW, "
      f"ratio {ratio:.1f}% (limit {LIMIT_PERCENT:.0f}%) {verdict}")
for problem in problems:
    print(f"FAIL: {problem}")
if verdict != "PASS":
    raise SystemExit(1)
