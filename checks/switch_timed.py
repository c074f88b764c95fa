#!/usr/bin/env python3
import argparse
import atexit
import os
import re
import statistics
import subprocess
from pathlib import Path

import common

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final database, for the SDF and the arrivals")
parser.add_argument("--netlist", required=True, help="final netlist written from the same database")
parser.add_argument("--spef", help="parasitics in place of the placement estimate")
parser.add_argument("--fault", help="netlist fault from tests/cases, a perl substitution")
parser.add_argument("--sdf-fault", action="append", default=[],
                    help="SDF fault from tests/cases, a perl substitution run on every corner's SDF, repeatable")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--work", help="scratch folder")
parser.add_argument("--syn-period", type=float, required=True, help="clk_syn period in ns")
parser.add_argument("--ref-period", type=float, required=True, help="clk_ref period in ns")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

# the testbench holds each clock low for half a period after its start, so it rises at start + period / 2
SOURCES = {"clk_syn": (1.3, arguments.syn_period), "clk_ref": (0.6, arguments.ref_period)}
PROBE = "u_clock_control/u_test_mux_core/u_cell"
MUX = "u_clock_control/u_clock_mux/"
MUX_GATES = [MUX + "u_syn_and", MUX + "u_ref_and", MUX + "u_output_or", PROBE]
SWITCHES = 11
MATCH = 0.003
SPREAD = 0.002
STEADY_MINIMUM = 50
SETTLE = 20.0
STARTUP = 200.0
PROBLEMS_SHOWN = 12
ENVIRONMENT = ["PROJECT_ROOT", "PLATFORM_DIR", "CORNERS", "SDC_FILE", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER"]

# the corner picks the SDF value Icarus annotates
SELECTION = {"slow": "max", "fast": "min"}

bench = common.ROOT / "checks" / "switch_tb.sv"
script = common.ROOT / "checks" / "switch_timed.tcl"
cell_library = Path(os.environ.get("PLATFORM_DIR", "")) / "verilog" / "sg13g2_stdcell.v"
for name in ENVIRONMENT:
    if name not in os.environ:
        common.fail(f"{name} is not set, run this through make check-switch-timed")
for tool in ["openroad", "iverilog", "vvp", "perl"]:
    common.tool(tool)
for corner in arguments.corners:
    if corner not in SELECTION:
        common.fail(f"unknown corner {corner}")
odb = Path(arguments.odb).resolve()
netlist = Path(arguments.netlist).resolve()
common.require(odb, netlist, cell_library, bench, script)
if arguments.spef:
    common.require(arguments.spef)
common.check_periods(os.environ["SDC_FILE"], {clock: period for clock, (_, period) in SOURCES.items()})
work = Path(arguments.work).resolve() if arguments.work else common.workspace("switch_timed")
work.mkdir(parents=True, exist_ok=True)


def faulty(source, fault, target):
    with open(target, "w") as output:
        result = subprocess.run(["perl", "-0p", str(Path(fault).resolve()), str(source)], stdout=output)
    if result.returncode != 0 or Path(target).read_bytes() == Path(source).read_bytes():
        common.fail(f"{fault} changes nothing in {source}")
    print(f"{Path(source).name} with the fault of {fault}")
    return Path(target)


# Icarus splits SDF paths at every dot and looks up bus bits in escaped names, so every escaped identifier of the
# netlist becomes a plain one, and the SDF follows the same table
def plain_names(text):
    escaped = re.compile(r"\\(\S+)\s")
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", escaped.sub(" ", text)))
    table = {}

    def rename(match):
        body = match.group(1)
        if body not in table:
            name = re.sub(r"\W", "_", body)
            if not re.match(r"[A-Za-z_]", name):
                name = "_" + name
            while name in taken:
                name += "_"
            taken.add(name)
            table[body] = name
        return table[body] + " "

    return escaped.sub(rename, text), table


def plain(name, table):
    return table.get(name, name)


# cell pins and sequential cells, from the kit's models
def cell_kinds(models):
    outputs = {}
    sequential = set()
    for block in re.split(r"^module ", models, flags=re.MULTILINE)[1:]:
        cell = block.split()[0]
        declared = re.findall(r"^\s*output\s+([^;]+);", block, re.MULTILINE)
        outputs[cell] = {pin.strip() for line in declared for pin in line.split(",")}
        if re.search(r"^\s*ihp_(dff|latch)", block, re.MULTILINE):
            sequential.add(cell)
    return outputs, sequential


# The probe's fan-in is traced back through gates, through the clock trees into the mux and through the mux's
# own flops and select logic, and stops at every other flop. Only this cone is annotated, because the rest of the
# design at zero delay behind a delayed clock tree would race, and Icarus needs hours for the whole SDF.
def probe_cone(text, table, outputs, sequential):
    instances = {}
    drivers = {}
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE))
    pattern = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((\s*\..*?)\);", re.MULTILINE | re.DOTALL)
    for cell, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) and net:
                drivers[net] = name
    start = plain(PROBE, table)
    original = {name: body for body, name in table.items()}
    if start not in instances:
        common.fail(f"no instance {PROBE} in the netlist")
    cone = set()
    queue = [start]
    while queue:
        name = queue.pop()
        if name in cone:
            continue
        cone.add(name)
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            while net in aliases and net not in drivers:
                net = aliases[net]
            driver = drivers.get(net)
            if driver is None or driver in cone:
                continue
            driver_cell = instances[driver][0]
            if driver_cell not in outputs:
                continue
            if driver_cell in sequential and not original.get(driver, driver).startswith(MUX):
                continue
            queue.append(driver)
    return cone, instances


