#!/usr/bin/env python3
# ============================================================================
# schedule.py
# Prints the measured cycle tables of the program document
# ============================================================================

import argparse
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import asm  # noqa: E402
import image  # noqa: E402
import iss  # noqa: E402
import program  # noqa: E402
import qp_ref  # noqa: E402
from layout import REGIONS  # noqa: E402

PHASES = [('iteration', 'update, mu'),
          ('factor', 'factor sweep and predictor backward sweep'),
          ('predictor sweep', 'predictor forward sweep and affine step'),
          ('centring', 'centring'),
          ('corrector backward', 'corrector backward sweep'),
          ('corrector sweep', 'corrector forward sweep, costate and step')]
LOOPS = [('update', 'update, one slot'),
         ('factor tail', 'factor sweep, one stage'),
         ('predictor', 'predictor forward sweep, one stage'),
         ('corrector tail', 'corrector backward sweep, one stage'),
         ('corrector', 'corrector forward sweep, one stage')]


def trace_run(nx=8, nu=4, stages=10, iterations=2):
    code = program.build()
    words, constants = code.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.trace = []
    machine.load_beats(image.beats(qp_ref.random_problem(5, nx, nu, stages)))
    result = machine.solve(nx | (nu << 8) | (stages << 16) | (iterations << 24), 0x3727C5AC)
    return code, machine.trace, result


def rule():
    return '======  ======  ' + '=' * 44


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instructions', action='store_true', help='also list every instruction of each loop')
    args = parser.parse_args()

    code, trace, result = trace_run()
    labels = code.labels
    second = [cycle for cycle, pc, k in trace if pc == labels['iteration']][1]
    end = second + result.iter_cycles

    starts = []
    for label, _ in PHASES:
        starts.append(min(cycle for cycle, pc, k in trace if pc == labels[label] and cycle >= second))
    print('Phases of the second iteration, 8, 4, 10\n')
    print('=' * 44 + '  ' + '=' * 8)
    for (label, name), begin, finish in zip(PHASES, starts, starts[1:] + [end]):
        print('%-44s  %8d' % (name, finish - begin))
    print('%-44s  %8d' % ('iteration (ITER_CYCLES)', result.iter_cycles))
    print('=' * 44 + '  ' + '=' * 8)

    for label, name in LOOPS:
        visits = [cycle for cycle, pc, k in trace if pc == labels[label] and cycle > second]
        length = visits[1] - visits[0]
        rows = [(cycle - visits[0], pc) for cycle, pc, k in trace if visits[0] <= cycle < visits[1]]
        waits = 0
        lines = []
        for (offset, pc), following in zip(rows, [row[0] for row in rows[1:]] + [length]):
            note = code.notes[pc] or asm.OPCODE_NAMES[code.code[pc]['opcode']]
            if note in ('wait', 'align'):
                waits += following - offset
            lines.append('%6d  %6d  %s' % (offset, following - offset, note))
        print('\n%s: %d cycles, %d of them waits' % (name, length, waits))
        if args.instructions:
            print(rule())
            print('Cycle   Length  Instruction')
            print(rule())
            print('\n'.join(lines))
            print(rule())


if __name__ == '__main__':
    main()
