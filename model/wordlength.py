#!/usr/bin/env python3
import math
from dataclasses import dataclass, fields, replace
from pathlib import Path

import numpy as np

import btx_model
import btx_tables

TARGET_DB = 66.0
SPANS = (6, 8, 10)
BURST_SAMPLES = 8192
SYMBOL_PEAK = 0.7
APSK_RING_RATIO = 2.7
CARRIER = 0x1F9A_DD37
DOPPLER = -5_000_011

TABLE_PATH = Path(__file__).resolve().parent.parent / "doc" / "wordlength_table.rst"


@dataclass(frozen=True)
class Widths:
    coeff: int = 16         # C, Q2.x
    branch: int = 18        # v, Q3.x
    horner: int = 18        # a3..a1, Q3.x
    mu: int = 16            # unsigned Q0.x
    shaper: int = 16        # y, Q1.x
    ramp: int = 16          # T, unsigned Q1.x
    ramp_gain: int = 16     # rg, unsigned Q1.x
    gain: int = 16          # z, Q1.x
    cordic_xy: int = btx_tables.CORDIC_WIDTH
    cordic_angle: int = btx_tables.CORDIC_ANGLE_BITS
    mixer: int = 16         # cos and sin, Q1.x


LABELS = {
    "coeff": "coefficients C",
    "branch": "branch outputs v",
    "horner": "Horner a3 to a1",
    "mu": "interpolation fraction mu",
    "shaper": "shaper output y",
    "ramp": "ramp table T",
    "ramp_gain": "ramp times gain rg",
    "gain": "gain output z",
    "cordic_xy": "CORDIC x and y",
    "cordic_angle": "CORDIC angle",
    "mixer": "mixer cos and sin",
}


# ARITHMETIC

def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def requant(x, frac_in, frac_out):
    if frac_in >= frac_out:
        return rnd(x, frac_in - frac_out)
    return x << (frac_out - frac_in)


