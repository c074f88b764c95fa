import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRATCH = ROOT / "build" / "checks"
SIMULATOR_NOISE = ("$finish", "Not enough words", "- S i m u l a t i o n", "- Verilator:", "VCD info")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def workspace(name):
    path = SCRATCH / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} not found")


def tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found")


def design():
    return json.loads((ROOT / "design.json").read_text())


def library(name):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / name / "verilog"


def cell_models():
    files = [library("sg13g2_stdcell") / "sg13g2_udp.v", library("sg13g2_stdcell") / "sg13g2_stdcell.v"]
    require(*files)
    return files


def sram_models():
    files = [library("sg13g2_sram") / f"{name}.v" for name in design()["macros"] + SRAM_CORES]
    require(*files)
    return files


# a patch is applied to a scratch copy, never to rtl/
def rtl_sources(work, patch=None):
    names = design()["files"]
    if patch is None:
        return [ROOT / name for name in names]
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in names:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    with open(Path(patch).resolve()) as text:
        result = subprocess.run(["patch", "-p1", "-d", str(copy)], stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout.strip()}")
    print(f"patched copy of the RTL from {patch}")
    return [copy / name for name in names]


# a netlist fault is a perl substitution run over a scratch copy
def faulty_netlist(work, netlist, fault):
    copy = work / "faulty.v"
    with open(copy, "w") as output:
        result = subprocess.run(["perl", "-0p", str(Path(fault).resolve()), str(netlist)], stdout=output)
    if result.returncode != 0 or copy.read_bytes() == Path(netlist).read_bytes():
        fail(f"{fault} changes nothing in {netlist}")
    print(f"netlist with the fault of {fault}")
    return copy


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} did not finish within {timeout} s, see {log}")
    return result.returncode


def verdict(log, word):
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if not any(fragment in line for fragment in SIMULATOR_NOISE):
            print(line)
    final = [line for line in lines if line.startswith(f"{word} ")]
    if not final:
        fail(f"no verdict in {log}")
    return final[-1] == f"{word} PASS"