# sdf
def unescape(path):
    return re.sub(r"\\(.)", r"\1", path)


def split_pin(path):
    match = re.match(r"((?:\\.|[^/\\])*)/(\S+)$", path)
    return (unescape(match.group(1)), match.group(2)) if match else (None, path)


# Icarus takes no timing checks and rejects some conditions, and applies a condition's delay to every path
# between the same pins anyway, so a conditional arc is dropped where the arc also has an unconditional delay
def simple_cell(block):
    block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)", "", block, flags=re.DOTALL)
    plain_arcs = set(re.findall(r"^    \(IOPATH (\S+) (\S+) ", block, re.MULTILINE))

    def condition(match):
        if (match.group(1), match.group(2)) in plain_arcs:
            return ""
        return f"\n    (IOPATH {match.group(1)} {match.group(2)} {match.group(3)})"

    return re.sub(r"\n    \(COND [^\n]*\n\s*\(IOPATH (\S+) (\S+) ([^\n]*)\)\)", condition, block)


def cone_sdf(text, cone, table, target):
    text = text.rstrip()
    if not text.endswith(")"):
        common.fail(f"{target} is cut short")
    blocks = re.split(r"\n (?=\(CELL\n)", text[:-1].rstrip())
    kept = []
    interconnects = 0
    cells = {}
    for block in blocks[1:]:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        instance = unescape(match.group(1).strip()) if match else ""
        if instance == "":
            lines = []
            for line in block.splitlines():
                parts = line.split()
                if len(parts) >= 3 and parts[0] == "(INTERCONNECT":
                    sink, sink_pin = split_pin(parts[2])
                    if sink is None or plain(sink, table) not in cone:
                        continue
                    source, source_pin = split_pin(parts[1])
                    parts[1] = source_pin if source is None else f"{plain(source, table)}/{source_pin}"
                    parts[2] = f"{plain(sink, table)}/{sink_pin}"
                    line = "    " + " ".join(parts)
                    interconnects += 1
                lines.append(line)
            kept.append("\n".join(lines))
        elif plain(instance, table) in cone:
            name = plain(instance, table)
            block = simple_cell(block.replace(match.group(0), f"(INSTANCE {name})"))
            cells[name] = block
            kept.append(block)
    Path(target).write_text(blocks[0] + "\n " + "\n ".join(kept) + "\n)\n")
    return cells, interconnects


# the mux gates must carry the delays of both sources, not the zeros of a disabled arc
def check_mux_arcs(cells, table, corner):
    for gate in MUX_GATES:
        block = cells.get(plain(gate, table))
        if block is None:
            common.fail(f"{corner} SDF has no entry for {gate}")
        for arc in re.findall(r"\(IOPATH (\S+) X ([^\n]*)\)", block):
            values = [float(value) for value in re.findall(r"-?\d+\.\d+", arc[1])]
            if arc[0] in ("A", "B", "A0") and (len(values) < 2 or min(values) <= 0.0):
                common.fail(f"{corner} SDF gives {gate} {arc[0]} to X no delay: {arc[1]}")


