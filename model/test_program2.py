#!/usr/bin/env python3
# ============================================================================
# test_program2.py
# Program parts of the correction solve against the FP32 model
# ============================================================================

import argparse
import os
import sys
import time

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import asm2  # noqa: E402
import formulation_values as model  # noqa: E402
import fp32  # noqa: E402
import iss2  # noqa: E402
import program2  # noqa: E402
import qp_ref  # noqa: E402

DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = range(6)
ZERO = fp32.POS_ZERO


class Snapshot(Exception):
    pass


def iterate_state(size, seed, iteration):
    """The FP32 model stopped where factor sweep `iteration` begins."""
    problem = qp_ref.well_posed_problem(seed, *size)
    solver = model.Solver(problem)
    sweep = solver.factor_sweep
    calls = [0]

    def stopping_sweep():
        calls[0] += 1
        if calls[0] == iteration:
            raise Snapshot()
        sweep()

    solver.factor_sweep = stopping_sweep
    try:
        solver.solve(1e-30, iteration + 1)
    except Snapshot:
        pass
    solver.factor_sweep = sweep
    return problem, solver


# ---------------------------------------------------------------- load words

def element_word(kind, k, index):
    """itr0 word of an iterate element, memory map section 5.4."""
    return 12 * k + index if kind == 'x' else 12 * k + 8 + index


def slot_word(kind, k, index, side):
    """Offset of a dual of an element in its slot of itr1."""
    slot = k - 1 if kind == 'x' else k
    return 24 * slot + 12 * side + (index if kind == 'x' else 8 + index)


def load(machine, solver):
    nx, nu, stages = solver.nx, solver.nu, solver.stages
    for address in range(248):
        machine.host_write(ITR0, address, ZERO)
    for address in range(481):
        machine.host_write(ITR1, address, ZERO)
    for address in range(360, 480):
        machine.host_write(CTG1, address, ZERO)
    for g in range(nx):
        machine.host_write(ITR0, g, solver.x0[g])
    for element in solver.elements:
        kind, k, index = element
        machine.host_write(ITR0, element_word(kind, k, index), solver.z[element])
        machine.host_write(ITR0, 120 + element_word(kind, k, index), solver.newton[element])
        for side in range(2):
            machine.host_write(ITR1, slot_word(kind, k, index, side), solver.lam[(element, side)])
            machine.host_write(ITR1, 240 + slot_word(kind, k, index, side), solver.step[(element, side)])
        if kind == 'x':
            machine.host_write(CTG1, 360 + 12 * (k - 1) + index, solver.q[k][index])
        else:
            machine.host_write(CTG1, 360 + 12 * k + 8 + index, solver.r[k][index])
    for k in range(stages):
        for r in range(8):
            memory, base = (DYN0, 48 * k + 12 * r) if r < 4 else (DYN1, 48 * k + 12 * (r - 4))
            for col in range(12):
                word = ZERO
                if r < nx and col < 4 and col < nu:
                    word = solver.B[k][r][col]
                elif r < nx and col >= 4 and col - 4 < nx:
                    word = solver.A[k][r][col - 4]
                machine.host_write(memory, base + col, word)
        for l in range(8):
            machine.host_write(ITR0, 248 + 8 * k + l, solver.c[k][l] if l < nx else ZERO)
    for address in range(480, 504):
        machine.host_write(DYN0, address, ZERO)
    machine.host_write(ITR1, 480, solver.count)

    # persistent register-file words, as the prologue leaves them
    low, high = solver.bounds['x']
    ulow, uhigh = solver.bounds['u']
    for pe in range(8):
        machine.rf_write(pe, program2.XMIN, low[pe] if pe < nx else ZERO)
        machine.rf_write(pe, program2.XMAX, high[pe] if pe < nx else ZERO)
        j = pe - 4
        machine.rf_write(pe, program2.UMIN, ulow[j] if 0 <= j < nu else ZERO)
        machine.rf_write(pe, program2.UMAX, uhigh[j] if 0 <= j < nu else ZERO)
        for s in range(8):
            word = solver.QN[pe][s] if pe < nx and s < nx else ZERO
            machine.rf_write(pe, program2.QN_ROW + s, word)
            b = pe + s
            word = solver.Q[pe][b] if pe < nx and b < nx else ZERO
            machine.rf_write(pe, program2.Q_ROW + s, word)
        for m in range(4):
            b = j + m
            word = solver.R[j][b] if 0 <= j < nu and b < nu else ZERO
            machine.rf_write(pe, program2.R_ROW + m, word)
        if pe < 4:
            for a in range(4):
                machine.rf_write(pe, program2.IDENTITY + a, model.ONE if a == pe else ZERO)
    machine.rf_write(0, program2.COUNT, solver.count)
    machine.scalar[1] = solver.alpha


