import math
import os
import shutil
import sys
from dataclasses import dataclass

import numpy as np

import signals
import tical_model as model
from signals import Converter, Tone

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
REPORT = os.path.join(ROOT, "build", "model", "cases.txt")

FRAME_SPACING = 320
FULL_SCALE_COSINE = 2047.5 / 2048
BANDWIDTH_A = 8.0e9
BANDWIDTH_B = 8.2e9

# The cases before the reset KMAX moved to 117 keep the range they were
# generated with, so that their files do not change.
CASE_KMIN = 2
CASE_KMAX = 125

# meta.hex word 3 carries this bit when the bench must leave FIT at its reset
# value. The FIT register ignores bit 31, so a bench that writes the word
# anyway sets the same range.
KEEP_RESET_FIT = 1 << 31


@dataclass
class Case:
    name: str
    frames: list
    converter: Converter
    signal: str
    window: int = model.RESET_WINDOW
    scale: int = model.RESET_SCALE
    kmin: int = CASE_KMIN
    kmax: int = CASE_KMAX
    spacing: int = FRAME_SPACING
    switch_scale: int = None
    expected_flags: int = None
    reset_fit: bool = False
    solves: list = None

    def config(self, scale=None):
        return model.Config(self.scale if scale is None else scale,
                            self.window, self.kmin, self.kmax)

    def result_sets(self):
        if self.switch_scale is None:
            return [model.run(self.frames, self.config())]
        sets = []
        for switch in range(len(self.frames) + 1):
            configs = [self.config()] * switch
            configs += [self.config(self.switch_scale)] * (len(self.frames) - switch)
            sets.append(model.run(self.frames, configs))
        return sets


def square_frame(bin_count):
    phase = np.cos(2 * math.pi * bin_count * np.arange(signals.FRAME_SAMPLES) / signals.FRAME_SAMPLES)
    return [2047 if v >= 0 else -2048 for v in phase]


def with_noise(frames, lsb, seed):
    generator = np.random.default_rng(seed)
    noisy = []
    for frame in frames:
        noise = generator.integers(-lsb, lsb + 1, len(frame))
        noisy.append([max(-2048, min(2047, sample + int(step))) for sample, step in zip(frame, noise)])
    return noisy


def limited_divisions(moments, held_a2):
    """Divisions of a posted window whose quotient is at its limit. The divider
    skips its 23 steps when the numerator is at least the divisor in magnitude."""
    shift = max(0, moments.S0.bit_length() - 30)
    n = model.Moments(*[getattr(moments, name) >> shift for name in moments.names()])
    d = n.S0 * n.T4 - n.S2 * n.T2
    if d <= (n.S0 * n.T4) >> 6:
        divisions = {"a0": (n.R0 - ((held_a2 * n.S2) >> model.RESULT_FRACTION), n.S0)}
    else:
        divisions = {"a0": (n.R0 * n.T4 - n.S2 * n.R2, d), "a2": (n.S0 * n.R2 - n.T2 * n.R0, d)}
    divisions["b1"] = (n.J1, n.L2)
    return [name for name, (x, y) in divisions.items() if abs(x) >= abs(y)]


def solve_paths(results):
    """The solve of each window as quiet, singular or full, with "at limit" added
    when one of its quotients is at its limit."""
    paths = []
    held_a2 = 0
    for result in results:
        if result.flags & model.FLAG_QUIET:
            paths.append("quiet")
            continue
        path = "singular" if result.flags & model.FLAG_SINGULAR else "full"
        if limited_divisions(result.moments, held_a2):
            path += " at limit"
        paths.append(path)
        held_a2 = result.a2
    return paths


def window_moments(frame, scale):
    """Moments of a window of 128 copies of one frame, with the 27-bit sums
    saturated as the accumulator does."""
    limit = (1 << 26) - 1
    _, products, _ = model.process_frame(frame, scale)
    sums = [None] + [tuple(max(-limit - 1, min(limit, 128 * v)) for v in p) for p in products[1:]]
    return model.moments(sums, CASE_KMIN, CASE_KMAX)


