import argparse
import importlib
import math
import multiprocessing
import os
import sys

AMPLITUDE = 0.7
SKEW = 100e-15
KMIN = 2
KMAX_CANDIDATES = [125, 124, 123, 122, 121, 120, 119, 118, 117, 116]
SHARE_CANDIDATES = [(125, 4), (125, 2), (117, 4), (117, 2)]
# (window, bin step in hundredths, phases)
PLAN = [(16, 5, 24), (128, 10, 24)]
FIRST_BIN, LAST_BIN = 11600, 14000   # hundredths of a bin

model = None
signals = None


def load(directory):
    global model, signals
    sys.path.insert(0, os.path.abspath(directory))
    model = importlib.import_module("tical_model")
    signals = importlib.import_module("signals")


def skew_fs(b1):
    return b1 / 2 ** model.RESULT_FRACTION * 2 / math.pi * signals.SAMPLE_PERIOD * 1e15


def window_sums(tone_bin, phase, window):
    converter = signals.Converter(skew=SKEW)
    frames = signals.frames([signals.Tone(tone_bin, AMPLITUDE, phase)], converter, window)
    sums = None
    for index, samples in enumerate(frames):
        _, products, tag = model.process_frame(samples, model.RESET_SCALE)
        sums = model.accumulate(sums, products, index == 0, tag)
    return sums


def judge(task):
    window, hundredths, phase_index, phases = task
    tone_bin = hundredths / 100.0
    phase = 2 * math.pi * phase_index / phases
    sums = window_sums(tone_bin, phase, window)
    injected = (math.pi / 2) * SKEW * signals.SAMPLE_RATE
    injected_fs = skew_fs(injected * 2 ** model.RESULT_FRACTION)
    fits = {}
    for kmax in KMAX_CANDIDATES:
        m = model.moments(sums, KMIN, kmax)
        fits[kmax] = (m, model.solve(m, model.Results()))

    def row(name, m, s, posted):
        return name, posted, skew_fs(s.b1) - injected_fs if posted else 0.0, m.S0 / m.PT if m.PT else 0.0

    rows = [row(f"KMAX {kmax}", m, s, s.posted) for kmax, (m, s) in fits.items()]
    for kmax, c in SHARE_CANDIDATES:
        m, s = fits[kmax]
        rows.append(row(f"{kmax}, 1/{c}", m, s, s.posted and not c * m.S0 < m.PT))
    return window, hundredths, phase_index, rows


def tasks():
    for window, step, phases in PLAN:
        for hundredths in range(FIRST_BIN, LAST_BIN + 1, step):
            for phase_index in range(phases):
                yield window, hundredths, phase_index, phases


ZONES = [("within 8", 0, 800), ("8 to 10", 800, 1000), ("10 to 12", 1000, 1200)]


def zones(hundredths):
    distance = abs(hundredths - 12800)
    return [name for name, low, high in ZONES if low <= distance <= high]


def main():
    parser = argparse.ArgumentParser(
        description="Single tones near a quarter of the sample rate, judged on the same window sums for each candidate")
    parser.add_argument("--model", required=True, help="folder with tical_model.py and signals.py")
    parser.add_argument("--out")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    load(args.model)
    work = list(tasks())
    with multiprocessing.Pool(args.jobs, initializer=load, initargs=(args.model,)) as pool:
        results = pool.map(judge, work, chunksize=8)

    # worst[(candidate, window, zone)] = (|false skew|, bin, phase, share, posted count, count)
    worst = {}
    for window, hundredths, phase_index, rows in results:
        for candidate, posted, false_fs, share in rows:
            for zone in zones(hundredths):
                key = (candidate, window, zone)
                best = worst.get(key, (0.0, None, None, None, 0, 0))
                count = best[5] + 1
                posts = best[4] + (1 if posted else 0)
                if posted and abs(false_fs) > best[0]:
                    best = (abs(false_fs), hundredths / 100.0, phase_index, share, posts, count)
                else:
                    best = best[:4] + (posts, count)
                worst[key] = best

    lines = ["quarter-rate single-tone sweep: amplitude %.1f, skew %d fs injected, SCALE 0x%03X, KMIN %d"
             % (AMPLITUDE, round(SKEW * 1e15), model.RESET_SCALE, KMIN),
             "plan: " + "; ".join(f"{w} frames, bins {FIRST_BIN / 100:g} to {LAST_BIN / 100:g} step "
                                  f"{s / 100:g}, {p} phases" for w, s, p in PLAN),
             "candidate   window zone      posted/tones worst|false skew| fs  at bin  phase  fitted share"]
    candidates = [r[0] for r in results[0][3]]
    for candidate in candidates:
        for window, _, phases in PLAN:
            for zone, _, _ in ZONES:
                value, tone_bin, phase_index, share, posts, count = worst[(candidate, window, zone)]
                where = (f"{tone_bin:7.2f}  {phase_index:2d}/{phases:<2d}  {share:.3f}"
                         if tone_bin is not None else "      -      -      -")
                lines.append(f"{candidate:11s} {window:6d} {zone:9s} {posts:5d}/{count:<6d} "
                             f"{value:12.1f}          {where}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
