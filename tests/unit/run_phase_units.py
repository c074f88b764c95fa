#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.pns_model import (  # noqa: E402
    AlignLoop, DriftRemover, SegmentWriter, decimate4, residual_word, saturate, unwrap, wrap)

UNITS = ["phase_unwrap", "phase_decimator", "drift_remover", "align_loop", "residual_out", "segment_writer"]
SOURCES = {"align_loop": ["align_loop", "align_multiplier"]}

UNWRAP_LATENCY = 2
DECIMATOR_LATENCY = 3
DRIFT_LATENCY = 2
# the loop's latency by speed grade, which is also the least in_valid spacing it takes
ALIGN_LATENCY = {115: 33, 125: 48}
RESIDUAL_LATENCY = 1
WRITE_LATENCY = 1
READY_LATENCY = 2

NO_KILL = 0
RESET = 1
RESTART = 2


def write_table(path, columns, widths):
    masked = [np.asarray(column, dtype=np.int64) & ((1 << width) - 1) for column, width in zip(columns, widths)]
    np.savetxt(path, np.stack(masked, axis=1), fmt="%x")


def sample_rows(rng, count, low, high, start=8):
    gaps = rng.integers(low, high + 1, count)
    return start + np.concatenate([[0], np.cumsum(gaps[:-1])])


def kill_column(rng, cycles, resets, restarts, quiet=16):
    kill = np.zeros(cycles, dtype=np.int64)
    for kind, count, length in ((RESTART, restarts, 4), (RESET, resets, 3)):
        for start in rng.integers(quiet, cycles - 8, count):
            kill[start:start + length] = kind
    return kill


def require(condition, message):
    if not condition:
        raise RuntimeError(f"vector set misses its purpose: {message}")


# sample results land at their latency, and a reset or restart drops every sample in flight
def simulate(cycles, kill, valid, unit):
    held = unit.clear(RESET, 0)
    scheduled = defaultdict(dict)
    rows = {name: np.zeros(cycles, dtype=np.int64) for name in unit.columns}
    for c in range(cycles):
        update = scheduled.pop(c, {})
        for name in unit.pulses:
            rows[name][c] = update.get(name, 0)
        held.update({name: value for name, value in update.items() if name not in unit.pulses})
        for name, value in held.items():
            rows[name][c] = value
        if kill[c] != NO_KILL:
            held = unit.clear(kill[c], c)
            scheduled.clear()
            continue
        if valid[c]:
            for delay, values in unit.step(c):
                scheduled[c + delay].update(values)
    return rows


# phase unwrap

class UnwrapCycles:
    columns = ["out_valid", "unwrapped"]
    pulses = ["out_valid"]

    def __init__(self, phase):
        self.phase = phase
        self.history = []

    def clear(self, kind, c):
        self.history = []
        return {"unwrapped": 0}

    def step(self, c):
        self.history.append(int(self.phase[c]))
        return [(UNWRAP_LATENCY, {"out_valid": 1, "unwrapped": int(unwrap(self.history)[-1])})]


def phase_unwrap_vectors(rng, directory):
    count = 40_000
    full = 1 << 23
    blocks = [
        rng.integers(-full, full, 8000),
        wrap(np.arange(4000) * (full - 1), 24),
        wrap(-np.arange(4000) * (full - 1), 24),
        wrap(np.arange(4000) * full, 24),
        wrap(np.cumsum(rng.integers(-40_000, 40_000, 8000)), 24),
        rng.choice([-full, full - 1, 0, 1, -1], 12_000),
    ]
    values = np.concatenate(blocks)[:count]
    count = len(values)
    rows = sample_rows(rng, count, 2, 20)
    cycles = int(rows[-1]) + 20
    valid = np.zeros(cycles, dtype=np.int64)
    valid[rows] = 1
    phase = rng.integers(-full, full, cycles)
    phase[rows] = values
    kill = kill_column(rng, cycles, 3, 12)
    kill[rows[0]:rows[9000]] = NO_KILL

    out = simulate(cycles, kill, valid, UnwrapCycles(phase))
    write_table(directory / "stimulus.txt", [kill == RESET, kill == RESTART, valid, phase], [1, 1, 1, 24])
    write_table(directory / "expected.txt", [out["out_valid"], out["unwrapped"]], [1, 32])
    require(out["unwrapped"].min() < -(1 << 30) and out["unwrapped"].max() > 1 << 30, "no 32-bit wrap")
    return (f"{cycles} cycles, {int(out['out_valid'].sum())} outputs, unwrapped range "
            f"[{int(out['unwrapped'].min())}, {int(out['unwrapped'].max())}]")


