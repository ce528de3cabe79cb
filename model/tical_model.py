from dataclasses import dataclass, field

from costable import hann, twiddle

FRAME_SAMPLES = 512
POINTS = 256
PAIRS = 127
RESULT_FRACTION = 23
RESULT_LIMIT = (1 << RESULT_FRACTION) - 1
SUM_BITS = 64

FLAG_SATURATED = 1
FLAG_SINGULAR = 2
FLAG_QUIET = 4

RESET_SCALE = 0x0FF
RESET_WINDOW = 16
RESET_KMIN = 2
RESET_KMAX = 117


# NUMBER FORMATS

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bitlen(value):
    return value.bit_length()


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def div(numerator, denominator):
    if numerator == 0:
        return 0
    sign = -1 if (numerator < 0) != (denominator < 0) else 1
    magnitude = (abs(numerator) << RESULT_FRACTION) // abs(denominator)
    return sign * min(magnitude, RESULT_LIMIT)


class Tag:
    """Saturation tag of one frame."""

    def __init__(self):
        self.saturated = False

    def sat(self, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        if value > high:
            self.saturated = True
            return high
        if value < low:
            self.saturated = True
            return low
        return value

    def round16(self, value, shift):
        return self.sat(rhe(value, shift), 16)


def scale_bit(scale, index):
    return (scale >> index) & 1


# WINDOW

def window(samples, tag):
    windowed = [tag.round16(samples[n] * hann(n), 9) for n in range(FRAME_SAMPLES)]
    return [(windowed[2 * m], windowed[2 * m + 1]) for m in range(POINTS)]


# FFT

def odd_butterfly(a, size, shift, tag):
    half = size // 2
    u = list(a)
    for base in range(0, POINTS, size):
        for n in range(half):
            top = a[base + n]
            bottom = a[base + n + half]
            u[base + n] = (tag.round16(top[0] + bottom[0], shift),
                           tag.round16(top[1] + bottom[1], shift))
            u[base + n + half] = (tag.round16(top[0] - bottom[0], shift),
                                  tag.round16(top[1] - bottom[1], shift))
    return u


def even_butterfly(u, size, shift, tag):
    quarter = size // 4
    v = list(u)
    for base in range(0, POINTS, size):
        for h in range(2):
            c = base + h * size // 2
            for n in range(quarter):
                top = u[c + n]
                t = u[c + n + quarter]
                if h:
                    t = (t[1], -t[0])
                v[c + n] = (tag.round16(top[0] + t[0], shift),
                            tag.round16(top[1] + t[1], shift))
                v[c + n + quarter] = (tag.round16(top[0] - t[0], shift),
                                      tag.round16(top[1] - t[1], shift))
    return v


def complex_twiddle(word, index, tag):
    re, im = word
    wr, wi = twiddle(index)
    return (tag.round16(re * wr - im * wi, 12),
            tag.round16(re * wi + im * wr, 12))


def twiddle_stage(v, size, tag):
    quarter = size // 4
    step = FRAME_SAMPLES // size
    w = list(v)
    for base in range(0, POINTS, size):
        for k1 in range(2):
            for k2 in range(2):
                for n in range(quarter):
                    offset = k1 * size // 2 + k2 * quarter + n
                    index = (step * n * (k1 + 2 * k2)) % FRAME_SAMPLES
                    w[base + offset] = complex_twiddle(v[base + offset], index, tag)
    return w


def fft(z, scale, tag):
    """Butterfly outputs in pipeline order, so position p holds Z(bitrev8(p))."""
    a = list(z)
    for stage in range(4):
        size = POINTS >> (2 * stage)
        a = odd_butterfly(a, size, scale_bit(scale, 2 * stage), tag)
        a = even_butterfly(a, size, scale_bit(scale, 2 * stage + 1), tag)
        if stage < 3:
            a = twiddle_stage(a, size, tag)
    return a


def spectrum(outputs):
    return [outputs[bitrev8(k)] for k in range(POINTS)]


# PAIR LIFO AND REAL SPLIT

def real_split(bins, s9, tag):
    """Mirror pairs (X(k), X(256 - k)) for k = 1 .. 127, index 0 unused."""
    shift = 13 + s9
    pairs = [None]
    for k in range(1, PAIRS + 1):
        a = bins[k]
        b = bins[POINTS - k]
        even = (a[0] + b[0], a[1] - b[1])
        odd = (a[0] - b[0], a[1] + b[1])
        wr, wi = twiddle(k)
        p_re = odd[0] * wr - odd[1] * wi
        p_im = odd[0] * wi + odd[1] * wr
        low = (tag.round16(4096 * even[0] + p_im, shift),
               tag.round16(4096 * even[1] - p_re, shift))
        high = (tag.round16(4096 * even[0] - p_im, shift),
                tag.round16(-4096 * even[1] - p_re, shift))
        pairs.append((low, high))
    return pairs


# ACCUMULATOR

def pair_products(pairs, tag):
    products = [None]
    for k in range(1, PAIRS + 1):
        (ar, ai), (br, bi) = pairs[k]
        values = (ar * br - ai * bi,
                  ar * bi + ai * br,
                  ar * ar + ai * ai,
                  br * br + bi * bi)
        products.append(tuple(tag.sat(rhe(v, 12), 20) for v in values))
    return products


def accumulate(sums, products, first, tag):
    if first:
        return [None] + [tuple(p) for p in products[1:]]
    updated = [None]
    for k in range(1, PAIRS + 1):
        updated.append(tuple(tag.sat(s + p, 27) for s, p in zip(sums[k], products[k])))
    return updated


# REGRESSION

@dataclass
class Moments:
    S0: int = 0
    S2: int = 0
    T2: int = 0
    T4: int = 0
    L2: int = 0
    R0: int = 0
    R2: int = 0
    J1: int = 0
    PT: int = 0  # pair power of pairs 1 to 127, not normalized

    def names(self):
        return ["S0", "S2", "T2", "T4", "L2", "R0", "R2", "J1"]


def fit_pairs(kmin, kmax):
    return [k for k in range(max(kmin, 1), min(kmax, PAIRS) + 1) if k not in (1, 126, 127)]


def moments(sums, kmin, kmax):
    total = Moments()
    for k in fit_pairs(kmin, kmax):
        cr, ci, pa, pb = sums[k]
        f1 = k
        f2 = POINTS - k
        f = f1 if pa >= pb else f2
        s = pa + pb
        q = (pa * f1 * f1 + pb * f2 * f2) >> 16
        l = (pa * f1 + pb * f2) >> 8
        total.S0 += s
        total.S2 += q
        total.T2 += (f * f * s) >> 16
        total.T4 += (f * f * q) >> 16
        total.L2 += (f * l) >> 8
        total.R0 += cr
        total.R2 += (f * f * cr) >> 16
        total.J1 += (f * ci) >> 8
    total.PT = sum(pa + pb for _, _, pa, pb in sums[1:PAIRS + 1])
    for name in total.names() + ["PT"]:
        value = getattr(total, name)
        assert -(1 << (SUM_BITS - 1)) <= value < (1 << (SUM_BITS - 1)), name
    return total


@dataclass
class Results:
    a0: int = 0
    b1: int = 0
    a2: int = 0


@dataclass
class Solution:
    flags: int
    a0: int
    b1: int
    a2: int
    posted: bool


def solve(m, previous, held_correction=True):
    if m.S0 < 256 or m.L2 == 0 or 8 * m.S0 < m.PT:
        return Solution(FLAG_QUIET, previous.a0, previous.b1, previous.a2, False)

    shift = max(0, bitlen(m.S0) - 30)
    n = Moments(*[getattr(m, name) >> shift for name in m.names()])

    d = n.S0 * n.T4 - n.S2 * n.T2
    singular = d <= (n.S0 * n.T4) >> 6
    if singular:
        a2 = previous.a2
        correction = (a2 * n.S2) >> RESULT_FRACTION if held_correction else 0
        a0 = div(n.R0 - correction, n.S0)
    else:
        a0 = div(n.R0 * n.T4 - n.S2 * n.R2, d)
        a2 = div(n.S0 * n.R2 - n.T2 * n.R0, d)
    b1 = div(n.J1, n.L2)
    return Solution(FLAG_SINGULAR if singular else 0, a0, b1, a2, True)


# FRAME AND WINDOW

def process_frame(samples, scale):
    """Mirror pairs and rounded products of one frame, with its saturation tag."""
    tag = Tag()
    z = window(samples, tag)
    bins = spectrum(fft(z, scale, tag))
    pairs = real_split(bins, scale_bit(scale, 8), tag)
    return pairs, pair_products(pairs, tag), tag


@dataclass
class Config:
    scale: int = RESET_SCALE
    window: int = RESET_WINDOW
    kmin: int = RESET_KMIN
    kmax: int = RESET_KMAX


@dataclass
class WindowResult:
    sequence: int
    flags: int
    a0: int
    b1: int
    a2: int
    posted: bool
    moments: Moments = field(repr=False, default=None)


class Estimator:
    """Windows over a run of valid frames, results held from one window to the next."""

    def __init__(self, held_correction=True):
        self.previous = Results()
        self.sequence = 0
        self.held_correction = held_correction
        self.sums = None
        self.count = 0
        self.length = 0
        self.fit = (RESET_KMIN, RESET_KMAX)
        self.saturated = False
        self.results = []

    def frame(self, samples, config):
        first = self.count == 0
        if first:
            self.length = config.window
            self.fit = (config.kmin, config.kmax)
            self.saturated = False
        _, products, tag = process_frame(samples, config.scale)
        self.sums = accumulate(self.sums, products, first, tag)
        self.saturated |= tag.saturated
        self.count += 1
        if self.count == self.length:
            self.close()

    def close(self):
        m = moments(self.sums, *self.fit)
        solution = solve(m, self.previous, self.held_correction)
        flags = solution.flags | (FLAG_SATURATED if self.saturated else 0)
        if solution.posted:
            self.previous = Results(solution.a0, solution.b1, solution.a2)
        self.results.append(WindowResult(self.sequence, flags, solution.a0, solution.b1,
                                         solution.a2, solution.posted, m))
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.count = 0


def run(frames, configs, held_correction=True):
    """Results of every completed window, from one Config or from one Config a frame."""
    estimator = Estimator(held_correction)
    if isinstance(configs, Config):
        configs = [configs] * len(frames)
    for samples, config in zip(frames, configs):
        estimator.frame(samples, config)
    return estimator.results
