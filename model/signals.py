import math
from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 17e9
SAMPLE_PERIOD = 1.0 / SAMPLE_RATE
FRAME_SAMPLES = 512
BEAT_SAMPLES = 16
FULL_SCALE = 2048


@dataclass
class Tone:
    bin: float          # frequency in bins of a 512-sample frame
    amplitude: float    # fraction of full scale
    phase: float = 0.0

    @property
    def frequency(self):
        return self.bin * SAMPLE_RATE / FRAME_SAMPLES


@dataclass
class Converter:
    gain: float = 0.0                # channel B gain is 1 + gain
    skew: float = 0.0                # channel B samples this much later, seconds
    bandwidth_a: float = math.inf    # one-pole bandwidth of each channel, Hz
    bandwidth_b: float = math.inf

    def responses(self, frequency):
        h_a = 1.0 / (1.0 + 1j * frequency / self.bandwidth_a)
        h_b = (1.0 + self.gain) / (1.0 + 1j * frequency / self.bandwidth_b)
        h_b *= np.exp(2j * math.pi * frequency * self.skew)
        return h_a, h_b

    def image_ratio(self, frequency):
        """c = conj((H_A - H_B) / (H_A + H_B)) at a positive frequency."""
        h_a, h_b = self.responses(frequency)
        return np.conj((h_a - h_b) / (h_a + h_b))


IDEAL = Converter()


def record(tones, converter, count, start=0):
    """Analog values in LSB at samples start .. start + count - 1."""
    n = np.arange(start, start + count)
    even = (n % 2) == 0
    values = np.zeros(count)
    for tone in tones:
        h_a, h_b = converter.responses(tone.frequency)
        response = np.where(even, h_a, h_b)
        carrier = np.exp(1j * (2 * math.pi * tone.bin * n / FRAME_SAMPLES + tone.phase))
        values += FULL_SCALE * tone.amplitude * np.real(response * carrier)
    return values


def quantize(values):
    codes = np.rint(values)
    return np.clip(codes, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def frames(tones, converter, count, start_frame=0):
    """Quantized consecutive frames of a continuous record, as lists of ints."""
    samples = quantize(record(tones, converter, count * FRAME_SAMPLES,
                              start_frame * FRAME_SAMPLES))
    return [[int(v) for v in samples[f * FRAME_SAMPLES:(f + 1) * FRAME_SAMPLES]]
            for f in range(count)]


def multitone(count, rms, seed, guard=4.0):
    """Random off-grid tones, none near a quarter of the sample rate or another's mirror.

    A tone near the mirror of another puts a product of the two tones into the
    cross sum that does not average away, so such frequencies are redrawn.
    """
    generator = np.random.default_rng(seed)
    amplitude = rms * math.sqrt(2.0 / count)
    chosen = []
    while len(chosen) < count:
        position = float(generator.uniform(guard, 256.0 - guard))
        if abs(position - 128.0) < 2 * guard:
            continue
        if any(abs(position - (256.0 - other)) < guard for other in chosen):
            continue
        chosen.append(position)
    phases = generator.uniform(0.0, 2 * math.pi, count)
    return [Tone(position, amplitude, float(phase)) for position, phase in zip(chosen, phases)]


def beats(frame):
    """The 32 beats of a frame as 192-bit integers, earlier samples in the lower bits."""
    words = []
    for row in range(FRAME_SAMPLES // BEAT_SAMPLES):
        word = 0
        for i in range(BEAT_SAMPLES):
            word |= (frame[row * BEAT_SAMPLES + i] & 0xFFF) << (12 * i)
        words.append(word)
    return words
