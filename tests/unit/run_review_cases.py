#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from functools import partial
from pathlib import Path

import numpy as np

UNIT = Path(__file__).resolve().parent
ROOT = UNIT.parents[1]


# The expected outputs come from the model of the tree given by --model-root (the patched copy's, whose loop is
# exact at full scale), imported ahead of run_phase_units so that both take the same one.
def model_root():
    if "--model-root" in sys.argv[:-1]:
        return Path(sys.argv[sys.argv.index("--model-root") + 1]).resolve()
    return ROOT


MODEL_ROOT = model_root()
sys.path.insert(0, str(MODEL_ROOT))
import model.pns_model  # noqa: E402

if Path(model.pns_model.__file__).resolve().parent != MODEL_ROOT / "model":
    raise SystemExit(f"model not taken from {MODEL_ROOT}: {model.pns_model.__file__}")
sys.path.insert(1, str(UNIT))

from model.pns_model import ALIGN_FILL_SAMPLES, AlignLoop  # noqa: E402
from run_phase_units import (  # noqa: E402
    ALIGN_LATENCY, RESET, RESTART, AlignCycles, require, simulate, smooth, write_table)

GRADES = sorted(ALIGN_LATENCY)
BENCH_TESTS = ["stop_in_commit", "restart_in_pass"]
DESIGN = ROOT / "designs" / "canakkale_pns_r13.json"
PATCHED_BENCH = ROOT / "build" / "eco" / "src" / "tb" / "canakkale_pns_tb.sv"
CLOCKING = ["sync_cell", "reset_sync", "clock_gate", "clock_select_cell", "clock_mux", "clock_control",
            "reset_control", "core_control", "apb_regfile", "cdc_bundle", "cdc_access", "cdc_snapshot"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
FROZEN = {"mu_shift": 63, "gain_shift": 63}


def kit(name):
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / name / "verilog"


def cell_models():
    files = [kit("sg13g2_stdcell") / "sg13g2_udp.v", kit("sg13g2_stdcell") / "sg13g2_stdcell.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"kit cell models not found: {' '.join(missing)}")
    return files


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as output:
        try:
            return subprocess.run([str(part) for part in command], cwd=cwd, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return -1


def problem_lines(log, pattern, count=6):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if re.search(pattern, line)]
    return lines[:count]


# alignment loop at enter shifts below the exit shift and at enter shifts that wrap the 40-bit compare

class JudgedCycles(AlignCycles):
    # counts the judged samples that are both good and bad, and those at which a good count that ignores
    # the bad judgement would raise converged while the model holds it low
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.both = {"below": 0, "wrap": 0}
        self.apart = {"below": 0, "wrap": 0}

    def clear(self, kind, c):
        held = super().clear(kind, c)
        self.loop.step = partial(self.judged_step, self.loop)
        self.count = 0
        self.converged = False
        return held

    def judged_step(self, loop, a, b):
        judged = loop.filled >= ALIGN_FILL_SAMPLES
        good = ((loop.residual_level << loop.enter_shift) & loop.LEVEL_MASK) <= loop.reference_level
        bad = ((loop.residual_level << loop.exit_shift) & loop.LEVEL_MASK) > loop.reference_level
        out = AlignLoop.step(loop, a, b)
        if judged:
            self.count = min(self.count + 1, 255) if good else 0
            self.converged = not bad and (self.converged or (good and self.count >= loop.hold_count))
            kind = "below" if loop.enter_shift < loop.exit_shift else "wrap" if loop.enter_shift >= 24 else None
            if kind:
                self.both[kind] += good and bad
                self.apart[kind] += self.converged != loop.converged
        return out


# With the loop frozen (mu 0, gain 1.0 and both steps 63), b_aligned is b one sample late and the residual
# is a2 less that, so each judged sample's |a2| and |residual| are set directly. The levels settle on the
# targets from above, where the filter reaches them exactly, then a2 rises until the exit compare passes
# while the residual level stays where it is.
def level_steps(reference, residual, repeats=2):
    a2 = []
    r = []
    for _ in range(repeats):
        a2 += [2 * reference] * 100 + [reference] * 220 + [8_000_000] * 40
        r += [2 * residual] * 100 + [residual] * 260
    a2 = np.array(a2, dtype=np.int64)
    r = np.array(r, dtype=np.int64)
    a = np.concatenate([a2[2:], [0, 0]])
    b = np.concatenate([a2[1:] - r[1:], [0]])
    return a, b


CASES = {"below": "enter below exit", "wrap": "wrapping enter compare", "fullscale": "full scale"}


class WidthCycles(AlignCycles):
    # counts the judged samples whose Farrow sums v1 or v2 need 28 bits and whose yb needs 27
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.wide_sums = 0
        self.wide_yb = 0

    def clear(self, kind, c):
        held = super().clear(kind, c)
        self.loop.step = partial(self.measured_step, self.loop)
        return held

    def measured_step(self, loop, a, b):
        judged = loop.filled >= ALIGN_FILL_SAMPLES
        out = AlignLoop.step(loop, a, b)
        if judged:
            b0, b1, b2, b3 = loop.b_line
            v1 = -2 * b0 - 3 * b1 + 6 * b2 - b3
            v2 = 3 * b0 - 6 * b1 + 3 * b2
            self.wide_sums += max(abs(v1), abs(v2)) >= 1 << 26
            self.wide_yb += abs(out.yb) >= 1 << 25
        return out


# b of alternating sign near full scale with the loop frozen at mu 0.25, 0.5 and 0.75 (v1 and v2 reach 12 times
# 2^23), full-scale samples with the gain frozen near 4, and a moving loop at gain shift 4
def fullscale_segments(rng):
    full = 1 << 23
    segments = []
    for init_mu in (0x4000, 0x8000, 0xC000):
        sign = np.where(np.arange(300) % 2 == 0, 1, -1)
        b = sign * (full - rng.integers(1, 64, 300))
        b = np.where(b > 0, np.minimum(b, full - 1), np.maximum(b, -full))
        a = rng.integers(-full, full, 300)
        segments.append((a, b, dict(FROZEN, enter_shift=4, exit_shift=2, hold_count=8), (init_mu, 0x4000)))
    for init_gain in (0xF000, 0xFFFF):
        a = rng.integers(-full, full, 300)
        b = rng.integers(-full, full, 300)
        segments.append((a, b, dict(FROZEN, enter_shift=4, exit_shift=2, hold_count=8), (0x8000, init_gain)))
        sign = np.repeat(rng.choice([-1, 1], 30), 10)
        b = np.where(sign > 0, full - rng.integers(1, 1 << 20, 300), -full + rng.integers(0, 1 << 20, 300))
        segments.append((a, b, dict(FROZEN, enter_shift=4, exit_shift=2, hold_count=8), (0x8000, init_gain)))
    for _ in range(2):
        a = rng.integers(-full, full, 500)
        b = rng.integers(-full, full, 500)
        fields = {"mu_shift": 4, "gain_shift": 4, "enter_shift": 4, "exit_shift": 2, "hold_count": 8}
        segments.append((a, b, fields, (int(rng.integers(0, 1 << 16)), 0xC000)))
    return segments


def align_vectors(rng, directory, grade, case):
    latency = ALIGN_LATENCY[grade]
    full = 1 << 23
    if case == "fullscale":
        return align_table(rng, directory, latency, fullscale_segments(rng), case)
    segments = []

    # levels set by hand: enter 0 below exit 2, or enter 31 and 27, whose compare wraps at a residual level
    # that is a multiple of 512 or 8192
    crafted = {"below": ((0, 400_000),), "wrap": ((31, 782 * 512), (27, 49 * 8192))}
    for enter, residual in crafted[case]:
        a, b = level_steps(1_000_000, residual)
        fields = dict(FROZEN, enter_shift=enter, exit_shift=2, hold_count=3)
        segments.append((a, b, fields, (0, 0x4000)))

    # tracking loop on related channels, converging, lost on unrelated b and regained
    tracking = {"below": ((0, 2, 3), (1, 4, 2), (2, 3, 8), (0, 5, 1)), "wrap": ((24, 2, 3), (31, 0, 2))}
    for enter, exit_shift, hold in tracking[case]:
        length = 1600
        a = np.round(smooth(length, 1 << 16, np.random.default_rng(5))).astype(np.int64)
        b = np.round(0.8 * smooth(length, 1 << 16, np.random.default_rng(5), delay=0.3)).astype(np.int64)
        b[800:1000] = rng.integers(-(1 << 15), 1 << 15, 200)
        fields = {"mu_shift": 4, "gain_shift": 10, "enter_shift": enter, "exit_shift": exit_shift,
                  "hold_count": hold}
        segments.append((a, b, fields, (0x8000, 0x4000)))

    # full-scale random samples and fields
    for _ in range(6):
        a = rng.integers(-full, full, 500)
        b = np.where(rng.random(500) < 0.6, a, rng.integers(-full, full, 500))
        if case == "below":
            enter = int(rng.integers(0, 16))
            exit_shift = int(rng.integers(enter + 1, 32))
        else:
            enter = int(rng.integers(24, 32))
            exit_shift = int(rng.integers(0, 32))
        fields = {"mu_shift": int(rng.integers(0, 64)), "gain_shift": int(rng.integers(0, 64)),
                  "enter_shift": enter, "exit_shift": exit_shift, "hold_count": int(rng.integers(0, 8))}
        segments.append((a, b, fields, (int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 16)))))
    return align_table(rng, directory, latency, segments, case)


