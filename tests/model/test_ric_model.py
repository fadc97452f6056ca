"""Hand-worked values for the model's formulas and timing."""

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import ric_model as m  # noqa: E402

WRONG = os.environ.get('RIC_MODEL_WRONG') == '1'


def matches(actual, expected):
    """The comparison every check below uses, so that a wrong value is seen to fail."""
    return np.array_equal(np.asarray(actual), np.asarray(expected))


# NORM

@pytest.mark.parametrize('power, expected', [
    (0, 0), (1, 0), (2, 1), (3, 2), (4, 2), (5, 3), (16384, 14), (16385, 15),
    (5 * 2 * 128 * 128, 18),
])
def test_norm(power, expected):
    assert matches(m.norm(power), expected)


def test_norm_of_review_example():
    # x = 64 on four taps
    assert m.reference_norm([(64, 0)] * 4) == 14
    assert m.reference_norm([(64, 64)] * 4) == 15


# update rounding

@pytest.mark.parametrize('product, shift, expected', [
    (-3, -2, -12), (6400, -2, 25600), (7, 0, 7),
    (5, 1, 3), (-5, 1, -2), (-6, 2, -1), (6, 2, 2), (-7, 2, -2), (1, 3, 0), (4, 3, 1),
])
def test_update_rounding(product, shift, expected):
    assert matches(m.scale_update(product, shift), expected)


def test_small_error_moves_weight():
    # MU_SHIFT 0, x = 64 on four taps, e = 100: 6400 / 2^14 is 0.39 of a filter LSB
    taps = [(64, 0)] * 4
    e_i, e_q, updated = m.nlms_sample([(0, 0)] * 4, taps, m.reference_norm(taps), 0, 100, 0)
    assert (e_i, e_q) == (100, 0)
    assert updated == [(25600, 0)] * 4


# saturation

def test_weight_saturation():
    # y = 131071 >> 8 = 512, e = 29488, delta = e << 16
    taps = [(1, 0)]
    _, _, high = m.nlms_sample([(m.WEIGHT_MAX - 5, 0)], taps, 0, 0, 30000, 0)
    assert high[0][0] == m.WEIGHT_MAX
    _, _, low = m.nlms_sample([(m.WEIGHT_MIN + 5, 0)], taps, 0, 0, -30000, 0)
    assert low[0][0] == m.WEIGHT_MIN


def test_error_saturation():
    # w_hi = -2^17, x = 127: y = -16,646,144, y >> 8 far below -32768
    e_i, _, _ = m.nlms_sample([(m.WEIGHT_MIN, 0)], [(127, 0)], 15, 15, 32767, 0)
    assert e_i == 32767
    e_i, _, _ = m.nlms_sample([(m.WEIGHT_MAX, 0)], [(127, 0)], 15, 15, -32768, 0)
    assert e_i == -32768


def test_filter_rounding():
    # y = (256 >> 8) * 1 = 1 per tap, (1 + 128) >> 8 = 0; y = 128 rounds up to 1
    e_i, _, _ = m.nlms_sample([(256, 0)], [(1, 0)], 1, 15, 10, 0)
    assert e_i == 10
    e_i, _, _ = m.nlms_sample([(128 << 8, 0)], [(1, 0)], 1, 15, 10, 0)
    assert e_i == 9
    e_i, e_q, _ = m.nlms_sample([(0, 256 << 8)], [(3, 5)], 6, 15, 0, 0)
    assert (e_i, e_q) == (5, -3)


# capture

@pytest.mark.parametrize('total, shift, expected', [
    (3, 1, 2), (-3, 1, -1), (2, 2, 1), (-2, 2, 0), (-3, 2, -1),
    (5000, 3, 127), (-5000, 3, -127), (-128, 0, -127), (127, 0, 127), (1016, 3, 127),
    (-1020, 3, -127), (-1011, 3, -126),
])
def test_capture(total, shift, expected):
    assert matches(m.capture_scale(total, shift), expected)


# correlator

