"""Model self-checks"""

import argparse
import math
import random
import sys
from fractions import Fraction

import numpy as np

from model import ribs_model as rm
from model import selection_trace as st

PERIOD = 1 << 16
CORE_PS = 12_500
NOMINAL_RX_PS = Fraction(10 ** 12, 30_720_000)
LANES = 80


def report(text):
    print(f"  {text}", flush=True)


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
        drift = rm.drift_fit(entries, PERIOD)
        report(f"base {base:#010x}: drift {drift}")
        if drift != 0:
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


def check_short_period(period=rm.MIN_PERIOD - 1):
    # A period below 65,536 units is never fitted, and 65,536 is
    entries = [0, 1 << 16, 2 << 16, (3 << 16) + 1]
    return rm.drift_fit(entries, period) is None and rm.drift_fit(entries, rm.MIN_PERIOD) == 76


def raw_mean_time(stamps):
    """The window's time from the mean of the raw stamps, which a wrap breaks."""
    return (16 * sum(stamps[:rm.AVERAGED]) // rm.AVERAGED - 16 * rm.NOMINAL_SUM // rm.AVERAGED) & rm.MASK32


def check_window_wrap(window=rm.window_time, trials=200):
    """T2: a wrap of core_time between samples 99 and 100, and random stamp(0)."""
    rng = random.Random(2)
    clocks = rm.Clocks(CORE_PS, NOMINAL_RX_PS, rx_edge=7 * CORE_PS)

    # Put the wrap between the stamps of samples 99 and 100
    wrap_at = clocks.capture(99) + 4 * clocks.rx_period
    clocks.core_edge = wrap_at - (Fraction(1 << 32) + Fraction(3, 2)) * clocks.core_period
    cases = [("wrap between 99 and 100", clocks)]
    for trial in range(trials):
        offset = rng.randrange(1 << 32) * clocks.core_period + Fraction(rng.randrange(12), 12) * clocks.core_period
        cases.append((f"random {trial}", rm.Clocks(CORE_PS, NOMINAL_RX_PS, core_edge=-offset, rx_edge=7 * CORE_PS)))

    for name, case in cases:
        exact = [math.floor(case.local_time(case.capture(i) + 4 * case.rx_period)) - 1 for i in range(rm.AVERAGED)]
        stamps = [stamp & rm.MASK32 for stamp in exact]
        expected = (16 * exact[0] + ((sum(exact) - rm.AVERAGED * exact[0] - rm.NOMINAL_SUM) >> 4)) & rm.MASK32
        result = window(stamps)
        if name.startswith("wrap"):
            report(f"{name}: stamps {stamps[99]:#010x} and {stamps[100]:#010x}, t_window {result:#010x}, "
                   f"unwrapped {expected:#010x}")
        if result != expected:
            report(f"{name}: t_window {result:#010x}, expected {expected:#010x}")
            return False
    report(f"{trials} windows from random stamp(0) agree with the unwrapped sum")
    return True


def check_window_phases(limit=Fraction(21, 16), steps=(7920, 8000, 8064, 8080)):
    """The window's time against the line through its stamps, over 768 phases of a cycle.

    Stamp i is stamp(0) + floor((i step + p) / 768), so the line is 16 (stamp(0) + p / 768 - 1/2) plus the
    cost of the nominal ratio, 2040 (step / 768 - R).
    """
    worst = {}
    for step in steps:
        for phase in range(768):
            stamps = [(i * step + phase) // 768 for i in range(rm.AVERAGED)]
            line = Fraction(phase, 48) - 8 + 2040 * (Fraction(step, 768) - rm.NOMINAL_RATIO)
            error = abs(rm.wrapped_difference(rm.window_time(stamps), 0) - line)
            worst[step] = max(worst.get(step, 0), error)
    report(", ".join(f"ratio {step}/768: {float(error):.4f} units" for step, error in worst.items()))
    return worst[8000] <= limit


def check_age_clear(step_bits=rm.AGE_STEP_BITS):
    """T1: 63 entries one period apart, then 4 s without a round; the age rule clears the count."""
    period = 1_280_000
    cycles = 20_000
    sources = [rm.Source(enable=s == 0, stratum=1, period=period) for s in range(rm.SOURCES)]
    log = rm.Log(step_bits)
    selection = rm.Selection(hyst=1, min_count=4)

    def play(value, time):
        found = [s == 0 for s in range(rm.SOURCES)]
        arrivals = [value & rm.MASK32 if s == 0 else None for s in range(rm.SOURCES)]
        log.advance(time)
        log.write(0, arrivals[0])
        selection.end_round(sources, found, arrivals, log)

    for i in range(63):
        play(i * period, i * cycles)
    if selection.drift != 0 or log.count[0] != 63:
        return False

    # Let 4 s pass (80,000,000 clk_div4 cycles), then log one more arrival
    pause = 4 * 16 * 80_000_000
    play(62 * period + pause, 62 * cycles + 80_000_000)
    entries = [i * period for i in range(63)] + [(62 * period + pause) & rm.MASK32]
    wrong = rm.drift_fit(entries, period)
    report(f"after the pause: count {log.count[0]}, age {log.age(0)}, drift {selection.drift}; "
           f"a fit over all 64 entries would give {wrong} ({wrong / (256 * period) * 1e6:.0f} ppm)")
    return log.count[0] == 1 and selection.drift == 0


def check_age_steps(step_bits=rm.AGE_STEP_BITS):
    """The count is cleared between 14 and 15 steps of 2^21 clk_div4 cycles after the last write."""
    step = 1 << 21
    for last in (0, 12_345, step - 1, step, 5 * step + 77):
        log = rm.Log(step_bits)
        log.advance(last)
        log.write(3, 42)
        time = last
        while log.count[3]:
            time += 1 << 10
            log.advance(time)
        cleared = time - last
        if not 14 * step < cleared <= 15 * step + (1 << 10):
            report(f"write at {last}: count cleared {cleared} cycles later")
            return False

    # A write in the cycle of a wrap sets the age to 0
    log = rm.Log(step_bits)
    log.advance(3 * step)
    log.write(3, 42)
    return log.age(3) == 0 and rm.log_age(3 * step, 4 * step - 1) == 0 and rm.log_age(3 * step, 4 * step) == 1


def fit_from_oldest(entries, period):
    """The fit on differences from the oldest entry, which a span above 2^32 breaks."""
    periods = []
    residuals = []
    for entry in entries:
        difference = (entry - entries[0]) & rm.MASK32
        whole = (difference + period // 2) // period
        periods.append(whole)
        residuals.append(difference - whole * period)
    count = len(entries)
    numerator = 256 * (count * sum(n * r for n, r in zip(periods, residuals)) - sum(periods) * sum(residuals))
    denominator = count * sum(n * n for n in periods) - sum(periods) ** 2
    drift = abs(numerator) // denominator
    return -drift if numerator < 0 else drift


def check_sparse_source(fit=rm.drift_fit):
    """T1: a source found once in twelve rounds, rounds 10 ms apart, so 64 entries span 7.56 s."""
    rng = random.Random(5)
    period = 1_280_000
    drift_ppm = 2
    true_drift = 256 * period * drift_ppm / 1e6
    log = rm.Log()
    start = rng.randrange(1 << 32)
    for k in range(64):
        symbols = 120 * k
        true = start + symbols * period * (1 + drift_ppm / 1e6)
        log.write(0, round(true) + rng.randint(-2, 2), time=k * 2_400_000)
    entries = log.newest(0, log.count[0])
    span = 63 * 120 * period
    drift = fit(entries, period)
    report(f"count {log.count[0]}, span {span} units ({span / (1 << 32):.2f} x 2^32), drift {drift}, "
           f"true {true_drift:.2f}")
    return log.count[0] == 64 and abs(drift - true_drift) <= 1


def check_accuracy(truth="simulated", phases=40, ratios=None, rate=0, applied=None):
    """T3: every offset 0 to 319 within 16 |tau - 127.5| R |eps| + 2 units of the true arrival.

    rate is the grade at which the clocks run, and applied the RATE with which the block forms the
    window time and the arrival (the grade's own unless given).
    """
    rng = random.Random(3)
    applied = rate if applied is None else applied
    core_ps = rm.GRADES[rate].core_period_ps
    nominal = rm.Clocks(core_ps, NOMINAL_RX_PS, rate=rate)
    runs = [(f"R_true {ratio}", core_ps, core_ps * ratio / 4) for ratio in ratios] if ratios else [
        ("nominal ratio", core_ps, NOMINAL_RX_PS),
        ("30.72 MHz at 1 ps", core_ps, 32_552),
        ("clk_core 300 ppm fast", core_ps * (1 - Fraction(3, 10_000)), NOMINAL_RX_PS),
        ("clk_core 300 ppm slow", core_ps * (1 + Fraction(3, 10_000)), NOMINAL_RX_PS),
        (f"clk_core {(core_ps - 4) / 1000:.3f} ns at 1 ps", core_ps - 4, 32_552),
        (f"clk_core {(core_ps + 4) / 1000:.3f} ns at 1 ps", core_ps + 4, 32_552),
    ]
    failed = False
    for name, core, rx in runs:
        worst = None
        for phase in range(phases):
            clocks = rm.Clocks(core, rx, core_edge=-rng.randrange(1 << 40), rx_edge=rng.randrange(1 << 20), rate=rate)
            reference = clocks if truth == "simulated" else rm.Clocks(
                nominal.core_period, nominal.rx_period, clocks.core_edge, clocks.rx_edge, rate=rate)

            # Start some windows about 10 ms after reset
            first = rng.randrange(80_000) if phase % 4 else 76_800 + rng.randrange(256)
            t_window = rm.window_time(clocks.stamps(first, rm.AVERAGED), applied)
            capture = reference.capture(first)
            for tau in range(4 * LANES):
                for fraction in (0, -32, 17, 32) if tau % 7 == 3 else (0,):
                    pos = 64 * tau + fraction
                    if pos <= 0:
                        continue
                    result = rm.arrival(t_window, pos, 0, applied)
                    error = abs(rm.wrapped_difference(result, reference.true_arrival(capture, Fraction(pos, 64))))
                    slack = reference.bound(Fraction(pos, 64)) - error
                    if worst is None or slack < worst[0]:
                        worst = (slack, error, tau, fraction, first)
        slack, error, tau, fraction, first = worst
        report(f"{name}: eps {float(clocks.epsilon()) * 1e6:+.2f} ppm, worst error {float(error):.3f} units "
               f"at tau {tau} f {fraction} (window at sample {first}), slack {float(slack):.3f}")
        failed |= slack < 0
    return not failed


def check_accuracy_100(applied=1):
    """T3 at the 100 MHz grade, with the window time and the arrival formed at RATE 1."""
    return check_accuracy(rate=1, applied=applied, phases=20)


def check_grade_constants(scale_100=Fraction(625, 192)):
    """C is 340,000 and 425,000, and every position converts as the timing unit rounds it."""
    sums = [int(rm.GRADES[rate].window_sum) for rate in (0, 1)]
    report(f"C {sums[0]} at RATE 0 and {sums[1]} at RATE 1, both below 2^20")
    if sums != [340_000, 425_000] or max(sums) >= 1 << rm.SUM_BITS:
        return False

    # Every 15-bit position, against the exact product rounded to nearest
    worst = 0
    for pos in range(1, 1 << 15):
        for rate, scale, formula in ((0, Fraction(125, 48), (125 * pos + 24) // 48),
                                     (1, scale_100, (625 * pos + 96) // 192)):
            exact = pos * scale
            converted = rm.GRADES[rate].position_delay(pos)
            worst = max(worst, abs(converted - exact))
            if converted != formula or abs(converted - exact) > Fraction(1, 2):
                report(f"RATE {rate}, pos {pos}: {converted}, formula {formula}, exact {float(exact):.3f}")
                return False
    report(f"positions 1 to 32,767 within {float(worst):.4f} units of the exact product at both rates")
    return True


def check_lowest_duty(pattern=(2, 3)):
    """G4: rx_valid high in two clk_rx cycles of three keeps S below 2^20 at both grades."""
    high, cycle = pattern
    valid_inputs = [cycle * (k // high) + k % high for k in range(4 * rm.AVERAGED)]
    for rate in (0, 1):
        clocks = rm.Clocks(rm.GRADES[rate].core_period_ps, NOMINAL_RX_PS, core_edge=-CORE_PS * 977, rate=rate)
        stamps = clocks.stamps(0, rm.AVERAGED, valid_inputs)
        spread = sum((stamp - stamps[0]) & rm.MASK32 for stamp in stamps)
        span = (stamps[-1] - stamps[0]) & rm.MASK32
        try:
            rm.window_time(stamps, rate)
        except rm.WidthError as error:
            report(f"RATE {rate}: {error}")
            return False
        report(f"RATE {rate}: samples 0 to 255 span {span} cycles, S = {spread}")
    return True


def check_fit_widths(period=rm.MIN_PERIOD, trials=300):
    """The fit's terms stay within the widths of the specification's table in its worst cases."""
    top = (1 << 32) - 1
    third = 2_863_311_530
    cases = [
        ("largest m, n and sums of n", period, [top] * 63),
        ("largest numerator", period, [(1 << 32) - period // 2] * 63),
        ("largest positive r", top, [(1 << 31) - 1] * 63),
        ("largest negative r", top, [1 << 31] * 63),
        ("largest n r", third, [(3 * third + 1) // 2] * 63),
    ]
    rng = random.Random(7)
    for trial in range(trials):
        length = rng.randrange(2, 64)
        trial_period = rng.choice([period, rng.randrange(period, 1 << 20), rng.randrange(period, 1 << 32)])
        cases.append((f"random {trial}", trial_period, [rng.randrange(1 << 32) for _ in range(length)]))

    largest = {name: 0 for name in rm.FIT_WIDTHS}
    for name, case_period, gaps in cases:
        entries = [0]
        for gap in gaps:
            entries.append((entries[-1] + gap) & rm.MASK32)
        try:
            terms = rm.fit_terms(entries, case_period)
            rm.drift_fit(entries, case_period)
        except rm.WidthError as error:
            report(f"{name} (P {case_period}): {error}")
            return False
        for term in largest:
            largest[term] = max(largest[term], abs(terms[term]))

    for term, (bits, signed) in rm.FIT_WIDTHS.items():
        needed = largest[term].bit_length() + signed
        report(f"{term}: largest {largest[term]}, needs {needed} bits{' signed' if signed else ''}, table {bits}")
    return True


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


# Selection rules of release 2.1

SELECTED, CHALLENGER, SECOND = 0, 1, 2
TRACE_ROUNDS = 40
CHALLENGES = {"every other round": lambda r: r % 2 == 1, "every third round": lambda r: r % 3 == 0,
              "two rounds of three": lambda r: r % 3 != 0}


def plan_rounds(found, strata, count=TRACE_ROUNDS):
    """Scenario rounds with every source enabled: found(r) is the set found in round r, strata(r) the strata
    that differ from 8."""
    rounds = []
    for r in range(count):
        stratum = [8] * rm.SOURCES
        for source, value in strata(r).items():
            stratum[source] = value
        rounds.append((set(found(r)), set(range(rm.SOURCES)), stratum))
    return rounds


def fields(hyst, rounds, rules):
    return [st.unpack(word) for word in st.trace(hyst, rounds, rules)]


def first_left(trace, start, source=SELECTED):
    """First round from `start` on in which `source` is not selected, or None."""
    for r in range(start, len(trace)):
        if not trace[r]["valid"] or trace[r]["selected"] != source:
            return r
    return None


def losing(turned, lost=False, challenge=None, second=None):
    """Source 0 found at stratum 3, turned to 15 (or lost) from round `turned`, with challengers from then on."""
    def found(r):
        present = set() if lost and r >= turned else {SELECTED}
        if r >= turned and challenge is not None and challenge(r):
            present.add(CHALLENGER)
        if r >= turned and second is not None and second(r):
            present.add(SECOND)
        return present

    def strata(r):
        return {SELECTED: 15 if r >= turned and not lost else 3, CHALLENGER: 5, SECOND: 6}
    return plan_rounds(found, strata)


def ends_within(rules, lost=False, second=False, hysts=range(1, 7)):
    """Source 0 is left within HYST rounds over HYST, challenger patterns and the round of the change."""
    for hyst in hysts:
        for name, challenge in CHALLENGES.items():
            for turned in (hyst, hyst + 1, hyst + 4):
                other = (lambda r, c=challenge: not c(r)) if second else None
                trace = fields(hyst, losing(turned, lost, challenge, other), rules)
                held = first_left(trace, hyst - 1)
                left = first_left(trace, turned)
                if held is not None and held < turned or left is None or left - turned + 1 > hyst:
                    report(f"HYST {hyst}, challenger {name}, from round {turned}: selected until round {held}, "
                           f"{'never left' if left is None else f'left at round {left}'}")
                    return False
    return True


def check_do_not_use(rules="2.1"):
    """A source of stratum 15 is searched, timed and logged, counts in FOUND[15:0] and is never qualified."""
    rng = np.random.default_rng(4)
    lanes = 48
    samples_i = rng.choice([-100, 100], rm.window_length(lanes))
    samples_q = rng.choice([-100, 100], rm.window_length(lanes))
    chips = (np.sign(samples_i[100:][:rm.CHIPS]), np.sign(samples_q[100:][:rm.CHIPS]))
    never = (1 << 18) - 1
    log = rm.Log()
    selection = rm.Selection(hyst=2, rules=rules)
    sources = [rm.Source(enable=s < 2, stratum=15 if s == 0 else 7, threshold=never) for s in range(rm.SOURCES)]
    sources[0].threshold = 100 * rm.CHIPS

    # Source 1 is found from round 3, and the host turns it to 15 for round 5 alone
    for r in range(8):
        sources[1].threshold = 100 * rm.CHIPS if r >= 3 else never
        sources[1].stratum = 15 if r == 5 else 7
        count = log.count[0]
        status = selection.status()
        found, _, arrivals = rm.run_round(samples_i, samples_q, 16_000 * r, sources, [chips], lanes, log, selection)
        change = rm.is_change(status, selection.status())
        report(f"round {r}: FOUND {selection.qualified_mask:04x}_{selection.found_mask:04x}, "
               f"source 0 arrival {arrivals[0]} and log count {log.count[0]}, SELECTED_VALID and SELECTED "
               f"{selection.status()}, steered {int(selection.steered)}, dpll_stratum {selection.stratum}")
        if not found[0] or arrivals[0] is None or log.count[0] != count + 1 or not selection.found_mask & 1:
            return False
        if selection.qualified_mask & 1 or selection.selected == 0 or selection.candidate == 0:
            return False
        if selection.status() != ((True, 1) if r >= 4 else (False, 0)) or change != (r == 4):
            return False
        if r >= 4 and (selection.steered != (r != 5) or selection.stratum != 7):
            return False
    return True


def check_y1(rules="2.1"):
    """Y1: HYST 2, source 0 selected at stratum 3 and turned to 15, source 1 at stratum 5 found every other round."""
    turned = 3
    rounds = losing(turned, challenge=CHALLENGES["every other round"])
    old = fields(2, rounds, "2.0")
    new = fields(2, rounds, rules)
    left_old = first_left(old, 1)
    left_new = first_left(new, 1)
    report(f"2.0 rules: source 0 {'never left' if left_old is None else f'left at round {left_old}'} in "
           f"{TRACE_ROUNDS} rounds, dpll_stratum {old[-1]['stratum']}, COUNT {old[-1]['count']}")
    if left_new is not None:
        report(f"{rules} rules: stratum 15 from round {turned}, steering held in rounds {turned} to {left_new - 1}, "
               f"holdover {new[left_new]['holdover']} at round {left_new}, dpll_stratum {new[-1]['stratum']}, "
               f"COUNT {new[-1]['count']}")
    if left_old is not None or old[-1]["stratum"] != 15:
        return False
    if left_new is None or left_new > turned + 1 or new[-1]["count"] != 2 or new[-1]["stratum"] != 3:
        return False
    if any(not field["holdover"] or field["selected"] != SELECTED or field["steered"] for field in new[left_new:]):
        return False

    # Every HYST and challenger pattern, with the write used in one round or the next
    if not ends_within(rules):
        return False
    report(f"HYST 1 to 6, challenger every other round, every third and two of three: every selection left "
           f"within HYST rounds of the first round at stratum 15")
    return True


def check_alternating(rules="2.1"):
    """Two challengers that take turns, with source 0 turned to 15 or lost."""
    turned = 3
    every_other = CHALLENGES["every other round"]
    for lost in (False, True):
        rounds = losing(turned, lost, every_other, lambda r: not every_other(r))
        old = fields(3, rounds, "2.0")
        new = fields(3, rounds, rules)
        left_old = first_left(old, 2)
        left_new = first_left(new, 2)
        how = "lost" if lost else "turned to 15"
        report(f"HYST 3, source 0 {how} in round {turned}, sources 1 and 2 in turn: 2.0 rules "
               f"{'never leave it' if left_old is None else f'leave it at round {left_old}'}, {rules} rules "
               f"{'never leave it' if left_new is None else f'enter holdover at round {left_new}'}")
        if left_old is not None or left_new is None or left_new > turned + 2:
            return False
        if any(not field["holdover"] for field in new[left_new:]) or new[-1]["count"] != 2:
            return False
        if not ends_within(rules, lost, second=True, hysts=range(2, 7)):
            return False
    report("HYST 2 to 6: every selection left within HYST rounds")

    # With HYST 1 both rules take each challenger in its round
    rounds = losing(turned, False, every_other, lambda r: not every_other(r))
    counts = [fields(1, rounds, release)[-1]["count"] for release in ("2.0", rules)]
    report(f"HYST 1: COUNT {counts[0]} under 2.0 rules and {counts[1]} under {rules} after {TRACE_ROUNDS} rounds")
    return counts[1] == TRACE_ROUNDS - turned + 1


def check_lost(rules="2.1"):
    """A selected source lost, with a challenger found in some rounds."""
    turned = 3
    rounds = losing(turned, lost=True, challenge=CHALLENGES["every other round"])
    old = fields(2, rounds, "2.0")
    new = fields(2, rounds, rules)
    left_old = first_left(old, 1)
    left_new = first_left(new, 1)
    frozen = sum(not field["steered"] and not field["holdover"] for field in old[turned:])
    report(f"HYST 2, 2.0 rules: source 0 {'never left' if left_old is None else f'left at round {left_old}'}, "
           f"steering word frozen in {frozen} rounds, dpll_holdover {old[-1]['holdover']}")
    report(f"HYST 2, {rules} rules: {'never left' if left_new is None else f'holdover at round {left_new}'}, "
           f"FOUND {new[-1]['qualified']:04x}_{new[-1]['found']:04x} in the last round")
    if left_old is not None or frozen != TRACE_ROUNDS - turned:
        return False
    if left_new is None or left_new > turned + 1 or any(not field["holdover"] for field in new[left_new:]):
        return False
    if not ends_within(rules, lost=True):
        return False
    report("HYST 1 to 6, three challenger patterns: every lost selection left within HYST rounds")
    return True


def check_all_do_not_use(rules="2.1"):
    """Every source at stratum 15, with source 4 selected, and from reset."""
    every = set(range(rm.SOURCES))
    turned = 5
    hyst = 3
    before = plan_rounds(lambda r: every, lambda r: {s: 15 for s in every} if r >= turned else {4: 3})
    old = fields(hyst, before, "2.0")
    new = fields(hyst, before, rules)
    left_new = first_left(new, hyst - 1, 4)
    report(f"source 4 selected, every stratum 15 from round {turned}, HYST {hyst}: 2.0 rules in holdover in "
           f"{sum(field['holdover'] for field in old[hyst:])} rounds, {rules} rules leave source 4 at round "
           f"{left_new} {'into holdover' if left_new is not None and new[left_new]['holdover'] else 'to another'}")
    if first_left(new, hyst - 1, 4) is None or any(field["holdover"] for field in old[hyst - 1:]):
        return False
    if left_new > turned + hyst - 1 or any(not field["holdover"] or field["qualified"] for field in new[left_new:]):
        return False
    if new[-1]["found"] != 0xFFFF or new[-1]["count"] != 2 or new[-1]["stratum"] != 3:
        return False

    # After rst_core_n the table keeps its strata, and no source is ever selected
    after = plan_rounds(lambda r: every, lambda r: {s: 15 for s in every})
    old = fields(hyst, after, "2.0")
    new = fields(hyst, after, rules)
    chosen = next((r for r, field in enumerate(old) if field["valid"]), None)
    report(f"from reset, every source at 15 and found: 2.0 rules select source {old[-1]['selected']} at round "
           f"{chosen}, {rules} rules COUNT {new[-1]['count']} after {TRACE_ROUNDS} rounds")
    if any(field["valid"] or not field["holdover"] or field["stratum"] or field["steered"] for field in new):
        return False

    # The selected source of stratum 15 after rst_core_n, with a challenger every third round
    after = plan_rounds(lambda r: {SELECTED} | ({CHALLENGER} if r % 3 == 0 else set()),
                        lambda r: {SELECTED: 15, CHALLENGER: 5})
    new = fields(2, after, rules)
    report(f"from reset, source 0 at 15 and source 1 every third round, HYST 2: COUNT {new[-1]['count']}, "
           f"qualified in {sum(bool(field['qualified']) for field in new)} rounds")
    return new[-1]["count"] == 0 and all(field["holdover"] for field in new)


def check_as_before(hyst=2):
    """A qualified selected source or a steady challenger behaves as in 2.0."""
    turned = 4

    # Source 0 qualified in every round, challengers 1 (better) and 2 (worse) found in some
    steady = plan_rounds(lambda r: {SELECTED} | ({CHALLENGER} if r > 2 and r % 2 else set()) | ({SECOND} if r % 3 else set()),
                         lambda r: {SELECTED: 3, CHALLENGER: 1, SECOND: 6})
    traces = [fields(hyst, steady, rules) for rules in rm.RULES]
    held = first_left(traces[1], 1)
    report(f"source 0 qualified, intermittent challengers: traces {'equal' if traces[0] == traces[1] else 'differ'}, "
           f"source 0 selected from round 1 {'to the end' if held is None else f'to round {held}'}")
    if traces[0] != traces[1] or held is not None or not all(field["steered"] for field in traces[1][1:]):
        return False

    # Source 0 lost, and source 1 found in every round from the loss on or one round later
    for delay in (0, 1):
        rounds = plan_rounds(lambda r: {SELECTED} if r < turned else ({CHALLENGER} if r >= turned + delay else set()),
                             lambda r: {SELECTED: 3, CHALLENGER: 5})
        traces = [fields(hyst, rounds, rules) for rules in rm.RULES]
        taken = [next(r for r, field in enumerate(trace) if field["valid"] and field["selected"] == CHALLENGER)
                 for trace in traces]
        holdover = [sum(field["holdover"] for field in trace[turned:]) for trace in traces]
        report(f"source 0 lost at round {turned}, source 1 from round {turned + delay}: taken at round {taken[0]} and "
               f"{taken[1]}, rounds in holdover {holdover[0]} and {holdover[1]} under 2.0 and 2.1 rules")
        if taken != [turned + delay + 1] * 2 or holdover[0] or holdover[1] != delay:
            return False
        if delay == 0 and traces[0] != traces[1]:
            return False

    # Random scenarios without stratum 15: the rules differ only after a round with a candidate and no update
    rng = random.Random(11)
    equal = differ = 0
    for trial in range(400):
        trial_hyst = rng.randrange(1, 5)
        strata = {s: rng.randrange(15) for s in range(6)}
        chance = [rng.random() for _ in range(6)]
        rounds = plan_rounds(lambda r: {s for s in range(6) if rng.random() < chance[s]}, lambda r: strata, 24)
        old, new = (fields(trial_hyst, rounds, rules) for rules in rm.RULES)
        quiet = [r for r, field in enumerate(old) if field["qualified"] and not field["steered"]]
        first = next((r for r in range(len(old)) if old[r] != new[r]), None)
        if first is None:
            equal += 1
            continue
        differ += 1
        if not quiet or first < quiet[0] or not new[first]["holdover"] or old[first]["holdover"]:
            report(f"random scenario {trial}: first difference at round {first}, rounds with a candidate "
                   f"and no update {quiet}")
            return False
    report(f"400 random scenarios: {equal} equal, {differ} differ, each first at a holdover that 2.1 enters "
           f"after a round with a candidate and no update")
    return True

# Switch record

SOURCE_A, SOURCE_B, SOURCE_C = 2, 5, 9

# Core cycles: a round at 80 lanes, a window's first sample after reset, its fill (832 samples at R), and the
# last pass to the selection update
ROUND = 37_896
FIRST_SAMPLE = 96
WINDOW_FILL = 8_672
ROUND_END = 176
POLL = 800_000


def valid(source):
    return (True, source)


def held(source):
    return (False, source)


def play_rounds(record, selections, start, round_cycles=ROUND):
    """One selection update a round; returns the update times."""
    times = [start + round_cycles * r for r in range(len(selections))]
    for at, selected in zip(times, selections):
        record.update(at, selected)
    return times


def stamp(at):
    return (rm.UNIT * at) & rm.MASK32


class OneRecord(rm.SwitchRecord):
    """A single record, as the first form had."""
    slots = 1


def check_switch_ring(record_class=rm.SwitchRecord):
    """W1: one, four and five changes between two polls, a change and its return, and A, B, C, A."""
    a, b, c = SOURCE_A, SOURCE_B, SOURCE_C

    # Each expected change: number, selection before and after, and the round whose update made it
    cases = [
        ("one change", [b], [(5, valid(a), valid(b), 0)], 0),
        ("four changes", [b, c, None, a],
         [(5, valid(a), valid(b), 0), (6, valid(b), valid(c), 1), (7, valid(c), held(c), 2),
          (8, held(c), valid(a), 3)], 0),
        ("five changes", [b, c, None, a, c],
         [(6, None, valid(c), 1), (7, valid(c), held(c), 2), (8, held(c), valid(a), 3), (9, valid(a), valid(c), 4)],
         1),
        ("a change and its return", [b, a], [(5, valid(a), valid(b), 0), (6, valid(b), valid(a), 1)], 0),
        ("A, B, C, A", [b, c, a], [(5, valid(a), valid(b), 0), (6, valid(b), valid(c), 1), (7, valid(c), valid(a), 2)],
         0),
        ("rounds without a change", [a, None, None, a], [(5, valid(a), held(a), 1), (6, held(a), valid(a), 3)], 0),
    ]
    for name, selections, expected, lost in cases:
        record = record_class()
        host = rm.SwitchHost()

        # Reach COUNT 4 with A selected, and let the host see it
        history = play_rounds(record, [a, None, b, a], 50_000)
        times = play_rounds(record, selections, history[-1] + ROUND)
        host.poll(record, history[-1] + 2 * rm.DIV4_CYCLES)
        logged = len(host.transitions)
        host.poll(record, times[-1] + 2 * rm.DIV4_CYCLES)

        wanted = [(number, before, after, stamp(times[r])) for number, before, after, r in expected]
        seen = host.transitions[logged:]
        report(f"{name}: {len(selections)} rounds, {len(seen)} changes read, {host.lost} lost")
        if seen != wanted or host.lost != lost or host.count != expected[-1][0]:
            report(f"{name}: read {seen}, expected {wanted}")
            return False

    # COUNT wraps from 4,095 to 0
    record = record_class()
    host = rm.SwitchHost()
    times = play_rounds(record, [a, b] * 2047, 50_000)
    host.poll(record, times[-1] + 2 * rm.DIV4_CYCLES)
    more = play_rounds(record, [a, b, a, b], times[-1] + ROUND)
    host.poll(record, more[-1] + 2 * rm.DIV4_CYCLES)
    numbers = [number for number, _, _, _ in host.transitions[-4:]]
    report(f"across the wrap: changes {numbers} read, {host.lost} lost before the first poll")
    return numbers == [4095, 0, 1, 2] and host.lost == 4090 and host.transitions[-1][3] == stamp(more[-1])


class StatusHost(rm.SwitchHost):
    """The first form's host, which takes the newest selection from STATUS after its pass."""

    def poll(self, record, at):
        logged = len(self.transitions)
        at = super().poll(record, at)
        if len(self.transitions) > logged:
            word, at = self.read(record, at, rm.STATUS)
            number, before, _, time = self.transitions[-1]
            self.selection = rm.decode_selection(word)
            self.transitions[-1] = (number, before, self.selection, time)
        return at


def check_switch_between_reads(host_class=rm.SwitchHost):
    """W2: change 7 placed at every clk_div4 edge of a poll; the host must log every transition."""
    a, b, c = SOURCE_A, SOURCE_B, SOURCE_C
    span = 12 * rm.READ_CYCLES
    repeated = 0
    for offset in range(-2 * rm.DIV4_CYCLES, span, rm.DIV4_CYCLES):
        record = rm.SwitchRecord()
        host = host_class()

        # COUNT 5 with A selected, seen by the host; change 6 moves A to B
        history = play_rounds(record, [a, b, None, c, a], 50_000)
        sixth = history[-1] + ROUND
        record.update(sixth, b)
        poll = sixth + 8 * rm.DIV4_CYCLES
        seventh = poll + offset
        record.update(seventh, c)
        host.poll(record, history[-1] + 2 * rm.DIV4_CYCLES)
        logged = len(host.transitions)

        end = host.poll(record, poll)
        repeated += (end - poll) // rm.READ_CYCLES > 5
        host.poll(record, seventh + ROUND)
        wanted = [(6, valid(a), valid(b), stamp(sixth)), (7, valid(b), valid(c), stamp(seventh))]
        if host.transitions[logged:] != wanted:
            report(f"change 7 {offset} cycles after the poll's first read: logged {host.transitions[logged:]}")
            return False
    report(f"change 7 at {span // rm.DIV4_CYCLES + 2} clk_div4 edges around the poll, "
           f"{repeated} polls read COUNT again; every transition logged")
    return True


def check_switch_time(capture="update"):
    """W3: the time of a change is the update's, for an ordinary change and holdover after a round with no event."""
    a, b = SOURCE_A, SOURCE_B
    sources = [rm.Source(enable=s in (a, b), stratum=2 if s == a else 1, period=PERIOD) for s in range(rm.SOURCES)]
    log = rm.Log()
    selection = rm.Selection(hyst=1, min_count=4)
    record = rm.SwitchRecord()
    rounds = [({a}, "first selection"), ({a}, None), ({a, b}, "ordinary change"), (set(), "holdover, no event"),
              ({a}, "leaves holdover")]

    # Window 0 fills from reset; each later window fills during the round before it
    start = FIRST_SAMPLE + WINDOW_FILL
    last_window = None
    expected = []
    for r, (present, name) in enumerate(rounds):
        window = FIRST_SAMPLE if r == 0 else start + (r - 1) * ROUND + FIRST_SAMPLE
        update = start + (r + 1) * ROUND + ROUND_END
        found = [s in present for s in range(rm.SOURCES)]
        arrivals = [rm.arrival(rm.UNIT * window, 64 * 40, 0) if found[s] else None for s in range(rm.SOURCES)]
        for s in present:
            log.write(s, arrivals[s])
        if present:
            last_window = window
        selection.end_round(sources, found, arrivals, log)
        core_time = update if capture == "update" else last_window
        if record.update(update, selection.selected, core_time=core_time):
            expected.append((name, update, window if present else None))

    host = rm.SwitchHost()
    host.poll(record, expected[-1][1] + 2 * rm.DIV4_CYCLES)
    if len(host.transitions) != len(expected):
        report(f"{len(host.transitions)} changes read, expected {len(expected)}")
        return False
    failed = False
    for (number, _, _, time), (name, update, window) in zip(host.transitions, expected):
        if window is None:
            own = f"no window of its own, the last event's is {(update - last_seen) * CORE_PS / 1e9:.3f} ms earlier"
        else:
            own = f"{(update - window) * CORE_PS / 1e9:.3f} ms after its window"
            last_seen = window
        report(f"change {number} ({name}): time {time:#010x}, update {stamp(update):#010x}, {own}")
        failed |= time != stamp(update)
    return not failed


class CoreDomainCount(rm.SwitchRecord):
    """A reset count kept in the core domain, which rst_core_n clears before it counts its own release."""

    def core_resets(self, at):
        return 1


def check_switch_core_reset(record_class=rm.SwitchRecord):
    """W4: rst_core_n alone in mid-round; COUNT returns to 0 and CORE_RESETS moves by one."""
    a = SOURCE_A
    record = record_class()
    first = FIRST_SAMPLE + WINDOW_FILL + ROUND + ROUND_END
    record.update(first, a)

    # Pulse rst_core_n for its 32 cycles in mid-round, after the first poll
    asserted = POLL + ROUND // 2
    released = asserted + 32
    ready = released + 24
    record.core_reset(asserted, released, ready)
    again = ready + first
    record.update(again, a)

    host = rm.SwitchHost()
    host.poll(record, POLL)
    before = record.read(POLL, rm.SWITCH_COUNT)
    during = record.read(asserted + 16, rm.SWITCH_COUNT)
    early = record.read(released + 4, rm.SWITCH_COUNT)
    after = record.read(ready, rm.SWITCH_COUNT)
    slot = record.read(ready, rm.SWITCH_SEL + rm.SWITCH_STRIDE)
    host.poll(record, 2 * POLL)
    shown = ["ERROR" if word is None else f"{word:#010x}" for word in (before, during, early, after)]
    report(f"SWITCH_COUNT {shown[0]} before the reset, {shown[1]} during it, {shown[2]} in the first cycle after it, "
           f"{shown[3]} once the ready flag is seen")
    report(f"host: {host.restarts} restart seen, transitions {host.transitions}")
    wanted = [(1, rm.NO_SELECTION, valid(a), stamp(first)), (1, rm.NO_SELECTION, valid(a), stamp(again - released))]
    return (before == 0x0001_0001 and during is None and early is None and after == 0x0002_0000 and slot == 0
            and host.restarts == 1 and host.transitions == wanted)


def check_switch_edges(write_delay=rm.DIV4_CYCLES):
    """The edges at which a read sees an update, the time's wrap, unmapped words and each reset alone."""
    record = rm.SwitchRecord()
    update = 1_000
    record.update(update, SOURCE_B, write_at=update + write_delay)
    record.update(update + ROUND, SOURCE_C, core_time=(1 << 28) + 5, write_at=update + ROUND + write_delay)
    reads = [
        ("STATUS at the update edge", update, rm.STATUS, 0x20),
        ("STATUS an edge later", update + 4, rm.STATUS, 0x10 | SOURCE_B),
        ("SWITCH_COUNT at the write edge", update + 4, rm.SWITCH_COUNT, 0x0001_0000),
        ("SWITCH_COUNT an edge later", update + 8, rm.SWITCH_COUNT, 0x0001_0001),
        ("SWITCH_SEL[1] at the write edge", update + 4, rm.SWITCH_SEL + 8, 0),
        ("SWITCH_SEL[1] an edge later", update + 8, rm.SWITCH_SEL + 8, 0x10 | SOURCE_B),
        ("SWITCH_TIME[1] an edge later", update + 8, rm.SWITCH_TIME + 8, stamp(update)),
        ("SWITCH_TIME[2] after core_time 2^28 + 5", update + ROUND + 8, rm.SWITCH_TIME + 16, 80),
        ("unmapped 0x030", update + 8, 0x030, None),
        ("unmapped 0x0A0", update + 8, 0x0A0, None),
    ]

    # rst_hclk_n alone, then both resets together
    hclk_alone = 100_000
    record.hclk_reset(hclk_alone)
    record.core_reset(200_000, 200_032, 200_056)
    record.hclk_reset(200_040)
    reads += [
        ("SWITCH_COUNT after rst_hclk_n alone", hclk_alone, rm.SWITCH_COUNT, 0x0001_0002),
        ("SWITCH_COUNT after both resets", 200_056, rm.SWITCH_COUNT, 0x0001_0000),
    ]
    failed = False
    for name, at, address, expected in reads:
        value = record.read(at, address)
        shown = "ERROR" if value is None else f"{value:#010x}"
        if value != expected:
            report(f"{name}: {shown}, expected {'ERROR' if expected is None else f'{expected:#010x}'}")
            failed = True
    report(f"{len(reads)} reads at the update, write and reset edges")
    return not failed


CHECKS = [check_half_band, check_full_scale, check_threshold_crossing, check_first_maximum,
          check_window_edges, check_interpolation_range, check_missed_symbols, check_drift_rounding,
          check_drift_saturation, check_short_period, check_lanes, check_selection, check_do_not_use, check_y1,
          check_alternating, check_lost, check_all_do_not_use, check_as_before, check_window_wrap,
          check_window_phases, check_age_clear, check_age_steps, check_sparse_source, check_accuracy,
          check_accuracy_100, check_grade_constants, check_lowest_duty, check_fit_widths,
          check_switch_ring, check_switch_between_reads, check_switch_time, check_switch_core_reset, check_switch_edges]

# An input for each check on which it must fail
BAD_INPUTS = {
    check_half_band: dict(impulse=48),
    check_full_scale: dict(rail=-2000),
    check_threshold_crossing: dict(sidelobe=700),
    check_first_maximum: dict(threshold=950),
    check_window_edges: dict(peak=200),
    check_interpolation_range: dict(right=800),
    check_missed_symbols: dict(last=5 * PERIOD + 3000),
    check_drift_rounding: dict(residual=-2),
    check_drift_saturation: dict(residual=0),
    check_short_period: dict(period=rm.MIN_PERIOD),
    check_lanes: dict(skew=1),
    check_selection: dict(hyst=3),
    check_do_not_use: dict(rules="2.0"),
    check_y1: dict(rules="2.0"),
    check_alternating: dict(rules="2.0"),
    check_lost: dict(rules="2.0"),
    check_all_do_not_use: dict(rules="2.0"),
    check_as_before: dict(hyst=3),
    check_window_wrap: dict(window=raw_mean_time),
    check_window_phases: dict(limit=1),
    check_age_clear: dict(step_bits=24),
    check_age_steps: dict(step_bits=20),
    check_sparse_source: dict(fit=fit_from_oldest),
    check_accuracy: dict(truth="nominal"),
    check_accuracy_100: dict(applied=0),
    check_grade_constants: dict(scale_100=Fraction(625, 191)),
    check_lowest_duty: dict(pattern=(1, 3)),
    check_fit_widths: dict(period=rm.MIN_PERIOD // 2),
    check_switch_ring: dict(record_class=OneRecord),
    check_switch_between_reads: dict(host_class=StatusHost),
    check_switch_time: dict(capture="window"),
    check_switch_core_reset: dict(record_class=CoreDomainCount),
    check_switch_edges: dict(write_delay=2 * rm.DIV4_CYCLES),
}


def main():
    parser = argparse.ArgumentParser(description="Run the reference model's self-checks")
    parser.add_argument("--bad", action="store_true", help="run each check on its bad input, which must fail")
    parser.add_argument("--ratio", action="append", type=Fraction,
                        help="run only check_accuracy, at this ratio R_true of clk_core cycles a sample")
    parser.add_argument("checks", nargs="*", help="names of the checks to run (default: all)")
    args = parser.parse_args()
    names = ["check_accuracy"] if args.ratio else args.checks
    checks = [check for check in CHECKS if not names or check.__name__ in names]
    if names and len(checks) != len(set(names)):
        sys.exit(f"unknown check in {names}")

    wrong = 0
    for check in checks:
        print(f"{check.__name__}{' on its bad input' if args.bad else ''}", flush=True)
        if args.ratio:
            result = check(ratios=args.ratio)
        else:
            result = check(**BAD_INPUTS[check]) if args.bad else check()
        if args.bad:
            print(f"{'FAIL as expected' if not result else 'PASS on a bad input'} {check.__name__}", flush=True)
        else:
            print(f"{'PASS' if result else 'FAIL'} {check.__name__}", flush=True)
        wrong += result if args.bad else not result
    if args.bad:
        print(f"{len(checks) - wrong} of {len(checks)} self-checks fail on their bad input")
    else:
        print(f"{len(checks) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
