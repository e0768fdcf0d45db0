import numpy as np
import pytest

import pnc_model as model
from pnc_model import CHUNKS, LAST_CHUNK_START, SUBCARRIERS, Config


def numpy_hp(words):
    words = np.array(words, dtype=np.uint64)
    fields = [((words >> np.uint64(16 * index)) & np.uint64(0xFFFF)).astype(np.int64)
              for index in range(4)]
    h_re, h_im, p_re, p_im = [np.where(value >= 1 << 15, value - (1 << 16), value) for value in fields]
    parts = []
    for exact in (h_re * p_re - h_im * p_im, h_re * p_im + h_im * p_re):
        rounded = np.sign(exact) * ((np.abs(exact) + (1 << 13)) >> 14)
        parts.append(np.clip(rounded, -(1 << 15), (1 << 15) - 1))
    return (parts[0] + 1j * parts[1]).reshape(2, CHUNKS, 4)


def reference_gram(layers, words, config):
    tones = numpy_hp(words)
    matrix = np.zeros((3, 3), dtype=complex)
    rhs = np.zeros(3, dtype=complex)
    for layer, (count, starts) in enumerate(((config.count0, config.start0),
                                             (config.count1, config.start1))):
        for chunk in range(min(count, CHUNKS)):
            start = starts[chunk]
            if start > LAST_CHUNK_START:
                continue
            for tone in (1, 2):
                regressor = tones[layer, chunk, [tone + 1, tone, tone - 1]]
                sample = complex(*layers[layer][start + tone])
                matrix += np.outer(regressor.conj(), regressor)
                rhs += regressor.conj() * sample
    return matrix, rhs


def random_inputs(rng):
    words = [int(word) for word in rng.integers(0, 1 << 64, 128, dtype=np.uint64)]
    layers = [[tuple(int(value) for value in pair) for pair in rng.integers(-2048, 2048, (SUBCARRIERS, 2))]
              for _ in range(2)]
    config = Config(loading=0, count0=16, count1=16,
                    start0=[int(value) for value in rng.integers(0, LAST_CHUNK_START + 1, CHUNKS)],
                    start1=[int(value) for value in rng.integers(0, LAST_CHUNK_START + 1, CHUNKS)])
    return layers, words, config


def assert_gram_matches(layers, words, config):
    result, rhs, counted, chunk_range = model.gram(layers[0], layers[1], words, config)
    matrix, expected_rhs = reference_gram(layers, words, config)
    assert result.g11 == matrix[0, 0].real and matrix[0, 0].imag == 0
    assert result.g22 == matrix[1, 1].real
    assert result.g33 == matrix[2, 2].real
    for (i, j), entry in (((1, 0), result.g21), ((2, 0), result.g31), ((2, 1), result.g32)):
        assert complex(*entry) == matrix[i, j], (i, j)
    for i in range(3):
        assert complex(*rhs[i]) == expected_rhs[i], i
    return counted, chunk_range


def test_gram_matches_numpy():
    rng = np.random.default_rng(11)
    for _ in range(4):
        layers, words, config = random_inputs(rng)
        counted, chunk_range = assert_gram_matches(layers, words, config)
        assert counted == 32 and not chunk_range


def test_chunk_count_above_sixteen():
    layers, words, config = random_inputs(np.random.default_rng(12))
    config.count0 = 20
    counted, chunk_range = assert_gram_matches(layers, words, config)
    assert counted == 32 and chunk_range

    config.count0, config.count1 = 16, 31
    counted, chunk_range = assert_gram_matches(layers, words, config)
    assert counted == 32 and chunk_range


def test_chunk_start_out_of_range():
    layers, words, config = random_inputs(np.random.default_rng(13))
    config.start0[3] = LAST_CHUNK_START
    config.start1[15] = LAST_CHUNK_START
    counted, chunk_range = assert_gram_matches(layers, words, config)
    assert counted == 32 and not chunk_range

    config.start0[3] = LAST_CHUNK_START + 1
    counted, chunk_range = assert_gram_matches(layers, words, config)
    assert counted == 31 and chunk_range

    config.start0[3] = 100
    config.count1 = 6
    config.start1[6] = 4095
    counted, chunk_range = assert_gram_matches(layers, words, config)
    assert counted == 22 and not chunk_range


def test_estimate_word_index():
    layers, words, config = random_inputs(np.random.default_rng(14))
    config.count0, config.count1 = 0, 3
    counted, _ = assert_gram_matches(layers, words, config)
    assert counted == 3

    reference = model.gram(layers[0], layers[1], words, config)[:2]
    for layer in range(2):
        for chunk in range(CHUNKS):
            for tone in range(4):
                index = model.estimate_index(layer, chunk, tone)
                assert index == layer * 64 + chunk * 4 + tone
                cleared = words.copy()
                cleared[index] = 0
                used = layer == 1 and chunk < 3
                changed = model.gram(layers[0], layers[1], cleared, config)[:2] != reference
                assert changed == used, (layer, chunk, tone)
