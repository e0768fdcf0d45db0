from fractions import Fraction
import math

import pytest

from pnc_model import hp, pack_estimate, recip, rnd, sat, unpack_estimate


def reference_rnd(x, s):
    value = Fraction(x, 1 << s)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


@pytest.mark.parametrize("x, s, expected", [
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
    (2, 2, 1), (-2, 2, -1), (1, 2, 0), (-1, 2, 0), (3, 2, 1), (-3, 2, -1),
    (8192, 14, 1), (-8192, 14, -1), (8191, 14, 0), (-8191, 14, 0),
    (24576, 14, 2), (-24576, 14, -2), (7, 0, 7), (-7, 0, -7),
])
def test_rnd_halves(x, s, expected):
    assert rnd(x, s) == expected


def test_rnd_sweep_of_values():
    for s in (1, 2, 8, 14, 18, 24):
        step = 1 << max(s - 3, 0)
        for centre in range(-3 << s, (3 << s) + 1, step):
            for x in (centre - 1, centre, centre + 1):
                assert rnd(x, s) == reference_rnd(x, s), (x, s)


@pytest.mark.parametrize("x, w, expected", [
    (2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048),
    (32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768), (-32769, 16, -32768),
    ((1 << 31) - 1, 32, (1 << 31) - 1), (1 << 31, 32, (1 << 31) - 1),
    (-(1 << 31), 32, -(1 << 31)), (-(1 << 31) - 1, 32, -(1 << 31)),
    (1 << 60, 32, (1 << 31) - 1), (0, 12, 0),
])
def test_sat_bounds(x, w, expected):
    assert sat(x, w) == expected


def test_estimate_word_fields():
    word = 0x8000_7FFF_FFFF_0001
    h, p = unpack_estimate(word)
    assert h == (1, -1)
    assert p == (32767, -32768)
    assert pack_estimate(h, p) == word


def test_hp_rounding_and_saturation():
    assert hp((1, 0), (8192, 0)) == (1, 0)
    assert hp((-1, 0), (8192, 0)) == (-1, 0)
    assert hp((0, 3), (8192, 0)) == (0, 2)
    assert hp((0, -3), (8192, 0)) == (0, -2)
    assert hp((-32768, 0), (-32768, 0)) == (32767, 0)
    assert hp((-32768, 32767), (32767, 32767)) == (-32768, -2)
    assert hp((100, 50), (16384, 16384)) == (50, 150)


def test_recip():
    assert recip(4096) == 1 << 30
    assert recip(1 << 22) == 1 << 20
    assert recip((1 << 23) - 1) == 524288
    assert recip(3) == (1 << 31) - 1
    for d in (4096, 4097, 12345, 1 << 22, 6000001, (1 << 23) - 1):
        exact = Fraction(1 << 42, d)
        assert recip(d) == math.floor(exact + Fraction(1, 2))