# phase decimator

class DecimatorCycles:
    columns = ["out_valid", "phase_out"]
    pulses = ["out_valid"]

    def __init__(self, unwrapped):
        self.unwrapped = unwrapped
        self.group = []

    def clear(self, kind, c):
        self.group = []
        return {"phase_out": 0}

    def step(self, c):
        self.group.append(int(self.unwrapped[c]))
        if len(self.group) < 4:
            return []
        value = int(decimate4(self.group)[0])
        self.group = []
        return [(DECIMATOR_LATENCY, {"out_valid": 1, "phase_out": value})]


def phase_decimator_vectors(rng, directory):
    full = 1 << 31
    blocks = [
        rng.integers(-full, full, 8000),
        wrap(full - 6 + np.arange(8000) * 3, 32),
        wrap(np.arange(8000) * ((1 << 30) + 12345), 32),
        wrap(-np.arange(8000) * ((1 << 31) - 1), 32),
        rng.choice([-full, full - 1, 0, 1, -1, 1 << 30, -(1 << 30)], 8000),
        wrap(np.cumsum(rng.integers(-(1 << 23), 1 << 23, 8000)) + full - 100_000, 32),
    ]
    values = np.concatenate(blocks)
    count = len(values)
    rows = sample_rows(rng, count, 2, 20)
    cycles = int(rows[-1]) + 20
    valid = np.zeros(cycles, dtype=np.int64)
    valid[rows] = 1
    unwrapped = rng.integers(-full, full, cycles)
    unwrapped[rows] = values
    kill = kill_column(rng, cycles, 3, 15)

    out = simulate(cycles, kill, valid, DecimatorCycles(unwrapped))
    write_table(directory / "stimulus.txt", [kill == RESET, kill == RESTART, valid, unwrapped], [1, 1, 1, 32])
    write_table(directory / "expected.txt", [out["out_valid"], out["phase_out"]], [1, 32])
    return f"{cycles} cycles, {count} inputs, {int(out['out_valid'].sum())} outputs"


# drift removal

class DriftCycles:
    columns = ["out_valid", "fluctuation"]
    pulses = ["out_valid"]

    def __init__(self, phase, phase_shift, freq_shift):
        self.phase = phase
        self.phase_shift = phase_shift
        self.freq_shift = freq_shift
        self.remover = None
        self.clamps = 0

    def clear(self, kind, c):
        self.remover = DriftRemover()
        return {"fluctuation": 0}

    def step(self, c):
        self.remover.phase_shift = int(self.phase_shift[c])
        self.remover.freq_shift = int(self.freq_shift[c])
        value = self.remover.step(int(self.phase[c]))
        self.clamps += abs(value) >= (1 << 23) - 1
        return [(DRIFT_LATENCY, {"out_valid": 1, "fluctuation": value})]


