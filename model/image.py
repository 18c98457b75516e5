# ============================================================================
# image.py
# Problem load image in the SRAM word map
# ============================================================================

import numpy as np

import asm
from layout import *  # noqa: F401,F403


def padded(matrix, rows, cols):
    out = np.zeros((rows, cols))
    matrix = np.atleast_2d(matrix) if np.ndim(matrix) else np.array([[matrix]])
    out[:matrix.shape[0], :matrix.shape[1]] = matrix
    return out


def vector(values, size):
    out = np.zeros(size)
    if values is not None:
        out[:len(values)] = values
    return out


def words(problem):
    """(memory, address, float) for every word the host loads."""
    nx, nu, stages = problem['nx'], problem['nu'], problem['N']
    out = []

    # dynamics rows [B(k) A(k)]; A(0) is loaded for the prologue only
    for k in range(10):
        a = padded(problem['A'][k], 8, 8) if k < stages else np.zeros((8, 8))
        b = padded(problem['B'][k], 8, 4) if k < stages else np.zeros((8, 4))
        for row in range(8):
            memory = DYN0 if row < 4 else DYN1
            base = AB + STAGE_ROWS * k + 12 * (row % 4)
            for col in range(4):
                out.append((memory, base + col, b[row, col]))
            for col in range(8):
                out.append((memory, base + 4 + col, a[row, col]))

    for k in range(10):
        c = vector(problem['c'][k], 8) if k < stages else np.zeros(8)
        for i in range(8):
            out.append((ITR0, C0 + 8 * k + i, c[i]))

    # Q(N) rows 0-3 in ctg0, rows 4-7 in ctg1
    full = padded(problem['QN'], 8, 8)
    for row in range(8):
        memory, base = (CTG0, QN0) if row < 4 else (CTG1, QN1)
        for col in range(8):
            out.append((memory, base + 8 * (row % 4) + col, full[row, col]))

    # start tables: row t of lane 0 is PE t, row t of lane 1 is PE t + 4
    q = padded(problem['Q'], 8, 8)
    r = padded(problem['R'], 4, 4)
    low = np.concatenate([vector(problem['xmin'], 8), vector(problem['umin'], 4)])
    high = np.concatenate([vector(problem['xmax'], 8), vector(problem['umax'], 4)])
    for lane, base in ((0, ST0), (1, ST1)):
        for t in range(4):
            g = 4 * lane + t
            row = list(r[t] if lane == 0 else np.zeros(4)) + list(q[g]) + list(np.eye(8)[g]) + [1.0]
            row += [low[g], low[8 + t] if lane == 0 else 0.0, high[g], high[8 + t] if lane == 0 else 0.0]
            for col, value in enumerate(row):
                out.append((CTG1, base + 25 * t + col, value))

    for k in range(10):
        q = vector(problem['q'][k + 1], 8) if k < stages else np.zeros(8)
        r = vector(problem['r'][k], 4) if k < stages else np.zeros(4)
        for i in range(8):
            out.append((CTG1, QR + 12 * k + i, q[i]))
        for j in range(4):
            out.append((CTG1, QR + 12 * k + 8 + j, r[j]))

    for i in range(12):
        out.append((DYN0, ZMIN + i, low[i]))
        out.append((DYN0, ZMAX + i, high[i]))

    # initial iterate: centre of the box, unit duals, no step, unless the
    # problem gives its own interior start (x_start, u_start, duals)
    middle = 0.5 * (low + high)
    valid = np.concatenate([np.arange(8) < nx, np.arange(4) < nu]).astype(float)
    x0 = vector(problem['x0'], 8)
    x_start = problem.get('x_start')
    u_start = problem.get('u_start')
    duals = problem.get('duals')
    for k in range(stages + 1):
        state = middle[:8] if x_start is None or k == 0 else vector(x_start[k], 8)
        for i in range(8):
            out.append((ITR0, Z + 12 * k + i, x0[i] if k == 0 else state[i]))
            if k > 0:
                out.append((ITR0, ZP + 12 * k + i, 0.0))
        if k < stages:
            inputs = middle[8:] if u_start is None else vector(u_start[k], 4)
            for j in range(4):
                out.append((ITR0, Z + 12 * k + 8 + j, inputs[j]))
                out.append((ITR0, ZP + 12 * k + 8 + j, 0.0))
    if stages < 10:
        # x(10) stands in for x+(0), whose gains are zero
        for i in range(8):
            out.append((ITR0, Z + 120 + i, 0.0))
    for k in range(stages):
        for i in range(24):
            out.append((ITR1, LAM + 24 * k + i, valid[i % 12] if duals is None else duals[k][i] * valid[i % 12]))
            out.append((ITR1, IC + 24 * k + i, 0.0))

    out.append((ITR1, SC_INVNB, 1.0 / (2 * stages * (nx + nu))))
    return out


def beats(problem):
    out = []
    for memory, address, value in words(problem):
        out.append((1 << 60) | (memory << 56) | (address << 32) | asm.fbits(float(value)))
    return out
