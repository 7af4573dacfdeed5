#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import case_io
import datapath
from detector import Detector, FrontEndOccasion, carrier_base
from timing import LATENCY

LAGS = datapath.LAGS
SUBCARRIERS = datapath.SUBCARRIERS
FULL_SCALE = 32767
IDLE_MARGIN = 64


@dataclass
class CarrierSetup:
    roots: int = 1
    occasions: int = 1
    k_factor: int = 16
    zone_setting: int = 32
    threshold: int = 0
    root_u: list = field(default_factory=lambda: [1] * 8)
    offset: list = field(default_factory=lambda: [0] * 8)

    def writes(self, carrier):
        base = carrier_base(carrier)
        config = self.roots | self.occasions << 4 | self.k_factor << 8 | self.zone_setting << 16
        return [
            (base, config),
            (base + 0x04, self.threshold),
            (base + 0x08, pack_bytes(self.root_u[:4])),
            (base + 0x0C, pack_bytes(self.root_u[4:])),
            (base + 0x10, pack_bytes(self.offset[:4])),
            (base + 0x14, pack_bytes(self.offset[4:])),
        ]


@dataclass
class Device:
    carrier: int
    root: int
    lag: int
    snr_db: float
    shift: int = 0
    repetitions: tuple = (0,)
    fixed_gain: bool = False
    guard: int = 4


@dataclass
class OccasionPlan:
    carrier: int
    index: int
    repetition: int
    sigma: float
    earliest: int = 0
    beats: int = SUBCARRIERS
    omit_first: bool = False
    omit_last: bool = False
    samples: tuple = None


def pack_bytes(values):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(values))


def preamble_spectrum(u, shift):
    return np.fft.fft(datapath.zc_sequence(u, shift)) / math.sqrt(SUBCARRIERS)