def power_climb(seed, scale, target):
    """A high-passed noise frame, changed a few samples at a time while T4 grows.

    Every frame of the case is this one, so the 27-bit sums of 128 frames are
    128 times its products.
    """
    generator = np.random.default_rng(seed)

    def t4(frame):
        return window_moments([int(v) for v in frame], scale).T4

    noise = generator.standard_normal(516)
    frame = np.clip(np.rint((noise[2:514] - 2 * noise[1:513] + noise[0:512]) * 350), -2048, 2047).astype(int)
    best = t4(frame)
    while best < target:
        trial = frame.copy()
        index = generator.integers(0, signals.FRAME_SAMPLES, generator.integers(1, 6))
        if generator.random() < 0.5:
            trial[index] = generator.choice([-2048, 2047, 0], len(index))
        else:
            trial[index] = np.clip(trial[index] + generator.integers(-600, 600, len(index)), -2048, 2047)
        value = t4(trial)
        if value > best:
            best = value
            frame = trial
    return [int(v) for v in frame]


def mirror_frame(amplitude, leak):
    """Channel A puts every bin k below 128 at the corner amplitude (1 + j) and
    its mirror 256 - k at the conjugate, as a pulse at the frame centre with its
    quadrature pair. Channel B carries an inverted copy of A, interpolated
    between A's samples and scaled by leak.
    """
    half = signals.FRAME_SAMPLES // 2
    spectrum = np.zeros(half, complex)
    spectrum[1:half // 2] = amplitude * (1 + 1j) * (-1.0) ** np.arange(1, half // 2)
    spectrum[half // 2 + 1:] = np.conj(spectrum[half // 2 - 1:0:-1])
    even = np.fft.ifft(spectrum).real
    windowed = np.zeros(signals.FRAME_SAMPLES)
    windowed[0::2] = even
    windowed[1::2] = -leak * (even + np.roll(even, -1)) / 2

    # undo the window, clamped where it is near zero
    frame = []
    for n, value in enumerate(windowed):
        coefficient = model.hann(n)
        sample = round(value * 512 / coefficient) if coefficient else 0
        frame.append(max(-2048, min(2047, sample)))
    return frame


def build_cases():
    tone = [Tone(50.37, 0.7, 0.3)]
    mixed = [Tone(40.3, 0.4, 0.3), Tone(200.7, 0.4, 1.3)]
    bandwidth = Converter(bandwidth_a=BANDWIDTH_A, bandwidth_b=BANDWIDTH_B)
    noise_converter = Converter(0.005, 150e-15, BANDWIDTH_A, BANDWIDTH_B)
    periodic = [Tone(32, 0.23, 0.2), Tone(64, 0.23, 1.1), Tone(96, 0.23, 2.3)]
    periodic_converter = Converter(0.01, 200e-15, BANDWIDTH_A, BANDWIDTH_B)
    cases = []

    # TONE CASES
    cases.append(Case("tone_skew", signals.frames(tone, Converter(skew=100e-15), 32),
                      Converter(skew=100e-15), "tone 50.37"))
    cases.append(Case("tone_clean", signals.frames(tone, signals.IDEAL, 16),
                      signals.IDEAL, "tone 50.37"))
    mixed_converter = Converter(0.01, 200e-15, BANDWIDTH_A, BANDWIDTH_B)
    cases.append(Case("tones_mixed", signals.frames(mixed, mixed_converter, 32),
                      mixed_converter, "tones 40.3, 200.7"))

    # TONES ON BOTH BINS OF A PAIR
    # Bin 195.7 is 0.1 bin from the mirror of 60.4, so pairs 59 to 61 carry
    # both tones. After the channel poles the upper bin is the stronger in
    # pair 60 and the weaker in pair 61, so both frequency choices carry power.
    loaded = [Tone(60.4, 0.35, 0.9), Tone(195.7, 0.45, 2.6)]
    cases.append(Case("pair_loaded", signals.frames(loaded, mixed_converter, 32),
                      mixed_converter, "tones 60.4, 195.7"))

    # TONE NEAR A QUARTER OF THE SAMPLE RATE
    # The fitted pairs 124 and 125 hold 2% of the pair power, all of it the
    # tone's leakage. Its phase repeats from frame to frame at a half-bin
    # offset, so the leakage would fit as image; the share rule holds both
    # windows as quiet.
    quarter_converter = Converter(skew=100e-15)
    cases.append(Case("quarter_leak", signals.frames([Tone(126.5, 0.7, 0.3)], quarter_converter, 32),
                      quarter_converter, "tone 126.5", expected_flags=model.FLAG_QUIET))

    # TONE NEAR A QUARTER OF THE SAMPLE RATE AT THE RESET FIT
    # The first window is that of tone_skew and posts. Pairs 2 to 117 get none
    # of the tone at bin 125.5, so the next two windows are quiet and hold the
    # first window's results. With pairs 2 to 125 the same tone keeps half of
    # the pair power in the fit and posts about -150 fs of false skew. The
    # bench leaves FIT at its reset value here.
    reset_frames = signals.frames(tone, quarter_converter, 16)
    reset_frames += signals.frames([Tone(125.5, 0.7, 0.785)], quarter_converter, 32, start_frame=16)
    cases.append(Case("quarter_reset", reset_frames, quarter_converter, "tone 50.37, then tone 125.5",
                      kmin=model.RESET_KMIN, kmax=model.RESET_KMAX, reset_fit=True))

    # SINGULAR FIT AFTER A FULL ONE
    centred_converter = Converter(0.02, 0.0, BANDWIDTH_A, BANDWIDTH_B)
    centred = signals.frames([Tone(40.3, 0.4, 0.3), Tone(90.6, 0.4, 2.0)], centred_converter, 16)
    centred += signals.frames([Tone(64.0, 0.7, 0.5)], centred_converter, 16, start_frame=16)
    cases.append(Case("tone_centred", centred, centred_converter,
                      "tones 40.3, 90.6, then tone 64.0"))

    # SINGULAR FIT AT HIGH POWER
    # A band of tones near the Nyquist bin with SCALE 0x0E0 over 128 frames
    # puts the singular threshold (S0 T4) >> 6 between 2^51 and 2^52, with the
    # determinant below it but above its lower 51 bits.
    band = [Tone(float(bin_index), 0.07, math.pi * i * i / 17)
            for i, bin_index in enumerate(range(222, 239))]
    cases.append(Case("band_singular", signals.frames(band, signals.IDEAL, 128), signals.IDEAL,
                      "tones at bins 222 to 238", window=128, scale=0x0E0, spacing=288,
                      expected_flags=model.FLAG_SINGULAR))

    # MULTITONE CASES
    noise = signals.multitone(60, 0.2, seed=1)
    cases.append(Case("noise_mismatch", signals.frames(noise, noise_converter, 32),
                      noise_converter, "60 tones, seed 1"))
    cases.append(Case("noise_long", signals.frames(signals.multitone(60, 0.2, seed=2),
                                                   noise_converter, 128),
                      noise_converter, "60 tones, seed 2", window=128, scale=0x0FC))
    cases.append(Case("fit_range", signals.frames(signals.multitone(60, 0.2, seed=3),
                                                  noise_converter, 16),
                      noise_converter, "60 tones, seed 3", kmin=20, kmax=60))

    # SATURATION
    cosine = signals.frames([Tone(1, FULL_SCALE_COSINE, 0.0)], signals.IDEAL, 16)
    cases.append(Case("saturation", cosine, signals.IDEAL, "full-scale cosine at bin 1",
                      scale=0x0FC, expected_flags=model.FLAG_SATURATED))
    cases.append(Case("saturation_split", [square_frame(1)] * 16, signals.IDEAL,
                      "full-scale square wave at bin 1", scale=0x07F,
                      expected_flags=model.FLAG_SATURATED))

    # T4 ABOVE 2^31
    # Bit 31 of the T4 sum is set only near the largest sums that any input
    # gives, which this clipped high-pass frame reaches at SCALE 0x001.
    climbed = power_climb(11, 0x001, int(1.05 * (1 << 31)))
    cases.append(Case("power_t4", [climbed] * 128, signals.IDEAL, "clipped high-pass noise frame",
                      window=128, scale=0x001, spacing=288, expected_flags=model.FLAG_SATURATED))

    # R2 ABOVE 2^32
    # Bit 32 of the R2 sum is set only when nearly every pair has a full-scale
    # cross product and its upper bin is the stronger one, so that f = 256 - k.
    # Channel A alone would give each pair's bins as conjugates of equal power.
    # The 1% inverted copy on channel B makes the upper bin the stronger.
    mirror = mirror_frame(32000, 0.01)
    assert window_moments(mirror, 0x000).R2 >= 1 << 32
    cases.append(Case("power_r2", [mirror] * 128, signals.IDEAL, "corner spectrum from a centred pulse",
                      window=128, scale=0x000, spacing=288, expected_flags=model.FLAG_SATURATED))

    # QUIET
    zero = [[0] * signals.FRAME_SAMPLES for _ in range(16)]
    cases.append(Case("quiet", zero, signals.IDEAL, "zero",
                      expected_flags=model.FLAG_QUIET))

    # PERIODIC WORKLOAD
    workload = signals.frames(periodic, periodic_converter, 16)
    assert all(frame == workload[0] for frame in workload)
    cases.append(Case("workload", workload, periodic_converter, "tones 32, 64, 96",
                      spacing=0))
    cases.append(Case("scale_switch", workload, periodic_converter, "tones 32, 64, 96",
                      spacing=0, switch_scale=0x0FE))

    # POST SPACING
    # One frame a slot from continuous beats, at the reset fit range. The
    # input drops to one tone after 8 frames, so the first window is a full fit
    # and the second singular. Only the noise is left for the third, which is
    # quiet.
    post_converter = Converter(0.01, 200e-15)
    two_tones = [Tone(40.3, 700 / 2048, 0.3), Tone(200.7, 600 / 2048, 1.3)]
    post = signals.frames(two_tones, post_converter, 8)
    post += signals.frames([Tone(40.3, 900 / 2048, 0.3)], post_converter, 24, start_frame=8)
    post += [[0] * signals.FRAME_SAMPLES for _ in range(16)]
    cases.append(Case("post_singular", with_noise(post, 2, seed=21), post_converter,
                      "tones 40.3, 200.7, then tone 40.3, then noise", kmin=model.RESET_KMIN,
                      kmax=model.RESET_KMAX, spacing=0, solves=["full", "singular", "quiet"]))

    # A skew of 40 ps is above the 37.4 ps that b1 can hold. With the tones at
    # bins 40.3 and 90.6 b1 reads 0.88, and with 40.3 and 200.7 its quotient
    # is at its limit.
    limit_converter = Converter(0.01, 40e-12)
    low_tones = [Tone(40.3, 700 / 2048, 0.3), Tone(90.6, 600 / 2048, 1.3)]
    limit = signals.frames(low_tones, limit_converter, 16)
    limit += signals.frames(two_tones, limit_converter, 16, start_frame=16)
    limit += signals.frames(low_tones, limit_converter, 16, start_frame=32)
    cases.append(Case("post_limit", with_noise(limit, 2, seed=22), limit_converter,
                      "tones 40.3, 90.6, then 40.3, 200.7, then 40.3, 90.6",
                      kmin=model.RESET_KMIN, kmax=model.RESET_KMAX, spacing=0,
                      solves=["full", "full at limit", "full"]))
    return cases


# FILES

HEADER = "// Generated by model/gen_cases.py from the frame model; do not edit.\n"


def hex_word(value):
    return f"{value & 0xFFFFFFFF:08x}"


def case_files(case, sets):
    windows = len(case.frames) // case.window
    fit = case.kmin | (case.kmax << 8)
    if case.reset_fit:
        assert (case.kmin, case.kmax) == (model.RESET_KMIN, model.RESET_KMAX), case.name
        fit |= KEEP_RESET_FIT
    meta = [len(case.frames), case.window, case.scale, fit,
            windows, case.spacing, len(sets),
            case.scale if case.switch_scale is None else case.switch_scale]
    beats = [f"{beat:048x}\n" for frame in case.frames for beat in signals.beats(frame)]
    expect = []
    for results in sets:
        assert len(results) == windows
        for result in results:
            expect += [hex_word(v) + "\n" for v in (result.flags, result.a0, result.b1, result.a2)]
    return {
        "meta.hex": HEADER + "".join(hex_word(v) + "\n" for v in meta),
        "beats.hex": HEADER + "".join(beats),
        "expect.hex": HEADER + "".join(expect),
    }


def write_case(case, sets):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    for name, text in case_files(case, sets).items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


# FLOATING-POINT REFERENCE

def float_estimate(frames, kmin, kmax, window, previous_a2=0.0):
    """The same fit on an exact FFT of the quantized samples."""
    hann = 0.5 - 0.5 * np.cos(2 * math.pi * np.arange(signals.FRAME_SAMPLES) / signals.FRAME_SAMPLES)
    estimates = []
    for start in range(0, len(frames) - window + 1, window):
        cross = np.zeros(model.PAIRS + 1, complex)
        power_a = np.zeros(model.PAIRS + 1)
        power_b = np.zeros(model.PAIRS + 1)
        k = np.arange(1, model.PAIRS + 1)
        for frame in frames[start:start + window]:
            spectrum = np.fft.fft(np.array(frame, float) * hann)
            cross[k] += spectrum[k] * spectrum[256 - k]
            power_a[k] += np.abs(spectrum[k]) ** 2
            power_b[k] += np.abs(spectrum[256 - k]) ** 2
        sums = np.zeros(8)
        for pair in model.fit_pairs(kmin, kmax):
            u1 = pair / 256
            u2 = (256 - pair) / 256
            u = u1 if power_a[pair] >= power_b[pair] else u2
            s = power_a[pair] + power_b[pair]
            q = power_a[pair] * u1 ** 2 + power_b[pair] * u2 ** 2
            l = power_a[pair] * u1 + power_b[pair] * u2
            sums += [s, q, u * u * s, u * u * q, u * l, cross[pair].real,
                     u * u * cross[pair].real, u * cross[pair].imag]
        s0, s2, t2, t4, l2, r0, r2, j1 = sums
        if s0 == 0 or l2 == 0:
            estimates.append(None)
            continue
        determinant = s0 * t4 - s2 * t2
        if determinant <= s0 * t4 / 64:
            a2 = previous_a2
            a0 = (r0 - a2 * s2) / s0
        else:
            a0 = (r0 * t4 - s2 * r2) / determinant
            a2 = (s0 * r2 - t2 * r0) / determinant
        previous_a2 = a2
        estimates.append((a0, j1 / l2, a2))
    return estimates


# REPORT

def skew_femtoseconds(b1):
    return b1 * 2 / math.pi * signals.SAMPLE_PERIOD * 1e15


def report_lines(case, sets):
    c = case.converter
    lines = [f"{case.name}: {case.signal}, WINDOW {case.window}, SCALE 0x{case.scale:03X}, "
             f"FIT {case.kmin}..{case.kmax}, {len(sets)} result set(s)"]
    bandwidth_skew = 0.0
    spec_a2 = 0.0
    if math.isfinite(c.bandwidth_a):
        bandwidth_skew = (1 / c.bandwidth_a - 1 / c.bandwidth_b) / (2 * math.pi) * 1e15
        spec_a2 = (-(signals.SAMPLE_RATE / c.bandwidth_a) ** 2
                   + (signals.SAMPLE_RATE / c.bandwidth_b) ** 2) / 8
    lines.append(f"  injected     gain {c.gain:+.6f}  skew {c.skew * 1e15:8.2f} fs "
                 f"(+{bandwidth_skew:.1f} fs bandwidth group delay)  "
                 f"a2 by the specification formula {spec_a2:+.6f}, "
                 f"Re c(fs/2) {c.image_ratio(signals.SAMPLE_RATE / 2).real:+.6f}")
    reference = float_estimate(case.frames, case.kmin, case.kmax, case.window)
    if len(sets) > 1:
        lines.append("  result set 0, every frame at the new SCALE")
    for index, result in enumerate(sets[0]):
        a0 = result.a0 / 2 ** 23
        b1 = result.b1 / 2 ** 23
        a2 = result.a2 / 2 ** 23
        lines.append(f"  window {index}     gain {-2 * a0:+.6f}  skew {skew_femtoseconds(b1):8.2f} fs"
                     f"  a2 {a2:+.6f}  flags {result.flags:03b}")
        if reference[index] is not None:
            f_a0, f_b1, f_a2 = reference[index]
            lines.append(f"  float fit    gain {-2 * f_a0:+.6f}  skew {skew_femtoseconds(f_b1):8.2f} fs"
                         f"  a2 {f_a2:+.6f}")
    if len(sets) > 1:
        distinct = len({tuple((r.flags, r.a0, r.b1, r.a2) for r in results) for results in sets})
        lines.append(f"  {distinct} distinct result sets of {len(sets)}")
    return lines


def main():
    os.makedirs(CASES, exist_ok=True)
    for name in os.listdir(CASES):
        if os.path.isfile(os.path.join(CASES, name, "meta.hex")):
            shutil.rmtree(os.path.join(CASES, name))
    lines = []
    for case in build_cases():
        sets = case.result_sets()
        if case.expected_flags is not None:
            for results in sets:
                for result in results:
                    assert result.flags & case.expected_flags, (case.name, result.flags)
        if case.solves is not None:
            assert solve_paths(sets[0]) == case.solves, (case.name, solve_paths(sets[0]))
        write_case(case, sets)
        lines += report_lines(case, sets)
        print(case.name, file=sys.stderr)
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
