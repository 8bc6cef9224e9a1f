import argparse

import numpy as np

import make_vectors
import zfp_model as zfp

SEED = 7
FULL_SCALE = 2 ** zfp.FRAC_BITS
V_LIMIT = 2 ** (zfp.V_BITS - 1) / FULL_SCALE  # 16
E_LIMIT = 2 ** (zfp.E_BITS - 1) / 2 ** 12  # 128


def db(x):
    return 10 * np.log10(max(x, 1e-30))


def interference(h, w):
    # mean |h_l^T w_k|^2 over l != k
    r = zfp.residual(h, w) + np.eye(zfp.LAYERS)
    off = ~np.eye(zfp.LAYERS, dtype=bool)
    return float(np.mean(np.abs(r[off]) ** 2))


def evaluate(channels):
    rows = {key: [] for key in ("error", "fixed", "descent", "exact", "gap", "w_peak", "v_peak", "e_peak")}
    flags = {"sat": 0, "err_sat": 0}
    for h in channels:
        w, status = zfp.fixed_point(h)
        w_cd, e_peak = zfp.float_descent(h, error_peak=True)
        w_zf = zfp.zero_forcing(h)
        rows["error"].append(np.sum(np.abs(w - w_cd) ** 2) / np.sum(np.abs(w_cd) ** 2))
        rows["fixed"].append(interference(h, w))
        rows["descent"].append(interference(h, w_cd))
        rows["exact"].append(interference(h, w_zf))
        rows["gap"].append(np.sum(np.abs(w_cd - w_zf) ** 2) / np.sum(np.abs(w_zf) ** 2))
        rows["w_peak"].append(max(np.abs(w_cd.real).max(), np.abs(w_cd.imag).max()) / FULL_SCALE)
        rows["v_peak"].append(status.v_peak / FULL_SCALE)
        rows["e_peak"].append(e_peak)
        flags["sat"] += status.sat
        flags["err_sat"] += status.err_sat
    return {key: np.array(value) for key, value in rows.items()}, flags


# CHANNEL SETS

def iid_set(rng, count, amplitude):
    return [make_vectors.rayleigh(rng, [amplitude] * zfp.LAYERS) for _ in range(count)]


def spread_set(rng, count, top, decibels):
    levels = np.array(make_vectors.spread(top, decibels))
    return [make_vectors.rayleigh(rng, rng.permutation(levels)) for _ in range(count)]


def supported_set(rng, count):
    # every layer log-uniform in 2^-7 .. 2^-1, so at most 36 dB between layers
    return [make_vectors.rayleigh(rng, 2.0 ** rng.uniform(-7, -1, zfp.LAYERS)) for _ in range(count)]


def correlated_set(rng, count, amplitude, rho):
    return [make_vectors.spatially_correlated(rng, amplitude, rho) for _ in range(count)]


# REPORT

def accuracy_table(sets):
    print("Fixed point against the floating-point descent (normalized weight error) and")
    print("residual interference mean |h_l^T w_k|^2, l != k, in dB")
    print()
    header = f"{'channel set':<38}{'RBs':>6}{'err mean':>10}{'err worst':>10}" \
             f"{'fixed':>8}{'worst':>8}{'float':>8}{'worst':>8}{'exact ZF':>10}"
    print(header)
    print("-" * len(header))
    for name, channels in sets:
        rows, _ = evaluate(channels)
        print(f"{name:<38}{len(channels):>6}{db(rows['error'].mean()):>10.1f}{db(rows['error'].max()):>10.1f}"
              f"{db(rows['fixed'].mean()):>8.1f}{db(rows['fixed'].max()):>8.1f}"
              f"{db(rows['descent'].mean()):>8.1f}{db(rows['descent'].max()):>8.1f}"
              f"{db(rows['exact'].mean()):>10.1f}")
    print()


def format_table(sets):
    print(f"Number formats against the floating-point descent (V limit {V_LIMIT:g}, E limit {E_LIMIT:g})")
    print()
    header = f"{'channel set':<38}{'RBs':>6}{'|w| max':>9}{'|w| 99%':>9}{'|V| max':>9}{'|e| max':>9}" \
             f"{'V sat':>7}{'E sat':>7}{'err mean':>10}{'CD vs ZF':>10}"
    print(header)
    print("-" * len(header))
    for name, channels in sets:
        rows, flags = evaluate(channels)
        print(f"{name:<38}{len(channels):>6}{rows['w_peak'].max():>9.2f}{np.percentile(rows['w_peak'], 99):>9.2f}"
              f"{rows['v_peak'].max():>9.2f}{rows['e_peak'].max():>9.2f}{flags['sat']:>7}{flags['err_sat']:>7}"
              f"{db(rows['error'].mean()):>10.1f}{db(rows['gap'].mean()):>10.1f}")
    print()


def unequal_strength():
    h = make_vectors.unequal_strength()
    w, status = zfp.fixed_point(h)
    w_cd, e_peak = zfp.float_descent(h, error_peak=True)
    error = np.sum(np.abs(w - w_cd) ** 2) / np.sum(np.abs(w_cd) ** 2)
    worst = np.abs(w - w_cd).max()
    print("Unequal-strength example (layer 0 1024 in every I and Q, layer 1 RMS 64, correlation 0.5)")
    print()
    print(f"{'':<30}{'fixed':>10}{'float':>10}")
    print(f"{'|e| max':<30}{status.e_peak / 2 ** 12:>10.3f}{e_peak:>10.3f}")
    print(f"{'|w| max (I or Q)':<30}{max(np.abs(w.real).max(), np.abs(w.imag).max()) / FULL_SCALE:>10.4f}"
          f"{max(np.abs(w_cd.real).max(), np.abs(w_cd.imag).max()) / FULL_SCALE:>10.4f}")
    print(f"{'E or V saturated':<30}{str(status.err_sat or status.sat):>10}{'':>10}")
    print(f"{'normalized error':<30}{db(error):>9.1f} dB")
    print(f"{'largest weight difference':<30}{worst:>9.2f} LSB")
    print(f"{'residual interference':<30}{db(interference(h, w)):>10.1f}{db(interference(h, w_cd)):>10.1f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=1000, help="RBs in each main set")
    args = parser.parse_args()
    rng = np.random.default_rng(SEED)
    count = args.count
    level_count = max(count // 5, 1)

    accuracy_table([
        ("i.i.d. Rayleigh, RMS 2^-4", iid_set(rng, count, 2 ** -4)),
        ("layers spread over 30 dB", spread_set(rng, count, 2 ** -2, 30)),
    ])
    unequal_strength()
    format_table([
        *[(f"i.i.d. Rayleigh, RMS 2^-{n}", iid_set(rng, level_count, 2.0 ** -n)) for n in range(1, 7)],
        ("layers spread over 36 dB from 2^-1", spread_set(rng, count, 2 ** -1, 36)),
        ("layers log-uniform in 2^-7..2^-1", supported_set(rng, count)),
        ("i.i.d. Rayleigh, RMS 2^-7", iid_set(rng, count, 2 ** -7)),
        ("antenna correlation 0.7, RMS 2^-7", correlated_set(rng, count, 2 ** -7, 0.7)),
        ("antenna correlation 0.7, RMS 2^-6", correlated_set(rng, count, 2 ** -6, 0.7)),
    ])


if __name__ == "__main__":
    main()
