#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
UNITS = ["adc_capture", "nco", "cordic_rotate", "cic_decimator", "cordic_vector"]

ATAN_ROTATE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(16)]
ATAN_VECTOR = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24) for i in range(22)]

ROTATE_LATENCY = 16
VECTOR_LATENCY = 23
CIC_LATENCY = 9


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def write_table(path, columns, widths):
    masked = [np.asarray(column, dtype=np.int64) & ((1 << width) - 1) for column, width in zip(columns, widths)]
    np.savetxt(path, np.stack(masked, axis=1), fmt="%x")


def pulses(rng, cycles, rate, length):
    out = np.zeros(cycles, dtype=np.int64)
    for start in np.flatnonzero(rng.random(cycles) < rate):
        out[start:start + length] = 1
    return out


# spec formulas

def rotate_reference(sample, angle, stats):
    quadrant = angle >> 18
    scaled = sample * 4
    zero = np.zeros_like(scaled)
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [scaled, zero, -scaled], zero)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [zero, -scaled, zero], scaled)
    z = angle & 0x3FFFF
    for i in range(16):
        d = np.where(z >= 0, 1, -1)
        x_next = x + d * (y >> i)
        y_next = y - d * (x >> i)
        z_next = z - d * ATAN_ROTATE[i]
        stats["wraps"] += int(np.count_nonzero(x_next != wrap(x_next, 19)))
        stats["wraps"] += int(np.count_nonzero(y_next != wrap(y_next, 19)))
        stats["wraps"] += int(np.count_nonzero(z_next != wrap(z_next, 20)))
        x = wrap(x_next, 19)
        y = wrap(y_next, 19)
        z = wrap(z_next, 20)
        stats["peak_xy"] = max(stats["peak_xy"], int(np.abs(x).max()), int(np.abs(y).max()))
        if i < 15:
            stats["z_width"][i] = max(stats["z_width"][i], int(np.abs(z).max()))
    return wrap(x >> 1, 16), wrap(y >> 1, 16)


def vector_reference(inphase, quadrature):
    negative = inphase < 0
    x = np.where(negative, -inphase, inphase)
    y = np.where(negative, -quadrature, quadrature)
    z = np.where(negative, wrap(1 << 23, 24), 0)
    for i in range(22):
        d = np.where(y >= 0, 1, -1)
        x, y, z = wrap(x + d * (y >> i), 26), wrap(y - d * (x >> i), 26), wrap(z + d * ATAN_VECTOR[i], 24)
    return z


# cycle timing of a pipeline whose valid chain is cleared by restart and reset

def surviving(valid, kill, window):
    cycles = len(valid)
    total = np.concatenate([[0], np.cumsum(kill)])
    index = np.arange(cycles)
    end = np.minimum(index + window, cycles)
    return (valid == 1) & (total[end] - total[index] == 0) & (index + window < cycles)


def held_outputs(reset, out_valid, values):
    cycles = len(out_valid)
    index = np.arange(cycles)
    last_valid = np.maximum.accumulate(np.where(out_valid == 1, index, -1))
    reset_seen = np.zeros(cycles, dtype=np.int64)
    reset_seen[1:] = reset[:-1]
    last_reset = np.maximum.accumulate(np.where(reset_seen == 1, index, -1))
    care = (last_valid >= 0) & (last_valid > last_reset)
    held = np.where(last_valid >= 0, values[np.maximum(last_valid, 0)], 0)
    return care.astype(np.int64), np.where(care, held, 0)


# vector sets

def adc_capture_vectors(rng, directory):
    cycles = 200_000
    reset = pulses(rng, cycles, 0.0002, 3)
    restart = pulses(rng, cycles, 0.002, 4)
    hold = pulses(rng, cycles, 0.001, 40)
    corners = np.array([8191, -8192, 0, 1, -1])
    data = np.where(rng.random(cycles) < 0.2, rng.choice(corners, cycles), rng.integers(-8192, 8192, cycles))
    overrange = (rng.random(cycles) < 0.1).astype(np.int64)

    valid = np.zeros(cycles, dtype=np.int64)
    sample = np.zeros(cycles, dtype=np.int64)
    pulse = np.zeros(cycles, dtype=np.int64)
    for c in range(cycles - 1):
        capture = not reset[c] and not restart[c] and not hold[c]
        valid[c + 1] = capture
        sample[c + 1] = data[c] if capture else 0
        pulse[c + 1] = capture and overrange[c]

    write_table(directory / "stimulus.txt", [reset, restart, hold, data, overrange], [1, 1, 1, 14, 1])
    write_table(directory / "expected.txt", [valid, sample, pulse], [1, 14, 1])
    return f"{cycles} cycles, {int(valid.sum())} captures, {int(pulse.sum())} overrange pulses"