def test_correlation_against_direct_sum():
    rng = np.random.RandomState(7)
    s_i = rng.randint(-127, 128, m.SAMPLES)
    s_q = rng.randint(-127, 128, m.SAMPLES)
    r_i = rng.randint(-128, 128, m.SAMPLES)
    r_q = rng.randint(-128, 128, m.SAMPLES)
    lags = [0, 1, 2047, 1000]
    got_i, got_q = m.correlate(s_i, s_q, r_i, r_q, lags)
    for index, lag in enumerate(lags):
        total_i = 0
        total_q = 0
        for n in range(m.SAMPLES):
            b_i = 1 if r_i[(n - lag) % m.SAMPLES] >= 0 else -1
            b_q = 1 if r_q[(n - lag) % m.SAMPLES] >= 0 else -1
            total_i += s_i[n] * b_i + s_q[n] * b_q
            total_q += s_q[n] * b_i - s_i[n] * b_q
        assert got_i[index] == total_i
        assert got_q[index] == total_q


def test_correlation_peak_and_limit():
    rng = np.random.RandomState(8)
    r_i = rng.randint(-128, 128, m.SAMPLES)
    r_q = rng.randint(-128, 128, m.SAMPLES)
    s_i = np.roll(np.where(r_i >= 0, 127, -127), 300)
    s_q = np.roll(np.where(r_q >= 0, 127, -127), 300)
    got_i, got_q = m.correlate(s_i, s_q, r_i, r_q, [300])
    assert (got_i[0], got_q[0]) == (2 * 127 * m.SAMPLES, 0)
    assert m.magnitude(got_i, got_q)[0] == m.MAGNITUDE_LIMIT


# detection

def history_with(entries):
    history = [0] * 256
    known = [True] * 256
    for (row, candidate), (lag, mag) in entries.items():
        history[8 * row + candidate] = m.pack_history(lag, mag)
    return history, known


def test_detection_hits_and_lag_window():
    entries = {(3, 2): (100, 900), (2, 2): (101, 800), (1, 2): (102, 950), (0, 2): (2047, 990)}
    history, known = history_with(entries)
    # rows 3 and 2 are within one sample of lag 100; row 1 is two away
    assert m.decide(history, known, 3, 4, 500, 2) == (2, 100, 900)
    assert m.decide(history, known, 3, 4, 500, 3) is None
    assert m.decide(history, known, 3, 4, 850, 2) is None


def test_detection_counts_only_rows_since_reset():
    entries = {(0, 4): (10, 900), (31, 4): (10, 900), (5, 4): (10, 900)}
    history, known = history_with(entries)
    assert m.decide(history, known, 0, 1, 500, 2) is None
    assert m.decide(history, known, 0, 32, 500, 3) == (4, 10, 900)


def test_detection_circular_lag_and_tie():
    entries = {(1, 6): (0, 700), (0, 6): (2047, 700), (1, 3): (5, 700), (0, 3): (5, 700)}
    history, known = history_with(entries)
    assert m.decide(history, known, 1, 2, 600, 2) == (3, 5, 700)


def test_detection_unknown_rows():
    entries = {(1, 2): (100, 900)}
    history, known = history_with(entries)
    known[8 * 0 + 2] = False
    assert m.decide(history, known, 1, 2, 500, 1) == (2, 100, 900)
    with pytest.raises(m.ModelError):
        m.decide(history, known, 1, 2, 500, 2)


# time base, switch and ports

def run_block(ops, stream=None, cycles=None, **options):
    cycles = cycles or ops[-1].cycle + 1
    if stream is None:
        stream = {name: np.zeros(cycles, np.int64) for name in ('valid', 'clip', 'ant', 'i', 'q')}
    block = m.Block(**options)
    return block, block.run(stream, ops)


def switch_after_force(n):
    landing = m.PERIOD_CYCLES + 8 * n
    ops = [m.Op(landing - m.LANDING, m.OP_WRITE, m.FORCE, 1 << 31 | 100 << 16 | 1),
           m.Op(4 * m.PERIOD_CYCLES, m.OP_END)]
    _, result = run_block(ops)
    copies = [t for t, kind, _ in result.events if kind == 'copy']
    switches = [t for t, kind, _ in result.events if kind == 'switch']
    return copies[0] - m.PERIOD_CYCLES, switches[0] - copies[0]


@pytest.mark.parametrize('n, copy_cycle, delay', [(1900, 15200, 1184), (2000, 16000, 16768)])
def test_switch_examples(n, copy_cycle, delay):
    assert matches(switch_after_force(n), (copy_cycle, delay))


@pytest.mark.parametrize('wrong', [(15200, 1183), (16000, 384)])
def test_switch_check_rejects_wrong_value(wrong):
    assert not matches(switch_after_force(1900 if wrong[0] == 15200 else 2000), wrong)


