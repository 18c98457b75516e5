#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Checks of the simulator, the program and the cases
# ============================================================================

import argparse
import os
import random
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import numpy as np  # noqa: E402

import asm  # noqa: E402
import fp32  # noqa: E402
import image  # noqa: E402
import iss  # noqa: E402
import program  # noqa: E402
import qp_ref  # noqa: E402
from layout import *  # noqa: E402,F401,F403

CASES = os.path.join(os.path.dirname(HERE), 'tests', 'cases')
ACCURACY = 1e-3         # max |z - z_ref| / max(1, |z_ref|) at TOL = 1e-7
TIGHT_TOL = 1e-7

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))
    print('%-34s %s  %s' % (name, 'pass' if passed else 'FAIL', detail))


# ---------------------------------------------------------------- arithmetic

def check_fast_fma(count=30000):
    rng = random.Random(3)

    def word():
        exponent = rng.choice([0, 255, rng.randint(1, 254), rng.randint(100, 150), rng.randint(100, 150)])
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)

    misses = 0
    for _ in range(count):
        a, b, c, neg = word(), word(), word(), rng.getrandbits(1)
        if iss.fast_fma(a, b, c, neg) != fp32.fma(a, b, c, neg):
            misses += 1
    record('fast FMA against fp32.fma', misses == 0, '%d random operand sets, %d differ' % (count, misses))


# ---------------------------------------------------------------- program-error checks

def expect_program_error(name, build, pattern):
    p = asm.Program(name)
    build(p)
    p.halt()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    for memory in range(6):
        for address in range(512):
            machine.host_write(memory, address, 0)
    try:
        machine.solve(0x01010101, 0)
    except iss.ProgramError as error:
        record(name, pattern in str(error), str(error))
        return
    record(name, False, 'no program error reported')


def check_program_errors():
    def hazard(p):
        p.vec('write', d=(1,), bsel=1, asel=1, csel=asm.CSEL_ZERO, wr=1, bc0=asm.BC_POS_ZERO,
              bc1=asm.BC_POS_ZERO)
        p.vec('early read', asel=1, b=(1,), csel=asm.CSEL_ZERO, d=(2,), wr=1)

    def collision(p):
        p.vec('write', rows=asm.ROWS_NONE, ps=1, w=(asm.ITR0, 0), w_src=asm.SRC_RED0)
        p.wait(13)
        p.vec('read on port 0', rows=asm.ROWS_NONE, rb=(asm.ITR0, 1))

    def outside(p):
        p.vec('read', rows=asm.ROWS_NONE, ra=(asm.ITR0, 500))

    expect_program_error('RF read with a write in flight', hazard, 'write in flight')
    expect_program_error('SRAM port collision', collision, 'used twice')
    expect_program_error('access outside the region table', outside, 'outside the region table')


# ---------------------------------------------------------------- factor sweep

def check_factor_sweep(nx, nu, stages, seed):
    data = qp_ref.random_problem(seed, nx, nu, stages)
    data['A'][0] = np.zeros((nx, nx))
    rng = np.random.default_rng(seed)
    p = program.build_factor_test()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.load_beats(image.beats(data))
    diag = np.zeros((11, 12))
    grad = np.zeros((11, 12))
    for part in (slice(0, nx), slice(8, 8 + nu)):
        width = part.stop - part.start
        diag[:, part] = rng.uniform(0.1, 2.0, (11, width))
        grad[:, part] = rng.normal(size=(11, width))
    diag = diag.astype(np.float32).astype(float)
    grad = grad.astype(np.float32).astype(float)
    for k in range(11):
        for i in range(12):
            machine.host_write(ITR0, BDG + 24 * k + i, asm.fbits(diag[k, i]))
            machine.host_write(ITR0, BDG + 24 * k + 12 + i, asm.fbits(grad[k, i]))
    machine.solve(nx | (nu << 8) | (stages << 16) | (1 << 24), 0)

    cost = data['QN'] + np.diag(diag[stages, :nx])
    linear = grad[stages, :nx].copy()
    worst = 0.0
    for k in range(stages - 1, -1, -1):
        a, b, c = data['A'][k], data['B'][k], data['c'][k]
        w = cost @ c + linear
        h_matrix = data['R'] + np.diag(diag[k, 8:8 + nu]) + b.T @ cost @ b
        m_matrix = b.T @ cost @ a
        h = grad[k, 8:8 + nu] + b.T @ w
        gain = np.linalg.solve(h_matrix, m_matrix)
        feed = np.linalg.solve(h_matrix, h)
        want = np.zeros((4, 9))
        want[:nu, :nx] = gain
        want[:nu, 8] = feed
        got = np.array([[machine.sram_value(CTG0, KS + 36 * k + 9 * j + col) for col in range(9)]
                        for j in range(4)])
        worst = max(worst, np.abs(got - want).max() / max(1.0, np.abs(want).max()))
        cost = data['Q'] + np.diag(diag[k, :nx]) + a.T @ cost @ a - m_matrix.T @ gain
        linear = grad[k, :nx] + a.T @ w - m_matrix.T @ feed
    record('factor sweep %d,%d,%d' % (nx, nu, stages), worst < 1e-5,
           'largest relative gain error %.1e (limit 1e-5)' % worst)


