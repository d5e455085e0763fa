import argparse
import math

import numpy as np

import czt
import frontend
import tables


def engine_error(samples, n_points):
    """Engine bins against numpy's DFT of the same samples: (peak error in dB below the peak bin, RMS error in LSB)."""
    bins, exponent = czt.transform(samples, n_points)
    measured = np.array([complex(i, q) for i, q in bins]) * 2.0 ** exponent
    exact = czt.reference_bins(samples, n_points)
    error = measured - exact
    peak = np.max(np.abs(exact))
    return (20 * math.log10(np.max(np.abs(error)) / peak),
            math.sqrt(np.mean(np.abs(error) ** 2)) / 2.0 ** exponent, exponent)


def float_chain(u, fmt, nco_inc):
    """Front end without quantization: exact mixer, filters and cubic resampler, scaled like the capture."""
    u = np.asarray(u, dtype=float).reshape(-1, 2)
    x = (u[:, 0] + 1j * u[:, 1]) * np.exp(-2j * np.pi * frontend.nco_phases(len(u), nco_inc) / 2**24)
    h1 = np.array(tables.fir1()) / 2**17
    y = np.zeros(len(x) // 8 + 1, dtype=complex)
    for j in range(2, (len(x) - 16) // 8 + 1):
        y[j] = np.dot(h1, x[8 * j - 15:8 * j + 16])
    if fmt.two_stage:
        h2 = np.array(tables.fir2()) / 2**17
        v = np.zeros(len(y) // 4 + 1, dtype=complex)
        for m in range(3, (len(y) - 8) // 4 + 1):
            v[m] = np.dot(h2, y[4 * m - 7:4 * m + 8])
        y = v
    reps = []
    for rep in range(fmt.reps):
        position = 8 + rep * fmt.block + np.arange(fmt.n_points) * fmt.block / fmt.n_points
        base = np.floor(position).astype(int)
        mu = position - base
        x_m, x_0, x_1, x_2 = y[base - 1], y[base], y[base + 1], y[base + 2]
        value = (-mu * (mu - 1) * (mu - 2) / 6 * x_m + (mu + 1) * (mu - 1) * (mu - 2) / 2 * x_0
                 - (mu + 1) * mu * (mu - 2) / 2 * x_1 + (mu + 1) * mu * (mu - 1) / 6 * x_2)
        reps.append(value / 4)
    return reps


def chain_error(u, fmt, nco_inc):
    """Fixed-point front end and engine against the float front end and an exact DFT."""
    fixed = frontend.antenna_chain(u, fmt, nco_inc)
    ideal = float_chain(u, fmt, nco_inc)
    figures = []
    for samples, reference in zip(fixed, ideal):
        bins, exponent = czt.transform(samples, fmt.n_points)
        measured = np.array([complex(i, q) for i, q in bins]) * 2.0 ** exponent
        _, _, e_h, _, _ = czt.engine_tables(fmt.n_points)
        exact = np.fft.fft(reference) * tables.SIZES[fmt.n_points] * 2.0 ** (-e_h)
        error = measured - exact
        figures.append((20 * math.log10(np.max(np.abs(error)) / np.max(np.abs(exact))),
                        math.sqrt(np.mean(np.abs(error) ** 2)) / 2.0 ** exponent))
    return figures


def zadoff_chu_window(fmt, root, offset_steps, amplitude=8192, noise=0.0, seed=3):
    """A window of a slot-periodic Zadoff-Chu comb at offset_steps x 30 kHz, as the vector generator makes it."""
    rng = np.random.default_rng(seed)
    grid, length, step = (6144, 101, 3) if fmt.long else (2048, 139, 1)
    spectrum = np.zeros(grid, dtype=complex)
    n = np.arange(length)
    spectrum[(n - length // 2 + step * offset_steps) % grid] = np.exp(-1j * np.pi * root * n * (n + 1) / length)
    period = np.fft.ifft(spectrum)
    period *= amplitude / np.sqrt(np.mean(np.abs(period) ** 2))
    count = frontend.window_length(fmt)
    signal = np.resize(period, count) + noise * (rng.normal(size=count) + 1j * rng.normal(size=count))
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist())), (8192 * offset_steps) & 0xFFFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=4)
    args = parser.parse_args()
    rng = np.random.default_rng(7)

    print("engine alone, against numpy's DFT of the same captured samples")
    for n_points in (839, 139):
        for trial in range(args.trials):
            samples = [(int(a), int(b)) for a, b in rng.normal(0, 5800, (n_points, 2)).clip(-32768, 32767)]
            peak, rms, exponent = engine_error(samples, n_points)
            print(f"  N={n_points} noise-like #{trial}: E={exponent} peak error {peak:6.1f} dB, RMS {rms:5.2f} LSB")
        fmt = frontend.FORMATS[0 if n_points == 839 else 8]
        u, inc = zadoff_chu_window(fmt, 1, -40)
        samples = frontend.antenna_chain(u, fmt, inc)[0]
        peak, rms, exponent = engine_error(samples, n_points)
        print(f"  N={n_points} Zadoff-Chu capture: E={exponent} peak error {peak:6.1f} dB, RMS {rms:5.2f} LSB")

    print("front end and engine, against the float front end and an exact DFT")
    for code in (0, 3, 8, 12):
        fmt = frontend.FORMATS[code]
        u, inc = zadoff_chu_window(fmt, 29, 20, noise=96)
        for rep, (peak, rms) in enumerate(chain_error(u, fmt, inc)[:2]):
            print(f"  format {code} repetition {rep}: peak error {peak:6.1f} dB, RMS {rms:5.2f} LSB")


if __name__ == "__main__":
    main()