class Case:
    def __init__(self, name, seed, text):
        self.name = name
        self.seed = seed
        self.text = text
        self.rng = np.random.default_rng(seed)
        self.setup = [CarrierSetup(), CarrierSetup()]
        self.plans = []
        self.devices = []
        self.flags = case_io.CYCLES_VALID
        self.pick_threshold = True
        self.sustained = False
        self.exact_lag = False

    # signals

    def synthesize(self, plan):
        if plan.samples is not None:
            return datapath.pack_beats(*plan.samples)[:plan.beats]
        setup = self.setup[plan.carrier]
        k = np.arange(SUBCARRIERS)
        noise = self.rng.normal(0, plan.sigma, (2, datapath.ANTENNAS, SUBCARRIERS))
        signal = noise[0] + 1j * noise[1]
        for device in self.devices:
            if device.carrier != plan.carrier or plan.repetition not in device.repetitions:
                continue
            u = setup.root_u[device.root]
            delay = device.lag + LAGS * device.shift / SUBCARRIERS - setup.offset[plan.index]
            ramp = np.exp(-2j * np.pi * k * delay / LAGS)
            if device.fixed_gain:
                gains = np.exp(2j * np.pi * self.rng.random(datapath.ANTENNAS))
            else:
                gains = (self.rng.normal(size=datapath.ANTENNAS) + 1j * self.rng.normal(size=datapath.ANTENNAS))
                gains /= math.sqrt(2)
            amplitude = math.sqrt(2) * plan.sigma * 10 ** (device.snr_db / 20)
            signal = signal + amplitude * np.outer(gains, preamble_spectrum(u, device.shift) * ramp)

        x_i = np.clip(np.round(signal.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
        x_q = np.clip(np.round(signal.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
        beats = datapath.pack_beats(x_i, x_q)
        if plan.beats > SUBCARRIERS:
            extra = self.rng.integers(-FULL_SCALE, FULL_SCALE + 1, (2, datapath.ANTENNAS, plan.beats - SUBCARRIERS))
            beats += datapath.pack_beats(extra[0], extra[1])
        return beats[:plan.beats]

    def front_end(self):
        return [FrontEndOccasion(plan.earliest, self.synthesize(plan), plan.carrier, plan.index,
                                 plan.omit_first, plan.omit_last) for plan in self.plans]

    def writes(self):
        return self.setup[0].writes(0) + self.setup[1].writes(1) + [(0x004, 0x3)]

    # detection sets

    def zone_of(self, carrier, lag):
        return lag // datapath.zone_width(self.setup[carrier].zone_setting)

    def expected(self):
        expected, guarded = set(), set()
        for device in self.devices:
            for repetition in device.repetitions:
                key = (device.carrier, repetition, device.root)
                for distance in range(-device.guard, device.guard + 1):
                    guarded.add(key + (self.zone_of(device.carrier, (device.lag + distance) % LAGS),))
                expected.add(key + (self.zone_of(device.carrier, device.lag),))
        return expected, guarded

    def choose_thresholds(self, occasions):
        for setup in self.setup:
            setup.threshold = 0
        detector = Detector(self.writes())
        detector.run(occasions)
        expected, guarded = self.expected()
        for carrier in (0, 1):
            signal, noise, near = [], [], []
            for (c, repetition, root, zone), (value, taken, _) in peaks(detector.reports).items():
                if c != carrier:
                    continue
                key = (c, repetition, root, zone)
                if key in expected:
                    signal.append(value / taken)
                elif key in guarded:
                    near.append(value / taken)
                else:
                    noise.append(value / taken)
            if not noise:
                continue
            floor = min(signal) if signal else 2 * max(noise)
            # keep the sidelobes of a device out of the reports where the margin allows
            ceiling = max(noise + near)
            if floor < 1.3 * ceiling:
                ceiling = max(noise)
            if floor < 1.3 * ceiling:
                raise RuntimeError(f"{self.name}: carrier {carrier} devices at {floor:.0f} against noise "
                                   f"at {ceiling:.0f}, no clear threshold")
            self.setup[carrier].threshold = int(math.sqrt(floor * ceiling))

    # run and write

    def build(self, out):
        occasions = self.front_end()
        if self.pick_threshold:
            self.choose_thresholds(occasions)
        writes = self.writes()
        detector = Detector(writes)
        accepts, reports = detector.run(occasions)
        self.check_margins(detector, accepts)
        if self.pick_threshold:
            self.check_detections(reports)
        case_io.write_case(Path(out) / self.name, writes, occasions, reports, accepts, self.flags,
                           self.description(reports))
        return detector, accepts, reports

    def check_margins(self, detector, accepts):
        stops = [entry[0] for entry in detector.trace if entry[1] == "stop"]
        quiet = [entry[0] for entry in detector.trace if entry[1] == "quiet"]
        last_start = accepts[-1] if accepts else 0
        for present, accept in zip(detector.presented, accepts):
            woke = accept == present + LATENCY["WAKE"] and any(stop <= present for stop in stops)
            if woke:
                if present - max(stop for stop in stops if stop <= present) < IDLE_MARGIN:
                    raise RuntimeError(f"{self.name}: occasion at {present} arrives just after the lanes stopped")
            elif any(present - IDLE_MARGIN <= edge <= present for edge in quiet):
                raise RuntimeError(f"{self.name}: occasion at {present} arrives just as the lanes go idle")
        if self.sustained and any(0 < stop < last_start for stop in stops):
            raise RuntimeError(f"{self.name}: the lanes stop inside a sustained run")

    def check_detections(self, reports):
        expected, _ = self.expected()
        found = peaks(reports)
        missing = expected - set(found)
        if missing:
            raise RuntimeError(f"{self.name}: devices not detected: {sorted(missing)}")
        if self.exact_lag:
            for device in self.devices:
                for repetition in device.repetitions:
                    lag = found[(device.carrier, repetition, device.root, self.zone_of(device.carrier, device.lag))][2]
                    if lag != device.lag:
                        raise RuntimeError(f"{self.name}: device at lag {device.lag} peaks at lag {lag}")

    def description(self, reports):
        lines = [f"{self.name}: generated by model/generate.py (python3 model/generate.py --out tests/cases), "
                 f"seed {self.seed}. Do not edit.", "", self.text.strip(), ""]
        for carrier, setup in enumerate(self.setup):
            lines.append(f"carrier {carrier}: ROOTS {setup.roots}, OCCASIONS {setup.occasions}, K {setup.k_factor}, "
                         f"ZONE_WIDTH {setup.zone_setting}, THRESHOLD {setup.threshold}, "
                         f"roots {setup.root_u[:max(setup.roots, 1)]}, offsets {setup.offset}")
        for device in self.devices:
            lines.append(f"device: carrier {device.carrier}, root index {device.root}, cyclic shift {device.shift}, "
                         f"aligned lag {device.lag}, SNR {device.snr_db:+.0f} dB, "
                         f"repetitions {list(device.repetitions)}")
        lines.append("noise sigma by occasion: " + ", ".join(f"{plan.sigma:g}" for plan in self.plans))
        detections = sum(1 for _, _, last in reports if not last)
        finals = sum(1 for _, _, last in reports if last)
        lines.append(f"reports: {detections} detection beats and {finals} final beats")
        if detections <= 16:
            for (carrier, repetition, root, zone), (value, taken, lag) in sorted(peaks(reports).items()):
                lines.append(f"  carrier {carrier}, repetition {repetition}, root index {root}, zone {zone}, "
                             f"lag {lag}, n {taken}, value {value}")
        flags = []
        if self.flags & case_io.CYCLES_VALID:
            flags.append("cycle files valid (report_ready held high)")
        if self.flags & case_io.REPORT_BACKPRESSURE:
            flags.append("random report back-pressure")
        if self.flags & case_io.INPUT_GAPS:
            flags.append("random gaps on prach_valid")
        if not self.flags & case_io.CYCLES_VALID:
            flags.append("the cycle files hold the model's figures without stalls and are not checked")
        lines.append("flags: " + ", ".join(flags))
        lines.append("latencies: " + ", ".join(f"{name} {value}" for name, value in LATENCY.items()))
        return "\n".join(lines) + "\n"


def peaks(reports):
    """Detection beats keyed by (carrier, repetition, root index, zone)."""
    found, pending = {}, []
    for _, beat, last in reports:
        if last:
            carrier = beat >> 61 & 1
            repetition = beat >> 37 & 0xFF
            for root, zone, lag, value, taken in pending:
                found[(carrier, repetition, root, zone)] = (value, taken, lag)
            pending = []
        else:
            pending.append((beat >> 58 & 7, beat >> 50 & 0xFF, beat >> 42 & 0xFF, beat & 0xFFFFFFFF, beat >> 38 & 0xF))
    return found


def interleaved(carriers, occasions, repetitions, sigma):
    plans = []
    for repetition in range(repetitions):
        for index in range(occasions):
            for carrier in carriers:
                plans.append(OccasionPlan(carrier, index, repetition, sigma(carrier, repetition, index)))
    return plans


# explicit samples

THRESHOLD_STEP = 2**24
EDGE_WINDOW = 8
EDGE_CHANGED_PEAKS = 8
EDGE_DRAWS = 40


def rounded(samples):
    return np.round(samples.real).astype(np.int64), np.round(samples.imag).astype(np.int64)


def corners(samples):
    """Nearest corner of the full-scale square, -32768 on the negative side."""
    x_i = np.where(samples.real >= 0, FULL_SCALE, -FULL_SCALE - 1)
    x_q = np.where(samples.imag >= 0, FULL_SCALE, -FULL_SCALE - 1)
    return x_i.astype(np.int64), x_q.astype(np.int64)


def interferer(rng, level, subcarrier, sigma):
    noise = rng.normal(0, sigma, (2, datapath.ANTENNAS, SUBCARRIERS))
    samples = noise[0] + 1j * noise[1]
    samples[:, subcarrier] += level * np.exp(2j * np.pi * rng.random(datapath.ANTENNAS))
    return rounded(samples)


def place_energy(x_i, x_q, lane, subcarrier, k_factor, rising):
    """Moves the interferer on the lane's first antenna so that K·E lies at most
    K·EDGE_WINDOW below a threshold step (rising), or less than that above one."""
    antenna = lane * datapath.ANTENNAS_PER_LANE
    lane_antennas = slice(antenna, antenna + datapath.ANTENNAS_PER_LANE)
    energy = int((x_i[lane_antennas] ** 2 + x_q[lane_antennas] ** 2).sum())
    rest = energy - int(x_i[antenna, subcarrier]) ** 2 - int(x_q[antenna, subcarrier]) ** 2
    moves = np.arange(-1000, 1001)
    power_i = (x_i[antenna, subcarrier] + moves) ** 2
    power_q = (x_q[antenna, subcarrier] + moves) ** 2
    position = (k_factor * (rest + power_i[:, None] + power_q[None, :])) % THRESHOLD_STEP
    window = k_factor * EDGE_WINDOW
    fits = np.argwhere(position >= THRESHOLD_STEP - window if rising else position < window)
    if not len(fits):
        return False
    best = fits[np.argmin(np.abs(moves[fits[:, 0]]) + np.abs(moves[fits[:, 1]]))]
    x_i[antenna, subcarrier] += moves[best[0]]
    x_q[antenna, subcarrier] += moves[best[1]]
    return True


def changed_peaks(occasion, roots, lane, step):
    """Zone peaks (ZONE_WIDTH 2) that change when one lane's threshold moves by step."""
    threshold = occasion.threshold.copy()
    threshold[lane] += step
    changed = 0
    for u in roots:
        value, _, _, _ = datapath.weighted_root(occasion, u)
        moved, _, _, _ = datapath.weighted_root(occasion, u, threshold)
        changed += int((value.reshape(-1, 2).max(axis=1) != moved.reshape(-1, 2).max(axis=1)).sum())
    return changed


def threshold_edge(rng, setup, rising, level, subcarrier, sigma):
    roots = setup.root_u[:setup.roots]
    for _ in range(EDGE_DRAWS):
        x_i, x_q = interferer(rng, level, subcarrier, sigma)
        if not all(place_energy(x_i, x_q, lane, subcarrier, setup.k_factor, up) for lane, up in enumerate(rising)):
            continue
        occasion = datapath.Occasion(x_i, x_q, setup.k_factor)
        if all(changed_peaks(occasion, roots, lane, 1 if up else -1) >= EDGE_CHANGED_PEAKS
               for lane, up in enumerate(rising)):
            return x_i, x_q
    raise RuntimeError(f"no draw in {EDGE_DRAWS} puts every lane's threshold on a populated step")


# cases

def workload():
    case = Case("workload", 1001, """
Sustained workload on both carriers, interleaved: eight roots per occasion and
eight occasions per repetition each, every occasion sent as soon as the
detector takes it. Noise levels alternate between occasions so that weights
are both saturated and in range. Five devices repeat over the repetition.
""")
    case.sustained = True
    case.setup[0] = CarrierSetup(8, 8, 16, 24, root_u=[1, 2, 25, 129, 37, 64, 100, 138],
                                 offset=[0, 5, 250, 17, 100, 3, 200, 64])
    case.setup[1] = CarrierSetup(8, 8, 32, 32, root_u=[3, 7, 12, 20, 71, 88, 113, 137],
                                 offset=[9, 0, 31, 128, 255, 77, 1, 40])
    case.plans = interleaved([0, 1], 8, 1, lambda c, r, i: 11000 if (i + c) % 2 else 3000)
    case.devices = [
        Device(0, 0, 36, -8),
        Device(0, 3, 130, -6, shift=13),
        Device(0, 5, 200, -4, shift=26),
        Device(1, 1, 80, -6),
        Device(1, 6, 240, -2, shift=39),
    ]
    return case


def one_root():
    case = Case("one_root", 1002, """
Sustained run on both carriers, interleaved, with one root per occasion and
two repetitions of four occasions on each carrier. Each repetition carries
its own device.
""")
    case.sustained = True
    case.setup[0] = CarrierSetup(1, 4, 16, 32, root_u=[22] * 8, offset=[0, 4, 8, 12, 0, 0, 0, 0])
    case.setup[1] = CarrierSetup(1, 4, 24, 64, root_u=[119] * 8, offset=[3, 2, 1, 0, 0, 0, 0, 0])
    case.plans = interleaved([0, 1], 4, 2, lambda c, r, i: 9000 if r else 4000)
    case.devices = [
        Device(0, 0, 48, -8, repetitions=(0,)),
        Device(0, 0, 176, -8, repetitions=(1,)),
        Device(1, 0, 96, -6, repetitions=(0,)),
        Device(1, 0, 32, -6, repetitions=(1,)),
    ]
    return case


def zero_delay():
    case = Case("zero_delay", 1003, """
Preambles at zero delay and cyclic shift 0 on eight roots (1, 2, 25 and 129 on
carrier 0; 138, 70, 69 and 3 on carrier 1), two occasions each with zero
offsets. Every root must peak at lag 0 of zone 0.
""")
    case.setup[0] = CarrierSetup(4, 2, 16, 16, root_u=[1, 2, 25, 129, 1, 1, 1, 1])
    case.setup[1] = CarrierSetup(4, 2, 16, 16, root_u=[138, 70, 69, 3, 1, 1, 1, 1])
    case.plans = interleaved([0, 1], 2, 1, lambda c, r, i: 3000)
    case.devices = [Device(c, j, 0, -12, fixed_gain=True) for c in (0, 1) for j in range(4)]
    case.exact_lag = True
    return case


def strong_weak():
    case = Case("strong_weak", 1004, """
A strong device (+10 dB) and a weak one (-10 dB) on one root of carrier 0,
four occasions. The weak device must be detected. Carrier 1 is unused. The
noise level keeps the input clear of clipping, so the 24-bit weight saturates.
""")
    case.setup[0] = CarrierSetup(1, 4, 16, 32, root_u=[25] * 8, offset=[0, 7, 2, 11, 0, 0, 0, 0])
    case.plans = [OccasionPlan(0, i, 0, 2000) for i in range(4)]
    case.devices = [Device(0, 0, 40, 10, guard=40), Device(0, 0, 180, -10)]
    return case


def from_idle():
    case = Case("from_idle", 1005, """
Occasions spaced far apart, so that each one wakes the lanes from idle.
THRESHOLD is 0 and ZONE_WIDTH 2, so every lag pair of every root is reported
and a lost subcarrier changes the reports.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(2, 2, 32, 2, root_u=[5, 134, 1, 1, 1, 1, 1, 1], offset=[0, 100, 0, 0, 0, 0, 0, 0])
    case.setup[1] = CarrierSetup(1, 1, 16, 2, root_u=[61] * 8)
    spacing = 6000
    case.plans = [
        OccasionPlan(0, 0, 0, 10000, earliest=0),
        OccasionPlan(1, 0, 0, 12000, earliest=spacing),
        OccasionPlan(0, 1, 0, 10000, earliest=2 * spacing),
        OccasionPlan(1, 0, 1, 3000, earliest=3 * spacing),
    ]
    case.devices = [Device(0, 1, 60, -3), Device(1, 0, 10, 0, repetitions=(0, 1))]
    return case


def lengths():
    case = Case("lengths", 1006, """
Length and index checks on carrier 0 (two roots, four occasions); carrier 1
is disabled (ROOTS 0). In order: a taken occasion, a short one (100 beats),
one for the disabled carrier, a long one (150 beats), one without prach_first,
one without prach_last, one with index 5 (beyond OCCASIONS), a taken index 2,
and a short index 3 that is rejected and ends the repetition with n = 2. A
second repetition takes indices 0 and 3, and a third is only a rejected index
3, which sends a final beat with n = 0. Then index 0 is taken and three short
index 3 occasions follow at once: the first ends that repetition, and while
two rejected last occasions wait for the roots of index 0, prach_ready is low.
""")
    case.sustained = True
    case.setup[0] = CarrierSetup(2, 4, 16, 32, root_u=[9, 130] + [1] * 6, offset=[0, 1, 2, 3, 0, 0, 0, 0])
    case.setup[1] = CarrierSetup(0, 4, 16, 32, root_u=[17] * 8)
    case.plans = [
        OccasionPlan(0, 0, 0, 3000),
        OccasionPlan(0, 1, 0, 3000, beats=100),
        OccasionPlan(1, 0, 0, 3000),
        OccasionPlan(0, 1, 0, 3000, beats=150),
        OccasionPlan(0, 2, 0, 3000, omit_first=True),
        OccasionPlan(0, 2, 0, 3000, omit_last=True),
        OccasionPlan(0, 5, 0, 3000),
        OccasionPlan(0, 2, 0, 3000),
        OccasionPlan(0, 3, 0, 3000, beats=120),
        OccasionPlan(0, 0, 1, 3000),
        OccasionPlan(0, 3, 1, 3000),
        OccasionPlan(0, 3, 2, 3000, beats=138),
        OccasionPlan(0, 0, 3, 3000),
        OccasionPlan(0, 3, 3, 3000, beats=20),
        OccasionPlan(0, 3, 4, 3000, beats=20),
        OccasionPlan(0, 3, 5, 3000, beats=20),
    ]
    case.devices = [Device(0, 0, 100, -6, repetitions=(0, 1)), Device(0, 1, 20, -6, repetitions=(1,))]
    return case


def overwrite():
    case = Case("overwrite", 1007, """
Two repetitions of one occasion on each carrier, eight roots, THRESHOLD 0 and
ZONE_WIDTH 2. The first repetition carries loud noise and strong devices, the
second quiet noise and other devices, so every accumulator word and every
profile slot is written again with smaller values and a store that merges
old and new data changes the reports.
""")
    case.sustained = True
    case.pick_threshold = False
    for carrier in (0, 1):
        case.setup[carrier] = CarrierSetup(8, 1, 16, 2, root_u=[11 + 16 * j + carrier for j in range(8)],
                                           offset=[0] * 8)
    case.plans = interleaved([0, 1], 1, 2, lambda c, r, i: 1500 if r else 6000)
    case.devices = [Device(c, j, 30 * j + 5, -3, repetitions=(0,)) for c in (0, 1) for j in range(0, 8, 2)]
    case.devices += [Device(c, j, 250 - 30 * j, -3, repetitions=(1,)) for c in (0, 1) for j in range(1, 8, 2)]
    return case


def backpressure():
    case = Case("backpressure", 1008, """
Six occasions, both carriers interleaved, eight roots each, THRESHOLD 0 and
ZONE_WIDTH 2. Every carrier 0 occasion is a repetition of its own, so a
search of 1,025 beats starts while later occasions still arrive; carrier 1
ends its repetition with the last occasion. The testbench applies random
report back-pressure and random gaps on prach_valid, so the search pauses on
a full report FIFO, and the jobs, root starts and input behind it wait.
Only the report contents are checked.
""")
    case.pick_threshold = False
    case.flags = case_io.REPORT_BACKPRESSURE | case_io.INPUT_GAPS
    case.setup[0] = CarrierSetup(8, 1, 24, 2, root_u=[3 + 17 * j for j in range(8)])
    case.setup[1] = CarrierSetup(8, 3, 24, 2, root_u=[4 + 17 * j for j in range(8)], offset=[0, 33, 7, 0, 0, 0, 0, 0])
    case.plans = [OccasionPlan(0, 0, repetition, 8000) if carrier == 0 else OccasionPlan(1, repetition, 0, 8000)
                  for repetition in range(3) for carrier in (0, 1)]
    case.devices = [Device(0, 2, 70, -3, repetitions=(0, 1, 2)), Device(1, 5, 140, -3)]
    return case


def repetition_ends():
    case = Case("repetition_ends", 1009, """
Repetition ends that meet other events in the scheduler. Carrier 0 has two
roots and two occasions, carrier 1 one root and one occasion, THRESHOLD is 0
and ZONE_WIDTH 0, so every search with n > 0 reports the peak of each root.
Four rounds from idle take a carrier 1 occasion, which ends its repetition,
and then a carrier 0 index 1 of 103 to 106 beats. Its rejection reaches the
job queue two edges and one edge before the carrier 1 root starts, in the
edge of that start and in the edge at which the carrier 1 search joins.
Two bursts of short rejected last occasions follow, one per carrier, with
lengths of 6 to 29 beats, so that a repetition ends in the edge at which the
final beat of the one before is accepted. Last, eight rounds take a carrier 0
index 0 and then a short index 1, whose rejection waits for the second root
of index 0, so every slot of the end queue holds a waiting end once.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(2, 2, 16, 0, root_u=[31, 108] + [1] * 6, offset=[0, 40, 0, 0, 0, 0, 0, 0])
    case.setup[1] = CarrierSetup(1, 1, 16, 0, root_u=[57] * 8, offset=[200, 0, 0, 0, 0, 0, 0, 0])

    # rejected end against a root start and a taken end
    spacing = 3000
    for round_index, beats in enumerate(range(103, 107)):
        case.plans.append(OccasionPlan(1, 0, 0, 4000, earliest=spacing * round_index))
        case.plans.append(OccasionPlan(0, 1, 0, 4000, beats=beats))

    # rejected ends against final beats
    start = spacing * 4
    for carrier, index in ((1, 0), (0, 1)):
        for position, beats in enumerate(range(6, 30)):
            case.plans.append(OccasionPlan(carrier, index, 0, 4000, beats=beats,
                                           earliest=start if position == 0 else 0))
        start += 2000

    # waiting ends in every end queue slot
    for round_index in range(8):
        case.plans.append(OccasionPlan(0, 0, 1, 4000 + 500 * round_index, earliest=start if round_index == 0 else 0))
        case.plans.append(OccasionPlan(0, 1, 1, 4000, beats=20))
    return case


def short_ends():
    case = Case("short_ends", 1012, """
Rejected last occasions of 1 to 5 beats, back to back, so that two of them
wait at once and prach_ready falls. Carrier 0 has two roots and two
occasions, carrier 1 one root and one occasion, THRESHOLD is 0 and ZONE_WIDTH
0. A burst of 30 on carrier 1 comes first, from idle, and its searches fill
the job queue. Carrier 0 then takes an index 0, and a burst of 20 short index
1 occasions follows, whose first rejection waits for the second root of index
0. A burst of 30 alternates the carriers. Last, six rounds from idle take a
carrier 1 occasion and then one or two short carrier 0 index 1 occasions,
timed so that the search of the last one can join the job queue from two
edges before the carrier 1 root starts to two edges after its search joins.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(2, 2, 16, 0, root_u=[44, 95] + [1] * 6, offset=[0, 17, 0, 0, 0, 0, 0, 0])
    case.setup[1] = CarrierSetup(1, 1, 16, 0, root_u=[83] * 8, offset=[60, 0, 0, 0, 0, 0, 0, 0])
    lengths = [1, 2, 3, 4, 5, 3, 1, 4, 2, 5]

    # one carrier, then the other behind a waiting end
    for position in range(30):
        case.plans.append(OccasionPlan(1, 0, 0, 4000, beats=lengths[position % 10]))
    case.plans.append(OccasionPlan(0, 0, 1, 4000, earliest=3000))
    for position in range(20):
        case.plans.append(OccasionPlan(0, 1, 1, 4000, beats=lengths[(position + 3) % 10]))

    # both carriers
    for position in range(30):
        carrier = position % 2
        case.plans.append(OccasionPlan(carrier, 1 - carrier, 2, 4000, beats=lengths[(position + 7) % 10],
                                       earliest=7000 if position == 0 else 0))

    # Each round wakes the lanes at start, so the carrier 1 root starts one frame later and its
    # search joins at the edge after that. A rejection accepted at edge a can join at a + 5.
    start = 11000
    for round_index, join in enumerate(range(-2, 4)):
        case.plans.append(OccasionPlan(1, 0, 3 + round_index, 4000, earliest=start))
        beats = lengths[round_index]
        last_accept = start + LATENCY["FRAME"] + join - (LATENCY["C_REJECT_END"] - 1)
        if round_index % 2:
            case.plans.append(OccasionPlan(0, 1, 3 + round_index, 4000, beats=2,
                                           earliest=last_accept - beats - 1))
        case.plans.append(OccasionPlan(0, 1, 3 + round_index, 4000, beats=beats, earliest=last_accept - beats + 1))
        start += 2500
    return case


def release_edge():
    case = Case("release_edge", 1013, """
Carrier 1 (one root, one occasion) takes two occasions. The root of the first
starts at edge 256, so its copy of the occasion buffer is read until 775 and
takes a beat again from 773. The second is offered from 772, the edge of the
copy's release pulse, while the other copy is free, and must go into the
free copy.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(0, 1, 16, 0)
    case.setup[1] = CarrierSetup(1, 1, 16, 0, root_u=[57] * 8)
    case.plans = [OccasionPlan(1, 0, 0, 4000), OccasionPlan(1, 0, 1, 4000, earliest=772)]
    return case


def double_close():
    case = Case("double_close", 1014, """
Carrier 1 (one root, one occasion) takes a 2-beat occasion without
prach_last, then occasions of 1, 2 and 1 beats. The first beat of the second
closes two occasions at once, so two rejected last occasions wait and
prach_ready falls.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(0, 1, 16, 0)
    case.setup[1] = CarrierSetup(1, 1, 16, 0, root_u=[57] * 8)
    case.plans = [OccasionPlan(1, 0, 0, 4000, beats=2, omit_last=True)] \
        + [OccasionPlan(1, 0, 0, 4000, beats=beats) for beats in (1, 2, 1)]
    return case


def reject_meets_root():
    case = Case("reject_meets_root", 1015, """
Rejected last occasions whose searches could join the job queue in the edge
at which a root starts. Both carriers have two roots and two occasions,
THRESHOLD is 0 and ZONE_WIDTH 0. Each of nine rounds wakes the lanes and
takes one occasion, whose roots start 256 and 768 edges later. Short carrier
0 index 1 occasions are timed so that their searches could join one edge
before, in or one edge after a root start: root 0 of a carrier 1 occasion,
the last root of a carrier 1 index 0 and of an index 1, which ends its
repetition, and the last root of a carrier 0 occasion. Some of them are
1-beat occasions that close a 2-beat index 0 without prach_last and so reach
the scheduler one edge late.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(2, 2, 16, 0, root_u=[29, 112] + [1] * 6, offset=[0, 90, 0, 0, 0, 0, 0, 0])
    case.setup[1] = CarrierSetup(2, 2, 16, 0, root_u=[71, 6] + [1] * 6, offset=[0, 150, 0, 0, 0, 0, 0, 0])

    # round: taken carrier and index, then (root, join, beats) with beats 0 for a double close
    rounds = [
        (1, 0, [(0, 0, 5), (1, 0, 100)]),
        (1, 1, [(0, -1, 3), (1, 0, 138)]),
        (1, 0, [(0, 1, 1), (1, -1, 40)]),
        (1, 1, [(0, 0, 0), (1, 1, 2)]),
        (0, 0, [(1, 0, 4)]),
        (0, 0, [(1, -1, 20)]),
        (1, 0, [(0, 0, 0), (1, -1, 0)]),
        (1, 1, [(0, 1, 0), (1, 0, 0)]),
        (0, 1, [(1, 0, 5)]),
    ]

    # Each round wakes the lanes at start, so root r starts at start + 256 + 512 r. A rejection
    # accepted at edge a can join at a + 5, and at a + 6 when its first beat closes two occasions.
    start = 0
    for carrier, index, meetings in rounds:
        case.plans.append(OccasionPlan(carrier, index, 0, 4000, earliest=start))
        for root, join, beats in meetings:
            root_start = start + LATENCY["FRAME"] + LATENCY["ROOT_CYCLES"] * root
            if beats:
                last_accept = root_start + join - (LATENCY["C_REJECT_END"] - 1)
                case.plans.append(OccasionPlan(0, 1, 0, 4000, beats=beats, earliest=last_accept - beats + 1))
            else:
                last_accept = root_start + join - LATENCY["C_REJECT_END"]
                case.plans.append(OccasionPlan(0, 0, 0, 4000, beats=2, omit_last=True, earliest=last_accept - 2))
                case.plans.append(OccasionPlan(0, 1, 0, 4000, beats=1, earliest=last_accept))
        start += 3000
    return case


def threshold_edges():
    case = Case("threshold_edges", 1010, """
A narrowband interferer on subcarrier 40 of every antenna, over noise of 7 RMS,
so that the lag powers of a root lie within 2% of their mean and the noise
threshold at K = 16 falls among them. The interferer's level on the first
antenna of each lane puts the lane's energy E less than 8 above a step of T in
two lanes and at most 8 below one in the other two, so that a loss of 8 in E
lowers T in the first and a gain of 8 raises it in the others. Five occasions
alternate carriers and occasion buffer copies, each a repetition of its own.
The lanes swap roles after the first two, and the fifth keeps the roles of the
fourth, so that every copy is also filled right after the other copy held
energies in the same roles. An energy bit whose write enable is inverted keeps
the value of the other copy's last sum, and bits 3 to 19 of an energy this
close to a step are all ones below it and all zeros above it, so such a bit
moves E across its step. THRESHOLD is 0 and ZONE_WIDTH 2, and a step of any
lane's threshold changes at least eight reported peaks through the weight.
""")
    case.sustained = True
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(2, 1, 16, 2, root_u=[25, 113] + [1] * 6)
    case.setup[1] = CarrierSetup(2, 1, 16, 2, root_u=[7, 88] + [1] * 6)
    for index in range(5):
        carrier = index % 2
        rising = [(lane + min(index, 3) // 2) % 2 == 1 for lane in range(datapath.LANES)]
        samples = threshold_edge(case.rng, case.setup[carrier], rising, 13500, 40, 7)
        case.plans.append(OccasionPlan(carrier, 0, index // 2, 7, samples=samples))
    return case


def full_scale():
    case = Case("full_scale", 1011, """
Every sample at full scale, +32767 or -32768 in each of I and Q. Carrier 0 (two
roots, two occasions, K = 255) first takes a preamble of root 25 at lag 77 on
every antenna, each sample the square's corner nearest to it, so that the lag
power peaks near 2^27 and the lane energy and the threshold reach their top
bits. Its second occasion holds corners at random. Carrier 1 then takes one
occasion of -32768 in every sample. THRESHOLD is 0 and ZONE_WIDTH 2.
""")
    case.pick_threshold = False
    case.setup[0] = CarrierSetup(2, 2, 255, 2, root_u=[25, 26] + [1] * 6)
    case.setup[1] = CarrierSetup(1, 1, 16, 2, root_u=[100] * 8)

    k = np.arange(SUBCARRIERS)
    preamble = preamble_spectrum(25, 0) * np.exp(-2j * np.pi * k * 77 / LAGS)
    turns = np.exp(0.5j * np.pi * case.rng.integers(0, 4, datapath.ANTENNAS))
    scattered = case.rng.normal(size=(datapath.ANTENNAS, SUBCARRIERS)) \
        + 1j * case.rng.normal(size=(datapath.ANTENNAS, SUBCARRIERS))
    lowest = np.full((datapath.ANTENNAS, SUBCARRIERS), -FULL_SCALE - 1, dtype=np.int64)
    case.plans = [
        OccasionPlan(0, 0, 0, 0, samples=corners(np.outer(turns, preamble))),
        OccasionPlan(0, 1, 0, 0, samples=corners(scattered)),
        OccasionPlan(1, 0, 0, 0, samples=(lowest, lowest.copy())),
    ]
    return case


CASES = [workload, one_root, zero_delay, strong_weak, from_idle, lengths, overwrite, backpressure, repetition_ends,
         short_ends, release_edge, double_close, reject_meets_root, threshold_edges, full_scale]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases from the reference model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    for make in CASES:
        if arguments.only and make.__name__ not in arguments.only:
            continue
        case = make()
        _, accepts, reports = case.build(arguments.out)
        print(f"{case.name}: {len(case.plans)} occasions, {len(reports)} report beats, "
              f"last report at {reports[-1][0] if reports else '-'}")


if __name__ == "__main__":
    sys.exit(main())
