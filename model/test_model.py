#!/usr/bin/env python3
import os
import random
import re
import sys
import traceback

import numpy

import acq_model as acq
import gen_cases
import schedule

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# ARITHMETIC

@test
def prbs15_known_bits():
    bits = acq.prbs_bits(0x7FFF, 32767 + 40)
    assert bits[:15] == [1] * 15
    assert bits[15:29] == [0] * 14
    assert bits[29] == 1 and bits[30] == 0
    assert sum(bits[:32767]) == 16384
    assert bits[32767:32767 + 40] == bits[:40]
    assert acq.prbs_bits(0, 100) == acq.prbs_bits(0x7FFF, 100)
    seeded = acq.prbs_bits(0x0001, 20)
    assert seeded[:15] == [1] + [0] * 14 and seeded[15] == 1 and seeded[16] == 0


@test
def rounding_ties_both_signs():
    cases = [(3, 1, 2), (-3, 1, -2), (5, 1, 3), (-5, 1, -3), (6, 2, 2), (-6, 2, -2),
             (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2), (1, 1, 1), (-1, 1, -1),
             (0, 3, 0), (-9, 0, -9), (2 ** 13, 14, 1), (-2 ** 13, 14, -1), (2 ** 13 - 1, 14, 0)]
    for v, s, expected in cases:
        assert acq.rnd(v, s) == expected, (v, s, acq.rnd(v, s))
    assert acq.sat(2 ** 20, 21) == 2 ** 20 - 1 and acq.sat(-2 ** 21, 21) == -2 ** 20
    assert acq.sat(511, 10) == 511 and acq.sat(-513, 10) == -512


@test
def reciprocal_every_pivot():
    worst = 0.0
    for d in range(acq.FLOOR, 2 ** 20):
        R, bD = acq.reciprocal(d)
        assert bD == d.bit_length() - 1 and 2 ** 15 - 1 <= R <= 2 ** 16
        worst = max(worst, abs(R - 2 ** (16 + bD) / d))
    # seed of 7 bits and one Newton step leave about 14 bits
    assert worst <= 5.0, worst
    print('    reciprocal: worst error %.3f LSB of 2^-16' % worst)


@test
def packets_and_status_round_trip():
    cfg = dict(kp=9, ki=15, lock_threshold=8191, lock_count=63, lock_timeout=65535,
               window=1023, load=15, tap_shift=7, rate=1)
    beats = acq.config_beats(cfg)
    assert beats[0] >> 60 == 2 and acq.config_of(beats[1], beats[2]) == cfg
    word = acq.status_word(tag=0xBEEF, rate=1, flags=['LOCKED', 'MISSED'], exponent=-5,
                           lock_beat=1023, dropped=15, bad_packets=3, sequence=255)
    fields = acq.status_fields(word)
    assert word >> 60 == 8 and (word >> 32) & 7 == 0
    assert fields == dict(tag=0xBEEF, rate=1, flags=['LOCKED', 'MISSED'], exponent=-5,
                          lock_beat=1023, dropped=15, bad_packets=3, sequence=255)


# SOLVER

def clean_lags(taps, gain, noise, seed, window=512, lanes=2):
    rng = random.Random(seed)
    channel = gen_cases.Channel(taps, gain, noise)
    symbols = [rng.choice((-1, 1)) for _ in range(acq.BEAT * (window + 4))]
    x = channel.samples(symbols, rng)
    shift = max(taps)
    lags = [[0] * 32 for _ in range(lanes)]
    for n in range(1, window + 1):
        for c in range(lanes):
            t = acq.BEAT * n + 16 * c + 15
            for m in range(16):
                lags[c][m] += x[t] * x[t - m]
                lags[c][16 + m] += symbols[t - acq.CURSOR + shift] * x[t - m]
    return lags


def float_solution(lags, load):
    loaded = acq.load_matrix(lags, load, acq.Clip())
    A = numpy.array(loaded['A'], dtype=float)
    return numpy.linalg.solve(A, numpy.array(loaded['b'], dtype=float))


