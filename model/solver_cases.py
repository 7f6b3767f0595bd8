#!/usr/bin/env python3
"""Random solve cases for the solver-level bench, tb/solver_tb.sv.

Each case is a set of lags (the correlator's output), a diagonal loading and a tap shift. The
expected taps, SATURATED, PIVOT_FLOOR and exponent come from the reference model's own
functions (acq_model.solve, tap_word). The only arithmetic here is clip_classes, which sorts the
cases by the quantity that clipped for the report and checks itself against the model. The
files, one line per case, are read by the bench with $readmemh:

  count.hex    number of cases
  lags.hex     CORR_LANES*32 words of 24 bits, lane c lag k (auto 0..15, cross 0..15) at bits
               (32c + k)*24, as on acq_solver's lags port
  cfg.hex      {load[3:0], 1'b0, tap_shift[2:0]}
  expect.hex   {3'b0, saturated, 3'b0, pivot_floor, 2'b0, exponent[5:0], tap_word[159:0]}
  cases.txt    case number, kind, load, tap shift, exponent and the clip classes, for reading

Kinds of case, mixed in a fixed rotation:

  channel     random ISI channel with noise, lags summed over a 512-beat window (or a shorter
              one) following the specification's Correlator section
  narrow      strongly band-limited channel with little noise; most reach the pivot floor
  faint       low-level signal, small lag 0, so the loader shifts left a long way
  edge        lag 0 at every exponent, zero lags, ties in the loader's rounding
  range       lags beyond what 512 beats of six-bit samples can give, inside each lane's
              24-bit accumulator range
  clip_X      lags searched to clip quantity X (norm_r and norm_p: an auto or a cross lag in
              the loader, D, u, L, z, y, w, tap) with as few other clips as X allows, or to
              reach the pivot floor without any clip (floor)

All kinds except range stay inside what the correlator can produce: lag 0 of a lane in
[0, 2^19], an auto lag within sqrt(lag0 * 2^19), a cross lag within 512 * 32. Case n depends
only on the seed and n, so a short run is the start of a long one with the same seed.

  model/solver_cases.py --count N --seed S --out DIR [--full]
  model/solver_cases.py --solve-cycles        prints the solve's cycle count, start to done
"""
import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as acq  # noqa: E402
from schedule import SOLVE_CYCLES  # noqa: E402

CORR_LANES = 2                 # must follow the top's CORR_LANES
WINDOW = 512
LANE_LIMIT = 2 ** 23           # 24-bit signed lane accumulators
AUTO_LIMIT = WINDOW * 1024     # lane auto lag: 512 products of at most 2^10
CROSS_LIMIT = WINDOW * 32      # lane cross lag: 512 products of at most 32

CLASSES = ['norm_r', 'norm_p', 'D', 'u', 'L', 'z', 'y', 'w', 'tap', 'floor', 'clean']
ROTATION = ['channel', 'clip_tap', 'narrow', 'clip_u', 'channel', 'faint', 'clip_floor',
            'channel', 'clip_L', 'edge', 'clip_z', 'narrow', 'channel', 'clip_y', 'faint',
            'channel', 'clip_w', 'clip_norm_p', 'range', 'clip_D', 'channel', 'narrow',
            'clip_norm_r', 'edge']


# CLIP CLASSES
# The model reports only that something clipped. This recomputes, from the values the model
# returns, the unclipped value of every quantity that the specification saturates, so each case
# can be put in its classes. It checks itself against the model's SATURATED.

