"""Bit-exact cycle model of ric at its ports."""

import bisect
from dataclasses import dataclass, field

import numpy as np

SAMPLES = 2048
PERIOD_CYCLES = 8 * SAMPLES
CANDIDATES = 8
LANES = 4
WEIGHT_MIN = -(1 << 25)
WEIGHT_MAX = (1 << 25) - 1
MAGNITUDE_LIMIT = 2 * 127 * SAMPLES
LANDING = 64

# register offsets
ID = 0x00
CTRL = 0x04
STEP = 0x08
SWEEP = 0x0C
DETECT = 0x10
FORCE = 0x14
STATUS = 0x18
ERRORS = 0x1C
DETECTION = 0x20
HANDOFFS = 0x24
TARGET = 0x28
WEIGHT_SELECT = 0x2C
WEIGHT_I = 0x30
WEIGHT_Q = 0x34

WRITABLE = {CTRL: 0x1, STEP: 0xF0F, SWEEP: 0x3F07FF, DETECT: 0x3FFFFFFF,
            FORCE: 0x07FF0007, WEIGHT_SELECT: 0x77}
RESET_VALUES = {CTRL: 0, STEP: 0x302, SWEEP: 0, DETECT: 0x0C340000, FORCE: 0,
                WEIGHT_SELECT: 0}

HISTORY_BASE = 0x2000
HALF_BASE = 0x4000
STORE_BASE = 0x8000

OP_WRITE = 0x01
OP_READ = 0x02
OP_WRITE_ERROR = 0x03
OP_READ_ERROR = 0x04
OP_BYTE_WRITE = 0x05
OP_READ_EITHER = 0x07
OP_CORE_RESET = 0x10
OP_BUS_RESET = 0x11
OP_END = 0x1F

DISABLED, WAITING, ALIGNING, RUNNING = range(4)


@dataclass(frozen=True)
class Readings:
    """Readings of the open points, kept together so that each can be changed."""

    # n at the aligning cycle includes a wrap of the free-running slot in that cycle
    align_keeps_wrap: bool = False
    # count after a one-sample move on the other side of the target
    other_side_count: int = 1
    # DETECTION.SWEEPS changes at the decision rather than at the end of the sweep
    sweeps_at_decision: bool = True
    # DETECTION.CANDIDATE and LAG while DETECTED is 0 (None keeps the last detection)
    idle_detection_value: int = 0
    # cycles from the copy start to its last write, at most
    copy_cycles: int = 720
    # delay from the start of a switch to the start of a held copy
    held_start_delay: int = 8
    # cycles after a change in which a status or read-back field may still show the old value
    status_lag: int = 16


READINGS = Readings()


class ModelError(Exception):
    pass


@dataclass
class Op:
    cycle: int
    code: int
    address: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    note: str = ''


# arithmetic

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def capture_scale(total, shift):
    if shift > 0:
        total = (total + (1 << (shift - 1))) >> shift
    return clamp(total, -127, 127)


def norm(power):
    return 0 if power <= 1 else (power - 1).bit_length()


def reference_norm(taps):
    return norm(sum(x_i * x_i + x_q * x_q for x_i, x_q in taps))


def scale_update(product, shift):
    if shift <= 0:
        return product << -shift
    return (product + (1 << (shift - 1))) >> shift


def nlms_sample(weights, taps, norm_value, mu_shift, d_i, d_q):
    """One cancelled sample and the updated weights of its antenna."""
    y_i = 0
    y_q = 0
    for (w_i, w_q), (x_i, x_q) in zip(weights, taps):
        h_i = w_i >> 8
        h_q = w_q >> 8
        y_i += h_i * x_i - h_q * x_q
        y_q += h_i * x_q + h_q * x_i
    e_i = clamp(d_i - ((y_i + 128) >> 8), -32768, 32767)
    e_q = clamp(d_q - ((y_q + 128) >> 8), -32768, 32767)

    shift = mu_shift + norm_value - 16
    updated = []
    for (w_i, w_q), (x_i, x_q) in zip(weights, taps):
        p_i = e_i * x_i + e_q * x_q
        p_q = e_q * x_i - e_i * x_q
        updated.append((clamp(w_i + scale_update(p_i, shift), WEIGHT_MIN, WEIGHT_MAX),
                        clamp(w_q + scale_update(p_q, shift), WEIGHT_MIN, WEIGHT_MAX)))
    return e_i, e_q, updated


