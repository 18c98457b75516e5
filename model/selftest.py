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
TOL_RESET = 0x3727C5AC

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
        p.vec('read', rows=asm.ROWS_NONE, ra=(asm.ITR0, 510))

    def scalar_collision(p):
        two, three = p.const(2.0), p.const(3.0)
        p.vec('1/8 to S0', asel=1, bsel=1, **program.scalar(two), csel=asm.CSEL_ZERO, ps=1,
              piv=asm.PIV_RECIP, s_en=1, s_src=asm.SRC_PIVOT, s_idx=0)
        p.wait(15)
        p.vec('24 to S0', asel=1, bsel=1, **program.scalar(three), csel=asm.CSEL_ZERO, ps=1, s_en=1,
              s_src=asm.SRC_RED0, s_idx=0)
        p.wait(40)

    expect_program_error('RF read with a write in flight', hazard, 'write in flight')
    expect_program_error('SRAM port collision', collision, 'used twice')
    expect_program_error('access outside the region table', outside, 'outside the region table')
    expect_program_error('scalar write collision', scalar_collision, 'two writes of scalar register S0')


def check_error_order():
    """A reciprocal of -0.0 launched in T and a tile overflow launched in
    T + 19 reach the sequencer together in T + 27."""
    p = asm.Program('error order')
    big = p.const(3.0e38)
    p.vec('1/(-0.0)', rows=asm.ROWS_NONE, ps=1, piv=asm.PIV_RECIP)
    p.wait(18)
    p.vec('overflow in every PE', asel=1, bsel=1, **program.scalar(big), c=(0,), d=(1,), wr=1)
    p.wait(60)
    p.halt()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    for pe in range(8):
        machine.rf[pe] = [asm.fbits(1.7e38)] * 64
    result = machine.solve(0x01010101, 0)
    record('errors in one cycle', result.code == 4 and result.solve_cycles == 31,
           'status %08x after %d cycles (code 4, the reciprocal, after 31 cycles expected)'
           % (result.status(), result.solve_cycles))


# ---------------------------------------------------------------- chain order

def memories_after(build, nx, nu, stages, seed, iterations):
    p = build()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.load_beats(image.beats(qp_ref.well_posed_problem(seed, nx, nu, stages)))
    result = machine.solve(nx | (nu << 8) | (stages << 16) | (iterations << 24), asm.fbits(1e-6))
    return result, [list(memory) for memory in machine.sram], words


def check_chain_order(nx, nu, stages, seed):
    """The program built with the chains of every schedule reversed, and
    twice shuffled, leaves all six memories bit for bit as the shipped one
    after one iteration."""
    try:
        normal_result, normal, shipped = memories_after(program.build, nx, nu, stages, seed, 1)
    except ValueError as error:
        record('chain order %d,%d,%d' % (nx, nu, stages), False, str(error))
        return
    original = program.schedule
    details = []
    for trial in ('reversed', 1, 2):
        rng = random.Random(trial)

        def reordered(p, *chains):
            order = list(range(len(chains)))[::-1]
            if trial != 'reversed':
                rng.shuffle(order)
            ends = original(p, *[chains[number] for number in order])
            back = [None] * len(chains)
            for position, number in enumerate(order):
                back[number] = ends[position]
            return back

        program.schedule = reordered
        try:
            result, memories, words = memories_after(program.build, nx, nu, stages, seed, 1)
            differ = sum(a != b for got, want in zip(memories, normal) for a, b in zip(got, want))
            moved = sum(a != b for a, b in zip(words, shipped)) + abs(len(words) - len(shipped))
            if result.status() != normal_result.status():
                differ = 'status %08x' % result.status()
            details.append((trial, differ, moved))
        except (ValueError, iss.ProgramError) as error:
            details.append((trial, str(error), None))
        finally:
            program.schedule = original
    passed = all(outcome == 0 and moved for _, outcome, moved in details)
    record('chain order %d,%d,%d' % (nx, nu, stages), passed,
           ', '.join('%s: %s' % (trial if trial == 'reversed' else 'shuffle %d' % trial,
                                 '%d instructions moved, %d words differ' % (moved, outcome)
                                 if isinstance(outcome, int) else outcome)
                     for trial, outcome, moved in details))


# ---------------------------------------------------------------- factor sweep

