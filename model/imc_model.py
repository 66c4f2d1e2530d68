# WARTHOG-IMC reference model

LANES = 4
STATES = 256
LFSR_MASK = 0xB400
LFSR_SEED = 0xACE1
ID_BASE = 0x494D0000

TAP_BASE = 0x0000
AVG_BASE = 0x8000
CTRL_ADDR = 0xC000
STEP_ADDR = 0xC004
ID_ADDR = 0xC014
CTRL_MASK = 0x77F3

# Latencies in edges, from a block's capture, a command, a registered change or a load request
TAPS_SAMPLED = 1
OUTPUT_LATENCY = 6
CORR_TO_AVERAGE = 13
AVERAGE_TO_TAP_STORE = 7
TUNE_TO_LOAD = 2
LOAD_TO_WORKING = 2
UPDATE_TO_WORKING = 3
LOAD_GUARD = 8
LOAD_LANDED_BY = 6


class ModelError(Exception):
    pass


# Arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fir_output(taps, samples):
    """Corrected sample of one lane: taps[t] applies to samples[t] = x(4m + p - t)."""
    sum_i = 0
    sum_q = 0
    for (m_ii, m_iq, m_qi, m_qq), (x_i, x_q) in zip(taps, samples):
        sum_i += m_ii * x_i + m_iq * x_q
        sum_q += m_qi * x_i + m_qq * x_q
    return (saturate(round_shift(sum_i, 12), 14), saturate(round_shift(sum_q, 12), 14))


def image_products(y, y_lag):
    c = y[0] * y_lag[0] - y[1] * y_lag[1]
    d = y[0] * y_lag[1] + y[1] * y_lag[0]
    return c, d


def window_scale(total, window):
    return saturate(round_shift(total, window + 12), 16)


def lfsr_advance(lfsr):
    return (lfsr >> 1) ^ (LFSR_MASK if lfsr & 1 else 0)


def dither_value(lfsr, field, smooth):
    rotation = field % 16
    rotated = ((lfsr >> rotation) | (lfsr << (16 - rotation))) & 0xFFFF
    return rotated & ((1 << smooth) - 1)


def average_update(average, corr, gain, smooth, dither):
    scaled = saturate(round_shift(corr << gain, 4), 12)
    step = (scaled - average + dither) >> smooth
    return saturate(average + step, 12)


def field_index(lane, tap, component, taps):
    return (lane * taps + tap) * 2 + component


def hadamard(p, j):
    return -1 if bin(p & j).count("1") % 2 else 1


def combine(averages, steps):
    """Cross-lane update (c' or d') of one tap and component from the four lanes' averages."""
    images = [sum(hadamard(p, j) * averages[p] for p in range(LANES)) for j in range(LANES)]
    scaled = [round_shift(images[j], steps[j]) for j in range(LANES)]
    return [saturate(round_shift(sum(hadamard(p, j) * scaled[j] for j in range(LANES)), 2), 16)
            for p in range(LANES)]


def tap_update(tap, c, d):
    m_ii, m_iq, m_qi, m_qq = tap
    return (saturate(m_ii - c, 16), saturate(m_iq - d, 16),
            saturate(m_qi - d, 16), saturate(m_qq + c, 16))


def merge_deltas(waiting, arriving):
    return tuple((saturate(c0 + c1, 16), saturate(d0 + d1, 16))
                 for (c0, d0), (c1, d1) in zip(waiting, arriving))


# Word formats

def pack_taps(taps):
    word = 0
    for t, coefficients in enumerate(taps):
        for j, value in enumerate(coefficients):
            word |= (value & 0xFFFF) << (64 * t + 16 * j)
    return word


def unpack_taps(word, taps):
    return tuple(tuple(to_signed(word >> (64 * t + 16 * j), 16) for j in range(4))
                 for t in range(taps))


def pack_averages(fields):
    word = 0
    for f, value in enumerate(fields):
        word |= (value & 0xFFF) << (12 * f)
    return word


def unpack_averages(word, taps):
    return [to_signed(word >> (12 * f), 12) for f in range(8 * taps)]


def split_words(word, count):
    return [(word >> (32 * w)) & 0xFFFFFFFF for w in range(count)]


def join_words(words):
    return sum(w << (32 * i) for i, w in enumerate(words))


def tap_address(lane, state, word):
    return TAP_BASE | (lane << 13) | (state << 5) | (word << 2)


def average_address(state, word):
    return AVG_BASE | (state << 6) | (word << 2)


def ctrl_value(adapt, update, window, smooth, gain):
    return int(adapt) | (int(update) << 1) | (window << 4) | (smooth << 8) | (gain << 12)


def step_value(steps):
    return sum(mu << (4 * j) for j, mu in enumerate(steps))


# Cycle-level model of warthog_imc

