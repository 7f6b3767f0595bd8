#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

N = 16
LANES = 4
BANKS = 8
SOLVE_LIMIT = 640

# stage latencies in cycles
LOADER = 4          # lane sum, leading one, shift, diagonal loading
READ = 3            # address register, bank, read register
MULTIPLY = 2        # partial products and compression, carry-propagate add with rounding
ACCUMULATE = 1
CLIP = 1            # sat21 and the pivot floor, or sat18
RECIPROCAL = 9      # to the shared unit, seed table, two multiplies, back to the lanes
COMBINE = 1         # sum of the four lane partial sums
OUTPUT = 2          # tap rounding and the output register

ROWS = [[l, 7 - l, 8 + l, 15 - l] for l in range(LANES)]
LANE_OF = {i: l for l in range(LANES) for i in ROWS[l]}
BANK_OF = {}
for l in range(LANES):
    BANK_OF[l] = BANK_OF[15 - l] = 2 * l
    BANK_OF[7 - l] = BANK_OF[8 + l] = 2 * l + 1


class Op:
    def __init__(self, name, kind, deps, latency, lane=None, bank=None, word=None, expect=None):
        self.name = name
        self.kind = kind            # read, write, multiply, reciprocal, step
        self.deps = deps
        self.latency = latency
        self.lane = lane
        self.bank = bank
        self.word = word            # bank word touched
        self.expect = expect        # content a read expects, or content a write leaves
        self.issue = None
        self.users = []
        self.priority = 0

    @property
    def ready(self):
        return self.issue + self.latency


class Plan:
    def __init__(self):
        self.ops = []

    def add(self, *args, **kwargs):
        op = Op(*args, **kwargs)
        self.ops.append(op)
        return op

    def read(self, name, row, word, expect, deps):
        return self.add(name, 'read', deps, READ, bank=BANK_OF[row], word=word, expect=expect)

    def write(self, name, row, word, content, deps):
        return self.add(name, 'write', deps, 1, bank=BANK_OF[row], word=word, expect=content)

    def multiply(self, name, row, deps):
        return self.add(name, 'multiply', deps, MULTIPLY, lane=LANE_OF[row])

    def step(self, name, deps, latency):
        return self.add(name, 'step', deps, latency)


def build():
    plan = Plan()
    start = plan.step('loader', [], LOADER)

    # matrix loading
    a_written = {}
    b_written = {}
    for i in range(N):
        for j in range(i + 1):
            a_written[i, j] = plan.write('A%d,%d' % (i, j), i, ('u', i, j), 'A', [start])
        b_written[i] = plan.write('b%d' % i, i, ('z', i), 'b', [start])

    entry = {}          # final u(i,j) or D(j), after clipping
    u_written = {}
    scaled = {}         # L(i,j) in the lane
    l_written = {}
    recip = {}
    broadcast = {}      # u(j,k) held in the broadcast file
    column_terms = defaultdict(list)
    z = {}
    y = {}

    # factorization, left-looking, with forward substitution
    for j in range(N):
        if j >= 1:
            for k in range(j):
                if k == j - 1:
                    source = entry[j, k]
                else:
                    source = plan.read('bu%d,%d' % (j, k), j, ('u', j, k), 'u', [u_written[j, k]])
                # the half is free once row j-2 has been read by every lane
                deps = [source] + column_terms[j - 2] if j >= 2 else [source]
                broadcast[j, k] = plan.step('bc%d,%d' % (j, k), deps, 1)

        for i in range(j, N):
            base = plan.read('rA%d,%d' % (i, j), i, ('u', i, j), 'A', [a_written[i, j]])
            terms = [base]
            for k in range(j):
                if k == j - 1:
                    l_value = scaled[i, k]
                else:
                    l_value = plan.read('rL%d,%d,%d' % (i, j, k), i, ('L', i, k), 'L',
                                        [l_written[i, k]])
                term = plan.multiply('m%d,%d,%d' % (i, j, k), i, [l_value, broadcast[j, k]])
                column_terms[j].append(term)
                terms.append(term)
            total = plan.step('acc%d,%d' % (i, j), terms, ACCUMULATE + CLIP)
            entry[i, j] = total
            u_written[i, j] = plan.write('wu%d,%d' % (i, j), i, ('u', i, j), 'u', [total])

        recip[j] = plan.add('R%d' % j, 'reciprocal', [entry[j, j]], RECIPROCAL)
        plan.write('wR%d' % j, j, ('L', j, j), 'L', [recip[j]])
        for i in range(j + 1, N):
            scaled[i, j] = plan.multiply('s%d,%d' % (i, j), i, [entry[i, j], recip[j]])
            l_written[i, j] = plan.write('wL%d,%d' % (i, j), i, ('L', i, j), 'L', [scaled[i, j]])

        # forward substitution of row j is complete once L(j, j-1) is known
        b_value = plan.read('rb%d' % j, j, ('z', j), 'b', [b_written[j]])
        terms = [b_value]
        for k in range(j):
            terms.append(plan.multiply('f%d,%d' % (j, k), j, [scaled[j, k], z[k]]))
        z[j] = plan.step('z%d' % j, terms, ACCUMULATE + CLIP)
        plan.write('wz%d' % j, j, ('z', j), 'z', [z[j]])
        y[j] = plan.multiply('y%d' % j, j, [z[j], recip[j]])

    # back substitution in row form
    w = {}
    for i in reversed(range(N)):
        partial = defaultdict(list)
        for k in range(i + 1, N):
            l_value = plan.read('rbL%d,%d' % (k, i), k, ('L', k, i), 'L', [l_written[k, i]])
            partial[LANE_OF[k]].append(plan.multiply('b%d,%d' % (k, i), k, [l_value, w[k]]))
        sums = [plan.step('p%d,%d' % (lane, i), terms, ACCUMULATE)
                for lane, terms in partial.items()]
        if sums:
            total = plan.step('sum%d' % i, sums, COMBINE)
            w[i] = plan.step('w%d' % i, [y[i], total], CLIP)
        else:
            w[i] = plan.step('w%d' % i, [y[i]], CLIP)
    plan.step('taps', list(w.values()), OUTPUT)
    return plan


