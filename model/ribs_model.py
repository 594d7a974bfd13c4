"""Iasi-RIBS reference model"""

import math
from fractions import Fraction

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
    """Input samples from reset to 8-bit decimated samples, indexed from the first after reset."""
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


# Local time

UNIT = 16
AVERAGED = 256
SUM_BITS = 20


class Grade:
    """A speed grade: clk_core's period, the nominal ratio R and the window constant C = R x 32,640."""

    def __init__(self, name, core_period_ps, ratio):
        self.name = name
        self.core_period_ps = core_period_ps
        self.ratio = ratio
        self.window_sum = ratio * (AVERAGED * (AVERAGED - 1) // 2)
        assert self.window_sum.denominator == 1

    def position_delay(self, pos):
        """A path position in 1/64 sample as 1/16 cycle, pos R / 4 rounded to nearest."""
        scale = self.ratio / 4
        return (scale.numerator * pos + scale.denominator // 2) // scale.denominator


# RATE in CTRL selects the grade, and is 0 after reset
GRADES = {0: Grade("80 MHz", 12_500, Fraction(125, 12)), 1: Grade("100 MHz", 10_000, Fraction(625, 48))}
NOMINAL_RATIO = GRADES[0].ratio
NOMINAL_SUM = int(GRADES[0].window_sum)


class WidthError(AssertionError):
    """An intermediate left the width that the specification gives it."""


def check_width(name, value, bits, signed=False):
    low, high = (-(1 << (bits - 1)), 1 << (bits - 1)) if signed else (0, 1 << bits)
    if not low <= value < high:
        kind = "signed" if signed else "unsigned"
        raise WidthError(f"{name} = {value} does not fit {bits} bits {kind}")


def window_time(stamps, rate=0):
    """t_window in 1/16 cycle from the stamps of a window's first 256 samples, at the window's rate."""
    first = stamps[0] & MASK32
    total = 0
    for stamp in stamps[:AVERAGED]:
        total += (stamp - first) & MASK32
        check_width("window sum", total, SUM_BITS)

    # Python's shift of a negative number is the arithmetic floor
    return (UNIT * first + ((total - int(GRADES[rate].window_sum)) >> 4)) & MASK32


def arrival(t_window, pos, prop_delay, rate=0):
    """Arrival T in 1/16 cycle, modulo 2^32, from a path position in 1/64 sample, at the window's rate."""
    if pos <= 0:
        raise ValueError(f"path position {pos} is not positive")
    return (t_window + GRADES[rate].position_delay(pos) - prop_delay) & MASK32


class Clocks:
    """clk_core and clk_rx as exact periods and edges, in any one time unit (integer ps, say).

    core_edge is the first clk_core rising edge after rst_core_n rises, and rx_edge the clk_rx
    edge that captures the first valid input after the FIFO starts to accept samples. rate names
    the grade whose nominal ratio the block applies.
    """

    def __init__(self, core_period, rx_period, core_edge=0, rx_edge=0, rate=0):
        self.core_period = Fraction(core_period)
        self.rx_period = Fraction(rx_period)
        self.core_edge = Fraction(core_edge)
        self.rx_edge = Fraction(rx_edge)
        self.rate = rate

    def local_time(self, t):
        """l(t) in clk_core cycles, not reduced modulo 2^32."""
        if t < self.core_edge + self.core_period:
            raise ValueError("local time is defined from the second clk_core edge on")
        return (t - self.core_edge) / self.core_period - 1

    def ratio(self):
        """R_true, clk_core cycles a decimated sample with rx_valid high in every cycle."""
        return 4 * self.rx_period / self.core_period

    def epsilon(self):
        return self.ratio() / GRADES[self.rate].ratio - 1

    def latency(self):
        """L, the mean delay of a stamp after the capture, in clk_core cycles."""
        return self.ratio() - Fraction(3, 2)

    def capture(self, sample, valid_inputs=None):
        """Capture time of the newest input of decimated sample j (input 4j + 3).

        valid_inputs, if given, lists the clk_rx cycle of each valid input in order.
        """
        index = 4 * sample + 3
        cycle = index if valid_inputs is None else valid_inputs[index]
        return self.rx_edge + cycle * self.rx_period

    def stamp(self, capture):
        return (math.floor(self.local_time(capture + 4 * self.rx_period)) - 1) & MASK32

    def stamps(self, first_sample, count, valid_inputs=None):
        return [self.stamp(self.capture(first_sample + i, valid_inputs)) for i in range(count)]

    def true_arrival(self, capture, tau, prop_delay=0):
        """T_true = 16 (l(c_0) + L + tau R_true) - PROP_DELAY, exact and not wrapped."""
        return UNIT * (self.local_time(capture) + self.latency() + Fraction(tau) * self.ratio()) - prop_delay

    def bound(self, tau):
        """Accuracy bound on |T - T_true| in 1/16 cycle for a path at tau samples.

        It adds 2 units at both grades. The specification allows 2.05 at 100 MHz, where some window
        phases come up to 2.043 units beyond the epsilon term.
        """
        return UNIT * abs(Fraction(tau) - Fraction(255, 2)) * GRADES[self.rate].ratio * abs(self.epsilon()) + 2


def wrapped_difference(a, b):
    """a - b for a, b modulo 2^32 (or exact), as the nearest signed value."""
    difference = (a - b) % (1 << 32)
    return difference - (1 << 32) if difference >= 1 << 31 else difference


# Timing and log

AGE_STEP_BITS = 21
AGE_LIMIT = 15


def log_age(last_write, time, step_bits=AGE_STEP_BITS):
    """Age of a source at clk_div4 cycle `time` after its last write (or rst_core_n) at `last_write`.

    The age counter wraps on every cycle that is a multiple of 2^step_bits. A write in the cycle of a
    wrap sets the age to 0.
    """
    return min(AGE_LIMIT, (time >> step_bits) - (last_write >> step_bits))


class Log:
    def __init__(self, step_bits=AGE_STEP_BITS):
        self.entries = [[0] * LOG_DEPTH for _ in range(SOURCES)]
        self.pointer = [0] * SOURCES
        self.count = [0] * SOURCES
        self.step_bits = step_bits
        self.last_write = [0] * SOURCES
        self.time = 0

    def advance(self, time):
        """Move to clk_div4 cycle `time`, clearing the count of every source whose age reaches 15."""
        if time < self.time:
            raise ValueError("log time runs backwards")
        for s in range(SOURCES):
            if log_age(self.last_write[s], time, self.step_bits) >= AGE_LIMIT:
                self.count[s] = 0
        self.time = time

    def age(self, source):
        return log_age(self.last_write[source], self.time, self.step_bits)

    def write(self, source, value, time=None):
        if time is not None:
            self.advance(time)
        self.entries[source][self.pointer[source]] = value & MASK32
        self.pointer[source] = (self.pointer[source] + 1) % LOG_DEPTH
        self.count[source] = min(self.count[source] + 1, LOG_DEPTH)
        self.last_write[source] = self.time

    def newest(self, source, length):
        """The last `length` entries of a source, oldest first."""
        start = self.pointer[source] - length
        return [self.entries[source][(start + i) % LOG_DEPTH] for i in range(length)]


# Drift fit

MIN_PERIOD = 1 << 16

# Widths of the fit's terms: (bits, signed)
FIT_WIDTHS = {
    "m": (17, False),
    "n": (23, False),
    "sum_n": (28, False),
    "sum_nn": (50, False),
    "r": (38, True),
    "sum_r": (43, True),
    "sum_nr": (49, True),
    "numerator": (56, True),
    "denominator": (56, False),
}


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def fit_terms(entries, period):
    """Periods, residuals and sums of the fit on gaps, each checked against its width."""
    periods = [0]
    residuals = [0]
    largest = dict(m=0, n=0, r=0)
    for previous, entry in zip(entries, entries[1:]):
        gap = (entry - previous) & MASK32
        whole = (gap + period // 2) // period
        periods.append(periods[-1] + whole)
        residuals.append(residuals[-1] + gap - whole * period)
        check_width("m", whole, *FIT_WIDTHS["m"])
        check_width("n", periods[-1], *FIT_WIDTHS["n"])
        check_width("r", residuals[-1], *FIT_WIDTHS["r"])
        largest["m"] = max(largest["m"], whole)
        largest["n"] = max(largest["n"], periods[-1])
        largest["r"] = max(largest["r"], abs(residuals[-1]))

    count = len(entries)
    terms = dict(
        sum_n=sum(periods),
        sum_nn=sum(n * n for n in periods),
        sum_r=sum(residuals),
        sum_nr=sum(n * r for n, r in zip(periods, residuals)),
    )
    terms["numerator"] = count * terms["sum_nr"] - terms["sum_n"] * terms["sum_r"]
    terms["denominator"] = count * terms["sum_nn"] - terms["sum_n"] ** 2
    for name, value in terms.items():
        check_width(name, value, *FIT_WIDTHS[name])
    terms.update(largest)
    return terms


def drift_fit(entries, period):
    """Drift in 1/4096 cycle per period from entries oldest first, or None if no fit."""
    if period < MIN_PERIOD or len(entries) < 2:
        return None
    terms = fit_terms(entries, period)
    if terms["denominator"] <= 0:
        return None
    dividend = 256 * terms["numerator"]
    check_width("dividend", dividend, 64, signed=True)

    # Truncate toward zero, then saturate
    drift = abs(dividend) // terms["denominator"]
    if dividend < 0:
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


RULES = ("2.0", "2.1")
DO_NOT_USE = 15
QUIET_LIMIT = 15


class Selection:
    """Round-end selection with hysteresis, holdover and the drift fit.

    rules names the release whose selection rules apply. Release 2.1 never qualifies a source of stratum 15,
    and restarts the quiet rounds only at a round whose steering word is updated.
    """

    def __init__(self, hyst=2, min_count=4, rules="2.0"):
        if rules not in RULES:
            raise ValueError(f"rules {rules!r} are not one of {RULES}")
        self.rules = rules
        self.hyst = max(hyst, 1)
        self.min_count = min_count
        self.selected = None
        self.source = 0
        self.holdover = True
        self.candidate = None
        self.candidate_rounds = 0
        self.quiet_rounds = 0
        self.steered = False
        self.found_mask = 0
        self.qualified_mask = 0
        self.steer = 0
        self.stratum = 0
        self.drift = 0

    def qualifies(self, source, found):
        if self.rules == "2.1" and source.stratum == DO_NOT_USE:
            return False
        return bool(source.enable and found)

    def restarts_quiet(self, best, steered):
        if self.rules == "2.1":
            return steered
        return best is not None

    def status(self):
        """SELECTED_VALID and SELECTED as STATUS shows them; SELECTED keeps its source in holdover."""
        return (not self.holdover, self.source)

    def end_round(self, sources, found, arrivals, log):
        """found[s] and arrivals[s] are this round's results; the log already holds them."""
        qualified = [s for s in range(SOURCES) if self.qualifies(sources[s], found[s])]
        best = min(qualified, key=lambda s: (sources[s].stratum, s)) if qualified else None
        self.found_mask = sum(1 << s for s in range(SOURCES) if found[s])
        self.qualified_mask = sum(1 << s for s in qualified)

        # Count rounds with the same new candidate
        if best is None or best == self.selected:
            self.candidate = None
            self.candidate_rounds = 0
        elif best == self.candidate:
            self.candidate_rounds += 1
        else:
            self.candidate = best
            self.candidate_rounds = 1
        take = self.candidate is not None and self.candidate_rounds >= self.hyst
        self.steered = take or (self.selected is not None and self.selected in qualified)

        # Count quiet rounds
        if self.restarts_quiet(best, self.steered):
            self.quiet_rounds = 0
        else:
            self.quiet_rounds = min(self.quiet_rounds + 1, QUIET_LIMIT)

        # Switch, or enter holdover
        if take:
            self.selected = self.candidate
            self.source = self.candidate
            self.holdover = False
            self.candidate = None
            self.candidate_rounds = 0
        if self.quiet_rounds >= self.hyst:
            self.selected = None
            self.holdover = True

        # Track the selected source and refit its drift
        if self.steered:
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


def run_round(window_i, window_q, t_window, sources, replicas, lanes, log, selection, time=None):
    """Search every source in one window, log and select; returns (found, pos, arrivals).

    time is the clk_div4 cycle of the round's log writes, for the age rule.
    """
    if time is not None:
        log.advance(time)
    found = []
    positions = []
    arrivals = []
    for s, source in enumerate(sources):
        chip_i, chip_q = replicas[source.replica]
        hit, pos = search(window_i, window_q, chip_i, chip_q, source.threshold, lanes)
        found.append(hit)
        positions.append(pos)
        arrivals.append(arrival(t_window, pos, source.prop_delay) if hit else None)
        if hit:
            log.write(s, arrivals[-1])
    selection.end_round(sources, found, arrivals, log)
    return found, positions, arrivals


# Switch record

STATUS = 0x00C
SWITCH_COUNT = 0x02C
SWITCH_SEL = 0x080
SWITCH_TIME = 0x084
SWITCH_SLOTS = 4
SWITCH_STRIDE = 8
COUNT_MODULUS = 1 << 12
CORE_RESETS_MODULUS = 1 << 4
SWITCH_UNMAPPED = (range(0x030, 0x040), range(0x0A0, 0x100))

# clk_core cycles of a clk_div4 period that no div_sync re-phase lengthens
DIV4_CYCLES = 4

# clk_core cycles that the host takes for one register read (13 hclk cycles, about 260 ns)
READ_CYCLES = 20

NO_SELECTION = (False, 0)


def is_change(before, after):
    """A selection update is a change if SELECTED_VALID moves, or both are valid and SELECTED moves."""
    return before[0] != after[0] or (after[0] and before[1] != after[1])


def selection_word(selection):
    valid, source = selection
    return (int(valid) << 4) | source


def decode_selection(word):
    return bool((word >> 4) & 1), word & 0xF


class SwitchRun:
    """One run of core_time, from an rst_core_n assertion to the next."""

    def __init__(self, asserted, released, ready, slots):
        self.asserted = asserted
        self.released = released
        self.ready = ready
        self.updates = []
        self.writes = []
        self.status = NO_SELECTION
        self.count = 0
        self.slots = [(NO_SELECTION, 0)] * slots


class SwitchRecord:
    """The switch record and CORE_RESETS, driven by selection updates and resets.

    Every time `at` is a count of clk_core cycles on one line through the whole run, and names the clk_core
    edge that it counts. A clk_div4 edge is named by the clk_core edge that it falls on. Give the updates and
    resets in time order first; reads may then come in any order.
    """

    slots = SWITCH_SLOTS

    def __init__(self):
        # Power-on: both resets end together before time 0, so core_time counts from 0
        self.runs = [SwitchRun(None, 0, 0, self.slots)]
        self.hclk_resets = []
        self.last = None

    def _advance(self, at):
        if self.last is not None and at <= self.last:
            raise ValueError(f"event at {at} is not after the last event at {self.last}")
        self.last = at

    def update(self, at, selected, core_time=None, write_at=None):
        """A round's selection update, taken by the selection registers at clk_div4 edge `at`.

        selected is the source selected after the update, or None in holdover, where SELECTED keeps its
        value. core_time is the count in the clk_core cycle that ends at `at` (by default `at` less the last
        release of rst_core_n), and write_at the next clk_div4 edge, which writes COUNT and the slot.
        Returns True if the update is a change.
        """
        run = self.runs[-1]
        if at < run.ready:
            raise ValueError(f"update at {at} while the core domain is in reset")
        self._advance(at)
        core_time = at - run.released if core_time is None else core_time
        write_at = at + DIV4_CYCLES if write_at is None else write_at
        if write_at <= at:
            raise ValueError("the slot is written after the update edge")

        after = (True, selected) if selected is not None else (False, run.status[1])
        before = run.status
        run.status = after
        run.updates.append((at, after))
        if not is_change(before, after):
            return False
        run.count = (run.count + 1) % COUNT_MODULUS
        run.slots[run.count % self.slots] = (after, (UNIT * core_time) & MASK32)
        run.writes.append((write_at, run.count, tuple(run.slots)))
        return True

    def core_reset(self, asserted, released, ready):
        """rst_core_n low from `asserted` to `released`; the hclk side sees the ready flag high from `ready`."""
        if not asserted < released <= ready:
            raise ValueError("a reset is asserted, released and then seen as ready")
        self._advance(asserted)
        self.last = ready
        self.runs.append(SwitchRun(asserted, released, ready, self.slots))

    def hclk_reset(self, at):
        """rst_hclk_n ends at `at`."""
        self.hclk_resets.append(at)

    def _run(self, at):
        for run in reversed(self.runs):
            if run.asserted is None or run.asserted <= at:
                return run
        raise ValueError(f"no run at {at}")

    def core_ready(self, at):
        return at >= self._run(at).ready

    def core_resets(self, at):
        """CORE_RESETS at `at`: rising edges of the ready flag since rst_hclk_n, which counts the flag as low."""
        events = [(run.ready, "core") for run in self.runs[1:] if run.ready <= at]
        events += [(time, "hclk") for time in self.hclk_resets if time <= at]
        value = 1
        for time, kind in sorted(events):
            if kind == "hclk":
                value = int(self.core_ready(time))
            else:
                value += 1
        return value % CORE_RESETS_MODULUS

    def state(self, at):
        """COUNT, the slots and the selection registers as a read whose data is taken at edge `at` sees them."""
        run = self._run(at)
        count, slots = 0, ((NO_SELECTION, 0),) * self.slots
        for write_at, written_count, written_slots in run.writes:
            if write_at >= at:
                break
            count, slots = written_count, written_slots
        status = NO_SELECTION
        for update_at, selection in run.updates:
            if update_at >= at:
                break
            status = selection
        return count, slots, status

    def read(self, at, address):
        """The word that a host read returns when its data is taken at clk_div4 edge `at`, or None for ERROR."""
        if any(address in block for block in SWITCH_UNMAPPED) or not self.core_ready(at):
            return None
        count, slots, status = self.state(at)
        if address == SWITCH_COUNT:
            return count | (self.core_resets(at) << 16)
        if address == STATUS:
            return selection_word(status) | (int(not status[0]) << 5)
        offset = address - SWITCH_SEL
        if 0 <= offset < SWITCH_SLOTS * SWITCH_STRIDE and offset % 4 == 0:
            slot = offset // SWITCH_STRIDE
            if slot >= self.slots:
                return 0
            selection, time = slots[slot]
            return time if offset % SWITCH_STRIDE else selection_word(selection)
        raise ValueError(f"address {address:#05x} is not modelled")


class SwitchHost:
    """The host's read rule: SWITCH_COUNT, the slots not yet seen, SWITCH_COUNT again, while COUNT moves.

    transitions lists (number, before, after, time) for every change read, with before None where the change
    before it was lost. lost counts the changes known to be lost, restarts the record restarts seen.
    """

    def __init__(self, read_cycles=READ_CYCLES, passes=64):
        self.read_cycles = read_cycles
        self.passes = passes
        self.count = 0
        self.core_resets = None
        self.selection = NO_SELECTION
        self.transitions = []
        self.lost = 0
        self.restarts = 0
        self.errors = 0

    def read(self, record, at, address):
        word = record.read(at, address)
        if word is None:
            self.errors += 1
        return word, at + self.read_cycles

    def poll(self, record, at):
        """One poll, its first read taken at `at`; returns the time after its last read."""
        for _ in range(self.passes):
            first, at = self.read(record, at, SWITCH_COUNT)
            if first is None:
                continue
            count = first % COUNT_MODULUS
            resets = (first >> 16) % CORE_RESETS_MODULUS
            restarted = self.core_resets is not None and resets != self.core_resets
            seen = 0 if restarted or self.core_resets is None else self.count
            new = (count - seen) % COUNT_MODULUS
            read_count = min(new, SWITCH_SLOTS)

            # Read the newest slots, oldest first
            entries = []
            for back in range(read_count - 1, -1, -1):
                number = (count - back) % COUNT_MODULUS
                slot = number % SWITCH_SLOTS
                selection, at = self.read(record, at, SWITCH_SEL + SWITCH_STRIDE * slot)
                time, at = self.read(record, at, SWITCH_TIME + SWITCH_STRIDE * slot)
                if selection is None or time is None:
                    break
                entries.append((number, decode_selection(selection), time))
            if len(entries) < read_count:
                continue

            last, at = self.read(record, at, SWITCH_COUNT)
            if last == first:
                break
        else:
            raise RuntimeError(f"no consistent pass in {self.passes} passes")

        # Log the pass
        lost = new - read_count
        before = NO_SELECTION if restarted or self.core_resets is None else self.selection
        for index, (number, selection, time) in enumerate(entries):
            if index == 0 and lost:
                previous = None
            elif index == 0:
                previous = before
            else:
                previous = entries[index - 1][1]
            self.transitions.append((number, previous, selection, time))
        self.lost += lost
        self.restarts += restarted
        self.count = count
        self.core_resets = resets
        if entries:
            self.selection = entries[-1][1]
        elif restarted:
            self.selection = NO_SELECTION
        return at
