from dataclasses import dataclass

import numpy as np

ANTENNAS = 32
LAYERS = 8
COLUMNS = 8
SWEEPS = 3
LANES = 4
LANE_ANTENNAS = 8
BEATS = 128

H_BITS = 12
V_BITS = 16
S_BITS = 32
PS_BITS = 24
E_BITS = 20
NL_BITS = 27
N_BITS = 29
G_BITS = 18

FRAC_BITS = 11  # H and V LSB is 2^-11
D_ONE = 1 << 14  # 1.0 at the PS LSB of 2^-14


# ROUNDING AND SATURATION

def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    # clamped value and a mask of the clamped elements
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(x, low, high), (x > high) | (x < low)


def fits(x, bits, signed=True):
    if signed:
        return bool(np.all((x >= -(1 << (bits - 1))) & (x < (1 << (bits - 1)))))
    return bool(np.all((x >= 0) & (x < (1 << bits))))


def reciprocal_norm(norm):
    norm = int(norm)
    if norm == 0:
        return 0, 0
    p = norm.bit_length() - 1
    m = min(65535, (1 << (16 + p)) // norm)
    return m, p


# CONVERSIONS

def split(h, bits):
    # Integer I and Q as int64; every value in the models stays below 2^40.
    h = np.asarray(h)
    re = np.rint(h.real).astype(np.int64)
    im = np.rint(h.imag).astype(np.int64)
    if not (np.array_equal(re, h.real) and np.array_equal(im, h.imag)):
        raise ValueError("values must be integers")
    if not (fits(re, bits) and fits(im, bits)):
        raise ValueError(f"values outside {bits}-bit range")
    return re, im


def check_channel(h):
    h = np.asarray(h)
    if h.shape != (ANTENNAS, LAYERS):
        raise ValueError(f"channel must be {ANTENNAS}x{LAYERS}, got {h.shape}")
    return split(h, H_BITS)


# BIT-EXACT MODEL

@dataclass
class Status:
    zero_layers: int = 0  # bit l set when layer l has N = 0
    err_sat: bool = False
    lane_sat: int = 0  # bit j set when a V update saturated in lane j
    e_peak: int = 0  # largest |E| component before saturation, LSB 2^-12
    v_peak: int = 0  # largest |V| component before saturation, LSB 2^-11

    @property
    def zero_norm(self):
        return self.zero_layers != 0

    @property
    def sat(self):
        return self.lane_sat != 0


def layer_norms(h_re, h_im):
    power = h_re * h_re + h_im * h_im
    lane_norms = power.reshape(LANES, LANE_ANTENNAS, LAYERS).sum(axis=1)
    assert fits(lane_norms, NL_BITS, signed=False)
    norms = lane_norms.sum(axis=0)
    assert fits(norms, N_BITS, signed=False)
    return [int(n) for n in norms]


def fixed_point(h, sweeps=SWEEPS):
    h_re, h_im = check_channel(h)
    status = Status()
    norms = layer_norms(h_re, h_im)
    rnorms = [reciprocal_norm(n) for n in norms]
    for layer, n in enumerate(norms):
        if n == 0:
            status.zero_layers |= 1 << layer

    # Columns are independent, so the eight steps of a layer run as one array operation.
    v_re = np.zeros((ANTENNAS, COLUMNS), dtype=np.int64)
    v_im = np.zeros((ANTENNAS, COLUMNS), dtype=np.int64)
    d = np.zeros(COLUMNS, dtype=np.int64)

    for sweep in range(sweeps):
        for layer in range(LAYERS):
            m, p = rnorms[layer]
            kg = p // 2
            sh = (p + 1) // 2 + 6
            a_re = h_re[:, layer, None]
            a_im = h_im[:, layer, None]

            if sweep == 0 and layer == 0:
                v_re[:] = 0
                v_im[:] = 0

            # gain
            g_re = rnd(m * a_re, kg)
            g_im = rnd(-m * a_im, kg)
            assert fits(g_re, G_BITS) and fits(g_im, G_BITS)

            # lane partial sums
            s_re = (a_re * v_re - a_im * v_im).reshape(LANES, LANE_ANTENNAS, COLUMNS).sum(axis=1)
            s_im = (a_re * v_im + a_im * v_re).reshape(LANES, LANE_ANTENNAS, COLUMNS).sum(axis=1)
            assert fits(s_re, S_BITS) and fits(s_im, S_BITS)
            ps_re = rnd(s_re, 8)
            ps_im = rnd(s_im, 8)
            assert fits(ps_re, PS_BITS) and fits(ps_im, PS_BITS)

            # error
            d[:] = 0
            d[layer] = D_ONE
            e_re = rnd(d - ps_re.sum(axis=0), 2)
            e_im = rnd(-ps_im.sum(axis=0), 2)
            status.e_peak = max(status.e_peak, int(np.abs(e_re).max()), int(np.abs(e_im).max()))
            e_re, flag_re = sat(e_re, E_BITS)
            e_im, flag_im = sat(e_im, E_BITS)
            status.err_sat |= bool(np.any(flag_re | flag_im))

            # update
            p_re = g_re * e_re - g_im * e_im
            p_im = g_re * e_im + g_im * e_re
            v_re = v_re + rnd(p_re, sh)
            v_im = v_im + rnd(p_im, sh)
            status.v_peak = max(status.v_peak, int(np.abs(v_re).max()), int(np.abs(v_im).max()))
            v_re, flag_re = sat(v_re, V_BITS)
            v_im, flag_im = sat(v_im, V_BITS)
            lanes = (flag_re | flag_im).reshape(LANES, LANE_ANTENNAS * COLUMNS).any(axis=1)
            for lane in np.flatnonzero(lanes):
                status.lane_sat |= 1 << int(lane)

    return v_re + 1j * v_im, status


# FLOATING-POINT MODELS

def float_descent(h, sweeps=SWEEPS, error_peak=False):
    # Same sweeps and step order as the hardware, in double precision; W in LSBs of 2^-11.
    check_channel(h)
    a = np.asarray(h, dtype=complex) / 2**FRAC_BITS
    w = np.zeros((ANTENNAS, COLUMNS), dtype=complex)
    peak = 0.0
    for sweep in range(sweeps):
        for layer in range(LAYERS):
            column = a[:, layer]
            norm = np.vdot(column, column).real
            d = np.zeros(COLUMNS)
            d[layer] = 1.0
            e = d - column @ w
            peak = max(peak, np.abs(e.real).max(), np.abs(e.imag).max())
            if norm > 0:
                w += np.outer(np.conj(column), e) / norm
    if error_peak:
        return w * 2**FRAC_BITS, peak
    return w * 2**FRAC_BITS


def zero_forcing(h):
    # W = conj(H) (H^T conj(H))^-1; the pseudo-inverse leaves the column of a zero layer zero.
    check_channel(h)
    a = np.asarray(h, dtype=complex) / 2**FRAC_BITS
    return np.linalg.pinv(a.T) * 2**FRAC_BITS


def residual(h, w):
    # H^T W - I in real units, for W in LSBs of 2^-11
    a = np.asarray(h, dtype=complex) / 2**FRAC_BITS
    b = np.asarray(w, dtype=complex) / 2**FRAC_BITS
    return a.T @ b - np.eye(LAYERS)


# STREAM PACKING

def _field(value, bits):
    return int(value) & ((1 << bits) - 1)


def _signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def _pack(x, bits):
    re, im = split(x, bits)
    rows, cols = re.shape
    beats = []
    for col in range(cols):
        for pair in range(rows // 2):
            word = 0
            for half in range(2):
                antenna = 2 * pair + half
                sample = _field(re[antenna, col], bits) | _field(im[antenna, col], bits) << bits
                word |= sample << (2 * bits * half)
            beats.append(word)
    return beats


def _unpack(beats, bits, rows, cols):
    if len(beats) != rows * cols // 2:
        raise ValueError(f"expected {rows * cols // 2} beats, got {len(beats)}")
    x = np.zeros((rows, cols), dtype=complex)
    for index, word in enumerate(beats):
        col, pair = divmod(index, rows // 2)
        for half in range(2):
            sample = word >> (2 * bits * half)
            x[2 * pair + half, col] = _signed(sample, bits) + 1j * _signed(sample >> bits, bits)
    return x


def pack_channel(h):
    check_channel(h)
    return _pack(h, H_BITS)


def unpack_channel(beats):
    return _unpack(beats, H_BITS, ANTENNAS, LAYERS)


def pack_weights(w):
    w = np.asarray(w)
    if w.shape != (ANTENNAS, COLUMNS):
        raise ValueError(f"weights must be {ANTENNAS}x{COLUMNS}, got {w.shape}")
    return _pack(w, V_BITS)


def unpack_weights(beats):
    return _unpack(beats, V_BITS, ANTENNAS, COLUMNS)
