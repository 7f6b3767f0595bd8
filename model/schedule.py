#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

N = 16
LANES = 4
BANKS = 8

# SOLVE BUDGET
# From the solver's start pulse to its done pulse. The sequencer adds 7 cycles between the last
# window beat and the start, and between done and dsp_tap_load, so the locked 530 cycles at the
# pins leave 523 here.
SOLVE_CYCLES = 523
# Start to the last terms of slot 0 without a wait: a cycle into the wait, a cycle to start the
# loader, its 40 cycles and the cycle of its done pulse.
LOADER_CYCLES = 43

# LANE TIMING
# Cycles between operand stages (OP) of a producer and a consumer, measured on release 1.0's lane.
READ = 3                    # read request to OP, with the bank's request and read registers
RESULT = 6                  # OP to a lane register (u, L, y, w), and to the result register
ROUTE = 7                   # OP to a broadcast register (pivot, z) or to the bank write request + 1
RECIPROCAL = 13             # OP of the pivot's last term to the reciprocal register
SUM_GAP = 1                 # an accumulation to the next operation on the same sum
RECIPROCAL_GAP = 7          # one pivot in the reciprocal's six stages at a time

# BACK SUBSTITUTION AND TAPS
# Release 1.0's window sequence is kept: window 17 of one cycle, windows 16 to 8 of six, 7 to 4
# of seven, 3 and 2 of eight and window 1 of seven cycles, then the last tap's rounding.
DRAIN = 5
TAPS = 5

ROWS = [[lane, 7 - lane, 8 + lane, 15 - lane] for lane in range(LANES)]
LANE_OF = {row: lane for lane in range(LANES) for row in ROWS[lane]}
POS_OF = {row: x for lane in range(LANES) for x, row in enumerate(ROWS[lane])}


def bank_of(row):
    return 2 * LANE_OF[row] + (1 if POS_OF[row] in (1, 2) else 0)


def entry(row, col):
    return 16 - row + col if row >= 8 else col


def a_word(row, col):
    return entry(row, col)


def u_word(row, col):
    return 17 + entry(row, col)


def l_word(row, col):
    return 34 + entry(row, col)


def b_word(row):
    return 52 if row >= 8 else 51


def active(lane, x, first_row):
    return ROWS[lane][x] >= first_row


def span(first_row):
    """Positions, counted from position 3 down, that some lane has at or above first_row."""
    return max(sum(1 for row in ROWS[lane] if row >= first_row) for lane in range(LANES))


# COLUMN TEMPLATE
# Slot j issues, in every lane at once and in the same order: the scaling of column j-1, the
# bank terms of column j+1's entries, the last term of column j's entries, the forward terms,
# the rest of the bank terms, the terms of column j+1 from the new L, and the diagonal of
# row j-1. Positions run from 4-span to 3, so the chain row j is always its lane's first.
CHAIN_SLOT = 19             # last term of D(j) at step 6, its reciprocal in time for step 0
LAST_STEP = 6
PIVOT_COPY = 3


def template(j):
    """Issue steps of slot j as (step, kind, x, k), and the slot's length."""
    ops = []
    rows_now = span(j) if j < N else 0
    rows_next = span(j + 2) if j + 2 < N else 0
    if 1 <= j < N:
        for t in range(rows_now):
            ops.append((t, 'scale', 4 - rows_now + t, j - 1))
    fixed = set(range(LAST_STEP, LAST_STEP + 3 * rows_now)) if j < N else set()
    if j < N:
        for t in range(rows_now):
            ops.append((LAST_STEP + t, 'last', 4 - rows_now + t, j))
            ops.append((LAST_STEP + rows_now + t, 'dacc', 4 - rows_now + t, j - 1))
            ops.append((LAST_STEP + 2 * rows_now + t, 'fwd', 4 - rows_now + t, j))
    step = rows_now
    for k in range(max(j - 1, 0)):
        for s in range(rows_next):
            while step in fixed:
                step += 1
            ops.append((step, 'bulk', 3 - s, k))
            step += 1
    step = max(step, LAST_STEP + 3 * rows_now)
    if 1 <= j < N - 2:
        for s in range(rows_next):
            ops.append((step, 'bulkl', 3 - s, j - 1))
            step += 1
    if j == N:
        step = 0
    if j >= 1:
        ops.append((step, 'diag', POS_OF[j - 1], j - 1))
        step += 1
    length = max(step, CHAIN_SLOT) if j < N else step
    return ops, length