def clip_classes(result, tap_shift):
    n = acq.TAPS
    r = result
    L, U, D, z, y, w = r['L'], r['U'], r['D'], r['z'], r['y'], r['w']
    recip, bD, A, b = r['recip'], r['bD'], r['A'], r['b']

    def clips(v, bits):
        return acq.sat(v, bits) != v

    def norm(v):
        sh = r['exponent']
        return v * 2 ** sh if sh >= 0 else acq.rnd(v, -sh)

    hit = set()
    if any(clips(norm(v), 21) for v in r['R']):
        hit.add('norm_r')
    if any(clips(norm(v), 21) for v in r['P']):
        hit.add('norm_p')
    if bool(hit) != r['normalization_clip']:
        raise AssertionError('loader clip classes disagree with the model')
    for j in range(n):
        if clips(A[j][j] - sum(acq.rnd(L[j][k] * U[j][k], 14) for k in range(j)), 21):
            hit.add('D')
        for i in range(j + 1, n):
            if clips(A[i][j] - sum(acq.rnd(L[i][k] * U[j][k], 14) for k in range(j)), 21):
                hit.add('u')
            if clips(acq.rnd(U[i][j] * recip[j], bD[j] + 2), 18):
                hit.add('L')
    for i in range(n):
        if clips(b[i] - sum(acq.rnd(L[i][k] * z[k], 14) for k in range(i)), 21):
            hit.add('z')
        if clips(acq.rnd(z[i] * recip[i], bD[i] + 2), 18):
            hit.add('y')
        if clips(y[i] - sum(acq.rnd(L[k][i] * w[k], 14) for k in range(i + 1, n)), 18):
            hit.add('w')
        if clips(acq.rnd(w[i], tap_shift), 10):
            hit.add('tap')
    if bool(hit) != r['saturated']:
        raise AssertionError('clip classes %s disagree with the model\'s SATURATED %s'
                             % (sorted(hit), r['saturated']))
    if r['pivot_floor']:
        hit.add('floor')
    if not r['saturated'] and not r['pivot_floor']:
        hit.add('clean')
    return hit


# CORRELATOR
# Samples of the window beats, 48 a beat, and the pattern symbol of each sample. Lane c takes
# position s = 16c + 15 of each beat: r_c[m] += x[s] x[s-m], p_c[m] += a[s-7] x[s-m].

def correlate(x, a):
    lags = []
    for c in range(CORR_LANES):
        s = 16 * c + 15
        auto = [int(numpy.dot(x[:, s], x[:, s - m])) for m in range(acq.TAPS)]
        cross = [int(numpy.dot(a[:, s - acq.CURSOR], x[:, s - m])) for m in range(acq.TAPS)]
        lags.append(auto + cross)
    return lags


def channel_stream(nrng, taps, gain, noise, beats, seed):
    """Samples and pattern symbols of beats 0..beats-1: the PRBS15 pattern from sample 0 of
    beat 0 (start position 0), symbol-spaced ISI, gain, Gaussian noise, six-bit clip."""
    count = acq.BEAT * beats
    pad = 8
    bits = acq.prbs_bits(seed, count + pad)
    symbols = numpy.concatenate([nrng.choice([-1, 1], pad),
                                 numpy.array(bits, dtype=numpy.int64) * 2 - 1])
    v = numpy.zeros(count)
    for offset, h in taps.items():
        v += h * symbols[pad - offset:pad - offset + count]
    v = numpy.rint(gain * v + nrng.normal(0.0, noise, count))
    x = numpy.clip(v, -32, 31).astype(numpy.int64)
    a = symbols[pad:pad + count]
    return x.reshape(beats, acq.BEAT), a.reshape(beats, acq.BEAT)


def channel_lags(rng, taps, gain, noise, window):
    """Lags of a window of the given length that starts at beat 9, as after a lock on beat 1."""
    seed = rng.randrange(1, 2 ** 15)
    nrng = numpy.random.default_rng(rng.getrandbits(64))
    x, a = channel_stream(nrng, taps, gain, noise, 9 + window, seed)
    return correlate(x[9:], a[9:]), (x, seed, window)


def check_correlator(rng, cases=3):
    """The direct sum above against the model's own front end, on a lock at beat 1."""
    for _ in range(cases):
        taps = random_taps(rng)
        window = rng.choice([512, rng.randint(1, 512)])
        lags, (x, seed, _) = channel_lags(rng, taps, rng.uniform(2, 20), 1.0, window)
        cfg = dict(acq.RESET_CONFIG, lock_threshold=8191, lock_count=1, lock_timeout=2,
                   window=window)
        front = acq.front_end([list(map(int, beat)) for beat in x], 0, seed, cfg, CORR_LANES)
        if front['lock_beat'] != 1 or front['lags'] != lags:
            raise AssertionError('the direct correlator sum differs from acq_model.front_end')