def drift_remover_vectors(rng, directory):
    full = 1 << 31
    n = np.arange(6000)
    blocks = [
        wrap(3_000_000 + 12345 * n, 32),
        wrap(-(1 << 22) * n, 32),
        wrap((1 << 22) * n + (rng.integers(-4000, 4000, len(n)) << 8), 32),
        wrap(((1 << 28) - 1) * n, 32),
        np.where((n // 300) % 2 == 0, full - 1, -full),
        rng.integers(-full, full, 6000),
        wrap(np.cumsum(rng.integers(-(1 << 16), 1 << 16, 6000)) * 64, 32),
    ]
    values = np.concatenate(blocks)
    count = len(values)
    rows = sample_rows(rng, count, 5, 70)
    cycles = int(rows[-1]) + 20
    valid = np.zeros(cycles, dtype=np.int64)
    valid[rows] = 1
    phase = rng.integers(-full, full, cycles)
    phase[rows] = values

    # fields change only together with a sample, as register writes do between samples
    phase_shift = np.zeros(cycles, dtype=np.int64)
    freq_shift = np.zeros(cycles, dtype=np.int64)
    settings = (6, 14)
    starts = set(int(rows[k]) for k in range(0, count, 1500))
    for c in range(cycles):
        if c in starts:
            pick = rng.random()
            if pick < 0.3:
                settings = (6, 14)
            elif pick < 0.5:
                settings = (int(rng.choice([0, 15])), int(rng.choice([0, 31])))
            else:
                settings = (int(rng.integers(0, 16)), int(rng.integers(0, 32)))
        phase_shift[c], freq_shift[c] = settings
    kill = np.zeros(cycles, dtype=np.int64)
    for k in range(0, count, 6000):
        kill[rows[k] - 6:rows[k] - 2] = RESTART
    kill |= kill_column(rng, cycles, 2, 10, quiet=int(rows[12000]))
    kill[0] = NO_KILL

    unit = DriftCycles(phase, phase_shift, freq_shift)
    out = simulate(cycles, kill, valid, unit)
    write_table(directory / "stimulus.txt", [kill == RESET, kill == RESTART, valid, phase, phase_shift, freq_shift],
                [1, 1, 1, 32, 4, 5])
    write_table(directory / "expected.txt", [out["out_valid"], out["fluctuation"]], [1, 24])
    require(unit.clamps > 0 and int(out["out_valid"].sum()) - unit.clamps > 10_000, "clamped and tracking outputs")
    return f"{cycles} cycles, {int(out['out_valid'].sum())} outputs, {unit.clamps} clamped outputs"


# alignment loop

class AlignCycles:
    columns = ["out_valid", "converged", "residual", "a_out", "b_aligned", "mu", "gain"]
    pulses = ["out_valid"]

    def __init__(self, a, b, fields, latency):
        self.a = a
        self.b = b
        self.fields = fields
        self.latency = latency
        self.loop = None
        self.changes = []
        self.clamps = {"mu": 0, "gain": 0}

    def clear(self, kind, c):
        self.loop = AlignLoop(init_mu=0, init_gain=0)
        if kind == RESTART:
            self.loop.mu_accumulator = int(self.fields["init_mu"][c]) << 16
            self.loop.gain_accumulator = int(self.fields["init_gain"][c]) << 16
        self.previous = False
        return {"converged": 0, "residual": 0, "a_out": 0, "b_aligned": 0,
                "mu": self.loop.mu_accumulator >> 16, "gain": self.loop.gain_accumulator >> 16}

    def step(self, c):
        loop = self.loop
        (loop.mu_shift, loop.gain_shift, loop.enter_shift, loop.exit_shift,
         loop.hold_count) = (int(self.fields[name][c]) for name in ("mu_shift", "gain_shift", "enter_shift",
                                                                    "exit_shift", "hold_count"))
        out = loop.step(int(self.a[c]), int(self.b[c]))
        if not out.valid:
            return []
        if out.converged != self.previous:
            self.changes.append((c, out.converged))
            self.previous = out.converged
        self.clamps["mu"] += loop.mu_accumulator in (0, (1 << 32) - 1)
        self.clamps["gain"] += loop.gain_accumulator in (0, (1 << 32) - 1)
        return [(self.latency, {"out_valid": 1, "converged": int(out.converged),
                                "residual": residual_word(out.residual), "a_out": out.a2, "b_aligned": out.yb,
                                "mu": out.mu, "gain": out.gain})]


def smooth(count, amplitude, rng, delay=0.0):
    frequencies = [0.013, 0.029, 0.047, 0.071]
    offsets = rng.uniform(0, 2 * np.pi, len(frequencies))
    t = np.arange(count) - delay
    return amplitude / 2 * sum(np.sin(2 * np.pi * f * t + p) for f, p in zip(frequencies, offsets))


def align_loop_vectors(rng, directory, grade=115):
    latency = ALIGN_LATENCY[grade]
    full = 1 << 23
    default = {"mu_shift": 20, "gain_shift": 24, "enter_shift": 4, "exit_shift": 2, "hold_count": 32}
    tracking = {"mu_shift": 4, "gain_shift": 10, "enter_shift": 4, "exit_shift": 2, "hold_count": 32}
    segments = []

    # convergence gained, lost on unrelated b, regained
    length = 2400
    a = np.round(smooth(length, 1 << 16, np.random.default_rng(5))).astype(np.int64)
    b = np.round(0.8 * smooth(length, 1 << 16, np.random.default_rng(5), delay=0.3)).astype(np.int64)
    b[1200:1500] = rng.integers(-(1 << 15), 1 << 15, 300)
    segments.append((a, b, tracking, (0x8000, 0x4000)))

    # full-scale random samples, random fields
    for _ in range(6):
        a = rng.integers(-full, full, 600)
        b = rng.integers(-full, full, 600)
        fields = {"mu_shift": int(rng.integers(0, 64)), "gain_shift": int(rng.integers(0, 64)),
                  "enter_shift": int(rng.integers(0, 32)), "exit_shift": int(rng.integers(0, 32)),
                  "hold_count": int(rng.integers(0, 256))}
        segments.append((a, b, fields, (int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 16)))))

    # corners: extreme b patterns, gains and steps at both ends
    corner = np.array([full - 1, -full, 0, 1, -1, full - 1, full - 1, -full, -full])
    for init in ((0xFFFF, 0xFFFF), (0, 0), (0xFFFF, 0), (0, 0xFFFF)):
        a = rng.choice(corner, 400)
        b = rng.choice(corner, 400)
        fields = dict(default, mu_shift=int(rng.choice([0, 63])), gain_shift=int(rng.choice([0, 63])),
                      enter_shift=31, exit_shift=0, hold_count=0)
        segments.append((a, b, fields, init))

    # settled loop with small inputs, hold counts 0, 1 and 255
    for hold in (0, 1, 255):
        a = np.round(smooth(700, 1 << 12, rng)).astype(np.int64)
        b = np.round(smooth(700, 1 << 12, np.random.default_rng(int(rng.integers(100))), delay=0.0)).astype(np.int64)
        b = np.where(rng.random(700) < 0.5, a, b)
        segments.append((a, b, dict(tracking, hold_count=hold), (0x8000, 0x4000)))

    a_all = np.concatenate([s[0] for s in segments])
    b_all = np.concatenate([s[1] for s in segments])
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
    extra = kill_column(rng, cycles, 2, 6, quiet=int(rows[3000]))
    kill = np.where(kill != NO_KILL, kill, extra)

    unit = AlignCycles(a_column, b_column, fields, latency)
    out = simulate(cycles, kill, valid, unit)
    write_table(directory / "stimulus.txt",
                [kill == RESET, kill == RESTART, valid, a_column, b_column] + [fields[name] for name in names],
                [1, 1, 1, 24, 24, 6, 6, 5, 5, 8, 16, 16])
    write_table(directory / "expected.txt", [out[name] for name in AlignCycles.columns], [1, 1, 32, 24, 26, 16, 16])
    rises = sum(1 for _, flag in unit.changes if flag)
    falls = sum(1 for _, flag in unit.changes if not flag)
    require(rises > 0 and falls > 0, "converged must rise and fall")
    require(unit.clamps["mu"] > 0 and unit.clamps["gain"] > 0, "both accumulators must clamp")
    return (f"{cycles} cycles, {int(out['out_valid'].sum())} judged samples, converged rose {rises} and fell "
            f"{falls} times, mu clamped {unit.clamps['mu']} and gain {unit.clamps['gain']} times")


