import numpy as np

import pnc_model as model
from pnc_model import CHUNKS, IDENTITY_TAPS, SUBCARRIERS, Config

TAP_SCALE = 1 << 14


def constellation(rng, order, size):
    levels = int(np.sqrt(order))
    points = 2 * rng.integers(0, levels, (2, size)) - levels + 1
    return (points[0] + 1j * points[1]) / np.sqrt(2 * (levels ** 2 - 1) / 3)


def frequency_selective_channel(rng, amplitude):
    delays = rng.uniform(0, 80, 8)
    gains = (rng.normal(size=8) + 1j * rng.normal(size=8)) * np.exp(-delays / 40)
    tones = np.arange(SUBCARRIERS)[:, None]
    response = np.exp(-2j * np.pi * tones * delays / 4096) @ gains
    return response * amplitude / np.sqrt(np.mean(np.abs(response) ** 2))


def phase_noise_taps(common_phase, depth, offset):
    time = np.arange(SUBCARRIERS)
    rotation = np.exp(1j * (common_phase + depth * np.cos(2 * np.pi * time / SUBCARRIERS + offset)))
    spectrum = np.fft.fft(rotation) / SUBCARRIERS
    return spectrum[[-1, 0, 1]]


def quantize(values, width):
    limit = 1 << (width - 1)
    parts = [np.clip(np.round(part), -limit, limit - 1).astype(int) for part in (values.real, values.imag)]
    return list(zip(parts[0].tolist(), parts[1].tolist()))


def test_no_estimate_passes_input():
    rng = np.random.default_rng(41)
    layers = [[tuple(int(value) for value in pair) for pair in rng.integers(-2048, 2048, (SUBCARRIERS, 2))]
              for _ in range(2)]
    config = Config(loading=7, count0=16, count1=16, start0=[4095] * 16, start1=[0] * 16)
    taps, out0, out1, flags = model.process_symbol(layers[0], layers[1], None, config)
    assert taps == IDENTITY_TAPS
    assert flags == model.Flags(no_estimate=True)
    assert out0 == layers[0] and out1 == layers[1]


def test_fitted_taps_remove_phase_noise():
    rng = np.random.default_rng(42)
    amplitude = 450.0
    noise_rms = 6.0
    true_taps = phase_noise_taps(0.2, 0.1, 1.1)
    assert abs(abs(true_taps[1]) - 0.9975) < 1e-3 and abs(abs(true_taps[0]) - 0.05) < 1e-3

    starts = (40 + 196 * np.arange(CHUNKS), 138 + 196 * np.arange(CHUNKS))
    words = [0] * model.LOAD_WORDS
    clean_layers, received_layers = [], []
    for layer, order in ((0, 16), (1, 4)):
        channel = frequency_selective_channel(rng, amplitude)
        data = constellation(rng, order, SUBCARRIERS)
        pilots = constellation(rng, 4, CHUNKS * 4).reshape(CHUNKS, 4)
        for chunk, start in enumerate(starts[layer]):
            data[start:start + 4] = pilots[chunk]
            for tone in range(4):
                h = quantize(np.array([4 * channel[start + tone]]), 16)[0]
                p = quantize(np.array([TAP_SCALE * pilots[chunk, tone]]), 16)[0]
                words[model.estimate_index(layer, chunk, tone)] = model.pack_estimate(h, p)

        clean = channel * data
        received = (true_taps[0] * np.roll(clean, -1) + true_taps[1] * clean
                    + true_taps[2] * np.roll(clean, 1))
        noise = rng.normal(scale=noise_rms / np.sqrt(2), size=(2, SUBCARRIERS))
        clean_layers.append(clean)
        received_layers.append(quantize(received + noise[0] + 1j * noise[1], 12))

    config = Config(loading=64, count0=16, count1=16,
                    start0=starts[0].tolist(), start1=starts[1].tolist())
    taps, out0, out1, flags = model.process_symbol(received_layers[0], received_layers[1], words, config)
    assert flags == model.Flags()

    fitted = np.array([complex(*tap) for tap in taps]) / TAP_SCALE
    assert np.max(np.abs(fitted - true_taps)) < 0.01, (fitted, true_taps)

    for clean, received, out in zip(clean_layers, received_layers, (out0, out1)):
        before = np.mean(np.abs(np.array([complex(*value) for value in received]) - clean) ** 2)
        after = np.mean(np.abs(np.array([complex(*value) for value in out]) - clean) ** 2)
        improvement = 10 * np.log10(before / after)
        assert improvement >= 15, improvement