def random_taps(rng):
    taps = {0: 1.0}
    for offset in range(-rng.randint(0, 3), 0):
        taps[offset] = rng.uniform(-0.4, 0.4)
    for offset in range(1, rng.randint(1, 6)):
        taps[offset] = rng.uniform(-0.8, 0.8) / offset
    return taps


def narrow_taps(rng):
    width = rng.uniform(1.5, 4.0)
    span = rng.randint(3, 5)
    return {k: math.exp(-(k / width) ** 2) for k in range(-span, span + 1)}


# LAGS OF EACH KIND
# Each returns lane lags; lane_split spreads sums over the lanes.

def lane_split(rng, totals, limit_auto, limit_cross, bounded=True):
    """Lane lags that sum to the totals (lag 0, auto lags 1..15, cross lags 0..15). Lag 0 is
    split at random into [0, limit_auto] per lane, an auto lag in proportion to lag 0 and clamped
    to the lane's bound (sqrt(lag0 * 2^19) when bounded), a cross lag at random."""
    n = CORR_LANES
    lanes = [[0] * 32 for _ in range(n)]

    def split(total, low, high):
        parts, rest = [], total
        for c in range(n - 1):
            left = n - 1 - c
            v = rng.randint(max(low, rest - high * left), min(high, rest - low * left))
            parts.append(v)
            rest -= v
        return parts + [rest]

    zero = split(max(0, min(n * limit_auto, totals[0])), 0, limit_auto)
    bounds = [min(limit_auto, math.isqrt(z * AUTO_LIMIT) if bounded else limit_auto)
              for z in zero]
    for c in range(n):
        lanes[c][0] = zero[c]
    for m in range(1, acq.TAPS):
        rest = totals[m]
        for c in range(n):
            if c < n - 1:
                share = zero[c] / totals[0] if totals[0] else 1.0 / n
                share = min(1.0, max(0.0, share + rng.uniform(-0.05, 0.05)))
                v = int(round(totals[m] * share))
            else:
                v = rest
            lanes[c][m] = max(-bounds[c], min(bounds[c], v))
            rest -= lanes[c][m]
    for m in range(acq.TAPS):
        total = max(-n * limit_cross, min(n * limit_cross, totals[acq.TAPS + m]))
        for c, v in enumerate(split(total, -limit_cross, limit_cross)):
            lanes[c][acq.TAPS + m] = v
    return lanes


def physical(lanes):
    """Inside what 512 beats of six-bit samples can give, lane by lane."""
    for lane in lanes:
        if not 0 <= lane[0] <= AUTO_LIMIT:
            return False
        bound = math.isqrt(lane[0] * AUTO_LIMIT)
        if any(abs(v) > bound for v in lane[1:acq.TAPS]):
            return False
        if any(abs(v) > CROSS_LIMIT for v in lane[acq.TAPS:]):
            return False
    return True


def in_range(lanes):
    return all(-LANE_LIMIT <= v < LANE_LIMIT for lane in lanes for v in lane) \
        and all(lane[0] >= 0 for lane in lanes)


def kind_channel(rng):
    window = WINDOW if rng.random() < 0.75 else rng.randint(16, 511)
    gain = rng.uniform(3.0, 30.0)
    lags, _ = channel_lags(rng, random_taps(rng), gain, rng.uniform(0.3, 3.0), window)
    return lags


