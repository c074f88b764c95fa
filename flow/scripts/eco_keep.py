#!/usr/bin/env python3
"""Keep the better of an ECO round's input and output (the grade's ECO stage, flow/eco_125.mk).

Reads the round's log from flow/scripts/eco.tcl: its 'eco extracted:' line gives the input's figures and its
'eco routed:' line the output's, both on the extraction that follows sign-off. A round is kept when it raises the
lower of setup slack at slow and hold slack at fast, or leaves that equal and lowers the negative slack summed over
both. Otherwise the input is kept. The kept database and its SPEF files are copied under the name given by --kept.
A log without both lines (or a round that changed nothing) keeps the input only where the log says
'eco: nothing to change'; any other log stops the stage.
"""
import argparse
import re
import shutil
import sys
from pathlib import Path

FIGURE = re.compile(r"(setup|hold) (\w+) (-?\d+\.\d+) \((-?\d+\.\d+)\)")


def fail(message):
    print(f"FAIL: eco_keep: {message}")
    sys.exit(1)


def figures(line, what):
    found = {(check, corner): (float(wns), float(tns)) for check, corner, wns, tns in FIGURE.findall(line)}
    for key in (("setup", "slow"), ("hold", "fast")):
        if key not in found:
            fail(f"{what}: no {key[0]} figure at {key[1]} in '{line.strip()}'")
    return found


def score(found):
    worst = min(found[("setup", "slow")][0], found[("hold", "fast")][0])
    total = found[("setup", "slow")][1] + found[("hold", "fast")][1]
    return worst, total


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="the flow folder")
parser.add_argument("--log", required=True, help="the round's log")
parser.add_argument("--input", required=True, help="the round's input stage name")
parser.add_argument("--output", required=True, help="the round's output stage name")
parser.add_argument("--kept", required=True, help="the stage name under which the better one is kept")
arguments = parser.parse_args()

log_path = Path(arguments.log)
if not log_path.is_file():
    fail(f"{log_path} not found")
lines = log_path.read_text(errors="replace").splitlines()
extracted = [line for line in lines if line.startswith("eco extracted:")]
routed = [line for line in lines if line.startswith("eco routed:")]
if len(extracted) != 1:
    fail(f"{log_path}: {len(extracted)} 'eco extracted:' lines, expected 1")
before = figures(extracted[0], "input")
if not routed:
    if "eco: nothing to change" not in lines:
        fail(f"{log_path}: no 'eco routed:' line and no 'eco: nothing to change'")
    after = None
elif len(routed) != 1:
    fail(f"{log_path}: {len(routed)} 'eco routed:' lines, expected 1")
else:
    after = figures(routed[0], "output")

if after is not None and (score(after)[0] > score(before)[0] + 0.0005
                          or (abs(score(after)[0] - score(before)[0]) <= 0.0005 and score(after)[1] > score(before)[1])):
    chosen = arguments.output
else:
    chosen = arguments.input

folder = Path(arguments.dir)
for suffix in (".odb", "_slow.spef", "_fast.spef"):
    source = folder / f"{chosen}{suffix}"
    if not source.is_file():
        fail(f"{source} not found")
    shutil.copyfile(source, folder / f"{arguments.kept}{suffix}")

def text(found):
    if found is None:
        return "unchanged"
    worst, total = score(found)
    return f"worst {worst:.3f} ns, negative sum {total:.3f} ns"

print(f"eco keep: input {arguments.input} {text(before)}; output {arguments.output} {text(after)}; "
      f"kept {chosen} as {arguments.kept}")
