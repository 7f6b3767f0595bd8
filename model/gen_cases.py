#!/usr/bin/env python3
import argparse
import os
import random
import sys

import acq_model as acq

CORR_LANES = 2                        # must follow the top's CORR_LANES
VALID_50G = 0.92
VALID_25G = 0.46
PREAMBLE_CYCLES = 1800
TAIL_BEATS = 4
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')

RUNS = ['workload', 'idle', 'rate25', 'correlated', 'config_queue', 'reset_core', 'reset_mac',
        'no_descriptor', 'errors', 'missed', 'backpressure', 'start_position', 'integrator_clip',
        'lock_threshold']


# CHANNEL

class Channel:
    """Symbol-spaced ISI (taps by symbol offset, 0 is the main tap), gain, noise, 6-bit clip."""

    def __init__(self, taps, gain, noise):
        self.taps = taps
        self.gain = gain
        self.noise = noise

    def samples(self, symbols, rng):
        history = max(self.taps)
        ahead = -min(self.taps)
        out = []
        for t in range(history, len(symbols) - ahead):
            v = sum(h * symbols[t - offset] for offset, h in self.taps.items())
            v = round(self.gain * v + rng.gauss(0.0, self.noise))
            out.append(max(-32, min(31, v)))
        return out


PLAIN = Channel({-1: 0.12, 0: 1.0, 1: 0.42, 2: 0.18, 3: -0.08}, 13.0, 1.0)
SYMMETRIC = Channel({-1: 0.3, 0: 1.0, 1: 0.3, 2: 0.05}, 13.0, 1.0)
SKEWED = Channel({-1: 0.05, 0: 1.0, 1: 0.85, 2: 0.3}, 12.0, 1.0)
NARROW = Channel({-3: 0.2, -2: 0.5, -1: 0.85, 0: 1.0, 1: 0.85, 2: 0.5, 3: 0.2}, 5.5, 0.3)
EARLY = Channel({-1: 1.0, 0: 0.9, 1: 0.1}, 15.0, 1.0)


# RUN BUILDER

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.dsp = []
        self.mac = []
        self.events = []
        self.idle = None
        self.cfg = dict(acq.RESET_CONFIG)
        self.mac_time = 0

    def send(self, stamp, beats):
        for i, data in enumerate(beats):
            self.mac.append((stamp, int(i == len(beats) - 1), data))

    def config(self, stamp, gaps=0, **fields):
        self.cfg = dict(acq.RESET_CONFIG, **fields)
        for i, data in enumerate(acq.config_beats(self.cfg)):
            self.mac.append((stamp + i * gaps, int(i == 2), data))
        return dict(self.cfg)

    def descriptor(self, stamp, tag, seed, limit=0):
        self.send(stamp, [acq.descriptor_beat(tag, limit, seed)])

    def event(self, cycle, kind, argument=0):
        self.events.append((cycle, kind, argument))

    def beat_cycles(self, first, count, valid):
        cycles = [first]
        t = first
        while len(cycles) < count:
            t += 1
            if self.rng.random() < valid:
                cycles.append(t)
        return cycles

    def burst(self, start, seed, position, channel, cfg, valid=VALID_50G, beats=None,
              until=None, extra_starts=(), lead=0, shape=None):
        """Preamble burst from cycle start; returns the front end's view for sizing. shape, if
        given, takes the beats of samples and returns them changed."""
        if beats is None:
            timeout = cfg['lock_timeout'] or 65535
            beats = min(timeout, 1200) + 8 + acq.window_length(cfg['window']) + 2
        p = acq.effective_position(position)
        bits = acq.prbs_bits(seed, acq.BEAT * beats)
        history = 8
        symbols = [self.rng.choice((-1, 1)) for _ in range(history + p)]
        symbols += [1 if bit else -1 for bit in bits[:acq.BEAT * beats - p]]
        symbols += [self.rng.choice((-1, 1)) for _ in range(8)]
        x = channel.samples(symbols, self.rng)
        x = x[history - max(channel.taps):]
        samples = [x[acq.BEAT * n:acq.BEAT * (n + 1)] for n in range(beats)]
        if shape is not None:
            samples = shape(samples)
        front = acq.front_end(samples, position, seed, cfg, CORR_LANES)
        keep = beats if front['last_beat'] is None else front['last_beat'] + 1 + TAIL_BEATS
        keep = min(keep, beats)
        if callable(extra_starts):
            extra_starts = extra_starts(front)

        # leading valid beats of data ahead of the start
        lead_cycles = list(range(start - lead, start))
        for cycle in lead_cycles:
            self.dsp.append(dict(cycle=cycle, start=0, position=0,
                                 samples=[self.rng.randint(-20, 20) for _ in range(acq.BEAT)]))

        cycles = self.beat_cycles(start, keep, valid)
        if until is not None:
            cycles = [c for c in cycles if c < until]
        for n, cycle in enumerate(cycles):
            self.dsp.append(dict(cycle=cycle, start=int(n == 0 or n in extra_starts),
                                 position=position if n == 0 or n in extra_starts else 0,
                                 samples=samples[n]))
        info = dict(front, cycles=cycles, samples=samples)
        if front['window'] and front['window'][1] < len(cycles):
            info['last_window_cycle'] = cycles[front['window'][1]]
        return info

    def payload(self, first, last, valid):
        t = first
        while t < last:
            if self.rng.random() < valid:
                self.dsp.append(dict(cycle=t, start=0, position=0,
                                     samples=[self.rng.randint(-24, 24) for _ in range(acq.BEAT)]))
            t += 1

    def lone_start(self, cycle, position=0):
        self.dsp.append(dict(cycle=cycle, start=1, position=position,
                             samples=[self.rng.randint(-20, 20) for _ in range(acq.BEAT)]))


