# Impaired tones and image measurement

import numpy as np

from imc_model import LANES

FULL_SCALE = 2048


def impaired_tone(cycles, frequency, amplitude, image, lane_images=(0, 0, 0, 0),
                  lane_gains=(1, 1, 1, 1), phase=0.0, noise=0.5, seed=1):
    """Blocks of four 12-bit (I, Q) samples of x(n) = a_p s(n) + b_p conj(s(n)), p = n mod 4.

    frequency is in cycles per sample of the full-rate stream, amplitude is relative
    to full scale, image is the common image coefficient b and lane_images the
    per-lane offsets that make the interleave images.
    """
    n = np.arange(cycles * LANES)
    tone = amplitude * FULL_SCALE * np.exp(1j * (2 * np.pi * frequency * n + phase))
    lane = n % LANES
    a = np.asarray(lane_gains, dtype=complex)[lane]
    b = (image + np.asarray(lane_images, dtype=complex))[lane]
    x = a * tone + b * np.conj(tone)
    rng = np.random.default_rng(seed)
    x = x + noise * (rng.standard_normal(x.size) + 1j * rng.standard_normal(x.size))
    samples_i = np.clip(np.rint(x.real), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    samples_q = np.clip(np.rint(x.imag), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    return [[(int(samples_i[4 * m + p]), int(samples_q[4 * m + p])) for p in range(LANES)]
            for m in range(cycles)]


def stream(blocks):
    """Full-rate complex stream of a list of blocks of four (I, Q) samples."""
    return np.array([complex(i, q) for block in blocks for (i, q) in block])


def tone_components(y, frequency):
    """Least-squares amplitudes of the tone, its three interleave spurs and four images."""
    n = np.arange(y.size)
    frequencies = [frequency + k / 4 for k in range(LANES)] + [-frequency + k / 4 for k in range(LANES)]
    basis = np.exp(2j * np.pi * np.outer(n, frequencies))
    amplitudes, *_ = np.linalg.lstsq(basis, y, rcond=None)
    return amplitudes[:LANES], amplitudes[LANES:]


def image_dbc(y, frequency):
    """Image power of all four image frequencies relative to the tone, in dBc."""
    tone, images = tone_components(y, frequency)
    image_power = np.sum(np.abs(images) ** 2)
    return 10 * np.log10(max(image_power, 1e-30) / np.abs(tone[0]) ** 2)
