import functools
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import gen_cases
import signals
import tical_model as model
from costable import hann
from signals import Converter, Tone

SKEW_100FS = (math.pi / 2) * 100e-15 * signals.SAMPLE_RATE
TONE = Tone(50.37, 0.7, 0.3)


def estimate(tones, converter, frames=16, config=None, estimator=None):
    config = config or model.Config()
    estimator = estimator or model.Estimator()
    for samples in signals.frames(tones, converter, frames):
        estimator.frame(samples, config)
    return estimator.results[-1]


def as_fraction(value):
    return value / 2 ** model.RESULT_FRACTION


# NUMBER FORMATS

def test_rhe_ties_to_even():
    assert [model.rhe(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]
    assert model.rhe(7, 2) == 2
    assert model.rhe(-7, 2) == -2
    assert model.rhe(1234, 0) == 1234


def test_div_truncates_and_limits():
    assert model.div(1, 3) == (1 << 23) // 3
    assert model.div(-1, 3) == -((1 << 23) // 3)
    assert model.div(1, -3) == -((1 << 23) // 3)
    assert model.div(5, 1) == (1 << 23) - 1
    assert model.div(-5, 1) == -((1 << 23) - 1)
    assert model.div(0, -7) == 0


# FFT AND SPLIT

def frames_under_test():
    yield signals.frames([TONE], Converter(skew=100e-15), 1)[0]
    yield signals.frames(signals.multitone(60, 0.2, seed=5), signals.IDEAL, 1)[0]


@pytest.mark.parametrize("samples", list(frames_under_test()))
def test_fft_matches_numpy(samples):
    tag = model.Tag()
    z = model.window(samples, tag)
    bins = model.spectrum(model.fft(z, model.RESET_SCALE, tag))
    reference = np.fft.fft([re + 1j * im for re, im in z]) / 256
    error = np.array([re + 1j * im for re, im in bins]) - reference
    assert not tag.saturated
    assert np.max(np.abs(error.real)) < 2.0
    assert np.max(np.abs(error.imag)) < 2.0


@pytest.mark.parametrize("samples", list(frames_under_test()))
def test_split_matches_real_fft(samples):
    tag = model.Tag()
    bins = model.spectrum(model.fft(model.window(samples, tag), model.RESET_SCALE, tag))
    pairs = model.real_split(bins, 0, tag)
    windowed = [model.rhe(samples[n] * hann(n), 9) for n in range(512)]
    reference = np.fft.fft(windowed) / 256
    for k in range(1, 128):
        low, high = pairs[k]
        assert abs(complex(*low) - reference[k]) < 3.0
        assert abs(complex(*high) - reference[256 - k]) < 3.0


# ESTIMATES

def test_gain_mismatch():
    result = estimate([TONE], Converter(gain=0.01))
    assert abs(as_fraction(result.a0) + 0.005) < 1e-4


def test_skew():
    result = estimate([TONE], Converter(skew=100e-15))
    assert abs(as_fraction(result.b1) - SKEW_100FS) < 0.06 * SKEW_100FS


def test_clean_off_centre_tone():
    result = estimate([TONE], signals.IDEAL)
    assert abs(as_fraction(result.b1)) < 0.1 * SKEW_100FS
    assert abs(as_fraction(result.a0)) < 0.1 * SKEW_100FS


def test_skew_either_side_of_quarter_rate():
    skew = Converter(skew=100e-15)
    low = estimate([Tone(40.3, 0.7, 0.3)], skew)
    high = estimate([Tone(200.7, 0.7, 1.3)], skew)
    both = estimate([Tone(40.3, 0.4, 0.3), Tone(200.7, 0.4, 1.3)], skew)
    readings = [as_fraction(r.b1) for r in (low, high, both)]
    for reading in readings:
        assert abs(reading - SKEW_100FS) < 0.15 * SKEW_100FS
    assert max(readings) - min(readings) < 0.15 * SKEW_100FS


def test_centred_tone_is_singular():
    result = estimate([Tone(64.0, 0.7, 0.5)], Converter(gain=0.02))
    assert result.flags == model.FLAG_SINGULAR
    assert result.a2 == 0
    assert abs(as_fraction(result.a0) + 0.01) < 0.06 * 0.01


def held_bandwidth_run(held_correction):
    converter = Converter(0.02, 0.0, 8.0e9, 8.2e9)
    estimator = model.Estimator(held_correction)
    estimate([Tone(40.3, 0.4, 0.3), Tone(90.6, 0.4, 2.0)], converter, estimator=estimator)
    estimate([Tone(64.0, 0.7, 0.5)], converter, estimator=estimator)
    return estimator.results


def test_singular_fit_removes_held_bandwidth():
    full, singular = held_bandwidth_run(True)
    assert full.flags == 0
    assert full.a2 != 0
    assert singular.flags == model.FLAG_SINGULAR
    assert singular.a2 == full.a2
    assert abs(as_fraction(singular.a0) + 0.01) < 0.06 * 0.01


def test_fallback_without_held_bandwidth_is_caught():
    correct = held_bandwidth_run(True)[1]
    wrong = held_bandwidth_run(False)[1]
    assert wrong.a0 != correct.a0
    assert abs(as_fraction(wrong.a0) + 0.01) > abs(as_fraction(correct.a0) + 0.01)
    assert abs(as_fraction(wrong.a0) + 0.01) > 0.06 * 0.01


def test_zero_input_is_quiet():
    result = estimate([], signals.IDEAL)
    assert result.flags == model.FLAG_QUIET
    assert not result.posted
    assert (result.a0, result.b1, result.a2) == (0, 0, 0)


def test_quiet_window_holds_results():
    estimator = model.Estimator()
    first = estimate([TONE], Converter(gain=0.01, skew=100e-15), estimator=estimator)
    quiet = estimate([], signals.IDEAL, estimator=estimator)
    assert quiet.flags == model.FLAG_QUIET
    assert (quiet.a0, quiet.b1, quiet.a2) == (first.a0, first.b1, first.a2)
    assert quiet.sequence == first.sequence + 1


def test_empty_fit_range_is_quiet():
    result = estimate([TONE], signals.IDEAL, config=model.Config(kmin=60, kmax=20))
    assert result.flags == model.FLAG_QUIET


def test_unscaled_butterflies_saturate():
    cosine = [Tone(1, 2047.5 / 2048, 0.0)]
    assert estimate(cosine, signals.IDEAL).flags & model.FLAG_SATURATED == 0
    assert estimate(cosine, signals.IDEAL, config=model.Config(scale=0x0FC)).flags & model.FLAG_SATURATED


# GENERATED CASES

def test_cases_match_generator():
    for case in gen_cases.build_cases():
        sets = case.result_sets()
        for name, text in gen_cases.case_files(case, sets).items():
            with open(os.path.join(gen_cases.CASES, case.name, name)) as handle:
                assert handle.read() == text, (case.name, name)


# SECOND REVIEW CASES

def white_frames(count, gain, seed):
    generator = np.random.default_rng(seed)
    frames = []
    for _ in range(count):
        values = generator.normal(0.0, 0.15 * 2048, 512)
        values[1::2] *= 1.0 + gain
        frames.append([int(value) for value in signals.quantize(values)])
    return frames


def test_both_bins_loaded_reads_the_true_gain():
    # White noise loads both bins of every pair. Dividing the cross sum by the
    # stronger power alone would read about twice the true image ratio.
    gain = 0.1
    config = model.Config(scale=0x0FC, window=128)
    result = model.run(white_frames(128, gain, seed=11), config)[-1]
    expected = -gain / (2.0 + gain)
    assert result.flags & model.FLAG_QUIET == 0
    # The band average of a0 + a2 u^2 is steady. a0 and a2 alone scatter by
    # about 0.1 between seeds on noise over 128 frames.
    band = as_fraction(result.a0) + as_fraction(result.a2) / 3.0
    assert abs(band - expected) < 0.2 * abs(expected)


def test_quarter_rate_tone_fits_no_false_image(monkeypatch):
    # A tone at bin 128 leaks into both bins of pair 127 with a fixed phase, so
    # a fit that used that pair would post its leakage as gain.
    frames = signals.frames([Tone(128.0, 0.5, 0.0)], signals.IDEAL, 16)
    result = model.run(frames, model.Config())[-1]
    assert result.flags & model.FLAG_QUIET
    assert result.a0 == 0 and not result.posted

    monkeypatch.setattr(model, "fit_pairs", lambda kmin, kmax: list(range(max(kmin, 1), min(kmax, model.PAIRS) + 1)))
    leaky = model.run(frames, model.Config(kmax=127))[-1]
    assert leaky.posted and abs(as_fraction(leaky.a0)) > 0.1


# TONE NEAR A QUARTER OF THE SAMPLE RATE

QUARTER_TONE = Tone(126.5, 0.7, 0.3)


def quarter_run(window):
    # Pinned to the quarter_leak range, because the reset range no longer
    # reaches pairs 124 and 125.
    estimator = model.Estimator()
    config = model.Config(window=window, kmin=gen_cases.CASE_KMIN, kmax=gen_cases.CASE_KMAX)
    result = estimate([QUARTER_TONE], Converter(skew=100e-15), frames=window, config=config,
                      estimator=estimator)
    total = sum(sums[2] + sums[3] for sums in estimator.sums[1:])
    return result, total


@pytest.mark.parametrize("window", [16, 128])
def test_quarter_rate_leakage_is_a_small_share(window):
    # Only the tone's leakage reaches pairs 124 and 125, yet it clears the quiet limit.
    result, total = quarter_run(window)
    assert 32 * result.moments.S0 < total
    assert result.moments.S0 > 32 * 256 * window // 16


@pytest.mark.parametrize("window", [16, 128])
def test_quarter_rate_leakage_is_held(window):
    result, _ = quarter_run(window)
    if result.posted:
        assert abs(as_fraction(result.b1) - SKEW_100FS) < 0.18 * SKEW_100FS
        assert abs(as_fraction(result.a0)) < 0.1 * SKEW_100FS


# TONE NEAR A QUARTER OF THE SAMPLE RATE AT THE RESET FIT

RESET_FIT_PHASE = 0.785


def skew_reading(result):
    return gen_cases.skew_femtoseconds(as_fraction(result.b1))


@pytest.mark.parametrize("window", [16, 128])
@pytest.mark.parametrize("tone_bin", [125.5, 130.5])
def test_quarter_rate_tone_is_held_at_reset_fit(tone_bin, window):
    estimator = model.Estimator()
    first = estimate([TONE], Converter(gain=0.01, skew=100e-15), estimator=estimator)
    result = estimate([Tone(tone_bin, 0.7, RESET_FIT_PHASE)], Converter(skew=100e-15), frames=window,
                      config=model.Config(window=window), estimator=estimator)
    assert first.posted and first.b1 != 0
    assert result.flags == model.FLAG_QUIET and not result.posted
    assert (result.a0, result.b1, result.a2) == (first.a0, first.b1, first.a2)
    assert result.sequence == first.sequence + 1


@pytest.mark.parametrize("window", [16, 128])
@pytest.mark.parametrize("tone_bin", [125.5, 130.5])
def test_quarter_rate_tone_posts_false_skew_to_pair_125(tone_bin, window):
    # The range before the reset KMAX moved to 117 keeps half of the pair power
    # in the fit and reads the wrong sign of skew.
    config = model.Config(window=window, kmin=gen_cases.CASE_KMIN, kmax=gen_cases.CASE_KMAX)
    result = estimate([Tone(tone_bin, 0.7, RESET_FIT_PHASE)], Converter(skew=100e-15), frames=window,
                      config=config)
    assert result.posted
    assert result.moments.S0 > 0.45 * result.moments.PT
    assert skew_reading(result) - 100.0 < -140.0


@functools.lru_cache(maxsize=None)
def generated_cases():
    return tuple(gen_cases.build_cases())


def test_only_quarter_reset_keeps_the_reset_fit():
    marked = [case for case in generated_cases() if case.reset_fit]
    assert [case.name for case in marked] == ["quarter_reset"]
    assert (marked[0].kmin, marked[0].kmax) == (model.RESET_KMIN, model.RESET_KMAX)


def test_quarter_reset_holds_its_first_window():
    case = next(case for case in generated_cases() if case.name == "quarter_reset")
    results = case.result_sets()[0]
    first = results[0]
    assert len(results) == 3
    assert first.posted and first.a0 != 0 and first.b1 != 0
    for result in results[1:]:
        assert result.flags == model.FLAG_QUIET and not result.posted
        assert (result.a0, result.b1, result.a2) == (first.a0, first.b1, first.a2)

    old_fit = model.run(case.frames, model.Config(kmin=gen_cases.CASE_KMIN, kmax=gen_cases.CASE_KMAX))
    assert (old_fit[0].flags, old_fit[0].a0, old_fit[0].b1) == (first.flags, first.a0, first.b1)
    for result in old_fit[1:]:
        assert result.posted
        assert skew_reading(result) - 100.0 < -140.0


# ESTIMATES AT THE RESET FIT

OLD_FIT = {"kmin": gen_cases.CASE_KMIN, "kmax": gen_cases.CASE_KMAX}
NOISE_CONVERTER = Converter(0.005, 150e-15, 8.0e9, 8.2e9)


@functools.lru_cache(maxsize=None)
def noise_frames():
    return tuple(signals.frames(signals.multitone(60, 0.2, seed=1), NOISE_CONVERTER, 32))


@pytest.mark.parametrize("step", range(8))
def test_tone_inside_the_fit_ignores_the_reset_kmax(step):
    frames = signals.frames([Tone(50.37, 0.7, 0.3 + step * math.pi / 4)],
                            Converter(gain=0.01, skew=100e-15), 16)
    reset = model.run(frames, model.Config())[-1]
    old = model.run(frames, model.Config(**OLD_FIT))[-1]
    assert reset.posted
    assert reset.moments == old.moments
    assert (reset.flags, reset.a0, reset.b1, reset.a2) == (old.flags, old.a0, old.b1, old.a2)


# Pairs 118 to 125 hold 3 % of the fitted pair power of this signal (the tones
# at bins 137.5 and 138.2), so each reading may move by about that share.
@pytest.mark.parametrize("scale", [0x0FF, 0x0FC])
def test_multitone_at_reset_fit_follows_the_old_fit(scale):
    reset = model.run(list(noise_frames()), model.Config(scale=scale))
    old = model.run(list(noise_frames()), model.Config(scale=scale, **OLD_FIT))
    assert len(reset) == len(old) == 2
    for new, before in zip(reset, old):
        assert new.flags == before.flags == 0
        assert 0.95 * before.moments.S0 < new.moments.S0 < before.moments.S0
        assert abs(as_fraction(new.a0 - before.a0)) < 1e-4
        assert abs(new.b1 - before.b1) < 0.03 * abs(before.b1)
        assert abs(new.a2 - before.a2) < 0.03 * abs(before.a2)


# The floating-point fit reads the injected mismatch as the regression models
# it: gain 0.0058 and 466 fs for 0.005 and 150 fs with the bandwidth mismatch.
# SCALE 0x0FF loses most of the gain image of this signal, so SCALE 0x0FC is
# used here.
@pytest.mark.parametrize("fit", [(model.RESET_KMIN, model.RESET_KMAX), (gen_cases.CASE_KMIN, gen_cases.CASE_KMAX)],
                         ids=["reset", "old"])
def test_multitone_at_reset_fit_reads_the_mismatch(fit):
    frames = list(noise_frames())
    results = model.run(frames, model.Config(scale=0x0FC, kmin=fit[0], kmax=fit[1]))
    reference = gen_cases.float_estimate(frames, fit[0], fit[1], model.RESET_WINDOW)
    assert len(results) == 2
    for result, (a0, b1, _) in zip(results, reference):
        assert result.flags == 0
        assert abs(as_fraction(result.a0) - a0) < 0.1 * abs(a0)
        assert abs(as_fraction(result.b1) - b1) < 0.02 * abs(b1)


# SHARE OF THE PAIR POWER

def share_window(excess):
    # Pair 127 is never fitted, so loading it moves the pair power PT and
    # nothing else. The window is closed again in a fresh estimator, whose
    # held results are zero.
    tone_run = model.Estimator()
    posted = estimate([TONE], Converter(skew=100e-15), estimator=tone_run)
    sums = list(tone_run.sums)
    others = sum(pa + pb for _, _, pa, pb in sums[1:model.PAIRS])
    cr, ci, _, pb = sums[model.PAIRS]
    sums[model.PAIRS] = (cr, ci, 8 * posted.moments.S0 + excess - others - pb, pb)
    estimator = model.Estimator()
    estimator.sums = sums
    estimator.close()
    return posted, estimator.results[-1]


@pytest.mark.parametrize("excess", [-1, 0])
def test_an_eighth_of_the_pair_power_posts(excess):
    posted, result = share_window(excess)
    assert result.moments.PT == 8 * result.moments.S0 + excess
    assert result.posted and result.flags == posted.flags
    assert (result.a0, result.b1, result.a2) == (posted.a0, posted.b1, posted.a2)


def test_under_an_eighth_of_the_pair_power_is_held():
    posted, result = share_window(1)
    assert result.moments.PT == 8 * result.moments.S0 + 1
    assert posted.b1 != 0
    assert result.flags == model.FLAG_QUIET and not result.posted
    assert (result.a0, result.b1, result.a2) == (0, 0, 0)


# POST SPACING CASES

def test_post_cases_take_each_solve_path():
    cases = {case.name: case for case in generated_cases() if case.solves is not None}
    paths = {name: gen_cases.solve_paths(case.result_sets()[0]) for name, case in cases.items()}
    assert paths == {"post_singular": ["full", "singular", "quiet"],
                     "post_limit": ["full", "full at limit", "full"]}
    limited = cases["post_limit"].result_sets()[0]
    assert [result.b1 for result in limited].count(model.RESULT_LIMIT) == 1
    assert limited[1].b1 == model.RESULT_LIMIT