# residual output

class ResidualCycles:
    columns = ["res_valid", "res_data"]
    pulses = ["res_valid"]

    def __init__(self, converged, hold, residual):
        self.converged = converged
        self.hold = hold
        self.residual = residual

    def clear(self, kind, c):
        return {"res_data": 0}

    def step(self, c):
        if self.converged[c] and not self.hold[c]:
            return [(RESIDUAL_LATENCY, {"res_valid": 1, "res_data": int(self.residual[c])})]
        return []


def residual_out_vectors(rng, directory):
    cycles = 200_000
    full = 1 << 31
    valid = (rng.random(cycles) < 0.3).astype(np.int64)
    converged = (rng.random(cycles) < 0.7).astype(np.int64)
    hold = (rng.random(cycles) < 0.2).astype(np.int64)
    residual = np.where(rng.random(cycles) < 0.1, rng.choice([full - 1, -full, 0, -1], cycles),
                        rng.integers(-full, full, cycles))
    kill = kill_column(rng, cycles, 20, 0)
    out = simulate(cycles, kill, valid, ResidualCycles(converged, hold, residual))
    write_table(directory / "stimulus.txt", [kill == RESET, valid, converged, hold, residual], [1, 1, 1, 1, 32])
    write_table(directory / "expected.txt", [out["res_valid"], out["res_data"]], [1, 32])
    return f"{cycles} cycles, {int(valid.sum())} samples, {int(out['res_valid'].sum())} words sent"