def kind_narrow(rng, tries=60):
    """Two draws in three are redrawn until the pivots reach the floor."""
    want_floor = rng.randrange(3) > 0
    for _ in range(tries):
        window = WINDOW if rng.random() < 0.8 else rng.randint(64, 511)
        gain = rng.uniform(2.0, 8.0)
        lags, _ = channel_lags(rng, narrow_taps(rng), gain, rng.uniform(0.05, 0.6), window)
        load = rng.choice([0, rng.randrange(16), rng.randint(8, 15)])
        tap_shift = rng.randrange(8)
        if not want_floor or acq.solve(lags, load, tap_shift)['pivot_floor']:
            break
    return lags, load, tap_shift


def kind_faint(rng):
    window = rng.choice([rng.randint(1, 16), rng.randint(16, 128), WINDOW])
    gain = rng.uniform(0.05, 1.5)
    lags, _ = channel_lags(rng, random_taps(rng), gain, rng.uniform(0.1, 0.7), window)
    return lags


def scaled_lags(rng, r0, shape, cross, limit_auto, limit_cross, bounded=True):
    """Lag 0 = r0, auto lag m = r0 * shape[m], cross lag m = r0 * cross[m] (rounded), split."""
    totals = [r0] + [int(round(r0 * shape[m])) for m in range(1, acq.TAPS)]
    totals += [int(round(r0 * cross[m])) for m in range(acq.TAPS)]
    return lane_split(rng, totals, limit_auto, limit_cross, bounded)


def kind_edge(rng):
    """Lag 0 with its leading one at a chosen bit (every exponent comes up), zero lags, and
    lags whose dropped bits are exactly one half when the loader shifts right."""
    choice = rng.choice([0, 1, 2, 2, 2, 2, 3, 3])
    if choice == 0:
        return [[0] * 32 for _ in range(CORR_LANES)]
    b0 = rng.randint(19, 20) if choice == 3 else rng.randint(0, 20)
    r0 = rng.choice([1 << b0, (1 << (b0 + 1)) - 1, rng.randint(1 << b0, (1 << (b0 + 1)) - 1)])
    r0 = min(r0, CORR_LANES * AUTO_LIMIT)
    rho = rng.uniform(-0.8, 0.8)
    shape = [rho ** m + rng.uniform(-0.02, 0.02) if m else 1.0 for m in range(acq.TAPS)]
    cross = [rng.uniform(-0.5, 0.5) for _ in range(acq.TAPS)]
    lanes = scaled_lags(rng, r0, shape, cross, AUTO_LIMIT, CROSS_LIMIT)
    if choice == 1:
        lanes = [[0] + [0] * 15 + lane[16:] for lane in lanes]          # lag 0 zero, cross lags not
    if choice == 3 and r0.bit_length() > 19:
        # exact ties in norm(v) = rnd(v, -sh): set the dropped bits of every lag to one half,
        # moving each sum towards zero by less than 2^drop in the lane that carries most of it
        drop = r0.bit_length() - 19
        half = 1 << (drop - 1)
        for k in range(1, 32):
            total = sum(lane[k] for lane in lanes)
            size = abs(total)
            tied = ((size - half) >> drop << drop) + half if size >= half else half
            tied = tied if total >= 0 else -tied
            c = max(range(CORR_LANES), key=lambda c: lanes[c][k] * (1 if total >= 0 else -1))
            lanes[c][k] += tied - total
    return lanes


def kind_range(rng):
    """Beyond what the correlator can give, inside the 24-bit lane accumulators: lag 0 up to
    2^24 over the lanes (exponents -1 to -5), auto lags up to the lane limit."""
    r0 = rng.randint(1 << rng.randint(19, 23), CORR_LANES * (LANE_LIMIT - 1))
    rho = rng.uniform(-0.95, 0.95)
    shape = [1.0] + [rho ** m + rng.uniform(-0.1, 0.1) for m in range(1, acq.TAPS)]
    cross = [rng.uniform(-1.0, 1.0) * rng.choice([0.05, 0.5, 1.5]) for _ in range(acq.TAPS)]
    return scaled_lags(rng, r0, shape, cross, LANE_LIMIT - 1, LANE_LIMIT - 1, bounded=False)