def prioritize(plan):
    for op in plan.ops:
        for dep in op.deps:
            dep.users.append(op)
    for op in reversed(plan.ops):
        op.priority = op.latency + max((user.priority for user in op.users), default=0)


def schedule(plan):
    prioritize(plan)
    bank_busy = set()
    lane_busy = set()
    unit_busy = set()
    waiting = sorted(plan.ops, key=lambda op: -op.priority)
    t = 0
    while waiting:
        left = []
        for op in waiting:
            if any(dep.issue is None or dep.ready > t for dep in op.deps):
                left.append(op)
                continue
            if op.kind in ('read', 'write'):
                if (op.bank, t + 1) in bank_busy:
                    left.append(op)
                    continue
                bank_busy.add((op.bank, t + 1))
            elif op.kind == 'multiply':
                if (op.lane, t) in lane_busy:
                    left.append(op)
                    continue
                lane_busy.add((op.lane, t))
            elif op.kind == 'reciprocal':
                if t in unit_busy:
                    left.append(op)
                    continue
                unit_busy.add(t)
            op.issue = t
        waiting = left
        t += 1
    return max(op.ready for op in plan.ops)


def check(plan):
    """Recounts the replayed schedule without the scheduler's own bookkeeping."""
    faults = []
    for op in plan.ops:
        for dep in op.deps:
            if op.issue < dep.ready:
                faults.append('%s issued before %s was ready' % (op.name, dep.name))

    # bank accesses per cycle, at the cycle the macro sees them
    accesses = defaultdict(list)
    for op in plan.ops:
        if op.kind in ('read', 'write'):
            accesses[op.bank, op.issue + 1].append(op)
    worst = defaultdict(int)
    reads = defaultdict(int)
    writes = defaultdict(int)
    words = defaultdict(set)
    for (bank, cycle), ops in accesses.items():
        worst[bank] = max(worst[bank], len(ops))
        for op in ops:
            words[bank].add(op.word)
            if op.kind == 'read':
                reads[bank] += 1
            else:
                writes[bank] += 1

    # bank contents replayed in time order
    content = {}
    for (bank, cycle) in sorted(accesses, key=lambda key: key[1]):
        for op in accesses[bank, cycle]:
            if op.kind == 'write':
                content[bank, op.word] = op.expect
            elif content.get((bank, op.word)) != op.expect:
                faults.append('%s in cycle %d found %s' % (
                    op.name, cycle, content.get((bank, op.word))))

    lane_use = defaultdict(int)
    for op in plan.ops:
        if op.kind == 'multiply':
            lane_use[op.lane, op.issue] += 1
    worst_lane = max(lane_use.values())
    return dict(faults=faults, worst=worst, reads=reads, writes=writes, words=words,
                worst_lane=worst_lane)


