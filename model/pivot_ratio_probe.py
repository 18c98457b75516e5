#!/usr/bin/env python3
# ============================================================================
# pivot_ratio_probe.py
# Loss of precision in the pivots and in P(k), by solve
# ============================================================================

import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import numpy as np  # noqa: E402

import formulation_values as model  # noqa: E402
import qp_ref  # noqa: E402

TOL = 1e-7
LIMIT = 30


def pivot_ratio(H, nu):
    """Smallest d(j) / H(j, j) of the factor, in double precision from the
    FP32 words of H; 0 for a pivot that is not positive."""
    A = np.array([[model.value(H[min(a, b)][max(a, b)]) for b in range(nu)] for a in range(nu)])
    work = A.copy()
    smallest = 1.0
    for j in range(nu):
        if not work[j, j] > 0 or not A[j, j] > 0:
            return 0.0
        smallest = min(smallest, work[j, j] / A[j, j])
        work[j + 1:, j + 1:] -= np.outer(work[j + 1:, j], work[j, j + 1:]) / work[j, j]
    return smallest


def main():
    factor = model.Solver.factor_cholesky
    lowest = {}
    tolerances = model.TOLERANCES if '--survey' in sys.argv[1:] else [TOL]

    def recording(solver, k, H, h, M, E, e, states):
        lowest['pivot'] = min(lowest['pivot'], pivot_ratio(H, solver.nu))
        result = factor(solver, k, H, h, M, E, e, states)
        P = result[0]
        for i in range(solver.nx if P else 0):
            if model.value(E[i][i]) > 0:
                lowest['P'] = min(lowest['P'], model.value(P[i][i]) / model.value(E[i][i]))
        return result

    model.Solver.factor_cholesky = recording
    print('%-10s %-5s %-6s %-10s %-10s %-14s %-12s %s' % ('size', 'seed', 'TOL', 'status', 'iterations',
                                                          'largest error', 'pivot ratio', 'P ratio'))
    for seed, size in enumerate(model.SIZES, 1):
        for tolerance in tolerances:
            run(seed, size, tolerance, lowest)
    return 0


def run(seed, size, tolerance, lowest):
    lowest.update(pivot=1.0, P=1.0)
    problem = qp_ref.well_posed_problem(seed, *size)
    solver = model.Solver(problem)
    try:
        status, iterations = solver.solve(tolerance, LIMIT)
        reference = qp_ref.solve(problem)
        error = '%.1e' % (abs(solver.result(problem) - reference).max() / max(1.0, abs(reference).max()))
    except model.Stop as stop:
        status, iterations, error = 'code %d' % stop.code, '-', '-'
    print('%-10s %-5d %-6.0e %-10s %-10s %-14s %-12.2e %.2e' % ('%d,%d,%d' % size, seed, tolerance, status,
                                                                iterations, error, lowest['pivot'], lowest['P']),
          flush=True)


if __name__ == '__main__':
    sys.exit(main())
