import math

import signals
import tical_model as model
from gen_cases import BANDWIDTH_A, BANDWIDTH_B, CASE_KMAX, CASE_KMIN, float_estimate, skew_femtoseconds
from signals import Converter, Tone

TONE_BIN = 40.3
TONE_LEVELS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
PHASES = 24
FRAMES = 16

# frame start to frame start in samples
TIMINGS = [
    (512, "consecutive"),
    (4096, "256 cycles, the sustained rate"),
    (5120, "320 cycles, the bench cases"),
]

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
def clean_tone(level, spacing):
    readings = []
    floats = []
    for step in range(PHASES):
        tone = Tone(TONE_BIN, level, 2 * math.pi * step / PHASES)
        frames = spaced_frames([tone], signals.IDEAL, FRAMES, spacing)
        result = model.run(frames, model.Config())[0]
        readings.append(skew_femtoseconds(fraction(result.b1)))
        _, b1, _ = float_estimate(frames, model.RESET_KMIN, model.RESET_KMAX, FRAMES)[0]
        floats.append(abs(skew_femtoseconds(b1)))
    return min(readings), max(readings), max(floats)


def clean_tone_lines():
    lines = [
        f"clean tone at bin {TONE_BIN}, no mismatch, SCALE 0x0FF, FIT {model.RESET_KMIN}..{model.RESET_KMAX}, "
        f"one window of {FRAMES} frames, {PHASES} phases in steps of {360 // PHASES} degrees",
        "skew in fs: lowest and highest reading of the model, and the largest magnitude that a floating-point fit reads",
    ]
    for spacing, label in TIMINGS:
        lines.append(f"  frames {spacing} samples apart ({label})")
        for level in TONE_LEVELS:
            low, high, float_high = clean_tone(level, spacing)
            lines.append(f"    level {level:.1f}  model {low:8.1f} to {high:8.1f}  float up to {float_high:.2f}")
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
