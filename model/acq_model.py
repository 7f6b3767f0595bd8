import math

BEAT = 48
TAPS = 16
CURSOR = 7
FLOOR = 1024
FIFO_IN_WORDS = 8
FIFO_OUT_WORDS = 4
QUEUE_DEPTH = 4
MAC_PERIOD = 3215.02 / 888.889       # core cycles per clk_mac cycle

RESET_CONFIG = dict(kp=3, ki=0, lock_threshold=256, lock_count=16, lock_timeout=480,
                    window=512, load=5, tap_shift=3, rate=0)

# field: (beat, low bit, width) in a configuration packet
CONFIG_FIELDS = dict(kp=(1, 0, 4), ki=(1, 4, 4), lock_threshold=(1, 8, 13),
                     lock_count=(1, 24, 6), lock_timeout=(1, 32, 16), window=(2, 0, 10),
                     load=(2, 16, 4), tap_shift=(2, 24, 3), rate=(2, 32, 1))

FLAGS = dict(LOCKED=42, LOCK_TIMEOUT=41, TAPS_LOADED=40, SATURATED=39, PIVOT_FLOOR=38,
             NO_DESCRIPTOR=37, START_IN_BURST=36, MISSED=35)


# ARITHMETIC

def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def rnd(v, s):
    if s == 0:
        return v
    magnitude = (abs(v) + (1 << (s - 1))) >> s
    return magnitude if v >= 0 else -magnitude


class Clip:
    """sat() that remembers whether any value was clipped."""

    def __init__(self):
        self.hit = False

    def __call__(self, v, bits):
        clipped = sat(v, bits)
        if clipped != v:
            self.hit = True
        return clipped


# PREAMBLE PATTERN

def prbs_bits(seed, count):
    seed &= 0x7FFF
    if seed == 0:
        seed = 0x7FFF
    g = [(seed >> i) & 1 for i in range(15)]
    for i in range(15, count):
        g.append(g[i - 14] ^ g[i - 15])
    return g[:count]


def effective_position(start_position):
    return min(start_position, BEAT - 1)


def pattern_symbol(bits, n, k, p):
    """Symbol of sample k of beat n for start position p, None ahead of the preamble."""
    q = BEAT * n + k - effective_position(p)
    if q < 0:
        return None
    return 1 if bits[q] else -1


# FRONT END: PREAMBLE, CLOCK RECOVERY, CORRELATOR

def window_length(window):
    return 512 if window == 0 or window > 512 else window


def front_end(beats, start_position, seed, cfg, lanes=2):
    p = effective_position(start_position)
    bits = prbs_bits(seed, BEAT * len(beats))
    x = [v for beat in beats for v in beat]

    def a(t):
        return 1 if bits[t - p] else -1

    threshold = cfg['lock_threshold']
    count = cfg['lock_count'] or 1
    timeout = cfg['lock_timeout'] or 65535
    width = window_length(cfg['window'])

    integrator = Clip()
    F = PH = 0
    run = 0
    lock = None
    timed_out = False
    last = None
    phase = []
    errors = []
    lags = [[0] * 32 for _ in range(lanes)]

    for n in range(1, len(beats)):
        if last is not None and n > last:
            break
        base = BEAT * n

        # mueller-muller error
        e = 0
        for t in range(base, base + BEAT):
            e += x[t] * a(t - 1) - x[t - 1] * a(t)
        errors.append(e)

        # loop filter
        P = e * 2 ** cfg['kp']
        F = integrator(F + e * 2 ** cfg['ki'], 32)
        PH = (PH + P + F) % 2 ** 32
        phase.append((n, PH >> 16))

        # lock detector
        if lock is None:
            run = run + 1 if abs(e) <= threshold else 0
            if run == count:
                lock = n
                last = n + 7 + width
            elif n >= timeout:
                timed_out = True
                last = n
            continue

        # correlator
        if n >= lock + 8:
            for c in range(lanes):
                s = base + 16 * c + 15
                for m in range(TAPS):
                    lags[c][m] += x[s] * x[s - m]
                    lags[c][TAPS + m] += a(s - CURSOR) * x[s - m]

    for lane in lags:
        assert all(-2 ** 23 <= v < 2 ** 23 for v in lane)
    window = (lock + 8, lock + 7 + width) if lock is not None else None
    complete = last is not None and len(phase) == last
    return dict(phase=phase, errors=errors, lock_beat=lock, timeout=timed_out,
                loop_saturated=integrator.hit, lags=lags, window=window, last_beat=last,
                complete=complete)


