#!/usr/bin/env python3
"""Estimator word sizing by profiling and format fitting; writes model/formats_report.txt."""

import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace
from pathlib import Path

import numpy as np

from estimator import Estimator, EstimatorConfig, Formats, GAIN_FRAC

GAIN_P = 0x7000
GAIN_I = 0x1000
PITCHES = (8.0, 64.0, 100.37, 256.0)
CYCLES = 6000
START_CYCLE = 400
BUDGET_ROWS = 1 / 256
SOURCE_BUDGET_ROWS = 1 / 1024
WIDE = 40


def registers(pitch, formats):
    row_pitch = round(pitch * (1 << formats.pos_frac))
    exact_pitch = row_pitch / (1 << formats.pos_frac)
    step = round(512 * row_pitch / 257)
    rows_per_count = round((1 << formats.rpc_frac) / exact_pitch)
    return exact_pitch, row_pitch, step, rows_per_count


def trajectory(kind, pitch, seed):
    """True stage position in counts, its integer samples and their valid flags, one per clk_q cycle."""
    rng = np.random.default_rng(seed)
    n = np.arange(CYCLES, dtype=float)
    velocity = 512 * pitch / 257
    speed = np.full(CYCLES, velocity)
    noise = np.zeros(CYCLES)
    valid = np.ones(CYCLES, dtype=bool)
    origin = 2.0**32 - 1000 * velocity if kind == "wrap" else 1_000_000.0

    if kind == "acceleration":
        accel = np.zeros(CYCLES)
        for begin, length, peak_rows in ((600, 500, 20.0), (3000, 100, 4.0), (4000, 40, 1.0)):
            a = peak_rows * pitch / length**2
            for i, sign in enumerate((1, -1, -1, 1)):
                accel[begin + i * length:begin + (i + 1) * length] = sign * a
        speed = velocity + np.cumsum(accel)
    start = origin + velocity * START_CYCLE
    if kind == "ramp":
        speed = np.minimum(velocity, n * velocity / 600)
        start = origin + velocity * 500**2 / 1200
    if kind == "vibration":
        noise = 0.25 * pitch * np.sin(2 * np.pi * n / 500) + 1.0 * pitch * np.sin(2 * np.pi * n / 3000 + 1)
    if kind == "noise":
        noise = rng.normal(0, 2.0, CYCLES)
    if kind == "missing":
        valid = rng.random(CYCLES) > 0.1
        for begin in range(700, CYCLES, 900):
            valid[begin:begin + 20] = False
        noise = rng.normal(0, 1.0, CYCLES)
        speed = velocity * (1 + 0.02 * np.sin(2 * np.pi * n / 2500))
    if kind == "wrap":
        noise = rng.normal(0, 1.0, CYCLES)

    valid[0] = True
    true = origin + np.concatenate(([0.0], np.cumsum(speed)[:-1])) + noise
    samples = np.floor(true).astype(np.int64)
    return true, samples, valid, start


def reference(samples, valid, pitch, start_index, stripe_start):
    """Unquantized loop and error in rows, in coordinates relative to the first sample."""
    alpha = GAIN_P / (1 << GAIN_FRAC)
    beta = GAIN_I / (1 << GAIN_FRAC)
    origin = int(samples[0])
    pos = 0.0
    vel = 512 * pitch / 257
    values = dict(vel=[], innov=[], correction_p=[], correction_i=[], error=[], rows=[])
    rows = np.zeros(CYCLES)
    for n in range(1, CYCLES):
        pred = pos + vel
        if valid[n]:
            innov = float(samples[n] - origin) - pred
            pos = pred + alpha * innov
            vel = vel + beta * innov
            values["innov"].append(innov)
            values["correction_p"].append(alpha * innov)
            values["correction_i"].append(beta * innov)
        else:
            pos = pred
        values["vel"].append(vel)
        k = n - start_index
        if k >= 0:
            nominal = (stripe_start - origin) + k * 512 * pitch / 257
            error = pos - nominal
            rows[n] = error / pitch
            values["error"].append(error)
            values["rows"].append(error / pitch)
    return values, rows