# segment writer

class SegmentCycles:
    columns = ["seg_write", "seg_write_addr", "seg_write_data", "segment_ready", "segment_base", "saturation_pulse"]
    pulses = ["seg_write", "segment_ready", "saturation_pulse"]

    def __init__(self, converged, a, b, shift):
        self.converged = converged
        self.a = a
        self.b = b
        self.shift = shift
        self.writer = None
        self.ready = []
        self.saturated = 0

    def clear(self, kind, c):
        self.writer = SegmentWriter()
        self.count = 0
        return {"seg_write_addr": 0, "seg_write_data": 0, "segment_base": 0}

    def step(self, c):
        self.writer.shift = int(self.shift[c])
        write = self.writer.step(bool(self.converged[c]), int(self.a[c]), int(self.b[c]))
        if write is None:
            self.count = 0
            return []
        self.count += 1
        events = [(WRITE_LATENCY, {"seg_write": 1, "seg_write_addr": write.address, "seg_write_data": write.word,
                                   "saturation_pulse": int(write.saturated)})]
        self.saturated += write.saturated
        if write.ready:
            self.ready.append(self.count)
            events.append((READY_LATENCY, {"segment_ready": 1, "segment_base": write.base}))
        return events


def segment_writer_vectors(rng, directory):
    count = 12_000
    rows = sample_rows(rng, count, 2, 6)
    cycles = int(rows[-1]) + 20
    valid = np.zeros(cycles, dtype=np.int64)
    valid[rows] = 1

    # converged changes only with a sample, as align_loop drives it
    converged = np.zeros(cycles, dtype=np.int64)
    level = 1
    runs = iter([1300, 40, 600, 3, 511, 1, 512, 2, 1100] + [int(x) for x in rng.integers(1, 900, 40)])
    remaining = next(runs)
    flags = np.zeros(count, dtype=np.int64)
    for k in range(count):
        if remaining == 0:
            level ^= 1
            remaining = next(runs, 500)
        flags[k] = level
        remaining -= 1
    for k in range(count):
        converged[rows[k]:rows[k + 1] if k + 1 < count else cycles] = flags[k]

    shift = np.zeros(cycles, dtype=np.int64)
    choice = 0
    for k in range(count):
        if k % 700 == 0:
            choice = int(rng.choice([0, 0, 2, 8, 9, 10, 31, int(rng.integers(0, 32))]))
        shift[rows[k]:rows[k] + 1] = choice
    magnitude = rng.integers(0, 27, cycles)
    a = rng.integers(-(1 << 23), 1 << 23, cycles) >> np.minimum(magnitude, 23)
    b = rng.integers(-(1 << 25), 1 << 25, cycles) >> magnitude
    kill = np.zeros(cycles, dtype=np.int64)
    kill |= kill_column(rng, cycles, 2, 4, quiet=int(rows[5000]))

    unit = SegmentCycles(converged, a, b, shift)
    out = simulate(cycles, kill, valid, unit)
    write_table(directory / "stimulus.txt", [kill == RESET, kill == RESTART, valid, converged, a, b, shift],
                [1, 1, 1, 1, 24, 26, 5])
    write_table(directory / "expected.txt", [out[name] for name in SegmentCycles.columns], [1, 9, 32, 1, 9, 1])
    require({512, 768, 1024, 1280} <= set(unit.ready), "ready cadence not reached")
    require(unit.saturated > 0, "no saturated word")
    return (f"{cycles} cycles, {int(out['seg_write'].sum())} writes, {int(out['segment_ready'].sum())} segments "
            f"ready at counts {sorted(set(unit.ready))[:6]}, {unit.saturated} saturated words")