# MATRIX LOADER AND SOLVER

def reciprocal(d):
    bD = d.bit_length() - 1
    m = (d << (19 - bD)) >> 2
    idx = (m >> 11) & 0x3F
    divisor = 129 + 2 * idx
    seed = ((1 << 24) + divisor) // (2 * divisor)
    t = rnd(m * seed, 17)
    R = rnd(seed * ((1 << 17) - t), 16)
    return R, bD


def exponent_of(r0):
    b0 = r0.bit_length() - 1 if r0 > 0 else 0
    return 18 - b0


def load_matrix(lags, load, clip):
    R = [sum(lane[m] for lane in lags) for m in range(TAPS)]
    P = [sum(lane[TAPS + m] for lane in lags) for m in range(TAPS)]
    sh = exponent_of(R[0])

    def norm(v):
        return clip(v * 2 ** sh if sh >= 0 else rnd(v, -sh), 21)

    r = [norm(v) for v in R]
    p = [norm(v) for v in P]
    A = [[r[abs(i - j)] for j in range(TAPS)] for i in range(TAPS)]
    for i in range(TAPS):
        A[i][i] = r[0] + (r[0] >> load if load else 0)
    return dict(R=R, P=P, r=r, p=p, A=A, b=list(p), exponent=sh)


def solve(lags, load, tap_shift):
    clip = Clip()
    loaded = load_matrix(lags, load, clip)
    normalization_clip = clip.hit
    A, b = loaded['A'], loaded['b']
    n = TAPS

    # factorization
    L = [[0] * n for _ in range(n)]
    U = [[0] * n for _ in range(n)]
    D = [0] * n
    recip = [0] * n
    bD = [0] * n
    floored = False
    for j in range(n):
        d = clip(A[j][j] - sum(rnd(L[j][k] * U[j][k], 14) for k in range(j)), 21)
        if d < FLOOR:
            d = FLOOR
            floored = True
        D[j] = d
        U[j][j] = d
        recip[j], bD[j] = reciprocal(d)
        for i in range(j + 1, n):
            U[i][j] = clip(A[i][j] - sum(rnd(L[i][k] * U[j][k], 14) for k in range(j)), 21)
            L[i][j] = clip(rnd(U[i][j] * recip[j], bD[j] + 2), 18)

    # substitutions
    z = [0] * n
    for i in range(n):
        z[i] = clip(b[i] - sum(rnd(L[i][k] * z[k], 14) for k in range(i)), 21)
    y = [clip(rnd(z[i] * recip[i], bD[i] + 2), 18) for i in range(n)]
    w = [0] * n
    for i in reversed(range(n)):
        w[i] = clip(y[i] - sum(rnd(L[k][i] * w[k], 14) for k in range(i + 1, n)), 18)
    taps = [clip(rnd(v, tap_shift), 10) for v in w]

    return dict(taps=taps, saturated=clip.hit, pivot_floor=floored,
                exponent=loaded['exponent'], normalization_clip=normalization_clip,
                R=loaded['R'], P=loaded['P'], r=loaded['r'], p=loaded['p'], A=A, b=b,
                D=D, L=L, U=U, recip=recip, bD=bD, z=z, y=y, w=w)


def tap_word(taps):
    word = 0
    for i, tap in enumerate(taps):
        word |= (tap & 0x3FF) << (10 * i)
    return word


# PACKETS AND STATUS WORDS

def descriptor_beat(tag, limit, seed):
    return (1 << 60) | (tag & 0xFFFF) << 32 | (limit & 0xFFFF) << 16 | (seed & 0x7FFF)


def config_beats(cfg):
    beats = [2 << 60, 0, 0]
    for name, (index, low, width) in CONFIG_FIELDS.items():
        value = cfg[name]
        assert 0 <= value < 2 ** width, name
        beats[index] |= value << low
    return beats


def config_of(beat1, beat2):
    beats = [0, beat1, beat2]
    return {name: (beats[index] >> low) & ((1 << width) - 1)
            for name, (index, low, width) in CONFIG_FIELDS.items()}


