#!/usr/bin/env python3
import argparse
import filecmp
import sys
from pathlib import Path

import numpy as np

import case_io
import datapath
import generate
from detector import Detector

results = {"passed": 0, "failed": 0}


def check(condition, message):
    results["passed" if condition else "failed"] += 1
    if not condition:
        print(f"FAIL {message}")


def root_phases():
    k = np.arange(datapath.SUBCARRIERS)
    wrong = []
    for u in range(1, 139):
        inverse = pow(u, -1, 139)
        if not np.array_equal(datapath.reference_phase(u), 70 * k * (inverse * k + 1) % 139):
            wrong.append(u)
    check(not wrong, f"reference phase differs from 70k(u'k+1) mod 139 for roots {wrong}")
    for u in (0, 139, 255):
        check(np.array_equal(datapath.reference_phase(u), datapath.reference_phase(1)), f"root {u} is not read as 1")
    print(f"reference: 138 roots checked, {len(wrong)} wrong")


def inverse_dft():
    rng = np.random.default_rng(7)
    worst = 0.0
    inputs = []
    for _ in range(20):
        magnitude = rng.uniform(0, 46340, (16, datapath.SUBCARRIERS))
        angle = rng.uniform(0, 2 * np.pi, (16, datapath.SUBCARRIERS))
        inputs.append((np.round(magnitude * np.cos(angle)), np.round(magnitude * np.sin(angle))))
    impulse_i = np.zeros((datapath.SUBCARRIERS, datapath.SUBCARRIERS))
    impulse_i[np.arange(datapath.SUBCARRIERS), np.arange(datapath.SUBCARRIERS)] = 40000
    inputs.append((impulse_i, np.zeros_like(impulse_i)))

    for z_i, z_q in inputs:
        pad = ((0, 0), (0, datapath.LAGS - datapath.SUBCARRIERS))
        z_i, z_q = np.pad(z_i.astype(np.int64), pad), np.pad(z_q.astype(np.int64), pad)
        y_i, y_q = datapath.idft256(z_i, z_q)
        exact = np.fft.ifft(z_i + 1j * z_q) * datapath.LAGS
        error = np.abs(y_i + 1j * y_q - exact)
        # six rotating stages lose 1/32768 each, and rounding adds at most 64 counts
        bound = 2.5e-4 * np.abs(z_i + 1j * z_q).sum(axis=-1, keepdims=True) + 64
        worst = max(worst, float((error / bound).max()))
    check(worst <= 1, f"fixed-point inverse DFT is {worst:.2f} times its error bound from numpy")
    print(f"inverse DFT: worst error {worst:.3f} of the bound")


def scalar_idft(z_i, z_q):
    data = [(int(z_i[k]), int(z_q[k])) for k in datapath.BIT_REVERSE]
    for stage in range(datapath.STAGES):
        span = 2**stage
        result = list(data)
        for start in range(0, datapath.LAGS, 2 * span):
            for j in range(span):
                u_i, u_q = data[start + j]
                b_i, b_q = data[start + span + j]
                if stage == 0 or (stage == 1 and j == 0):
                    t_i, t_q = b_i, b_q
                elif stage == 1:
                    t_i, t_q = -b_q, b_i
                else:
                    m = j * 128 // span
                    cos, sin = int(datapath.TW_COS[m]), int(datapath.TW_SIN[m])
                    t_i = (b_i * cos - b_q * sin + 2**14) >> 15
                    t_q = (b_i * sin + b_q * cos + 2**14) >> 15
                result[start + j] = (u_i + t_i, u_q + t_q)
                result[start + span + j] = (u_i - t_i, u_q - t_q)
        data = result
    return [value[0] for value in data], [value[1] for value in data]


def idft_stages():
    rng = np.random.default_rng(3)
    z_i = np.zeros((4, datapath.LAGS), dtype=np.int64)
    z_q = np.zeros((4, datapath.LAGS), dtype=np.int64)
    z_i[:, :datapath.SUBCARRIERS] = rng.integers(-2**16, 2**16, (4, datapath.SUBCARRIERS))
    z_q[:, :datapath.SUBCARRIERS] = rng.integers(-2**16, 2**16, (4, datapath.SUBCARRIERS))
    y_i, y_q = datapath.idft256(z_i, z_q)
    same = all(scalar_idft(z_i[a], z_q[a]) == (list(y_i[a]), list(y_q[a])) for a in range(4))
    check(same, "vector and scalar forms of the inverse DFT stages differ")
    print(f"inverse DFT stages: vector and scalar forms {'agree' if same else 'differ'}")


def parseval():
    rng = np.random.default_rng(11)
    x_i = np.round(rng.normal(0, 6000, (16, datapath.SUBCARRIERS))).astype(np.int64)
    x_q = np.round(rng.normal(0, 6000, (16, datapath.SUBCARRIERS))).astype(np.int64)
    occasion = datapath.Occasion(x_i, x_q, 16)
    profile, _, _ = occasion.lane_profiles(77)
    ratio = profile.mean(axis=1) / (occasion.energy / 2**20)
    check(np.abs(ratio - 1).max() < 0.01, f"mean lag power is {ratio} of E/2^20")
    print(f"Parseval: mean lag power over E/2^20 is {ratio.min():.4f} to {ratio.max():.4f}")


def round_trip(scratch, cases):
    fresh = Path(scratch) / "cases"
    for make in generate.CASES:
        case = make()
        case.build(fresh)
        committed = Path(cases) / case.name
        for path in sorted((fresh / case.name).iterdir()):
            check((committed / path.name).is_file() and filecmp.cmp(path, committed / path.name, shallow=False),
                  f"{committed / path.name} differs from a fresh run of the generator")

        stored = case_io.read_case(fresh / case.name)
        detector = Detector(stored["writes"])
        accepts, reports = detector.run(stored["occasions"])
        check(accepts == stored["accepts"], f"{case.name}: accept cycles read back differ")
        check(reports == stored["reports"], f"{case.name}: reports read back differ")
        print(f"{case.name}: regenerated and read back, {len(reports)} report beats")


def backpressure(scratch):
    stored = case_io.read_case(Path(scratch) / "cases" / "backpressure")
    pattern = np.random.default_rng(5).random(200000) < 0.5
    detector = Detector(stored["writes"], report_ready=lambda edge: pattern[edge % len(pattern)])
    _, reports = detector.run(stored["occasions"])
    same = [beat[1:] for beat in reports] == [beat[1:] for beat in stored["reports"]]
    check(same, "report contents change under report back-pressure")
    stretch = reports[-1][0] - stored["reports"][-1][0]
    print(f"back-pressure: same {len(reports)} report beats, last one {stretch} cycles later")


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--scratch", default="build/model")
    parser.add_argument("--cases", default="tests/cases")
    arguments = parser.parse_args()

    root_phases()
    idft_stages()
    inverse_dft()
    parseval()
    round_trip(arguments.scratch, arguments.cases)
    backpressure(arguments.scratch)

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
