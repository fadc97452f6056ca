#!/usr/bin/env python3
"""Stimulus and expected outputs for the unit test of ric_nlms."""

import argparse
import random
from pathlib import Path


def clamp(value, low, high):
    return max(low, min(high, value))


def norm_of(taps):
    power = sum(i * i + q * q for i, q in taps)
    if power <= 1:
        return 0
    return (power - 1).bit_length()


class Engine:
    """The engine's formulas, one sample per call, indexed by ring position."""

    def __init__(self, taps):
        self.taps = taps
        self.weights = [[(0, 0)] * taps for _ in range(8)]
        self.trained_half = [0] * 8

    def step(self, position, early, sample, accepted):
        running, ref_valid, half, x, norm, mu_shift = early
        weights = self.weights[position]
        if not (running and ref_valid) or half != self.trained_half[position]:
            weights = [(0, 0)] * self.taps
        self.trained_half[position] = half

        y_i = 0
        y_q = 0
        for (w_i, w_q), (x_i, x_q) in zip(weights, x):
            w_i >>= 8
            w_q >>= 8
            y_i += w_i * x_i - w_q * x_q
            y_q += w_i * x_q + w_q * x_i
        e_i = clamp(sample[0] - ((y_i + 128) >> 8), -32768, 32767)
        e_q = clamp(sample[1] - ((y_q + 128) >> 8), -32768, 32767)

        update = accepted and ref_valid
        if update:
            shift = mu_shift + norm - 16
            updated = []
            for (w_i, w_q), (x_i, x_q) in zip(weights, x):
                p_i = e_i * x_i + e_q * x_q
                p_q = e_q * x_i - e_i * x_q
                updated.append((self.add(w_i, p_i, shift), self.add(w_q, p_q, shift)))
            weights = updated
        self.weights[position] = weights
        return (e_i, e_q), update

    @staticmethod
    def add(weight, product, shift):
        if shift <= 0:
            delta = product << -shift
        else:
            delta = (product + (1 << (shift - 1))) >> shift
        return clamp(weight + delta, -(1 << 25), (1 << 25) - 1)


