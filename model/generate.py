"""Write the testbench's vector cases into tests/cases/."""

import argparse
import copy
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ric_model import (  # noqa: E402
    CTRL, DETECT, DETECTION, ERRORS, FORCE, HALF_BASE, HANDOFFS, HISTORY_BASE, ID,
    OP_BYTE_WRITE, OP_CORE_RESET, OP_END, OP_READ, OP_READ_EITHER,
    OP_READ_ERROR, OP_WRITE, OP_WRITE_ERROR, PERIOD_CYCLES, READINGS, SAMPLES, STATUS, STEP,
    SWEEP, TARGET, WEIGHT_I, WEIGHT_Q, WEIGHT_SELECT, Block, ModelError, Op, Readings,
    nlms_sample, pack_history, switch_cycle)
from signals import (  # noqa: E402
    Stream, channels, complex_noise, delayed, reference_sequence, store_writes)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = 'python3 model/generate.py'
LOAD_START = 400
LOAD_SPACING = 48
OP_SPACING = 96
ERROR_SPACING = 32
LOAD_MARGIN = 1500
ALTERNATE_LANDING = 24
OTHER_READINGS = Readings(align_keeps_wrap=True, other_side_count=0, sweeps_at_decision=False,
                          idle_detection_value=None, copy_cycles=600, status_lag=8)
NO_DETECTION = 0xFFFFF
CYCLE_LIMIT = 250_000


def at(period, n=0, slot=0):
    """Cycle of a period, step and slot in the frame that starts at cycle 0."""
    return period * PERIOD_CYCLES + 8 * n + slot


def force_word(candidate, lag):
    return 1 << 31 | (lag & 0x7FF) << 16 | candidate


def detect_word(threshold, hits, moves):
    return threshold | hits << 20 | moves << 26


def sweep_word(lag_start, periods):
    return lag_start | (periods & 0x3F) << 16


def step_word(mu_shift, capture_shift):
    return mu_shift | capture_shift << 8


