"""Single tones near a quarter of the sample rate: the false skew of each fit range.

The quarter-rate sweep of the specification (Regression). One tone at 0.7 of
full scale, channel B 100 fs late and no other mismatch, SCALE 0x0FF, KMIN 2.
Tones sit at bins 116 to 140 in steps of 0.05 for windows of 16 frames and of
0.1 for windows of 128 frames. The tone's phase at the first sample of the
first frame takes PHASE_STEPS values a turn. The frames of a window are
consecutive 512-sample blocks of one record. Each window is judged at every
KMAX from 116 to 125 on the same sums. False skew is the posted reading less
the injected 100 fs.

    python3 model/quarter_report.py > runs/reports/model_quarter.txt

Speed: frame f of a window that starts at phase p is the first frame of the
same tone at phase p + 2 pi f bin, and with PHASE_STEPS a multiple of 100
every such phase is on the grid. Each bin therefore runs the frame model once
per grid phase and forms the sums of every window from those frames. The
moments are formed with numpy, with the model's integer shifts, and every
window that is not quiet goes through the model's own solve. A self-check
recomputes sample windows from the record of signals.frames with the model's
process_frame, accumulate, moments and solve, compares the sums and, at every
KMAX, the posted flag and false skew with the report's own, and fails the run
on any difference.
"""
import argparse
import math
import multiprocessing
import os
import sys
import time
from collections import Counter

import numpy as np

import signals
import tical_model as model
from gen_cases import skew_femtoseconds

AMPLITUDE = 0.7
SKEW = 100e-15
CONVERTER = signals.Converter(skew=SKEW)
SCALE = model.RESET_SCALE
KMIN = model.RESET_KMIN
KMAX_CANDIDATES = list(range(125, 115, -1))
# window in frames, bin step in hundredths of a bin
WINDOWS = [(16, 5), (128, 10)]
FIRST_BIN, LAST_BIN = 11600, 14000
PHASE_STEPS = 36000
COARSE_STEPS = [24, 360, 3600]
# distance from bin 128, in hundredths of a bin; the bounds belong to both zones
ZONES = [("within 8", 0, 800), ("8 to 10", 800, 1000), ("10 to 12", 1000, 1200)]
SUM_HIGH = (1 << 26) - 1      # the 27-bit sums of accumulate
SELF_CHECK_PHASES = 3         # windows a bin and window length recomputed by the model's own path

INJECTED_FS = skew_femtoseconds((math.pi / 2) * SKEW * signals.SAMPLE_RATE)


def false_skew(b1):
    """Posted reading less the injected skew, in fs."""
    return skew_femtoseconds(b1 / 2 ** model.RESULT_FRACTION) - INJECTED_FS


def zones(hundredths):
    distance = abs(hundredths - 12800)
    return [name for name, low, high in ZONES if low <= distance <= high]


def bins_of(step):
    return range(FIRST_BIN, LAST_BIN + 1, step)


# FRAMES

def tone_frame(hundredths, phase_step, steps):
    """Samples of the first frame of the tone at one grid phase, as the model takes them."""
    tone = signals.Tone(hundredths / 100.0, AMPLITUDE, 2 * math.pi * phase_step / steps)
    values = signals.record([tone], CONVERTER, signals.FRAME_SAMPLES)
    return [int(v) for v in signals.quantize(values)]


def frame_products(hundredths, steps):
    """Products of pairs 1 to 127 (columns CR, CI, PA, PB) at every grid phase."""
    table = np.zeros((steps, model.PAIRS + 1, 4), dtype=np.int64)
    for q in range(steps):
        _, products, _ = model.process_frame(tone_frame(hundredths, q, steps), SCALE)
        table[q, 1:] = products[1:]
    return table