def test_switch_helper():
    assert m.switch_cycle(15200, 0, 1900) == 16384
    assert m.switch_cycle(16000, 0, 2000) == 32768
    assert m.switch_cycle(15360, 0, 1920) == 16384
    assert m.switch_cycle(15361, 1, 1920) == 32768


def test_force_near_switch_boundary_is_refused():
    # a landing anywhere in the 64 cycles must give the same switch
    force = m.PERIOD_CYCLES + 15360 - m.LANDING + 20
    ops = [m.Op(force, m.OP_WRITE, m.FORCE, 1 << 31 | 100 << 16 | 1),
           m.Op(3 * m.PERIOD_CYCLES, m.OP_END)]
    with pytest.raises(m.ModelError, match='switch period'):
        run_block(ops)


def test_read_during_copy_is_refused():
    force = m.PERIOD_CYCLES
    ops = [m.Op(force, m.OP_WRITE, m.FORCE, 1 << 31 | 100 << 16 | 1),
           m.Op(force + 200, m.OP_READ, m.STATUS),
           m.Op(2 * m.PERIOD_CYCLES, m.OP_END)]
    with pytest.raises(m.ModelError, match='not certain'):
        run_block(ops)
    ops[1].mask = 0xFFFFFFF9
    run_block(ops)
    assert ops[1].data == 0


def test_latency_and_reset_timing():
    cycles = 300
    stream = {name: np.zeros(cycles, np.int64) for name in ('valid', 'clip', 'ant', 'i', 'q')}
    stream['valid'][5] = 1
    stream['ant'][5] = 5
    stream['i'][5] = 1234
    stream['q'][5] = -2
    stream['clip'][5] = 1
    for t in (100, 101, 166, 167, 168):
        stream['valid'][t] = 1
        stream['ant'][t] = t % 8
        stream['i'][t] = t
    ops = [m.Op(100, m.OP_CORE_RESET, 0, 64), m.Op(cycles - 1, m.OP_END)]
    _, result = run_block(ops, stream)
    expect = result.expect
    assert list(expect[7]) == [1, 1, 5, 1234, 0xFFFE]
    assert not expect[6].any() and not expect[8].any()
    # samples 100 and 101 are in the input register before the first reset edge at 102
    assert not expect[102:168].any()
    assert list(expect[168]) == [1, 0, 166 % 8, 166, 0]
    assert list(expect[170]) == [1, 0, 168 % 8, 168, 0]
    runs = [t for t, kind, _ in result.events if kind == 'run']
    assert runs == [0, 166]


def test_alignment_and_running():
    cycles = 200
    stream = {name: np.zeros(cycles, np.int64) for name in ('valid', 'clip', 'ant', 'i', 'q')}
    for t in range(133, 150):
        stream['valid'][t] = 1
        stream['ant'][t] = (t - 130) % 8
    ops = [m.Op(10, m.OP_WRITE, m.CTRL, 1), m.Op(cycles - 1, m.OP_END)]
    _, result = run_block(ops, stream)
    aligned = [t for t, kind, _ in result.events if kind == 'aligned']
    running = [t for t, kind, _ in result.events if kind == 'running']
    # antenna 3 aligns at 133, so slot 0 falls on 138 and 146; 146 is the first at least 8 later
    assert aligned == [133]
    assert running == [146]


