#!/usr/bin/env python3
import argparse

import common

parser = argparse.ArgumentParser()
parser.add_argument("--patch", help="RTL patch from tests/cases, applied to a scratch copy")
arguments = parser.parse_args()

common.tool("iverilog")
common.tool("vvp")
work = common.workspace("fourstate")
sources = common.rtl_sources(work, arguments.patch)

image = work / "fourstate.vvp"
build = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", image,
    common.ROOT / "checks" / "fourstate_tb.sv", *sources, *common.cell_models(), *common.sram_models(),
]
if common.run(build, work / "build.log", 300) != 0:
    common.fail(f"iverilog failed, see {work / 'build.log'}")

log = work / "run.log"
common.run(["vvp", "-n", image], log, 300)
if not common.verdict(log, "FOURSTATE"):
    raise SystemExit(1)