def nco_vectors(rng, directory):
    cycles = 300_000
    reset = pulses(rng, cycles, 0.0001, 3)
    restart = pulses(rng, cycles, 0.001, 4)
    step = (rng.random(cycles) < 0.9).astype(np.int64)
    corners = np.array([0, 1, 0x1000, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0xFFFFF000, 0x40000000])
    word = np.zeros(cycles, dtype=np.int64)
    current = 0
    for c in range(cycles):
        if rng.random() < 0.001:
            current = int(rng.choice(corners)) if rng.random() < 0.4 else int(rng.integers(0, 1 << 32))
        word[c] = current

    angle = np.zeros(cycles, dtype=np.int64)
    phase = 0
    wraps = 0
    for c in range(cycles - 1):
        if reset[c] or restart[c]:
            phase = 0
        elif step[c]:
            wraps += phase + word[c] >= 1 << 32
            phase = (phase + int(word[c])) & 0xFFFFFFFF
        angle[c + 1] = phase >> 12

    write_table(directory / "stimulus.txt", [reset, restart, step, word], [1, 1, 1, 32])
    write_table(directory / "expected.txt", [angle], [20])
    return f"{cycles} cycles, {int(step.sum())} steps, {wraps} accumulator wraps"


def cordic_rotate_vectors(rng, directory):
    sweep = np.arange(1 << 20, dtype=np.int64)
    boundaries = np.array([0, 1, (1 << 17) - 1, 1 << 17, (1 << 18) - 1, 1 << 18, (1 << 18) + 1,
                           (1 << 19) - 1, 1 << 19, (1 << 19) + 1, 3 << 18, (3 << 18) - 1, (1 << 20) - 1])
    corner_samples = np.array([8191, -8192, 0, 1, -1, 4096, -4096, 8190, -8191])
    corner_angle, corner_sample = [a.ravel() for a in np.meshgrid(boundaries, corner_samples)]
    random_cycles = 400_000
    random_sample = np.where(rng.random(random_cycles) < 0.1, rng.choice(corner_samples, random_cycles),
                             rng.integers(-8192, 8192, random_cycles))
    random_angle = rng.integers(0, 1 << 20, random_cycles)

    sample = np.concatenate([np.full(1 << 20, 8191), np.full(1 << 20, -8192), corner_sample, random_sample])
    angle = np.concatenate([sweep, sweep, corner_angle, random_angle])
    cycles = len(sample)
    tail = len(sample) - random_cycles
    valid = np.ones(cycles, dtype=np.int64)
    valid[tail:] = (rng.random(random_cycles) < 0.85)
    reset = np.zeros(cycles, dtype=np.int64)
    restart = np.zeros(cycles, dtype=np.int64)
    reset[tail:] = pulses(rng, random_cycles, 0.0001, 3)
    restart[tail:] = pulses(rng, random_cycles, 0.0005, 4)

    stats = {"wraps": 0, "peak_xy": 0, "z_width": [0] * 15}
    i_value, q_value = rotate_reference(sample, angle, stats)
    kill = reset | restart
    survive = surviving(valid, kill, ROTATE_LATENCY)
    out_valid = np.zeros(cycles, dtype=np.int64)
    out_i = np.zeros(cycles, dtype=np.int64)
    out_q = np.zeros(cycles, dtype=np.int64)
    out_valid[ROTATE_LATENCY:] = survive[:-ROTATE_LATENCY]
    out_i[ROTATE_LATENCY:] = i_value[:-ROTATE_LATENCY]
    out_q[ROTATE_LATENCY:] = q_value[:-ROTATE_LATENCY]
    care, held_i = held_outputs(reset, out_valid, out_i)
    _, held_q = held_outputs(reset, out_valid, out_q)

    # narrowed register widths in the RTL: |x|, |y| < 2^16 and |z| < 2^(18 - i) after rotation i
    if stats["wraps"] or stats["peak_xy"] >= 1 << 16:
        raise SystemExit(f"cordic_rotate: the 19-bit arithmetic wrapped or exceeded 17 bits ({stats})")
    for i, peak in enumerate(stats["z_width"]):
        if peak >= 1 << (18 - i):
            raise SystemExit(f"cordic_rotate: z after rotation {i} needs more than {19 - i} bits ({peak})")

    write_table(directory / "stimulus.txt", [reset, restart, valid, sample, angle], [1, 1, 1, 14, 20])
    write_table(directory / "expected.txt", [out_valid, care, held_i, held_q], [1, 1, 16, 16])
    return (f"{cycles} cycles, {int(out_valid.sum())} outputs, every angle at +8191 and -8192, "
            f"peak |x|,|y| {stats['peak_xy']}, no wrap in 19/20 bits")