def align_table(rng, directory, latency, segments, case):
    full = 1 << 23
    a_all = np.concatenate([segment[0] for segment in segments])
    b_all = np.concatenate([segment[1] for segment in segments])
    count = len(a_all)
    gaps = np.where(np.arange(count) < count // 2, 64, rng.integers(latency, 71, count))
    rows = 8 + np.concatenate([[0], np.cumsum(gaps[:-1])])
    cycles = int(rows[-1]) + 40

    valid = np.zeros(cycles, dtype=np.int64)
    valid[rows] = 1
    a_column = rng.integers(-full, full, cycles)
    b_column = rng.integers(-full, full, cycles)
    a_column[rows] = a_all
    b_column[rows] = b_all
    names = ["mu_shift", "gain_shift", "enter_shift", "exit_shift", "hold_count", "init_mu", "init_gain"]
    fields = {name: np.zeros(cycles, dtype=np.int64) for name in names}
    kill = np.zeros(cycles, dtype=np.int64)
    start = 0
    for a, b, settings, (init_mu, init_gain) in segments:
        first = int(rows[start])
        for name, value in settings.items():
            fields[name][first - 7:] = value
        fields["init_mu"][first - 7:] = init_mu
        fields["init_gain"][first - 7:] = init_gain
        kill[first - 6:first - 2] = RESTART
        start += len(a)

    unit = (WidthCycles if case == "fullscale" else JudgedCycles)(a_column, b_column, fields, latency)
    out = simulate(cycles, kill, valid, unit)
    write_table(directory / "stimulus.txt",
                [kill == RESET, kill == RESTART, valid, a_column, b_column] + [fields[name] for name in names],
                [1, 1, 1, 24, 24, 6, 6, 5, 5, 8, 16, 16])
    write_table(directory / "expected.txt", [out[name] for name in AlignCycles.columns], [1, 1, 32, 24, 27, 16, 16])
    if case == "fullscale":
        require(unit.wide_sums > 0 and unit.wide_yb > 0, "no sample needs the full widths")
        return (f"{int(out['out_valid'].sum())} judged samples, {unit.wide_sums} with v1 or v2 past 27 bits, "
                f"{unit.wide_yb} with yb past 26 bits")
    require(unit.apart[case] > 0, "no sample at which a good count that ignores bad converges apart from the model")
    require(int(out["converged"].sum()) > 0, "converged never rises")
    return (f"{int(out['out_valid'].sum())} judged samples, {unit.both[case]} both good and bad, {unit.apart[case]} "
            f"at which a good count that ignores bad converges apart from the model")


def align_unit(build, rtl, grade, case, seed):
    directory = build / f"align_{case}_{grade}"
    name = f"align_loop {CASES[case]} at {grade} MHz"
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    try:
        summary = align_vectors(np.random.default_rng(seed), directory, grade, case)
    except RuntimeError as error:
        return None, f"{name}: ERROR, {error}"

    # the unit bench of the tree that holds the RTL, whose b_aligned has that RTL's width
    bench = rtl.parent / "tests" / "unit" / "align_loop_tb.sv"
    if not bench.is_file():
        return None, f"{name}: ERROR, {bench} not found"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "align_loop_tb", "-Mdir", directory / "obj", "-o", "sim", bench,
               rtl / "align_loop.sv", rtl / "align_multiplier.sv", f"-GSPEED_GRADE={grade}"]
    if run(command, directory / "build.log", 900) != 0:
        return None, f"{name}: ERROR, verilator failed, see {directory / 'build.log'}"
    log = directory / "sim.log"
    status = run([directory / "obj" / "sim", f"+stimulus={directory / 'stimulus.txt'}",
                  f"+expected={directory / 'expected.txt'}", "+verilator+rand+reset+2"], log, 900)
    text = log.read_text(errors="replace")
    match = re.search(r"RESULT unit=align_loop cycles=(\d+) outputs=(\d+) mismatches=(\d+)", text)
    if not match:
        return None, f"{name}: ERROR (exit {status}), no result line in {log}"
    cycles, outputs, mismatches = (int(group) for group in match.groups())
    passed = status == 0 and mismatches == 0 and outputs > 0
    line = (f"{name}: {'PASS' if passed else 'FAIL'}, {outputs} outputs over {cycles} cycles, {mismatches} "
            f"mismatches ({summary})")
    if not passed:
        line += "\n  " + "\n  ".join(problem_lines(log, r"^cycle|expected|fatal|Error", 4))
    return passed, line


