#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import pns_model  # noqa: E402

ENGINE_SOURCES = [
    "rtl/spectrum_engine.sv",
    "rtl/engine_sequencer.sv",
    "rtl/engine_loader.sv",
    "rtl/engine_address.sv",
    "rtl/butterfly.sv",
    "rtl/spectrum_split.sv",
    "rtl/spectrum_accumulate.sv",
    "rtl/engine_memory_access.sv",
    "rtl/sram_sp.sv",
    "rtl/sram_dp.sv",
    "tests/unit/spectrum_engine_tb.sv",
]
MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]
MULTIPLIER_COUNTS = {115: [2, 3, 4], 125: [2, 4]}
FULL_SCALE_48 = (1 << 47) - 1


def word(a, b):
    return ((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF)


def clip16(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


# stimulus, 1,024 buffer words: segment 1 is words 0 to 511 and segment 3 words 512 to 1,023

def noisy_stream(rng):
    n = np.arange(1024)
    a = 12000 * np.sin(2 * np.pi * 37.3 * n / 512) + rng.normal(0, 2500, n.size)
    b = 0.8 * np.roll(a, 3) + 3000 * np.cos(2 * np.pi * 101.6 * n / 512) + rng.normal(0, 1500, n.size)
    return [word(x, y) for x, y in zip(clip16(a), clip16(b))]


def swing_stream():
    # equal parts at bin 1 peaking at n = 64, so the first stage reaches 33,941 before the clamp
    a = clip16(24000 * np.cos(2 * np.pi * (np.arange(1024) - 64) / 512))
    return [word(x, x) for x in a]


def near_full_scale(rng):
    preload = pns_model.empty_accumulators()
    for k in range(256):
        if k % 2:
            preload[0][k] = FULL_SCALE_48 - int(rng.integers(0, 1 << 26))
            preload[1][k] = FULL_SCALE_48
            preload[2][k] = -FULL_SCALE_48 - 1
            preload[3][k] = FULL_SCALE_48
        else:
            for memory in range(4):
                preload[memory][k] = int(rng.integers(-(1 << 46), 1 << 46))
    return preload


def build_cases(rng):
    hann = pns_model.default_window()
    twiddle = pns_model.default_twiddle()
    return {
        "hann": (hann, twiddle, noisy_stream(rng), pns_model.empty_accumulators()),
        "rectangular": ([65535] * 256, twiddle, swing_stream(), pns_model.empty_accumulators()),
        "saturation": (hann, twiddle, noisy_stream(rng), near_full_scale(rng)),
    }


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def write_case(directory, window, twiddle, stream, preload):
    directory.mkdir(parents=True, exist_ok=True)
    accumulators = preload
    flags = 0
    for first in (0, 512):
        accumulators, pass_flags = pns_model.spectrum_pass(stream[first:first + 512], window, twiddle,
                                                           accumulators)
        flags |= int(pass_flags["butterfly_saturation"])
        for bit, name in enumerate(pns_model.ACCUMULATOR_NAMES):
            flags |= int(pass_flags["acc_saturation_" + name]) << (bit + 1)

    write_hex(directory / "window.hex", window, 4)
    write_hex(directory / "twiddle.hex", twiddle, 8)
    write_hex(directory / "stream.hex", stream, 8)
    write_hex(directory / "preload.hex", [v for memory in preload for v in memory], 12)
    write_hex(directory / "expected.hex", [v for memory in accumulators for v in memory], 12)
    write_hex(directory / "flags.hex", [flags], 2)
    return flags


# a patch is applied to a scratch copy, never to rtl/
def engine_sources(directory, patch):
    if patch is None:
        return [ROOT / source for source in ENGINE_SOURCES]
    copy = directory / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for source in ENGINE_SOURCES:
        (copy / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, copy / source)
    with open(patch.resolve()) as text:
        result = subprocess.run(["patch", "-p1", "-d", str(copy)], stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"FAIL: {patch} does not apply: {result.stdout.strip()}")
        sys.exit(1)
    print(f"patched copy of the RTL from {patch}")
    return [copy / source for source in ENGINE_SOURCES]


def build(simulator, grade, multipliers, directory, pdk, engine):
    macros = pdk / "libs.ref" / "sg13g2_sram" / "verilog"
    sources = [str(source) for source in engine]
    sources += [str(macros / f"{macro}.v") for macro in MACROS]
    if simulator == "icarus":
        directory.mkdir(parents=True, exist_ok=True)
        binary = directory / "spectrum_engine_tb.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "spectrum_engine_tb",
                   "-P", f"spectrum_engine_tb.TRANSFORM_MULTIPLIERS={multipliers}",
                   "-P", f"spectrum_engine_tb.SPEED_GRADE={grade}", *sources]
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", str(binary)]
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", f"-GTRANSFORM_MULTIPLIERS={multipliers}", f"-GSPEED_GRADE={grade}",
        "--top-module", "spectrum_engine_tb", "--Mdir", str(directory), *sources,
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(directory / "Vspectrum_engine_tb")]


def main():
    parser = argparse.ArgumentParser(description="spectrum engine unit testbench")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "spectrum_engine")
    parser.add_argument("--grades", type=int, nargs="*", choices=sorted(MULTIPLIER_COUNTS),
                        default=sorted(MULTIPLIER_COUNTS))
    parser.add_argument("--multipliers", type=int, nargs="*",
                        help="multiplier counts for every grade, instead of each grade's own list")
    parser.add_argument("--patch", type=Path, help="RTL patch from tests/cases, applied to a scratch copy")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs the same cases with four-state values")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    rng = np.random.default_rng(args.seed)
    cases = build_cases(rng)
    for name, (window, twiddle, stream, preload) in cases.items():
        flags = write_case(args.build / "cases" / name, window, twiddle, stream, preload)
        print(f"case {name}: model flags butterfly {flags & 1} acc {flags >> 1:04b}")

    engine = engine_sources(args.build, args.patch)
    failures = 0
    configurations = [(grade, multipliers) for grade in args.grades
                      for multipliers in (args.multipliers or MULTIPLIER_COUNTS[grade])]
    for grade, multipliers in configurations:
        directory = args.build / f"{args.simulator}_{grade}_{multipliers}"
        simulation = build(args.simulator, grade, multipliers, directory, pdk, engine)
        for name in cases:
            result = subprocess.run([*simulation, f"+case={args.build / 'cases' / name}"],
                                    capture_output=True, text=True, timeout=600)
            lines = result.stdout.splitlines()
            passed = result.returncode == 0 and "PASS" in lines
            failures += not passed
            verdict = "PASS" if passed else "FAIL"
            print(f"{args.simulator} grade {grade} multipliers {multipliers} case {name}: {verdict}")
            for line in lines:
                if line.startswith("FIGURE") or not passed:
                    print("  " + line)
            if not passed and result.stderr:
                print(result.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