def sta_sessions(corner, sdf):
    sessions = []
    for mode in ["syn", "ref"]:
        environment = dict(os.environ, SIGNOFF_MODE=mode, SWITCH_CORNER=corner, SWITCH_ODB=str(odb),
                           SWITCH_SPEF=str(Path(arguments.spef).resolve()) if arguments.spef else "",
                           SWITCH_SDF=str(sdf) if mode == "syn" else "")
        log = work / f"sta_{corner}_{mode}.log"
        command = ["openroad", "-no_init", "-threads", "2", "-exit", str(script)]
        with open(log, "w") as output:
            sessions.append((mode, log, subprocess.Popen(command, cwd=common.ROOT, env=environment, stdout=output,
                                                         stderr=subprocess.STDOUT)))
    arrivals = {}
    gating = {}
    for mode, log, process in sessions:
        try:
            code = process.wait(timeout=1200)
        except subprocess.TimeoutExpired:
            process.kill()
            common.fail(f"openroad did not finish within 1200 s, see {log}")
        text = log.read_text(errors="replace")
        if code != 0 or re.search(r"^\[ERROR|^Error", text, re.MULTILINE):
            common.fail(f"openroad failed in mode {mode} at the {corner} corner, see {log}")
        for line in text.splitlines():
            match = re.match(r"arrival \S+ (\S+) (\S+) \((\S+) (\^|v)\) r (\S+) f (\S+)$", line)
            if match:
                arrivals[(match.group(1), match.group(2), match.group(3), match.group(4))] = (
                    match.group(5), match.group(6))
            match = re.match(r"gating \S+ (\S+) (max|min) (\S+)$", line)
            if match:
                gating[(match.group(1), match.group(2))] = match.group(3)
        for delay in ("max", "min"):
            if (mode, delay) not in gating:
                common.fail(f"no clock gating line for mode {mode} in {log}")
    return arrivals, gating


def window(values):
    low, high = values.split(":")
    return float(low), float(high)


# Steady phases at the probe from STA: the high phase runs from the rise that follows the source's rise to the
# fall that follows its fall, with the early and the late arrivals taken in turn.
def sta_phases(arrivals, mode, clock):
    period = SOURCES[clock][1]
    pin = f"{PROBE}/X"
    try:
        rise = window(arrivals[(mode, pin, clock, "^")][0])
        fall = window(arrivals[(mode, pin, clock, "v")][1])
    except (KeyError, ValueError):
        common.fail(f"no arrival of {clock} at {pin} in mode {mode}")
    early = fall[0] - rise[0]
    late = fall[1] - rise[1]
    return {"rise": rise, "fall": fall, "high": (early, late), "low": (period - early, period - late)}


def simulate(corner, netlist_file, sdf, probe):
    image = work / f"switch_{corner}.vvp"
    build = [
        "iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{SELECTION[corner]}", "-DFUNCTIONAL", "-DNETLIST",
        "-DTIMED",
        f'-DSDF_FILE="{sdf}"', f"-DCORE_CLOCK={probe}", f"-DSYN_PERIOD_NS={arguments.syn_period}",
        f"-DREF_PERIOD_NS={arguments.ref_period}", "-s", "switch_tb", "-o", image,
        bench, netlist_file, work / "cells.v", *common.sram_models(),
    ]
    log = work / f"build_{corner}.log"
    if common.run(build, log, 900) != 0:
        common.fail(f"iverilog failed at the {corner} corner, see {log}")
    edges = work / f"edges_{corner}.txt"
    edges.unlink(missing_ok=True)
    log = work / f"run_{corner}.log"
    command = ["vvp", "-n", image, f"+seed={arguments.seed}", f"+edges={edges}"]
    process = subprocess.Popen([str(part) for part in command], cwd=common.ROOT, stdout=open(log, "w"),
                               stderr=subprocess.STDOUT)
    started.append(process)
    return process, log, edges


# a failure in one corner must not leave the other corner's simulation running
started = []


@atexit.register
def stop_simulations():
    for process in started:
        if process.poll() is None:
            process.kill()


def source_of(time, rising, clock, latency):
    start, period = SOURCES[clock]
    offset = (start + period / 2.0 if rising else start) + latency
    error = (time - offset) % period
    return min(error, period - error) <= MATCH


def latency_of(time, rising, clock):
    start, period = SOURCES[clock]
    return (time - (start + period / 2.0 if rising else start)) % period


