import numpy as np
import pytest

import pnc_model as model
from pnc_model import IDENTITY_TAPS, Config, Gram

TAP_SCALE = 1 << 14


def gram_from_regressors(regressors_re, regressors_im):
    real = regressors_re.T @ regressors_re + regressors_im.T @ regressors_im
    imag = regressors_re.T @ regressors_im - regressors_im.T @ regressors_re

    def entry(i, j):
        return (int(real[i, j]), int(imag[i, j]))

    result = Gram(g11=int(real[0, 0]), g22=int(real[1, 1]), g33=int(real[2, 2]),
                  g21=entry(1, 0), g31=entry(2, 0), g32=entry(2, 1))
    return result, real + 1j * imag


def reference_taps(matrix, rhs, loading):
    loaded = matrix + 16 * loading * np.eye(3)
    return 4 * np.linalg.solve(loaded, rhs) * TAP_SCALE


def model_taps(gram_matrix, rhs, loading):
    rhs_words = [(int(value.real), int(value.imag)) for value in rhs]
    taps, singular = model.solve(gram_matrix, rhs_words, loading, False)
    return np.array([complex(*tap) for tap in taps]), singular


def test_solver_matches_numpy():
    rng = np.random.default_rng(21)
    checked = 0
    while checked < 200:
        amplitude = int(rng.choice([3, 40, 1000, 30000]))
        parts = rng.integers(-amplitude, amplitude + 1, (2, 12, 3))
        gram_matrix, matrix = gram_from_regressors(parts[0], parts[1])
        loading = int(rng.choice([0, 1, int(matrix[0, 0].real) // 1000]))
        loaded = matrix + 16 * loading * np.eye(3)
        if np.linalg.cond(loaded) > 50:
            continue

        taps = rng.uniform(-1.4, 1.4, 3) + 1j * rng.uniform(-1.4, 1.4, 3)
        rhs = np.round(loaded @ taps / 4)
        result, singular = model_taps(gram_matrix, rhs, loading)
        expected = reference_taps(matrix, rhs, loading)
        assert not singular
        assert np.max(np.abs(result.real - expected.real)) <= 1, (result, expected)
        assert np.max(np.abs(result.imag - expected.imag)) <= 1, (result, expected)
        checked += 1


@pytest.mark.parametrize("position", [0, 1, 2])
def test_pivot_limit(position):
    for pivot, singular in ((4095, True), (4096, False)):
        diagonal = [1 << 22] * 3
        diagonal[position] = pivot
        gram_matrix = Gram(*diagonal, (0, 0), (0, 0), (0, 0))
        rhs = [(1 << 20, 0)] * 3
        taps, flagged = model.solve(gram_matrix, rhs, 0, False)
        assert flagged == singular
        if singular:
            assert taps == IDENTITY_TAPS
        else:
            assert taps[(position + 1) % 3] == (1 << 14, 0)


def test_identity_request():
    gram_matrix = Gram(1 << 30, 1 << 30, 1 << 30, (0, 0), (0, 0), (0, 0))
    taps, singular = model.solve(gram_matrix, [(1 << 27, 0)] * 3, 5, True)
    assert taps == IDENTITY_TAPS and not singular


def test_zero_matrix_singular():
    gram_matrix = Gram(0, 0, 0, (0, 0), (0, 0), (0, 0))
    taps, singular = model.solve(gram_matrix, [(0, 0)] * 3, 0, False)
    assert taps == IDENTITY_TAPS and singular


def flat_symbol(rng):
    word = model.pack_estimate((1200, -700), (11585, 11585))
    words = [word] * model.LOAD_WORDS
    layers = [[tuple(int(value) for value in pair) for pair in rng.integers(-600, 600, (model.SUBCARRIERS, 2))]
              for _ in range(2)]
    config = Config(loading=0, count0=16, count1=16,
                    start0=[40 + 196 * chunk for chunk in range(16)],
                    start1=[138 + 196 * chunk for chunk in range(16)])
    return layers, words, config


def test_zero_chunks_identity():
    layers, words, config = flat_symbol(np.random.default_rng(22))
    config.count0 = config.count1 = 0
    config.loading = 1000
    taps, out0, out1, flags = model.process_symbol(layers[0], layers[1], words, config)
    assert taps == IDENTITY_TAPS
    assert flags.singular and not flags.no_estimate and not flags.saturation
    assert out0 == layers[0] and out1 == layers[1]


def test_rank_deficient_gram():
    layers, words, config = flat_symbol(np.random.default_rng(23))
    taps, out0, _, flags = model.process_symbol(layers[0], layers[1], words, config)
    assert flags.singular and taps == IDENTITY_TAPS and out0 == layers[0]

    gram_matrix, rhs, counted, _ = model.gram(layers[0], layers[1], words, config)
    assert counted == 32
    config.loading = gram_matrix.g11 // 16 // 20
    taps, _, _, flags = model.process_symbol(layers[0], layers[1], words, config)
    assert not flags.singular

    matrix = np.zeros((3, 3), dtype=complex)
    for (i, j), entry in (((1, 0), gram_matrix.g21), ((2, 0), gram_matrix.g31), ((2, 1), gram_matrix.g32)):
        matrix[i, j] = complex(*entry)
        matrix[j, i] = complex(*entry).conjugate()
    np.fill_diagonal(matrix, [gram_matrix.g11, gram_matrix.g22, gram_matrix.g33])
    expected = reference_taps(matrix, np.array([complex(*value) for value in rhs]), config.loading)
    result = np.array([complex(*tap) for tap in taps])
    assert np.max(np.abs(result - expected)) <= 4, (result, expected)
