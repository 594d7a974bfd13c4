"""Model self-checks"""

import sys

import numpy as np

from model import ribs_model as rm

PERIOD = 16384


def check_half_band(impulse=32):
    # Floor of -0.5 must give -1, and 9.5 must give 9
    x = np.zeros(16, dtype=np.int64)
    x[1] = impulse
    response = list(rm.half_band(x)[:5])
    return response == [-1, 9, 9, -1, 0]


def check_full_scale(rail=-2048):
    """R4: the rails give plus or minus 127, and a full-scale sum stays within 130,048."""
    settled = rm.ingest(np.full(64, rail), np.full(64, rail))[0][8:]
    level = int(settled[0])
    if not np.all(settled == level) or abs(level) != 127:
        return False
    samples = np.full(rm.window_length(64), level)
    chips = np.full(rm.CHIPS, -1 if level < 0 else 1)
    sum_i, sum_q = rm.correlate(samples, samples, chips, chips, 64)
    return int(sum_i.max()) == 130048 and int(sum_q.max()) == 0 and 130048 < 1 << 17


def path_magnitudes(sidelobe=0):
    """R5: a path at offset 100.3, magnitudes in units of 1/10000 of the peak."""
    magnitudes = np.zeros(256, dtype=np.int64)
    magnitudes[98:102] = [450, 770, 9000, 5500]
    magnitudes[50] = sidelobe
    return magnitudes


def position(magnitudes, threshold):
    tau = rm.first_path(magnitudes, threshold)
    if tau is None:
        return None
    fraction = rm.interpolate(magnitudes[tau - 1], magnitudes[tau], magnitudes[tau + 1])
    return None if fraction is None else 64 * tau + fraction


def check_threshold_crossing(sidelobe=0):
    """R5: thresholds of 0.06 and 0.5 of the peak give one position, 100.20 samples."""
    magnitudes = path_magnitudes(sidelobe)
    low = position(magnitudes, 600)
    high = position(magnitudes, 5000)
    return low == high == 64 * 100 + 13


def check_first_maximum(threshold=500):
    """S2: magnitudes 100, 900, 250, 300, 200 with threshold 500 give the 900."""
    magnitudes = np.zeros(256, dtype=np.int64)
    magnitudes[10:15] = [100, 900, 250, 300, 200]
    return rm.first_path(magnitudes, threshold) == 11


def check_window_edges(peak=255):
    # A path on offset 0 or 4N - 1 has no neighbour and is not found
    rising = np.zeros(256, dtype=np.int64)
    rising[:peak + 1] = np.arange(peak + 1)
    falling = np.arange(256, dtype=np.int64)[::-1].copy()
    return rm.first_path(rising, 10) is None and rm.first_path(falling, 10) is None


def check_interpolation_range(right=900):
    # A right neighbour equal to the centre gives the largest fraction
    return rm.interpolate(100, 900, right) == 32 and rm.interpolate(900, 900, 100) == -32 \
        and rm.interpolate(500, 500, 500) is None


def check_missed_symbols(last=5 * PERIOD):
    """S4: entries at 0, P, 2P and 5P give a drift of 0, also across the 32-bit wrap."""
    for base in (0, (1 << 32) - PERIOD):
        entries = [(base + offset) & rm.MASK32 for offset in (0, PERIOD, 2 * PERIOD, last)]
        if rm.drift_fit(entries, PERIOD) != 0:
            return False
    return True


def check_drift_rounding(residual=-1):
    # Residuals 0, 0, 0, -1 give a slope of -0.3 and -76.8, truncated to -76
    entries = [0, PERIOD, 2 * PERIOD, 3 * PERIOD + residual]
    return rm.drift_fit(entries, PERIOD) == -76


def check_drift_saturation(residual=(1 << 29) - 1):
    period = 1 << 30
    entries = [0, period, 2 * period + residual]
    return rm.drift_fit(entries, period) == (1 << 31) - 1 and rm.drift_fit([0, 0, 0], period) is None


def check_lanes(skew=0):
    """Lane k of pass p holds offset pN + N-1-k, computed here from the sum's definition."""
    rng = np.random.default_rng(1)
    samples_i = rng.integers(-127, 128, rm.window_length(64))
    samples_q = rng.integers(-127, 128, rm.window_length(64))
    chip_i = rng.choice([-1, 1], rm.CHIPS)
    chip_q = rng.choice([-1, 1], rm.CHIPS)
    unpacked = rm.replica_chips(rm.replica_words(chip_i, chip_q))
    if not (np.array_equal(unpacked[0], chip_i) and np.array_equal(unpacked[1], chip_q)):
        return False
    lane_i, lane_q = rm.lane_sums(*rm.correlate(samples_i, samples_q, chip_i, chip_q, 64), 64)
    for p, k in ((0, 0), (1, 17), (3, 63)):
        start = p * 64 + 63 - k + skew
        x = samples_i[start:][:rm.CHIPS] + 1j * samples_q[start:][:rm.CHIPS]
        total = np.sum(x * (chip_i - 1j * chip_q))
        if (lane_i[p, k], lane_q[p, k]) != (total.real, total.imag):
            return False
    return True


def check_selection(hyst=2):
    """Hysteresis, holdover and the fit on a short sequence of rounds."""
    sources = [rm.Source(enable=s < 15, stratum=5, period=PERIOD) for s in range(rm.SOURCES)]
    sources[3].stratum = 2
    sources[7].stratum = 1
    sources[15].stratum = 0
    log = rm.Log()
    selection = rm.Selection(hyst=hyst, min_count=4)

    def play(present, ts):
        found = [s in present for s in range(rm.SOURCES)]
        arrivals = [(ts * (PERIOD + 3) + 64 * s) & rm.MASK32 if found[s] else None for s in range(rm.SOURCES)]
        for s in range(rm.SOURCES):
            if found[s]:
                log.write(s, arrivals[s])
        selection.end_round(sources, found, arrivals, log)
        return selection.selected, selection.holdover

    # Source 3 needs two rounds; the disabled source 15 never counts
    steps = [({3, 15}, None, True), ({3, 15}, 3, False), ({3, 7}, 3, False), ({3}, 3, False),
             ({3, 7}, 3, False), ({3}, 3, False), ({3}, 3, False), (set(), 3, False), (set(), None, True)]
    for ts, (present, selected, holdover) in enumerate(steps):
        if play(present, ts) != (selected, holdover):
            return False

    # Entries of source 3 are P + 3 apart, which gives a drift of 3 x 256
    return selection.drift == 768 and selection.steer == 768


CHECKS = [check_half_band, check_full_scale, check_threshold_crossing, check_first_maximum,
          check_window_edges, check_interpolation_range, check_missed_symbols, check_drift_rounding,
          check_drift_saturation, check_lanes, check_selection]


def main():
    failed = 0
    for check in CHECKS:
        result = check()
        print(f"{'PASS' if result else 'FAIL'} {check.__name__}")
        failed += not result
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} self-checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