def judge(corner, log, edges, sta):
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    sdf_messages = [line for line in lines if "SDF" in line or "vpi_" in line]
    if sdf_messages:
        problems.append(f"{len(sdf_messages)} SDF messages, the first: {sdf_messages[0]}")
    if "SWITCH PASS" not in lines:
        problems.append("the testbench does not pass (see its log)")

    selects = {}
    handovers = {}
    endings = {}
    for line in lines:
        match = re.match(r"switch (\d+): .*, select at ([\d.]+) ns", line)
        if match:
            selects[int(match.group(1))] = float(match.group(2))
        match = re.match(r"switch (\d+): .*, handover seen at ([\d.]+) ns", line)
        if match:
            handovers[int(match.group(1))] = float(match.group(2))
        match = re.match(r"switch (\d+): .*, ends on (clk_\w+)", line)
        if match:
            endings[int(match.group(1))] = match.group(2)
    numbers = sorted(set(selects) & set(handovers) & set(endings))
    if len(numbers) != SWITCHES:
        problems.append(f"{len(numbers)} of {SWITCHES} switches seen with select, handover and ending")
        return None, problems

    if not edges.is_file():
        problems.append(f"no edge file {edges}")
        return None, problems
    events = []
    for line in edges.read_text().splitlines():
        time, value = line.split()
        if value not in ("0", "1"):
            problems.append(f"probe is {value} at {time} ns")
            continue
        events.append((float(time), value == "1"))
    pulses = [(first[0], second[0], first[1]) for first, second in zip(events, events[1:])]

    # windows: start-up, then each switch from its select to the handover seen in STATUS
    windows = [("start", 0.0, events[0][0] + STARTUP if events else 0.0)]
    for number in numbers:
        windows.append((f"switch {number}", selects[number] - SETTLE, handovers[number]))
    running = ["clk_ref"] + [endings[number] for number in numbers]
    steady = {clock: {True: [], False: []} for clock in SOURCES}
    latency = {clock: {True: [], False: []} for clock in SOURCES}
    around = {name: [] for name, _, _ in windows}
    for begin, end, high in pulses:
        inside = [name for name, first, last in windows if begin < last and end > first]
        if inside:
            around[inside[0]].append((begin, end, high))
            continue
        segment = sum(1 for _, first, _ in windows[1:] if begin >= first)
        clock = running[segment]
        steady[clock][high].append(end - begin)
        latency[clock][high].append(latency_of(begin, high, clock))

    result = {"steady": {}, "switches": {}}
    shortest = {}
    for clock in SOURCES:
        for high in (True, False):
            widths = steady[clock][high]
            level = "high" if high else "low"
            if len(widths) < STEADY_MINIMUM:
                problems.append(f"{len(widths)} steady {level} phases of {clock}")
                shortest[(clock, high)] = None
                continue
            if max(widths) - min(widths) > SPREAD:
                problems.append(f"steady {level} phases of {clock} range from {min(widths):.3f} to "
                                f"{max(widths):.3f} ns")
            delays = latency[clock][high]
            if max(delays) - min(delays) > SPREAD:
                problems.append(f"{clock} reaches the probe after {min(delays):.3f} to {max(delays):.3f} ns "
                                f"({'rising' if high else 'falling'})")
            shortest[(clock, high)] = min(widths)
            result["steady"][(clock, level)] = (min(widths), len(widths), statistics.median(delays))

    # the simulated arrival at the probe has to lie within STA's early and late arrivals
    for clock, mode in (("clk_syn", "syn"), ("clk_ref", "ref")):
        phases = sta[mode][clock]
        for high, edge in ((True, "rise"), (False, "fall")):
            entry = result["steady"].get((clock, "high" if high else "low"))
            if entry is None:
                continue
            arrival = entry[2] + (0.0 if high else SOURCES[clock][1] / 2.0)
            early, late = phases[edge]
            if not early - 0.05 <= arrival <= late + 0.05:
                problems.append(f"{clock} {edge} reaches the probe {arrival:.3f} ns after its edge in simulation, "
                                f"STA gives {early:.3f} to {late:.3f} ns, so the delays are not annotated as written")

    if any(value is None for value in shortest.values()):
        return result, problems
    delays = {(clock, high): statistics.median(latency[clock][high]) for clock in SOURCES for high in (True, False)}
    for name, first, last in windows:
        shortest_pulse = None
        for begin, end, high in around[name]:
            width = end - begin
            sources = {clock for clock in SOURCES if source_of(begin, high, clock, delays[(clock, high)])}
            sources |= {clock for clock in SOURCES if source_of(end, not high, clock, delays[(clock, not high)])}
            if sources:
                limit = min(shortest[(clock, high)] for clock in sources)
            else:
                limit = max(shortest[(clock, high)] for clock in SOURCES)
            level = "high" if high else "low"
            if width < limit - SPREAD:
                owner = " or ".join(sorted(sources)) if sources else "neither source"
                problems.append(f"{name}: {level} pulse of {width:.3f} ns ending at {end:.3f} ns, from {owner}, "
                                f"steady {level} phase {limit:.3f} ns")
            if shortest_pulse is None or width < shortest_pulse[0]:
                shortest_pulse = (width, level, end)
        if name != "start" and shortest_pulse is None:
            problems.append(f"{name}: no pulse at the probe between {first:.1f} and {last:.1f} ns")
        result["switches"][name] = (shortest_pulse, len(around[name]))
    return result, problems


