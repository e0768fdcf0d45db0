import numpy as np

import gen_cases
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
    saturated = (parts[0] != clipped[0]) | (parts[1] != clipped[1])
    return list(zip(clipped[0].tolist(), clipped[1].tolist())), saturated.tolist()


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
        expected, expected_saturated = reference_sweep(layer, taps)
        assert out == expected
        assert saturation == any(expected_saturated)
        assert model.sweep_subcarriers(layer, taps) == (expected, expected_saturated)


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


# a gain of 1.5 makes 1365 round to 2048 and -1365 to -2048
GAIN = ((0, 0), (24576, 0), (0, 0))


def test_flag_at_the_rails():
    layer = [(0, 0)] * SUBCARRIERS
    layer[10] = (1364, -1365)
    layer[11] = (1365, 0)
    layer[12] = (0, -1366)
    layer[13] = (-1365, 1364)
    layer[14] = (0, 1365)
    out, saturated = model.sweep_subcarriers(layer, GAIN)
    assert out[10:15] == [(2046, -2048), (2047, 0), (0, -2048), (-2048, 2046), (0, 2047)]
    assert saturated[10:15] == [False, True, True, False, True]
    assert sum(saturated) == 3


def test_clipped_and_unclipped_rail_give_one_output():
    # a centre tap just above one keeps 2047 at 2047 but takes -2048 below the rail
    taps = ((0, 0), (16388, 0), (0, 0))
    layer = [(2047, -2047), (-2048, 0), (0, 2047), (-2047, -2048)] + [(0, 0)] * (SUBCARRIERS - 4)
    out, saturated = model.sweep_subcarriers(layer, taps)
    assert out[:4] == [(2047, -2047), (-2048, 0), (0, 2047), (-2047, -2048)]
    assert saturated[:4] == [False, True, False, True]

    out, saturated = model.sweep_subcarriers(layer, IDENTITY_TAPS)
    assert out == layer and not any(saturated)


def test_flag_from_neighbours():
    # each neighbour alone stays in range, their sum does not
    taps = ((16384, 0), (0, 0), (16384, 0))
    layer = [(0, 0)] * SUBCARRIERS
    layer[SUBCARRIERS - 1] = (1500, -1500)
    layer[1] = (1000, -600)
    out, saturated = model.sweep_subcarriers(layer, taps)
    assert out[0] == (2047, -2048) and saturated[0]
    assert out[SUBCARRIERS - 2] == (1500, -1500) and not saturated[SUBCARRIERS - 2]
    assert out[2] == (1000, -600) and not saturated[2]
    assert sum(saturated) == 1


def test_count_over_both_layers():
    layers = [[(2047, 0)] * SUBCARRIERS, [(-5, 2047)] * SUBCARRIERS]
    layers[0][7] = (1000, 1000)
    layers[1][3000] = (-1365, -1365)
    _, saturated0 = model.sweep_subcarriers(layers[0], GAIN)
    _, saturated1 = model.sweep_subcarriers(layers[1], GAIN)
    assert sum(saturated0) + sum(saturated1) == 2 * SUBCARRIERS - 2
    assert not saturated0[7] and not saturated1[3000]


def test_symbol_count():
    case = gen_cases.saturation()
    for symbol in case.symbols:
        y0, y1 = symbol.layers
        taps, _, _, flags = model.process_symbol(y0, y1, case.loads[symbol.load], case.configs[symbol.config])
        count = sum(model.sweep_subcarriers(y0, taps)[1]) + sum(model.sweep_subcarriers(y1, taps)[1])
        assert flags.saturated_count == count > 0
        assert flags.saturation

    config = model.Config(count0=0, count1=0)
    _, _, _, flags = model.process_symbol(*case.symbols[0].layers, None, config)
    assert flags.saturated_count == 0 and not flags.saturation


def test_full_count_fits_the_field():
    layer = [(-2048, 2047)] * SUBCARRIERS
    _, saturated = model.sweep_subcarriers(layer, GAIN)
    count = 2 * sum(saturated)
    assert count == 6336 and count < 1 << 13
    assert model.saturated_register(65537, count) == 0x0001_18C0
    assert model.saturated_register(0xFFFF, 0) == 0xFFFF_0000