def status_word(tag=0, rate=0, flags=(), exponent=0, lock_beat=0, dropped=0,
                bad_packets=0, sequence=0):
    word = 8 << 60 | (tag & 0xFFFF) << 44 | (rate & 1) << 43
    for flag in flags:
        word |= 1 << FLAGS[flag]
    word |= (exponent & 0x3F) << 26 | (lock_beat & 0x3FF) << 16
    word |= (dropped & 0xF) << 12 | (bad_packets & 0xF) << 8 | (sequence & 0xFF)
    return word


def status_fields(word):
    exponent = (word >> 26) & 0x3F
    return dict(tag=(word >> 44) & 0xFFFF, rate=(word >> 43) & 1,
                flags=[name for name, bit in FLAGS.items() if word >> bit & 1],
                exponent=exponent - 64 if exponent >= 32 else exponent,
                lock_beat=(word >> 16) & 0x3FF, dropped=(word >> 12) & 0xF,
                bad_packets=(word >> 8) & 0xF, sequence=word & 0xFF)


# BLOCK BEHAVIOUR

class Timing:
    """Latencies in clk_core cycles that the specification leaves to the implementation."""

    def __init__(self, **values):
        self.__dict__.update(values)


# The clk_mac copy of the core reset asserts with the pin, and the MAC input closes just after the
# first clk_mac rising edge after it, up to 4 clk_core cycles after rst_core_n falls.
FAST = Timing(core_assert=1, mac_align=0, mac_spacing=3, mac_in=6, reset_to_mac=0,
              reset_to_core=3, release=3, start_seen=1, front=4, solve=200, report=1,
              out=6, pop=6)
SLOW = Timing(core_assert=3, mac_align=4, mac_spacing=4, mac_in=30, reset_to_mac=4,
              reset_to_core=16, release=24, start_seen=2, front=16, solve=720, report=6,
              out=30, pop=30)
TIMINGS = (FAST, SLOW,
           Timing(**dict(FAST.__dict__, solve=SLOW.solve, front=SLOW.front, report=SLOW.report)),
           Timing(**dict(SLOW.__dict__, solve=FAST.solve, front=FAST.front, report=FAST.report)))


