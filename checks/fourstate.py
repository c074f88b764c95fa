#!/usr/bin/env python3
import argparse

import common

parser = argparse.ArgumentParser()
parser.add_argument("--patch", help="RTL patch from tests/cases, applied to a scratch copy")
parser.add_argument("--syn-period", type=float, required=True, help="clk_syn period in ns")
parser.add_argument("--sdc", required=True, help="the configuration's constraints, which must time the same period")
arguments = parser.parse_args()

common.check_periods(arguments.sdc, {"clk_syn": arguments.syn_period})

common.tool("iverilog")
common.tool("vvp")
work = common.workspace("fourstate")
sources = common.rtl_sources(work, arguments.patch)
defines = [f"-D{name}" for name in common.defines()]
print(f"RTL with {' '.join(defines) if defines else 'no defines'}")

image = work / "fourstate.vvp"
build = [
    "iverilog", "-g2012", "-DFUNCTIONAL", *defines, f"-DSYN_PERIOD_NS={arguments.syn_period}", "-s", "fourstate_tb",
    "-o", image, common.ROOT / "checks" / "fourstate_tb.sv", *sources, *common.cell_models(), *common.sram_models(),
]
if common.run(build, work / "build.log", 300) != 0:
    common.fail(f"iverilog failed, see {work / 'build.log'}")

log = work / "run.log"
common.run(["vvp", "-n", image], log, 300)
if not common.verdict(log, "FOURSTATE"):
    raise SystemExit(1)