def run(code, solver, tol=0x3727C5AC):
    records = code.records + [asm2.instruction(ctl='HALT')]
    machine = iss2.Machine(records, program2.CONSTANTS)
    load(machine, solver)
    size_word = solver.nx | (solver.nu << 8) | (solver.stages << 16) | (5 << 24)
    return machine, machine.solve(size_word, tol)


# ---------------------------------------------------------------- checks

class Miss(Exception):
    pass


def same(got, want, what, misses):
    if got != want:
        misses.append('%s: got %s, want %08x' % (what, 'none' if got is None else '%08x' % got, want))


def break_instruction(code, note, field, value):
    """The self-test's bad program: one field of one instruction changed."""
    index = code.notes.index(note)
    code.records[index] = dict(code.records[index], **{field: value})


def check_terminal(size, seed, iteration, broken=False):
    problem, solver = iterate_state(size, seed, iteration)
    code = program2.Code()
    program2.terminal_stage(code)
    if broken:
        # B of the mu step reads the slack's word in place of lambda_l's
        break_instruction(code, 'mu + s_l lambda_l', 'b_base', program2.UPDATE + 4)
    machine, result = run(code, solver)

    # the model's terminal stage
    stages, nx = solver.stages, solver.nx
    mu_parts = {}
    barrier = {}
    for element in solver.elements:
        if element[1] == stages and element[0] == 'x':
            barrier[element] = solver.update(element, mu_parts)
    misses = []
    bank = program2.FACTOR_BANKS[1] * (stages % program2.FACTOR_BANKS[0])
    for g in range(nx):
        element = ('x', stages, g)
        same(machine.sram[ITR0][element_word('x', stages, g)], solver.z[element], 'z of x(N)_%d' % g, misses)
        for side in range(2):
            offset = slot_word('x', stages, g, side)
            same(machine.sram[ITR1][offset], solver.lam[(element, side)], 'lambda %d of x(N)_%d' % (side, g), misses)
            same(machine.sram[ITR1][240 + offset], solver.recip[(element, side)],
                 'reciprocal %d of x(N)_%d' % (side, g), misses)
        same(machine.rf[g][program2.MU], mu_parts[g], 'mu part of PE %d' % g, misses)
        diagonal, linear = barrier[element]
        same(machine.rf[g][program2.P_VECTOR + bank], linear, 'p(N)(%d)' % g, misses)
        for s in range(nx):
            want = fp32.fma(model.ONE, diagonal, solver.QN[g][g], 0)[0] if s == g else solver.QN[g][s]
            same(machine.rf[g][program2.P_ROW + bank + s], want, 'P(N)(%d, %d)' % (g, s), misses)
    return result, code, misses


