#!/usr/bin/env python3
import argparse
import os
import re
import subprocess

import common

# items that the grade reports on its fixed outline instead of holding to the starting utilization
REPORTED = [r"settings: CORE_UTILIZATION = ", r"utilization: "]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed or routed database")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report-utilization", action="store_true",
                    help="report utilization and its setting, and hold every other item")
arguments = parser.parse_args()

common.tool("openroad")
common.require(arguments.odb)
script = common.ROOT / "flow" / "scripts" / "check_floorplan.tcl"
work = common.workspace("floorplan")
log = work / "check_floorplan.log"
environment = dict(os.environ, CHECK_ODB=str(arguments.odb))
with open(log, "w") as output:
    try:
        code = subprocess.run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit", str(script)],
                              cwd=common.ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                              timeout=1200).returncode
    except subprocess.TimeoutExpired:
        common.fail(f"openroad did not finish within 1200 s, see {log}")

lines = log.read_text(errors="replace").splitlines()
items = [re.match(r"(pass|FAIL)  (.*)$", line) for line in lines]
items = [item.groups() for item in items if item]
final = [line for line in lines if line.startswith("FLOORPLAN CHECK ")]
errors = [line for line in lines if re.match(r"\[ERROR|Error|ERROR", line)]
if errors:
    common.fail(f"openroad reports {errors[0]}, see {log}")
if not items or len(final) != 1:
    common.fail(f"no item or no verdict from {script.name}, see {log}")
failed = sum(1 for verdict, _ in items if verdict == "FAIL")
expected = "FLOORPLAN CHECK PASS" if failed == 0 else f"FLOORPLAN CHECK FAIL: {failed} items"
if final[0] != expected or (code == 0) != (failed == 0):
    common.fail(f"{script.name} ends with '{final[0]}' and exit code {code} after {failed} failed items, see {log}")

reported = 0
held_failures = 0
for line in lines:
    if line.startswith("      "):
        print(line)
        continue
    item = re.match(r"(pass|FAIL)  (.*)$", line)
    if not item:
        continue
    verdict, text = item.groups()
    if arguments.report_utilization and any(re.match(pattern, text) for pattern in REPORTED):
        print(f"report  {text}")
        reported += 1
        continue
    print(line)
    held_failures += verdict == "FAIL"
if arguments.report_utilization and reported != len(REPORTED):
    common.fail(f"{reported} of the {len(REPORTED)} utilization items found, see {log}")

print(f"{len(items)} items, {held_failures} failed{f', {reported} reported' if reported else ''}")
print(f"FLOORPLAN {'FAIL' if held_failures else 'PASS'}")
if held_failures:
    raise SystemExit(1)
