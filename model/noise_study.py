#!/usr/bin/env python3
import argparse
import math

import numpy as np

import datapath
from generate import preamble_spectrum

LAGS = datapath.LAGS
SUBCARRIERS = datapath.SUBCARRIERS
ESTIMATES = ("all lags", "lags <= K*E/256", "24-bit weight")
saturated = [0, 0]


def occasion(rng, sigma, devices, u):
    k = np.arange(SUBCARRIERS)
    noise = rng.normal(0, sigma, (2, datapath.ANTENNAS, SUBCARRIERS))
    signal = noise[0] + 1j * noise[1]
    for lag, snr_db in devices:
        gains = (rng.normal(size=datapath.ANTENNAS) + 1j * rng.normal(size=datapath.ANTENNAS)) / math.sqrt(2)
        amplitude = math.sqrt(2) * sigma * 10 ** (snr_db / 20)
        ramp = np.exp(-2j * np.pi * k * lag / LAGS)
        signal = signal + amplitude * np.outer(gains, preamble_spectrum(u, 0) * ramp)
    x_i = np.clip(np.round(signal.real), -32767, 32767).astype(np.int64)
    x_q = np.clip(np.round(signal.imag), -32767, 32767).astype(np.int64)
    return x_i, x_q


def weighted_values(x_i, x_q, u, k_factor):
    """Per-lag value of one occasion for each noise estimate."""
    data = datapath.Occasion(x_i, x_q, k_factor)
    values = []
    for threshold in (np.full(datapath.LANES, 2**40), None):
        profile, sums, counts = data.lane_profiles(u, threshold)
        values.append(profile.sum(axis=0) * counts.sum() * 2.0**8 / sums.sum())
    value, w, _, _ = datapath.weighted_root(data, u)
    values.append(value.astype(float))
    saturated[0] += w == datapath.WEIGHT_MAX
    saturated[1] += 1
    return values


def repetition(rng, arguments, devices):
    totals = [np.zeros(LAGS) for _ in ESTIMATES]
    for _ in range(arguments.occasions):
        x_i, x_q = occasion(rng, arguments.sigma, devices, arguments.root)
        for total, value in zip(totals, weighted_values(x_i, x_q, arguments.root, arguments.k)):
            total += value
    return totals


def zone_peaks(total, width):
    return np.array([total[start:start + width].max() for start in range(0, LAGS, width)])


def main():
    parser = argparse.ArgumentParser(description="Test value of a weak preamble beside a strong one on the same root.")
    parser.add_argument("--trials", type=int, default=300)
    parser.add_argument("--occasions", type=int, default=4)
    parser.add_argument("--sigma", type=float, default=2000)
    parser.add_argument("--root", type=int, default=25)
    parser.add_argument("--k", type=int, default=16)
    parser.add_argument("--zone", type=int, default=32)
    parser.add_argument("--weak", type=float, default=-10)
    parser.add_argument("--strong", type=float, default=10)
    parser.add_argument("--seed", type=int, default=4)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    weak_lag, strong_lag = 180, 40
    weak_zone = weak_lag // arguments.zone

    # noise-only scale and limit
    scale = np.zeros(len(ESTIMATES))
    noise_peaks = [[] for _ in ESTIMATES]
    for _ in range(arguments.trials):
        for index, total in enumerate(repetition(rng, arguments, [])):
            scale[index] += total.mean() / arguments.occasions / arguments.trials
            noise_peaks[index].extend(zone_peaks(total, arguments.zone))
    limits = [np.percentile(np.array(peaks) / arguments.occasions / scale[index], 99.9)
              for index, peaks in enumerate(noise_peaks)]

    scenarios = {"weak alone": [(weak_lag, arguments.weak)],
                 "weak with strong": [(weak_lag, arguments.weak), (strong_lag, arguments.strong)]}
    results = {}
    for name, devices in scenarios.items():
        tests = [[] for _ in ESTIMATES]
        for _ in range(arguments.trials):
            for index, total in enumerate(repetition(rng, arguments, devices)):
                tests[index].append(zone_peaks(total, arguments.zone)[weak_zone] / arguments.occasions / scale[index])
        results[name] = [(np.median(values), np.percentile(values, 5)) for values in tests]

    print(f"root {arguments.root}, {arguments.occasions} occasions, K {arguments.k}, zone width {arguments.zone}, "
          f"noise sigma {arguments.sigma:g}, weak {arguments.weak:+g} dB, strong {arguments.strong:+g} dB, "
          f"{arguments.trials} trials each")
    print("test value = weak zone peak / (n x mean noise-only value); median (5th percentile)")
    print(f"the 24-bit weight saturated in {saturated[0]} of {saturated[1]} occasions")
    print(f"{'':24}" + "".join(f"{name:>22}" for name in ESTIMATES))
    print(f"{'noise-only limit 99.9%':24}" + "".join(f"{limit:>22.2f}" for limit in limits))
    for name, values in results.items():
        print(f"{name:24}" + "".join(f"{f'{median:.2f} ({low:.2f})':>22}" for median, low in values))


if __name__ == "__main__":
    main()
