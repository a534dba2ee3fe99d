import heapq
from dataclasses import dataclass, field

import numpy as np

# WIDTHS
TAG_BITS = 40
B_BITS = 56
C_LIMIT = (1 << 39) - 1
SYMBOL_MODULUS = 1 << 24
PQ_MIN = 0x0D904000
PQ_MAX = (1 << 32) - 1
OFFSET_LOW = -(1 << 39)
OFFSET_HIGH = 1 << 40
COUNT_MAX = 65535
HISTOGRAM_WORDS = 320
PAD_EVENT = 0xFFFF
CONTRAST_LIMIT = 1 << 17   # a contrast difference this large always passes

# TIMING IN CORE CYCLES
UPDATE_DELAY = 7          # fold entry to loop update
REPLAY_DELAY = 3          # crossing photon's update to its fold under a loaded set
DIVIDE_LATENCY = 50       # window close to the reciprocal write
ACQUISITION_LATENCY = 333  # window close to the grid move: 3 + 330
PACER_MARGIN = 16384 << 16
ESTIMATE_BITS = 44        # the pacer's estimate, 40.4 LSB

LOG2 = (0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244)


def symbol_slots(m):
    return m + m // 4


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_difference(a, b):
    """(a - b) modulo 2^24, taken as a signed 24-bit number."""
    return wrap_signed(a - b, 24)


def saturate_c(value):
    return max(-C_LIMIT, min(C_LIMIT, value))


