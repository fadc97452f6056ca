"""Cancellation figures of the NLMS engine on synthetic ducting paths."""

import argparse
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ric_model import SAMPLES, nlms_sample, reference_norm  # noqa: E402
from signals import channels, complex_noise, delayed, reference_sequence  # noqa: E402

COMMAND = 'python3 model/evaluate.py'
SEED = 101


def received(ref_i, ref_q, delay, gain, noise_rms, steps, seed):
    """Antenna samples of one path plus noise, as the front end delivers them."""
    rng = np.random.RandomState(seed)
    gains = channels(seed, gain=gain)
    path = delayed(ref_i, ref_q, delay)
    interference = gains[None, :] * path[np.arange(steps) % SAMPLES][:, None]
    noise = complex_noise(rng, interference.shape, noise_rms)
    total = interference + noise
    samples = (np.clip(np.round(total.real), -32768, 32767)
               + 1j * np.clip(np.round(total.imag), -32768, 32767))
    return samples, interference, noise


def reference_half(ref_i, ref_q, lag, taps):
    lead = (taps - 1) // 2
    source = (np.arange(SAMPLES) - lag + lead) % SAMPLES
    return [(int(ref_i[s]), int(ref_q[s])) for s in source]


def cancel(half, taps, samples, mu_shift):
    """Errors of every antenna and step, with the engine's arithmetic."""
    steps, antennas = samples.shape
    weights = [[(0, 0)] * taps for _ in range(antennas)]
    errors = np.zeros(samples.shape, complex)
    for n in range(steps):
        x = [half[(n - k) % SAMPLES] for k in range(taps)]
        norm_value = reference_norm(x)
        for a in range(antennas):
            d = samples[n, a]
            e_i, e_q, weights[a] = nlms_sample(weights[a], x, norm_value, mu_shift,
                                               int(d.real), int(d.imag))
            errors[n, a] = complex(e_i, e_q)
    return errors


def captured_fraction(ref_i, ref_q, delay, lag, taps):
    """Share of the path's power that the best fixed taps reproduce."""
    half = np.array([complex(i, q) for i, q in reference_half(ref_i, ref_q, lag, taps)])
    columns = np.stack([np.roll(half, k) for k in range(taps)], axis=1)
    target = delayed(ref_i, ref_q, delay)
    weights, *_ = np.linalg.lstsq(columns, target, rcond=None)
    residual = target - columns @ weights
    return 1 - np.sum(np.abs(residual) ** 2) / np.sum(np.abs(target) ** 2)


def depth(interference, noise, errors, window):
    residual = errors[window] - noise[window]
    return 10 * np.log10(np.mean(np.abs(interference[window]) ** 2)
                         / np.mean(np.abs(residual) ** 2))


def fraction_depth(fraction):
    return -10 * np.log10(1 - fraction)


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = ' '.join('=' * w for w in widths)
    lines = [title, '', rule, ' '.join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [' '.join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    lines += [rule, '']
    return '\n'.join(lines)


def fractional_path(periods, mu_shift):
    ref_i, ref_q = reference_sequence(SEED)
    steps = periods * SAMPLES
    samples, interference, noise = received(ref_i, ref_q, 100.5, 60.0, 20.0, steps, SEED)
    window = slice(steps - SAMPLES, steps)
    rows = []
    for taps in (3, 4, 5):
        lead = (taps - 1) // 2
        for lag in (100, 101):
            errors = cancel(reference_half(ref_i, ref_q, lag, taps), taps, samples, mu_shift)
            fraction = captured_fraction(ref_i, ref_q, 100.5, lag, taps)
            rows.append((taps, lag, f'{lag - lead} to {lag - lead + taps - 1}',
                         f'{fraction:.3f}', f'{fraction_depth(fraction):.1f}',
                         f'{depth(interference, noise, errors, window):.1f}'))
    return rows


def drifted_path(periods, mu_shift):
    ref_i, ref_q = reference_sequence(SEED)
    steps = periods * SAMPLES
    samples, interference, noise = received(ref_i, ref_q, 98.6, 60.0, 20.0, steps, SEED)
    window = slice(steps - SAMPLES, steps)
    rows = []
    taps = 4
    for lag in (100, 99):
        errors = cancel(reference_half(ref_i, ref_q, lag, taps), taps, samples, mu_shift)
        fraction = captured_fraction(ref_i, ref_q, 98.6, lag, taps)
        rows.append((lag, f'{lag - 1} to {lag + 2}', f'{fraction:.3f}',
                     f'{fraction_depth(fraction):.1f}',
                     f'{depth(interference, noise, errors, window):.1f}'))
    return rows


def weak_aggressor(periods):
    ref_i, ref_q = reference_sequence(SEED)
    steps = periods * SAMPLES
    samples, interference, noise = received(ref_i, ref_q, 60.3, 1.0, 2.0, steps, SEED)
    half = reference_half(ref_i, ref_q, 60, 4)
    residuals = [cancel(half, 4, samples, mu_shift) - noise for mu_shift in (0, 2)]
    largest = max(np.abs(samples.real).max(), np.abs(samples.imag).max())
    fraction = captured_fraction(ref_i, ref_q, 60.3, 60, 4)
    floor = np.sqrt((1 - fraction) * np.mean(np.abs(interference) ** 2))
    rows = []
    edges = [0, 32, 64, 128, 256, 512, 1024, 2048, steps]
    for start, stop in zip(edges[:-1], edges[1:]):
        window = slice(start, stop)
        rms = [np.sqrt(np.mean(np.abs(v[window]) ** 2)) for v in [interference] + residuals]
        peak = [np.abs(v[window]).max() for v in residuals]
        rows.append((f'{start} to {stop - 1}', f'{rms[0]:.1f}',
                     f'{rms[1]:.1f}', f'{peak[0]:.0f}', f'{rms[2]:.1f}', f'{peak[1]:.0f}'))
    return rows, largest, floor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--periods', type=int, default=3)
    parser.add_argument('--mu-shift', type=int, default=2)
    args = parser.parse_args()
    settings = (f'Command {COMMAND}, seed {SEED}, {args.periods} periods on eight antennas, '
                f'MU_SHIFT {args.mu_shift}, path gain 60, noise rms 20 LSB.')

    print(settings)
    print()
    print(table('Path at 100.5 samples, depth over the last period',
                ['TAPS', 'lag', 'delays in taps', 'captured', 'bound dB', 'engine dB'],
                fractional_path(args.periods, args.mu_shift)))
    print(table('Path drifted to 98.6 samples, TAPS 4',
                ['lag', 'delays in taps', 'captured', 'bound dB', 'engine dB'],
                drifted_path(args.periods, args.mu_shift)))
    rows, largest, floor = weak_aggressor(2)
    print(f'Weak aggressor: path at 60.3 samples with gain 1, noise rms 2 LSB, TAPS 4, seed '
          f'{SEED}, largest input component {largest:.0f} LSB, residual of the best fixed taps '
          f'{floor:.1f} LSB rms.')
    print()
    print(table('Residual interference (LSB) over time, eight antennas',
                ['steps', 'input rms', 'MU 0 rms', 'MU 0 peak', 'MU 2 rms', 'MU 2 peak'], rows))


if __name__ == '__main__':
    main()