def stored_p(machine, k):
    """P(k+1) from its stored rows 0-3 and lower right block."""
    full = np.zeros((8, 8))
    for a in range(4):
        for b in range(8):
            full[a, b] = full[b, a] = machine.sram_value(CTG0, PU + 32 * k + 8 * a + b)
    for m in range(4):
        for b in range(4):
            full[4 + m, 4 + b] = machine.sram_value(CTG0, PL + 16 * k + 4 * m + b)
    return full


def check_factor_sweep(nx, nu, stages, seed, perturb=False):
    data = qp_ref.random_problem(seed, nx, nu, stages)
    data['A'][0] = np.zeros((nx, nx))
    rng = np.random.default_rng(seed)
    p = program.build_factor_test()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.load_beats(image.beats(data))

    # a random interior state: duals, reciprocal products (stored negated) and iterate
    valid = np.concatenate([np.arange(8) < nx, np.arange(4) < nu])
    duals = np.where(valid, rng.uniform(0.2, 2.0, (10, 2, 12)), 0.0).astype(np.float32).astype(float)
    products = np.where(valid, rng.uniform(0.2, 2.0, (10, 2, 12)), 0.0).astype(np.float32).astype(float)
    iterate = np.where(valid, rng.normal(size=(10, 12)), 0.0).astype(np.float32).astype(float)
    for k in range(10):
        for side in range(2):
            for i in range(12):
                machine.host_write(ITR1, LAM + 24 * k + 12 * side + i, asm.fbits(duals[k, side, i]))
                machine.host_write(ITR1, IC + 24 * k + 12 * side + i, asm.fbits(-products[k, side, i]))
        for i in range(8):
            machine.host_write(ITR0, Z + 12 * (k + 1) + i, asm.fbits(iterate[k, i]))
        for j in range(4):
            machine.host_write(ITR0, Z + 12 * k + 8 + j, asm.fbits(iterate[k, 8 + j]))
    machine.solve(nx | (nu << 8) | (stages << 16) | (1 << 24), 0)

    # slot k holds x(k+1) and u(k)
    diag = (duals ** 2 * products).sum(axis=1)
    linear_costs = np.array([np.concatenate([data['q'][k + 1], np.zeros(8 - nx), data['r'][k], np.zeros(4 - nu)])
                             for k in range(stages)])
    grad = linear_costs - diag[:stages] * iterate[:stages]

    cost = data['QN'] + np.diag(diag[stages - 1, :nx])
    linear = grad[stages - 1, :nx].copy()
    worst = {'gains': 0.0, 'H^-1': 0.0, 'P': 0.0}
    for k in range(stages - 1, -1, -1):
        got_p = stored_p(machine, k)[:nx, :nx]
        if perturb and k == 0:
            got_p[0, 0] += 1e-3 * max(1.0, abs(got_p[0, 0]))
        worst['P'] = max(worst['P'], np.abs(got_p - cost).max() / max(1.0, np.abs(cost).max()))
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
        got = np.array([[machine.sram_value(CTG1, KS + 36 * k + 9 * j + col) for col in range(9)]
                        for j in range(4)])
        worst['gains'] = max(worst['gains'], np.abs(got - want).max() / max(1.0, np.abs(want).max()))
        inverse = np.linalg.inv(h_matrix)
        got = np.array([[machine.sram_value(ITR0, HI + 16 * k + 4 * j + col) for col in range(nu)]
                        for j in range(nu)])
        worst['H^-1'] = max(worst['H^-1'], np.abs(got - inverse).max() / max(1.0, np.abs(inverse).max()))
        if k > 0:
            cost = data['Q'] + np.diag(diag[k - 1, :nx]) + a.T @ cost @ a - m_matrix.T @ gain
            linear = grad[k - 1, :nx] + a.T @ w - m_matrix.T @ feed
    passed = max(worst.values()) < 1e-5
    record('factor sweep %d,%d,%d' % (nx, nu, stages), passed,
           'largest relative error of gains %.1e, H^-1 %.1e, stored P(k) %.1e (limit 1e-5)'
           % (worst['gains'], worst['H^-1'], worst['P']))


# ---------------------------------------------------------------- one direction against the dense solve