def solve_bound(info):
    """Cycle by which a burst has reported even under the slow timing."""
    return info['last_window_cycle'] + acq.SLOW.solve + 60


# RUNS

def run_workload():
    run = Run('workload', 101)
    cfg = run.config(10, kp=4, ki=1, lock_threshold=640, lock_count=16, lock_timeout=480)
    seeds = [0x1D2B, 0x4F11, 0x6A03, 0x0C77]
    for i, seed in enumerate(seeds):
        run.descriptor(30 + 8 * i, 0x100 + i, seed)
    for i, seed in enumerate(seeds):
        start = 200 + 2048 * i
        info = run.burst(start, seed, 5 + 11 * i, PLAIN, cfg)
        run.payload(info['cycles'][-1] + 1, start + 2048, VALID_50G)
        assert info['lock_beat'] <= 40, info['lock_beat']
    run.event(200 + 2048 * 4 + 100, 4)
    return run


def run_idle():
    run = Run('idle', 102)
    run.idle = (0, 4096)
    run.event(4200, 4)
    return run


def run_rate25():
    run = Run('rate25', 103)
    cfg = run.config(10, rate=1, lock_threshold=640, lock_count=12)
    run.descriptor(30, 0x250, 0x2345)
    run.descriptor(40, 0x251, 0x5A5A)
    first = run.burst(200, 0x2345, 17, PLAIN, cfg, valid=VALID_25G)
    second = run.burst(solve_bound(first) + 100, 0x5A5A, 40, SKEWED, cfg, valid=VALID_25G)
    run.event(solve_bound(second) + 100, 4)
    return run


def narrow_burst(run, start, seed, position, cfg, want, channel=NARROW):
    """A narrow-band burst; redraws noise until the flag wanted appears."""
    for attempt in range(400):
        mark = len(run.dsp)
        info = run.burst(start, seed, position, channel, cfg)
        result = acq.solve(info['lags'], cfg['load'], cfg['tap_shift'])
        if want is None or (want(info['lags'], cfg, result) if callable(want) else result[want]):
            return info, result, attempt
        del run.dsp[mark:]
    raise RuntimeError('no burst with ' + getattr(want, '__name__', str(want)))