# ADVERSARIAL LAGS
# Each family draws lag sums (lag 0, auto lags 1..15, cross lags 0..15) and returns them split
# over the lanes with a load and a tap shift. A clip_X case draws from X's family until X clips
# together with no class beyond the ones that X's clip brings with it (a clipped w is always a
# clipped tap, a clipped u comes from an indefinite matrix whose pivots then floor and clip), and
# keeps the draw with the fewest other classes when the tries run out.

def split_sums(rng, R, P):
    return lane_split(rng, [int(round(v)) for v in R] + [int(round(v)) for v in P],
                      AUTO_LIMIT, CROSS_LIMIT)


def fit_cross(R, P):
    """Scale all lags down together until the cross lags fit two lanes."""
    k = max(1.0, max(abs(v) for v in P) / (CORR_LANES * CROSS_LIMIT))
    return [v / k for v in R], [v / k for v in P]


def ar1(R0, rho):
    return [R0 * rho ** m for m in range(acq.TAPS)]


def cosines(rng, R0, count):
    """Lags of count sinusoids: a Toeplitz matrix of rank 2 * count or less."""
    weight = [rng.random() for _ in range(count)]
    omega = [rng.uniform(0.0, math.pi) for _ in range(count)]
    total = sum(weight)
    return [R0 * sum(w / total * math.cos(o * m) for w, o in zip(weight, omega))
            for m in range(acq.TAPS)]


def in_column_space(rng, R, low, high):
    """Cross lags P = T(R) v for a small random v, so the right-hand side lies in the span of a
    singular matrix and the solution stays small."""
    v = [rng.uniform(-1, 1) * 10 ** rng.uniform(low, high) for _ in range(acq.TAPS)]
    return [sum(R[abs(i - j)] * v[j] for j in range(acq.TAPS)) for i in range(acq.TAPS)]


def family_norm_p(rng):
    """A cross lag just beyond the loader's range; lag 0 near the top of its octave, so the
    clipped right-hand side does not clip anything further."""
    b0 = rng.randint(6, 12)
    R0 = rng.randint(int(1.7 * 2 ** b0), 2 ** (b0 + 1) - 1)
    R = ar1(R0, rng.uniform(-0.4, 0.4))
    P = [rng.uniform(-0.3, 0.3) * R0 for _ in range(acq.TAPS)]
    P[rng.randrange(acq.TAPS)] = rng.choice([-1, 1]) * min(
        CORR_LANES * CROSS_LIMIT, rng.randint(2 ** (b0 + 2) + 1, int(2 ** (b0 + 2) * 1.3)))
    return split_sums(rng, R, P), rng.randrange(2), 7


def family_indefinite(rng):
    """Auto lags beyond lag 0: an indefinite matrix. Cross lags zero or tiny."""
    R0 = 2 ** rng.uniform(8, 19)
    reach = rng.choice([1.0, 1.5, 2.0, 4.0])
    R = [R0] + [R0 * rng.uniform(-reach, reach) * rng.choice([0, 1, 1])
                for _ in range(1, acq.TAPS)]
    tiny = rng.choice([0.0, 0.0, 10 ** rng.uniform(-5, -2)])
    P = [R0 * rng.uniform(-tiny, tiny) for _ in range(acq.TAPS)]
    return split_sums(rng, R, P), rng.randrange(16), rng.randrange(8)


def family_z(rng):
    """AR(1) lags and a right-hand side that builds up through the forward substitution."""
    b0 = rng.randint(6, 12)
    R0 = rng.randint(int(1.5 * 2 ** b0), 2 ** (b0 + 1) - 1)
    rho = rng.choice([-1, 1]) * rng.uniform(0.3, 0.85)
    B = rng.uniform(0.3, 0.9) * 2 ** (b0 + 2)
    sign = -1 if rho > 0 else 1
    first = rng.randrange(acq.TAPS)
    P = [rng.uniform(-0.05, 0.05) * B for _ in range(acq.TAPS)]
    for i in range(first, min(acq.TAPS, first + rng.randint(2, 8))):
        P[i] = B * sign ** (i - first)
    return split_sums(rng, ar1(R0, rho), P), rng.randrange(4), 7