def check_factor(size, seed, iteration):
    problem, solver = iterate_state(size, seed, iteration)
    code = program2.Code()
    program2.factor_sweep(code)
    machine, result = run(code, solver)
    solver.factor_sweep()

    stages, nx, nu = solver.stages, solver.nx, solver.nu
    misses = []
    for element in solver.elements:
        kind, k, index = element
        same(machine.sram[ITR0][element_word(kind, k, index)], solver.z[element], 'z of %s(%d)_%d' % element,
             misses)
        for side in range(2):
            offset = slot_word(kind, k, index, side)
            same(machine.sram[ITR1][offset], solver.lam[(element, side)],
                 'lambda %d of %s(%d)_%d' % ((side,) + element), misses)
            same(machine.sram[ITR1][240 + offset], solver.recip[(element, side)],
                 'reciprocal %d of %s(%d)_%d' % ((side,) + element), misses)
    for k in range(stages):
        stored = solver.stored[k]
        for j in range(nu):
            same(machine.sram[CTG1][4 * k + j], stored['kff'][j], 'kff(%d)(%d)' % (k, j), misses)
            for unit in range(nu):
                same(machine.sram[CTG1][40 + 16 * k + 4 * unit + j], stored['Hinv'][unit][j],
                     'H(%d)^-1 column %d word %d' % (k, unit, j), misses)
            for row in range(nx if k > 0 else 0):
                memory, address = (CTG0, 24 * k + 4 * row + j) if row < 6 else (CTG1, 240 + 8 * k + 4 * (row - 6) + j)
                same(machine.sram[memory][address], stored['K'][row][j], "K(%d)' row %d word %d" % (k, row, j),
                     misses)
    same(machine.scalar[0], solver.mu, 'mu', misses)
    return result, code, misses


def check_pivot_error(size, seed, iteration, input_row):
    """R(j, j) made negative enough that H(j, j) <= 0 in the first stage
    factored: the model stops with code 3, and so must the program."""
    problem, solver = iterate_state(size, seed, iteration)
    solver.R[input_row][input_row] = model.word(-1.0e6)
    code = program2.Code()
    program2.factor_sweep(code)
    machine, result = run(code, solver)
    misses = []
    try:
        solver.factor_sweep()
        misses.append('the model did not stop')
    except model.Stop as stop:
        if stop.code != 3:
            misses.append('the model stopped with code %d' % stop.code)
    if result.code != 3:
        misses.append('the program stopped with code %d' % result.code)
    return result, code, misses


# size, seed of the problem, factor sweep at which the run starts
TERMINAL_SIZES = [((8, 4, 10), 10, 2), ((5, 3, 7), 5, 3), ((1, 1, 1), 1, 2)]
FACTOR_SIZES = TERMINAL_SIZES + [((3, 2, 3), 3, 2)]
PIVOT_ERRORS = [(((8, 4, 10), 10, 2), 0), (((5, 3, 7), 5, 3), 2), (((1, 1, 1), 1, 2), 0)]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true',
                        help='mu formed with a wrong operand must be caught')
    args = parser.parse_args(argv)
    start = time.time()
    if args.self_test:
        _, _, misses = check_terminal((8, 4, 10), 10, 2, broken=True)
        print('self-test: mu formed with the slack in place of lambda_l %s, %d words wrong'
              % ('caught' if misses else 'passed', len(misses)))
        return 0 if misses else 1
    cases = [('terminal stage', check_terminal, size) for size in TERMINAL_SIZES]
    cases += [('factor sweep', check_factor, size) for size in FACTOR_SIZES]
    cases += [('pivot error', lambda size, seed, iteration, row=row: check_pivot_error(size, seed, iteration, row),
               case) for case, row in PIVOT_ERRORS]
    failures = 0
    for name, check, (size, seed, iteration) in cases:
        try:
            result, code, misses = check(size, seed, iteration)
            detail = ('%d instructions, %d cycles, %d words checked wrong' %
                      (len(code.records), result.solve_cycles, len(misses)))
            if misses:
                detail += ': ' + '; '.join(misses[:4])
        except iss2.ProgramError as error:
            misses, detail = ['program error'], 'program error: %s' % error
        failures += 1 if misses else 0
        print('%-14s %-9s %s  %s' % (name, '%d,%d,%d' % size, 'FAIL' if misses else 'pass', detail))
    print('%d failed, %.1f s' % (failures, time.time() - start))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