class Window:
    def __init__(self, state, taps):
        self.state = state
        self.count = 0
        self.sum_c = [[0] * taps for _ in range(LANES)]
        self.sum_d = [[0] * taps for _ in range(LANES)]


class WarthogImc:
    """The block at its ports, one call of clock_edge() per clk_sample edge of the run.

    Software accesses are applied at once (setup before the run, reads after it).
    The state at construction is the run's initial state: tune_state held from
    reset and loaded, no valid block seen, no window open, no command in flight.
    Reset and BIST are not modelled inside a run.
    """

    def __init__(self, taps=2, tune_state=0):
        if not 1 <= taps <= 3:
            raise ModelError("TAPS must be 1 to 3")
        self.taps = taps
        self.tap_sram = [dict() for _ in range(LANES)]
        self.avg_sram = {}
        self.tap_staging = [[0] * (2 * taps) for _ in range(LANES)]
        self.avg_staging = [0] * (3 * taps)
        self.ctrl = 0x0010
        self.step = 0
        self.lfsr = LFSR_SEED
        self.edge = 0

        # tuning state and working registers
        self.tune_registered = tune_state
        self.tune_sent = tune_state
        self.working = [tuple((0, 0, 0, 0) for _ in range(taps)) for _ in range(LANES)]
        self.working_state = tune_state

        # sample path
        self.captured = None
        self.previous_x = [(0, 0)] * LANES
        self.previous_y = [(0, 0)] * LANES
        self.output_schedule = {}
        self.dec_valid = 0
        self.dec_data = [(0, 0)] * LANES
        self.window = None
        self.qualified_from = 0

        # tap store
        self.load_arrivals = {}
        self.update_arrivals = {}
        self.load_waiting = None
        self.updates_waiting = []
        self.last_tap_command = None
        self.tap_issues = set()
        self.working_landings = {}

        # average store
        self.corr_arrivals = {}
        self.corr_waiting = None
        self.avg_issues = set()

        self.log = []
        self.load_requests = []
        self.load_landings = []
        self.counts = {"windows": 0, "discarded": 0, "guarded_blocks": 0,
                       "average_updates": 0, "corr_waited": 0, "corr_replaced": 0,
                       "load_requests": 0, "loads": 0, "loads_replaced": 0,
                       "tap_updates": 0, "updates_waited": 0, "updates_merged": 0,
                       "longest_update_wait": 0}

    # registers

    @property
    def adapt(self):
        return self.ctrl & 1

    @property
    def update(self):
        return (self.ctrl >> 1) & 1

    @property
    def window_k(self):
        return (self.ctrl >> 4) & 0xF

    @property
    def smooth(self):
        return (self.ctrl >> 8) & 7

    @property
    def gain(self):
        return (self.ctrl >> 12) & 7

    @property
    def steps(self):
        return [(self.step >> (4 * j)) & 0xF for j in range(LANES)]

    # software port

    def write(self, address, data):
        if address < AVG_BASE:
            lane, state, word = (address >> 13) & 3, (address >> 5) & 0xFF, (address >> 2) & 7
            if word >= 2 * self.taps:
                raise ModelError(f"tap word {word} beyond the state word")
            self.tap_staging[lane][word] = data
            if word == 2 * self.taps - 1:
                self._commit_taps(lane, state)
        elif address < CTRL_ADDR:
            state, word = (address >> 6) & 0xFF, (address >> 2) & 0xF
            if word >= 3 * self.taps:
                raise ModelError(f"average word {word} beyond the state word")
            self.avg_staging[word] = data
            if word == 3 * self.taps - 1:
                self.avg_sram[state] = unpack_averages(join_words(self.avg_staging), self.taps)
        elif address == CTRL_ADDR:
            data &= CTRL_MASK
            window = min(12, max(1, (data >> 4) & 0xF))
            self.ctrl = (data & ~0xF0) | (window << 4)
        elif address == STEP_ADDR:
            self.step = data & 0xFFFF
        else:
            raise ModelError(f"write to {address:04x} is not modelled")

    def _commit_taps(self, lane, state):
        taps = unpack_taps(join_words(self.tap_staging[lane]), self.taps)
        self.tap_sram[lane][state] = taps
        if state == self.working_state:
            self.working[lane] = taps

    def read(self, address):
        if address < AVG_BASE:
            lane, state, word = (address >> 13) & 3, (address >> 5) & 0xFF, (address >> 2) & 7
            return split_words(pack_taps(self.tap_sram[lane][state]), 2 * self.taps)[word]
        if address < CTRL_ADDR:
            state, word = (address >> 6) & 0xFF, (address >> 2) & 0xF
            return split_words(pack_averages(self.avg_sram[state]), 3 * self.taps)[word]
        if address == CTRL_ADDR:
            return self.ctrl
        if address == STEP_ADDR:
            return self.step
        if address == ID_ADDR:
            return ID_BASE + self.taps
        raise ModelError(f"read of {address:04x} is not modelled")

    # one clk_sample edge

    def clock_edge(self, tune_state, valid, samples):
        """Drive the ports before this edge; returns (dec_valid, dec samples) after it."""
        e = self.edge
        self._land_working(e)
        self._sample_tune_load(e)
        self._tap_store(e)
        self._average_store(e)

        # Send tune_load one edge after the registered state differs from the one last sent
        if self.tune_registered != self.tune_sent:
            self.tune_sent = self.tune_registered
            self.load_arrivals[e - 1 + TUNE_TO_LOAD] = self.tune_sent
        self.tune_registered = tune_state
        block = self.captured
        self.captured = (valid, [tuple(s) for s in samples])

        # Filter the block captured at the previous edge with the taps held after this edge
        if block is not None and block[0]:
            self._filter_block(e - TAPS_SAMPLED, block[1])

        output = self.output_schedule.pop(e, None)
        if output is None:
            self.dec_valid = 0
        else:
            self.dec_valid = 1
            self.dec_data = output
        self.edge += 1
        return self.dec_valid, list(self.dec_data)

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock_edge(self.tune_registered, 0, [(0, 0)] * LANES)

    def busy(self):
        return bool(self.load_arrivals or self.update_arrivals or self.corr_arrivals
                    or self.load_waiting is not None or self.updates_waiting
                    or self.corr_waiting is not None or self.working_landings
                    or self.output_schedule)

    # sample path and correlation

    def _filter_block(self, capture_edge, x):
        taps = self.taps
        edge_1 = capture_edge + TAPS_SAMPLED

        # Put the previous valid block ahead of this one, so index 4 + p - t holds x(4m + p - t)
        stream_x = self.previous_x + x
        y = [fir_output(self.working[p], [stream_x[LANES + p - t] for t in range(taps)])
             for p in range(LANES)]
        self.output_schedule[capture_edge + OUTPUT_LATENCY] = y

        if not self.adapt:
            self._discard_window()
        elif edge_1 < self.qualified_from:
            self.counts["guarded_blocks"] += 1
        else:
            self._accumulate(capture_edge, y)
        self.previous_x = x
        self.previous_y = y

    def _discard_window(self):
        if self.window is not None:
            self.window = None
            self.counts["discarded"] += 1

    def _accumulate(self, capture_edge, y):
        taps = self.taps
        if self.window is None:
            self.window = Window(self.working_state, taps)
        window = self.window

        # Stop on a block of another state, which the load guard must rule out
        if window.state != self.working_state:
            raise ModelError(f"edge {capture_edge + TAPS_SAMPLED}: block filtered in state "
                             f"{self.working_state} joins a window of state {window.state}")
        stream_y = self.previous_y + y
        for p in range(LANES):
            for t in range(taps):
                c, d = image_products(y[p], stream_y[LANES + p - t])
                window.sum_c[p][t] += c
                window.sum_d[p][t] += d
        window.count += 1
        if window.count == 1 << self.window_k:
            k = self.window_k
            corr_c = [[window_scale(s, k) for s in lane] for lane in window.sum_c]
            corr_d = [[window_scale(s, k) for s in lane] for lane in window.sum_d]
            self.corr_arrivals[capture_edge + CORR_TO_AVERAGE] = (window.state, corr_c, corr_d)
            self.counts["windows"] += 1
            self.window = None

    # average store and combiner

    def _average_store(self, e):
        arriving = self.corr_arrivals.pop(e, None)
        if arriving is not None:
            if self.corr_waiting is not None:
                self.counts["corr_replaced"] += 1
            self.corr_waiting = arriving
        if self.corr_waiting is None:
            return
        if not self._may_issue(self.avg_issues, e):
            if arriving is not None:
                self.counts["corr_waited"] += 1
            return
        state, corr_c, corr_d = self.corr_waiting
        self.corr_waiting = None
        self.avg_issues.add(e)
        self.log.append((e, "average", "update", state))
        self._update_averages(e, state, corr_c, corr_d)

    def _update_averages(self, e, state, corr_c, corr_d):
        taps = self.taps
        if state not in self.avg_sram:
            raise ModelError(f"averages of state {state} were never written")
        fields = list(self.avg_sram[state])
        for p in range(LANES):
            for t in range(taps):
                for component, corr in ((0, corr_c[p][t]), (1, corr_d[p][t])):
                    f = field_index(p, t, component, taps)
                    dither = dither_value(self.lfsr, f, self.smooth)
                    fields[f] = average_update(fields[f], corr, self.gain, self.smooth, dither)
        self.avg_sram[state] = fields
        self.lfsr = lfsr_advance(self.lfsr)
        self.counts["average_updates"] += 1

        if not self.update:
            return
        deltas = [[None] * taps for _ in range(LANES)]
        for t in range(taps):
            averages_c = [fields[field_index(p, t, 0, taps)] for p in range(LANES)]
            averages_d = [fields[field_index(p, t, 1, taps)] for p in range(LANES)]
            update_c = combine(averages_c, self.steps)
            update_d = combine(averages_d, self.steps)
            for p in range(LANES):
                deltas[p][t] = (update_c[p], update_d[p])
        self.update_arrivals[e + AVERAGE_TO_TAP_STORE] = (state, [tuple(d) for d in deltas])

    # tap store

    @staticmethod
    def _may_issue(issues, e):
        return (e - 1) not in issues and (e - 3) not in issues

    def _sample_tune_load(self, e):
        state = self.load_arrivals.pop(e, None)
        if state is None:
            return
        window_blocks = self.window.count if self.window is not None else 0
        self.load_requests.append((e, state, window_blocks))
        self.counts["load_requests"] += 1

        # Discard the window in progress in every lane and hold off the blocks of the next 8 edges
        self._discard_window()
        self.qualified_from = e + LOAD_GUARD

        # Replace a load request that has not been issued
        if self.load_waiting is not None:
            self.counts["loads_replaced"] += 1
        self.load_waiting = (state, e)

    def _tap_store(self, e):
        # Add an arriving update into the waiting one of its state, or queue it behind
        arriving = self.update_arrivals.pop(e, None)
        if arriving is not None:
            held = [entry for entry in self.updates_waiting if entry[0] == arriving[0]]
            if held:
                held[0][1] = [merge_deltas(w, a) for w, a in zip(held[0][1], arriving[1])]
                self.counts["updates_merged"] += 1
            elif len(self.updates_waiting) == 2:
                states = [entry[0] for entry in self.updates_waiting]
                raise ModelError(f"edge {e}: update of state {arriving[0]} while updates of "
                                 f"states {states[0]} and {states[1]} wait")
            else:
                self.updates_waiting.append([arriving[0], arriving[1], e])

        # Give the free edge after a load to a waiting update, ahead of the next load
        may_issue = self._may_issue(self.tap_issues, e)
        after_load = (e - 2) in self.tap_issues and self.last_tap_command == "load"
        if may_issue and self.load_waiting is not None and not (after_load and self.updates_waiting):
            self._issue_load(e, *self.load_waiting)
            self.load_waiting = None
        elif may_issue and self.updates_waiting:
            state, deltas, since = self.updates_waiting.pop(0)
            self._issue_update(e, state, deltas)
            self.counts["longest_update_wait"] = max(self.counts["longest_update_wait"], e - since)
        if arriving is not None and any(entry[0] == arriving[0] for entry in self.updates_waiting):
            self.counts["updates_waited"] += 1

        # Stop on a load that can no longer land within 6 edges, since the window guard relies on it
        if self.load_waiting is not None:
            state, request = self.load_waiting
            if e + 1 + LOAD_TO_WORKING > request + LOAD_LANDED_BY:
                raise ModelError(f"edge {e}: load of state {state} requested at edge {request} "
                                 f"cannot land within {LOAD_LANDED_BY} edges of the request")

    # Commands act on the SRAM image in issue order. This is exact because commands of
    # one store issue at least 2 edges apart and the bypass hands on each result.

    def _issue_load(self, e, state, request):
        for lane in range(LANES):
            if state not in self.tap_sram[lane]:
                raise ModelError(f"taps of lane {lane} state {state} were never written")
        data = [self.tap_sram[lane][state] for lane in range(LANES)]
        self.tap_issues.add(e)
        self.last_tap_command = "load"
        self.working_landings[e + LOAD_TO_WORKING] = ("load", state, data)
        self.load_landings.append((request, e, e + LOAD_TO_WORKING))
        self.log.append((e, "tap", "load", state))
        self.counts["loads"] += 1

    def _issue_update(self, e, state, deltas):
        data = []
        for lane in range(LANES):
            taps = self.tap_sram[lane][state]
            new = tuple(tap_update(taps[t], c, d) for t, (c, d) in enumerate(deltas[lane]))
            self.tap_sram[lane][state] = new
            data.append(new)
        self.tap_issues.add(e)
        self.last_tap_command = "update"
        self.working_landings[e + UPDATE_TO_WORKING] = ("update", state, data)
        self.log.append((e, "tap", "update", state))
        self.counts["tap_updates"] += 1

    def _land_working(self, e):
        landing = self.working_landings.pop(e, None)
        if landing is None:
            return
        # An update reaches the working registers only when its state is the loaded one
        kind, state, data = landing
        if kind == "load":
            self.working = list(data)
            self.working_state = state
        elif state == self.working_state:
            self.working = list(data)
