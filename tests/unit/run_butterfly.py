#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCES = ["rtl/butterfly.sv", "rtl/spectrum_split.sv"]
BENCH = "tests/unit/butterfly_tb.sv"
CONFIGURATIONS = [(115, 2), (115, 4), (125, 2), (125, 4)]


def sources(build, patch):
    if patch is None:
        return [ROOT / source for source in SOURCES]

    # a bad input: the patch is applied to a copy of the RTL, never to the checkout
    copy = build / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "rtl").mkdir(parents=True)
    for source in SOURCES:
        shutil.copy(ROOT / source, copy / source)
    subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())], check=True)
    return [copy / source for source in SOURCES]


def build_bench(directory, files, speed_grade, multipliers):
    directory.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        f"-GSPEED_GRADE={speed_grade}", f"-GTRANSFORM_MULTIPLIERS={multipliers}",
        "--top-module", "butterfly_tb", "--Mdir", str(directory), *map(str, files), str(ROOT / BENCH),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return directory / "Vbutterfly_tb"


def main():
    parser = argparse.ArgumentParser(description="butterfly and split unit testbench")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "butterfly")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the RTL first")
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    args = parser.parse_args()

    files = sources(args.build, args.patch)
    failures = 0
    for speed_grade, multipliers in CONFIGURATIONS:
        binary = build_bench(args.build / f"grade_{speed_grade}_{multipliers}", files, speed_grade, multipliers)
        for seed in args.seeds:
            result = subprocess.run([str(binary), f"+seed={seed}"], capture_output=True, text=True, timeout=600)
            lines = result.stdout.splitlines()
            passed = result.returncode == 0 and "PASS" in lines
            failures += not passed
            print(f"grade {speed_grade} multipliers {multipliers} seed {seed}: {'PASS' if passed else 'FAIL'}")
            for line in lines:
                if line.startswith("FIGURE") or not passed:
                    print("  " + line)
            if not passed and result.stderr:
                print(result.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
