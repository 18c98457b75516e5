#!/usr/bin/env python3
# ============================================================================
# iteration_causes.py
# Longest iteration of the correction solve by phase and cause
# ============================================================================

import argparse
import collections
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import iss2  # noqa: E402
import program2_solve  # noqa: E402
import test_program2_solve  # noqa: E402
import what_if  # noqa: E402

SIZE, SEED, TOL = (8, 4, 10), 10, 1e-7
LIMIT = 7000

# element schedule and stage loops of attempt 10 with the square root, by
# phase (run records iteration_attempt_10 and iteration_attempt_10_loops)
SCHEDULE = {'factor sweep': (3971, 4264), 'predictor': (784, 827),
            'corrector backward': (574, 574), 'corrector forward': (1040, 1203)}

CENTRING = ('least of the PEs', 'alpha = floor / least', 'sum of ds dlambda_aff', '1 / mu', 'alpha x sum',
            'x count', '(1 - alpha) mu', 'mu_aff', 'mu_aff / mu', '(mu_aff / mu)^2', 'sigma mu into S2')
CHANNELS = ('r0', 'r1', 'r2', 'r3', 'w0', 'w1')
COLUMNS = ('command', 'alone', 'body wait', 'stage wait', 'fill', 'centring', 'outside')


def kind(instr, trace):
    """'command', 'alone' (loads, passes, stores or a pivot operation without
    a command) or 'wait' for one element."""
    acting = any(trace[group] is not None for group in ('command', 'pass', 'load'))
    # on the pass path a command keeps its column when a pass rides on it
    command = trace['command'] is not None and (instr['mask'] or instr['mmode']) and \
        (not instr['pass_en'] or iss2.PASS_PATH)
    if command:
        return 'command'
    other = (instr['pass_en'] or instr['pop'] or instr['sen'] or instr['ksrc'] or instr['lmask'] or instr['lmode']
             or any(instr[channel + '_mem'] for channel in CHANNELS))
    return 'alone' if acting and other else 'wait'


def alone_kind(instr):
    if instr['pass_en']:
        return 'pass'
    if any(instr[channel + '_mem'] for channel in CHANNELS[:4]):
        return 'load'
    return 'store or other'


def loops(code):
    """Instruction ranges from a KSET that opens a loop to its KLOOP."""
    ranges, opened = [], None
    for index, record in enumerate(code.records):
        if record['ctl'] == iss2.asm2.CTL_KSET and (record['arg'] >> 5) & 3 == iss2.asm2.START_FIRST:
            opened = index
        if record['ctl'] == iss2.asm2.CTL_KLOOP and opened is not None:
            ranges.append((opened, index))
            opened = None
    return ranges


def measure(code, size=SIZE, seed=SEED, tolerance=TOL):
    elements = []
    expand = iss2.Machine.expand

    def recording(machine, cycle, instr, outer, inner):
        expand(machine, cycle, instr, outer, inner)
        trace = machine.trace[-1]
        in_range = machine.loop is None or 0 <= machine.i < machine.stages
        what = kind(instr, trace)
        elements.append((cycle, machine.pc, machine.i, machine.iterations,
                         'alone ' + alone_kind(instr) if what == 'alone' else what, in_range))

    iss2.Machine.expand = recording
    try:
        result, misses, status, _ = test_program2_solve.solve(code, size, seed, tolerance)
    finally:
        iss2.Machine.expand = expand
    if misses:
        raise SystemExit('the solve differs from the model: %s' % '; '.join(misses[:3]))
    return result, status, elements


def phase_of(code, pc):
    name = None
    for phase, first in code.phases:
        if pc >= first:
            name = phase
    return 'iteration end' if name == 'iteration end' else name


