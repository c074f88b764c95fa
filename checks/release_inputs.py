#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STAGE_FILES = ["flow/config.mk", "flow/constraints/canakkale_pns.sdc", "flow/eco.mk", "flow/views.mk"]
STAGE_FOLDER = "flow/scripts/"
NETLIST = "orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v"

# power_sources.tcl is run by hand and now writes the configuration that both grades share, so it may differ
HAND_RUN = {"flow/scripts/power_sources.tcl"}

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
write = commands.add_parser("write", help="write the list from a release commit and its synthesized netlist")
write.add_argument("--commit", required=True)
write.add_argument("--netlist", required=True, help="the release build's synthesized netlist")
write.add_argument("--output", required=True)
compare = commands.add_parser("compare", help="compare this checkout and its synthesized netlist with the list")
compare.add_argument("--list", required=True)
compare.add_argument("--flow-dir", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def digest(data):
    return hashlib.md5(data).hexdigest()


def git(*command):
    result = subprocess.run(["git", "-C", str(ROOT), *command], capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(command)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


if arguments.command == "write":
    commit = git("rev-parse", "--verify", f"{arguments.commit}^{{commit}}").decode().strip()
    tree = git("ls-tree", "-r", "--name-only", commit, "--", "flow/").decode().split("\n")
    paths = STAGE_FILES + sorted(path for path in tree if path.startswith(STAGE_FOLDER) and path not in HAND_RUN)
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"{netlist} not found")
    lines = [f"# written by checks/release_inputs.py from commit {commit[:7]} and its synthesized netlist"]
    lines.append(f"{digest(netlist.read_bytes())}  netlist  {NETLIST}")
    for path in paths:
        lines.append(f"{digest(git('show', f'{commit}:{path}'))}  source  {path}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(paths)} stage files and the netlist of {commit[:7]}")
    sys.exit(0)

# the list holds the 115 MHz design, so the grade's configuration is refused
if "CANAKKALE_PNS_125" in os.environ.get("VERILOG_DEFINES", ""):
    fail(f"VERILOG_DEFINES is '{os.environ['VERILOG_DEFINES']}', the check applies to the 115 MHz configuration")

listing = Path(arguments.list)
if not listing.is_file():
    fail(f"{listing} not found")
entries = []
for number, line in enumerate(listing.read_text().splitlines(), 1):
    if line.startswith("#"):
        continue
    match = re.fullmatch(r"([0-9a-f]{32})  (netlist|source)  (\S+)", line)
    if not match:
        fail(f"{listing} line {number} is not understood: {line}")
    entries.append(match.groups())
if not any(kind == "netlist" for _, kind, _ in entries) or not any(kind == "source" for _, kind, _ in entries):
    fail(f"{listing} lacks the netlist or the stage files")

failures = 0
for expected, kind, path in entries:
    file = Path(arguments.flow_dir) / path if kind == "netlist" else ROOT / path
    shown = file if kind == "netlist" else path
    if not file.is_file():
        print(f"FAIL  {shown} missing")
        failures += 1
        continue
    found = digest(file.read_bytes())
    if found == expected:
        print(f"pass  {shown} {found}")
    else:
        print(f"FAIL  {shown} {found}, release 1.1 {expected}")
        failures += 1

print(f"{len(entries)} files compared with {listing}, {failures} differ or are missing")
print(f"RELEASE_INPUTS {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
