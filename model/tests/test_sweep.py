import numpy as np

import pnc_model as model
from pnc_model import IDENTITY_TAPS, SUBCARRIERS


def random_layer(rng):
    return [tuple(int(value) for value in pair) for pair in rng.integers(-2048, 2048, (SUBCARRIERS, 2))]


def reference_sweep(layer, taps):
    samples = np.array([complex(*value) for value in layer])
    minus, centre, plus = (complex(*tap).conjugate() for tap in taps)
    total = plus * np.roll(samples, -1) + centre * samples + minus * np.roll(samples, 1)
    parts = []
    for exact in (total.real.astype(np.int64), total.imag.astype(np.int64)):
        parts.append(np.sign(exact) * ((np.abs(exact) + (1 << 13)) >> 14))
    clipped = [np.clip(part, -2048, 2047) for part in parts]
    saturation = any(np.any(part != clip) for part, clip in zip(parts, clipped))
    return list(zip(clipped[0].tolist(), clipped[1].tolist())), saturation


def test_identity_taps_pass_input():
    rng = np.random.default_rng(31)
    layer = random_layer(rng)
    layer[0], layer[1], layer[-1] = (-2048, -2048), (2047, 2047), (-2048, 2047)
    out, saturation = model.sweep(layer, IDENTITY_TAPS)
    assert out == layer and not saturation


def test_sweep_matches_numpy():
    rng = np.random.default_rng(32)
    for scale in (1200, 6000, 32768):
        layer = random_layer(rng)
        taps = tuple(tuple(int(value) for value in pair) for pair in rng.integers(-scale, scale, (3, 2)))
        out, saturation = model.sweep(layer, taps)
        expected, expected_saturation = reference_sweep(layer, taps)
        assert out == expected
        assert saturation == expected_saturation


def test_circular_neighbours():
    layer = [(0, 0)] * SUBCARRIERS
    layer[0] = (1000, 0)
    taps = ((0, 4096), (0, 0), (8192, 0))
    out, _ = model.sweep(layer, taps)
    assert out[SUBCARRIERS - 1] == (500, 0)
    assert out[1] == (0, -250)
    assert sum(1 for value in out if value != (0, 0)) == 2


def test_saturation():
    gain = ((0, 0), (24576, 0), (0, 0))
    layer = [(1364, -1365)] * SUBCARRIERS
    out, saturation = model.sweep(layer, gain)
    assert out[0] == (2046, -2048) and not saturation

    layer[100] = (1365, 0)
    layer[200] = (0, -1366)
    out, saturation = model.sweep(layer, gain)
    assert saturation
    assert out[100] == (2047, 0) and out[200] == (0, -2048)
