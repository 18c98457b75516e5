#!/usr/bin/env python3
# ============================================================================
# survey.py
# Accuracy survey of the program over sizes and tolerances
# ============================================================================

import argparse
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import numpy as np  # noqa: E402

import asm  # noqa: E402
import image  # noqa: E402
import iss  # noqa: E402
import program  # noqa: E402
import qp_ref  # noqa: E402
from layout import ITR0, REGIONS, Z  # noqa: E402

SIZES = [(1, 3, 4), (2, 1, 3), (3, 2, 5), (4, 2, 6), (5, 3, 7),
         (6, 2, 8), (7, 4, 9), (8, 1, 10), (8, 3, 10), (8, 4, 10)]
TOLERANCES = [1e-5, 1e-6, 1e-7]


def run(words, constants, data, tol, limit):
    machine = iss.Machine(words, constants, regions=REGIONS)
    machine.load_beats(image.beats(data))
    nx, nu, stages = data['nx'], data['nu'], data['N']
    result = machine.solve(nx | (nu << 8) | (stages << 16) | (limit << 24), asm.fbits(tol))
    x = [np.array([machine.sram_value(ITR0, Z + 12 * k + i) for i in range(nx)]) for k in range(stages + 1)]
    u = [np.array([machine.sram_value(ITR0, Z + 12 * k + 8 + j) for j in range(nu)]) for k in range(stages)]
    return result, qp_ref.join(data, x, u)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=int, default=30)
    parser.add_argument('--part', type=int, default=0, help='run every problem whose index mod PARTS is PART')
    parser.add_argument('--parts', type=int, default=1)
    args = parser.parse_args()

    code = program.build()
    words, constants = code.rom_words()
    print('%-10s %-5s %-6s %-9s %-10s %s' % ('size', 'seed', 'TOL', 'status', 'iterations', 'largest error'))
    for index, (nx, nu, stages) in enumerate(SIZES):
        if index % args.parts != args.part:
            continue
        seed = index + 1
        data = qp_ref.well_posed_problem(seed, nx, nu, stages)
        reference = qp_ref.solve(data)
        scale = max(1.0, np.abs(reference).max())
        for tol in TOLERANCES:
            result, z = run(words, constants, data, tol, args.limit)
            error = np.abs(z - reference).max() / scale
            print('%-10s %-5d %-6.0e %08x  %-10d %.1e' % ('%d,%d,%d' % (nx, nu, stages), seed, tol,
                                                      result.status(), result.iterations, error), flush=True)


if __name__ == '__main__':
    main()
