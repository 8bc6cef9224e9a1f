import argparse
from pathlib import Path

import numpy as np

import zfp_model as zfp

SEED = 20240
RB_COUNT = 16
FULL_SCALE = 2 ** zfp.FRAC_BITS


# CHANNEL BUILDERS

def quantize(a):
    re = np.clip(np.rint(a.real * FULL_SCALE), -2048, 2047)
    im = np.clip(np.rint(a.imag * FULL_SCALE), -2048, 2047)
    return re + 1j * im


def rayleigh(rng, amplitudes):
    # amplitudes are the RMS of |h| for each layer, as a fraction of full scale
    noise = rng.normal(size=(zfp.ANTENNAS, zfp.LAYERS)) + 1j * rng.normal(size=(zfp.ANTENNAS, zfp.LAYERS))
    return quantize(noise / np.sqrt(2) * np.asarray(amplitudes, dtype=float))


def hadamard(size):
    rows = np.ones((1, 1))
    while rows.shape[0] < size:
        rows = np.block([[rows, rows], [rows, -rows]])
    return rows


def correlated_pair(strong, weak, correlation, antennas=zfp.ANTENNAS):
    # Layer A has strong in every I and Q, layer B an RMS of weak in I and Q and a real
    # correlation with A, built from two orthogonal Hadamard rows.
    rows = hadamard(antennas)
    a = strong * (1 + 1j) * rows[0]
    b = weak * (1 + 1j) * (correlation * rows[0] + np.sqrt(1 - correlation ** 2) * rows[1])
    return np.rint(a.real) + 1j * np.rint(a.imag), np.rint(b.real) + 1j * np.rint(b.imag), rows


def unequal_strength():
    a, b, rows = correlated_pair(1024, 64, 0.5)
    h = np.zeros((zfp.ANTENNAS, zfp.LAYERS), dtype=complex)
    h[:, 0] = a
    h[:, 1] = b
    for layer in range(2, zfp.LAYERS):
        h[:, layer] = 128 * (1 + 1j) * rows[layer]
    return h


def error_saturation(rng):
    # A at full scale, B about 11 LSB with correlation 0.9: after B's step in the first
    # sweep, A's error on column 1 is about 0.9 * |A| / |B| = 240, beyond the 128 of E.
    a, b, _ = correlated_pair(-2048, 11, 0.9)
    h = rayleigh(rng, [2 ** -4] * zfp.LAYERS)
    h[:, 0] = a
    h[:, 1] = b
    return h


def full_scale(rng):
    h = rayleigh(rng, [2 ** -1] * zfp.LAYERS)
    h[0, 0] = -2048 - 2048j
    h[1, 0] = 2047 + 2047j
    h[2, 0] = -2048 + 2047j
    h[3, 0] = 2047 - 2048j
    h[::5, 3] = -2048 - 2048j
    return h


def tiny_norm(rng):
    # layer 2 has N = 1 (p = 0, kg = 0), layer 6 has N = 3 (p = 1), layer 4 has N = 5 * 2^6
    h = rayleigh(rng, [2 ** -3] * zfp.LAYERS)
    h[:, 2] = 0
    h[17, 2] = 1
    h[:, 6] = 0
    h[5, 6] = 1 - 1j
    h[30, 6] = -1j
    h[:, 4] = 0
    h[9, 4] = 8 + 16j
    return h


def spatially_correlated(rng, amplitude, rho):
    index = np.arange(zfp.ANTENNAS)
    covariance = rho ** np.abs(index[:, None] - index[None, :])
    root = np.linalg.cholesky(covariance)
    noise = rng.normal(size=(zfp.ANTENNAS, zfp.LAYERS)) + 1j * rng.normal(size=(zfp.ANTENNAS, zfp.LAYERS))
    return quantize(root @ noise / np.sqrt(2) * amplitude)


def spread(top, decibels):
    return [top * 10 ** (-decibels / 20 * layer / (zfp.LAYERS - 1)) for layer in range(zfp.LAYERS)]


