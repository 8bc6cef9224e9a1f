import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import zfp_model as zfp  # noqa: E402

CASES = ROOT / "tests" / "cases"


def single_layer(value):
    h = np.zeros((zfp.ANTENNAS, zfp.LAYERS), dtype=complex)
    h[:, 0] = value
    return h


def test_rounding():
    assert [zfp.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert zfp.rnd(-6, 2) == -1 and zfp.rnd(-7, 2) == -2
    assert zfp.rnd(5, 0) == 5


def test_reciprocal_norm():
    assert zfp.reciprocal_norm(0) == (0, 0)
    assert zfp.reciprocal_norm(1) == (65535, 0)
    assert zfp.reciprocal_norm(3) == (43690, 1)
    assert zfp.reciprocal_norm(2 ** 25) == (65535, 25)


def test_first_step_real():
    # N = 32 * 1024^2 = 2^25, so p = 25, kg = 12, sh = 19
    h = single_layer(1024)
    h_re, h_im = zfp.check_channel(h)
    norm = zfp.layer_norms(h_re, h_im)[0]
    m, p = zfp.reciprocal_norm(norm)
    assert (norm, m, p) == (2 ** 25, 65535, 25)
    gain = zfp.rnd(m * 1024, p // 2)
    assert gain == 16384

    # E = rnd(2^14, 2) = 4096, V = rnd(16384 * 4096, 19) = 128
    w, status = zfp.fixed_point(h, sweeps=1)
    assert np.all(w[:, 0] == 128)
    assert np.all(w[:, 1:] == 0)

    # later sweeps see E = 0 and keep it
    w, status = zfp.fixed_point(h)
    assert np.all(w[:, 0] == 128)
    assert status.zero_layers == 0xFE
    assert not status.sat and not status.err_sat


def test_first_step_imaginary():
    # G_im = rnd(-65535 * 512, 11) = -16384, V_im = rnd(-16384 * 4096, 18) = -256
    w, _ = zfp.fixed_point(single_layer(512j), sweeps=1)
    assert np.all(w[:, 0] == -256j)


def test_pack_round_trip():
    rng = np.random.default_rng(1)
    h = rng.integers(-2048, 2048, (32, 8)) + 1j * rng.integers(-2048, 2048, (32, 8))
    h[0, 0] = -2048 - 2048j
    h[31, 7] = 2047 + 2047j
    assert np.array_equal(zfp.unpack_channel(zfp.pack_channel(h)), h)

    w = rng.integers(-32768, 32768, (32, 8)) + 1j * rng.integers(-32768, 32768, (32, 8))
    assert np.array_equal(zfp.unpack_weights(zfp.pack_weights(w)), w)


def test_pack_bit_positions():
    h = np.zeros((32, 8), dtype=complex)
    h[0, 0] = -1 + 2j
    h[1, 0] = 3 - 2048j
    h[31, 7] = 5
    beats = zfp.pack_channel(h)
    assert beats[0] == 0x800003_002FFF
    assert beats[127] == 0x000005_000000
    assert sum(1 for beat in beats if beat) == 2

    w = np.zeros((32, 8), dtype=complex)
    w[1, 0] = 5 - 1j
    w[4, 2] = -32768j
    beats = zfp.pack_weights(w)
    assert beats[0] == 0xFFFF0005_00000000
    assert beats[16 * 2 + 2] == 0x00000000_80000000


def test_zero_norm_layer():
    rng = np.random.default_rng(2)
    h = make_vectors.rayleigh(rng, [2 ** -3] * 8)
    h[:, 2] = 0
    h[:, 0] = 0
    w, status = zfp.fixed_point(h)
    assert status.zero_layers == 0x05 and status.zero_norm
    assert np.all(w[:, 0] == 0) and np.all(w[:, 2] == 0)
    assert np.any(w[:, 1] != 0)


def test_tracks_float_model():
    rng = np.random.default_rng(3)
    h = make_vectors.rayleigh(rng, [2 ** -4] * 8)
    w, status = zfp.fixed_point(h)
    w_float = zfp.float_descent(h)
    error = np.sum(np.abs(w - w_float) ** 2) / np.sum(np.abs(w_float) ** 2)
    assert 10 * np.log10(error) < -50
    assert not status.sat and not status.err_sat

    # many sweeps of the float descent reach zero forcing
    w_exact = zfp.zero_forcing(h)
    assert np.allclose(zfp.float_descent(h, sweeps=60), w_exact, atol=1e-6)


def test_saturation_flags():
    rng = np.random.default_rng(4)
    _, status = zfp.fixed_point(make_vectors.error_saturation(rng))
    assert status.err_sat and status.e_peak > 2 ** 19
    _, status = zfp.fixed_point(make_vectors.tiny_norm(rng))
    assert status.sat and status.v_peak > 2 ** 15

    # one antenna of lane 2 at the smallest norm: its weight wants 2048
    h = np.zeros((32, 8), dtype=complex)
    h[20, 0] = 1
    w, status = zfp.fixed_point(h)
    assert status.lane_sat == 0b0100 and not status.err_sat
    assert w[20, 0] == 32767 and np.count_nonzero(w) == 1


def test_vectors_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_vectors.py", "--out", str(tmp_path)])
    make_vectors.main()
    for name in ("zfp_vectors_ch.hex", "zfp_vectors_wt.hex", "zfp_vectors.txt"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name

    channel = (CASES / "zfp_vectors_ch.hex").read_text().split()
    weights = (CASES / "zfp_vectors_wt.hex").read_text().split()
    assert len(channel) == len(weights) == 16 * zfp.BEATS
    assert {len(line) for line in channel} == {12} and {len(line) for line in weights} == {16}