def dense_direction(data, z, lam_l, lam_u):
    """Predictor, centring and corrector of the program's method in double precision."""
    hessian, gradient, equality, rhs, lower, upper, u_index, x_index = qp_ref.dense(data)
    width = len(z)
    s_l, s_u = z - lower, upper - z
    n_l, n_u = 1.0 / s_l, 1.0 / s_u
    diag = lam_l * n_l + lam_u * n_u
    kkt = np.block([[hessian + np.diag(diag), equality.T],
                    [equality, np.zeros((len(rhs), len(rhs)))]])

    def solve(grad):
        step = np.linalg.solve(kkt, np.concatenate([-grad, rhs]))
        return step[:width], step[width:]

    g_aff = gradient - diag * z
    z_aff, _ = solve(g_aff)
    ds = z_aff - z
    dl_l, dl_u = -lam_l * (1 + ds * n_l), -lam_u * (1 - ds * n_u)
    ratios = np.concatenate([ds * n_l, -ds * n_u, dl_l / lam_l, dl_u / lam_u, [-1.0]])
    alpha = -1.0 / ratios.min()
    bounds = 2 * width
    mu = (s_l @ lam_l + s_u @ lam_u) / bounds
    mu_aff = (1 - alpha) * mu + alpha ** 2 * (ds @ dl_l - ds @ dl_u) / bounds
    sigma_mu = mu_aff ** 3 / mu ** 2
    e_l, e_u = sigma_mu - ds * dl_l, sigma_mu + ds * dl_u
    z_new, costate = solve(g_aff - e_l * n_l + e_u * n_u)
    dz = z_new - z
    step_l = lam_l * (e_l * n_l / lam_l - 1 - dz * n_l)
    step_u = lam_u * (e_u * n_u / lam_u - 1 + dz * n_u)
    return z_new, costate, step_l, step_u, u_index, x_index


def check_direction(nx, nu, stages, seed, iterations, perturb=False):
    """Corrector point, costate and dual step of the last iteration of a
    solve cut short, against the dense solve from the same iterate."""
    data = qp_ref.well_posed_problem(seed, nx, nu, stages)
    p = program.build()
    words, constants = p.rom_words()
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.load_beats(image.beats(data))
    machine.solve(nx | (nu << 8) | (stages << 16) | (iterations << 24), 0)

    def value(memory, address):
        return machine.sram_value(memory, address)

    x = [np.array([value(ITR0, Z + 12 * k + i) for i in range(nx)]) for k in range(stages + 1)]
    u = [np.array([value(ITR0, Z + 12 * k + 8 + j) for j in range(nu)]) for k in range(stages)]
    z = qp_ref.join(data, x, u)
    lam = {}
    for side in range(2):
        xs = [None] + [np.array([value(ITR1, LAM + 24 * k + 12 * side + i) for i in range(nx)])
                       for k in range(stages)]
        us = [np.array([value(ITR1, LAM + 24 * k + 12 * side + 8 + j) for j in range(nu)]) for k in range(stages)]
        lam[side] = qp_ref.join(data, xs, us)
    z_new, costate, step_l, step_u, u_index, x_index = dense_direction(data, z, lam[0], lam[1])

    xp = [None] + [np.array([value(ITR0, ZP + 12 * k + i) for i in range(nx)]) for k in range(1, stages + 1)]
    up = [np.array([value(ITR0, ZP + 12 * k + 8 + j) for j in range(nu)]) for k in range(stages)]
    got_z = qp_ref.join(data, xp, up)
    got_costate = np.concatenate([[value(ITR0, HI + 16 * (k + 1) + 8 + i) for i in range(nx)]
                                  for k in range(stages)])
    steps = {}
    for side in range(2):
        xs = [None] + [np.array([value(ITR1, IC + 24 * k + 12 * side + i) for i in range(nx)])
                       for k in range(stages)]
        us = [np.array([value(ITR1, IC + 24 * k + 12 * side + 8 + j) for j in range(nu)]) for k in range(stages)]
        steps[side] = qp_ref.join(data, xs, us)
    if perturb:
        got_costate[0] += 1e-3 * max(1.0, abs(got_costate[0]))

    def relative(got, want):
        return np.abs(got - want).max() / max(1.0, np.abs(want).max())

    errors = (relative(got_z, z_new), relative(got_costate, costate),
              max(relative(steps[0], step_l), relative(steps[1], step_u)))
    record('direction %d,%d,%d iteration %d' % (nx, nu, stages, iterations), max(errors) < 1e-5,
           'relative error of corrector point %.1e, costate %.1e, dual step %.1e (limit 1e-5)' % errors)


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


# ---------------------------------------------------------------- scaled boxes