def family_ar(rng):
    """AR(1) lags up to rho near 1 (small pivots) and random cross lags."""
    b0 = rng.randint(6, 18)
    R0 = rng.randint(2 ** b0, 2 ** (b0 + 1) - 1)
    rho = rng.choice([-1, 1]) * rng.uniform(0.5, 0.995)
    scale = 10 ** rng.uniform(-2.5, 0.3)
    P = [rng.uniform(-scale, scale) * R0 for _ in range(acq.TAPS)]
    R, P = fit_cross(ar1(R0, rho), P)
    return split_sums(rng, R, P), rng.randrange(16), rng.choice([7, 7, rng.randrange(8)])


def family_floor(rng):
    """A sum of sinusoids, so the matrix is singular and positive semidefinite: the pivots
    after its rank reach the floor while the entries beside them stay small."""
    R = cosines(rng, 2 ** rng.uniform(8, 19), rng.randint(1, 7))
    R, P = fit_cross(R, in_column_space(rng, R, -3, -1))
    return split_sums(rng, R, P), rng.choice([0, 0, rng.randrange(16)]), rng.randint(4, 7)


def family_L(rng):
    """Lags 0 to k of a sum of sinusoids and a small innovation from lag k on: a floored pivot
    with entries below it large enough to clip L."""
    count = rng.randint(1, 7)
    R0 = 2 ** rng.uniform(10, 19)
    R = cosines(rng, R0, count)
    for m in range(rng.randint(2 * count, acq.TAPS - 1), acq.TAPS):
        R[m] += R0 * rng.uniform(-1, 1) * 10 ** rng.uniform(-2.5, -1)
    R, P = fit_cross(R, in_column_space(rng, R, -4, -2))
    return split_sums(rng, R, P), rng.choice([0, 0, rng.randrange(16)]), 7


def family_tap(rng):
    """A faint channel and a small tap shift: the taps clip and nothing before them."""
    lags, _ = channel_lags(rng, random_taps(rng), rng.uniform(0.5, 3.0),
                           rng.uniform(0.2, 1.0), WINDOW)
    return lags, rng.randrange(16), rng.randint(0, 2)


# target: (family, classes allowed besides the target)
TARGETS = {
    'norm_p': (family_norm_p, set()),
    'norm_r': (family_indefinite, {'D', 'u', 'L', 'floor'}),
    'D': (family_indefinite, {'u', 'L', 'floor'}),
    'u': (family_indefinite, {'D', 'L', 'floor'}),
    'L': (family_L, {'floor'}),
    'z': (family_z, set()),
    'y': (family_ar, {'w', 'tap'}),
    'w': (family_ar, {'y', 'tap'}),
    'tap': (family_tap, set()),
    'floor': (family_floor, set()),
}


def kind_clip(rng, target, tries=300):
    family, allowed = TARGETS[target]
    best, best_extra = None, None
    for _ in range(tries):
        lags, load, tap_shift = family(rng)
        classes = clip_classes(acq.solve(lags, load, tap_shift), tap_shift)
        if target not in classes:
            continue
        extra = len(classes - allowed - {target})
        if best is None or extra < best_extra:
            best, best_extra = (lags, load, tap_shift), extra
        if extra == 0:
            break
    if best is None:
        raise RuntimeError('no lags found that clip ' + target)
    return best


KINDS = dict(channel=kind_channel, faint=kind_faint, edge=kind_edge,
             range=kind_range)


# CASES

def make_case(index, seed):
    rng = random.Random('%d/%d' % (seed, index))
    kind = ROTATION[index % len(ROTATION)]
    if kind.startswith('clip_'):
        lags, load, tap_shift = kind_clip(rng, kind[5:])
    elif kind == 'narrow':
        lags, load, tap_shift = kind_narrow(rng)
    else:
        lags = KINDS[kind](rng)
        load = rng.randrange(16)
        tap_shift = rng.randrange(8)
    if not in_range(lags) or (kind != 'range' and not physical(lags)):
        raise AssertionError('case %d (%s): lags out of range' % (index, kind))
    result = acq.solve(lags, load, tap_shift)
    classes = clip_classes(result, tap_shift)
    return dict(index=index, kind=kind, lags=lags, load=load, tap_shift=tap_shift,
                result=result, classes=classes)