def frame_offsets(hundredths, window, steps):
    """Grid offset of each frame's start phase from the window's first frame."""
    offsets = []
    for f in range(window):
        turns = hundredths * f * steps
        assert turns % 100 == 0
        offsets.append((turns // 100) % steps)
    return offsets


# WINDOW SUMS AND MOMENTS

def window_sums(table, offsets):
    """Sums of every window, one per start phase, and the windows whose 27-bit sums may clamp."""
    sums = np.zeros_like(table)
    bound = np.zeros_like(table)
    magnitude = np.abs(table)
    for offset, count in Counter(offsets).items():
        sums += count * np.roll(table, -offset, axis=0)
        bound += count * np.roll(magnitude, -offset, axis=0)
    return sums, np.nonzero((bound > SUM_HIGH).any(axis=(1, 2)))[0]


def accumulate_exactly(table, offsets, start):
    """One window's sums through the model's accumulate, frame by frame."""
    steps = table.shape[0]
    sums = None
    for f, offset in enumerate(offsets):
        row = table[(start + offset) % steps]
        products = [None] + [tuple(int(v) for v in row[k]) for k in range(1, model.PAIRS + 1)]
        sums = model.accumulate(sums, products, f == 0, model.Tag())
    return sums


def as_array(sums):
    array = np.zeros((model.PAIRS + 1, 4), dtype=np.int64)
    array[1:] = sums[1:]
    return array


MOMENT_NAMES = ["S0", "S2", "T2", "T4", "L2", "R0", "R2", "J1"]


def cumulative_terms(sums):
    """Per-window running sums over k of the regression's terms (k = 0 .. 127)."""
    k = np.arange(model.POINTS // 2, dtype=np.int64)
    f1 = k
    f2 = model.POINTS - k
    cr, ci, pa, pb = (sums[:, :, c] for c in range(4))
    f = np.where(pa >= pb, f1, f2)
    s = pa + pb
    q = (pa * f1 * f1 + pb * f2 * f2) >> 16
    l = (pa * f1 + pb * f2) >> 8
    terms = {
        "S0": s, "S2": q, "T2": (f * f * s) >> 16, "T4": (f * f * q) >> 16, "L2": (f * l) >> 8,
        "R0": cr, "R2": (f * f * cr) >> 16, "J1": (f * ci) >> 8,
    }
    fitted = np.isin(k, model.fit_pairs(1, model.PAIRS))
    running = {name: np.cumsum(np.where(fitted, value, 0), axis=1) for name, value in terms.items()}
    return running, s[:, 1:].sum(axis=1)


def moments_of(running, total, kmax, window_index):
    values = {name: int(running[name][window_index, kmax] - running[name][window_index, KMIN - 1])
              for name in MOMENT_NAMES}
    return model.Moments(**values, PT=int(total[window_index]))


def judge_windows(running, total, kmax):
    """Posted flag, false skew in fs and fitted share of every window at one KMAX."""
    s0 = running["S0"][:, kmax] - running["S0"][:, KMIN - 1]
    l2 = running["L2"][:, kmax] - running["L2"][:, KMIN - 1]
    quiet = (s0 < 256) | (l2 == 0) | (8 * s0 < total)
    false = np.zeros(len(total))
    for index in np.nonzero(~quiet)[0]:
        solution = model.solve(moments_of(running, total, kmax, index), model.Results())
        assert solution.posted
        false[index] = false_skew(solution.b1)
    share = np.where(total > 0, s0 / np.maximum(total, 1), 0.0)
    return ~quiet, false, share


# SELF-CHECK

def model_judgement(sums, kmax):
    m = model.moments(sums, KMIN, kmax)
    solution = model.solve(m, model.Results())
    return solution.posted, solution.b1


def self_check(hundredths, window, steps, table, offsets, sums, judged):
    """Differences between the report's own sums and judgements and the model's path on sample windows."""
    misses = []
    starts = [(steps * n) // SELF_CHECK_PHASES + hundredths % 7 for n in range(SELF_CHECK_PHASES)]
    for start in starts:
        where = f"bin {hundredths / 100:.2f} window {window} phase {start}"
        exact = accumulate_exactly(table, offsets, start)
        if not np.array_equal(as_array(exact), sums[start]):
            misses.append(f"{where}: sums differ")
        tone = signals.Tone(hundredths / 100.0, AMPLITUDE, 2 * math.pi * start / steps)
        recorded = None
        for f, samples in enumerate(signals.frames([tone], CONVERTER, window)):
            _, products, _ = model.process_frame(samples, SCALE)
            recorded = model.accumulate(recorded, products, f == 0, model.Tag())
        if not np.array_equal(as_array(recorded), sums[start]):
            misses.append(f"{where}: the record of signals.frames gives other sums")
        for kmax in KMAX_CANDIDATES:
            posted, b1 = model_judgement(recorded, kmax)
            false = false_skew(b1) if posted else 0.0
            report_posted, report_false, _ = (array[start] for array in judged[kmax])
            if posted != report_posted or false != report_false:
                misses.append(f"{where} KMAX {kmax}: model posted {posted} false skew {false}, "
                              f"report posted {report_posted} false skew {report_false}")
    return misses, len(starts)


# ONE BIN

def strides(steps):
    return [steps // coarse for coarse in COARSE_STEPS if steps % coarse == 0 and coarse < steps] + [1]


def bin_summary(job):
    """Worst false skew, posted count and largest fitted share at each KMAX and phase step."""
    hundredths, steps = job
    table = frame_products(hundredths, steps)
    summary = {"bin": hundredths, "windows": {}, "clamped": 0, "checked": 0, "misses": []}
    for window, bin_step in WINDOWS:
        if hundredths % bin_step:
            continue
        offsets = frame_offsets(hundredths, window, steps)
        sums, clamped = window_sums(table, offsets)
        for start in clamped:
            sums[start] = as_array(accumulate_exactly(table, offsets, start))
        summary["clamped"] += len(clamped)
        running, total = cumulative_terms(sums)
        judged = {kmax: judge_windows(running, total, kmax) for kmax in KMAX_CANDIDATES}
        misses, checked = self_check(hundredths, window, steps, table, offsets, sums, judged)
        summary["misses"] += misses
        summary["checked"] += checked
        per_kmax = {}
        for kmax in KMAX_CANDIDATES:
            posted, false, share = judged[kmax]
            levels = []
            for stride in strides(steps):
                chosen = np.arange(0, steps, stride)
                magnitude = np.where(posted[chosen], np.abs(false[chosen]), -1.0)
                worst = int(chosen[np.argmax(magnitude)])
                levels.append((steps // stride, int(posted[chosen].sum()), len(chosen),
                               float(max(magnitude.max(), 0.0)), worst if posted[worst] else None,
                               float(false[worst]), float(share[worst]), float(share[chosen].max())))
            per_kmax[kmax] = levels
        summary["windows"][window] = per_kmax
    return summary


# REPORT

def combine(summaries, steps):
    """report[(kmax, window, zone)] = per phase step: posted, tones, worst, where, largest share."""
    report = {}
    for summary in summaries:
        hundredths = summary["bin"]
        for window, per_kmax in summary["windows"].items():
            for kmax, levels in per_kmax.items():
                for zone in zones(hundredths):
                    rows = report.setdefault((kmax, window, zone), {})
                    for count, posted, tones, worst, where, false, share, largest in levels:
                        row = rows.setdefault(count, {"posted": 0, "tones": 0, "worst": 0.0, "at": None,
                                                      "largest": 0.0})
                        row["posted"] += posted
                        row["tones"] += tones
                        row["largest"] = max(row["largest"], largest)
                        if where is not None and worst > row["worst"]:
                            row["worst"] = worst
                            row["at"] = (hundredths / 100.0, 360.0 * where / steps, false, share)
    return report


def report_lines(report, steps, summaries):
    counts = sorted({count for rows in report.values() for count in rows})
    lines = [
        f"quarter-rate single tones: amplitude {AMPLITUDE}, channel B {SKEW * 1e15:.0f} fs late, "
        f"no other mismatch, SCALE 0x{SCALE:03X}, FIT {KMIN}..KMAX",
        "bins " + "; ".join(f"{FIRST_BIN / 100:g} to {LAST_BIN / 100:g} in steps of {step / 100:g} "
                            f"over {window} frames" for window, step in WINDOWS)
        + f"; {steps} phases a bin in steps of {360 / steps:g} degrees",
        "phase: the tone's phase at the first sample of the first frame; frames are consecutive "
        "512-sample blocks of one record",
        "false skew: the posted reading less the injected skew, in fs; a quiet window posts nothing",
        "worst |false skew| over the windows at phase steps of "
        + ", ".join(f"{360 / count:g}" for count in counts) + " degrees (every "
        + ", ".join(f"{steps // count}th" if steps // count > 1 else "one" for count in counts)
        + " grid phase), then where the finest step found it",
        "largest share: the largest fitted share S0/PT of any window at the finest step "
        "(a window posts only from 1/8 = 0.125)",
        "",
        "KMAX window zone      " + "".join(f"{360 / count:>8g}" for count in counts)
        + "  posted/windows       at bin  degrees  false   share  largest share",
    ]
    for kmax in KMAX_CANDIDATES:
        for window, _ in WINDOWS:
            for zone, _, _ in ZONES:
                if (kmax, window, zone) not in report:
                    continue
                rows = report[(kmax, window, zone)]
                finest = rows[steps]
                worsts = "".join(f"{rows[count]['worst']:8.1f}" if rows[count]["posted"] else "       -"
                                 for count in counts)
                where = ("{:9.2f} {:8.2f} {:+7.1f} {:7.3f}".format(*finest["at"]) if finest["at"]
                         else "        -        -       -       -")
                lines.append(f"{kmax:4d} {window:6d} {zone:9s} {worsts}  "
                             f"{finest['posted']:8d}/{finest['tones']:<9d} {where}  {finest['largest']:.4f}")
        lines.append("")
    clamped = sum(summary["clamped"] for summary in summaries)
    checked = sum(summary["checked"] for summary in summaries)
    lines.append(f"windows whose 27-bit sums could clamp, summed frame by frame instead: {clamped}")
    lines.append(f"self-check: {checked} windows recomputed with the model's accumulate, moments and solve "
                 f"at every KMAX, and from the record of signals.frames: "
                 f"{sum(len(summary['misses']) for summary in summaries)} differences")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--phases", type=int, default=PHASE_STEPS,
                        help="phases a bin, a multiple of 100 (default %(default)s)")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--bins", help="first,last,step in hundredths of a bin, to sweep part of the grid")
    args = parser.parse_args()
    if args.phases % 100:
        parser.error("--phases must be a multiple of 100, so that every frame's start phase is on the grid")
    global FIRST_BIN, LAST_BIN
    chosen = bins_of(min(step for _, step in WINDOWS))
    if args.bins:
        first, last, step = (int(v) for v in args.bins.split(","))
        chosen = range(first, last + 1, step)
        FIRST_BIN, LAST_BIN = first, last
    began = time.time()
    jobs = [(hundredths, args.phases) for hundredths in chosen]
    with multiprocessing.Pool(args.jobs) as pool:
        summaries = sorted(pool.imap_unordered(bin_summary, jobs), key=lambda summary: summary["bin"])
    misses = [miss for summary in summaries for miss in summary["misses"]]
    lines = report_lines(combine(summaries, args.phases), args.phases, summaries)
    sys.stdout.write("\n".join(lines) + "\n")
    sys.stderr.write(f"quarter_report: {len(jobs)} bins, {args.phases} phases, "
                     f"{(time.time() - began) / 60:.1f} min on {args.jobs} processes\n")
    if misses:
        sys.stderr.write("QUARTER REPORT SELF-CHECK FAIL\n" + "\n".join(misses) + "\n")
        sys.exit(1)


if __name__ == "__main__":
    main()
