"""Iasi-RIBS reference model"""

import numpy as np

SOURCES = 16
LOG_DEPTH = 64
CHIPS = 512
MASK32 = 0xFFFFFFFF


def window_length(lanes):
    return CHIPS + 4 * lanes


# Ingest

def half_band(x):
    """One decimating stage: keeps the output whose newest input is x[2m+1]."""
    x = np.asarray(x, dtype=np.int64)
    padded = np.concatenate([np.zeros(5, dtype=np.int64), x])

    # Take x[2m+1 - j] for tap j
    def tap(j):
        return padded[5 + 1 - j::2][: len(x) // 2]

    total = -tap(0) + 9 * tap(2) + 16 * tap(3) + 9 * tap(4) - tap(6) + 16
    return np.clip(total >> 5, -2048, 2047)


def scale8(y):
    return np.clip((np.asarray(y, dtype=np.int64) + 8) >> 4, -127, 127)


def ingest(rx_i, rx_q):
    """Input samples from reset to 8-bit decimated samples; sample m has timestamp m."""
    out_i = scale8(half_band(half_band(rx_i)))
    out_q = scale8(half_band(half_band(rx_q)))
    return out_i, out_q


def window_words(samples_i, samples_q):
    """Pack a window two samples a word, {I, Q} bytes, sample 2w in bits 15:0."""
    half = ((samples_i.astype(np.int64) & 0xFF) << 8) | (samples_q.astype(np.int64) & 0xFF)
    return [int(half[2 * w]) | (int(half[2 * w + 1]) << 16) for w in range(len(half) // 2)]


# Replica

def replica_words(chip_i, chip_q):
    """Pack 512 chips of +1/-1 into 32 words, bit 1 for -1."""
    words = []
    for j in range(CHIPS // 16):
        word = 0
        for i in range(16):
            word |= int(chip_i[16 * j + i] < 0) << (2 * i + 1)
            word |= int(chip_q[16 * j + i] < 0) << (2 * i)
        words.append(word)
    return words


def replica_chips(words):
    chip_i = np.empty(CHIPS, dtype=np.int64)
    chip_q = np.empty(CHIPS, dtype=np.int64)
    for j, word in enumerate(words):
        for i in range(16):
            chip_i[16 * j + i] = -1 if (word >> (2 * i + 1)) & 1 else 1
            chip_q[16 * j + i] = -1 if (word >> (2 * i)) & 1 else 1
    return chip_i, chip_q


# Correlation

def correlate(samples_i, samples_q, chip_i, chip_q, lanes):
    """Sums for offsets 0 to 4N-1, in the order the peak unit receives them."""
    offsets = 4 * lanes
    view_i = np.lib.stride_tricks.sliding_window_view(samples_i.astype(np.int64), CHIPS)[:offsets]
    view_q = np.lib.stride_tricks.sliding_window_view(samples_q.astype(np.int64), CHIPS)[:offsets]
    sum_i = view_i @ chip_i + view_q @ chip_q
    sum_q = view_q @ chip_i - view_i @ chip_q
    return sum_i, sum_q


def lane_sums(sum_i, sum_q, lanes):
    """Rearrange offset sums into [pass][lane]; lane k of pass p holds offset pN + N-1-k."""
    lane_i = np.empty((4, lanes), dtype=np.int64)
    lane_q = np.empty((4, lanes), dtype=np.int64)
    for p in range(4):
        for k in range(lanes):
            lane_i[p, k] = sum_i[p * lanes + lanes - 1 - k]
            lane_q[p, k] = sum_q[p * lanes + lanes - 1 - k]
    return lane_i, lane_q


# First path

def magnitude(sum_i, sum_q):
    a = np.abs(sum_i)
    b = np.abs(sum_q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def first_path(mag, threshold):
    """Offset of the first local maximum at or after the first crossing, or None."""
    above = np.nonzero(mag > threshold)[0]
    if len(above) == 0:
        return None
    last = len(mag) - 1
    tau = int(above[0])
    while tau < last and mag[tau + 1] > mag[tau]:
        tau += 1
    if tau == 0 or tau == last:
        return None
    return tau


def interpolate(left, centre, right):
    """Fraction in 1/64 sample from the parabola through three magnitudes, or None."""
    num = int(right) - int(left)
    den = 2 * (2 * int(centre) - int(left) - int(right))
    if den <= 0:
        return None
    fraction = (64 * abs(num) + den // 2) // den
    return fraction if num >= 0 else -fraction


def search(samples_i, samples_q, chip_i, chip_q, threshold, lanes):
    """Search one source in one window; returns (found, pos) with pos = 64 tau + f."""
    sum_i, sum_q = correlate(samples_i, samples_q, chip_i, chip_q, lanes)
    mag = magnitude(sum_i, sum_q)
    tau = first_path(mag, threshold)
    if tau is None:
        return False, 0
    fraction = interpolate(mag[tau - 1], mag[tau], mag[tau + 1])
    if fraction is None:
        return False, 0
    return True, 64 * tau + fraction


# Timing and log

def arrival(window_ts, pos, prop_delay):
    return (64 * window_ts + pos - prop_delay) & MASK32


class Log:
    def __init__(self):
        self.entries = [[0] * LOG_DEPTH for _ in range(SOURCES)]
        self.pointer = [0] * SOURCES
        self.count = [0] * SOURCES

    def write(self, source, value):
        self.entries[source][self.pointer[source]] = value & MASK32
        self.pointer[source] = (self.pointer[source] + 1) % LOG_DEPTH
        self.count[source] = min(self.count[source] + 1, LOG_DEPTH)

    def newest(self, source, length):
        """The last `length` entries of a source, oldest first."""
        start = self.pointer[source] - length
        return [self.entries[source][(start + i) % LOG_DEPTH] for i in range(length)]


# Drift fit

def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def drift_fit(entries, period):
    """Drift in 1/16384 sample per period from entries oldest first, or None if no fit."""
    count = len(entries)
    if period == 0:
        return None

    # Split each difference from the oldest into periods and residual
    periods = []
    residuals = []
    for entry in entries:
        difference = (entry - entries[0]) & MASK32
        n = (difference + period // 2) // period
        periods.append(n)
        residuals.append(difference - n * period)

    sum_n = sum(periods)
    sum_r = sum(residuals)
    sum_nn = sum(n * n for n in periods)
    sum_nr = sum(n * r for n, r in zip(periods, residuals))
    den = count * sum_nn - sum_n * sum_n
    if den <= 0:
        return None
    num = 256 * (count * sum_nr - sum_n * sum_r)

    # Truncate toward zero, then saturate
    drift = abs(num) // den
    if num < 0:
        drift = -drift
    return max(-(1 << 31), min((1 << 31) - 1, drift))


# Selection and holdover

class Source:
    def __init__(self, enable=True, stratum=0, replica=0, threshold=0, prop_delay=0, period=0, spare=None):
        self.enable = enable
        self.stratum = stratum
        self.replica = replica
        self.threshold = threshold
        self.prop_delay = prop_delay
        self.period = period
        self.spare = spare if spare is not None else [0] * 12

    def table_words(self):
        control = int(self.enable) | (self.stratum << 4) | (self.replica << 8)
        return [control, self.threshold, self.prop_delay & MASK32, self.period & MASK32] + list(self.spare)


class Selection:
    """Round-end selection with hysteresis, holdover and the drift fit."""

    def __init__(self, hyst=2, min_count=4):
        self.hyst = max(hyst, 1)
        self.min_count = min_count
        self.selected = None
        self.holdover = True
        self.candidate = None
        self.candidate_rounds = 0
        self.empty_rounds = 0
        self.steer = 0
        self.stratum = 0
        self.drift = 0

    def end_round(self, sources, found, arrivals, log):
        """found[s] and arrivals[s] are this round's results; the log already holds them."""
        qualified = [s for s in range(SOURCES) if sources[s].enable and found[s]]
        best = min(qualified, key=lambda s: (sources[s].stratum, s)) if qualified else None

        # Count rounds without a qualified source
        if best is None:
            self.empty_rounds += 1
        else:
            self.empty_rounds = 0

        # Count rounds with the same new candidate
        if best is None or best == self.selected:
            self.candidate = None
            self.candidate_rounds = 0
        elif best == self.candidate:
            self.candidate_rounds += 1
        else:
            self.candidate = best
            self.candidate_rounds = 1

        # Switch, or enter holdover
        if self.candidate is not None and self.candidate_rounds >= self.hyst:
            self.selected = self.candidate
            self.holdover = False
            self.candidate = None
            self.candidate_rounds = 0
        if self.empty_rounds >= self.hyst:
            self.selected = None
            self.holdover = True

        # Track the selected source and refit its drift
        if self.selected is not None and self.selected in qualified:
            source = sources[self.selected]
            self.steer = arrivals[self.selected]
            self.stratum = source.stratum
            length = min(log.count[self.selected], LOG_DEPTH)
            if length >= self.min_count:
                drift = drift_fit(log.newest(self.selected, length), source.period)
                if drift is not None:
                    self.drift = drift
        elif self.holdover:
            self.steer = self.drift & MASK32


def run_round(window_i, window_q, window_ts, sources, replicas, lanes, log, selection):
    """Search every source in one window, log and select; returns (found, pos, arrivals)."""
    found = []
    positions = []
    arrivals = []
    for s, source in enumerate(sources):
        chip_i, chip_q = replicas[source.replica]
        hit, pos = search(window_i, window_q, chip_i, chip_q, source.threshold, lanes)
        found.append(hit)
        positions.append(pos)
        arrivals.append(arrival(window_ts, pos, source.prop_delay) if hit else None)
        if hit:
            log.write(s, arrivals[-1])
    selection.end_round(sources, found, arrivals, log)
    return found, positions, arrivals
