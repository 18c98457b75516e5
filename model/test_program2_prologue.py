#!/usr/bin/env python3
# ============================================================================
# test_program2_prologue.py
# Correction-solve prologue against the FP32 model
# ============================================================================

import argparse
import os
import sys
import time

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import asm  # noqa: E402
import asm2  # noqa: E402
import formulation_values as model  # noqa: E402
import image  # noqa: E402
import iss2  # noqa: E402
import layout  # noqa: E402
import program2  # noqa: E402
import program2_prologue  # noqa: E402
import qp_ref  # noqa: E402
import test_program2  # noqa: E402

# size and seed of the problem, as in test_program2.py
SIZES = [((8, 4, 10), 10), ((5, 3, 7), 5), ((1, 1, 1), 1), ((3, 2, 3), 3)]


def build(broken=False):
    code = program2.Code()
    program2_prologue.prologue(code)
    if broken:
        test_program2.break_instruction(code, 'R rows, rotated', 'r0_outer', 1)
    return code


def image_words(problem):
    return {(memory, address): asm.fbits(float(number)) for memory, address, number in image.words(problem)}


def run(machine, problem, loaded):
    for (memory, address), word in loaded.items():
        machine.host_write(memory, address, word)
    size_word = problem['nx'] | (problem['nu'] << 8) | (problem['N'] << 16) | (5 << 24)
    return machine.solve(size_word, 0x3727C5AC)


def expected(solver):
    """The words that test_program2.load() writes."""
    machine = iss2.Machine([asm2.instruction(ctl='HALT')], program2.CONSTANTS)
    test_program2.load(machine, solver)
    return machine


def check(machine, result, solver, loaded, clean):
    reference = expected(solver)
    same = test_program2.same
    misses = []
    if result.code:
        misses.append('stopped with code %d' % result.code)

    # persistent words of every PE
    for pe in range(iss2.PES):
        for address in range(iss2.RF_WORDS):
            want = reference.rf[pe][address]
            if want is not None:
                same(machine.rf[pe][address], want, 'PE %d word %d' % (pe, address), misses)

    # c'(0) and A(0)
    written = set()
    for index in range(8):
        address = layout.C0 + index
        same(machine.sram[layout.ITR0][address], reference.sram[layout.ITR0][address], "c'(0)(%d)" % index, misses)
        written.add((layout.ITR0, address))
    for row in range(8):
        memory = layout.DYN0 if row < 4 else layout.DYN1
        for column in range(8):
            address = program2_prologue.A_WORD + program2_prologue.ROW_WORDS * (row % 4) + column
            same(machine.sram[memory][address], reference.sram[memory][address],
                 'A(0)(%d, %d)' % (row, column), misses)
            written.add((memory, address))
    same(machine.scalar[1], reference.scalar[1], 'S1', misses)

    # every other word as loaded, and on a clean machine nothing beyond the image
    for memory in range(iss2.MEMORIES):
        for address in range(iss2.SRAM_WORDS):
            if (memory, address) in written:
                continue
            word = machine.sram[memory][address]
            if (memory, address) in loaded:
                same(word, loaded[(memory, address)], '%s word %d' % (layout.MEMORY_NAMES[memory], address),
                     misses)
            elif clean and word is not None:
                misses.append('%s word %d written outside the image' % (layout.MEMORY_NAMES[memory], address))
    return misses


def cases(code):
    """Each size on a clean machine, then the smaller sizes on a machine left
    with the register files and scalars of the full-size solve."""
    records = code.records + [asm2.instruction(ctl='HALT')]
    stale = None
    for size, seed in SIZES:
        problem = qp_ref.well_posed_problem(seed, *size)
        loaded = image_words(problem)
        runs = [('clean', iss2.Machine(records, program2.CONSTANTS))]
        if stale is not None:
            runs.append(('stale', stale))
        for name, machine in runs:
            try:
                result = run(machine, problem, loaded)
                misses = check(machine, result, model.Solver(problem), loaded, name == 'clean')
                cycles = result.solve_cycles
            except iss2.ProgramError as error:
                misses, cycles = ['program error: %s' % error], 0
            yield size, name, cycles, misses
        if stale is None:
            stale = runs[0][1]


def sweep_cases():
    """The first factor sweep run after the prologue on the image alone,
    checked by test_program2.check_factor against the model."""
    prologue = build().records
    for size, seed in SIZES:
        problem = qp_ref.well_posed_problem(seed, *size)

        def from_image(code, solver):
            machine = iss2.Machine(prologue + code.records + [asm2.instruction(ctl='HALT')], program2.CONSTANTS)
            return machine, run(machine, problem, image_words(problem))

        # check_factor looks its runner up in its module, so this one stands
        # in for load() until the check returns.
        saved = test_program2.run
        test_program2.run = from_image
        try:
            result, code, misses = test_program2.check_factor(size, seed, 1)
            count, cycles = len(prologue) + len(code.records), result.solve_cycles
        except iss2.ProgramError as error:
            misses, count, cycles = ['program error: %s' % error], 0, 0
        finally:
            test_program2.run = saved
        yield size, count, cycles, misses


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true',
                        help='R rows read along the table row must be caught')
    args = parser.parse_args(argv)
    start = time.time()
    if args.self_test:
        wrong = sum(len(misses) for _, _, _, misses in cases(build(broken=True)))
        print('self-test: R rows read along the table row %s, %d words wrong'
              % ('caught' if wrong else 'passed', wrong))
        return 0 if wrong else 1
    code = build()
    lines = [('prologue', size, name, len(code.records), cycles, misses)
             for size, name, cycles, misses in cases(code)]
    lines += [('with the sweep', size, 'image', count, cycles, misses)
              for size, count, cycles, misses in sweep_cases()]
    failures = 0
    for part, size, name, count, cycles, misses in lines:
        detail = '%d instructions, %d cycles, %d words checked wrong' % (count, cycles, len(misses))
        if misses:
            detail += ': ' + '; '.join(misses[:4])
        failures += 1 if misses else 0
        print('%-15s %-9s %-5s %s  %s' % (part, '%d,%d,%d' % size, name, 'FAIL' if misses else 'pass', detail))
    print('%d failed, %.1f s' % (failures, time.time() - start))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