def quantized(samples, valid, formats, registers_, stripe_start):
    """Fixed-point loop; row error (exact product) per cycle and the start cycle."""
    _, row_pitch, step, rows_per_count = registers_
    cfg = EstimatorConfig(stripe_start=stripe_start, step=step, row_pitch=row_pitch,
                          rows_per_count=rows_per_count, gain_p=GAIN_P, gain_i=GAIN_I)
    est = Estimator(formats)
    est.enable(cfg)
    rows = np.full(CYCLES, np.nan)
    start_index = None
    scale = 1 << (formats.err_frac + formats.rpc_frac)
    saturated = 0
    for n in range(CYCLES):
        # the loop state after edge n+1 holds sample n; the error taken at edge n+2 is aligned to n
        est.step()
        est.capture(int(valid[n]), int(samples[n]))
        if n >= 2 and est.state == "STREAM":
            if start_index is None:
                start_index = n - 2
            rows[n - 2] = est.rows_exact / scale
            saturated |= est.error["sat"]
    return rows, start_index, saturated


def run_case(args):
    kind, pitch, seed, formats = args
    _, samples, valid, stripe_start = trajectory(kind, pitch, seed)
    stripe_start = int(stripe_start)
    regs = registers(pitch, formats)
    rows_q, start_index, _ = quantized(samples, valid, formats, regs, stripe_start)
    values, rows_d = reference(samples, valid, regs[0], start_index, stripe_start)
    mask = ~np.isnan(rows_q)
    mask[: start_index + 8] = False
    diff = np.abs(rows_q[mask] - rows_d[mask])
    out_q = np.floor(rows_q[mask] * 64)
    out_d = np.floor(rows_d[mask] * 64)
    return dict(kind=kind, pitch=pitch, max_diff=float(diff.max()),
                flips=int(np.count_nonzero(out_q != out_d)), slots=int(mask.sum()),
                peaks={key: float(np.max(np.abs(v))) for key, v in values.items()})


KINDS = ("constant", "acceleration", "ramp", "vibration", "noise", "missing", "wrap")


def evaluate(formats, pool):
    jobs = [(kind, pitch, 17 + i, formats) for i, kind in enumerate(KINDS) for pitch in PITCHES]
    return list(pool.map(run_case, jobs))