def apb_unit(build, rtl, seeds=(1, 2, 3)):
    directory = build / "apb_access_order"
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", "apb_access_order_tb", "-Mdir",
               directory / "obj", "-o", "sim", UNIT / "apb_access_order_tb.sv",
               *[rtl / f"{name}.sv" for name in CLOCKING], *cell_models()]
    if run(command, directory / "build.log", 900) != 0:
        return [(None, f"apb_regfile access order: ERROR, verilator failed, see {directory / 'build.log'}")]
    results = []
    for seed in seeds:
        log = directory / f"seed{seed}.log"
        status = run([directory / "obj" / "sim", f"+verilator+seed+{seed}"], log, 600)
        verdicts = problem_lines(log, r"^BENCH (PASS|FAIL)")
        cover = problem_lines(log, r"^COVER")
        passed = status == 0 and verdicts == ["BENCH PASS"]
        if not passed and (status < 0 or not verdicts):
            results.append((None, f"apb_regfile access order seed {seed}: ERROR (exit {status}), no verdict in {log}"))
            continue
        line = f"apb_regfile access order seed {seed}: {'PASS' if passed else 'FAIL'} {cover[0] if cover else ''}"
        if not passed:
            line += "\n  " + "\n  ".join(problem_lines(log, r"^BENCH", 10))
        results.append((passed, line))
    return results