def back_windows():
    lengths = {17: 1}
    for m in range(16, 0, -1):
        lengths[m] = 6 if m >= 8 else 8 if m in (2, 3) else 7
    return lengths


class Fault(Exception):
    pass


class Replay:
    """Replays the schedule cycle by cycle: lane issue, registers, sums and bank ports."""

    def __init__(self, loader_cycles=LOADER_CYCLES, templates=None, partner_rule=True):
        self.partner_rule = partner_rule
        self.templates = templates or {j: template(j) for j in range(N + 1)}
        self.faults = []
        self.lane_use = defaultdict(list)
        self.requests = defaultdict(list)          # (bank, cycle) -> [(kind, word, label, name)]
        self.registers = defaultdict(list)         # name -> [(visible cycle, label)]
        self.sums = defaultdict(list)              # (lane, parity, x) -> [(op cycle, label)]
        self.slot_base = {}
        self.register_reads = []
        self.pivot_inputs = []
        self.loader_cycles = loader_cycles

    def fault(self, text):
        self.faults.append(text)

    def write_register(self, name, cycle, label):
        self.registers[name].append((cycle, label))

    def read_register(self, name, cycle, label, user):
        self.register_reads.append((name, cycle, label, user))

    def request(self, bank, cycle, kind, word, label, user):
        self.requests[bank, cycle].append((kind, word, label, user))

    def build(self):
        # LOADING
        for row in range(N):
            for col in range(row + 1):
                self.request(bank_of(row), -1, 'load', a_word(row, col), ('A', row, col), 'loader')
            self.request(bank_of(row), -1, 'load', b_word(row), ('b', row), 'loader')

        # Slot 0 has no scaling, so its count starts at the last terms.
        base = self.loader_cycles - LAST_STEP
        for j in range(N + 1):
            self.slot_base[j] = base
            ops, length = self.templates[j]
            for step, kind, x, k in ops:
                for lane in range(LANES):
                    self.issue(lane, j, base + step, kind, x, k)
            if j <= N - 2:
                self.reader(j, base, ops)
                # The operand of the new-L terms is copied in step 3, after the last such term of
                # the slot before.
                self.read_register('pivot_next2', base + PIVOT_COPY, ('u', j + 1, j - 1) if j >= 1 else None,
                                   'slot %d pivot copy' % j)
                self.write_register('pivot_bulkl', base + PIVOT_COPY + 1, ('u', j + 1, j - 1) if j >= 1 else None)
            base += length
        self.factor_end = base
        self.back(base + DRAIN)

    def reader(self, j, base, ops):
        """Pivot row j+1 from its bank, one block of bank terms ahead, into two registers.

        Block 0 is read in the last scaling step. Block k is read in a step of block k-1, the
        last one unless its lane reads the pivot row's bank there.
        """
        row = j + 1
        partner = 3 - POS_OF[row]
        steps = defaultdict(list)
        for step, kind, x, k in ops:
            if kind == 'bulk':
                steps[k].append((step, x))
        for k in sorted(steps):
            if k == 0:
                cycle = base + span(j) - 1
            else:
                choices = [step for step, x in steps[k - 1]
                           if x != partner or ROWS[LANE_OF[row]][x] < j + 2 or not self.partner_rule]
                cycle = base + choices[-1]
            self.request(bank_of(row), cycle, 'read', u_word(row, k), ('u', row, k), 'reader u(%d,%d)' % (row, k))
            self.write_register('pivot_bulk%d' % (k % 2), cycle + READ + 1, ('u', row, k))

    def issue(self, lane, j, cycle, kind, x, k):
        row = ROWS[lane][x]
        op = cycle + READ
        name = '%s(%d,%d) lane %d slot %d' % (kind, row, k, lane, j)
        if kind == 'scale':
            if not active(lane, x, j):
                return
            self.lane_use[lane, op].append(name)
            self.read_register('hold%d_%d' % (lane, x), op, ('u', row, j - 1), name)
            self.read_register('recip%d' % ((j - 1) % 2), op, ('R', j - 1), name)
            self.write_register('lval%d_%d' % (lane, x), op + RESULT, ('L', row, j - 1))
            self.request(bank_of(row), op + RESULT, 'write', l_word(row, j - 1), ('L', row, j - 1), name)
        elif kind == 'last':
            if not active(lane, x, j):
                return
            self.lane_use[lane, op].append(name)
            self.request(bank_of(row), cycle, 'read', a_word(row, j), ('A', row, j), name)
            if j >= 1:
                self.read_register('pivot_next1', op, ('u', j, j - 1), name)
                self.read_register('lval%d_%d' % (lane, x), op, ('L', row, j - 1), name)
            if row == j:
                self.use_sum(lane, 'd', x, op, ('d', row), j - 1, name, clear=True)
            else:
                self.use_sum(lane, j % 2, x, op, ('e', row, j), j - 1, name, clear=True)
            self.write_register('hold%d_%d' % (lane, x), op + RESULT, ('u', row, j))
            if row == j:
                self.write_register('recip%d' % (j % 2), op + RECIPROCAL, ('R', j))
                self.pivot_inputs.append((name, op + RESULT, ('D', j)))
            elif row == j + 1:
                self.write_register('pivot_next1', op + ROUTE, ('u', row, j))
            elif row == j + 2:
                self.write_register('pivot_next2', op + ROUTE, ('u', row, j))
            else:
                self.request(bank_of(row), op + RESULT, 'write', u_word(row, j), ('u', row, j), name)
        elif kind == 'fwd':
            if not active(lane, x, j):
                return
            self.lane_use[lane, op].append(name)
            if j == 0:
                self.request(bank_of(row), cycle, 'read', b_word(row), ('b', row), name)
            else:
                self.read_register('z%d' % ((j - 1) % 2), op, ('z', j - 1), name)
                self.read_register('lval%d_%d' % (lane, x), op, ('L', row, j - 1), name)
            if row == j:
                self.write_register('z%d' % (j % 2), op + ROUTE, ('z', j))
        elif kind == 'dacc':
            if not active(lane, x, j + 1) or j == 0:
                return
            self.lane_use[lane, op].append(name)
            self.read_register('hold%d_%d' % (lane, x), op, ('u', row, j - 1), name)
            self.read_register('lval%d_%d' % (lane, x), op, ('L', row, j - 1), name)
            self.add_sum(lane, 'd', x, op, ('d', row), j - 1)
        elif kind in ('bulk', 'bulkl'):
            if not active(lane, x, j + 2):
                return
            self.lane_use[lane, op].append(name)
            if kind == 'bulk':
                self.request(bank_of(row), cycle, 'read', l_word(row, k), ('L', row, k), name)
                self.read_register('pivot_bulk%d' % (k % 2), op, ('u', j + 1, k), name)
            else:
                self.read_register('lval%d_%d' % (lane, x), op, ('L', row, k), name)
                self.read_register('pivot_bulkl', op, ('u', j + 1, k), name)
            self.add_sum(lane, (j + 1) % 2, x, op, ('e', row, j + 1), k)
        elif kind == 'diag':
            if LANE_OF[j - 1] != lane:
                return
            self.lane_use[lane, op].append(name)
            self.read_register('z%d' % ((j - 1) % 2), op, ('z', j - 1), name)
            self.read_register('recip%d' % ((j - 1) % 2), op, ('R', j - 1), name)
            self.write_register('hold%d_%d' % (lane, x), op + RESULT, ('y', j - 1))

    def add_sum(self, lane, parity, x, op, label, k):
        self.sums[lane, parity, x].append((op, 'term', label, k))

    def use_sum(self, lane, parity, x, op, label, terms, user, clear):
        self.sums[lane, parity, x].append((op, 'last', label, terms))

    def back(self, start):
        """Release 1.0's row-form back substitution: one bank read per lane and cycle."""
        cycle = start
        for m, length in sorted(back_windows().items(), reverse=True):
            # y(m-2) starts its lane's partial sum three cycles into the window
            if m >= 2:
                target = m - 2
                self.read_register('hold%d_%d' % (LANE_OF[target], POS_OF[target]), cycle + 3, ('y', target),
                                   'window %d partial sum' % m)
            for c in range(length):
                for lane in range(LANES):
                    chain = (m <= 15 and LANE_OF[m] == lane) or (m == 16 and lane == 0)
                    if chain and c == 0:
                        if m <= 15:
                            self.request(bank_of(m), cycle + c, 'read', l_word(m, m - 1), ('L', m, m - 1),
                                         'chain w(%d)' % (m - 1))
                        continue
                    if not 2 <= m <= 15:
                        continue
                    below = sum(1 for row in ROWS[lane] if row < m)
                    term = below + c - (1 if chain else 0)
                    if below == 4 or term > 3:
                        continue
                    row = ROWS[lane][term]
                    self.request(bank_of(row), cycle + c, 'read', l_word(row, m - 2), ('L', row, m - 2),
                                 'back L(%d,%d)' % (row, m - 2))
            cycle += length
        self.back_end = cycle
        self.done = cycle + TAPS

    def check(self):
        # registers: the newest value visible in the reading cycle must be the one expected
        for name, cycle, label, user in self.register_reads:
            seen = None
            for visible, value in sorted(self.registers[name], key=lambda item: item[0]):
                if visible <= cycle:
                    seen = value
            if seen != label:
                self.fault('%s at cycle %d reads %s = %s, expected %s' % (user, cycle, name, seen, label))

        # one operation per lane and cycle
        for (lane, op), names in self.lane_use.items():
            if len(names) > 1:
                self.fault('lane %d issues %s in one cycle' % (lane, ', '.join(names)))

        # The lane forwards only accumulations between P2, P2H and P3, so no operation on a sum
        # may follow its last term by one or two cycles.
        for key, events in self.sums.items():
            lasts = [op for op, what, label, extra in events if what == 'last']
            for op, what, label, extra in events:
                if any(0 < op - last <= 2 for last in lasts):
                    self.fault('sum %s: %s at %d follows a last term by %d cycles' % (
                        key, label, op, min(op - last for last in lasts if op > last)))

        # The reciprocal holds only its input stage, so pivots come at least RECIPROCAL_GAP apart.
        pivots = sorted(cycle for name, cycle, label in self.pivot_inputs)
        for first, second in zip(pivots, pivots[1:]):
            if second - first < RECIPROCAL_GAP:
                self.fault('pivots reach the reciprocal in cycles %d and %d' % (first, second))

        # sums: every term of an entry lands before its last term, and nothing else in between
        for key, events in self.sums.items():
            pending = []
            for op, what, label, extra in sorted(events, key=lambda event: (event[0], event[1] != 'term')):
                if what == 'term':
                    pending.append((op, label, extra))
                    continue
                terms = sorted(k for (when, seen, k) in pending if seen == label and when + SUM_GAP <= op)
                strays = [seen for (when, seen, k) in pending if seen != label]
                if terms != list(range(max(extra, 0))) or strays:
                    self.fault('sum %s: last term of %s at %d finds terms %s and %s' % (
                        key, label, op, terms, strays))
                pending = [item for item in pending if item[0] + SUM_GAP > op]

        # bank ports: loads first, then requests in cycle order, a write that meets a read waits
        # one entry deep for the next free cycle
        self.accesses = defaultdict(int)
        self.worst = defaultdict(int)
        self.words = defaultdict(set)
        content = {}
        for bank in range(BANKS):
            held = None
            cycles = sorted(cycle for (b, cycle) in self.requests if b == bank)
            last = max(cycles) + 2 if cycles else 0
            for cycle in range(-1, last + 1):
                items = self.requests.get((bank, cycle), [])
                loads = [item for item in items if item[0] == 'load']
                for kind, word, label, user in loads:
                    content[bank, word] = label
                    self.words[bank].add(word)
                reads = [item for item in items if item[0] == 'read']
                writes = [item for item in items if item[0] == 'write']
                if len(reads) > 1:
                    self.fault('bank %d cycle %d: %s' % (bank, cycle, ', '.join(r[3] for r in reads)))
                if len(writes) > 1:
                    self.fault('bank %d cycle %d: two writes %s' % (bank, cycle, ', '.join(w[3] for w in writes)))
                port = 0
                for kind, word, label, user in reads:
                    if content.get((bank, word)) != label:
                        self.fault('%s in cycle %d finds %s' % (user, cycle, content.get((bank, word))))
                    port += 1
                incoming = writes[0] if writes else None
                if reads:
                    if held and incoming:
                        self.fault('bank %d cycle %d: %s finds the write buffer full and the port read' % (
                            bank, cycle, incoming[3]))
                    held = held or incoming
                else:
                    out = held or incoming
                    if out:
                        content[bank, out[1]] = out[2]
                        self.words[bank].add(out[1])
                        port += 1
                    held = incoming if held and incoming else None
                self.accesses[bank] += port
                self.worst[bank] = max(self.worst[bank], port)
            if held:
                self.fault('bank %d: write of %s never left the buffer' % (bank, held[3]))
        return self.faults


