#!/usr/bin/env python3
import math
import sys
from dataclasses import replace

import btx_model
import btx_tables
from btx_model import Descriptor, derive

WORDS_DESCRIPTOR = Descriptor(start=0x1234_5678_9ABC, frac=0x8000, rate=0x4000_0000, freq=-1, doppler=1,
                              gain=0x8123, length=0x1000, ramp=0x10, tag=0xBEEF)
INVERT_DESCRIPTOR = Descriptor(frac=0, rate=2 ** 30, freq=0x0123_4567, doppler=-77, gain=0xC000, length=12, ramp=3,
                               tag=0x1357, invert=1, reserved=0x5555_AAAA_1234)
INVERT_SYMBOLS = [((37 * k) % 4096 - 2048, (91 * k + 5) % 4096 - 2048) for k in range(12)]
PHASES = [0, 1 << 29, 1 << 30, 3 << 29, 1 << 31, 3 << 30, 0x1234_5678, 0x9ABC_DEF0, 0xFFFF_FE00, 0x5555_5555]


def strobe_samples(seed, rate, count):
    phase = seed
    n = 0
    found = []
    while len(found) < count:
        n += 1
        phase += rate
        if phase >= 2 ** 32:
            phase -= 2 ** 32
            found.append(n)
    return found


def fails(check, *args):
    try:
        check(*args)
    except AssertionError:
        return True
    return False


# CHECKS

def check_first_strobe(seed, rate, expected):
    assert strobe_samples(seed, rate, 1)[0] == expected


def check_duration(duration, desc, span):
    seed = derive(desc, span).seed
    assert duration == strobe_samples(seed, desc.rate, desc.length + span)[-1]


def check_ramp_ends(table):
    assert len(table) == 129
    assert table[0] == 0
    assert table[128] == 32768


def check_cordic(function):
    for theta in PHASES:
        cos, sin = function(theta)
        angle = 2 * math.pi * theta / 2 ** 32
        assert abs(cos - 32768 * math.cos(angle)) <= 2, (theta, cos)
        assert abs(sin - 32768 * math.sin(angle)) <= 2, (theta, sin)


def check_stage_words(stage):
    assert stage[0] == 0x5678_9ABC
    assert stage[1] == 0x8000_1234
    assert stage[2] == 0x4000_0000
    assert stage[3] == 0xFFFF_FFFF
    assert stage[4] == 0x2300_0001
    assert stage[5] == 0x1010_0081
    assert stage[6] == 0xBEEF


def check_invert_words(stage, desc):
    assert stage[6] == desc.tag | desc.invert << 16 | (desc.reserved & 0x7FFF) << 17
    assert stage[7] == desc.reserved >> 15


def check_exchange(inverted, plain):
    assert len(inverted) == len(plain)
    assert any(dac_i != dac_q for dac_i, dac_q in plain)
    assert inverted == [(dac_q, dac_i) for dac_i, dac_q in plain]


# TESTS

def test_first_strobe():
    for rate in (2 ** 30, 2 ** 26, 0x1C71_C71C):
        for frac, expected in ((0, 1), (1, 2)):
            desc = Descriptor(frac=frac, rate=rate, length=2)
            check_first_strobe(derive(desc, 8).seed, rate, expected)
            trace = btx_model.burst_trace(desc, [(0, 0)] * 2, 8)
            first = next(sample for sample in trace if sample.strobe)
            assert first.n == expected
            if frac == 0:
                assert first.mu == 0


def test_duration():
    desc = Descriptor(frac=0, rate=2 ** 30, length=3)
    duration = derive(desc, 6).duration
    assert duration == 33
    check_duration(duration, desc, 6)
    assert len(btx_model.burst_samples(desc, [(100, -100)] * 3, 6)) == duration
    for span in btx_tables.SPANS:
        for frac in (0, 1, 0x8000, 0xFFFF):
            desc = Descriptor(frac=frac, rate=0x1C71_C71C, length=17)
            check_duration(derive(desc, span).duration, desc, span)