def racc_of(pq):
    return ((1 << 76) + pq // 2) // pq


def r_of(racc):
    return (racc + (1 << 15)) >> 16


def period_to_pq(period):
    return int(round(period * (1 << 20)))


# FOLD

@dataclass
class Fold:
    offset: int
    in_range: bool
    slot_absolute: int = 0
    fraction: int = 0
    k: int = 0
    slot: int = 0
    symbol: int = 0
    bin: int = 0
    error: int = 0
    symbol_start: int = 0
    pq: int = 0               # Pq and R of the entry cycle, carried to the update
    r: int = 0


def fold(t, n_ref, b, c, racc, pq, m):
    """Fold one tag against the tracker state (N, B, C, Racc, Pq)."""
    offset = wrap_signed((t << 16) - b - c, B_BITS)
    r = r_of(racc)
    if offset < OFFSET_LOW or offset >= OFFSET_HIGH:
        return Fold(offset, False, pq=pq, r=r)
    s_total = symbol_slots(m)
    position = ((offset >> 8) * r) >> 32
    slot_absolute = position >> 16
    fraction = position & 0xFFFF
    k = slot_absolute // s_total
    slot = slot_absolute - k * s_total
    symbol_start = (b + ((k * s_total * pq) >> 4)) & ((1 << B_BITS) - 1)
    return Fold(offset, True, slot_absolute, fraction, k, slot,
                (n_ref + k) % SYMBOL_MODULUS, fraction >> 13, fraction - (1 << 15),
                symbol_start, pq, r)


def loop_step(c, pq, racc, error, kp, ki, fold_pq, fold_r):
    """Loop filter of one data-slot photon: returns new (C, Pq, Racc).

    The steps come from the Pq and R that the photon's fold used (fold_pq,
    fold_r) and are added to C, Pq and Racc of the update cycle, which may
    hold updates that landed while the photon was in flight.
    A rate step that would take Pq outside its range is taken by neither
    Pq nor Racc, so that the clamp cannot pull the two apart."""
    u = error * fold_pq
    if kp:
        c = saturate_c(c + (u >> (20 + kp)))
    if ki:
        pq_next = pq + (u >> (16 + ki))
        if PQ_MIN <= pq_next <= PQ_MAX:
            racc = racc - ((error * fold_r) >> ki)
            pq = pq_next
    return c, pq, racc


def pacer_step(n_ref, b, pq, m):
    return (n_ref + 1) % SYMBOL_MODULUS, (b + ((symbol_slots(m) * pq) >> 4)) & ((1 << B_BITS) - 1)


# HISTOGRAM AND EVENTS

def histogram_word_index(slot, bin_index):
    return slot * 4 + (bin_index >> 1)


def histogram_words(counts):
    """The 320 words of a histogram copy from counts[slot][bin]."""
    words = [0] * HISTOGRAM_WORDS
    for slot in range(counts.shape[0]):
        for bin_index in range(8):
            shift = 16 * (bin_index & 1)
            words[histogram_word_index(slot, bin_index)] |= int(counts[slot, bin_index]) << shift
    return words


def event_value(symbol, slot):
    return ((symbol & 0x1FF) << 7) | (slot & 0x7F)


def event_words(events):
    """Pack 16-bit events two per word, first in bits 15:0, odd tail padded."""
    values = list(events)
    if len(values) % 2:
        values.append(PAD_EVENT)
    return [values[i] | (values[i + 1] << 16) for i in range(0, len(values), 2)]


# FLUX ESTIMATE AND LLR TABLE

@dataclass
class Estimate:
    data: int
    guard: int
    signal: int
    rho: int = 0
    log2_value: int = 0
    ln_value: int = 0
    per_symbol: int = 0
    llr: tuple = ()
    table: int = 0

    @property
    def has_signal(self):
        return self.signal > 0


def leading_one(x):
    return x.bit_length() - 1


def log2_fixed(x):
    p = leading_one(x)
    mantissa = (x >> (p - 4)) % 16
    return (p - 8) * 256 + LOG2[mantissa]


def pack_table(llr):
    table = 0
    for k, value in enumerate(llr):
        table |= (value & 7) << (3 * k)
    return table


def unpack_table(table):
    return tuple(wrap_signed((table >> (3 * k)) & 7, 3) for k in range(8))


def estimate(counts, m, window_log2, scale):
    """Signal and background rates and the LLR table of one closed window."""
    counts = np.asarray(counts, dtype=np.int64)
    s_total = symbol_slots(m)
    guard_slots = m // 4
    data = int(counts[:m].sum())
    guard = int(counts[m:s_total].sum())
    guard_floor = max(guard, 1)
    signal = data - 4 * guard_floor
    result = Estimate(data, guard, signal)
    if signal <= 0:
        return result
    result.rho = min((guard_slots * signal * 256) // guard_floor, (1 << 24) - 1)
    result.log2_value = log2_fixed(result.rho + 256)
    result.ln_value = (result.log2_value * 177) >> 8
    result.per_symbol = (signal * 256) >> window_log2
    llr = []
    for k in range(8):
        value = k * result.ln_value - result.per_symbol
        llr.append(max(-4, min(3, (value * (1 << scale) + 128) >> 8)))
    result.llr = tuple(llr)
    result.table = pack_table(llr)
    return result


def llr_of_count(table, count):
    return unpack_table(table)[min(count, 7)]


# ACQUISITION SEARCH

@dataclass
class Acquisition:
    guard_start: int
    peak_bin: int
    a16: int
    margin: bool
    contrast: bool
    locks: bool = False

    @property
    def passed(self):
        return self.margin and self.contrast


def guard_sums(slot_sums, guard_slots):
    """Sum of the G slots from every start s (indices modulo S), along the last axis."""
    q = np.asarray(slot_sums, dtype=np.int64)
    s_total = q.shape[-1]
    extended = np.concatenate([q, q[..., :guard_slots]], axis=-1)
    running = np.cumsum(extended, axis=-1)
    running = np.concatenate([np.zeros(q.shape[:-1] + (1,), dtype=np.int64), running], axis=-1)
    return running[..., guard_slots:guard_slots + s_total] - running[..., :s_total]


def guard_start(slot_sums, guard_slots):
    """Start of the smallest guard sum, the smallest start on a tie."""
    return np.argmin(guard_sums(slot_sums, guard_slots), axis=-1)


def _slot_at(q, index):
    return np.take_along_axis(q, (index % q.shape[-1])[..., None], axis=-1)[..., 0]


NEIGHBOUR_BOUND = 8   # squared difference over its variance


def guard_margin(slot_sums, g, guard_slots):
    """Each neighbouring guard sum's excess over the best squares to more than 8 times its variance."""
    q = np.asarray(slot_sums, dtype=np.int64)
    g = np.asarray(g, dtype=np.int64)
    before, last = _slot_at(q, g - 1), _slot_at(q, g + guard_slots - 1)
    after, first = _slot_at(q, g + guard_slots), _slot_at(q, g)
    left = before - last
    right = after - first
    return ((left > 0) & (right > 0) & (left * left > NEIGHBOUR_BOUND * (before + last))
            & (right * right > NEIGHBOUR_BOUND * (after + first)))


def guard_contrast(slot_sums, g, guard_slots):
    """The slots outside the gap exceed those in it by more than five standard deviations."""
    q = np.asarray(slot_sums, dtype=np.int64)
    g = np.asarray(g, dtype=np.int64)
    total = q.sum(axis=-1)
    smallest = _slot_at(guard_sums(q, guard_slots), g)
    difference = total - 5 * smallest
    variance = total + 15 * smallest
    return (difference > 0) & ((difference >= CONTRAST_LIMIT)
                               | (difference * difference > 25 * variance))


def acquisition_search(counts, m):
    counts = np.asarray(counts, dtype=np.int64)
    s_total = symbol_slots(m)
    guard_slots = m // 4
    slot_sums = counts[:s_total].sum(axis=1)
    bin_sums = counts[:s_total].sum(axis=0)
    best_start = int(guard_start(slot_sums, guard_slots))
    peak = int(np.argmax(bin_sums))
    a16 = ((best_start + guard_slots) % s_total) * 16 + 2 * peak - 7
    return Acquisition(best_start, peak, a16,
                       bool(guard_margin(slot_sums, best_start, guard_slots)),
                       bool(guard_contrast(slot_sums, best_start, guard_slots)))


def grid_move(c, a16, pq):
    return saturate_c(c + ((a16 * pq) >> 8))


# TRACKER, WINDOWS AND LLR STREAM

@dataclass
class Settings:
    m: int = 16
    window_log2: int = 7
    scale: int = 0
    period: float = 217.0
    origin: int = 0

    def pq(self):
        return period_to_pq(self.period)


@dataclass
class Control:
    track: bool = False
    acquire: bool = False
    freeze: bool = False
    fixed: bool = False
    pacer: bool = False
    kp: int = 0
    ki: int = 0
    table_fixed: int = 0
    cycle_lsb: int = 0x43D1   # 12.4 fixed point


@dataclass
class Photon:
    tag: int
    cycle: object
    fold: Fold
    status: str = "pending"   # folded, late, range
    window: int = -1
    uncertain: bool = False
    gains: tuple = None       # KP and KI of its loop step


@dataclass
class Window:
    index: int
    start: int
    m: int
    window_log2: int
    scale: int
    acquisition: bool
    frozen: bool
    expand: bool
    counts: np.ndarray
    events: list = field(default_factory=list)
    photons: int = 0
    closed: bool = False
    close_cycle: object = None
    estimate: object = None
    acquisition_result: object = None
    table: int = 0

    @property
    def length(self):
        return 1 << self.window_log2

    @property
    def end(self):
        return (self.start + self.length) % SYMBOL_MODULUS


class Tracker:
    """Slot tracker, symbol folder and flux estimator of one running set.

    Photons are fed in tag order with their fold-entry core cycle, at most
    one per cycle. Without cycles the tracker runs open loop: TRACK,
    ACQUIRE and PACER must be off, and every photon sees the updates of
    every earlier one."""

    def __init__(self, settings, control=None, divide_latency=DIVIDE_LATENCY,
                 acquisition_latency=ACQUISITION_LATENCY):
        self.settings = settings
        self.control = control or Control()
        self.divide_latency = divide_latency
        if acquisition_latency <= UPDATE_DELAY:
            raise ValueError("the grid move lands at least one cycle after it enters the fold")
        self.acquisition_latency = acquisition_latency

        self.n_ref = 0
        self.b = (settings.origin << 16) & ((1 << B_BITS) - 1)
        self.c = 0
        self.pq = settings.pq()
        if not PQ_MIN <= self.pq <= PQ_MAX:
            raise ValueError("slot period outside 217.0 to 4096 LSB")
        self.racc = racc_of(self.pq)
        self.latest_table = 0
        self.locked = not self.control.acquire
        self.candidate = None       # (g, M) of the last passing search
        self.confirmed = False      # the passing search before it had the same g and M
        self.range_flag = False
        self.photon_count = 0
        self.late_count = 0

        self.windows = []
        self.photons = []
        self.pending_updates = []   # (update cycle, photon), in cycle order
        self.scheduled = []         # heap of (cycle, order, kind, payload)
        self.schedule_order = 0
        self.divide_pending = False
        self.pending_set = None
        self.cycle_mode = None
        self.current_cycle = 0
        self.last_entry = None
        self.last_given = None
        self.replay_end = None
        self.word_cycle = None      # cycle of the newest configuration word
        self.gain_history = [(None, self.control.kp, self.control.ki)]   # (first cycle held, KP, KI)
        self.newest_tag = None
        self.newest_cycle = None
        self.recent_views = []
        self._open_window(0, acquisition=self.control.acquire)

    # WINDOWS

    def _open_window(self, start, acquisition):
        s = self.settings
        window = Window(len(self.windows), start, s.m, s.window_log2, s.scale,
                        acquisition, self.control.freeze,
                        self.locked and not acquisition,
                        np.zeros((symbol_slots(s.m), 8), dtype=np.int64))
        self.windows.append(window)

    @property
    def open_window(self):
        return self.windows[-1]

    def _close_reached(self, cycle, photon=None):
        passed = False
        while symbol_difference(self.n_ref, self.open_window.end) >= 0:
            window = self.open_window
            passed = passed or (window.photons > 0 and not window.frozen)
            self._close_window(cycle, restart=False)

        # A photon that closes a window with a pass, W/8 or more symbols into
        # its own window, freezes that window, so the next pass never waits.
        window = self.open_window
        if passed and photon is not None:
            if symbol_difference(photon.fold.symbol, window.start) >= window.length // 8:
                window.frozen = True

    def _close_window(self, cycle, restart):
        window = self.open_window
        window.closed = True
        window.close_cycle = cycle

        # table and search
        if window.photons and not window.frozen:
            window.estimate = estimate(window.counts, window.m, window.window_log2, window.scale)
            if window.estimate.has_signal and not self.control.fixed:
                self.latest_table = window.estimate.table
        window.table = self.control.table_fixed if self.control.fixed else self.latest_table
        # A restart, or a set load that restarts or ends the search, discards this window's result.
        searching = window.acquisition
        discarded = (restart and self.control.acquire) or (
            self.pending_set is not None and (self._set_changes(self.pending_set) or not self.control.acquire))
        if window.acquisition and window.photons and not window.frozen:
            result = acquisition_search(window.counts, window.m)
            window.acquisition_result = result
            if result.passed and not discarded:
                repeat = self.candidate == (result.guard_start, window.m)
                if repeat and self.confirmed:
                    result.locks = True
                    self._schedule(cycle, self.acquisition_latency - UPDATE_DELAY, "grid", result.a16)
                    searching = False
                else:
                    self.candidate = (result.guard_start, window.m)
                    self.confirmed = repeat

        # set load or reciprocal renewal
        if self.pending_set is not None:
            searching = self._load_set(searching)
        elif not self.divide_pending:
            self.divide_pending = True
            self._schedule(cycle, self.divide_latency, "divide", (racc_of(self.pq), self.racc))

        if restart and self.control.acquire:
            self.locked = False
            self.candidate = None
            self.confirmed = False
            searching = True
        self._open_window(window.end, acquisition=searching)

    def _load_set(self, searching):
        """Load the pending set; returns whether the next window searches."""
        settings = self.pending_set
        self.pending_set = None
        changed = self._set_changes(settings)
        if settings.m != self.settings.m:
            self.candidate = None
            self.confirmed = False
        self.settings = settings
        self.pq = settings.pq()
        self.racc = racc_of(self.pq)
        self.scheduled = [item for item in self.scheduled if item[2] != "divide"]
        heapq.heapify(self.scheduled)
        self.divide_pending = False

        # A set that ends or restarts the search cancels a grid move still due,
        # and one that entered the fold after the crossing photon.
        if changed or not self.control.acquire:
            self.scheduled = [item for item in self.scheduled if item[2] not in ("grid", "move")]
            heapq.heapify(self.scheduled)
        if not self.control.acquire:
            self.locked = True
            return False
        if changed:
            self.locked = False
            return True
        return searching

    def _set_changes(self, settings):
        return settings.m != self.settings.m or settings.pq() != self.settings.pq()

    def _schedule(self, cycle, delay, kind, payload):
        if cycle is None:
            if kind == "divide":
                quotient, racc_close = payload
                self.racc += quotient - racc_close
                self.divide_pending = False
            return
        self.schedule_order += 1
        heapq.heappush(self.scheduled, (cycle + delay, self.schedule_order, kind, payload))

    # ONE CYCLE

    def _cycle(self, cycle, photon, pacer_due):
        """Every state change of one core cycle, then the window closes."""
        self.current_cycle = cycle
        grid_step = 0
        divide = None
        moved = False
        while self.scheduled and self.scheduled[0][0] == cycle:
            _, _, kind, payload = heapq.heappop(self.scheduled)
            if kind == "grid":
                self._schedule(cycle, UPDATE_DELAY, "move", (payload, (payload * self.pq) >> 8))
            elif kind == "move":
                grid_step += payload[1]
                moved = True
            else:
                divide = payload

        rate_step = None
        restart = False
        folded = False
        c_entry = self.c
        loading = self.pending_set is not None
        if photon is not None:
            rate_step, restart, folded = self._photon_update(photon)
        elif pacer_due:
            self.n_ref, self.b = pacer_step(self.n_ref, self.b, self.pq, self.settings.m)

        # accumulators
        if rate_step is not None:
            self.pq, self.racc = rate_step
        if grid_step:
            self.c = saturate_c(self.c + grid_step)
        if divide is not None:
            quotient, racc_close = divide
            self.racc += quotient - racc_close
            self.divide_pending = False
        if moved:
            self.locked = True

        # windows
        if restart:
            self._close_window(cycle, restart=True)
        self._close_reached(cycle, photon if folded else None)
        if folded and loading and self.pending_set is None:
            self._replay(cycle, photon, c_entry)
        elif folded:
            self._record(photon)

    def _replay(self, cycle, photon, c_entry):
        """A photon whose crossing loaded the set keeps its close and its move
        of N and B, and folds again under the new set with every photon that
        entered after it. The grid move that entered behind them enters again
        after them."""
        self.c = c_entry
        self.photon_count -= 1
        photon.status = None
        photon.gains = None
        replayed = [photon] + [item[1] for item in self.pending_updates]
        self.pending_updates = []
        entry = cycle + REPLAY_DELAY
        for record in replayed:
            record.cycle = entry
            record.fold = self._fold_now(record.tag)
            self.pending_updates.append((entry + UPDATE_DELAY, record))
            entry += 1
        moves = [item for item in self.scheduled if item[2] == "move"]
        if moves:
            self.scheduled = [item for item in self.scheduled if item[2] != "move"]
            for move in moves:
                self._schedule(entry, UPDATE_DELAY, "move", (move[3][0], (move[3][0] * self.pq) >> 8))
                entry += 1
            heapq.heapify(self.scheduled)
        grids = [item for item in self.scheduled if item[2] == "grid" and item[0] < entry]
        if grids:
            self.scheduled = [item for item in self.scheduled if item not in grids]
            for grid in grids:
                self._schedule(entry, 0, "grid", grid[3])
                entry += 1
            heapq.heapify(self.scheduled)
        self.replay_end = entry - 1
        self.last_entry = max(self.last_entry, self.replay_end)

    def _photon_update(self, photon):
        result = photon.fold
        if not result.in_range:
            photon.status = "range"
            self.range_flag = True
            self.b = ((photon.tag << 16) - (result.pq >> 5)) & ((1 << B_BITS) - 1)
            self.c = 0
            self.n_ref = self.open_window.end
            self.newest_tag = None
            self.newest_cycle = None
            return None, True, False

        if 0 < (self.open_window.start - result.symbol) % SYMBOL_MODULUS <= (1 << 23):
            photon.status = "late"
            self.late_count += 1
            return None, False, False

        photon.status = "folded"
        self.photon_count += 1
        if symbol_difference(result.symbol, self.n_ref) > 0:
            self.n_ref = result.symbol
            self.b = result.symbol_start
        rate_step = None
        if self.control.track and result.slot < self.settings.m:
            kp, ki = self._gains()

            # Until the grid move lands, the search runs and LOCKED is clear,
            # and the update steps C alone.
            if not self.locked:
                ki = 0
            self.c, pq, racc = loop_step(self.c, self.pq, self.racc, result.error,
                                         kp, ki, result.pq, result.r)
            photon.gains = (kp, ki)
            rate_step = (pq, racc)
        return rate_step, False, True

    def _gains(self):
        """KP and KI of an update in the current cycle: the gain shifts are
        formed in the cycle before the update, from the gains held then."""
        if not self.cycle_mode or len(self.gain_history) == 1:
            return self.control.kp, self.control.ki
        gains = self.gain_history[0][1:]
        for first, kp, ki in self.gain_history[1:]:
            if first <= self.current_cycle - 1:
                gains = (kp, ki)
        return gains

    def _record(self, photon):
        result = photon.fold
        window = self.open_window
        photon.window = window.index
        window.photons += 1
        if not window.frozen:
            count = window.counts[result.slot, result.bin]
            window.counts[result.slot, result.bin] = min(COUNT_MAX, count + 1)
        if result.slot < window.m:
            window.events.append(event_value(result.symbol, result.slot))

    # CYCLE STEPPING

    def _pacer_cycle(self):
        """First cycle from now on in which the pacer advances, or None."""
        if not self.control.pacer or self.newest_cycle is None:
            return None
        s_total = symbol_slots(self.settings.m)
        threshold = self.b + self.c + ((s_total * self.pq) >> 4) + PACER_MARGIN
        base = wrap_signed(((self.newest_tag * 16) << 12) - threshold, B_BITS)
        step = self.control.cycle_lsb << 12
        if base <= 0 and step == 0:
            return None
        first = self.newest_cycle if base > 0 else self.newest_cycle + (-base) // step + 1
        return max(first, self.last_entry + UPDATE_DELAY + 1, self.current_cycle)

    def _run_until(self, limit):
        """Run every cycle before limit in which something happens."""
        while True:
            candidates = []
            if self.pending_updates:
                candidates.append(self.pending_updates[0][0])
            if self.scheduled:
                candidates.append(self.scheduled[0][0])
            pacer = self._pacer_cycle()
            if pacer is not None:
                candidates.append(pacer)
            if not candidates:
                return
            cycle = min(candidates)
            if cycle >= limit:
                return
            photon = None
            if self.pending_updates and self.pending_updates[0][0] == cycle:
                photon = self.pending_updates.pop(0)[1]
            self._cycle(cycle, photon, pacer == cycle)
            self.current_cycle = cycle + 1

    # FEEDING

    def photon(self, tag, cycle=None):
        """Feed one photon tag (40 bits) that enters the fold in the given cycle.

        A photon given the entry cycle of a grid move enters one cycle later,
        one given a cycle taken by a set load's replay enters after it, and
        the record holds the cycle in which it entered."""
        tag &= (1 << TAG_BITS) - 1
        if self.cycle_mode is None:
            self.cycle_mode = cycle is not None
            if not self.cycle_mode and (self.control.track or self.control.acquire
                                        or self.control.pacer):
                raise ValueError("open-loop feeding needs TRACK, ACQUIRE and PACER off")
        if self.cycle_mode != (cycle is not None):
            raise ValueError("feed every photon with a cycle, or none")

        if not self.cycle_mode:
            record = Photon(tag, None, self._fold_now(tag))
            record.uncertain = any(self._differs(record.fold, view, tag)
                                   for view in self.recent_views)
            self.recent_views = ([(self.n_ref, self.b)] + self.recent_views)[:UPDATE_DELAY]
            self.photons.append(record)
            rate_step, restart, folded = self._photon_update(record)
            if restart:
                self._close_window(None, restart=True)
            self._close_reached(None, record if folded else None)
            if folded:
                self._record(record)
            return record

        if self.last_given is not None and cycle <= self.last_given:
            raise ValueError("at most one photon per cycle, in cycle order")
        if self.word_cycle is not None and cycle <= self.word_cycle + 1:
            raise ValueError("no photon enters in the cycle of a configuration word or the one after it")
        self.last_given = cycle
        self._run_until(cycle)

        # Photons wait in the link FIFO while a set load replays the fold.
        if self.last_entry is not None and cycle <= self.last_entry:
            cycle = self.last_entry + 1
            self._run_until(cycle)

        # The grid move takes the fold entry of its cycle, and the photon
        # waits in the link FIFO for the next one.
        if any(item[0] == cycle and item[2] == "grid" for item in self.scheduled):
            cycle += 1
            self._run_until(cycle)

        self.current_cycle = cycle
        record = Photon(tag, cycle, self._fold_now(tag))
        self.photons.append(record)
        self.pending_updates.append((cycle + UPDATE_DELAY, record))
        self.last_entry = cycle
        self.newest_tag = tag
        self.newest_cycle = cycle
        return record

    def _fold_now(self, tag):
        return fold(tag, self.n_ref, self.b, self.c, self.racc, self.pq, self.settings.m)

    def _differs(self, result, view, tag):
        other = fold(tag, view[0], view[1], self.c, self.racc, self.pq, self.settings.m)
        return (other.in_range, other.symbol, other.slot, other.bin) != (
            result.in_range, result.symbol, result.slot, result.bin)

    def rollover(self, epoch, cycle):
        """A rollover word reaching the tracker in the given cycle."""
        self._run_until(cycle)
        start = (epoch & 0xFFFF) << 24

        # Earlier is decided modulo 2^44, so a rollover at the wrap of the
        # 40-bit time moves an estimate in the old epoch. With no estimate set
        # since the start, the rollover sets it.
        if self.newest_cycle is not None:
            estimate16 = self.newest_tag * 16 + self.control.cycle_lsb * (cycle - self.newest_cycle)
            if wrap_signed(estimate16 - start * 16, ESTIMATE_BITS) >= 0:
                return
        self.newest_tag = start
        self.newest_cycle = cycle

    def write(self, cycle=None, **fields):
        """Live control write by a configuration word that leaves the link FIFO
        in the given cycle. The register holds the new value from the next
        cycle on, and the tracker takes no word in that cycle. A loop update
        takes KP and KI from the cycle before its own, so a GAIN write sets the
        gains of the updates from cycle + 2 on."""
        for name in fields:
            if not hasattr(self.control, name):
                raise AttributeError(name)
        if cycle is not None:
            if self.last_entry is not None and cycle <= self.last_entry:
                raise ValueError("a configuration word takes a cycle of its own, in cycle order")
            self._run_until(cycle + 1)
            self.word_cycle = cycle
        for name, value in fields.items():
            setattr(self.control, name, value)
        if "kp" in fields or "ki" in fields:
            first = cycle + 1 if cycle is not None else self.current_cycle
            self.gain_history.append((first, self.control.kp, self.control.ki))

    def apply(self, settings):
        """A set that loads at the next window close."""
        self.pending_set = settings

    def run_until(self, cycle):
        self._run_until(cycle)
        self.current_cycle = max(self.current_cycle, cycle)

    def drain(self):
        """Run until every photon update and scheduled write has happened."""
        if not self.cycle_mode:
            return
        while self.pending_updates or self.scheduled:
            last = max([c for c, _ in self.pending_updates] + [c for c, *_ in self.scheduled])
            self._run_until(last + 1)

    # RESULTS

    def r(self):
        return r_of(self.racc)

    def closed_windows(self):
        return [w for w in self.windows if w.closed]

    def window_llrs(self, window):
        """LLR of every data slot of a closed window, as [symbol][slot]."""
        counts = np.zeros((window.length, window.m), dtype=np.int64)
        for value in window.events:
            symbol = ((value >> 7) - window.start) % 512
            counts[symbol, value & 0x7F] += 1
        table = np.array(unpack_table(window.table), dtype=np.int64)
        return table[np.minimum(counts, 7)]

    def llr_stream(self):
        """(window, LLRs) of every closed window that is expanded, in order."""
        for window in self.closed_windows():
            if window.expand:
                yield window, self.window_llrs(window)


def llr_words(llrs):
    """Link words of one window: (sof, data) per eight slots of a symbol."""
    words = []
    for symbol in llrs:
        for j in range(len(symbol) // 8):
            data = 0
            for i in range(8):
                data |= (int(symbol[8 * j + i]) & 7) << (3 * i)
            words.append((j == 0, data))
    return words