def solve_schedule(loader_cycles=LOADER_CYCLES, templates=None, partner_rule=True):
    replay = Replay(loader_cycles, templates, partner_rule)
    replay.build()
    replay.check()
    return replay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--conflict', action='store_true',
                        help='read every pivot block in the last position of the block before, a template '
                             'that must fail on a bank conflict')
    args = parser.parse_args()

    replay = solve_schedule(partner_rule=not args.conflict)
    print('slot  length  scale  last  fwd  bank terms  new-L terms')
    total = 0
    for j in range(N + 1):
        ops, length = replay.templates[j]
        kinds = defaultdict(int)
        for step, kind, x, k in ops:
            kinds[kind] += 1
        print('%4d  %6d  %5d  %4d  %3d  %10d  %11d' % (j, length, kinds['scale'], kinds['last'], kinds['fwd'],
                                                        kinds['bulk'], kinds['bulkl']))
        total += length
    wait = SOLVE_CYCLES - replay.done
    print()
    print('loading                 %4d cycles, with a cycle to enter the wait and one to start' % replay.loader_cycles)
    print('factorization           %4d cycles, slots 0 (from step %d) to 16' % (total - LAST_STEP, LAST_STEP))
    print('back substitution       %4d cycles, after %d of drain' % (replay.back_end - replay.factor_end - DRAIN, DRAIN))
    print('last tap                %4d cycles' % TAPS)
    print('schedule                %4d cycles, start to done' % replay.done)
    print('fixed wait ahead of the loader  %d cycles, for %d in all' % (wait, SOLVE_CYCLES))
    print()
    print('bank  accesses  worst in a cycle')
    for bank in range(BANKS):
        print('%4d  %8d  %d' % (bank, replay.accesses[bank], replay.worst[bank]))
    for fault in replay.faults[:20]:
        print('FAULT', fault)
    ok = not replay.faults and wait >= 0
    print('SCHEDULE PASS' if ok else 'SCHEDULE FAIL (%d faults)' % len(replay.faults))
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