def run_correlated():
    run = Run('correlated', 104)
    cfg1 = run.config(10, lock_threshold=400, lock_count=8, lock_timeout=200, load=5)
    run.descriptor(30, 0xC01, 0x0BAD)
    cfg2 = run.config(40, lock_threshold=400, lock_count=8, lock_timeout=200, load=0,
                      tap_shift=4)
    run.descriptor(60, 0xC02, 0x3C3C)
    cfg3 = run.config(70, lock_threshold=8191, lock_count=1, lock_timeout=4, load=3, window=1)
    run.descriptor(90, 0xC03, 0x7001)

    # The fourth descriptor waits in the last queue entry, so the top bit of its lock
    # time-out passes every shift of the queue.
    cfg4 = run.config(100, lock_threshold=8191, lock_count=4, lock_timeout=0x8003, load=8,
                      tap_shift=0)
    run.descriptor(120, 0xC04, 0x1F3D)

    first, _, _ = narrow_burst(run, 200, 0x0BAD, 9, cfg1, None)
    second, _, tries = narrow_burst(run, solve_bound(first) + 80, 0x3C3C, 30, cfg2, 'pivot_floor')
    faint = Channel(NARROW.taps, 1.5, 0.6)
    third, _, tries = narrow_burst(run, solve_bound(second) + 80, 0x7001, 44, cfg3,
                                   'normalization_clip', faint)

    # Lag 0 at or above 2^19, so every lag is rounded to one bit less. The right-hand side
    # is checked to reach the taps, so a wrong rounding of any positive entry shows.
    loud = Channel(NARROW.taps, 28.0, 1.0)
    fourth, result, _ = narrow_burst(run, solve_bound(third) + 80, 0x1F3D, 19, cfg4,
                                     rounding_shows, loud)
    assert result['exponent'] == -1 and not result['saturated']
    run.event(solve_bound(fourth) + 100, 4)
    return run


def rounding_shows(lags, cfg, result):
    """Every positive right-hand side entry, moved by one after a halving, changes the taps."""
    if result['exponent'] != -1:
        return False
    for m in range(acq.TAPS):
        if result['p'][m] > 0:
            moved = [list(lane) for lane in lags]
            moved[0][acq.TAPS + m] += 2
            if acq.solve(moved, cfg['load'], cfg['tap_shift'])['taps'] == result['taps']:
                return False
    return True


def run_config_queue():
    run = Run('config_queue', 105)
    cfgs = [
        run.config(10, kp=3, ki=0, lock_threshold=640, lock_count=10, window=512, load=5,
                   tap_shift=3),
        None, None]
    run.descriptor(30, 0xA1, 0x1357)
    cfgs[1] = run.config(40, kp=5, ki=2, lock_threshold=700, lock_count=6, lock_timeout=0x8005,
                         window=200, load=2, tap_shift=2, rate=1)
    run.descriptor(60, 0xA2, 0x2468)
    cfgs[2] = run.config(70, kp=1, ki=4, lock_threshold=800, lock_count=20, window=64, load=9,
                         tap_shift=4)
    run.descriptor(90, 0xA3, 0x7BCD)
    start = 400
    for cfg, seed, position in zip(cfgs, [0x1357, 0x2468, 0x7BCD], [0, 23, 47]):
        info = run.burst(start, seed, position, PLAIN, cfg)
        start = solve_bound(info) + 80
    run.event(start + 100, 4)
    return run


def run_reset_core():
    run = Run('reset_core', 106)
    cfg = run.config(10, lock_threshold=640, lock_count=16, window=200)
    run.descriptor(30, 0xB1, 0x0F0F)
    first = run.burst(200, 0x0F0F, 12, PLAIN, cfg)
    t = solve_bound(first) + 100

    # core reset in mid-packet
    run.config(t, window=64, load=9)
    run.mac[-1] = (t + 140, 1, run.mac[-1][2])
    run.event(t + 100, 1, 64)
    after = t + 100 + 64
    run.lone_start(after)
    run.descriptor(after, 0xB2, 0x1111)
    second = run.burst(after + 300, 0x1111, 31, SYMMETRIC, dict(acq.RESET_CONFIG))
    t = solve_bound(second) + 100

    # core reset in mid-burst
    run.descriptor(t, 0xB3, 0x2222)
    run.burst(t + 200, 0x2222, 3, SYMMETRIC, dict(acq.RESET_CONFIG), until=t + 200 + 220)
    run.event(t + 200 + 300, 1, 64)
    after = t + 200 + 300 + 64
    cfg = run.config(after, lock_threshold=640, lock_count=16, window=128, tap_shift=2)
    run.descriptor(after + 40, 0xB4, 0x3333)
    third = run.burst(after + 300, 0x3333, 44, PLAIN, cfg)
    t = solve_bound(third) + 100

    # starts offered as the core reset asserts, and beats from the second clk_mac edge after it,
    # since the edge right after the fall may still take a beat
    run.event(t, 1, 64)
    cfg = run.config(t + 4, lock_threshold=640, lock_count=16, window=96, load=7, tap_shift=2)
    run.descriptor(t + 4, 0xB5, 0x4545)
    for cycle in range(t, t + 3):
        run.lone_start(cycle)
    fourth = run.burst(t + 64 + 300, 0x4545, 7, SKEWED, cfg)
    run.event(solve_bound(fourth) + 100, 4)
    return run