# ---------------------------------------------------------------- whole solves

def solve_on_iss(data, limit, tol):
    p = program.build()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.load_beats(image.beats(data))
    nx, nu, stages = data['nx'], data['nu'], data['N']
    result = machine.solve(nx | (nu << 8) | (stages << 16) | (limit << 24), asm.fbits(tol))
    x = [np.array([machine.sram_value(ITR0, 12 * k + i) for i in range(nx)]) for k in range(stages + 1)]
    u = [np.array([machine.sram_value(ITR0, 12 * k + 8 + j) for j in range(nu)]) for k in range(stages)]
    return result, qp_ref.join(data, x, u)


def check_solve(nx, nu, stages, seed, perturb=False):
    data = qp_ref.well_posed_problem(seed, nx, nu, stages)
    result, z = solve_on_iss(data, 30, TIGHT_TOL)
    reference = qp_ref.solve(data)
    if perturb:
        reference = reference.copy()
        reference[0] += 0.01
    error = np.abs(z - reference).max() / max(1.0, np.abs(reference).max())
    kkt = qp_ref.kkt_residual(data, z)
    passed = result.converged and result.code == 0 and error <= ACCURACY
    record('solve %d,%d,%d seed %d' % (nx, nu, stages, seed), passed,
           'status %08x, %d iterations, error %.1e (limit %.0e), stationarity %.1e, '
           'longest iteration %d cycles' % (result.status(), result.iterations, error, ACCURACY,
                                           kkt['stationarity'], result.iter_cycles))


# ---------------------------------------------------------------- committed cases

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_cases(perturb=False):
    index = os.path.join(CASES, 'index.txt')
    if not os.path.exists(index):
        record('case files', False, 'tests/cases/index.txt is missing')
        return
    p = program.build()
    words, constants = p.rom_words()
    machine = None
    with open(index) as handle:
        entries = [line.split() for line in handle if line.strip() and not line.startswith('#')]
    for name, before, *_ in entries:
        config = read_hex(os.path.join(CASES, name + '.cfg.hex'))
        beats = read_hex(os.path.join(CASES, name + '.ld.hex'))
        expected = read_hex(os.path.join(CASES, name + '.sol.hex'))
        if perturb and name == entries[0][0]:
            expected[0] ^= 1
        if before == 'reset' or machine is None:
            machine = iss.Machine(words, constants, regions=REGIONS)
        machine.load_beats(beats)
        result = machine.solve(config[0], config[1])
        size = config[0]
        got = machine.solution_beats(size & 0xF, (size >> 8) & 7, (size >> 16) & 0xF, result)
        if not config[7] & 1:
            got, expected = got[-1:], expected[-1:]
        same = (got == expected and config[2] == len(beats) and config[4] == result.status()
                and config[5] == result.solve_cycles and config[6] == result.iter_cycles)
        record('case %s' % name, same, 'status %08x, %d solve cycles' % (result.status(), result.solve_cycles))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--perturb', action='store_true',
                        help='corrupt one expected value of each comparison, to see the checks fail')
    parser.add_argument('--quick', action='store_true', help='skip the full-size solve')
    args = parser.parse_args()

    check_fast_fma()
    check_program_errors()
    check_factor_sweep(8, 4, 3, 1)
    check_factor_sweep(3, 2, 4, 2)
    check_solve(5, 3, 7, 2, args.perturb)
    check_solve(2, 1, 3, 7, args.perturb)
    if not args.quick:
        check_solve(8, 4, 10, 5, args.perturb)
    check_cases(args.perturb)

    failed = [name for name, passed, _ in results if not passed]
    print('selftest: %d checks, %d failed%s' % (len(results), len(failed),
                                               (': ' + ', '.join(failed)) if failed else ''))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
