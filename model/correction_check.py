#!/usr/bin/env python3
# ============================================================================
# correction_check.py
# Corrector as a correction solve, checked in double precision
# ============================================================================

import argparse
import sys

import numpy as np

import qp_ref

TOLERANCE = 1e-9


# ---------------------------------------------------------------- factor sweep

def factor(problem, dx, du):
    """Backward Riccati recursion with barrier diagonals dx(k), du(k)."""
    stages = problem['N']
    p_next = problem['QN'] + np.diag(dx[stages])
    gains = [None] * stages
    for k in reversed(range(stages)):
        a, b = problem['A'][k], problem['B'][k]
        h = problem['R'] + np.diag(du[k]) + b.T @ p_next @ b
        m = b.T @ p_next @ a
        inverse = np.linalg.inv(h)
        gains[k] = {'P_next': p_next, 'K': inverse @ m, 'Hinv': inverse, 'factors': ldl_upper(h)}
        p_next = problem['Q'] + np.diag(dx[k]) + a.T @ p_next @ a - m.T @ inverse @ m
    return gains


def ldl_upper(h):
    """H = U' diag(d) U with U unit upper triangular."""
    size = len(h)
    upper = np.eye(size)
    d = np.zeros(size)
    work = h.copy()
    for j in range(size):
        d[j] = work[j, j]
        upper[j, j + 1:] = work[j, j + 1:] / d[j]
        work[j + 1:, j + 1:] -= np.outer(upper[j, j + 1:], work[j, j + 1:])
    return upper, 1.0 / d


def ldl_solve(factors, h):
    upper, reciprocal = factors
    return np.linalg.solve(upper, reciprocal * np.linalg.solve(upper.T, h))


# ---------------------------------------------------------------- solves

def backward(problem, gains, gx, gu, offsets=True, use_factors=False):
    """Vector recursion for gradients gx(k), gu(k), giving H^-1 h of every stage.
    With offsets False, c(k) takes no part, which is the system that a
    correction solves."""
    stages = problem['N']
    w = gx[stages].copy()
    if offsets:
        w = gains[stages - 1]['P_next'] @ problem['c'][stages - 1] + gx[stages]
    kff = [None] * stages
    for k in reversed(range(stages)):
        a, b = problem['A'][k], problem['B'][k]
        h = gu[k] + b.T @ w
        kff[k] = ldl_solve(gains[k]['factors'], h) if use_factors else gains[k]['Hinv'] @ h
        if k == 0:
            break
        p = gx[k] + a.T @ w - gains[k]['K'].T @ h
        w = p + (gains[k - 1]['P_next'] @ problem['c'][k - 1] if offsets else 0)
    return kff


def forward(problem, gains, kff, offsets=True):
    x = [problem['x0'] if offsets else np.zeros_like(problem['x0'])]
    u = []
    for k in range(problem['N']):
        u.append(-gains[k]['K'] @ x[k] - kff[k])
        x.append(problem['A'][k] @ x[k] + problem['B'][k] @ u[k] +
                 (problem['c'][k] if offsets else 0))
    return x, u


def solve(problem, gains, gx, gu, offsets=True, use_factors=False):
    return forward(problem, gains, backward(problem, gains, gx, gu, offsets, use_factors), offsets)


# ---------------------------------------------------------------- gradients