def run_reset_mac():
    run = Run('reset_mac', 107)
    cfg = run.config(10, lock_threshold=640, lock_count=16, window=200)
    run.descriptor(30, 0xD1, 0x4444)
    first = run.burst(200, 0x4444, 20, PLAIN, cfg)
    t = solve_bound(first) + 100

    # MAC reset in mid-packet; the MAC abandons the packet it was sending
    run.config(t, gaps=10, window=64, load=9)
    del run.mac[-1]
    run.event(t + 100, 2, 20)
    after = t + 100 + int(20 * acq.MAC_PERIOD)
    cfg = run.config(after, lock_threshold=700, lock_count=12, window=300, tap_shift=2)
    run.descriptor(after + 20, 0xD2, 0x5555)
    second = run.burst(after + 300, 0x5555, 37, PLAIN, cfg)
    t = solve_bound(second) + 100

    # MAC reset in mid-burst, long enough to drop the burst's status word
    run.descriptor(t, 0xD3, 0x6666)
    run.descriptor(t + 20, 0xD4, 0x7777)
    third = run.burst(t + 200, 0x6666, 8, PLAIN, cfg)
    length = 500
    run.event(t + 300, 2, length)
    after = t + 300 + int(length * acq.MAC_PERIOD)
    assert after > solve_bound(third) + 100
    cfg5 = run.config(after, lock_threshold=640, lock_count=16, window=100, load=4)
    run.descriptor(after + 20, 0xD5, 0x0101)
    fourth = run.burst(after + 300, 0x7777, 25, PLAIN, cfg)
    fifth = run.burst(solve_bound(fourth) + 80, 0x0101, 46, PLAIN, cfg5)
    run.event(solve_bound(fifth) + 100, 4)
    return run


def run_no_descriptor():
    run = Run('no_descriptor', 108)
    cfg = run.config(10, lock_threshold=640, lock_count=16, window=256)
    orphan = run.burst(200, 0x0AAA, 14, PLAIN, cfg, beats=500)
    run.descriptor(500, 0xE1, 0x1BBB)
    first = run.burst(orphan['cycles'][-1] + 200, 0x1BBB, 33, PLAIN, cfg, lead=6)
    run.descriptor(solve_bound(first), 0xE2, 0x2CCC)
    second = run.burst(solve_bound(first) + 200, 0x2CCC, 2, PLAIN, cfg)
    run.event(solve_bound(second) + 100, 4)
    return run


def run_errors():
    run = Run('errors', 109)
    timeout_cfg = run.config(10, ki=15, lock_threshold=0, lock_count=63, lock_timeout=300)
    run.descriptor(30, 0xF1, 0x0123)
    lost = run.burst(200, 0x0123, 21, SKEWED, timeout_cfg, beats=300 + 1 + TAIL_BEATS)
    assert lost['timeout'] and lost['loop_saturated']
    t = lost['cycles'][-1] + 200

    # bad packets of every kind
    run.send(t, [3 << 60])
    run.send(t + 20, [0, 0])
    run.send(t + 40, [acq.descriptor_beat(0xBAD, 0, 1), acq.descriptor_beat(0xBAD, 0, 2)])
    run.send(t + 60, acq.config_beats(dict(acq.RESET_CONFIG, window=1))[:2])
    run.send(t + 80, acq.config_beats(dict(acq.RESET_CONFIG, window=2)) + [0])
    cfg = run.config(t + 120, lock_threshold=640, lock_count=16, window=256)
    run.descriptor(t + 140, 0xF2, 0x0456)

    info = run.burst(t + 400, 0x0456, 6, PLAIN, cfg,
                     extra_starts=lambda front: (front['window'][0] + 100,))
    run.lone_start(info['last_window_cycle'] + 40)
    run.event(solve_bound(info) + 100, 4)
    return run


