from dataclasses import dataclass
from typing import NamedTuple

from btx_tables import (CORDIC_ANGLE_BITS, CORDIC_FRAC, CORDIC_STEPS, cordic_angles, cordic_start,
                        ramp_table, shaper_coeffs)

RATE_MIN = 2 ** 26
RATE_MAX = 2 ** 30
PHASE_MOD = 2 ** 32
FREQ_MOD = 2 ** 48
RAMP_ONE = 32768
RESERVED_BITS = 47      # word 3 bits 63:17


# ARITHMETIC

def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def satu(x, width):
    return min(max(x, 0), (1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# DESCRIPTOR

@dataclass
class Descriptor:
    start: int = 0      # sample periods, 48 bits
    frac: int = 0       # Q0.16 of a sample
    rate: int = 2 ** 28
    freq: int = 0       # signed 32 bits
    doppler: int = 0    # signed 24 bits
    gain: int = 0x8000
    length: int = 1
    ramp: int = 0
    tag: int = 0
    invert: int = 0     # word 3 bit 16, I and Q exchanged at the DAC port
    reserved: int = 0   # word 3 bits 63:17, ignored


def pack_words(desc):
    """Four 64-bit words as stored in the queue."""
    word0 = (desc.start & (2 ** 48 - 1)) | (desc.frac & 0xFFFF) << 48
    word1 = (desc.rate & 0xFFFFFFFF) | (desc.freq & 0xFFFFFFFF) << 32
    word2 = ((desc.doppler & 0xFFFFFF) | (desc.gain & 0xFFFF) << 24
             | (desc.length & 0xFFFF) << 40 | (desc.ramp & 0xFF) << 56)
    word3 = desc.tag & 0xFFFF | (desc.invert & 1) << 16 | (desc.reserved & (2 ** RESERVED_BITS - 1)) << 17
    return [word0, word1, word2, word3]


def unpack_words(words):
    word0, word1, word2, word3 = words
    return Descriptor(
        start=word0 & (2 ** 48 - 1),
        frac=word0 >> 48 & 0xFFFF,
        rate=word1 & 0xFFFFFFFF,
        freq=to_signed(word1 >> 32, 32),
        doppler=to_signed(word2, 24),
        gain=word2 >> 24 & 0xFFFF,
        length=word2 >> 40 & 0xFFFF,
        ramp=word2 >> 56 & 0xFF,
        tag=word3 & 0xFFFF,
        invert=word3 >> 16 & 1,
        reserved=word3 >> 17 & (2 ** RESERVED_BITS - 1),
    )


def pack_stage(desc):
    """Eight 32-bit staging words, STAGE0 first."""
    stage = []
    for word in pack_words(desc):
        stage += [word & 0xFFFFFFFF, word >> 32 & 0xFFFFFFFF]
    return stage


def unpack_stage(stage):
    return unpack_words([stage[2 * i] | stage[2 * i + 1] << 32 for i in range(4)])


# DERIVED VALUES

class Derived(NamedTuple):
    seed: int
    duration: int
    ramp_step: int
    valid: bool


def derive(desc, span):
    """Seed, duration N, ramp step S and validity. N is 0 for an invalid descriptor."""
    rate = desc.rate
    seed = -(rate + rnd(desc.frac * rate, 16)) % PHASE_MOD
    valid = RATE_MIN <= rate <= RATE_MAX and desc.length != 0
    duration = ceil_div((desc.length + span) * PHASE_MOD - seed, rate) if valid else 0
    ramp_step = (2 ** 25 + desc.ramp) // (2 * desc.ramp) if desc.ramp else 0
    return Derived(seed, duration, ramp_step, valid)


def strobe_sample(seed, rate, j):
    return ceil_div(j * PHASE_MOD - seed, rate)


# SHAPER

def branch(coeffs_m, history):
    return sat(rnd(sum(c * x for c, x in zip(coeffs_m, history)), 10), 18)


def shaper(coeffs, history, mu):
    v0, v1, v2, v3 = (branch(coeffs[m], history) for m in range(4))
    a3 = v3
    a2 = sat(rnd(a3 * mu, 16) + v2, 18)
    a1 = sat(rnd(a2 * mu, 16) + v1, 18)
    return sat(rnd(a1 * mu, 16) + v0, 16)


# RAMP AND GAIN

def ramp_index(j, ramp_step):
    return min(128, rnd((2 * j + 1) * ramp_step, 18))


def ramp_factor(n, duration, ramp_len, ramp_step):
    if ramp_len == 0:
        return RAMP_ONE
    table = ramp_table()
    up = table[ramp_index(n, ramp_step)]
    down = table[ramp_index(duration - 1 - n, ramp_step)]
    return min(up, down)


# NCO

def cordic(theta):
    """Cosine and sine of theta (32-bit unsigned phase) as Q1.15."""
    angles = cordic_angles()
    phase = rnd(theta, 32 - CORDIC_ANGLE_BITS) % 2 ** CORDIC_ANGLE_BITS
    quadrant = phase >> (CORDIC_ANGLE_BITS - 2)
    z = phase & (2 ** (CORDIC_ANGLE_BITS - 2) - 1)
    start = cordic_start()
    x, y = [(start, 0), (0, start), (-start, 0), (0, -start)][quadrant]

    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - rnd(y, i), y + rnd(x, i), z - angles[i]
        else:
            x, y, z = x + rnd(y, i), y - rnd(x, i), z + angles[i]

    return sat(rnd(x, CORDIC_FRAC - 15), 16), sat(rnd(y, CORDIC_FRAC - 15), 16)


# BURST

class Sample(NamedTuple):
    n: int
    strobe: int
    mu: int
    y_i: int
    y_q: int
    rg: int
    z_i: int
    z_q: int
    cos: int
    sin: int
    dac_i: int
    dac_q: int


def burst_trace(desc, symbols, span):
    """Every stage value of the N samples of one burst."""
    derived = derive(desc, span)
    if not derived.valid:
        return []
    assert len(symbols) == desc.length
    coeffs = shaper_coeffs(span)
    rate = desc.rate
    duration = derived.duration

    history_i = [0] * span
    history_q = [0] * span
    taken = 0
    phase = derived.seed
    freq = (desc.freq * 2 ** 16) % FREQ_MOD
    theta = 0
    trace = []

    for n in range(duration):

        # phase and strobe
        strobe = 0
        if n > 0:
            phase += rate
            strobe = phase >> 32
            phase %= PHASE_MOD
        if strobe:
            symbol_i, symbol_q = symbols[taken] if taken < desc.length else (0, 0)
            taken += 1
            history_i = [symbol_i] + history_i[:-1]
            history_q = [symbol_q] + history_q[:-1]
        mu = phase >> 16

        # shaper
        y_i = shaper(coeffs, history_i, mu)
        y_q = shaper(coeffs, history_q, mu)

        # ramp and gain
        r = ramp_factor(n, duration, desc.ramp, derived.ramp_step)
        rg = satu(rnd(r * desc.gain, 15), 16)
        z_i = sat(rnd(y_i * rg, 15), 16)
        z_q = sat(rnd(y_q * rg, 15), 16)

        # nco
        if n > 0:
            theta = (theta + (freq >> 16)) % PHASE_MOD
            freq = (freq + desc.doppler) % FREQ_MOD
        cos, sin = cordic(theta)

        # mixer
        dac_i = sat(rnd(z_i * cos - z_q * sin, 17), 14)
        dac_q = sat(rnd(z_i * sin + z_q * cos, 17), 14)

        # spectral inversion
        if desc.invert:
            dac_i, dac_q = dac_q, dac_i

        trace.append(Sample(n, strobe, mu, y_i, y_q, rg, z_i, z_q, cos, sin, dac_i, dac_q))

    return trace


def burst_samples(desc, symbols, span):
    """The N (dac_i, dac_q) pairs of one burst; an underrun slot is passed as (0, 0)."""
    return [(sample.dac_i, sample.dac_q) for sample in burst_trace(desc, symbols, span)]