def signs(values):
    return np.where(np.asarray(values) >= 0, 1, -1).astype(np.int64)


def correlate(window_i, window_q, reference_i, reference_q, lags):
    """Lane results R_I, R_Q of a window against a candidate's sign bits."""
    b_i = signs(reference_i)
    b_q = signs(reference_q)
    s_i = np.asarray(window_i, dtype=np.int64)
    s_q = np.asarray(window_q, dtype=np.int64)
    index = (np.arange(SAMPLES)[None, :] - np.asarray(lags)[:, None]) % SAMPLES
    shifted_i = b_i[index]
    shifted_q = b_q[index]
    r_i = shifted_i @ s_i + shifted_q @ s_q
    r_q = shifted_i @ s_q - shifted_q @ s_i
    return r_i, r_q


def magnitude(r_i, r_q):
    return np.abs(r_i) + np.abs(r_q)


def circular_distance(a, b):
    d = (a - b) % SAMPLES
    return min(d, SAMPLES - d)


def pack_history(lag, mag):
    return ((lag & 0x7FF) << 20) | (mag & 0xFFFFF)


def decide(history, known, newest_row, count, threshold, hits_needed):
    """Detected (candidate, lag, magnitude) or None from the history macro.

    Entries of candidates whose newest entry is unknown are taken not to qualify.
    """
    rows = [(newest_row - i) % 32 for i in range(min(count, 32))]
    best = None
    for c in range(CANDIDATES):
        if not known[8 * newest_row + c]:
            continue
        newest = history[8 * newest_row + c]
        newest_mag = newest & 0xFFFFF
        newest_lag = (newest >> 20) & 0x7FF
        if newest_mag <= threshold:
            continue
        low = high = 0
        for row in rows:
            address = 8 * row + c
            if not known[address]:
                high += 1
                continue
            entry = history[address]
            if (entry & 0xFFFFF) > threshold and \
                    circular_distance((entry >> 20) & 0x7FF, newest_lag) <= 1:
                low += 1
                high += 1
        if low < hits_needed <= high:
            raise ModelError(f'decision of candidate {c} depends on unknown history rows')
        if low >= hits_needed and (best is None or newest_mag > best[2]):
            best = (c, newest_lag, newest_mag)
    return best


def next_frame_start(cycle, slot, n):
    """First cycle at or after this one with slot 0 and n = 0, counters running freely."""
    if slot == 0 and n == 0:
        return cycle
    return cycle + (SAMPLES - n) * 8 - slot