@test
def taps_against_least_squares():
    channels = [({0: 1.0, 1: 0.3}, 12.0), ({-1: 0.2, 0: 1.0, 1: 0.45, 2: 0.15}, 10.0),
                ({0: 1.0, 1: -0.4, 3: 0.1}, 14.0), ({-2: 0.1, 0: 1.0, 2: 0.2}, 8.0)]
    worst = 0.0
    for index, (taps, gain) in enumerate(channels):
        for load in (3, 5, 8):
            lags = clean_lags(taps, gain, 0.3, 500 + index)
            result = acq.solve(lags, load, 3)
            reference = float_solution(lags, load)
            fixed = numpy.array(result['w'], dtype=float) / 2 ** 14
            error = numpy.max(numpy.abs(fixed - reference)) / numpy.max(numpy.abs(reference))
            worst = max(worst, error)
            assert not result['saturated'] and not result['pivot_floor'], (index, load)
            assert error < 0.01, (index, load, error)
            expected = numpy.clip(numpy.round(reference * 2 ** 11), -512, 511)
            assert numpy.max(numpy.abs(numpy.array(result['taps']) - expected)) <= 2
    print('    least squares: worst relative tap error %.5f' % worst)


@test
def review_loading_in_full():
    for r0 in (520000, 524287, 2 ** 20 - 1, 262144, 1000003, 3 ** 13):
        lags = [[0] * 32, [0] * 32]
        lags[0][0] = r0 // 2
        lags[1][0] = r0 - r0 // 2
        lags[0][1] = r0 // 3
        lags[0][16 + 7] = r0 // 10
        for load in range(16):
            loaded = acq.load_matrix(lags, load, clip := acq.Clip())
            r = loaded['r']
            assert 2 ** 18 <= r[0] <= 2 ** 19 and not clip.hit, (r0, r[0])
            extra = r[0] >> load if load else 0
            assert all(loaded['A'][i][i] == r[0] + extra for i in range(16))
            result = acq.solve(lags, load, 3)
            assert not result['saturated'], (r0, load)
    loaded = acq.load_matrix([[520000] + [0] * 31], 1, acq.Clip())
    assert loaded['exponent'] == 0 and loaded['A'][0][0] == 780000


@test
def review_pivot_floor():
    lags = [[300000] * 16 + [0] * 16]
    result = acq.solve(lags, 0, 3)
    assert result['pivot_floor'] and result['D'][1] == acq.FLOOR
    assert all(d >= acq.FLOOR for d in result['D'])
    result = acq.solve(lags, 4, 3)
    assert not result['pivot_floor']
    negative = [[100000, 150000] + [0] * 30]
    result = acq.solve(negative, 0, 3)
    assert result['pivot_floor'] and result['D'][1] == acq.FLOOR


@test
def loud_burst_rounding_check():
    narrow = {-3: 0.2, -2: 0.5, -1: 0.85, 0: 1.0, 1: 0.85, 2: 0.5, 3: 0.2}
    cfg = dict(acq.RESET_CONFIG, load=8, tap_shift=0)
    loud = clean_lags(narrow, 24.0, 1.0, 76)
    result = acq.solve(loud, 8, 0)
    assert result['exponent'] == -1 and gen_cases.rounding_shows(loud, cfg, result)

    # a coarse tap scale or a quiet burst must be refused
    coarse = dict(cfg, tap_shift=7)
    assert not gen_cases.rounding_shows(loud, coarse, acq.solve(loud, 8, 7))
    quiet = clean_lags(narrow, 8.0, 1.0, 76)
    assert not gen_cases.rounding_shows(quiet, cfg, acq.solve(quiet, 8, 0))


# FRONT END

@test
def start_position_sweep():
    gain = 9
    cfg = dict(acq.RESET_CONFIG, lock_threshold=0, lock_count=4, window=8)
    for seed in (0x0001, 0x5A5A):
        reference = None
        for p in list(range(64)):
            q = acq.effective_position(p)
            bits = acq.prbs_bits(seed, acq.BEAT * 30)
            rng = random.Random(p)
            samples = []
            for n in range(30):
                beat = []
                for k in range(acq.BEAT):
                    symbol = acq.pattern_symbol(bits, n, k, p)
                    beat.append(gain * (symbol if symbol is not None else rng.choice((-1, 1))))
                samples.append(beat)
            front = acq.front_end(samples, p, seed, cfg, 2)
            assert all(e == 0 for e in front['errors']), p
            assert front['lock_beat'] == 4 and front['window'] == (12, 19)
            assert [word for _, word in front['phase']] == [0] * 19
            R = [sum(lane[m] for lane in front['lags']) for m in range(16)]
            P = [sum(lane[16 + m] for lane in front['lags']) for m in range(16)]
            assert R[0] == gain * gain * 8 * 2 and P[7] == gain * 8 * 2, p
            assert all(abs(P[m]) < P[7] for m in range(16) if m != 7)
            if p >= 47:
                reference = reference or front
                assert front == reference
            wrong = acq.front_end(samples, (q + 1) % 48, seed, cfg, 2)
            assert any(e != 0 for e in wrong['errors']), p