# top-level bench cases

# Verilator runs the kit's flip-flop primitives wrongly, so a netlist takes cell models written from the kit's
# Liberty functions, with the two latch cells that have none modelled in checks/power_cells.sv.
def liberty_models(directory):
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    hand = ROOT / "checks" / "power_cells.sv"
    written = directory / "liberty_models.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {written}"
    if run(["yosys", "-q", "-p", script], directory / "models.log", 600) != 0 or not written.is_file():
        raise SystemExit(f"yosys did not write the cell models, see {directory / 'models.log'}")
    hand_names = set(re.findall(r"^module\s+(\w+)", hand.read_text(), re.MULTILINE))
    blocks = re.findall(r"^module .*?^endmodule\n", written.read_text(), re.MULTILINE | re.DOTALL)
    kept = [block for block in blocks if re.match(r"module\s+(\w+)", block).group(1) not in hand_names]
    models = directory / "cell_models.v"
    models.write_text("`timescale 1ns / 1ps\n" + "\n".join(kept))
    return [models, hand]


def bench_sources(rtl):
    design = json.loads(DESIGN.read_text())
    sources = [rtl / Path(name).name for name in design["files"]]
    srams = [kit("sg13g2_sram") / f"{name}.v" for name in design["macros"] + SRAM_CORES]
    missing = [str(path) for path in sources + srams if not path.is_file()]
    if missing:
        raise SystemExit(f"not found: {' '.join(missing)}")
    return sources, srams