# CASES

def cases():
    rng = np.random.default_rng(SEED)
    uniform = lambda a: [a] * zfp.LAYERS
    alternating = lambda first, second: [first if layer % 2 == 0 else second for layer in range(zfp.LAYERS)]
    result = []

    for exponent in (2, 4, 6, 7):
        result.append((f"i.i.d. Rayleigh, every layer RMS 2^-{exponent}", rayleigh(rng, uniform(2.0 ** -exponent))))

    result.append(("i.i.d. Rayleigh, even layers RMS 2^-3, odd layers 2^-4",
                   rayleigh(rng, alternating(2 ** -3, 2 ** -4))))
    result.append(("i.i.d. Rayleigh, even layers RMS 2^-4, odd layers 2^-3 (6 dB swap from the RB before)",
                   rayleigh(rng, alternating(2 ** -4, 2 ** -3))))
    result.append(("i.i.d. Rayleigh, even layers RMS 2^-3, odd layers 2^-4 (6 dB swap from the RB before)",
                   rayleigh(rng, alternating(2 ** -3, 2 ** -4))))

    result.append(("unequal strength, layer 0 1024 in every I and Q, layer 1 RMS 64 with correlation 0.5, "
                   "layers 2-7 orthogonal at 128", unequal_strength()))

    h = rayleigh(rng, uniform(2 ** -3))
    h[:, 3] = 0
    result.append(("i.i.d. Rayleigh RMS 2^-3, layer 3 zero", h))

    h = rayleigh(rng, uniform(2 ** -3))
    h[:, 0] = 0
    h[:, 7] = 0
    result.append(("i.i.d. Rayleigh RMS 2^-3, layers 0 and 7 zero", h))

    h = rayleigh(rng, uniform(2 ** -4))
    h[:, 5] = rayleigh(rng, uniform(2 ** -9))[:, 5]
    result.append(("i.i.d. Rayleigh RMS 2^-4, layer 5 RMS 2^-9 (weights beyond 16)", h))

    result.append(("layer 0 -2048 in every I and Q, layer 1 RMS 11 with correlation -0.9, "
                   "others i.i.d. RMS 2^-4", error_saturation(rng)))

    result.append(("i.i.d. Rayleigh RMS 2^-1, clipped, with -2048 and 2047 in layers 0 and 3", full_scale(rng)))

    result.append(("i.i.d. Rayleigh RMS 2^-3, tiny layers 2 (N=1), 6 (N=3) and 4 (N=320)", tiny_norm(rng)))

    result.append(("i.i.d. Rayleigh, layer RMS from 2^-1 down over 36 dB",
                   rayleigh(rng, spread(2 ** -1, 36))))

    result.append(("antenna-correlated Rayleigh (0.7 between neighbours), RMS 2^-3",
                   spatially_correlated(rng, 2 ** -3, 0.7)))

    return result


# OUTPUT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    channel_lines = []
    weight_lines = []
    summary_lines = []
    selected = cases()
    assert len(selected) == RB_COUNT
    for index, (description, h) in enumerate(selected):
        w, status = zfp.fixed_point(h)
        channel_lines += [f"{beat:012x}" for beat in zfp.pack_channel(h)]
        weight_lines += [f"{beat:016x}" for beat in zfp.pack_weights(w)]
        summary_lines.append(f"{index:2d} zero_layers={status.zero_layers:02x} err_sat={int(status.err_sat)} "
                             f"sat={int(status.sat)} lane_sat={status.lane_sat:x} {description}")

    (args.out / "zfp_vectors_ch.hex").write_text("\n".join(channel_lines) + "\n")
    (args.out / "zfp_vectors_wt.hex").write_text("\n".join(weight_lines) + "\n")
    (args.out / "zfp_vectors.txt").write_text("\n".join(summary_lines) + "\n")
    print("\n".join(summary_lines))


if __name__ == "__main__":
    main()