def gradients(rng, problem):
    """Duals, reciprocals, affine products and the corrected gradient of every element."""
    stages, nx, nu = problem['N'], problem['nx'], problem['nu']
    sizes = [nx] * (stages + 1)
    terms = {}
    for name in ('n_l', 'n_u', 'p_l', 'p_u', 'g_aff'):
        terms[name] = ([rng.uniform(0.1, 3.0, size) for size in sizes],
                       [rng.uniform(0.1, 3.0, nu) for _ in range(stages)])
    for name in ('p_l', 'p_u', 'g_aff'):
        for group in terms[name]:
            for item in group:
                item -= 1.5
    sigma_mu = rng.uniform(0.01, 1.0)
    # algorithm section 2.2: e = sigma mu - ds dlambda_aff, g = g_aff - e_l n_l + e_u n_u
    corrected = []
    correction = []
    for side in range(2):
        full, delta = [], []
        for index in range(len(terms['g_aff'][side])):
            n_l, n_u = terms['n_l'][side][index], terms['n_u'][side][index]
            e_l = sigma_mu - terms['p_l'][side][index]
            e_u = sigma_mu - terms['p_u'][side][index]
            full.append(terms['g_aff'][side][index] - e_l * n_l + e_u * n_u)
            # sigma mu v + a, v = n_u - n_l, a = p_l n_l - p_u n_u
            v = n_u - n_l
            a = terms['p_l'][side][index] * n_l - terms['p_u'][side][index] * n_u
            delta.append(sigma_mu * v + a)
        corrected.append(full)
        correction.append(delta)
    return terms['g_aff'], corrected, correction


# ---------------------------------------------------------------- check

def deviation(first, second):
    scale = max(1.0, max(np.max(np.abs(item)) for item in first))
    return max(np.max(np.abs(p - q)) for p, q in zip(first, second)) / scale


def check(seed, broken=None):
    """Largest deviation from the corrected solve of the affine point plus the
    correction, and of the forward sweep from kff'(k) = kff(k) + H^-1 dh, the
    sweep of program section 7.8. broken: 'offsets' keeps the c(k) terms in the
    correction, 'sign' subtracts H^-1 dh."""
    problem = qp_ref.random_problem(seed, 8, 4, 10)
    rng = np.random.default_rng(seed + 77)
    dx = [rng.uniform(0.01, 5.0, 8) for _ in range(11)]
    du = [rng.uniform(0.01, 5.0, 4) for _ in range(10)]
    gains = factor(problem, dx, du)
    affine, corrected, correction = gradients(rng, problem)
    x_aff, u_aff = solve(problem, gains, affine[0], affine[1])
    x_abs, u_abs = solve(problem, gains, corrected[0], corrected[1])
    offsets = broken == 'offsets'
    dx_c, du_c = solve(problem, gains, correction[0], correction[1], offsets=offsets, use_factors=True)
    x_sum = [p + q for p, q in zip(x_aff, dx_c)]
    u_sum = [p + q for p, q in zip(u_aff, du_c)]
    sign = -1.0 if broken == 'sign' else 1.0
    kff = [p + sign * q for p, q in zip(backward(problem, gains, affine[0], affine[1]),
                                        backward(problem, gains, correction[0], correction[1], offsets))]
    x_new, u_new = forward(problem, gains, kff)
    return max(deviation(x_abs, x_sum), deviation(u_abs, u_sum),
               deviation(x_abs, x_new), deviation(u_abs, u_new))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seeds', type=int, default=20)
    parser.add_argument('--self-test', action='store_true',
                        help="the check must fail with the c(k) terms kept and with kff' of the wrong sign")
    args = parser.parse_args(argv)
    if args.self_test:
        status = 0
        for broken, text in (('offsets', 'a correction with the c(k) terms'),
                             ('sign', "kff' with H^-1 dh subtracted")):
            worst = min(check(seed, broken) for seed in range(args.seeds))
            caught = worst > TOLERANCE
            status |= not caught
            print('self-test: %s %s (smallest deviation %.3g)' % (text, 'caught' if caught else 'passed', worst))
        return status
    worst = max(check(seed) for seed in range(args.seeds))
    print("affine point plus correction, and the forward sweep from kff', against the corrected solve, "
          '%d problems at (8, 4, 10): largest deviation %.3g (limit %.0e)' % (args.seeds, worst, TOLERANCE))
    return 0 if worst <= TOLERANCE else 1


if __name__ == '__main__':
    sys.exit(main())