def cic_vectors(rng, directory):
    blocks = []
    for level in (32767, -32768):
        blocks.append(("constant", np.full(4000, level), np.ones(4000, dtype=np.int64)))
    for period in (1, 2, 8, 16, 32, 100):
        square = np.where((np.arange(8000) // period) % 2 == 0, 32767, -32768)
        blocks.append(("square", square, np.ones(8000, dtype=np.int64)))
    for _ in range(20):
        length = 20_000
        values = np.where(rng.random(length) < 0.3, rng.choice([32767, -32768], length),
                          rng.integers(-32768, 32768, length))
        valid = (rng.random(length) < rng.uniform(0.3, 1.0)).astype(np.int64)
        blocks.append(("random", values, valid))
    data = np.concatenate([b[1] for b in blocks])
    valid = np.concatenate([b[2] for b in blocks])
    cycles = len(data) + 40
    data = np.concatenate([data, np.zeros(40, dtype=np.int64)])
    valid = np.concatenate([valid, np.zeros(40, dtype=np.int64)])
    reset = pulses(rng, cycles, 0.00005, 3)
    restart = pulses(rng, cycles, 0.0004, 4)
    reset[:50_000] = 0
    restart[:50_000] = 0

    mask = 0xFFFFFFFF
    out_valid = np.zeros(cycles, dtype=np.int64)
    out_value = np.zeros(cycles, dtype=np.int64)
    integrator = [0] * 4
    delay = [0] * 4
    count = 0
    scheduled = {}
    for c in range(cycles):
        if c in scheduled:
            out_valid[c] = 1
            out_value[c] = scheduled.pop(c)
        if reset[c] or restart[c]:
            integrator = [0] * 4
            delay = [0] * 4
            count = 0
            scheduled = {}
            continue
        if not valid[c]:
            continue
        integrator[0] = (integrator[0] + int(data[c])) & mask
        for k in range(1, 4):
            integrator[k] = (integrator[k] + integrator[k - 1]) & mask
        count += 1
        if count == 16:
            count = 0
            value = integrator[3]
            for k in range(4):
                difference = (value - delay[k]) & mask
                delay[k] = value
                value = difference
            scheduled[c + CIC_LATENCY] = wrap(value, 32) >> 8
    care, held = held_outputs(reset, out_valid, out_value)

    write_table(directory / "stimulus.txt", [reset, restart, valid, data], [1, 1, 1, 16])
    write_table(directory / "expected.txt", [out_valid, care, held], [1, 1, 24])
    extremes = (int(out_value.min()), int(out_value.max()))
    return f"{cycles} cycles, {int(valid.sum())} inputs, {int(out_valid.sum())} outputs, output range {extremes}"


def cordic_vector_vectors(rng, directory):
    full = 1 << 23
    corners = [(-full, -full), (-full, 0), (-full, full - 1), (full - 1, full - 1), (full - 1, -full),
               (0, 0), (0, 1), (0, -1), (0, full - 1), (0, -full), (-1, 0), (1, 0), (-1, -1), (-1, 1),
               (1, -1), (-full, -1), (-full, 1), (full - 1, 0), (-2, 0), (5, -5), (-5, 5)]
    events = 200_000
    magnitude = rng.integers(0, 24, (events, 4))
    values = rng.integers(-full, full, (events, 4)) >> magnitude
    picks = rng.random(events) < 0.05
    for row in np.flatnonzero(picks):
        values[row, 0:2] = corners[rng.integers(len(corners))]
        values[row, 2:4] = corners[rng.integers(len(corners))]
    corner_block = np.array([a + b for a in corners for b in corners], dtype=np.int64)
    values = np.concatenate([corner_block, values])
    events = len(values)

    spacing = np.where(np.arange(events) < events // 2, 16, rng.integers(2, 18, events))
    start = np.concatenate([[4], 4 + np.cumsum(spacing[:-1])])
    cycles = int(start[-1]) + 40
    valid = np.zeros(cycles, dtype=np.int64)
    columns = np.zeros((cycles, 4), dtype=np.int64)
    valid[start] = 1
    columns[start] = values
    fill = np.flatnonzero(valid == 0)
    columns[fill] = rng.integers(-full, full, (len(fill), 4))
    reset = pulses(rng, cycles, 0.00002, 3)
    restart = pulses(rng, cycles, 0.0002, 4)

    phase_a = vector_reference(columns[:, 0], columns[:, 1])
    phase_b = vector_reference(columns[:, 2], columns[:, 3])
    kill = reset | restart
    survive_a = surviving(valid, kill, VECTOR_LATENCY)
    survive_b = surviving(valid, kill, VECTOR_LATENCY + 1)
    valid_a = np.zeros(cycles, dtype=np.int64)
    valid_b = np.zeros(cycles, dtype=np.int64)
    value_a = np.zeros(cycles, dtype=np.int64)
    value_b = np.zeros(cycles, dtype=np.int64)
    valid_a[VECTOR_LATENCY:] = survive_a[:-VECTOR_LATENCY]
    value_a[VECTOR_LATENCY:] = phase_a[:-VECTOR_LATENCY]
    valid_b[VECTOR_LATENCY + 1:] = survive_b[:-(VECTOR_LATENCY + 1)]
    value_b[VECTOR_LATENCY + 1:] = phase_b[:-(VECTOR_LATENCY + 1)]
    care_a, held_a = held_outputs(reset, valid_a, value_a)
    care_b, held_b = held_outputs(reset, valid_b, value_b)

    write_table(directory / "stimulus.txt", [reset, restart, valid] + [columns[:, k] for k in range(4)],
                [1, 1, 1, 24, 24, 24, 24])
    write_table(directory / "expected.txt", [valid_a, care_a, held_a, valid_b, care_b, held_b],
                [1, 1, 24, 1, 1, 24])
    return f"{cycles} cycles, {int(valid_a.sum())} A and {int(valid_b.sum())} B phases"


GENERATORS = {
    "adc_capture": adc_capture_vectors,
    "nco": nco_vectors,
    "cordic_rotate": cordic_rotate_vectors,
    "cic_decimator": cic_vectors,
    "cordic_vector": cordic_vector_vectors,
}


def run_unit(unit, build, rtl, seed):
    directory = build / unit
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    summary = GENERATORS[unit](np.random.default_rng(seed), directory)

    bench = Path(__file__).resolve().parent / f"{unit}_tb.sv"
    compile_command = ["verilator", "--binary", "--timing", "-j", "4", "--x-assign", "unique", "--x-initial", "unique",
                       "--top-module", f"{unit}_tb", "-Mdir", str(directory / "obj"), "-o", "sim",
                       str(bench), str(rtl / f"{unit}.sv")]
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
    return passed, f"{unit}: {verdict}, {outputs} outputs checked over {cycles} cycles, {mismatches} mismatches ({summary})"


def main():
    parser = argparse.ArgumentParser(description="front-end unit benches against the specification's formulas")
    parser.add_argument("--build", required=True, type=Path, help="scratch directory for vectors and simulators")
    parser.add_argument("--rtl", default=ROOT / "rtl", type=Path, help="directory holding the unit RTL")
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("units", nargs="*", default=UNITS)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("verilator not found")
        return 1
    failures = 0
    for unit in args.units:
        if unit not in GENERATORS:
            print(f"unknown unit {unit}")
            return 1
        passed, line = run_unit(unit, args.build.resolve(), args.rtl.resolve(), args.seed)
        print(line, flush=True)
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
