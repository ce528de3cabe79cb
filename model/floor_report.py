import math
import multiprocessing

import signals
import tical_model as model
from gen_cases import BANDWIDTH_A, BANDWIDTH_B, CASE_KMAX, CASE_KMIN, float_estimate, skew_femtoseconds
from signals import Converter, Tone

TONE_BIN = 40.3
FRAMES = 16
PHASE_STEPS = 36000
COARSE_STEPS = [360, 3600]
CENTRAL_SHARE = 0.99

# level and frame start to frame start in samples
CLEAN_CASES = [
    (0.7, 512),
    (0.4, 512),
    (0.2, 512),
    (0.4, 5120),
]
SUSTAINED_SPACING = 4096
TIMING_NAMES = {512: "back to back", 4096: "256 cycles, the sustained rate", 5120: "320 cycles, the bench cases"}

MULTITONE_SEEDS = range(1, 7)
MULTITONE_RMS = 0.2
MULTITONE_CONVERTER = Converter(0.005, 150e-15, BANDWIDTH_A, BANDWIDTH_B)
FITS = [((model.RESET_KMIN, model.RESET_KMAX), "reset"), ((CASE_KMIN, CASE_KMAX), "case")]
SCALES = [0x0FF, 0x0FC]


def spaced_frames(tones, converter, count, spacing):
    frames = []
    for index in range(count):
        values = signals.record(tones, converter, signals.FRAME_SAMPLES, index * spacing)
        frames.append([int(v) for v in signals.quantize(values)])
    return frames


def fraction(value):
    return value / 2 ** model.RESULT_FRACTION


# CLEAN TONE
def clean_tone_phase(job):
    level, spacing, step = job
    tone = Tone(TONE_BIN, level, 2 * math.pi * step / PHASE_STEPS)
    frames = spaced_frames([tone], signals.IDEAL, FRAMES, spacing)
    result = model.run(frames, model.Config())[0]
    _, b1, _ = float_estimate(frames, model.RESET_KMIN, model.RESET_KMAX, FRAMES)[0]
    return skew_femtoseconds(fraction(result.b1)), abs(skew_femtoseconds(b1))


def clean_tone(pool, level, spacing):
    jobs = [(level, spacing, step) for step in range(PHASE_STEPS)]
    return pool.map(clean_tone_phase, jobs, chunksize=50)


def degrees(step):
    return 360 * step / PHASE_STEPS


def extreme_line(name, readings, value):
    steps = [step for step, reading in enumerate(readings) if reading == value]
    return f"    {name} {value:6.1f} at {len(steps)} phases, first at {degrees(steps[0]):.2f} degrees"


def clean_tone_case(level, spacing, phases):
    readings = [reading for reading, _ in phases]
    ordered = sorted(readings)
    tail = int((1 - CENTRAL_SHARE) / 2 * PHASE_STEPS)
    low, high = ordered[tail], ordered[-1 - tail]
    inside = sum(1 for reading in readings if low <= reading <= high)
    lines = [
        f"  level {level:.1f}, frames {spacing} samples apart ({TIMING_NAMES[spacing]})",
        f"    central {CENTRAL_SHARE:.0%} {low:6.1f} to {high:6.1f}  ({100 * inside / PHASE_STEPS:.2f}% of phases inside)",
        extreme_line("lowest ", readings, ordered[0]),
        extreme_line("highest", readings, ordered[-1]),
    ]
    for steps in COARSE_STEPS:
        sample = readings[::PHASE_STEPS // steps]
        lines.append(f"    {steps} of these phases ({360 / steps:g} degree steps) {min(sample):6.1f} to {max(sample):6.1f}")
    lines.append(f"    floating-point fit up to {max(value for _, value in phases):.2f}")
    return lines


def clean_tone_lines():
    lines = [
        f"clean tone at bin {TONE_BIN}, no mismatch, SCALE 0x0FF, FIT {model.RESET_KMIN}..{model.RESET_KMAX}, "
        f"one window of {FRAMES} frames, {PHASE_STEPS} phases in steps of {360 / PHASE_STEPS:g} degrees",
        "phase: the tone's phase at the first sample of the first frame",
        "skew in fs: the model's reading, with the range that holds all but the lowest and highest "
        f"{(1 - CENTRAL_SHARE) / 2:.1%} of phases, the extremes, the extremes of coarser steps, "
        "and the largest magnitude that a floating-point fit reads",
    ]
    sweeps = {}
    with multiprocessing.Pool() as pool:
        for level, spacing in CLEAN_CASES:
            sweeps[level, spacing] = clean_tone(pool, level, spacing)
            lines += clean_tone_case(level, spacing, sweeps[level, spacing])
        lines.append(f"  frames {SUSTAINED_SPACING} samples apart ({TIMING_NAMES[SUSTAINED_SPACING]}) against back to back")
        for level in sorted({level for level, spacing in CLEAN_CASES if spacing == 512}, reverse=True):
            sustained = clean_tone(pool, level, SUSTAINED_SPACING)
            same = sum(1 for a, b in zip(sweeps[level, 512], sustained) if a[0] == b[0])
            lines.append(f"    level {level:.1f}  the same reading at {same} of {PHASE_STEPS} phases")
    return lines


# MULTITONE GAIN
def multitone_lines():
    lines = [
        f"60 tones at {MULTITONE_RMS} of full scale (RMS), gain {MULTITONE_CONVERTER.gain}, "
        f"skew {MULTITONE_CONVERTER.skew * 1e15:.0f} fs, channels {BANDWIDTH_A / 1e9:.1f} and "
        f"{BANDWIDTH_B / 1e9:.1f} GHz, {2 * FRAMES} consecutive frames, two windows of {FRAMES}",
        "gain read (-2 a0) in windows 0 and 1, and a floating-point fit of the same samples",
    ]
    first_window = {}
    for seed in MULTITONE_SEEDS:
        frames = signals.frames(signals.multitone(60, MULTITONE_RMS, seed=seed), MULTITONE_CONVERTER, 2 * FRAMES)
        for (kmin, kmax), fit_name in FITS:
            reference = float_estimate(frames, kmin, kmax, FRAMES)
            floats = "  ".join(f"{-2 * a0:+.5f}" for a0, _, _ in reference)
            for scale in SCALES:
                results = model.run(frames, model.Config(scale=scale, kmin=kmin, kmax=kmax))
                gains = [-2 * fraction(result.a0) for result in results]
                flags = max(result.flags for result in results)
                first_window[seed, fit_name, scale] = gains[0]
                lines.append(f"  seed {seed}  FIT {kmin}..{kmax:<3}  SCALE 0x{scale:03X}  "
                             + "  ".join(f"{gain:+.5f}" for gain in gains)
                             + f"  flags {flags:03b}  float {floats}")

    lines.append("window 0, seed 1 and the spread of seeds 2 to 6")
    for (kmin, kmax), fit_name in FITS:
        for scale in SCALES:
            others = [first_window[seed, fit_name, scale] for seed in MULTITONE_SEEDS if seed != 1]
            lines.append(f"  FIT {kmin}..{kmax:<3}  SCALE 0x{scale:03X}  seed 1 {first_window[1, fit_name, scale]:+.5f}"
                         f"  seeds 2 to 6 {min(others):+.5f} to {max(others):+.5f}")
    return lines


def main():
    print("\n".join(clean_tone_lines() + [""] + multitone_lines()))


if __name__ == "__main__":
    main()
