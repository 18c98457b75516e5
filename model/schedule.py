#!/usr/bin/env python3
# ============================================================================
# schedule.py
# Prints the measured schedule tables of the program document
# ============================================================================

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


def trace_run(nx=8, nu=4, stages=10, iterations=2):
    code = program.build()
    words, constants = code.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.trace = []
    machine.load_beats(image.beats(qp_ref.random_problem(5, nx, nu, stages)))
    result = machine.solve(nx | (nu << 8) | (stages << 16) | (iterations << 24), 0x3727C5AC)
    return code, machine.trace, result


def rows_between(code, trace, first_pc, last_pc, start):
    """Instructions from first_pc up to last_pc, as first visited from start."""
    rows = []
    begin = None
    for cycle, pc, k in trace:
        if cycle < start:
            continue
        if begin is None:
            if pc != first_pc:
                continue
            begin = cycle
        if pc < first_pc or pc > last_pc:
            break
        low, _ = code.duration(pc)
        rows.append((cycle - begin, pc, code.notes[pc] or asm.OPCODE_NAMES[code.code[pc]['opcode']]))
    return rows


def table(title, rows, end):
    lines = ['======  ======  ===========================================',
             'Cycle   Length  Instruction',
             '======  ======  ===========================================']
    for index, (offset, pc, note) in enumerate(rows):
        following = rows[index + 1][0] if index + 1 < len(rows) else end
        lines.append('%6d  %6d  %s' % (offset, following - offset, note))
    lines.append('======  ======  ===========================================')
    return title + '\n\n' + '\n'.join(lines)


def main():
    code, trace, result = trace_run()
    labels = code.labels
    starts = [cycle for cycle, pc, k in trace if pc == labels['iteration']]
    second = starts[1]

    stage_visits = [cycle for cycle, pc, k in trace if pc == labels['stage'] and cycle > second]
    stage = rows_between(code, trace, labels['stage'], labels['tail'] + 100, stage_visits[0])
    stage = [row for row in stage if row[0] < stage_visits[1] - stage_visits[0]]
    print(table('Factor sweep, one stage', stage, stage_visits[1] - stage_visits[0]))
    print()

    forward_visits = [cycle for cycle, pc, k in trace if pc == labels['forward'] and cycle > second]
    forward = rows_between(code, trace, labels['forward'], len(code.code), forward_visits[0])
    forward = [row for row in forward if row[0] < forward_visits[1] - forward_visits[0]]
    print(table('Forward sweep and ratio test, one stage', forward, forward_visits[1] - forward_visits[0]))
    print()

    update_visits = [cycle for cycle, pc, k in trace if pc == labels['update'] and cycle > second]
    update = rows_between(code, trace, labels['update'], len(code.code), update_visits[0])
    update = [row for row in update if row[0] < update_visits[1] - update_visits[0]]
    print(table('Update and barrier pass, one slot', update, update_visits[1] - update_visits[0]))
    print()
    print('longest iteration %d cycles' % result.iter_cycles)


if __name__ == '__main__':
    main()
