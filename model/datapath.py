import numpy as np

SUBCARRIERS = 139
LAGS = 256
ANTENNAS = 16
LANES = 4
ANTENNAS_PER_LANE = ANTENNAS // LANES
STAGES = 8

ACCUMULATOR_MAX = 2**32 - 1
WEIGHT_MAX = 2**24 - 1

ZC_COS = np.round(32767 * np.cos(2 * np.pi * np.arange(SUBCARRIERS) / SUBCARRIERS)).astype(np.int64)
ZC_SIN = np.round(32767 * np.sin(2 * np.pi * np.arange(SUBCARRIERS) / SUBCARRIERS)).astype(np.int64)
TW_COS = np.round(32767 * np.cos(2 * np.pi * np.arange(LAGS // 2) / LAGS)).astype(np.int64)
TW_SIN = np.round(32767 * np.sin(2 * np.pi * np.arange(LAGS // 2) / LAGS)).astype(np.int64)

BIT_REVERSE = np.array([int(f"{i:08b}"[::-1], 2) for i in range(LAGS)])


def check_range(name, values, bits, signed):
    values = np.asarray(values)
    if signed:
        low, high = -(2 ** (bits - 1)), 2 ** (bits - 1) - 1
    else:
        low, high = 0, 2**bits - 1
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{name} leaves its {bits}-bit range")


def effective_root(u):
    return u if 1 <= u <= 138 else 1


def zc_sequence(u, shift=0):
    n = np.arange(SUBCARRIERS)
    sequence = np.exp(-1j * np.pi * u * n * (n + 1) / SUBCARRIERS)
    return np.roll(sequence, -shift)


# phase index of every subcarrier, read back from a DFT of the time sequence
_phase_cache = {}


def reference_phase(u):
    u = effective_root(u)
    if u not in _phase_cache:
        spectrum = np.fft.fft(zc_sequence(u))
        ratio = spectrum / spectrum[0]
        steps = np.angle(ratio) * SUBCARRIERS / (2 * np.pi)
        phase = np.round(steps).astype(np.int64) % SUBCARRIERS
        error = np.abs(steps - np.round(steps)).max()
        if error > 1e-6 or np.abs(np.abs(ratio) - 1).max() > 1e-9:
            raise ValueError(f"root {u}: spectrum is not a pure phase on the 139-point grid")
        _phase_cache[u] = phase
    return _phase_cache[u]


def reference(u):
    phase = reference_phase(u)
    return ZC_COS[phase], ZC_SIN[phase]


def conj_mult(x_i, x_q, c, s):
    z_i = (x_i * c + x_q * s + 2**14) >> 15
    z_q = (x_q * c - x_i * s + 2**14) >> 15
    check_range("product", z_i, 18, True)
    check_range("product", z_q, 18, True)
    return z_i, z_q


def idft256(z_i, z_q):
    """Fixed-point inverse DFT over the last axis, one SDF stage at a time."""
    shape = z_i.shape[:-1]
    data_i = z_i[..., BIT_REVERSE].astype(np.int64)
    data_q = z_q[..., BIT_REVERSE].astype(np.int64)

    for stage in range(STAGES):
        span = 2**stage
        blocks = LAGS // (2 * span)
        data_i = data_i.reshape(shape + (blocks, 2, span))
        data_q = data_q.reshape(shape + (blocks, 2, span))
        first_i, first_q = data_i[..., 0, :], data_q[..., 0, :]
        second_i, second_q = data_i[..., 1, :], data_q[..., 1, :]

        if stage == 0:
            t_i, t_q = second_i, second_q
        elif stage == 1:
            # j = 1 is a rotation by +j, exact
            t_i = np.stack([second_i[..., 0], -second_q[..., 1]], axis=-1)
            t_q = np.stack([second_q[..., 0], second_i[..., 1]], axis=-1)
        else:
            index = np.arange(span) * 128 // span
            cos, sin = TW_COS[index], TW_SIN[index]
            t_i = (second_i * cos - second_q * sin + 2**14) >> 15
            t_q = (second_i * sin + second_q * cos + 2**14) >> 15
            check_range(f"stage {stage} rotation", t_i, 18 + stage, True)
            check_range(f"stage {stage} rotation", t_q, 18 + stage, True)

        data_i = np.stack([first_i + t_i, first_i - t_i], axis=-2).reshape(shape + (LAGS,))
        data_q = np.stack([first_q + t_q, first_q - t_q], axis=-2).reshape(shape + (LAGS,))
        check_range(f"stage {stage} output", data_i, 19 + stage, True)
        check_range(f"stage {stage} output", data_q, 19 + stage, True)

    return data_i, data_q


def antenna_power(y_i, y_q):
    power = (y_i * y_i + y_q * y_q) >> 20
    check_range("antenna power", power, 32, False)
    return power


def unpack_beats(words):
    """512-bit beats to I and Q arrays of shape (antennas, subcarriers)."""
    count = len(words)
    x_i = np.zeros((ANTENNAS, count), dtype=np.int64)
    x_q = np.zeros((ANTENNAS, count), dtype=np.int64)
    for k, word in enumerate(words):
        for a in range(ANTENNAS):
            sample = (word >> (32 * a)) & 0xFFFFFFFF
            i_part, q_part = sample & 0xFFFF, sample >> 16
            x_i[a, k] = i_part - 0x10000 if i_part & 0x8000 else i_part
            x_q[a, k] = q_part - 0x10000 if q_part & 0x8000 else q_part
    return x_i, x_q


def pack_beats(x_i, x_q):
    words = []
    for k in range(x_i.shape[1]):
        word = 0
        for a in range(ANTENNAS):
            sample = (int(x_q[a, k]) & 0xFFFF) << 16 | (int(x_i[a, k]) & 0xFFFF)
            word |= sample << (32 * a)
        words.append(word)
    return words


class Occasion:
    """One taken occasion as the lanes hold it, with its lane energies."""

    def __init__(self, x_i, x_q, k_factor):
        check_range("input", x_i, 16, True)
        check_range("input", x_q, 16, True)
        self.x_i = x_i
        self.x_q = x_q
        energy = (x_i * x_i + x_q * x_q).reshape(LANES, ANTENNAS_PER_LANE, SUBCARRIERS).sum(axis=(1, 2))
        check_range("lane energy", energy, 41, False)
        self.energy = energy
        self.threshold = (k_factor * energy) >> 24
        check_range("noise threshold", self.threshold, 25, False)

    def lane_profiles(self, u, threshold=None):
        """Lag power P per lane, with each lane's noise sum and count."""
        c, s = reference(u)
        z_i, z_q = conj_mult(self.x_i, self.x_q, c, s)
        pad = ((0, 0), (0, LAGS - SUBCARRIERS))
        y_i, y_q = idft256(np.pad(z_i, pad), np.pad(z_q, pad))
        check_range("engine output", y_i, 26, True)
        check_range("engine output", y_q, 26, True)
        profile = antenna_power(y_i, y_q).reshape(LANES, ANTENNAS_PER_LANE, LAGS).sum(axis=1)
        check_range("lag power", profile, 32, False)

        if threshold is None:
            threshold = self.threshold
        quiet = profile <= np.asarray(threshold).reshape(LANES, 1)
        noise_sum = np.where(quiet, profile, 0).sum(axis=1)
        noise_count = quiet.sum(axis=1)
        check_range("lane noise sum", noise_sum, 40, False)
        check_range("lane noise count", noise_count, 9, False)
        return profile, noise_sum, noise_count


def weight(noise_sum, noise_count):
    if noise_sum == 0:
        return WEIGHT_MAX
    return min(WEIGHT_MAX, (int(noise_count) << 32) // int(noise_sum))


def weighted_root(occasion, u, threshold=None):
    """Combined lag power, weight and weighted value v of one root."""
    profile, lane_sums, lane_counts = occasion.lane_profiles(u, threshold)
    combined = profile.sum(axis=0)
    total_sum = int(lane_sums.sum())
    total_count = int(lane_counts.sum())
    check_range("combined lag power", combined, 34, False)
    check_range("noise sum", total_sum, 42, False)
    check_range("noise count", total_count, 11, False)
    w = weight(total_sum, total_count)
    value = (combined * w) >> 24
    check_range("weighted value", value, 32, False)
    return value, w, total_sum, total_count


def accumulate(stored, value, offset, overwrite):
    aligned = np.roll(value, offset % LAGS)
    if overwrite:
        return aligned.copy()
    return np.minimum(stored + aligned, ACCUMULATOR_MAX)


def zone_width(setting):
    return setting if 2 <= setting <= 255 else LAGS


def zones(setting):
    width = zone_width(setting)
    return [(start, min(LAGS - 1, start + width - 1)) for start in range(0, LAGS, width)]


def detection_beat(carrier, root_index, zone, lag, taken, value):
    return (1 << 62) | carrier << 61 | root_index << 58 | zone << 50 | lag << 42 | taken << 38 | value


def occasions_counted(taken):
    return min(taken, 15)


def final_beat(carrier, detections, taken, repetition):
    n = occasions_counted(taken)
    return (2 << 62) | carrier << 61 | (detections & 0xFFF) << 49 | n << 45 | (repetition & 0xFF) << 37


def search(carrier, accumulators, roots, zone_setting, threshold, taken):
    """Detections of one carrier as (root index, zone, last lag of the zone, beat)."""
    found = []
    if taken == 0:
        return found
    n = occasions_counted(taken)
    limit = threshold * n
    for root_index in range(roots):
        row = accumulators[root_index]
        for zone, (low, high) in enumerate(zones(zone_setting)):
            lag = low + int(np.argmax(row[low:high + 1]))
            peak = int(row[lag])
            if peak > limit:
                beat = detection_beat(carrier, root_index, zone, lag, n, peak)
                found.append((root_index, zone, high, beat))
    return found