GENERATORS = {
    "phase_unwrap": phase_unwrap_vectors,
    "phase_decimator": phase_decimator_vectors,
    "drift_remover": drift_remover_vectors,
    "align_loop": align_loop_vectors,
    "residual_out": residual_out_vectors,
    "segment_writer": segment_writer_vectors,
}


def run_unit(unit, build, rtl, seed, grade):
    directory = build / unit
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    graded = unit == "align_loop"
    try:
        summary = GENERATORS[unit](np.random.default_rng(seed), directory, **({"grade": grade} if graded else {}))
    except RuntimeError as error:
        return False, f"{unit}: FAIL, {error}"

    bench = Path(__file__).resolve().parent / f"{unit}_tb.sv"
    sources = [str(rtl / f"{name}.sv") for name in SOURCES.get(unit, [unit])]
    compile_command = ["verilator", "--binary", "--timing", "-j", "4", "--x-assign", "unique", "--x-initial", "unique",
                       "--top-module", f"{unit}_tb", "-Mdir", str(directory / "obj"), "-o", "sim",
                       str(bench)] + sources + ([f"-GSPEED_GRADE={grade}"] if graded else [])
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False, f"{unit}: verilator failed"
    run_command = [str(directory / "obj" / "sim"), f"+stimulus={directory / 'stimulus.txt'}",
                   f"+expected={directory / 'expected.txt'}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return False, f"{unit}: simulation timed out"
    (directory / "sim.log").write_text(result.stdout + result.stderr)
    match = re.search(r"RESULT unit=(\w+) cycles=(\d+) outputs=(\d+) mismatches=(\d+)", result.stdout)
    if result.returncode != 0 or not match or match.group(1) != unit:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return False, f"{unit}: FAIL (exit {result.returncode})"
    cycles, outputs, mismatches = (int(match.group(k)) for k in (2, 3, 4))
    passed = mismatches == 0 and outputs > 0
    verdict = "PASS" if passed else "FAIL"
    grade_note = f" at {grade} MHz" if graded else ""
    cover = re.search(r"COVER operand_loads=(\d+) carries=(\d+)", result.stdout)
    if cover:
        summary += f", {cover.group(1)} pipelined operand loads, {cover.group(2)} with a carry into the high half"
    cover = re.search(r"COVER difference_loads=(\d+) borrows=(\d+) delta_loads=(\d+) delta_clamps=(\d+) "
                      r"base_loads=(\d+) base_clamps=(\d+)", result.stdout)
    if cover:
        loads, borrows, deltas, delta_clamps, bases, base_clamps = cover.groups()
        summary += (f", {loads} difference loads ({borrows} with a borrow), {deltas} delta loads ({delta_clamps} "
                    f"clamped), {bases} accumulator base loads ({base_clamps} clamped)")
    return passed, (f"{unit}: {verdict}{grade_note}, {outputs} outputs checked over {cycles} cycles, {mismatches} "
                    f"mismatches ({summary})")


# a patch is applied to a scratch copy of the RTL, never to rtl/
def patched_rtl(build, rtl, patch):
    copy = build / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy / "rtl")
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "-d", str(copy)], stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        return None
    print(f"patched copy of the RTL from {patch}")
    return copy / "rtl"


def main():
    parser = argparse.ArgumentParser(description="phase-path unit benches against the reference model")
    parser.add_argument("--build", required=True, type=Path, help="scratch directory for vectors and simulators")
    parser.add_argument("--rtl", default=ROOT / "rtl", type=Path, help="directory holding the unit RTL")
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--speed-grade", default=115, type=int, choices=sorted(ALIGN_LATENCY),
                        help="clk_syn grade in MHz, which sets the alignment loop's pipeline")
    parser.add_argument("--patch", type=Path, help="RTL patch from tests/cases, applied to a scratch copy")
    parser.add_argument("units", nargs="*", default=UNITS)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("verilator not found")
        return 1
    rtl = args.rtl.resolve()
    if args.patch is not None:
        rtl = patched_rtl(args.build.resolve(), rtl, args.patch.resolve())
        if rtl is None:
            return 1
    failures = 0
    for unit in args.units:
        if unit not in GENERATORS:
            print(f"unknown unit {unit}")
            return 1
        passed, line = run_unit(unit, args.build.resolve(), rtl, args.seed, args.speed_grade)
        print(line, flush=True)
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