@test
def loop_filter_and_timeout():
    rng = random.Random(7)
    samples = [[rng.randint(-31, 31) for _ in range(acq.BEAT)] for _ in range(40)]
    cfg = dict(acq.RESET_CONFIG, kp=2, ki=15, lock_threshold=0, lock_count=63, lock_timeout=30)
    front = acq.front_end(samples, 11, 0x1234, cfg, 2)
    assert front['timeout'] and front['lock_beat'] is None and len(front['phase']) == 30
    F = PH = 0
    for (n, word), e in zip(front['phase'], front['errors']):
        F = max(-2 ** 31, min(2 ** 31 - 1, F + e * 2 ** 15))
        PH = (PH + e * 4 + F) % 2 ** 32
        assert word == PH >> 16
    assert all(abs(e) < 4096 for e in front['errors'])


# SCHEDULE

@test
def schedule_template_replays_clean():
    replay = schedule.solve_schedule()
    assert not replay.faults, replay.faults[:5]
    assert 0 <= schedule.SOLVE_CYCLES - replay.done <= 63
    assert all(replay.worst[bank] == 1 for bank in range(schedule.BANKS))
    assert all(len(words) <= 64 for words in replay.words.values())
    print('    schedule: %d cycles, wait %d' % (replay.done, schedule.SOLVE_CYCLES - replay.done))

    # the RTL waits as long as the model says
    rtl = open(os.path.join(os.path.dirname(__file__), '..', 'rtl', 'acq_solver.v')).read()
    wait = int(re.search(r"WAIT_CYCLES = \d+'d(\d+);", rtl).group(1))
    assert wait == schedule.SOLVE_CYCLES - replay.done, wait

    # a pivot reader that ignores its partner row meets that row's bank terms in slot 6
    spoiled = schedule.solve_schedule(partner_rule=False)
    assert spoiled.faults and all(fault.startswith('bank ') for fault in spoiled.faults)

    # bank terms moved one step earlier in slot 5 meet the forward terms in the lanes
    templates = {j: schedule.template(j) for j in range(schedule.N + 1)}
    ops, length = templates[5]
    templates[5] = ([(step - 1 if kind == 'bulk' else step, kind, x, k) for step, kind, x, k in ops], length)
    assert schedule.solve_schedule(templates=templates).faults

    # a term on a sum one cycle after that sum's last term, which the lane does not forward
    replay = schedule.Replay()
    replay.build()
    key = next(key for key, events in replay.sums.items() if any(what == 'last' for _, what, _, _ in events))
    last = min(op for op, what, _, _ in replay.sums[key] if what == 'last')
    replay.sums[key].append((last + 1, 'term', ('e', 99, 99), 0))
    assert any('follows a last term' in fault for fault in replay.check())


# CASE FILES

@test
def reset_core_needs_prompt_input_close():
    run = gen_cases.run_reset_core()
    prompt = acq.TIMINGS[0]
    result = acq.Block(run.dsp, run.mac, run.events, gen_cases.CORR_LANES, prompt).run()
    tags = [acq.status_fields(word)['tag'] for word in result['status']]
    assert tags == [0xB1, 0xB2, 0xB4, 0xB5], tags

    # a MAC input that closes two clk_mac cycles after rst_core_n falls loses the packets offered then
    late = acq.Timing(**dict(prompt.__dict__, reset_to_mac=8))
    spoiled = acq.Block(run.dsp, run.mac, run.events, gen_cases.CORR_LANES, late).run()
    assert spoiled['status'] != result['status']


@test
def case_files_current():
    files, _ = gen_cases.generate()
    stale = []
    for run, contents in files.items():
        folder = os.path.join(gen_cases.CASES, run)
        present = sorted(name for name in os.listdir(folder) if name.endswith('.hex')) \
            if os.path.isdir(folder) else []
        if present != sorted(contents):
            stale.append('%s: files %s' % (run, present))
            continue
        for name, text in contents.items():
            with open(os.path.join(folder, name)) as handle:
                if handle.read() != text:
                    stale.append('%s/%s' % (run, name))
    assert not stale, 'differ from gen_cases.py: ' + ', '.join(stale)


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print('PASS', function.__name__)
        except Exception:
            failed += 1
            print('FAIL', function.__name__)
            traceback.print_exc(limit=3, file=sys.stdout)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