def lag_word(lags):
    word = 0
    for c, lane in enumerate(lags):
        for k, v in enumerate(lane):
            word |= (v & 0xFFFFFF) << (24 * (32 * c + k))
    return word


def write(cases, out):
    os.makedirs(out, exist_ok=True)
    lag_digits = CORR_LANES * 32 * 24 // 4
    with open(os.path.join(out, 'count.hex'), 'w') as f:
        f.write('%08x\n' % len(cases))
    with open(os.path.join(out, 'lags.hex'), 'w') as f:
        for case in cases:
            f.write('%0*x\n' % (lag_digits, lag_word(case['lags'])))
    with open(os.path.join(out, 'cfg.hex'), 'w') as f:
        for case in cases:
            f.write('%x%x\n' % (case['load'], case['tap_shift']))
    with open(os.path.join(out, 'expect.hex'), 'w') as f:
        for case in cases:
            r = case['result']
            f.write('%x%x%02x%040x\n' % (int(r['saturated']), int(r['pivot_floor']),
                                         r['exponent'] & 0x3F, acq.tap_word(r['taps'])))
    with open(os.path.join(out, 'cases.txt'), 'w') as f:
        f.write('# case kind load tap_shift exponent classes taps\n')
        for case in cases:
            r = case['result']
            f.write('%d %s %d %d %d %s %s\n' % (
                case['index'], case['kind'], case['load'], case['tap_shift'], r['exponent'],
                ','.join(c for c in CLASSES if c in case['classes']),
                ' '.join(str(t) for t in r['taps'])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--count', type=int, default=1000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default='build/solver/cases')
    parser.add_argument('--full', action='store_true',
                        help='fail if a clip class, a load or a tap shift has no case')
    parser.add_argument('--solve-cycles', action='store_true',
                        help='print SOLVE_CYCLES and stop')
    args = parser.parse_args()
    if args.solve_cycles:
        print(SOLVE_CYCLES)
        return 0

    check_correlator(random.Random(args.seed))
    cases = [make_case(i, args.seed) for i in range(args.count)]
    write(cases, args.out)

    counts = {c: sum(c in case['classes'] for case in cases) for c in CLASSES}
    alone = {c: sum(case['classes'] - {'floor'} == {c} for case in cases) for c in CLASSES[:9]}
    kinds = {}
    for case in cases:
        kinds[case['kind']] = kinds.get(case['kind'], 0) + 1
    exponents = sorted({case['result']['exponent'] for case in cases})
    print('SOLVER CASES %d (seed %d) in %s' % (len(cases), args.seed, args.out))
    print('  kinds:   ' + ', '.join('%s %d' % item for item in sorted(kinds.items())))
    print('  classes: ' + ', '.join('%s %d' % (c, counts[c]) for c in CLASSES))
    print('  alone:   ' + ', '.join('%s %d' % (c, alone[c]) for c in CLASSES[:9]))
    print('  saturated %d, pivot floor %d (%d of them not saturated), exponents %s' % (
        sum(case['result']['saturated'] for case in cases),
        sum(case['result']['pivot_floor'] for case in cases),
        sum(case['classes'] == {'floor'} for case in cases),
        ' '.join(map(str, exponents))))

    missing = [c for c in CLASSES if counts[c] == 0]
    missing += ['load %d' % v for v in range(16) if all(case['load'] != v for case in cases)]
    missing += ['tap_shift %d' % v for v in range(8)
                if all(case['tap_shift'] != v for case in cases)]
    if missing:
        print('SOLVER CASES %s: no case of %s' % ('FAIL' if args.full else 'note',
                                                  ', '.join(missing)))
        if args.full:
            return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