class Case:
    def __init__(self, name, taps, summary):
        self.name = name
        self.cycles = CYCLE_LIMIT
        self.taps = taps
        self.stream = Stream(CYCLE_LIMIT)
        self.ops = []
        self.kinds = []
        self.lines = list(summary)
        self.rng = np.random.RandomState(sum(map(ord, name)))
        self.post = None
        self.eco_post = None
        self.read(16, ID, note='ID and TAPS')

    # ops

    def add(self, op, kind):
        if self.ops:
            previous = self.ops[-1].cycle
            last = self.kinds[-1]
            if kind == 'load' and last == 'load':
                gap = LOAD_SPACING
            elif last == 'load':
                gap = LOAD_MARGIN
            elif last == 'error':
                gap = ERROR_SPACING
            else:
                gap = OP_SPACING
            if op.cycle < previous + gap:
                raise ModelError(f'{self.name}: op at {op.cycle} follows {previous} too closely')
        self.ops.append(op)
        self.kinds.append(kind)
        return op.cycle

    def write(self, cycle, address, data, note=''):
        return self.add(Op(cycle, OP_WRITE, address, data, 0, note), 'op')

    def read(self, cycle, address, mask=0xFFFFFFFF, note=''):
        return self.add(Op(cycle, OP_READ, address, 0, mask, note), 'op')

    def error(self, cycle, code, address, data=0, note=''):
        return self.add(Op(cycle, code, address, data, 0, note), 'error')

    def read_either(self, cycle, address, mask=0xFFFFFFFF, note=''):
        return self.add(Op(cycle, OP_READ_EITHER, address, 0, mask, note), 'op')

    def core_reset(self, cycle, length=64):
        return self.add(Op(cycle, OP_CORE_RESET, 0, length, 0, 'rst_n'), 'error')

    def load(self, cycle, candidate, ref_i, ref_q):
        for k, (address, data) in enumerate(store_writes(candidate, ref_i, ref_q)):
            self.add(Op(cycle + LOAD_SPACING * k, OP_WRITE, address, data, 0, 'load'), 'load')
        return cycle + LOAD_SPACING * (SAMPLES // 2 - 1) + LOAD_MARGIN

    def history_write(self, cycle, entry, value):
        return self.add(Op(cycle, OP_WRITE, HISTORY_BASE + 4 * entry, value, 0, 'history'),
                        'load')

    def configure(self, sweep=None, detect=NO_DETECTION, step=step_word(2, 7)):
        if sweep is not None:
            self.write(112, SWEEP, sweep, 'SWEEP')
        self.write(208, DETECT, detect, 'DETECT')
        self.write(304, STEP, step, 'STEP')

    # input stream

    def traffic(self, start, stop, sources, phase=0):
        """Every antenna valid, antenna 0 on cycles equal to phase modulo 8."""
        cycles = np.arange(start, stop)
        antennas = (cycles - phase) % 8
        steps = (cycles - phase) // 8
        values = np.zeros(len(cycles), complex)
        for source in sources:
            values += source(steps, antennas, self.rng)
        self.stream.put(cycles, antennas, values)
        return cycles, antennas, steps

    def finish(self, cycle):
        self.ops.append(Op(cycle, OP_END, 0, 0, 0, 'end'))
        self.kinds.append('end')
        if cycle + 1 > self.cycles:
            raise ModelError(f'{self.name}: longer than {CYCLE_LIMIT} cycles')


def aggressor(ref_i, ref_q, delay, gains):
    """Interference of one path; delay is a number or a function of the step's period."""
    cache = {}

    def path(period):
        value = delay(period) if callable(delay) else delay
        if value not in cache:
            cache[value] = delayed(ref_i, ref_q, value)
        return cache[value]

    def source(steps, antennas, rng):
        out = np.zeros(len(steps), complex)
        periods = steps // SAMPLES
        for period in np.unique(periods):
            chosen = periods == period
            out[chosen] = gains[antennas[chosen]] * path(int(period))[steps[chosen] % SAMPLES]
        return out

    return source


def uplink(seed, rms):
    """A desired user: one random complex sequence through its own channel."""
    user = channels(seed, gain=1.0)
    rng = np.random.RandomState(seed)

    def source(steps, antennas, _rng):
        base = steps.min()
        symbols = complex_noise(rng, steps.max() - base + 1, rms)
        return user[antennas] * symbols[steps - base]

    return source


def noise(rms):
    def source(steps, antennas, rng):
        return complex_noise(rng, len(steps), rms)

    return source


# cases

def workload(taps):
    case = Case('workload', taps, [
        'Sustained workload: all eight antennas valid on every cycle, one ducting path at 357.3 '
        'samples on candidate 3, cancelled for two periods after a forced handoff.'])
    ref_i, ref_q = reference_sequence(3003)
    case.configure(step=step_word(2, 7))
    ready = case.load(LOAD_START, 3, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    case.write(ready + 96, FORCE, force_word(3, 357), 'force candidate 3 at lag 357')
    gains = channels(31, gain=60.0)
    stop = 98_600
    case.traffic(ready + 301, stop, [aggressor(ref_i, ref_q, 357.3, gains),
                                     uplink(32, 150.0), noise(20.0)])
    case.steady = (at(4) + 2, stop + 1)
    t = stop + 200
    for address, note in ((STATUS, 'status'), (HANDOFFS, 'handoffs'), (TARGET, 'target')):
        t = case.read(t, address, note=note) + OP_SPACING
    for antenna, tap in ((0, 0), (7, taps - 1)):
        t = case.write(t, WEIGHT_SELECT, antenna | tap << 4, 'weight select') + OP_SPACING
        t = case.read(t, WEIGHT_I, note=f'weight {antenna}/{tap}') + OP_SPACING
        t = case.read(t, WEIGHT_Q, note=f'weight {antenna}/{tap}') + OP_SPACING
    case.finish(t + 200)
    case.lines += [
        f'Settings: STEP MU_SHIFT 2 CAPTURE_SHIFT 7; DETECT_THRESHOLD {NO_DETECTION:#x} '
        '(no detection); candidate 3 loaded from cycle 400.',
        'Traffic: path gain about 60 per antenna, uplink user rms 150, noise rms 20.',
        f'steady {case.steady[0]} {case.steady[1]}',
    ]
    case.expect_events = [('switch', at(4))]

    def post(result, ops):
        first, last = case.steady
        if not result.expect[first:last + 1, 0].all():
            raise ModelError('workload: a cycle of the steady window carries no sample')

    case.post = post
    return case


def detection_case(taps):
    case = Case('detect', taps, [
        'Detection and handoff on one-period sweeps, first detection timed after rst_n, '
        'outputs compared across the switch.'])
    ref_i, ref_q = reference_sequence(5005)
    threshold = 40_000
    candidate, lag = 5, 105
    case.configure(sweep=sweep_word(96, 1), detect=detect_word(threshold, 2, 3))
    ready = case.load(LOAD_START, candidate, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    gains = channels(51, gain=60.0)
    case.traffic(ready + 301, 117_000, [aggressor(ref_i, ref_q, 105.2, gains),
                                        uplink(52, 150.0), noise(20.0)])

    # stale rows that would qualify if the decision read them
    t = at(3, 512) + 200
    stale = 0
    for row in range(5, 32):
        t = case.history_write(t, 8 * row + candidate, pack_history(lag, 0xFFFFF)) + 48
        t = case.history_write(t, 8 * row, 0xFFFFFFFF) + 48
        stale += 2
    t += LOAD_MARGIN
    case.read(t, HISTORY_BASE + 4 * (8 * 31 + candidate), note='stale history entry')

    case.read(at(5, 768), DETECTION, mask=0x8000003F, note='no detection after sweep 3')
    case.read(at(5, 800), HISTORY_BASE + 4 * (8 * 3 + candidate), note='sweep 3 entry')
    case.read(at(6, 700), DETECTION, note='first detection after sweep 4')
    case.read(at(6, 712), TARGET, note='target')
    case.read(at(6, 724), HANDOFFS, note='copy started')
    case.read(at(6, 736), STATUS, note='switch pending')
    t = at(7, 64)
    for address, note in ((STATUS, 'after switch'), (HANDOFFS, 'after switch'),
                          (HALF_BASE + 0x1000, 'half 1 word 0 part 0'),
                          (HALF_BASE + 0x1004, 'half 1 word 0 part 1'),
                          (HALF_BASE + 0x1000 + 8 * 511 + 4, 'half 1 word 511 part 1')):
        t = case.read(t, address, note=note) + OP_SPACING
    case.finish(117_999)
    case.lines += [
        f'Settings: SWEEP LAG_START 96 SWEEP_PERIODS 1; DETECT_THRESHOLD {threshold} '
        'DETECT_HITS 2 MOVE_HITS 3; STEP MU_SHIFT 2 CAPTURE_SHIFT 7.',
        f'Candidate {candidate} loaded from cycle 400; path at 105.2 samples from cycle '
        f'{ready + 301}.',
        f'{stale} stale history entries are written into rows 5 to 31 (candidate {candidate} at '
        'lag 105 with full magnitude, and all ones for candidate 0) before those rows are used.',
    ]
    case.expect_events = [('decision', at(5, 512), {'detected': False, 'sweeps': 4}),
                          ('decision', at(6, 512), {'detected': True, 'candidate': candidate,
                                                    'lag': lag, 'sweeps': 5}),
                          ('switch', at(7))]
    return case


def alternate_case(taps):
    case = Case('alternate', taps, [
        'Path between two lags: the detected lag alternates between 100 and 101 from sweep to '
        'sweep, and no handoff follows the first one.'])
    ref_i, ref_q = reference_sequence(7007)
    threshold = 40_000
    case.configure(sweep=sweep_word(80, 1), detect=detect_word(threshold, 1, 2))
    ready = case.load(LOAD_START, 2, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    gains = channels(71, gain=60.0)
    case.traffic(ready + 301, 136_000, [
        aggressor(ref_i, ref_q, lambda period: 100.3 if period % 2 else 100.7, gains),
        uplink(72, 150.0), noise(20.0)])
    t = at(5, 700)
    case.read(t, DETECTION, note='lag 100')
    case.read(at(6, 700), DETECTION, note='lag 101')
    case.read(at(7, 700), DETECTION, note='lag 100')
    t = case.read(at(8, 700), DETECTION, note='lag 101') + OP_SPACING
    t = case.read(t, HANDOFFS, note='one copy, one switch') + OP_SPACING
    t = case.read(t, TARGET, note='target still at lag 100') + OP_SPACING
    case.read(t, STATUS, note='active lag 100')
    case.finish(137_499)
    case.lines += [
        f'Settings: SWEEP LAG_START 80 SWEEP_PERIODS 1; DETECT_THRESHOLD {threshold} '
        'DETECT_HITS 1 MOVE_HITS 2.',
        'Candidate 2; the path is at 100.3 samples in odd periods and 100.7 in even ones.',
    ]
    case.expect_events = [
        ('decision', at(5, 512), {'detected': True, 'lag': 100}),
        ('decision', at(6, 512), {'detected': True, 'lag': 101}),
        ('decision', at(7, 512), {'detected': True, 'lag': 100}),
        ('decision', at(8, 512), {'detected': True, 'lag': 101}),
        ('switch', at(6)),
    ]
    return case


def drift_case(taps):
    case = Case('drift', taps, [
        'Path that moves by one sample for good: two consecutive detections one sample from '
        'the target start a handoff.'])
    ref_i, ref_q = reference_sequence(9009)
    threshold = 40_000
    case.configure(sweep=sweep_word(80, 1), detect=detect_word(threshold, 1, 2))
    ready = case.load(LOAD_START, 6, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    gains = channels(91, gain=60.0)
    case.traffic(ready + 301, 132_000, [
        aggressor(ref_i, ref_q, lambda period: 100.1 if period < 4 else 101.1, gains),
        uplink(92, 150.0), noise(20.0)])
    t = case.read(at(6, 700), DETECTION, note='lag 101, first move') + OP_SPACING
    t = case.read(t, HANDOFFS, note='one handoff') + OP_SPACING
    case.read(t, TARGET, note='target lag 100')
    t = case.read(at(7, 700), DETECTION, note='lag 101, second move') + OP_SPACING
    t = case.read(t, HANDOFFS, note='second copy') + OP_SPACING
    case.read(t, TARGET, note='target lag 101')
    t = case.read(at(8, 64), STATUS, note='active lag 101') + OP_SPACING
    case.read(t, HANDOFFS, note='two handoffs')
    case.finish(132_999)
    case.lines += [
        f'Settings: SWEEP LAG_START 80 SWEEP_PERIODS 1; DETECT_THRESHOLD {threshold} '
        'DETECT_HITS 1 MOVE_HITS 2.',
        'Candidate 6; the path is at 100.1 samples up to period 3 and at 101.1 from period 4.',
    ]
    case.expect_events = [
        ('decision', at(5, 512), {'detected': True, 'lag': 100}),
        ('decision', at(6, 512), {'detected': True, 'lag': 101}),
        ('decision', at(7, 512), {'detected': True, 'lag': 101}),
        ('switch', at(6)), ('switch', at(8)),
    ]
    return case


def forced_case(taps):
    case = Case('forced', taps, [
        'Forced handoffs at n = 1,900 and n = 2,000, and two more forces while a switch is '
        'pending, of which the newer is held and copied after the switch.'])
    ref_i, ref_q = reference_sequence(1101)
    case.configure()
    ready = case.load(LOAD_START, 1, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    gains = channels(11, gain=60.0)
    case.traffic(63_001, 116_000, [aggressor(ref_i, ref_q, 200.4, gains), uplink(12, 150.0),
                                   noise(20.0)])
    case.write(at(3, 1900) - 64, FORCE, force_word(1, 150), 'force lag 150 at n = 1900')
    case.read(at(4, 200), STATUS, note='lag 150 active')
    case.write(at(4, 2000) - 64, FORCE, force_word(1, 200), 'force lag 200 at n = 2000')
    case.read(at(5, 100), STATUS, note='switch pending')
    case.write(at(5, 800), FORCE, force_word(1, 300), 'force lag 300 while pending')
    case.read(at(5, 850), STATUS, note='request held')
    case.write(at(5, 1200), FORCE, force_word(1, 201), 'force lag 201 replaces the held one')
    case.read(at(5, 1250), TARGET, note='target lag 201')
    case.read(at(5, 1300), HANDOFFS, note='two copies, one switch')
    t = case.read(at(6, 200), STATUS, note='lag 200 active, lag 201 pending') + OP_SPACING
    case.read(t, HANDOFFS, note='three copies, two switches')
    t = case.read(at(7, 64), STATUS, note='lag 201 active') + OP_SPACING
    t = case.read(t, HANDOFFS, note='three copies, three switches') + OP_SPACING
    t = case.read(t, HALF_BASE + 0x1000, note='half 1 word 0 part 0') + OP_SPACING
    case.read(t, HALF_BASE + 0x1000 + 8 * 511 + 4, note='half 1 word 511 part 1')
    case.finish(116_999)
    case.lines += [
        f'Settings: DETECT_THRESHOLD {NO_DETECTION:#x} (no detection); STEP MU_SHIFT 2 '
        'CAPTURE_SHIFT 7; candidate 1 loaded from cycle 400; path at 200.4 samples.',
        'The first two forces are written 64 cycles before the copy start that the model '
        'assumes, so any landing in between gives the same switch.',
    ]
    case.expect_events = [('switch', switch_cycle(at(3, 1900), 0, 1900)),
                          ('switch', switch_cycle(at(4, 2000), 0, 2000)),
                          ('switch', at(7)), ('copy', at(6, 1))]
    return case


def small_error_case(taps):
    case = Case('small_error', taps, [
        'Weak aggressor: every input stays below 128 LSB, and the weights read back between '
        'bursts still change.'])
    ref_i, ref_q = reference_sequence(1303)
    case.configure(step=step_word(0, 7))
    ready = case.load(LOAD_START, 4, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    case.write(ready + 96, FORCE, force_word(4, 60), 'force candidate 4 at lag 60')
    gains = channels(13, gain=0.9)
    sources = [aggressor(ref_i, ref_q, 60.3, gains), noise(2.0)]
    case.traffic(65_001, 66_600, sources)
    t = 67_000
    for antenna, tap in ((0, 1), (5, 2)):
        t = case.write(t, WEIGHT_SELECT, antenna | tap << 4, 'weight select') + OP_SPACING
        t = case.read(t, WEIGHT_I, note=f'weight {antenna}/{tap} first') + OP_SPACING
        t = case.read(t, WEIGHT_Q, note=f'weight {antenna}/{tap} first') + OP_SPACING
    case.traffic(t + 100, t + 1700, sources)
    largest = max(np.abs(case.stream.i).max(), np.abs(case.stream.q).max())
    if largest >= 128:
        raise ModelError(f'small_error: an input reaches {largest}')
    t += 2100
    for antenna, tap in ((0, 1), (5, 2)):
        t = case.write(t, WEIGHT_SELECT, antenna | tap << 4, 'weight select') + OP_SPACING
        t = case.read(t, WEIGHT_I, note=f'weight {antenna}/{tap} second') + OP_SPACING
        t = case.read(t, WEIGHT_Q, note=f'weight {antenna}/{tap} second') + OP_SPACING
    case.finish(t + 100)
    case.lines += [
        f'Settings: STEP MU_SHIFT 0 CAPTURE_SHIFT 7; DETECT_THRESHOLD {NO_DETECTION:#x}; '
        'candidate 4 forced at lag 60; path at 60.3 samples with gain about 0.9, noise rms 2.',
    ]
    case.expect_events = [('switch', at(4))]

    def post(result, ops):
        weights = [op.data for op in ops if op.code == OP_READ and op.address in (WEIGHT_I, WEIGHT_Q)]
        first, second = weights[:4], weights[4:]
        if not all(first) or any(a == b for a, b in zip(first, second)):
            raise ModelError('small_error: the weights read back do not show the change')

    case.post = post
    return case


def antenna_case(taps):
    case = Case('antenna', taps, [
        'Antenna order errors, ERRORS write-one-to-clear, and a disable and re-enable with the '
        'front end restarting on antenna phase 3.'])
    ref_i, ref_q = reference_sequence(1505)
    case.configure()
    ready = case.load(LOAD_START, 7, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    case.write(ready + 96, FORCE, force_word(7, 300), 'force candidate 7 at lag 300')
    gains = channels(15, gain=60.0)
    sources = [aggressor(ref_i, ref_q, 300.2, gains), uplink(16, 150.0), noise(20.0)]
    case.traffic(63_001, 70_000, sources)

    # two samples swapped between slots 3 and 4
    swap = 68_003
    stream = case.stream
    for name in ('ant', 'i', 'q', 'clip'):
        array = stream[name]
        array[swap], array[swap + 1] = array[swap + 1], array[swap]

    t = case.read(68_200, ERRORS, note='antenna order set') + OP_SPACING
    t = case.write(t, ERRORS, 1, 'clear ERRORS') + OP_SPACING
    t = case.read(t, ERRORS, note='antenna order clear') + OP_SPACING
    t = case.error(t, OP_BYTE_WRITE, CTRL, 0, note='byte write') + ERROR_SPACING
    t = case.error(t, OP_READ_ERROR, 0x0038, note='unmapped register') + ERROR_SPACING
    t = case.error(t, OP_READ_ERROR, 0x0006, note='misaligned') + ERROR_SPACING
    t = case.error(t, OP_WRITE_ERROR, HALF_BASE + 0x10, 0x1234, note='reference half') + \
        ERROR_SPACING
    t = case.error(t, OP_READ_ERROR, 0x6000, note='unmapped window') + ERROR_SPACING
    case.read(t, STATUS, note='running')

    case.write(70_100, CTRL, 0, 'disable')
    case.read(70_200, STATUS, note='stopped')
    case.write(70_400, CTRL, 1, 'enable again')
    restart = 70_603
    case.traffic(restart, 73_500, sources, phase=3)
    t = case.read(73_700, STATUS, note='running again') + OP_SPACING
    case.finish(t + 100)
    case.lines += [
        f'Settings: DETECT_THRESHOLD {NO_DETECTION:#x}; candidate 7 forced at lag 300; path at '
        '300.2 samples.',
        f'Cycles {swap} and {swap + 1} carry antennas 4 and 3 in slots 3 and 4.',
        f'Inputs idle from 70000; ENABLE cleared at op 70100 and set at op 70400; the front end '
        f'restarts at cycle {restart} with antenna 0 on cycles 3 modulo 8.',
    ]
    case.expect_events = [('switch', at(4)), ('aligned', restart), ('running', restart + 8)]

    def post(result, ops):
        start = restart + 8
        given = stream_records(case.stream, start + 64)
        for t in range(restart, start + 8):
            if not np.array_equal(result.expect[t + 2], given[t]):
                raise ModelError(f'antenna: output of cycle {t} after the re-enable is not its input')
        if np.array_equal(result.expect[start + 10:start + 66], given[start + 8:start + 64]):
            raise ModelError('antenna: no cancellation after the re-enable')
        for t in (swap, swap + 1):
            if not np.array_equal(result.expect[t + 2], given[t]):
                raise ModelError(f'antenna: the sample of cycle {t} is not passed unchanged')

    case.post = post
    return case


def reset_case(taps):
    case = Case('reset_core', taps, [
        'rst_n asserted for 64 cycles in mid-traffic and in the middle of a handoff copy, an '
        'access in the first cycle after it, and a forced handoff afterwards.'])
    ref_i, ref_q = reference_sequence(1707)
    delay = 700.6
    case.configure()
    ready = case.load(LOAD_START, 0, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    case.write(ready + 96, FORCE, force_word(0, 700), 'force candidate 0 at lag 700')
    gains = channels(17, gain=60.0)
    sources = [aggressor(ref_i, ref_q, delay, gains), uplink(18, 150.0), noise(20.0)]
    case.traffic(63_001, 71_450, sources)

    case.write(70_000, FORCE, force_word(0, 701), 'force lag 701, copy cut by rst_n')
    reset = 70_400
    length = 64
    case.core_reset(reset, length)
    case.error(reset + 32, OP_READ_ERROR, STEP, note='read in reset')
    first = reset + length + 2
    case.read_either(first, STEP, note='first cycle after the core reset')
    t = first + OP_SPACING
    for address in (CTRL, STEP, SWEEP, DETECT, STATUS, HANDOFFS, TARGET, DETECTION):
        t = case.read(t, address, note='reset value') + OP_SPACING
    t = case.write(t, DETECT, NO_DETECTION, 'DETECT') + OP_SPACING
    t = case.write(t, STEP, step_word(2, 7), 'STEP') + OP_SPACING
    enable = case.write(t, CTRL, 1, 'enable after reset')

    # the front end keeps its phase, so the time base realigns on its first sample
    restart = 71_700
    free_n = (restart - first) // 8
    lag = (int(delay) + free_n - restart // 8) % SAMPLES
    case.traffic(restart, 89_000, sources)
    case.write(71_800, FORCE, force_word(0, lag), f'force lag {lag} after reset')
    t = 87_400
    for address, note in ((STATUS, 'after switch'), (HANDOFFS, 'one copy, one switch'),
                          (HALF_BASE + 0x1000, 'half 1 word 0 part 0')):
        t = case.read(t, address, note=note) + OP_SPACING
    case.finish(89_999)
    case.lines += [
        f'Settings: DETECT_THRESHOLD {NO_DETECTION:#x}; candidate 0 forced at lag 700; path at '
        f'{delay} samples.',
        f'rst_n low at edges {reset} to {reset + length - 1}; reset cycles {reset + 2} to '
        f'{reset + length + 1}; first cycle of the new run {first}. The copy of lag 701 into '
        'half 0 started at most 64 cycles after op 70000 and is cut.',
        f'Inputs pause from 71450; ENABLE is set again at op {enable}. The time base realigns '
        f'at cycle {restart} with n = {free_n}, so the path sits at lag {lag} of the new frame.',
    ]
    case.expect_events = [('switch', at(4)), ('reset', reset + 2), ('run', first),
                          ('aligned', restart, {'n': free_n}), ('switch', 86_848)]
    return case


def clip_case(taps):
    case = Case('clip', taps, [
        'Clip flags from the front end while the engine cancels: one sample in twelve flagged at '
        'random, antenna 2 flagged on every sample of the second burst and a blocker that '
        'saturates antenna 5. The base revision only passes the flag on, the ECO revision '
        'skips the weight update of every flagged sample.'])
    ref_i, ref_q = reference_sequence(1909)
    case.configure(step=step_word(2, 7))
    ready = case.load(LOAD_START, 5, ref_i, ref_q)
    case.write(ready, CTRL, 1, 'ENABLE')
    case.write(ready + 96, FORCE, force_word(5, 500), 'force candidate 5 at lag 500')
    gains = channels(19, gain=60.0)
    sources = [aggressor(ref_i, ref_q, 500.4, gains), uplink(20, 150.0), noise(20.0)]
    stream = case.stream

    first, _, _ = case.traffic(65_001, 66_600, sources)
    flagged = first[case.rng.randint(0, 12, len(first)) == 0]
    stream.clip[flagged] = 1
    t = 67_000
    for antenna, tap in ((2, 0), (6, 1)):
        t = case.write(t, WEIGHT_SELECT, antenna | tap << 4, 'weight select') + OP_SPACING
        t = case.read(t, WEIGHT_I, note=f'weight {antenna}/{tap} first') + OP_SPACING
        t = case.read(t, WEIGHT_Q, note=f'weight {antenna}/{tap} first') + OP_SPACING

    # second burst: a blocker saturates antenna 5 for 16 steps in its middle
    start = t + 100
    blocker_start = start + 800

    def blocker(steps, antennas, _rng):
        cycles = steps * 8 + antennas
        hit = (antennas == 5) & (cycles >= blocker_start) & (cycles < blocker_start + 128)
        return np.where(hit, 45000.0 + 45000.0j, 0.0)

    second, antennas, _ = case.traffic(start, start + 1600, sources + [blocker])
    flagged = second[case.rng.randint(0, 12, len(second)) == 0]
    stream.clip[flagged] = 1
    stream.clip[second[antennas == 2]] = 1
    t = start + 2000
    for antenna, tap in ((2, 0), (6, 1)):
        t = case.write(t, WEIGHT_SELECT, antenna | tap << 4, 'weight select') + OP_SPACING
        t = case.read(t, WEIGHT_I, note=f'weight {antenna}/{tap} second') + OP_SPACING
        t = case.read(t, WEIGHT_Q, note=f'weight {antenna}/{tap} second') + OP_SPACING

    # unflagged steps after the reads, so that the last flagged samples show at the outputs
    case.traffic(t, t + 128, sources)
    case.finish(t + 200)
    case.lines += [
        f'Settings: STEP MU_SHIFT 2 CAPTURE_SHIFT 7; DETECT_THRESHOLD {NO_DETECTION:#x}; '
        'candidate 5 forced at lag 500; path at 500.4 samples.',
        f'Bursts at cycles 65001 to 66599, {start} to {start + 1599} and {t} to {t + 127}; the '
        f'blocker saturates antenna 5 from cycle {blocker_start} for 16 steps.',
    ]
    case.expect_events = [('switch', at(4))]

    def reads(ops, note):
        return [op.data for op in ops if op.code == OP_READ and note in op.note]

    def post(result, ops):
        if reads(ops, '2/0 first') == reads(ops, '2/0 second'):
            raise ModelError('clip: the base revision does not update antenna 2')

    def eco_post(result, ops):
        if reads(ops, '2/0 first') != reads(ops, '2/0 second'):
            raise ModelError('clip: the ECO revision updates antenna 2 on clipped samples')
        if reads(ops, '6/1 first') == reads(ops, '6/1 second'):
            raise ModelError('clip: the ECO revision does not update antenna 6')

    case.post = post
    case.eco_post = eco_post
    return case


CASES = {'workload': workload, 'detect': detection_case, 'alternate': alternate_case,
         'drift': drift_case, 'forced': forced_case, 'small_error': small_error_case,
         'antenna': antenna_case, 'reset_core': reset_case, 'clip': clip_case}


# checks and output

def check_events(case, result):
    events = result.events
    for expected in case.expect_events:
        kind, cycle = expected[0], expected[1]
        details = expected[2] if len(expected) > 2 else {}
        match = [e for e in events if e[0] == cycle and e[1] == kind]
        if not match:
            nearby = [e for e in events if e[1] == kind]
            raise ModelError(f'{case.name}: no {kind} at {cycle}; {kind} events: '
                             f'{[(e[0], e[2]) for e in nearby][:8]}')
        for key, value in details.items():
            if match[0][2].get(key) != value:
                raise ModelError(f'{case.name}: {kind} at {cycle} has {key} = '
                                 f'{match[0][2].get(key)}, expected {value}')


def unloaded_bound(windows):
    """Largest magnitude at any lag for constant or random candidate contents."""
    rng = np.random.RandomState(4242)
    patterns = [np.full(SAMPLES, complex(a, b)) for a in (1, -1) for b in (1, -1)]
    patterns += [(rng.randint(0, 2, SAMPLES) * 2 - 1) + 1j * (rng.randint(0, 2, SAMPLES) * 2 - 1)
                 for _ in range(8)]
    largest = 0
    for _, s_i, s_q in windows:
        spectrum = np.fft.fft(s_i + 1j * s_q)
        for pattern in patterns:
            result = np.fft.ifft(spectrum * np.conj(np.fft.fft(pattern)))
            largest = max(largest, int(np.max(np.abs(result.real) + np.abs(result.imag)) + 0.5))
    return largest


def simulate(case, landing, readings=READINGS, clip_gate=False, stream=None, updates=False):
    ops = copy.deepcopy(case.ops)
    block = Block(taps=case.taps, landing=landing, readings=readings, clip_gate=clip_gate)
    if updates:
        block.updates = []
    result = block.run(case.stream if stream is None else stream, ops)
    return block, result, ops


def observable(updates, limit=8):
    """Accepted samples whose other choice of update shows in their antenna's next outputs.

    For each sample the weights take the other branch (the update for a clipped sample, none
    for another one) and follow the ECO rule after that. The sample counts when one of the
    antenna's next `limit` outputs differs before its weights are cleared.
    """
    by_antenna = {}
    for index, entry in enumerate(updates):
        by_antenna.setdefault(entry[1], []).append(index)
    found = []
    for entries in by_antenna.values():
        for position, index in enumerate(entries):
            _, _, clip, before, updated, *_ = updates[index]
            other = updated if clip else before
            if updated == before:
                found.append((index, False))
                continue
            seen = False
            kept = before if clip else updated
            for later in entries[position + 1:position + 1 + limit]:
                _, _, later_clip, later_before, _, taps, norm_value, mu, d_i, d_q = updates[later]
                if later_before != kept:
                    break
                e_i, e_q, kept = nlms_sample(later_before, taps, norm_value, mu, d_i, d_q)
                o_i, o_q, moved = nlms_sample(other, taps, norm_value, mu, d_i, d_q)
                if (e_i, e_q) != (o_i, o_q):
                    seen = True
                    break
                if later_clip:
                    kept = later_before
                    moved = other
                other = moved
            found.append((index, seen))
    return found


def compare_revisions(case, result, ops):
    """ECO revision of a case with clip flags, and the checks that tie it to the base."""
    plain = copy.deepcopy(case.stream)
    plain.clip[:] = 0
    _, unflagged, _ = simulate(case, 64, stream=plain)
    if not np.array_equal(np.delete(result.expect, 1, axis=1),
                          np.delete(unflagged.expect, 1, axis=1)):
        raise ModelError(f'{case.name}: the base revision output depends on clip flags')

    block, eco, eco_ops = simulate(case, 64, clip_gate=True, updates=True)
    _, other, other_ops = simulate(case, ALTERNATE_LANDING, OTHER_READINGS, clip_gate=True)
    if not np.array_equal(eco.expect, other.expect) or \
            any(a.data != b.data for a, b in zip(eco_ops, other_ops)):
        raise ModelError(f'{case.name}: the ECO outputs depend on the write landing or a reading')
    if not np.array_equal(eco.expect[:, :3], result.expect[:, :3]):
        raise ModelError(f'{case.name}: the revisions differ in valid, clip or antenna')
    if np.array_equal(eco.expect, result.expect):
        raise ModelError(f'{case.name}: the revisions give the same outputs')

    found = observable(block.updates)
    clipped = [seen for index, seen in found if block.updates[index][2]]
    others = [seen for index, seen in found if not block.updates[index][2]]
    if not all(clipped):
        missed = [block.updates[index][0] for index, seen in found
                  if block.updates[index][2] and not seen]
        raise ModelError(f'{case.name}: an update of the clipped samples at {missed[:8]} would '
                         'not show at the outputs')
    lines = [
        f'ECO revision: {len(clipped)} accepted samples carry the clip flag, and an update of '
        f'any one of them would change a later output of its antenna. Skipping the update of '
        f'an unflagged sample shows at the outputs for {sum(others)} of {len(others)}.',
    ]
    for op in eco_ops:
        if op.code in (OP_READ, OP_READ_EITHER) and op.note.startswith('weight'):
            lines.append(f'ECO read at {op.cycle} of {op.address:#06x} ({op.note}): '
                         f'{op.data:#010x}.')
    if case.eco_post is not None:
        case.eco_post(eco, eco_ops)
    return eco, eco_ops, lines


def format_record(record):
    v, c, a, i, q = (int(x) for x in record)
    return f'{v:x} {c:x} {a:x} {i & 0xFFFF:04x} {q & 0xFFFF:04x}'


def write_records(path, header, records):
    lines = [header]
    previous = None
    repeat = 0
    for record in records:
        line = format_record(record)
        if line == previous:
            repeat += 1
            continue
        if repeat:
            lines.append(f'* {repeat:08x}')
        lines.append(line)
        previous = line
        repeat = 0
    if repeat:
        lines.append(f'* {repeat:08x}')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def write_ops(path, header, ops):
    with open(path, 'w') as out:
        out.write(header + '\n')
        for op in ops:
            out.write(f'{op.cycle:08x} {op.code:02x} {op.address & 0xFFFF:04x} '
                      f'{op.data & 0xFFFFFFFF:08x} {op.mask & 0xFFFFFFFF:08x}\n')


def stream_records(stream, cycles):
    records = np.stack([stream.valid, stream.clip, stream.ant, stream.i, stream.q], axis=1)
    records = records[:cycles].copy()
    records[:, 3:] &= 0xFFFF
    return records


def describe_events(result):
    lines = []
    for t, kind, details in result.events:
        if kind == 'decision':
            if details['detected']:
                lines.append(f'Cycle {t}: decision of sweep {details["sweep"]} detects candidate '
                             f'{details["candidate"]} at lag {details["lag"]} (magnitude '
                             f'{details["magnitude"]}), SWEEPS {details["sweeps"]}.')
            else:
                lines.append(f'Cycle {t}: decision of sweep {details["sweep"]}, no detection, '
                             f'SWEEPS {details["sweeps"]}.')
        elif kind == 'request':
            lines.append(f'Cycle {t}: handoff request from {details["source"]}, candidate '
                         f'{details["candidate"]} lag {details["lag"]}.')
        elif kind == 'held':
            lines.append(f'Cycle {t}: request held.')
        elif kind == 'copy':
            lines.append(f'Cycle {t}: copy starts into half {details["half"]}.')
        elif kind == 'switch':
            lines.append(f'Cycle {t}: switch to half {details["half"]} (candidate '
                         f'{details["candidate"]}, lag {details["lag"]}).')
        elif kind in ('reset', 'run', 'running', 'stopped', 'copy aborted'):
            lines.append(f'Cycle {t}: {kind}.')
        elif kind == 'aligned':
            lines.append(f'Cycle {t}: time base aligned on antenna {details["antenna"]}, '
                         f'n = {details["n"]}.')
        elif kind == 'antenna order':
            lines.append(f'Cycle {t}: antenna {details["antenna"]} in slot {details["slot"]}.')
    return lines


def build(case_function, taps, out_root, quiet=False):
    case = case_function(taps)
    block, result, ops = simulate(case, 64)
    check_events(case, result)
    if any(kind == 'aligned on a wrap' for _, kind, _ in result.events):
        raise ModelError(f'{case.name}: an aligning sample meets a wrap of the slot counter')

    # an early landing together with the other reading of every open point
    _, other, other_ops = simulate(case, ALTERNATE_LANDING, OTHER_READINGS)
    if not np.array_equal(result.expect, other.expect):
        first = int(np.argmax(np.any(result.expect != other.expect, axis=1)))
        raise ModelError(f'{case.name}: outputs depend on the write landing or on a reading '
                         f'(cycle {first})')
    for op, other_op in zip(ops, other_ops):
        if op.code in (OP_READ, OP_READ_EITHER) and op.data != other_op.data:
            raise ModelError(f'{case.name}: read at {op.cycle} depends on the write landing or '
                             f'on a reading')

    lines = [f'# generated by {command(taps)}'] + case.lines
    lines.append(f'Cycles: {case.ops[-1].cycle + 1}; TAPS {taps}.')
    if result.assumptions:
        threshold = min(op.data & 0xFFFFF for op in ops
                        if op.code == OP_WRITE and op.address == DETECT)
        bound = unloaded_bound(block.windows_seen)
        if bound * 2 > threshold:
            raise ModelError(f'{case.name}: an unloaded candidate could reach {bound}')
        lines.append(f'Unloaded candidates: largest magnitude for constant or random contents '
                     f'{bound}, against DETECT_THRESHOLD {threshold}.')
    lines += describe_events(result)
    for op in ops:
        if op.code in (OP_READ, OP_READ_EITHER):
            lines.append(f'Read at {op.cycle} of {op.address:#06x} ({op.note}): {op.data:#010x} '
                         f'under mask {op.mask:#010x}.')
    if case.post is not None:
        case.post(result, ops)
    case.result = result
    eco = None
    if case.stream.clip[:case.ops[-1].cycle + 1].any():
        eco, eco_ops, eco_lines = compare_revisions(case, result, ops)
        lines += eco_lines

    folder = os.path.join(out_root, case.name)
    os.makedirs(folder, exist_ok=True)
    header = f'// generated by {command(taps)}'
    cycles = case.ops[-1].cycle + 1
    write_records(os.path.join(folder, 'stream.hex'), header, stream_records(case.stream, cycles))
    write_records(os.path.join(folder, 'expect.hex'), header, result.expect)
    write_ops(os.path.join(folder, 'ops.hex'), header, ops)
    if eco is not None:
        write_records(os.path.join(folder, 'expect_eco.hex'), header, eco.expect)
        if any(a.data != b.data for a, b in zip(ops, eco_ops)):
            write_ops(os.path.join(folder, 'ops_eco.hex'), header, eco_ops)
    with open(os.path.join(folder, 'case.txt'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    if not quiet:
        sizes = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        print(f'{case.name}: {cycles} cycles, {sizes / 1e6:.2f} MB')
    return case, result


def command(taps):
    return COMMAND if taps == 3 else f'{COMMAND} --taps {taps}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--taps', type=int, default=3)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()
    for name in args.cases or CASES:
        build(CASES[name], args.taps, args.out)


if __name__ == '__main__':
    main()