def test_block_matches_engine_across_period_wrap():
    rng = np.random.RandomState(9)
    ref_i = rng.randint(-100, 101, m.SAMPLES)
    ref_q = rng.randint(-100, 101, m.SAMPLES)
    taps, lag, candidate = 4, 37, 6
    lead = (taps - 1) // 2

    first = m.PERIOD_CYCLES + 8 * 2030 + 1
    last = 2 * m.PERIOD_CYCLES + 8 * 20
    cycles = last + 200
    stream = {name: np.zeros(cycles, np.int64) for name in ('valid', 'clip', 'ant', 'i', 'q')}
    for t in range(first, last):
        stream['valid'][t] = 1
        stream['ant'][t] = t % 8
        stream['i'][t] = rng.randint(-3000, 3001)
        stream['q'][t] = rng.randint(-3000, 3001)
    ops = [m.Op(100, m.OP_WRITE, m.CTRL, 1),
           m.Op(200, m.OP_WRITE, m.FORCE, 1 << 31 | lag << 16 | candidate),
           m.Op(cycles - 1, m.OP_END)]
    block = m.Block(taps=taps)
    block.store_i[candidate] = ref_i
    block.store_q[candidate] = ref_q
    block.store_known[candidate] = True
    result = block.run(stream, ops)

    # running starts on the first slot 0 at least eight cycles after the aligning sample
    running = first + 15
    weights = [[(0, 0)] * taps for _ in range(8)]
    for t in range(first, last):
        d_i, d_q = int(stream['i'][t]), int(stream['q'][t])
        expected = (d_i, d_q)
        if t >= running:
            n = (t // 8) % m.SAMPLES
            x = [(int(ref_i[(n - k - lag + lead) % m.SAMPLES]),
                  int(ref_q[(n - k - lag + lead) % m.SAMPLES])) for k in range(taps)]
            e_i, e_q, weights[t % 8] = m.nlms_sample(weights[t % 8], x, m.reference_norm(x), 2,
                                                     d_i, d_q)
            expected = (e_i, e_q)
        got = result.expect[t + 2]
        assert (m.to_signed(got[3], 16), m.to_signed(got[4], 16)) == expected


def test_deliberately_wrong_value_fails():
    if not WRONG:
        pytest.skip('set RIC_MODEL_WRONG=1 to see a wrong expected value fail')
    assert matches(m.norm(16384), 15)


# clip ECO

@pytest.mark.parametrize('shift', range(-16, 19))
def test_zero_error_leaves_weights(shift):
    # the ECO zeroes the update copy of e, which must round to no change at every shift
    assert matches(m.scale_update(0, shift), 0)


def run_clipped(clip_gate, flags=True):
    rng = np.random.RandomState(11)
    ref_i = rng.randint(-100, 101, m.SAMPLES)
    ref_q = rng.randint(-100, 101, m.SAMPLES)
    taps, lag, candidate = 3, 90, 2
    first = m.PERIOD_CYCLES + 8 * 2040 + 3
    last = 2 * m.PERIOD_CYCLES + 8 * 40
    cycles = last + 200
    stream = {name: np.zeros(cycles, np.int64) for name in ('valid', 'clip', 'ant', 'i', 'q')}
    for t in range(first, last):
        stream['valid'][t] = 1
        stream['ant'][t] = t % 8
        stream['i'][t] = rng.randint(-3000, 3001)
        stream['q'][t] = rng.randint(-3000, 3001)
        flag = t % 8 == 4 or rng.randint(0, 6) == 0
        stream['clip'][t] = flags and flag
    ops = [m.Op(100, m.OP_WRITE, m.CTRL, 1),
           m.Op(200, m.OP_WRITE, m.FORCE, 1 << 31 | lag << 16 | candidate),
           m.Op(cycles - 1, m.OP_END)]
    block = m.Block(taps=taps, clip_gate=clip_gate)
    block.store_i[candidate] = ref_i
    block.store_q[candidate] = ref_q
    block.store_known[candidate] = True
    block.updates = []
    return stream, block.run(stream, ops), block.updates


def test_base_passes_clip_flag_only():
    stream, flagged, _ = run_clipped(False)
    _, plain, _ = run_clipped(False, flags=False)
    assert stream['clip'].any()
    assert matches(np.delete(flagged.expect, 1, axis=1), np.delete(plain.expect, 1, axis=1))
    assert matches(flagged.expect[2:, 1], stream['clip'][:-2] & stream['valid'][:-2])
    assert not plain.expect[:, 1].any()


def rule_breaks(updates):
    """Cycles after which an antenna's next weights are not the update, or the old weights if clipped."""
    breaks = []
    following = {}
    for t, slot, clip, before, updated, *_ in reversed(updates):
        if slot in following and following[slot] != (before if clip else updated):
            breaks.append(t)
        following[slot] = before
    return breaks


def test_eco_skips_exactly_the_clipped_updates():
    _, base, _ = run_clipped(False)
    _, eco, updates = run_clipped(True)
    assert matches(eco.expect[:, :3], base.expect[:, :3])
    assert not matches(eco.expect, base.expect)
    assert rule_breaks(updates) == []
    assert any(entry[2] and entry[4] != entry[3] for entry in updates)

    # antenna 4 is clipped on every sample, so its weights stay at zero
    antenna_four = [entry for entry in updates if entry[1] == 4]
    assert antenna_four and all(entry[3] == [(0, 0)] * 3 for entry in antenna_four)


def test_rule_check_fails_on_the_base():
    _, _, updates = run_clipped(False)
    assert rule_breaks(updates)