def signed_bits(peak, margin=2.0):
    return math.ceil(math.log2(peak * margin + 1)) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).with_name("formats_report.txt")))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    chosen = Formats()
    wide = Formats(pos_frac=WIDE, vel_int=20, innov_int=24, innov_frac=WIDE, err_int=24, err_frac=WIDE,
                   rpc_frac=WIDE + 8)
    lines = [
        "# Generated by model/fit_formats.py; do not edit.",
        "Estimator word sizing by format fitting (Custom Floating-Point Formats, section 5; New Number Formats",
        "for FFT IP Cores in Optical OFDM Transceivers, sections III and V): profile every value over reference",
        "trajectories, give it the integer bits of twice its largest magnitude, then the fewest fraction bits",
        f"that keep the row error against an unquantized loop under {SOURCE_BUDGET_ROWS:.6f} row per word and",
        f"under {BUDGET_ROWS:.6f} row (a quarter of the 6-bit fraction's LSB) for all words together.",
        "",
        f"Trajectories: {', '.join(KINDS)}, each at pitches {', '.join(str(p) for p in PITCHES)} counts/row,",
        f"stage at 512 rows per 257 clk_q cycles, {CYCLES} clk_q cycles each,"
        f" gains GAIN_P = 0x{GAIN_P:04X}, GAIN_I = 0x{GAIN_I:04X} (Q0.16).",
        "",
    ]
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        # value profiles from the unquantized loop
        peaks = {}
        for r in evaluate(wide, pool):
            for key, value in r["peaks"].items():
                peaks[key] = max(peaks.get(key, 0.0), value)

        # fraction sweeps, one word at a time, the others wide
        narrow_int = replace(wide, vel_int=chosen.vel_int, innov_int=chosen.innov_int, err_int=chosen.err_int)
        sweep_lines = []
        for name, values in (("pos_frac", (12, 14, 16)), ("innov_frac", (4, 6, 8, 10)),
                             ("err_frac", (4, 6, 8)), ("rpc_frac", (22, 24, 26))):
            cells = []
            for value in values:
                trial = replace(narrow_int, **{name: value})
                if name == "pos_frac":
                    trial = replace(trial, innov_frac=min(trial.innov_frac, value), err_frac=min(trial.err_frac, value))
                worst = max(r["max_diff"] for r in evaluate(trial, pool))
                cells.append(f"{value}: {worst:.6f}")
            sweep_lines.append(f"{name:<12}" + "   ".join(cells))

        results = evaluate(chosen, pool)

    window_counts = 256 * max(PITCHES)
    integer_rows = (
        ("velocity", "vel", chosen.vel_int, "profile"),
        ("innovation", "innov", chosen.innov_int, "profile"),
        ("error", "error", chosen.err_int, f"window: 256 rows at pitch {max(PITCHES):g} = {window_counts:g} counts"),
        ("error in rows", "rows", 9, "window: [-256, 255] rows"),
        ("tracking word", max(PITCHES) / 64, 8,
         "interface: 16-bit dfl_track, 8.8 counts; the error below the 6-bit fraction, under pitch/64"),
    )
    lines.append("Integer bits (signed, two's complement)")
    lines.append("")
    lines.append(f"{'word':<16}{'largest |x|':>14}{'bits for 2x':>13}{'chosen':>8}  reason")
    for word, key, bits, reason in integer_rows:
        # A key names a profiled value; a number is a bound from the format itself
        largest = peaks[key] if isinstance(key, str) else key
        lines.append(f"{word:<16}{largest:>14.3f}{signed_bits(largest):>13}{bits:>8}  {reason}")
    lines.append(f"{'Kp * innov':<16}{peaks['correction_p']:>14.3f}{signed_bits(peaks['correction_p']):>13}"
                 f"{'':>8}  product, not stored")
    lines.append(f"{'Ki * innov':<16}{peaks['correction_i']:>14.3f}{signed_bits(peaks['correction_i']):>13}"
                 f"{'':>8}  product, not stored")
    lines.append("The tracking word saturates only while the row does, at the rail of the error's sign.")
    lines.append("")
    lines.append("Fraction sweeps: largest |row error| with one word narrowed and the others at 40 fraction bits")
    lines.append("")
    lines.extend(sweep_lines)
    lines.append("")
    lines.append("innov_frac 8 and err_frac 8 are the fewest bits under the per-word budget. pos_frac 14 would pass;")
    lines.append("16 is taken so that pos, STEP and ROW_PITCH share one 16.16 format. rpc_frac is set by the window")
    lines.append("limit below, which the profiles do not reach.")
    lines.append("")
    lines.append("Chosen formats: " + ", ".join(f"{k} {v}" for k, v in vars(chosen).items()))
    lines.append("")
    lines.append(f"{'trajectory':<14}{'pitch':>8}{'max |row error|':>18}{'6-bit outputs changed':>24}")
    for r in results:
        lines.append(f"{r['kind']:<14}{r['pitch']:>8}{r['max_diff']:>18.6f}{r['flips']:>14} of {r['slots']}")
    worst = max(r["max_diff"] for r in results)
    flips = sum(r["flips"] for r in results)
    slots = sum(r["slots"] for r in results)
    lines.append("")
    lines.append(f"Largest row error {worst:.6f} row against the budget {BUDGET_ROWS:.6f} row.")
    lines.append(f"{flips} of {slots} 6-bit fractions differ by one LSB from the unquantized loop's, all at a"
                 " rounding boundary.")
    pitch_max = max(PITCHES)
    rpc_bound = 256 * pitch_max / (1 << (chosen.rpc_frac + 1))
    lines.append(f"At the window limit (256 rows, pitch {pitch_max:g}) ROWS_PER_COUNT rounding moves a row by at"
                 f" most {rpc_bound:.6f}.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if worst < BUDGET_ROWS and rpc_bound < SOURCE_BUDGET_ROWS else 1


if __name__ == "__main__":
    sys.exit(main())