class Front:
    """A time base and reference feed that behave like the block's own."""

    def __init__(self, taps, rng):
        self.taps = taps
        self.rng = rng
        self.slot = 0
        self.enabled = False
        self.align_cycle = 0
        self.la_running = 0
        self.ref_valid = 0
        self.half = 0
        self.history = [(0, 0)] * taps
        self.norm = 0
        self.channel = [[self.tap_gain() for _ in range(taps)] for _ in range(8)]
        self.mode = "normal"

    def tap_gain(self):
        return (self.rng.uniform(-1.5, 1.5), self.rng.uniform(-1.5, 1.5))

    def new_reference_sample(self):
        rng = self.rng
        if self.mode == "extreme":
            return (rng.choice([-128, 127, -127]), rng.choice([-128, 127, 0]))
        if self.mode == "weak":
            return (rng.randint(-3, 3), rng.randint(-3, 3))
        return (rng.randint(-128, 127), rng.randint(-128, 127))

    def new_step(self):
        rng = self.rng
        if rng.random() < 0.02:
            self.mode = rng.choice(["normal", "normal", "extreme", "weak"])
        if rng.random() < 0.01:
            self.half ^= 1
            self.ref_valid = 1
            self.channel = [[self.tap_gain() for _ in range(self.taps)] for _ in range(8)]
        elif rng.random() < 0.005:
            self.ref_valid = 0
        elif not self.ref_valid and rng.random() < 0.2:
            self.ref_valid = 1
        self.history = [self.new_reference_sample()] + self.history[:-1]
        if rng.random() < 0.1:
            self.norm = rng.randint(0, 31)
        else:
            self.norm = norm_of(self.history)

    def sample(self, x, antenna):
        rng = self.rng
        if self.mode == "extreme" and rng.random() < 0.3:
            return (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
        y_i = 0.0
        y_q = 0.0
        for (g_i, g_q), (x_i, x_q) in zip(self.channel[antenna], x):
            y_i += g_i * x_i - g_q * x_q
            y_q += g_i * x_q + g_q * x_i
        noise = rng.randint(-40, 40)
        return (clamp(int(y_i * 40) + noise, -32768, 32767), clamp(int(y_q * 40) - noise, -32768, 32767))


def generate(taps, cycles, seed):
    rng = random.Random(seed)
    front = Front(taps, rng)
    engine = Engine(taps)
    mu_shift = 2
    rb_antenna = 0
    rb_tap = 0
    early = []
    running = []
    stimulus = []
    expected = []
    out_state = (0, 0, 0, 0, 0)
    readback = (0, 0)
    pending_out = (0, 0, 0, 0, 0)
    reset_until = 24
    enable_at = 60

    for cycle in range(cycles):
        rst = cycle < reset_until
        if rng.random() < 0.0004 and cycle > 2000:
            reset_until = cycle + rng.randint(2, 30)
            rst = True
        if rng.random() < 0.0005 and not rst:
            enable_at = cycle + rng.randint(20, 200)
            front.enabled = False

        # Time base
        if rst:
            front.slot = 0
            front.la_running = 0
        else:
            front.slot = (front.slot + 1) % 8 if cycle > 0 else 0
            if not front.enabled and cycle >= enable_at and front.slot == 5:
                front.slot = rng.randint(0, 7)
                front.enabled = True
                front.align_cycle = cycle
            if front.enabled and not front.la_running and front.slot == 6 and cycle - front.align_cycle >= 6:
                front.la_running = 1
            if not front.enabled:
                front.la_running = 0
        if front.slot == 6:
            front.new_step()
        if rng.random() < 0.001:
            mu_shift = rng.randint(0, 15)
        if rng.random() < 0.2:
            rb_antenna = rng.randint(0, 7)
            rb_tap = rng.randint(0, 7)

        early.append((front.la_running, front.ref_valid, front.half, list(front.history), front.norm, mu_shift))
        running.append(front.la_running)
        run_now = running[cycle - 2] if cycle >= 2 else 0
        x_now = early[cycle - 2][3] if cycle >= 2 else [(0, 0)] * taps

        valid = 0 if rst else int(rng.random() < 0.93)
        antenna = front.slot
        if valid and rng.random() < 0.01:
            antenna = rng.randint(0, 7)
        clip = int(rng.random() < 0.05)
        if valid:
            sample = front.sample(x_now, antenna)
        else:
            sample = (0, 0) if rst else (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            antenna = 0 if rst else antenna
            clip = 0 if rst else clip
        accepted = int(bool(run_now and valid and antenna == front.slot))

        # Engine
        state = early[cycle - 2] if cycle >= 2 else (0, 0, 0, [(0, 0)] * taps, 0, 0)
        error, cancel = engine.step(cycle % 8, state, sample, accepted)
        if valid:
            value = error if cancel else sample
            l3 = (1, value[0], value[1], antenna, clip)
        else:
            l3 = (0, 0, 0, 0, 0)

        # Registers after the edge that ends this cycle
        out_state = (0, 0, 0, 0, 0) if rst else pending_out
        pending_out = l3
        if rst:
            readback = (0, 0)
        elif (front.slot + 3) % 8 == rb_antenna and cycle >= 5:
            weights = engine.weights[(cycle - 5) % 8]
            readback = weights[rb_tap] if rb_tap < taps else (0, 0)

        x_word = 0
        for k, (x_i, x_q) in enumerate(front.history):
            x_word |= ((x_i & 0xFF) | ((x_q & 0xFF) << 8)) << (16 * k)
        stimulus.append(
            f"{int(rst):x} {valid:x} {sample[0] & 0xFFFF:04x} {sample[1] & 0xFFFF:04x} {antenna:x} {clip:x} "
            f"{accepted:x} {front.slot:x} {front.la_running:x} {front.ref_valid:x} {front.half:x} "
            f"{x_word:0{taps * 4}x} {front.norm:02x} {mu_shift:x} {rb_antenna:x} {rb_tap:x}"
        )
        expected.append(
            f"{out_state[0]:x} {out_state[1] & 0xFFFF:04x} {out_state[2] & 0xFFFF:04x} {out_state[3]:x} "
            f"{out_state[4]:x} {readback[0] & 0x3FFFFFF:07x} {readback[1] & 0x3FFFFFF:07x}"
        )
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    stimulus, expected = generate(args.taps, args.cycles, args.seed)
    (args.out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (args.out / "expected.hex").write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
