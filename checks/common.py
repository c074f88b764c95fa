import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRATCH = ROOT / os.environ.get("CHECKS_DIR", "build/checks")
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


# the configuration's defines, as the flow passes them to synthesis
def defines():
    words = os.environ.get("VERILOG_DEFINES", "").split()
    names = []
    while words:
        word = words.pop(0)
        if word == "-D" and words:
            names.append(words.pop(0))
        elif word.startswith("-D") and len(word) > 2:
            names.append(word[2:])
        else:
            fail(f"VERILOG_DEFINES is not understood at '{word}'")
    return names


# A period given to a check must be the one that the configuration's constraints time, so that a check never runs
# one grade's clock against the other grade's design.
def check_periods(sdc, periods):
    require(sdc)
    found = {}
    for name, period in re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s", Path(sdc).read_text(),
                                   re.MULTILINE):
        found.setdefault(name, []).append(period)
    for name, period in periods.items():
        if period <= 0.0:
            fail(f"{name} period {period} ns is not a period")
        given = found.get(name, [])
        if len(given) != 1:
            fail(f"{sdc} has {len(given)} create_clock lines for {name}")
        try:
            constrained = float(given[0])
        except ValueError:
            fail(f"{sdc} gives {name} the period '{given[0]}'")
        if abs(constrained - period) > 1e-9:
            fail(f"{name} period {period:.3f} ns given, {constrained:.3f} ns in {sdc}")
    print("periods " + ", ".join(f"{name} {period:.3f} ns" for name, period in periods.items()) + f" as in {sdc}")


def design():
    return json.loads((ROOT / os.environ.get("CHECKS_DESIGN", "design.json")).read_text())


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