def table(code, elements, result):
    spans = collections.defaultdict(list)
    for element in elements:
        spans[element[3]].append(element)
    iteration = max((n for n in spans if spans[n] and n < result.iterations),
                    key=lambda n: sum(1 for e in spans[n] if phase_of(code, e[1]) != 'prologue'))
    ranges = loops(code)
    owner, following = [None] * len(code.notes), None
    for index in reversed(range(len(code.notes))):
        if not code.notes[index].startswith('wait'):
            following = code.notes[index]
        owner[index] = following or ''
    counts = collections.OrderedDict()
    for cycle, pc, i, _, what, in_range in spans[iteration]:
        phase = phase_of(code, pc)
        if phase == 'prologue':
            continue
        phase = 'corrector forward' if phase == 'iteration end' else phase
        row = counts.setdefault(phase, collections.Counter())
        in_loop = any(first <= pc <= last for first, last in ranges)
        note = code.notes[pc]
        if phase == 'predictor' and not in_loop and owner[pc].split(';')[0] in CENTRING:
            row['centring'] += 1
        elif not in_loop:
            row['outside'] += 1
        elif not in_range:
            row['fill'] += 1
        elif what.startswith('alone'):
            row['alone'] += 1
            row[what] += 1
        elif what != 'wait':
            row[what] += 1
        elif note.startswith('wait for the next stage'):
            row['stage wait'] += 1
        else:
            row['body wait'] += 1
    return iteration, counts


def report(code, result, status, elements):
    iteration, counts = table(code, elements, result)
    print('solve %s seed %d TOL %.0e: %s, %d iterations, longest iteration %d cycles, %d instructions'
          % (','.join(map(str, SIZE)), SEED, TOL, status, result.iterations, result.iter_cycles, len(code.records)))
    print()
    header = '%-20s %7s %7s %7s %7s' % ('phase', 'cycles', 'sched', 'loops', 'added') + ''.join(
        ' %10s' % column for column in COLUMNS)
    print(header)
    totals = collections.Counter()
    for phase, row in counts.items():
        cycles = sum(row[column] for column in COLUMNS)
        schedule, loop = SCHEDULE.get(phase, (0, 0))
        totals.update(row)
        totals['schedule'] += schedule
        totals['loops'] += loop
        print('%-20s %7d %7d %7d %7d' % (phase, cycles, schedule, loop, cycles - schedule)
              + ''.join(' %10d' % row[column] for column in COLUMNS))
    cycles = sum(totals[column] for column in COLUMNS)
    split = ', '.join('%s %d' % (name[6:], totals[name]) for name in sorted(totals) if name.startswith('alone '))
    print('%-20s %7d %7d %7d %7d' % ('iteration %d' % iteration, cycles, totals['schedule'], totals['loops'],
                                    cycles - totals['schedule'])
          + ''.join(' %10d' % totals[column] for column in COLUMNS))
    print()
    print('elements alone, by kind: %s' % split)
    return cycles


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true',
                        help='a wait added to the factor sweep must show in its body waits')
    what_if.add_options(parser)
    args = parser.parse_args(argv)
    if args.pass_path or args.words:
        print('what-if of the simulator: pass path %s, %d register-file words a PE'
              % ('on' if args.pass_path else 'off', what_if.apply(args.pass_path, args.words)[1]))
    code = program2_solve.build()
    result, status, elements = measure(code)
    cycles = report(code, result, status, elements)
    if cycles != result.iter_cycles:
        print('MISMATCH: the phases sum to %d cycles, the simulator counts %d' % (cycles, result.iter_cycles))
        return 1
    if args.self_test:
        _, before = table(code, elements, result)
        first, last = loops(code)[0]
        record = dict(code.records[last], ctl=0)
        code.records[last] = record
        code.records.insert(last + 1, dict(iss2.asm2.wait(7)[0], ctl=iss2.asm2.CTL_KLOOP))
        code.notes.insert(last + 1, 'wait')
        code.phases = [(name, first_pc + (1 if first_pc > last else 0)) for name, first_pc in code.phases]
        for index, record in enumerate(code.records):
            if record['ctl'] in (iss2.asm2.CTL_ITER, iss2.asm2.CTL_JUMP) and record['target'] > last:
                code.records[index] = dict(record, target=record['target'] + 1)
        result2, status2, elements2 = measure(code)
        _, after = table(code, elements2, result2)
        added = after['factor sweep']['body wait'] - before['factor sweep']['body wait']
        print('self-test: a 7-cycle wait in the factor sweep body shows as %d body-wait cycles a stage x 10'
              % added)
        return 0 if added == 70 else 1
    return 0 if cycles <= LIMIT else 2


if __name__ == '__main__':
    sys.exit(main())