def lane_work(plan):
    work = defaultdict(lambda: defaultdict(int))
    labels = dict(m='factorization', s='scaling', f='forward', y='diagonal', b='back')
    for op in plan.ops:
        if op.kind == 'multiply':
            work[op.lane][labels[op.name[0]]] += 1
    return work


def key_cycles(plan):
    by_name = {op.name: op for op in plan.ops}
    pivots = [by_name['acc%d,%d' % (j, j)].ready for j in range(N)]
    factored = max(op.ready for op in plan.ops
                   if op.name[0] in 'zy' or op.name.startswith(('wL', 'wz', 'wR')))
    return dict(pivots=pivots, factored=factored, back=by_name['w0'].ready,
                done=by_name['taps'].ready)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--trace', help='write the cycle-by-cycle bank use to this file')
    args = parser.parse_args()

    plan = build()
    total = schedule(plan)
    result = check(plan)
    marks = key_cycles(plan)

    print('Solver schedule of the plan (folded rows, left-looking order, two-half broadcast file,')
    print('row-form back substitution), replayed cycle by cycle. This is the plan\'s schedule, not')
    print('the RTL\'s: the RTL is held to one access per bank per cycle by the assertion in acq_bank.')
    print()
    print('bank  rows    words  reads  writes  worst accesses in a cycle')
    for bank in range(BANKS):
        rows = sorted(i for i in range(N) if BANK_OF[i] == bank)
        print('%4d  %-6s  %5d  %5d  %6d  %d' % (
            bank, ','.join(map(str, rows)), len(result['words'][bank]), result['reads'][bank],
            result['writes'][bank], result['worst'][bank]))
    print()
    print('lane  rows         factorization  scaling  forward  diagonal  back  total')
    for lane, work in sorted(lane_work(plan).items()):
        print('%4d  %-11s  %13d  %7d  %7d  %8d  %4d  %5d' % (
            lane, ','.join(map(str, ROWS[lane])), work['factorization'], work['scaling'],
            work['forward'], work['diagonal'], work['back'], sum(work.values())))
    print()
    chain = RECIPROCAL + 2 * MULTIPLY + ACCUMULATE + CLIP
    pivots = marks['pivots']
    steps = [b - a for a, b in zip(pivots, pivots[1:])]
    print('column chain %d cycles; pivot D(j) ready in cycles %s' % (
        chain, ' '.join(map(str, pivots))))
    print('column steps %d to %d cycles, mean %.1f' % (min(steps), max(steps),
                                                       sum(steps) / len(steps)))
    print()
    print('event                              cycle  plan')
    print('first pivot (loading, exponent)    %5d    25' % pivots[0])
    print('factorization, forward, diagonal   %5d   305' % marks['factored'])
    print('back substitution                  %5d   405' % marks['back'])
    print('taps in the output register        %5d   425' % marks['done'])
    print('solve %d cycles against the limit of %d' % (total, SOLVE_LIMIT))
    print('worst multiplies per lane in a cycle  %d' % result['worst_lane'])

    if args.trace:
        with open(args.trace, 'w') as handle:
            uses = defaultdict(dict)
            for op in plan.ops:
                if op.kind in ('read', 'write'):
                    uses[op.issue + 1][op.bank] = op.kind[0] + ':' + op.name
            for cycle in range(total + 1):
                handle.write('%4d  %s\n' % (cycle, '  '.join(
                    '%-14s' % uses[cycle].get(bank, '.') for bank in range(BANKS))))

    worst = max(result['worst'].values())
    ok = worst == 1 and result['worst_lane'] == 1 and total <= SOLVE_LIMIT \
        and not result['faults'] and all(len(words) == 36 for words in result['words'].values())
    for fault in result['faults'][:20]:
        print('FAULT', fault)
    print('SCHEDULE PASS' if ok else 'SCHEDULE FAIL')
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