def run_missed():
    run = Run('missed', 110)
    cfg = run.config(10, lock_threshold=640, lock_count=16, window=256)
    run.descriptor(30, 0x11, 0x1111, limit=20)
    run.descriptor(40, 0x22, 0x2222)
    first = run.burst(900, 0x2222, 10, PLAIN, cfg, lead=20)
    run.descriptor(solve_bound(first), 0x33, 0x3333, limit=100)
    second = run.burst(solve_bound(first) + 400, 0x3333, 39, PLAIN, cfg)
    run.event(solve_bound(second) + 100, 4)
    return run


def run_backpressure():
    run = Run('backpressure', 111)
    cfg = run.config(10, gaps=100, lock_threshold=640, lock_count=16, window=256)
    run.event(150, 3, 0)
    for i in range(8):
        run.lone_start(300 + 100 * i, position=i)
    run.descriptor(1200, 0x71, 0x0707)
    run.event(1400, 3, 1)
    first = run.burst(1600, 0x0707, 27, PLAIN, cfg)
    t = solve_bound(first) + 100

    # a word stays offered across a core reset
    run.event(t, 3, 0)
    run.lone_start(t + 100)
    run.lone_start(t + 200)
    run.event(t + 400, 1, 64)
    after = t + 400 + 64
    run.event(after + 200, 3, 1)
    cfg = run.config(after, gaps=150, lock_threshold=640, lock_count=16, window=128)
    run.descriptor(after + 500, 0x72, 0x0808)
    second = run.burst(after + 700, 0x0808, 45, PLAIN, cfg)
    run.event(solve_bound(second) + 100, 4)
    return run


def run_start_position():
    run = Run('start_position', 112)
    solved = dict(lock_threshold=8191, lock_count=1, window=16, tap_shift=2)
    timed = dict(lock_threshold=0, lock_count=63, lock_timeout=8)
    positions = list(range(48)) + [63]
    plan = []
    stamp = 10
    previous = None
    for i, p in enumerate(positions):
        kind = 'solved' if p % 4 == 0 or p == 47 else 'timed'
        if kind != previous:
            cfg = run.config(stamp, **(solved if kind == 'solved' else timed))
            stamp += 16
            previous = kind
        seed = (0x1234 + 977 * i) & 0x7FFF
        run.descriptor(stamp, 0x300 + i, seed)
        stamp += 4
        plan.append((p, seed, cfg))
    start = 300
    for p, seed, cfg in plan:
        info = run.burst(start, seed, p, PLAIN, cfg)
        if info['timeout']:
            start = info['cycles'][-1] + 80
        else:
            start = solve_bound(info) + 40
    run.event(start + 100, 4)
    return run


def run_integrator_clip():
    run = Run('integrator_clip', 113)
    cfg = run.config(10, kp=3, ki=15, lock_threshold=0, lock_count=63, lock_timeout=128)
    run.descriptor(30, 0x1C1, 0x2D4B)

    # Every cycle of the burst carries a valid beat, so the loop runs without a gap from beat 1
    # until the integrator clips at its negative limit (beat 102). A gap in between would let a
    # wrong sign of the clip level go unseen.
    info = run.burst(200, 0x2D4B, 13, EARLY, cfg, valid=1.0, beats=128 + 1 + TAIL_BEATS)
    assert info['timeout'] and info['loop_saturated']
    assert max(info['errors']) < 0
    assert info['cycles'] == list(range(200, 200 + len(info['cycles'])))
    run.event(info['cycles'][-1] + 200, 4)
    return run