def report(corner, result, problems, sta):
    print(f"\n{corner} corner")
    for clock, mode in (("clk_syn", "syn"), ("clk_ref", "ref")):
        period = SOURCES[clock][1]
        phases = sta[mode][clock]
        high_early, high_late = phases["high"]
        print(f"  STA mode {mode}: {clock} high phase {high_late:.3f} ns, low {period - high_late:.3f} ns "
              f"(late arrivals), {high_early:.3f} and {period - high_early:.3f} ns (early), "
              f"duty distortion {high_late - period / 2.0:+.3f} ns")
        setup, hold = sta["gating"][(mode, "max")], sta["gating"][(mode, "min")]
        print(f"  STA mode {mode}: clock gating check at {MUX}u_{mode}_and, setup slack {setup} ns, "
              f"hold slack {hold} ns")
        if result is None:
            continue
        for level in ("high", "low"):
            entry = result["steady"].get((clock, level))
            if entry:
                print(f"  simulation: steady {clock} {level} phase {entry[0]:.3f} ns shortest of {entry[1]}, "
                      f"probe {entry[2]:.3f} ns after the source edge")
    if result is not None:
        for name, (shortest_pulse, count) in result["switches"].items():
            if shortest_pulse is None:
                print(f"  {name}: no pulses")
            else:
                width, level, end = shortest_pulse
                print(f"  {name}: shortest pulse {width:.3f} ns ({level}, ending at {end:.3f} ns) of {count}")
    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"  {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"  and {len(problems) - PROBLEMS_SHOWN} more")
    print(f"SWITCH_TIMED {corner} {'FAIL' if problems else 'PASS'}")


# netlist
source = netlist
if arguments.fault:
    source = faulty(netlist, arguments.fault, work / "faulty.v")
text, table = plain_names(source.read_text(errors="replace"))
if text.count("\nmodule ") + text.startswith("module ") != 1:
    common.fail(f"{netlist} is not a flat netlist")
plain_netlist = work / "netlist.v"
plain_netlist.write_text(text)

# The kit's models round every annotated delay to their 10 ps precision, which is the size of the distortion
# measured here, so a copy with 1 ps precision is simulated.
models = cell_library.read_text()
(work / "cells.v").write_text(models.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
outputs, sequential = cell_kinds(models)
cone, instances = probe_cone(text, table, outputs, sequential)
print(f"netlist {netlist}, {len(instances)} cells, {len(cone)} of them annotated in the cone of {PROBE}")
probe = f"dut.{plain(PROBE, table)}.X"

# sta and sdf per corner, then both simulations at once
runs = {}
sta = {}
for corner in arguments.corners:
    full_sdf = work / f"{corner}_full.sdf"
    full_sdf.unlink(missing_ok=True)
    arrivals, gating = sta_sessions(corner, full_sdf)
    common.require(full_sdf)
    sta[corner] = {
        "syn": {"clk_syn": sta_phases(arrivals, "syn", "clk_syn")},
        "ref": {"clk_ref": sta_phases(arrivals, "ref", "clk_ref")},
        "gating": gating,
    }
    for number, fault in enumerate(arguments.sdf_fault):
        full_sdf = faulty(full_sdf, fault, work / f"{corner}_faulty_{number}.sdf")
    sdf = work / f"{corner}.sdf"
    cells, interconnects = cone_sdf(full_sdf.read_text(), cone, table, sdf)
    missing = sorted(cone - set(cells))
    if missing:
        common.fail(f"{corner} SDF has no delays for {len(missing)} cells of the cone, such as {missing[0]}")
    check_mux_arcs(cells, table, corner)
    print(f"{corner} SDF: {len(cells)} cells and {interconnects} wires of the cone")
    runs[corner] = simulate(corner, plain_netlist, sdf, probe)

failed = False
for corner, (process, log, edges) in runs.items():
    try:
        code = process.wait(timeout=7200)
    except subprocess.TimeoutExpired:
        process.kill()
        common.fail(f"vvp did not finish within 7200 s at the {corner} corner, see {log}")
    result, problems = judge(corner, log, edges, sta[corner])
    if code != 0:
        problems.append(f"vvp exits with {code}")
    report(corner, result, problems, sta[corner])
    failed = failed or bool(problems)

print("SWITCH_TIMED FAIL" if failed else "SWITCH_TIMED PASS")
if failed:
    raise SystemExit(1)
