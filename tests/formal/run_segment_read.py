#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FILES = [
    "rtl/engine_loader.sv",
    "rtl/sram_sp.sv",
    "tests/formal/segment_read.sby",
    "tests/formal/segment_read_check.sv",
    "tests/formal/segment_macro_model.sv",
]
TASKS = ["prove", "cover"]
TIMEOUT = 1200


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="proof of the segment buffer's two-cycle read")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "formal" / "segment_read")
    parser.add_argument("--patch", type=Path, help="RTL patch from tests/cases, applied to a scratch copy")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby not found")

    # the proof runs on its own copy of the sources
    tree = args.build.resolve() / "tree"
    shutil.rmtree(tree, ignore_errors=True)
    for name in FILES:
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tree / name)
    if args.patch:
        with open(args.patch.resolve()) as text:
            result = subprocess.run(["patch", "-p1", "-d", str(tree)], stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stdout.strip()}")
        print(f"patched copy of the RTL from {args.patch}")

    formal = tree / "tests" / "formal"
    try:
        subprocess.run(["sby", "-f", "segment_read.sby", *TASKS], cwd=formal, stdout=subprocess.DEVNULL,
                       stderr=subprocess.DEVNULL, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"sby did not finish within {TIMEOUT} s")

    failures = 0
    for task in TASKS:
        status_file = formal / f"segment_read_{task}" / "status"
        log = formal / f"segment_read_{task}" / "logfile.txt"
        status = status_file.read_text().split()[0] if status_file.is_file() else "MISSING"
        passed = status == "PASS"
        failures += not passed
        print(f"{task}: {'PASS' if passed else 'FAIL'} ({status})")
        if not passed and log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                if "failed" in line or "Assert" in line or "ERROR" in line:
                    print("  " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