def set_errors(samples, seed, position, targets):
    """Moves samples so that the timing error of each beat n in targets is targets[n].

    The error of beat n is the sum over its samples of x[t] a(t-1) - x[t-1] a(t) (doc/spec.rst,
    Clock recovery). A sample t0 inside the beat but its last adds d (a(t0-1) - a(t0+1)) to it
    when it moves by d; the beat's last sample adds d a(t0-1) to it and moves the next beat's
    error, which is set after it.
    """
    p = acq.effective_position(position)
    bits = acq.prbs_bits(seed, acq.BEAT * len(samples))

    def a(t):
        return 1 if bits[t - p] else -1

    x = [v for beat in samples for v in beat]
    for n, want in sorted(targets.items()):
        base = acq.BEAT * n
        assert n >= 1 and base - 1 >= p
        need = want - sum(x[t] * a(t - 1) - x[t - 1] * a(t) for t in range(base, base + acq.BEAT))
        if need % 2:
            step = (1 if need > 0 else -1) * a(base + acq.BEAT - 2)
            x[base + acq.BEAT - 1] += step
            need -= step * a(base + acq.BEAT - 2)
        for t0 in range(base, base + acq.BEAT - 1):
            if need == 0:
                break
            if a(t0 - 1) == a(t0 + 1):
                continue
            gain = 2 * a(t0 - 1)
            d = need // gain
            d = max(-32 - x[t0], min(31 - x[t0], d))
            x[t0] += d
            need -= gain * d
        assert need == 0, 'beat %d: error %d out of reach' % (n, want)
    assert all(-32 <= v <= 31 for v in x)
    return [x[acq.BEAT * n:acq.BEAT * (n + 1)] for n in range(len(samples))]


def lock_of(errors, count, within):
    """Beat of lock under the detector within(e), from the errors of beats 1 on."""
    run = 0
    for n, e in enumerate(errors, 1):
        run = run + 1 if within(e) else 0
        if run == count:
            return n
    return None


def run_lock_threshold():
    run = Run('lock_threshold', 127)
    threshold = 151
    cfg = run.config(10, lock_threshold=threshold, lock_count=4, lock_timeout=64, window=64)
    run.descriptor(30, 0x1D2, 0x3A61)

    # Beats 1 to 12 carry errors on the edges of the lock threshold T: -T three times, then
    # -(T + 1), which restarts the run; +T three times, then T + 1; then -T, +T, -T, -T, which
    # locks at beat 12 (doc/spec.rst, Lock detector). Each edge taken one step inward or outward
    # moves the lock beat, which the status word, the phase words and the window's taps show.
    low, high = -threshold, threshold
    errors = [low, low, low, low - 1, high, high, high, high + 1, low, high, low, low]
    targets = {n: e for n, e in enumerate(errors, 1)}
    info = run.burst(200, 0x3A61, 0, SYMMETRIC, cfg, valid=VALID_50G,
                     shape=lambda samples: set_errors(samples, 0x3A61, 0, targets))
    assert info['errors'][:len(errors)] == errors
    assert info['lock_beat'] == len(errors)
    rules = {
        '|e| <= T': lambda e: -threshold <= e <= threshold,
        '-T < e <= T': lambda e: -threshold < e <= threshold,
        '-T <= e < T': lambda e: -threshold <= e < threshold,
        '-T-1 <= e <= T': lambda e: -threshold - 1 <= e <= threshold,
        '-T <= e <= T+1': lambda e: -threshold <= e <= threshold + 1,
    }
    for name, within in rules.items():
        beat = lock_of(info['errors'], cfg['lock_count'], within)
        assert (beat == len(errors)) == (name == '|e| <= T'), '%s locks at beat %s' % (name, beat)
    run.event(solve_bound(info) + 40, 4)
    return run


BUILDERS = {name: globals()['run_' + name] for name in RUNS}

# scenario intent, checked against the simulated words: flags (L locked and loaded,
# T time-out, S saturated, P pivot floor, N no descriptor, B start in burst, M missed)
# and the dropped count
INTENT = {
    'workload': ['L'] * 4,
    'idle': [],
    'rate25': ['L'] * 2,
    'correlated': ['L', 'LSP', 'LSP', 'L'],
    'config_queue': ['L'] * 3,
    'reset_core': ['L'] * 4,
    'reset_mac': ['L', 'L', 'L1', 'L'],
    'no_descriptor': ['N', 'L', 'L'],
    'errors': ['TS', 'LB'],
    'missed': ['M', 'L', 'L'],
    'backpressure': ['N'] * 5 + ['L3', 'N', 'L'],
    'integrator_clip': ['TS'],
    'lock_threshold': ['L'],
}
LETTERS = dict(LOCKED='L', LOCK_TIMEOUT='T', SATURATED='S', PIVOT_FLOOR='P', NO_DESCRIPTOR='N',
               START_IN_BURST='B', MISSED='M')


