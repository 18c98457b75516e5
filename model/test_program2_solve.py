#!/usr/bin/env python3
# ============================================================================
# test_program2_solve.py
# Whole solves of the correction-solve program against the FP32 model
# ============================================================================

import argparse
import os
import sys
import time

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import formulation_values as model  # noqa: E402
import fp32  # noqa: E402
import iss2  # noqa: E402
import program2_costate  # noqa: E402
import program2_solve  # noqa: E402
import qp_ref  # noqa: E402
import test_program2  # noqa: E402
import test_program2_prologue  # noqa: E402
import what_if  # noqa: E402

ITR0 = 4
MEMORIES = ['dyn0', 'dyn1', 'ctg0', 'ctg1', 'itr0', 'itr1']
LIMIT = 30

# size, seed, TOL, iteration limit; the first three are the self-test
# problems of algorithm section 2.7, which must also end within 1e-3 of the
# reference solve, and the last ends at its limit, so that the costate pass
# follows an ITER that falls through with the flag clear
CASES = [((8, 4, 10), 10, 1e-7, LIMIT), ((5, 3, 7), 5, 1e-7, LIMIT), ((2, 1, 3), 2, 1e-7, LIMIT),
         ((3, 2, 3), 3, 1e-7, LIMIT), ((1, 1, 1), 1, 1e-7, LIMIT), ((8, 3, 10), 9, 1e-7, LIMIT),
         ((7, 4, 9), 7, 1e-7, 3)]
ACCURACY = 1e-3
BOUNDED = 3


def costate_word(k, g):
    """SRAM word of costate(k)(g), memory map section 5.6."""
    memory, base = program2_costate.COSTATE_LANE0 if g < 4 else program2_costate.COSTATE_LANE1
    return MEMORIES.index(memory), base + 4 * k + g % 4


def costate_words(machine, solver, misses):
    """Every costate word of the model, and zeros beyond nx. Returns the
    count of the model's words."""
    for k in range(1, solver.stages + 1):
        for g in range(8):
            memory, address = costate_word(k, g)
            got = machine.sram[memory][address]
            if g < solver.nx:
                test_program2.same(got, solver.costate[('x', k, g)], 'costate(%d)_%d' % (k, g), misses)
            elif got not in (fp32.POS_ZERO, fp32.NEG_ZERO):
                misses.append('costate(%d)_%d beyond nx: %s, not a zero'
                              % (k, g, 'none' if got is None else '%08x' % got))
    return solver.stages * solver.nx


def pass_cycles(code, machine):
    """Cycles from the costate pass's first element to HALT."""
    first = dict(code.phases)['costate pass']
    start = next(entry['cycle'] for entry in machine.trace if entry['pc'] >= first)
    return machine.trace[-1]['cycle'] - start


def solve(code, size, seed, tolerance, limit=LIMIT):
    problem = qp_ref.well_posed_problem(seed, *size)
    machine = iss2.Machine(code.records, program2_solve.CONSTANTS)
    for (memory, address), word in test_program2_prologue.image_words(problem).items():
        machine.host_write(memory, address, word)
    size_word = problem['nx'] | (problem['nu'] << 8) | (problem['N'] << 16) | (limit << 24)
    tol = model.word(tolerance)
    result = machine.solve(size_word, tol, max_cycles=2000000)

    solver = model.Solver(problem)
    try:
        status, iterations = solver.solve(tolerance, limit)
        code_word = 0
    except model.Stop as stop:
        status, iterations, code_word = 'error', None, stop.code

    misses = []
    if code_word or result.code:
        if code_word != result.code:
            misses.append('stop code %d, the model %d' % (result.code, code_word))
        return result, misses, status, None
    if result.converged != (status == 'converged'):
        misses.append('converged %s, the model %s' % (result.converged, status))
    if result.iterations != iterations:
        misses.append('%d iterations, the model %d' % (result.iterations, iterations))
    for element in solver.elements:
        kind, k, index = element
        test_program2.same(machine.sram[ITR0][test_program2.element_word(kind, k, index)], solver.z[element],
                           '%s(%d)_%d' % element, misses)
    result.costate_words = costate_words(machine, solver, misses)
    result.costate_cycles = pass_cycles(code, machine)
    reference = qp_ref.solve(problem)
    error = abs(solver.result(problem) - reference).max() / max(1.0, abs(reference).max())
    return result, misses, '%s, %.1e from the reference' % (status, error), error


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true',
                        help="a solve whose CHECK compares mu with itself, and one whose costate pass takes "
                             "A' costate with the wrong sign, must be caught")
    what_if.add_options(parser)
    args = parser.parse_args(argv)
    if args.pass_path or args.words:
        print('what-if of the simulator: pass path %s, %d register-file words a PE'
              % ('on' if args.pass_path else 'off', what_if.apply(args.pass_path, args.words)[1]))
    start = time.time()
    if args.self_test:
        caught = True
        for what, note, field, value in (('CHECK of mu against itself', 'flag = mu < TOL', 'arg', (16 << 5) | 16),
                                         ("costate pass with A(k)' costate(k + 1) of the wrong sign",
                                          'costate(k) = sum', 'neg', 1)):
            code = program2_solve.build()
            index = next(index for index, text in enumerate(code.notes) if text.startswith(note))
            code.records[index] = dict(code.records[index], **{field: value})
            _, misses, _, _ = solve(code, *CASES[3])
            caught &= bool(misses)
            print('self-test: %s %s, %d misses: %s'
                  % (what, 'caught' if misses else 'passed', len(misses), '; '.join(misses[:2]) or 'none'))
        return 0 if caught else 1
    code = program2_solve.build()
    failures = 0
    for number, (size, seed, tolerance, limit) in enumerate(CASES):
        try:
            result, misses, status, error = solve(code, size, seed, tolerance, limit)
            if number < BOUNDED and (error is None or error > ACCURACY):
                misses.append('not within %.0e of the reference' % ACCURACY)
            detail = ('%s, %d iterations, STATUS code %d, longest iteration %d cycles, solve %d cycles'
                      % (status, result.iterations, result.code, result.iter_cycles, result.solve_cycles))
            if not result.code:
                detail += ', costate pass %d cycles, %d costate words' % (result.costate_cycles,
                                                                          result.costate_words)
            if misses:
                detail += ': ' + '; '.join(misses[:4])
        except iss2.ProgramError as error:
            misses, detail = ['program error'], 'program error: %s' % error
        failures += 1 if misses else 0
        print('solve %-9s TOL %.0e limit %-2d  %s  %s'
              % ('%d,%d,%d' % size, tolerance, limit, 'FAIL' if misses else 'pass', detail))
    print('%d instructions, %d failed, %.1f s' % (len(code.records), failures, time.time() - start))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