def check_scaled_boxes(count=12, perturb=False):
    """Every converged solution lies inside its box at any scale, and a
    scaled problem ends with the status of the unscaled one."""
    p = program.build()
    words, constants = p.rom_words()
    rng = random.Random(11)

    def solve(data):
        machine = iss.Machine(words, constants, regions=REGIONS)
        machine.load_beats(image.beats(data))
        nx, nu, stages = data['nx'], data['nu'], data['N']
        result = machine.solve(nx | (nu << 8) | (stages << 16) | (30 << 24), TOL_RESET)
        x = [np.array([machine.sram_value(ITR0, 12 * k + i) for i in range(nx)]) for k in range(stages + 1)]
        u = [np.array([machine.sram_value(ITR0, 12 * k + 8 + j) for j in range(nu)]) for k in range(stages)]
        return result, qp_ref.join(data, x, u)

    plan = [('box', qp_ref.box_problem(1.0), [2.0 ** -30, 2.0 ** -40])]
    for number in range(count):
        nx, nu = rng.randint(1, 4), rng.randint(1, 2)
        data = qp_ref.well_posed_problem(300 + number, nx, nu, 1)
        plan.append(('%d,%d,1 seed %d' % (nx, nu, 300 + number), data, [2.0 ** -rng.randint(30, 42)]))

    misses = []
    for name, data, scales in plan:
        reference = None
        for f in [1.0] + scales:
            problem = data if f == 1.0 else qp_ref.scaled(data, f)
            result, z = solve(problem)
            reference = reference or result
            *_, lower, upper, _, _ = qp_ref.dense(problem)
            if perturb and f != 1.0:
                upper = upper - np.abs(upper) * 2.0 ** -10
            outside = [index for index in range(len(z)) if not lower[index] <= z[index] <= upper[index]]
            if result.status() != reference.status():
                misses.append('%s at 2^%d: status %08x, %08x at scale 1'
                              % (name, round(np.log2(f)), result.status(), reference.status()))
            if result.converged and outside:
                index = outside[0]
                misses.append('%s at 2^%d: element %d = %.6g f outside [%.6g f, %.6g f]'
                              % (name, round(np.log2(f)), index, z[index] / f, lower[index] / f, upper[index] / f))
    solves = sum(1 + len(scales) for _, _, scales in plan)
    record('scaled boxes', not misses, '%d solves, %d misses%s' % (solves, len(misses),
                                                                  ''.join('\n    ' + miss for miss in misses)))


# ---------------------------------------------------------------- size sweep

def check_sweep():
    """Two iterations of every nx and nu with N = 1, 2 and 3, and N = 10 for a
    third of the pairs, on clean machines."""
    p = program.build()
    words, constants = p.rom_words()
    runs = 0
    problems = []
    plan = [(nx, nu, stages) for nx in range(1, 9) for nu in range(1, 5)
            for stages in [1, 2, 3] + ([10] if (nx + nu) % 3 == 0 else [])]
    for index, (nx, nu, stages) in enumerate(plan):
        machine = iss.Machine(words, constants, regions=REGIONS)
        machine.load_beats(image.beats(qp_ref.random_problem(100 + index, nx, nu, stages)))
        try:
            result = machine.solve(nx | (nu << 8) | (stages << 16) | (2 << 24), 0x3727C5AC)
        except iss.ProgramError as error:
            problems.append('%d,%d,%d: %s' % (nx, nu, stages, error))
            continue
        runs += 1
        if result.code:
            problems.append('%d,%d,%d: error stop %d' % (nx, nu, stages, result.code))
    record('size sweep', not problems and runs == len(plan),
           '%d of %d runs clean%s' % (len(plan) - len(problems), len(plan), ('; ' + problems[0]) if problems else ''))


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
    parser.add_argument('--sweep', action='store_true', help='also run the size sweep (about two minutes)')
    args = parser.parse_args()

    check_fast_fma()
    check_program_errors()
    check_error_order()
    check_chain_order(8, 4, 10, 5)
    check_chain_order(3, 2, 3, 6)
    check_factor_sweep(8, 4, 3, 1, args.perturb)
    check_factor_sweep(3, 2, 4, 2)
    check_direction(4, 2, 3, 3, 1, args.perturb)
    check_direction(8, 4, 4, 4, 3)
    check_solve(5, 3, 7, 2, args.perturb)
    check_solve(2, 1, 3, 7, args.perturb)
    if not args.quick:
        check_solve(8, 4, 10, 5, args.perturb)
    check_scaled_boxes(perturb=args.perturb)
    check_cases(args.perturb)
    if args.sweep:
        check_sweep()

    failed = [name for name, passed, _ in results if not passed]
    print('selftest: %d checks, %d failed%s' % (len(results), len(failed),
                                               (': ' + ', '.join(failed)) if failed else ''))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