def test_strobe_formula():
    desc = Descriptor(frac=0x1234, rate=0x0ABC_DEF1, length=1)
    seed = derive(desc, 8).seed
    found = strobe_samples(seed, desc.rate, 40)
    assert found == [btx_model.strobe_sample(seed, desc.rate, j) for j in range(1, 41)]


def test_ramp_table():
    check_ramp_ends(btx_tables.ramp_table())


def test_cordic():
    check_cordic(btx_model.cordic)


def test_descriptor_words():
    stage = btx_model.pack_stage(WORDS_DESCRIPTOR)
    check_stage_words(stage)
    assert btx_model.unpack_stage(stage) == WORDS_DESCRIPTOR
    assert btx_model.unpack_words(btx_model.pack_words(WORDS_DESCRIPTOR)) == WORDS_DESCRIPTOR


def test_invert_words():
    stage = btx_model.pack_stage(INVERT_DESCRIPTOR)
    check_invert_words(stage, INVERT_DESCRIPTOR)
    assert btx_model.unpack_stage(stage) == INVERT_DESCRIPTOR
    assert btx_model.unpack_words(btx_model.pack_words(INVERT_DESCRIPTOR)) == INVERT_DESCRIPTOR
    assert btx_model.pack_words(replace(INVERT_DESCRIPTOR, invert=0, reserved=0))[3] == 0x1357
    everything = replace(INVERT_DESCRIPTOR, reserved=2 ** btx_model.RESERVED_BITS - 1)
    assert btx_model.pack_words(everything)[3] == (2 ** 48 - 1) << 16 | 0x1357


def test_invert_exchange():
    plain_desc = replace(INVERT_DESCRIPTOR, invert=0, reserved=0)
    plain = btx_model.burst_samples(plain_desc, INVERT_SYMBOLS, 6)
    check_exchange(btx_model.burst_samples(INVERT_DESCRIPTOR, INVERT_SYMBOLS, 6), plain)
    assert btx_model.burst_samples(replace(INVERT_DESCRIPTOR, invert=0), INVERT_SYMBOLS, 6) == plain
    assert btx_model.burst_samples(replace(INVERT_DESCRIPTOR, reserved=0), INVERT_SYMBOLS, 6) == [
        (dac_q, dac_i) for dac_i, dac_q in plain]
    assert derive(INVERT_DESCRIPTOR, 6) == derive(plain_desc, 6)

    # the stages before the DAC port are release 3.0's
    inverted_trace = btx_model.burst_trace(INVERT_DESCRIPTOR, INVERT_SYMBOLS, 6)
    plain_trace = btx_model.burst_trace(plain_desc, INVERT_SYMBOLS, 6)
    assert [sample[:-2] for sample in inverted_trace] == [sample[:-2] for sample in plain_trace]


def test_checks_catch_wrong_inputs():
    # A seed of -f * R is 0 at a fraction of 0 and puts symbol 0 a whole symbol late.
    assert fails(check_first_strobe, 0, 2 ** 30, 1)

    desc = Descriptor(frac=0, rate=2 ** 30, length=3)
    assert fails(check_duration, derive(desc, 7).duration, desc, 6)

    full_scale_32767 = [math.floor(32767 * (1 - math.cos(math.pi * i / 128)) / 2 + 0.5) for i in range(129)]
    assert fails(check_ramp_ends, full_scale_32767)

    assert fails(check_cordic, lambda theta: btx_model.cordic(theta)[::-1])

    stage = btx_model.pack_stage(WORDS_DESCRIPTOR)
    assert fails(check_stage_words, stage[1::-1] + stage[2:])

    # INVERT one bit too high, and a burst left as it was
    stage = btx_model.pack_stage(replace(INVERT_DESCRIPTOR, invert=0, reserved=INVERT_DESCRIPTOR.reserved | 1))
    assert fails(check_invert_words, stage, INVERT_DESCRIPTOR)
    plain = btx_model.burst_samples(replace(INVERT_DESCRIPTOR, invert=0), INVERT_SYMBOLS, 6)
    assert fails(check_exchange, plain, plain)


if __name__ == "__main__":
    failed = []
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed.append(name)
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - len(failed)} of {len(tests)} tests passed")
    sys.exit(1 if failed else 0)