def intent_of(word):
    fields = acq.status_fields(word)
    code = ''.join(LETTERS[flag] for flag in fields['flags'] if flag in LETTERS)
    if 'L' in code:
        assert 'TAPS_LOADED' in fields['flags']
    order = 'LTSPNBM'
    code = ''.join(sorted(code, key=order.index))
    return code + (str(fields['dropped']) if fields['dropped'] else '')


# SIMULATION AND FILES

def simulate(run):
    results = []
    for timing in acq.TIMINGS:
        block = acq.Block(run.dsp, run.mac, run.events, CORR_LANES, timing)
        results.append(block.run())
    for other in results[1:]:
        for key in ('status', 'taps', 'bursts', 'phase'):
            if other[key] != results[0][key]:
                raise RuntimeError('%s: %s depends on latency' % (run.name, key))
    notes = sorted(set(note for result in results for note in result['notes']))
    if notes:
        raise RuntimeError('%s: %s' % (run.name, '; '.join(notes)))
    if run.name in INTENT:
        found = [intent_of(word) for word in results[0]['status']]
        if found != INTENT[run.name]:
            raise RuntimeError('%s: words %s, meant %s' % (run.name, found, INTENT[run.name]))
    return results[1]


def lines(width, values):
    digits = width // 4
    text = ['%0*x' % (digits, len(values))]
    for value in values:
        assert 0 <= value < 1 << width
        text.append('%0*x' % (digits, value))
    return '\n'.join(text) + '\n'


def dsp_line(line):
    word = line['cycle'] << 296 | line['start'] << 295 | (line['position'] & 0x3F) << 289
    word |= 1 << 288
    for k, v in enumerate(line['samples']):
        word |= (v & 0x3F) << (6 * k)
    return word


def case_files(run, result):
    dsp = sorted(run.dsp, key=lambda line: line['cycle'])
    cycles = [line['cycle'] for line in dsp]
    assert cycles == sorted(set(cycles)), run.name + ': two beats in one cycle'
    files = {
        'dsp.hex': lines(320, [dsp_line(line) for line in dsp]),
        'mac.hex': lines(96, [stamp << 72 | last << 64 | data for stamp, last, data in run.mac]),
        'events.hex': lines(64, [cycle << 40 | kind << 32 | argument
                                 for cycle, kind, argument in sorted(run.events)]),
        'status.hex': lines(128, [(2 ** 64 - 1) << 64 | word for word in result['status']]),
        'taps.hex': lines(160, [acq.tap_word(taps) for taps in result['taps']]),
        'phase.hex': lines(40, [cycle << 16 | word for cycle, word in result['phase']]),
        'bursts.hex': lines(48, [start << 24 | last for start, last in result['bursts']]),
    }
    if run.idle:
        files['idle.hex'] = lines(48, [run.idle[0] << 24 | run.idle[1]])
    return files


def generate(names=RUNS):
    out = {}
    summaries = {}
    for name in names:
        run = BUILDERS[name]()
        result = simulate(run)
        out[name] = case_files(run, result)
        summaries[name] = (run, result)
    return out, summaries


def describe(name, run, result):
    end = max(cycle for cycle, kind, _ in run.events if kind == 4)
    print('%-15s %6d cycles  %5d beats  %3d words  %2d tap loads' % (
        name, end, len(run.dsp), len(result['status']), len(result['taps'])))
    for word in result['status']:
        f = acq.status_fields(word)
        print('    tag %04x seq %3d drop %d bad %d exp %3d lock %4d  %s%s' % (
            f['tag'], f['sequence'], f['dropped'], f['bad_packets'], f['exponent'],
            f['lock_beat'], ' '.join(f['flags']), ' rate25' if f['rate'] else ''))
    for start, last in result['bursts']:
        print('    burst %6d..%6d  window end %d cycles after start' % (start, last, last - start))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='*', default=RUNS)
    parser.add_argument('--out', default=CASES)
    parser.add_argument('--quiet', action='store_true')
    args = parser.parse_args()
    files, summaries = generate(args.runs)
    for name, contents in files.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            if old.endswith('.hex') and old not in contents:
                os.remove(os.path.join(folder, old))
        for file_name, text in contents.items():
            with open(os.path.join(folder, file_name), 'w') as handle:
                handle.write(text)
        if not args.quiet:
            describe(name, *summaries[name])
    return 0


if __name__ == '__main__':
    sys.exit(main())