def bench_case(build, rtl, bench, grade, tests, netlist=None):
    directory = build / f"{'netlist' if netlist else 'bench'}_{grade}"
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    sources, srams = bench_sources(rtl)
    cells = cell_models()
    if netlist:
        sources = [netlist]
        cells = liberty_models(directory)
    defines = ["-DCANAKKALE_PNS_125"] if grade == 125 else []
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=", *defines, "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "canakkale_pns_tb", "-Mdir", directory / "obj", "-o", "bench",
               *srams, *cells, *sources, bench]
    started = time.time()
    if run(command, directory / "build.log", 7200 if netlist else 1800) != 0:
        return [(None, f"bench at {grade} MHz: ERROR, verilator failed, see {directory / 'build.log'}")]
    results = [("built", f"bench at {grade} MHz built in {time.time() - started:.0f} s")]
    period = {115: 8.696, 125: 8.0}[grade]
    for test in tests:
        log = directory / f"{test}.log"
        started = time.time()
        status = run([directory / "obj" / "bench", "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"],
                     log, 7200 if netlist else 900)
        seconds = time.time() - started
        lines = Path(log).read_text(errors="replace").splitlines()
        failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion" in line]
        verdicts = [line for line in lines if line and not line.startswith("- ")]
        passed = status == 0 and not failed and bool(verdicts) and verdicts[-1] == "BENCH PASS"
        notes = [line for line in lines if re.search(r"stops, a commit|restart written|: \d+ residual words", line)]
        line = f"{test} at {grade} MHz: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s"
        shown = notes + [entry for entry in lines if "%Error" in entry][:6]
        line += "".join(f"\n  {entry.strip()}" for entry in shown)
        if not passed and (status < 0 or not failed):
            results.append((None, line + "\n  no failure line: a crash or a time-out, not a verdict"))
            continue
        results.append((passed, line))
    return results


def main():
    parser = argparse.ArgumentParser(description="cases from the review of the released RTL")
    parser.add_argument("group", choices=["units", "bench"], help="unit benches, or the top-level bench cases")
    parser.add_argument("--rtl", required=True, type=Path, help="RTL folder to test")
    parser.add_argument("--build", required=True, type=Path, help="scratch folder")
    parser.add_argument("--bench", default=PATCHED_BENCH, type=Path, help="top-level testbench")
    parser.add_argument("--grade", type=int, nargs="+", default=GRADES, choices=GRADES)
    parser.add_argument("--test", nargs="+", default=BENCH_TESTS, help="bench runs")
    parser.add_argument("--case", nargs="+", default=list(CASES) + ["apb"], choices=list(CASES) + ["apb"],
                        help="unit cases")
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--model-root", type=Path, default=ROOT, help="tree whose model/ gives the expected outputs")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist to run the bench cases on, in place of the RTL")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: every case must run and fail, as on the released design")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("verilator not found")
        return 1
    rtl = args.rtl.resolve()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    results = []
    if args.group == "units":
        for grade in args.grade:
            for case in CASES:
                if case in args.case:
                    results.append(align_unit(build, rtl, grade, case, args.seed))
                    print(results[-1][1], flush=True)
        if "apb" in args.case:
            for result in apb_unit(build, rtl):
                results.append(result)
                print(result[1], flush=True)
    else:
        bench = args.bench.resolve()
        if not bench.is_file():
            print(f"{bench} not found")
            return 1
        netlist = args.netlist.resolve() if args.netlist else None
        if netlist and not netlist.is_file():
            print(f"{netlist} not found")
            return 1
        for grade in args.grade:
            for result in bench_case(build, rtl, bench, grade, args.test, netlist):
                results.append(result)
                print(result[1], flush=True)
    cases = [passed for passed, _ in results if passed != "built"]
    passes = cases.count(True)
    failures = cases.count(False)
    errors = cases.count(None)
    print(f"{passes} passed, {failures} failed, {errors} did not run, of {len(cases)} cases (expected to {args.expect})")
    if errors or not cases:
        return 1
    return 1 if (failures if args.expect == "pass" else passes) else 0


if __name__ == "__main__":
    sys.exit(main())