def sat(x, width):
    return np.clip(x, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def satu(x, width):
    return np.clip(x, 0, (1 << width) - 1)


def round_half_up(x):
    return np.floor(np.asarray(x, dtype=np.float64) + 0.5).astype(np.int64)


# TEST SET

def qpsk(rng, count):
    angle = math.pi / 4 + math.pi / 2 * rng.integers(0, 4, count)
    return SYMBOL_PEAK * np.exp(1j * angle)


def apsk16(rng, count):
    point = rng.integers(0, 16, count)
    inner = point < 4
    angle = np.where(inner, math.pi / 4 + math.pi / 2 * point, math.pi / 12 + math.pi / 6 * (point - 4))
    radius = np.where(inner, SYMBOL_PEAK / APSK_RING_RATIO, SYMBOL_PEAK)
    return radius * np.exp(1j * angle)


def test_set():
    rng = np.random.default_rng(1)
    rates = [2 ** 30, 2 ** 29, 2 ** 26, 0x1C71_C71C]
    fractions = [0, 1, 0x5A5A, 0xFFFF]
    ramps = [16, 20, 0]
    cases = []
    for rate in rates:
        for number, frac in enumerate(fractions):
            for constellation in (qpsk, apsk16):
                length = max(16, BURST_SAMPLES * rate // 2 ** 32)
                points = constellation(rng, length)
                symbols = np.stack([round_half_up(points.real * 2048), round_half_up(points.imag * 2048)], axis=1)
                desc = btx_model.Descriptor(frac=frac, rate=rate, freq=CARRIER, doppler=DOPPLER, gain=0x8000,
                                            length=length, ramp=ramps[number % len(ramps)])
                cases.append((desc, symbols))
    return cases


# COMMON TIMING

def timing(desc, symbols, span):
    derived = btx_model.derive(desc, span)
    n = np.arange(derived.duration, dtype=np.int64)
    unwrapped = derived.seed + n * desc.rate
    phase = unwrapped & 0xFFFF_FFFF
    strobes = unwrapped >> 32
    index = strobes[:, None] - 1 - np.arange(span)[None, :]
    present = (index >= 0) & (index < desc.length)
    safe = np.clip(index, 0, desc.length - 1)
    history_i = np.where(present, symbols[safe, 0], 0)
    history_q = np.where(present, symbols[safe, 1], 0)

    ramp_index = np.zeros_like(n)
    if desc.ramp:
        up = np.minimum(128, rnd((2 * n + 1) * derived.ramp_step, 18))
        down = np.minimum(128, rnd((2 * (derived.duration - 1 - n) + 1) * derived.ramp_step, 18))
        ramp_index = np.minimum(up, down)

    freq = (desc.freq * 2 ** 16 + n * desc.doppler) % 2 ** 48
    theta = np.concatenate([[0], np.cumsum(freq[:-1] >> 16)]) & 0xFFFF_FFFF
    return derived, phase, history_i, history_q, ramp_index, theta


# FIXED POINT

def shaper_fixed(coeffs, history, mu, widths):
    coeff_frac = widths.coeff - 2
    branch_frac = widths.branch - 3
    horner_frac = widths.horner - 3
    shaper_frac = widths.shaper - 1
    v = [sat(requant(history @ coeffs[m], coeff_frac + 11, branch_frac), widths.branch) for m in range(4)]
    a = sat(requant(v[3], branch_frac, horner_frac), widths.horner)
    for m in (2, 1):
        a = sat(rnd(a * mu, widths.mu) + requant(v[m], branch_frac, horner_frac), widths.horner)
    return sat(requant(a * mu, horner_frac + widths.mu, shaper_frac) + requant(v[0], branch_frac, shaper_frac),
               widths.shaper)


def cordic_fixed(theta, widths):
    frac = widths.cordic_xy - 2
    bits = widths.cordic_angle
    gain = btx_tables.cordic_gain()
    angles = [int(round_half_up(math.atan(2.0 ** -i) * 2 ** bits / (2 * math.pi))) for i in range(16)]
    start = int(round_half_up(2 ** frac / gain))
    phase = rnd(theta, 32 - bits) % 2 ** bits
    quadrant = phase >> (bits - 2)
    z = phase & (2 ** (bits - 2) - 1)
    x = np.select([quadrant == 0, quadrant == 2], [start, -start], 0)
    y = np.select([quadrant == 1, quadrant == 3], [start, -start], 0)
    for i in range(16):
        up = z >= 0
        x, y, z = (np.where(up, x - rnd(y, i), x + rnd(y, i)),
                   np.where(up, y + rnd(x, i), y - rnd(x, i)),
                   np.where(up, z - angles[i], z + angles[i]))
    out_frac = widths.mixer - 1
    return sat(requant(x, frac, out_frac), widths.mixer), sat(requant(y, frac, out_frac), widths.mixer)


def burst_fixed(desc, symbols, span, widths):
    derived, phase, history_i, history_q, ramp_index, theta = timing(desc, symbols, span)
    poly = btx_tables.segment_polynomials(span)
    coeffs = [round_half_up(btx_tables.PULSE_SCALE * np.array(poly[m]) * 2 ** (widths.coeff - 2)) for m in range(4)]
    mu = phase >> (32 - widths.mu)
    y_i = shaper_fixed(coeffs, history_i, mu, widths)
    y_q = shaper_fixed(coeffs, history_q, mu, widths)

    ramp_frac = widths.ramp - 1
    table = round_half_up(2 ** ramp_frac * (1 - np.cos(np.pi * np.arange(129) / 128)) / 2)
    r = table[ramp_index] if desc.ramp else np.full_like(phase, 2 ** ramp_frac)
    gain_frac = widths.ramp_gain - 1
    rg = satu(requant(r * desc.gain, ramp_frac + 15, gain_frac), widths.ramp_gain)
    shaper_frac = widths.shaper - 1
    z_frac = widths.gain - 1
    z_i = sat(requant(y_i * rg, shaper_frac + gain_frac, z_frac), widths.gain)
    z_q = sat(requant(y_q * rg, shaper_frac + gain_frac, z_frac), widths.gain)

    cos, sin = cordic_fixed(theta, widths)
    product_frac = z_frac + widths.mixer - 1
    dac_i = sat(requant(z_i * cos - z_q * sin, product_frac, 13), 14)
    dac_q = sat(requant(z_i * sin + z_q * cos, product_frac, 13), 14)
    return dac_i, dac_q


# DOUBLE PRECISION

def burst_reference(desc, symbols, span):
    derived, phase, history_i, history_q, ramp_index, theta = timing(desc, symbols, span)
    poly = np.array(btx_tables.segment_polynomials(span)) * btx_tables.PULSE_SCALE
    mu = phase / 2.0 ** 32
    pulse = sum(np.outer(mu ** m, poly[m]) for m in range(4))
    y = (np.sum(pulse * history_i, axis=1) + 1j * np.sum(pulse * history_q, axis=1)) / 2048.0
    r = (1 - np.cos(np.pi * ramp_index / 128)) / 2 if desc.ramp else 1.0
    z = y * r * desc.gain / 32768.0
    return z * np.exp(2j * np.pi * theta / 2.0 ** 32)


# EVALUATION

def ratio_db(output, reference):
    error = output - reference
    return 10 * math.log10(np.mean(np.abs(reference) ** 2) / np.mean(np.abs(error) ** 2))


def margin_db(cases, span, widths, references):
    worst = math.inf
    for (desc, symbols), reference in zip(cases, references):
        dac_i, dac_q = burst_fixed(desc, symbols, span, widths)
        worst = min(worst, ratio_db((dac_i + 1j * dac_q) / 8192.0, reference))
    return worst


def dac_floor_db(references):
    rounded = [(np.floor(ref.real * 8192 + 0.5) + 1j * np.floor(ref.imag * 8192 + 0.5)) / 8192.0 for ref in references]
    return min(ratio_db(output, ref) for output, ref in zip(rounded, references))


def check_against_model(cases, span):
    chosen = Widths()
    for desc, symbols in cases[:6]:
        dac_i, dac_q = burst_fixed(desc, symbols, span, chosen)
        model = btx_model.burst_samples(desc, [tuple(int(v) for v in s) for s in symbols], span)
        assert [(int(i), int(q)) for i, q in zip(dac_i, dac_q)] == model, "datapath differs from btx_model"


def table_text(results, count):
    header = ("word length", "chosen bits", "shortened to", *[f"span {span} (dB)" for span in SPANS])
    rows = [("all as chosen", "", "", *[f"{results[None][span]:.1f}" for span in SPANS]),
            ("DAC rounding alone", "14", "", *[f"{results['dac'][span]:.1f}" for span in SPANS])]
    chosen = Widths()
    for field in fields(Widths):
        bits = getattr(chosen, field.name)
        rows.append((LABELS[field.name], str(bits), str(bits - 2),
                     *[f"{results[field.name][span]:.1f}" for span in SPANS]))
    sizes = [max(len(row[c]) for row in [header] + rows) for c in range(len(header))]
    rule = " ".join("=" * size for size in sizes)
    lines = [".. Generated by model/wordlength.py. Do not edit.", "", rule,
             " ".join(text.ljust(size) for text, size in zip(header, sizes)).rstrip(), rule]
    lines += [" ".join(text.ljust(size) for text, size in zip(row, sizes)).rstrip() for row in rows]
    lines += [rule, "",
              f"Each figure is the smallest ratio of rms output to rms error over {count} bursts of unity gain",
              "(QPSK and 16-APSK-like symbols with a peak magnitude of 0.7 of full scale, four rates, four",
              f"fractions, a carrier and a Doppler rate). The target is {TARGET_DB:.0f} dB.", ""]
    return "\n".join(lines)


def main():
    cases = test_set()
    results = {None: {}, "dac": {}}
    results.update({field.name: {} for field in fields(Widths)})
    for span in SPANS:
        check_against_model(cases, span)
        references = [burst_reference(desc, symbols, span) for desc, symbols in cases]
        results[None][span] = margin_db(cases, span, Widths(), references)
        results["dac"][span] = dac_floor_db(references)
        for field in fields(Widths):
            shortened = replace(Widths(), **{field.name: getattr(Widths(), field.name) - 2})
            results[field.name][span] = margin_db(cases, span, shortened, references)

    for name, by_span in results.items():
        label = {None: "all as chosen", "dac": "DAC rounding alone"}.get(name) or LABELS[name]
        print(f"{label:28s}", " ".join(f"{by_span[span]:6.1f}" for span in SPANS))
    missed = [span for span in SPANS if results[None][span] < TARGET_DB]
    print("chosen word lengths", "miss the target at span " + str(missed) if missed else "meet the target")

    TABLE_PATH.write_text(table_text(results, len(cases)))
    print(f"wrote {TABLE_PATH}")


if __name__ == "__main__":
    main()