def switch_cycle(start, slot, n):
    """Switch cycle for a copy that starts in a cycle with this slot and n."""
    earliest = start + 1024
    steps = 1024 + slot
    later_n = (n + steps // 8) % SAMPLES
    return next_frame_start(earliest, (slot + 1024) % 8, later_n)


def address_error(address, write, byte=False, in_reset=False):
    if byte or in_reset or address & 3:
        return True
    if address < 0x38:
        return False
    if HISTORY_BASE <= address < HISTORY_BASE + 0x400:
        return False
    if HALF_BASE <= address < HALF_BASE + 0x2000:
        return write
    return address < STORE_BASE


@dataclass
class Result:
    expect: np.ndarray
    events: list = field(default_factory=list)
    assumptions: list = field(default_factory=list)
    running_changes: list = field(default_factory=list)


class Block:
    """ric in the frame of its input register."""

    def __init__(self, taps=4, landing=LANDING, readings=READINGS, history=None,
                 clip_gate=False):
        if not 1 <= taps <= 5:
            raise ValueError('TAPS must be 1 to 5')
        self.taps = taps
        # ECO revision: a clipped sample is cancelled but does not update its weights
        self.clip_gate = clip_gate
        self.updates = None
        self.lead = (taps - 1) // 2
        self.landing = landing
        self.readings = readings

        self.store_i = np.zeros((CANDIDATES, SAMPLES), np.int64)
        self.store_q = np.zeros((CANDIDATES, SAMPLES), np.int64)
        self.store_known = np.zeros((CANDIDATES, SAMPLES), bool)
        self.store_issue = np.full((CANDIDATES, SAMPLES), -(1 << 40), np.int64)
        self.half_i = np.zeros((2, SAMPLES), np.int64)
        self.half_q = np.zeros((2, SAMPLES), np.int64)
        self.half_known = np.zeros((2, SAMPLES), bool)
        self.history = [0] * 256
        self.history_known = [False] * 256
        if history is not None:
            self.history = [int(v) & 0xFFFFFFFF for v in history]
            self.history_known = [True] * 256
        self.window_i = np.zeros((2, SAMPLES), np.int64)
        self.window_q = np.zeros((2, SAMPLES), np.int64)
        self.reset_control()

    # state

    def reset_control(self):
        self.registers = dict(RESET_VALUES)
        self.errors = 0
        self.slot = 0
        self.n = 0
        self.period = 0
        self.state = DISABLED
        self.align_cycle = 0
        self.enable_before = 0
        self.weights = [[(0, 0)] * self.taps for _ in range(8)]
        self.weight_zero = [True] * 8
        self.weight_half = [0] * 8
        self.weight_change = [-(1 << 40)] * 8
        self.ref_valid = 0
        self.active = 0
        self.active_candidate = 0
        self.active_lag = 0
        self.copy = None
        self.held = None
        self.held_start = None
        self.switch_time = None
        self.target = None
        self.move_count = 0
        self.move_side = 0
        self.copies = 0
        self.switches = 0
        self.sweep = None
        self.sweep_count = 0
        self.decision = None
        self.detection = (0, 0, 0)
        self.decided = False
        self.sweeps_shown = 0
        self.tracker_busy = None
        self.last_decision = -(1 << 40)
        self.step_total = [0, 0]
        self.taps_cache = {}
        self.select_change = -(1 << 40)
        self.force = None

    def field(self, offset, shift, bits):
        return (self.registers[offset] >> shift) & ((1 << bits) - 1)

    # run

    def run(self, stream, ops):
        ops = sorted(ops, key=lambda op: op.cycle)
        if not ops or ops[-1].code != OP_END:
            raise ModelError('a case ends with OP 1F')
        cycles = ops[-1].cycle + 1
        valid = [int(v) for v in stream['valid'][:cycles]]
        clip = [int(v) for v in stream['clip'][:cycles]]
        antenna = [int(v) for v in stream['ant'][:cycles]]
        data_i = [int(v) for v in stream['i'][:cycles]]
        data_q = [int(v) for v in stream['q'][:cycles]]
        if len(valid) < cycles:
            raise ModelError('stream shorter than the case')

        resets = [(op.cycle + 2, op.cycle + op.data + 1) for op in ops if op.code == OP_CORE_RESET]
        for op in ops:
            if op.code == OP_CORE_RESET and op.data < 64:
                raise ModelError('rst_n must stay low for at least 64 cycles')
        in_reset = bytearray(cycles + 4)
        for first, last in resets:
            for t in range(first, min(last + 1, cycles + 4)):
                in_reset[t] = 1
        self.in_reset = in_reset

        landings = {}
        reads = []
        for op in ops:
            self.check_op(op, in_reset)
            if op.code == OP_WRITE:
                landings.setdefault(op.cycle + self.landing, []).append(op)
            elif op.code in (OP_READ, OP_READ_EITHER):
                reads.append(op)
        read_windows = [(op.cycle - 16, op.cycle + self.landing, op) for op in reads]
        read_state = {id(op): None for op in reads}
        pending_issue = sorted((op.cycle, op) for op in ops if op.code == OP_WRITE
                               and op.address >= STORE_BASE)
        issue_index = 0

        self.result = Result(expect=None)
        self.frame_starts = []
        self.accepted_cycles = []
        self.order_errors = []
        self.valid_cycles = [t for t in range(cycles) if valid[t]]
        self.windows_seen = []
        records = [None] * cycles
        window_index = 0

        self.reset_control()
        self.start_run(0)
        for t in range(cycles):
            while issue_index < len(pending_issue) and pending_issue[issue_index][0] <= t:
                op = pending_issue[issue_index][1]
                c, sample = self.store_location(op.address)
                self.store_issue[c, sample:sample + 2] = op.cycle
                issue_index += 1

            if in_reset[t]:
                if not in_reset[t - 1]:
                    self.enter_reset(t)
            else:
                if t > 0 and in_reset[t - 1]:
                    self.start_run(t)
                elif t > 0:
                    self.enable_before = self.registers[CTRL] & 1
                    for op in landings.get(t, ()):
                        self.land(op, t)
                    self.advance(t, valid[t], antenna[t])
                else:
                    for op in landings.get(t, ()):
                        self.land(op, t)
                records[t] = self.cycle(t, valid[t], clip[t], antenna[t], data_i[t], data_q[t])

            while window_index < len(read_windows) and read_windows[window_index][1] < t:
                window_index += 1
            for start, stop, op in read_windows[window_index:]:
                if start > t:
                    break
                if start <= t <= stop:
                    self.sample_read(op, t, read_state)

        for op in reads:
            if read_state[id(op)] is None:
                raise ModelError(f'read at {op.cycle} ends after the case')
            op.data = read_state[id(op)][0] & op.mask

        expect = np.zeros((cycles, 5), np.int64)
        for t in range(2, cycles):
            record = records[t - 2]
            if record is not None and not in_reset[t - 1] and not in_reset[t]:
                expect[t] = record
        self.result.expect = expect
        self.check_guards(ops, cycles)
        return self.result

    def event(self, t, kind, **details):
        self.result.events.append((t, kind, details))

    # ops

    def store_location(self, address):
        c = (address - STORE_BASE) >> 12
        word = (address >> 3) & 0x1FF
        part = (address >> 2) & 1
        return c, 4 * word + 2 * part

    def check_op(self, op, in_reset):
        code = op.code
        if code in (OP_CORE_RESET, OP_BUS_RESET, OP_END, OP_READ_EITHER):
            return
        reset_seen = any(in_reset[t] for t in range(max(op.cycle - 16, 0), op.cycle + 80)
                         if t < len(in_reset))
        deep_reset = all(in_reset[t] for t in range(max(op.cycle - 20, 0), op.cycle + 10)
                         if t < len(in_reset))
        if code in (OP_WRITE, OP_READ):
            if address_error(op.address, code == OP_WRITE):
                raise ModelError(f'op at {op.cycle} addresses {op.address:#x}, which ends ERROR')
            if reset_seen:
                raise ModelError(f'op at {op.cycle} meets a core reset')
        elif code in (OP_WRITE_ERROR, OP_READ_ERROR, OP_BYTE_WRITE):
            error = address_error(op.address, code != OP_READ_ERROR,
                                  byte=code == OP_BYTE_WRITE, in_reset=deep_reset)
            if not error:
                raise ModelError(f'op at {op.cycle} expects ERROR but is served')
            if reset_seen and not deep_reset:
                raise ModelError(f'op at {op.cycle} is too close to a core reset edge')
        else:
            raise ModelError(f'unknown op {code:#x}')

    def land(self, op, t):
        address = op.address
        data = op.data & 0xFFFFFFFF
        if address < 0x38:
            if address in WRITABLE:
                value = data & WRITABLE[address]
                self.registers[address] = value
                if address == FORCE and data >> 31:
                    self.force = (data & 7, (data >> 16) & 0x7FF)
                if address == WEIGHT_SELECT:
                    self.select_change = t
            elif address == ERRORS and data & 1:
                self.errors = 0
        elif address < HALF_BASE:
            entry = (address - HISTORY_BASE) >> 2
            if self.tracker_busy is not None or self.last_decision >= op.cycle:
                raise ModelError(f'history write at {op.cycle} meets the tracker reading rows')
            self.history[entry] = data
            self.history_known[entry] = True
        else:
            c, sample = self.store_location(address)
            for offset in range(2):
                half = (data >> (16 * offset)) & 0xFFFF
                self.store_i[c, sample + offset] = to_signed(half, 8)
                self.store_q[c, sample + offset] = to_signed(half >> 8, 8)
                self.store_known[c, sample + offset] = True

    # time base

    def start_run(self, t):
        self.reset_control()
        self.slot = 0
        self.n = 0
        self.period = 0
        self.frame_starts.append(t)
        self.step_total = [0, 0]
        self.event(t, 'run')

    def enter_reset(self, t):
        if self.copy is not None and t < self.copy['start'] + self.readings.copy_cycles:
            self.finish_copy(aborted=True)
            self.event(t, 'copy aborted')
        self.reset_control()
        self.event(t, 'reset')

    def advance(self, t, valid, antenna):
        slot = self.slot + 1
        wrapped = slot == 8
        previous_n = self.n
        previous_period = self.period
        if wrapped:
            slot = 0
            self.n = (self.n + 1) % SAMPLES
            if self.n == 0:
                self.period += 1

        state = self.state
        if not self.enable_before:
            state = DISABLED
        elif state == DISABLED:
            state = WAITING
        if state == WAITING and valid:
            if wrapped:
                self.event(t, 'aligned on a wrap')
                if not self.readings.align_keeps_wrap:
                    self.n = previous_n
                    self.period = previous_period
                    wrapped = False
            slot = antenna
            self.align_cycle = t
            self.event(t, 'aligned', antenna=antenna, n=self.n)
            state = ALIGNING
        elif state == ALIGNING and slot == 0 and t - self.align_cycle >= 8:
            state = RUNNING
        if (state == RUNNING) != (self.state == RUNNING):
            self.result.running_changes.append(t)
            self.event(t, 'running' if state == RUNNING else 'stopped')
        self.state = state
        self.slot = slot

        if self.n != previous_n or self.period != previous_period:
            self.commit_step(previous_period, previous_n)
        if self.period != previous_period:
            self.end_period(t, previous_period)
        if slot == 0 and self.n == 0:
            self.frame_starts.append(t)

    def commit_step(self, period, n):
        shift = self.field(STEP, 8, 4)
        macro = period & 1
        self.window_i[macro, n] = capture_scale(self.step_total[0], shift)
        self.window_q[macro, n] = capture_scale(self.step_total[1], shift)
        self.step_total = [0, 0]

    # correlator and tracker

    def end_period(self, t, period):
        sweep = self.sweep
        if period >= 1 and sweep is not None:
            self.correlate_period(t, period, sweep)
            if period == sweep['first'] + sweep['periods'] - 1:
                self.decision = {'period': period + 1, 'sweep': sweep}
                self.tracker_busy = (t, sweep['index'] % 32)
                if not self.readings.sweeps_at_decision:
                    self.sweeps_shown = min(sweep['index'] + 1, 32)
                self.sweep = None
        if self.sweep is None and self.period >= 1:
            self.sweep = {
                'index': self.sweep_count,
                'first': self.period,
                'periods': self.field(SWEEP, 16, 6) or 64,
                'lag_start': self.field(SWEEP, 0, 11),
                'best': [None] * CANDIDATES,
                'unknown': [False] * CANDIDATES,
            }
            self.sweep_count += 1
            self.event(t, 'sweep', index=self.sweep['index'], periods=self.sweep['periods'],
                       lag_start=self.sweep['lag_start'])

    def correlate_period(self, t, period, sweep):
        macro = (period - 1) & 1
        s_i = self.window_i[macro]
        s_q = self.window_q[macro]
        q = period - sweep['first']
        lag_base = sweep['lag_start'] + 32 * q
        lags = (lag_base + np.arange(32)) % SAMPLES
        active = (s_i != 0) | (s_q != 0)
        period_start = t - PERIOD_CYCLES
        for c in range(CANDIDATES):
            stable = self.store_issue[c] < period_start - 2048 - self.landing
            known = self.store_known[c] & stable
            if not active.any():
                r_i = np.zeros(32, np.int64)
                r_q = np.zeros(32, np.int64)
                unknown = np.zeros(32, bool)
            else:
                r_i, r_q = correlate(s_i, s_q, self.store_i[c], self.store_q[c], lags)
                if known.all():
                    unknown = np.zeros(32, bool)
                else:
                    index = (np.arange(SAMPLES)[None, :] - lags[:, None]) % SAMPLES
                    unknown = ((~known)[index] & active[None, :]).any(axis=1)
            mags = magnitude(r_i, r_q)
            if unknown.any():
                sweep['unknown'][c] = True
            if c == 0 and active.any():
                self.windows_seen.append((period - 1, s_i.copy(), s_q.copy()))
            best = sweep['best'][c]
            for lane in range(32):
                mag = int(mags[lane])
                if best is None or mag > best[0]:
                    best = (mag, int(lags[lane]))
            sweep['best'][c] = best

    def make_decision(self, t):
        sweep = self.decision['sweep']
        self.decision = None
        self.tracker_busy = None
        self.last_decision = t
        row = sweep['index'] % 32
        threshold = self.field(DETECT, 0, 20)
        for c in range(CANDIDATES):
            mag, lag = sweep['best'][c]
            self.history[8 * row + c] = pack_history(lag, mag)
            self.history_known[8 * row + c] = not sweep['unknown'][c]
            if sweep['unknown'][c] and threshold < MAGNITUDE_LIMIT:
                self.result.assumptions.append((t, c))
        count = min(sweep['index'] + 1, 32)
        found = decide(self.history, self.history_known, row, count, threshold,
                       self.field(DETECT, 20, 6))
        self.sweeps_shown = count
        self.decided = True
        if found is None:
            idle = self.readings.idle_detection_value
            if idle is None:
                self.detection = (0, self.detection[1], self.detection[2])
            else:
                self.detection = (0, idle, idle)
        else:
            self.detection = (1, found[0], found[1])
        self.event(t, 'decision', sweep=sweep['index'], sweeps=count,
                   detected=found is not None,
                   candidate=found[0] if found else None, lag=found[1] if found else None,
                   magnitude=found[2] if found else None,
                   best=[b[0] for b in sweep['best']])
        if found is None:
            self.move_count = 0
            return None
        c, lag = found[0], found[1]
        if self.target is None or c != self.target[0] or \
                circular_distance(lag, self.target[1]) > 1:
            return (c, lag, 'detection')
        if lag == self.target[1]:
            self.move_count = 0
            return None
        side = 1 if (lag - self.target[1]) % SAMPLES == 1 else -1
        if self.move_count > 0 and side == self.move_side:
            self.move_count += 1
        elif self.move_count > 0:
            self.move_count = self.readings.other_side_count
        else:
            self.move_count = 1
        self.move_side = side
        move_hits = self.field(DETECT, 26, 4)
        if move_hits and self.move_count >= move_hits:
            return (c, lag, 'move')
        return None

    # handoff

    def request(self, t, c, lag, source):
        self.target = (c, lag)
        self.move_count = 0
        self.event(t, 'request', candidate=c, lag=lag, source=source)
        # A request in the switch cycle counts as arriving while the switch is
        # pending: it is held and starts with the switch's held-start delay.
        in_switch = self.switch_time == t
        if self.copy is not None or self.held_start is not None or in_switch:
            self.held = (c, lag)
            if in_switch and self.held_start is None:
                self.held_start = t + self.readings.held_start_delay
            self.event(t, 'held', candidate=c, lag=lag)
        else:
            self.start_copy(t, c, lag)

    def start_copy(self, t, c, lag):
        self.copy = {'start': t, 'candidate': c, 'lag': lag, 'half': 1 - self.active,
                     'done': False}
        self.copies = (self.copies + 1) & 0xFFFF
        self.event(t, 'copy', candidate=c, lag=lag, half=1 - self.active)

    def finish_copy(self, aborted=False):
        copy = self.copy
        c = copy['candidate']
        stable = self.store_issue[c] < copy['start'] - self.landing
        known = self.store_known[c] & stable
        source = (np.arange(SAMPLES) - copy['lag'] + self.lead) % SAMPLES
        new_i = self.store_i[c][source]
        new_q = self.store_q[c][source]
        new_known = known[source]
        h = copy['half']
        if aborted:
            same = (self.half_known[h] & new_known & (self.half_i[h] == new_i)
                    & (self.half_q[h] == new_q))
            self.half_known[h] = same
        else:
            self.half_i[h] = new_i
            self.half_q[h] = new_q
            self.half_known[h] = new_known
            copy['done'] = True
        self.taps_cache = {}

    def switch(self, t):
        copy = self.copy
        self.active = copy['half']
        self.ref_valid = 1
        self.active_candidate = copy['candidate']
        self.active_lag = copy['lag']
        self.switches = (self.switches + 1) & 0xFFFF
        self.copy = None
        self.switch_time = t
        self.event(t, 'switch', candidate=copy['candidate'], lag=copy['lag'], half=self.active)
        if self.held is not None:
            self.held_start = t + self.readings.held_start_delay

    # cycle

    def reference(self, half, n):
        key = (half, n)
        cached = self.taps_cache.get(key)
        if cached is None:
            index = [(n - k) % SAMPLES for k in range(self.taps)]
            if not all(self.half_known[half][i] for i in index):
                raise ModelError(f'the engine reads an unknown reference entry near {n}')
            taps = [(int(self.half_i[half][i]), int(self.half_q[half][i])) for i in index]
            cached = (taps, reference_norm(taps))
            self.taps_cache[key] = cached
        return cached

    def cycle(self, t, valid, clip, antenna, d_i, d_q):
        copy = self.copy
        if copy is not None:
            if not copy['done'] and t >= copy['start'] + self.readings.copy_cycles:
                self.finish_copy()
            if copy['done'] and self.slot == 0 and self.n == 0 and t >= copy['start'] + 1024:
                self.switch(t)
        if self.held_start is not None and t >= self.held_start:
            self.held_start = None
            c, lag = self.held
            self.held = None
            self.start_copy(t, c, lag)

        requests = []
        if self.decision is not None and self.period == self.decision['period'] and self.n == 512:
            found = self.make_decision(t)
            if found is not None:
                requests.append(found)
        force = self.force
        if force is not None:
            # A force in the cycle of a decision is the newer request, and the decision's is dropped.
            self.force = None
            requests = [(force[0], force[1], 'force')]
        for c, lag, source in requests:
            self.request(t, c, lag, source)

        slot = self.slot
        running = self.state == RUNNING
        accepted = running and valid and antenna == slot
        if running and valid and antenna != slot:
            self.errors = 1
            self.order_errors.append(t)
            self.event(t, 'antenna order', antenna=antenna, slot=slot)

        record = (1, clip, antenna, d_i & 0xFFFF, d_q & 0xFFFF) if valid else (0, 0, 0, 0, 0)
        if not running or not self.ref_valid:
            if not self.weight_zero[slot]:
                self.weights[slot] = [(0, 0)] * self.taps
                self.weight_zero[slot] = True
                self.weight_change[slot] = t
            self.weight_half[slot] = self.active
        else:
            if self.weight_half[slot] != self.active:
                self.weight_half[slot] = self.active
                if not self.weight_zero[slot]:
                    self.weights[slot] = [(0, 0)] * self.taps
                    self.weight_zero[slot] = True
                    self.weight_change[slot] = t
            if accepted:
                taps, norm_value = self.reference(self.active, self.n)
                e_i, e_q, updated = nlms_sample(self.weights[slot], taps, norm_value,
                                                self.field(STEP, 0, 4), d_i, d_q)
                if self.updates is not None:
                    self.updates.append((t, slot, clip, self.weights[slot], updated, taps,
                                         norm_value, self.field(STEP, 0, 4), d_i, d_q))
                if clip and self.clip_gate:
                    updated = self.weights[slot]
                if updated != self.weights[slot]:
                    self.weights[slot] = updated
                    self.weight_zero[slot] = False
                    self.weight_change[slot] = t
                record = (1, clip, antenna, e_i & 0xFFFF, e_q & 0xFFFF)

        if accepted:
            self.accepted_cycles.append(t)
            self.step_total[0] += d_i
            self.step_total[1] += d_q
        return record

    # reads

    def read(self, address, t):
        """Value of a 32-bit read in cycle t and the mask of bits that are not certain."""
        lag = self.readings.status_lag
        if address < 0x38:
            if address == ID:
                return 0x52494300 | self.taps, 0
            if address in RESET_VALUES:
                value = self.registers[address]
                if address == FORCE:
                    value &= 0x07FF0007
                return value, 0
            if address == STATUS:
                copy = self.copy
                busy = copy is not None and not copy['done']
                pending = copy is not None and copy['done']
                value = (self.ref_valid | busy << 1 | pending << 2
                         | (self.held is not None) << 3 | (self.state == RUNNING) << 4
                         | self.active << 5 | self.active_candidate << 8
                         | self.active_lag << 16)
                unknown = 0
                if copy is not None and t < copy['start'] + self.readings.copy_cycles:
                    unknown = 0x6
                return value, unknown
            if address == ERRORS:
                return self.errors, 0
            if address == DETECTION:
                detected, c, lag_value = self.detection
                value = detected << 31 | c << 28 | lag_value << 16 | self.sweeps_shown
                unknown = 0
                if not detected and self.decided:
                    unknown |= 0x77FF0000
                if self.tracker_busy is not None:
                    unknown |= 0x3F
                return value, unknown
            if address == HANDOFFS:
                return self.copies | self.switches << 16, 0
            if address == TARGET:
                if self.target is None:
                    return 0, 0
                return 1 << 31 | self.target[0] << 28 | self.target[1] << 16, 0
            if address in (WEIGHT_I, WEIGHT_Q):
                a = self.field(WEIGHT_SELECT, 0, 3)
                k = self.field(WEIGHT_SELECT, 4, 3)
                if k >= self.taps:
                    value = 0
                else:
                    value = self.weights[a][k][0 if address == WEIGHT_I else 1]
                unknown = 0
                if t - self.weight_change[a] < lag or t - self.select_change < lag:
                    unknown = 0xFFFFFFFF
                return value & 0xFFFFFFFF, unknown
            return 0, 0
        if address < HALF_BASE:
            entry = (address - HISTORY_BASE) >> 2
            unknown = 0 if self.history_known[entry] else 0xFFFFFFFF
            if self.tracker_busy is not None and self.tracker_busy[1] == entry >> 3:
                unknown = 0xFFFFFFFF
            return self.history[entry], unknown
        if address < STORE_BASE:
            h = (address - HALF_BASE) >> 12
            sample = 4 * ((address >> 3) & 0x1FF) + 2 * ((address >> 2) & 1)
            values_i, values_q, known = self.half_i[h], self.half_q[h], self.half_known[h]
            copying = self.copy is not None and self.copy['half'] == h and \
                t < self.copy['start'] + self.readings.copy_cycles
        else:
            c, sample = self.store_location(address)
            values_i, values_q, known = self.store_i[c], self.store_q[c], self.store_known[c]
            copying = False
        value = 0
        unknown = 0
        for offset in range(2):
            entry = (int(values_i[sample + offset]) & 0xFF) | (int(values_q[sample + offset]) & 0xFF) << 8
            value |= entry << (16 * offset)
            if not known[sample + offset] or copying:
                unknown |= 0xFFFF << (16 * offset)
        return value, unknown

    def sample_read(self, op, t, read_state):
        if self.in_reset[t] and op.code == OP_READ:
            raise ModelError(f'read at {op.cycle} meets a core reset')
        value, unknown = self.read(op.address, t)
        if unknown & op.mask:
            raise ModelError(f'read of {op.address:#06x} at {op.cycle} ({op.note}) is not '
                             f'certain in cycle {t}: bits {unknown & op.mask:#010x}')
        state = read_state[id(op)]
        if state is None:
            read_state[id(op)] = (value, 0)
        elif (state[0] ^ value) & op.mask:
            raise ModelError(f'read of {op.address:#06x} at {op.cycle} ({op.note}) changes '
                             f'in cycle {t}: {state[0]:#010x} to {value:#010x}')

    # guards

    def check_guards(self, ops, cycles):
        """Writes must land where their exact landing cycle does not matter."""
        events = self.result.events
        decisions = [t for t, kind, _ in events if kind == 'decision']
        switches = [t for t, kind, _ in events if kind == 'switch']
        sweeps = [t for t, kind, _ in events if kind == 'sweep']
        frames = sorted(set(self.frame_starts))

        def hit(times, low, high):
            index = bisect.bisect_left(times, low)
            return index < len(times) and times[index] <= high

        previous = {}
        for op in ops:
            if op.code != OP_WRITE or op.address >= 0x38:
                continue
            low = op.cycle
            high = op.cycle + self.landing + 8
            old = previous.get(op.address, RESET_VALUES.get(op.address))
            previous[op.address] = op.data & WRITABLE.get(op.address, 0)
            changed = old != previous[op.address]
            where = f'write of {op.address:#04x} at {op.cycle}'
            if op.address == CTRL and changed and hit(self.valid_cycles, low, high):
                raise ModelError(f'{where} lands among valid samples')
            if op.address == STEP and changed and hit(self.accepted_cycles, low - 8, high):
                raise ModelError(f'{where} lands among accepted samples')
            if op.address == SWEEP and changed and hit(sweeps, low, high):
                raise ModelError(f'{where} lands on a sweep start')
            if op.address == DETECT and changed and hit(decisions, low, high):
                raise ModelError(f'{where} lands on a decision')
            if op.address == ERRORS and hit(self.order_errors, low, high):
                raise ModelError(f'{where} lands on an antenna order error')
            if op.address == FORCE and op.data >> 31:
                if hit(decisions, low, high):
                    raise ModelError(f'{where} lands on a decision')
                if hit(switches, low, high + self.readings.held_start_delay):
                    raise ModelError(f'{where} lands on a switch')
                if hit(frames, low + 1024, high + 1024):
                    raise ModelError(f'{where} lands where the switch period is not certain')
