#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import common

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate netlist, simulated at zero delay in Icarus")
parser.add_argument("--patch", help="RTL patch from tests/cases, applied to a scratch copy")
parser.add_argument("--fault", help="netlist fault from tests/cases, a perl substitution")
parser.add_argument("--registers", help="register values in place of the workload's")
parser.add_argument("--syn-period", type=float, required=True, help="clk_syn period in ns")
parser.add_argument("--ref-period", type=float, required=True, help="clk_ref period in ns")
parser.add_argument("--sdc", required=True, help="the configuration's constraints, which must time the same periods")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

common.check_periods(arguments.sdc, {"clk_syn": arguments.syn_period, "clk_ref": arguments.ref_period})
periods = [f"-DSYN_PERIOD_NS={arguments.syn_period}", f"-DREF_PERIOD_NS={arguments.ref_period}"]

bench = common.ROOT / "checks" / "switch_tb.sv"
plusargs = [f"+seed={arguments.seed}"]
if arguments.registers:
    plusargs.append(f"+registers={Path(arguments.registers).resolve()}")


# the probe is the output pin of the core test mux, named after its instance in either netlist form
def netlist_probe(netlist):
    text = Path(netlist).read_text(errors="replace")
    if re.search(r"^module \\?clock_control\b", text, re.MULTILINE):
        return "dut.u_clock_control.u_test_mux_core.u_cell.X"
    if "u_clock_control/u_test_mux_core/u_cell " in text:
        return r"dut.\u_clock_control/u_test_mux_core/u_cell .X"
    common.fail(f"no instance u_clock_control/u_test_mux_core/u_cell in {netlist}")


if arguments.netlist:
    common.tool("iverilog")
    common.tool("vvp")
    work = common.workspace("switch_netlist")
    netlist = Path(arguments.netlist).resolve()
    common.require(netlist)
    if arguments.fault:
        netlist = common.faulty_netlist(work, netlist, arguments.fault)
    probe = netlist_probe(netlist)
    print(f"netlist {netlist}, probe {probe}")
    image = work / "switch.vvp"
    build = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DNETLIST", f"-DCORE_CLOCK={probe}", *periods, "-s", "switch_tb",
        "-o", image, bench, netlist, *common.cell_models(), *common.sram_models(),
    ]
    if common.run(build, work / "build.log", 600) != 0:
        common.fail(f"iverilog failed, see {work / 'build.log'}")
    command = ["vvp", "-n", image, *plusargs]
else:
    common.tool("verilator")
    work = common.workspace("switch")
    sources = common.rtl_sources(work, arguments.patch)
    defines = [f"-D{name}" for name in common.defines()]
    print(f"RTL with {' '.join(defines) if defines else 'no defines'}")
    build = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", *defines, *periods, "--top-module", "switch_tb", "-Mdir", work / "obj",
        "-o", "switch_tb", bench, *sources, *common.cell_models(), *common.sram_models(),
    ]
    if common.run(build, work / "build.log", 900) != 0:
        common.fail(f"verilator failed, see {work / 'build.log'}")
    command = [work / "obj" / "switch_tb", *plusargs]

# on RTL a second run leaves DRIFT, ALIGN_STEP, ALIGN_CONV and ALIGN_INIT at their reset values
runs = [("workload", [])]
if not arguments.netlist:
    runs.append(("reset", ["+loop_at_reset"]))

results = []
for name, extra in runs:
    log = work / f"run_{name}.log"
    print(f"run {name}, log {log}")
    common.run([*command, *extra], log, 900)
    results.append((name, common.verdict(log, "SWITCH")))

for name, passed in results:
    print(f"run {name}: {'PASS' if passed else 'FAIL'}")
if not all(passed for _, passed in results):
    raise SystemExit(1)