class Block:
    """Parser, descriptor queue, sequencer and status path, stepped once per clk_core cycle.

    Times that depend on the clock crossings or on the solver's latency come from a Timing,
    so a scenario whose outcome is the same under FAST and SLOW has enough slack."""

    def __init__(self, dsp, mac, events, lanes=2, timing=SLOW):
        self.timing = timing
        self.lanes = lanes
        self.dsp = sorted(dsp, key=lambda line: line['cycle'])
        self.dsp_at = {line['cycle']: i for i, line in enumerate(self.dsp)}
        self.mac = list(mac)
        self.end = max(cycle for cycle, kind, _ in events if kind == 4)
        T = timing

        self.core_resets = []            # core held in reset, both ends inclusive
        self.core_resets_mac = []        # the same seen on the clk_mac side
        self.mac_resets = []             # clk_mac side in reset
        self.mac_resets_core = []        # the same seen on the clk_core side
        self.tready_out = [(0, 1)]
        for cycle, kind, argument in sorted(events):
            if kind == 1:
                self.core_resets.append((cycle + T.core_assert, cycle + argument))
                self.core_resets_mac.append((cycle + T.reset_to_mac,
                                             cycle + argument + T.reset_to_mac))
            elif kind == 2:
                first = cycle + T.mac_align
                last = first + math.ceil(argument * MAC_PERIOD)
                self.mac_resets.append((first, last))
                self.mac_resets_core.append((first + T.reset_to_core, last + T.reset_to_core))
            elif kind == 3:
                self.tready_out.append((cycle, argument & 1))

    @staticmethod
    def inside(windows, t, extend=0):
        return any(first <= t <= last + extend for first, last in windows)

    @staticmethod
    def starts(windows, t):
        return any(first == t for first, _ in windows)

    def tready_at(self, t):
        value = 1
        for cycle, level in self.tready_out:
            if cycle <= t:
                value = level
        return value

    # core side state
    def reset_core_state(self):
        self.staged = dict(RESET_CONFIG)
        self.queue = []
        self.state = 'IDLE'
        self.arm_time = None
        self.burst = None
        self.parser = 'HEADER'
        self.parser_beat1 = None
        self.in_fifo = []
        self.out_fifo = []
        self.out_pushed = 0
        self.out_pops = []
        self.sequence = 0
        self.dropped = 0
        self.bad = 0

    def run(self):
        T = self.timing
        self.reset_core_state()
        self.out_reg = None
        self.in_packet = False
        self.discard = False
        self.next_mac = 0
        self.last_accept = -100
        self.words = []
        self.taps = []
        self.bursts = []
        self.phase = []
        self.notes = []

        for t in range(self.end + 1):
            core_reset = self.inside(self.core_resets, t)
            flush_core = core_reset or self.inside(self.mac_resets_core, t)
            mac_reset = self.inside(self.mac_resets, t)
            flush_mac = mac_reset or self.inside(self.core_resets_mac, t)

            if self.starts(self.core_resets, t):
                if self.burst is not None:
                    self.abandon(t)
                self.reset_core_state()
            if self.starts(self.core_resets_mac, t) and self.in_packet:
                self.discard = True
            if self.starts(self.mac_resets, t):
                self.out_reg = None
                self.in_packet = False
                self.discard = False
            if self.starts(self.mac_resets_core, t):
                self.parser = 'HEADER'
            if flush_core:
                self.in_fifo = []
                self.out_fifo = []
                self.out_pops = []

            self.mac_input(t, flush_mac)
            if not core_reset:
                self.parse(t, flush_core)
                self.sequencer(t, flush_core)
            self.mac_output(t, flush_mac)

        if self.burst is not None:
            self.notes.append('burst still running at the end of the run')
        return dict(status=self.words, taps=self.taps, bursts=self.bursts, phase=self.phase,
                    notes=self.notes)

    # MAC SIDE

    def mac_input(self, t, flush):
        T = self.timing
        if self.next_mac >= len(self.mac):
            return
        stamp, last, data = self.mac[self.next_mac]
        blocked = flush or self.inside(self.mac_resets, t, T.release) \
            or self.inside(self.core_resets_mac, t, T.release)
        if t < stamp + T.mac_align or t < self.last_accept + T.mac_spacing or blocked:
            return
        if len(self.in_fifo) >= FIFO_IN_WORDS:
            return
        self.next_mac += 1
        self.last_accept = t
        if self.discard:
            if last:
                self.discard = False
        else:
            self.in_fifo.append((t + T.mac_in, last, data))
        self.in_packet = not last

    def mac_output(self, t, flush):
        T = self.timing
        if self.out_reg is not None and self.tready_at(t):
            self.words.append(self.out_reg)
            self.out_reg = None
            return
        if self.out_reg is None and not flush and self.out_fifo and self.out_fifo[0][0] <= t:
            self.out_reg = self.out_fifo.pop(0)[1]
            self.out_pops.append(t)

    # CORE SIDE

    def parse(self, t, flush):
        if flush or not self.in_fifo or self.in_fifo[0][0] > t:
            return
        _, last, data = self.in_fifo[0]
        kind = data >> 60
        if self.parser == 'HEADER':
            if kind == 1 and last:
                if len(self.queue) >= QUEUE_DEPTH:
                    return
                self.queue.append(dict(tag=(data >> 32) & 0xFFFF, limit=(data >> 16) & 0xFFFF,
                                       seed=data & 0x7FFF, cfg=dict(self.staged), queued=t))
            elif kind == 2 and not last:
                self.parser = 'CONFIG1'
            else:
                self.bad_packet()
                if not last:
                    self.parser = 'DISCARD'
        elif self.parser == 'CONFIG1':
            if last:
                self.bad_packet()
                self.parser = 'HEADER'
            else:
                self.parser_beat1 = data
                self.parser = 'CONFIG2'
        elif self.parser == 'CONFIG2':
            if last:
                self.staged = config_of(self.parser_beat1, data)
                self.parser = 'HEADER'
            else:
                self.bad_packet()
                self.parser = 'DISCARD'
        elif self.parser == 'DISCARD':
            if last:
                self.parser = 'HEADER'
        self.in_fifo.pop(0)

    def bad_packet(self):
        self.bad = min(15, self.bad + 1)

    def emit(self, t, flush, **fields):
        T = self.timing
        occupancy = len(self.out_fifo) + len([pop for pop in self.out_pops if pop + T.pop > t])
        if flush or occupancy >= FIFO_OUT_WORDS:
            self.dropped = min(15, self.dropped + 1)
        else:
            word = status_word(dropped=self.dropped, bad_packets=self.bad,
                               sequence=self.sequence, **fields)
            self.out_fifo.append((t + T.out, word))
            self.dropped = 0
            self.bad = 0
        self.sequence = (self.sequence + 1) % 256

    def sequencer(self, t, flush):
        T = self.timing

        # start seen by the sequencer
        start_line = None
        pin_cycle = t - T.start_seen
        if pin_cycle in self.dsp_at:
            line = self.dsp[self.dsp_at[pin_cycle]]
            ignored = any(first - T.core_assert <= pin_cycle <= last + 1
                          for first, last in self.core_resets)
            if line['start'] and not ignored:
                start_line = self.dsp_at[pin_cycle]

        if self.state == 'IDLE':
            if start_line is not None:
                self.emit(t, flush, flags=['NO_DESCRIPTOR'])
            if self.queue:
                self.state = 'ARMING'
            return
        if self.state == 'ARMING':
            self.state = 'ARMED'
            self.arm_time = t
            if start_line is not None:
                self.notes.append('start in the cycle that arms, cycle %d' % pin_cycle)
            return
        if self.state == 'ARMED':
            head = self.queue[0]
            if start_line is not None:
                self.begin(t, start_line, head)
                return
            if head['limit'] and t >= self.arm_time + 16 * head['limit']:
                self.emit(t, flush, tag=head['tag'], flags=['MISSED'])
                self.queue.pop(0)
                self.state = 'ARMED' if self.queue else 'IDLE'
                self.arm_time = t + 1
            return

        burst = self.burst
        if start_line is not None:
            burst['start_in_burst'] = True
        if burst['load'] is not None and t == burst['load']:
            self.taps.append(burst['result']['taps'])
            self.bursts.append((burst['start'], burst['last_window_cycle']))
        if t == burst['report']:
            self.finish(t, flush)

    def begin(self, t, index, descriptor):
        T = self.timing
        cfg = descriptor['cfg']
        lines = self.dsp[index:]
        start_line = lines[0]
        longest = (cfg['lock_timeout'] or 65535) + 8 + window_length(cfg['window']) + 1
        lines = lines[:longest]
        front = front_end([line['samples'] for line in lines], start_line['position'],
                          descriptor['seed'], cfg, self.lanes)
        cycles = [line['cycle'] for line in lines]
        burst = dict(descriptor=descriptor, front=front, start=start_line['cycle'],
                     cycles=cycles, start_in_burst=False, load=None, result=None,
                     last_window_cycle=None)
        if front['complete'] and front['timeout']:
            burst['report'] = cycles[front['last_beat']] + T.front
        elif front['complete']:
            last_cycle = cycles[front['window'][1]]
            burst['last_window_cycle'] = last_cycle
            burst['result'] = solve(front['lags'], cfg['load'], cfg['tap_shift'])
            burst['load'] = last_cycle + T.solve
            burst['report'] = burst['load'] + T.report
        else:
            burst['report'] = None
        self.burst = burst
        self.state = 'BURST'

    def loop_phase(self, burst, until=None):
        for n, word in burst['front']['phase']:
            cycle = burst['cycles'][n]
            if until is None or cycle + 7 < until:
                self.phase.append((cycle, word))
            elif cycle < until + 8:
                self.notes.append('loop beat near a core reset, cycle %d' % cycle)

    def abandon(self, t):
        self.loop_phase(self.burst, until=t - self.timing.core_assert)
        self.burst = None

    def finish(self, t, flush):
        burst = self.burst
        descriptor = burst['descriptor']
        front = burst['front']
        cfg = descriptor['cfg']
        flags = []
        exponent = 0
        saturated = front['loop_saturated']
        if front['timeout']:
            flags.append('LOCK_TIMEOUT')
            lock_beat = 1023
        else:
            flags += ['LOCKED', 'TAPS_LOADED']
            lock_beat = min(front['lock_beat'], 1023)
            result = burst['result']
            exponent = result['exponent']
            saturated = saturated or result['saturated']
            if result['pivot_floor']:
                flags.append('PIVOT_FLOOR')
        if saturated:
            flags.append('SATURATED')
        if burst['start_in_burst']:
            flags.append('START_IN_BURST')
        self.loop_phase(burst)
        self.emit(t, flush, tag=descriptor['tag'], rate=cfg['rate'], flags=flags,
                  exponent=exponent, lock_beat=lock_beat)
        self.queue.pop(0)
        self.burst = None
        if self.queue:
            self.state = 'ARMED'
            self.arm_time = t + 1
        else:
            self.state = 'IDLE'
