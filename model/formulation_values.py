#!/usr/bin/env python3
# ============================================================================
# formulation_values.py
# FP32 values of the correction-solve iteration
# ============================================================================

# The input block is factored as H = L L' with the square root, as the
# program of the correction solve does it, or with --ldl in the earlier
# provisional form H = U' diag(d) U. The operation order of the factor sweep,
# the vector phases and the costate pass is that of the program in
# model/program2.py, model/program2_vectors.py and model/program2_costate.py,
# and c'(0) of the prologue is formed as the dynamics rows of the forward
# sweeps. Sums over the PEs put state row i in PE i (lane 0 holds PEs 0 to
# 3). An addend that belongs to an element (a barrier term or a gradient) is
# C of the product in that element's PE, state g in PE g and input j in
# PE 4 + j, and the other addends (c, kff) are C of PE 0's product.

import argparse
import os
import sys

for variable in ('OPENBLAS_NUM_THREADS', 'OMP_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '1')

import numpy as np  # noqa: E402

import fp32  # noqa: E402
import qp_ref  # noqa: E402

PES = 8
ETA = 0.95
SLACK_FLOOR = 2.0 ** -40
SIZES = [(1, 3, 4), (2, 1, 3), (3, 2, 5), (4, 2, 6), (5, 3, 7),
         (6, 2, 8), (7, 4, 9), (8, 1, 10), (8, 3, 10), (8, 4, 10)]
TOLERANCES = [1e-5, 1e-6, 1e-7]


class Stop(Exception):
    def __init__(self, code, where):
        Exception.__init__(self, 'code %d at %s' % (code, where))
        self.code = code


# ---------------------------------------------------------------- arithmetic

def word(value):
    return fp32.to_bits(float(np.float32(value)))


def value(bits):
    return fp32.from_bits(bits)


def checked(result):
    bits, error = result
    if error:
        raise Stop(4, 'arithmetic')
    return bits


ONE, MINUS_ONE, NEG_ZERO = word(1.0), word(-1.0), fp32.NEG_ZERO


def fma(a, b, c):
    return checked(fp32.fma(a, b, c, 0))


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(ONE, a, b)


def neg(a):
    return a ^ 0x80000000


def sum4(parts):
    return checked(fp32.add4(parts))


def sum8(parts):
    """parts: PE index to word. An idle PE sends -0.0."""
    return checked(fp32.add8([parts.get(pe, NEG_ZERO) for pe in range(PES)]))


def recip(a):
    return checked(fp32.recip(a))


def root(a):
    return checked(fp32.sqrt(a))


def minimum(values):
    best = values[0]
    for item in values[1:]:
        best = checked(fp32.fmin(item, best))
    return best


def dot8(left, right, addend=None, addend_pe=0):
    """Sum over PEs i of left[i] x right[i], with the addend in the product of
    its PE, or alone where that PE lies beyond the rows."""
    parts = {}
    for i in range(len(left)):
        parts[i] = fma(left[i], right[i], addend if i == addend_pe and addend is not None else NEG_ZERO)
    if addend is not None and addend_pe >= len(left):
        parts[addend_pe] = addend
    return sum8(parts)


# ---------------------------------------------------------------- problem

class Solver:
    order = 'cholesky'

    def __init__(self, problem, broken=None):
        self.nx, self.nu, self.stages = problem['nx'], problem['nu'], problem['N']
        self.broken = broken
        words = lambda array: [[word(x) for x in row] for row in np.atleast_2d(array)]  # noqa: E731
        self.A = [words(a) for a in problem['A']]
        self.B = [words(b) for b in problem['B']]
        self.c = [[word(x) for x in c] for c in problem['c']]
        self.Q, self.QN, self.R = words(problem['Q']), words(problem['QN']), words(problem['R'])
        self.q = [None] + [[word(x) for x in q] for q in problem['q'][1:]]
        self.r = [[word(x) for x in r] for r in problem['r']]
        self.x0 = [word(x) for x in problem['x0']]
        self.bounds = {'x': ([word(x) for x in problem['xmin']], [word(x) for x in problem['xmax']]),
                       'u': ([word(x) for x in problem['umin']], [word(x) for x in problem['umax']])}
        self.count = word(1.0 / (2 * self.stages * (self.nx + self.nu)))

        # prologue: c'(0) = A(0) x(0) + c(0), then A(0) cleared
        self.c[0] = [self.dynamics_row(0, g, self.x0, [], self.c[0][g]) for g in range(self.nx)]
        self.A[0] = [[fp32.POS_ZERO] * self.nx for _ in range(self.nx)]

        # the elements: ('x', k, g) for k = 1 .. N, ('u', k, j) for k = 0 .. N-1
        self.elements = [('x', k, g) for k in range(1, self.stages + 1) for g in range(self.nx)]
        self.elements += [('u', k, j) for k in range(self.stages) for j in range(self.nu)]
        self.z, self.newton, self.lam, self.step, self.recip = {}, {}, {}, {}, {}
        for element in self.elements:
            low, high = self.bound(element)
            self.z[element] = word((value(low) + value(high)) / 2)
            self.newton[element] = fp32.POS_ZERO
            for side in range(2):
                self.lam[(element, side)] = ONE
                self.step[(element, side)] = fp32.POS_ZERO
        self.alpha = fp32.POS_ZERO

    def bound(self, element):
        kind, _, index = element
        return self.bounds[kind][0][index], self.bounds[kind][1][index]

    def pe(self, element):
        kind, _, index = element
        return index if kind == 'x' else 4 + index

    def dynamics_row(self, k, g, x, u, addend):
        parts = {}
        for l in range(self.nx):
            parts[l] = fma(self.A[k][g][l], x[l], addend) if l == 0 else mul(self.A[k][g][l], x[l])
        for j in range(len(u)):
            parts[j] = fma(self.B[k][g][j], u[j], parts.get(j, NEG_ZERO))
        return sum8(parts)

    # ------------------------------------------------------------ update and barrier terms
    def update(self, element, mu_parts):
        """Step of the last corrected direction, reciprocals, s lambda into mu, barrier terms."""
        z = fma(fma(MINUS_ONE, self.z[element], self.newton[element]), self.alpha, self.z[element])
        self.z[element] = z
        low, high = self.bound(element)
        # negated slacks, so that one MIN applies the floor
        negated = (fma(MINUS_ONE, z, low), fma(MINUS_ONE, high, z))
        n = []
        pe = self.pe(element)
        for side in range(2):
            key = (element, side)
            lam = fma(self.step[key], self.alpha, self.lam[key])
            self.lam[key] = lam
            floored = minimum([word(-SLACK_FLOOR), negated[side]])
            self.recip[key] = recip(checked(fp32.fma(floored, lam, NEG_ZERO, 1)))
            mu_parts[pe] = checked(fp32.fma(negated[side], lam, mu_parts.get(pe, NEG_ZERO), 1))
            n.append(mul(lam, self.recip[key]))
        diagonal = fma(ONE, mul(self.lam[(element, 0)], n[0]), mul(self.lam[(element, 1)], n[1]))
        kind, k, index = element
        linear = self.q[k][index] if kind == 'x' else self.r[k][index]
        return diagonal, fma(neg(diagonal), z, linear)

    # ------------------------------------------------------------ factor sweep
    def factor_sweep(self):
        nx, nu = self.nx, self.nu
        mu_parts = {}
        self.stored = [None] * self.stages
        barrier = {}
        for element in self.elements:
            if element[1] == self.stages:
                barrier[element] = self.update(element, mu_parts)
        last = self.stages
        P = [[self.QN[i][s] if i != s else fma(ONE, barrier[('x', last, i)][0], self.QN[i][i])
              for s in range(nx)] for i in range(nx)]
        p = [barrier[('x', last, i)][1] for i in range(nx)]
        for k in reversed(range(self.stages)):
            for element in self.elements:
                if element[1] == k:
                    barrier[element] = self.update(element, mu_parts)
            P, p = self.factor_stage(k, P, p, barrier)
        self.mu = mul(sum8(mu_parts), self.count)

    def factor_stage(self, k, P, p, barrier):
        nx, nu = self.nx, self.nu
        states = k > 0
        G = [self.B[k][i] + self.A[k][i] for i in range(nx)]
        columns = nu + (nx if states else 0)

        # P(k+1) [B A] and P(k+1) c(k) by rows, then w
        T = [[NEG_ZERO] * columns for _ in range(nx)]
        w = []
        for i in range(nx):
            for col in range(columns):
                for l in range(nx):
                    T[i][col] = fma(P[i][l], G[l][col], T[i][col])
            pc = NEG_ZERO
            for l in range(nx):
                pc = fma(P[i][l], self.c[k][l], pc)
            w.append(add(pc, p[i]))
        column = lambda col: [G[i][col] for i in range(nx)]  # noqa: E731
        tcol = lambda col: [T[i][col] for i in range(nx)]  # noqa: E731

        # eight-input sums with their addends
        # the addends of input row a lie in PE 4 + a, of state row s in PE s
        H = [[None] * nu for _ in range(nu)]
        for a in range(nu):
            for b in range(a, nu):
                addend = fma(ONE, barrier[('u', k, a)][0], self.R[a][a]) if a == b else self.R[a][b]
                H[a][b] = H[b][a] = dot8(column(a), tcol(b), addend, 4 + a)
        h = [dot8(column(a), w, barrier[('u', k, a)][1], 4 + a) for a in range(nu)]
        if states:
            M = [[dot8(column(a), tcol(nu + s)) for s in range(nx)] for a in range(nu)]
            E = [[None] * nx for _ in range(nx)]
            for s in range(nx):
                for b in range(s, nx):
                    addend = fma(ONE, barrier[('x', k, s)][0], self.Q[s][s]) if s == b else self.Q[s][b]
                    E[s][b] = E[b][s] = dot8(column(nu + s), tcol(nu + b), addend, s)
            e = [dot8(column(nu + s), w, barrier[('x', k, s)][1], s) for s in range(nx)]

        factor = self.factor_ldl if self.order == 'ldl' else self.factor_cholesky
        P, p, gains, kff, inverse = factor(k, H, h, M if states else None,
                                           E if states else None, e if states else None, states)
        self.stored[k] = {'K': gains, 'kff': kff, 'Hinv': inverse}
        return P, p

    def factor_ldl(self, k, H, h, M, E, e, states):
        """H = U' diag(d) U with one reciprocal a pivot, the provisional order."""
        nx, nu = self.nx, self.nu
        P = p = None
        U = [[None] * nu for _ in range(nu)]
        work = [row[:] for row in H]
        hv = h[:]
        r = []
        Z = [[M[j][s] for j in range(nu)] for s in range(nx)] if states else []
        for j in range(nu):
            if not value(work[j][j]) > 0:
                raise Stop(3, 'stage %d pivot %d' % (k, j))
            r.append(recip(work[j][j]))
            for jj in range(j + 1, nu):
                U[j][jj] = mul(work[j][jj], r[j])
            for a in range(j + 1, nu):
                for b in range(a, nu):
                    work[a][b] = fma(neg(U[j][a]), work[j][b], work[a][b])
                hv[a] = fma(neg(U[j][a]), hv[j], hv[a])
            for s in range(len(Z)):
                for jj in range(j + 1, nu):
                    Z[s][jj] = fma(neg(U[j][jj]), Z[s][j], Z[s][jj])
        q = [mul(hv[j], r[j]) for j in range(nu)]

        # P(k) = E - sum over j of r(j) Y(j)' Y(j), and p(k), in place
        if states:
            f = [[mul(Z[s][j], r[j]) for s in range(nx)] for j in range(nu)]
            P = [row[:] for row in E]
            p = e[:]
            for j in range(nu):
                for i in range(nx):
                    for s in range(nx):
                        P[i][s] = fma(neg(Z[i][j]), f[j][s], P[i][s])
                    p[i] = fma(neg(Z[i][j]), q[j], p[i])

        # gains, feed-forward and H^-1 by back substitution
        def back(vector):
            out = [None] * nu
            for j in reversed(range(nu)):
                out[j] = vector[j]
                for i in range(j + 1, nu):
                    out[j] = fma(neg(U[j][i]), out[i], out[j])
            return out

        gains = [back([f[j][s] for j in range(nu)]) for s in range(nx)] if states else []
        kff = back(q)
        inverse = []
        for unit in range(nu):
            y = [ONE if a == unit else fp32.POS_ZERO for a in range(nu)]
            for j in range(nu):
                for a in range(j + 1, nu):
                    y[a] = fma(neg(U[j][a]), y[j], y[a])
            inverse.append(back([mul(y[j], r[j]) for j in range(nu)]))
        return P, p, gains, kff, inverse

    def factor_cholesky(self, k, H, h, M, E, e, states):
        """H = L L' with l(j) = sqrt(d(j)) and 1/l(j) = sqrt(d(j)) x (1/d(j))."""
        nx, nu = self.nx, self.nu
        P = p = None
        U = [[None] * nu for _ in range(nu)]
        work = [row[:] for row in H]
        y = h[:]
        inverse_root = []
        F = [[M[j][s] for j in range(nu)] for s in range(nx)] if states else []
        for j in range(nu):
            if not value(work[j][j]) > 0:
                raise Stop(3, 'stage %d pivot %d' % (k, j))
            inverse_root.append(mul(root(work[j][j]), recip(work[j][j])))
            for jj in range(j + 1, nu):
                U[j][jj] = mul(work[j][jj], inverse_root[j])
            y[j] = mul(y[j], inverse_root[j])
            for a in range(j + 1, nu):
                for b in range(a, nu):
                    work[a][b] = fma(neg(U[j][a]), U[j][b], work[a][b])
                y[a] = fma(neg(U[j][a]), y[j], y[a])
            for s in range(len(F)):
                F[s][j] = mul(F[s][j], inverse_root[j])
                for jj in range(j + 1, nu):
                    F[s][jj] = fma(neg(U[j][jj]), F[s][j], F[s][jj])

        # P(k) = E - F' F and p(k) = e - F' y, with F = L^-1 M, in place
        if states:
            P = [row[:] for row in E]
            p = e[:]
            for j in range(nu):
                for i in range(nx):
                    for s in range(nx):
                        P[i][s] = fma(neg(F[i][j]), F[s][j], P[i][s])
                    p[i] = fma(neg(F[i][j]), y[j], p[i])

        # gains, feed-forward and H^-1 by back substitution with L'
        def back(vector):
            out = [None] * nu
            for j in reversed(range(nu)):
                total = vector[j]
                for i in range(j + 1, nu):
                    total = fma(neg(U[j][i]), out[i], total)
                out[j] = mul(total, inverse_root[j])
            return out

        gains = [back([F[s][j] for j in range(nu)]) for s in range(nx)] if states else []
        kff = back(y)
        inverse = []
        for unit in range(nu):
            column = [ONE if a == unit else fp32.POS_ZERO for a in range(nu)]
            for j in range(nu):
                column[j] = mul(column[j], inverse_root[j])
                for a in range(j + 1, nu):
                    column[a] = fma(neg(U[j][a]), column[j], column[a])
            inverse.append(back(column))
        return P, p, gains, kff, inverse

    # ------------------------------------------------------------ forward sweeps
    def forward(self, corrector, sigma_mu=None):
        nx, nu = self.nx, self.nu
        x = self.x0
        terms = []
        sums = {}
        for k in range(self.stages):
            stored = self.stored[k]
            kff = stored['kff_corr'] if corrector else stored['kff']
            u = []
            for j in range(nu):
                parts = {}
                for l in range(nx if k > 0 else 0):
                    gain = stored['K'][l][j]
                    parts[l] = fma(gain, x[l], kff[j]) if l == 0 else mul(gain, x[l])
                if k == 0:
                    parts[0] = kff[j]
                u.append(neg(sum8(parts)))
            x = [self.dynamics_row(k, g, x, u, self.c[k][g]) for g in range(nx)]
            for element, new in [(('u', k, j), u[j]) for j in range(nu)] + \
                                [(('x', k + 1, g), x[g]) for g in range(nx)]:
                terms += self.ratio_terms(element, new, corrector, sigma_mu, sums)
        floor = word(-ETA) if corrector else MINUS_ONE
        self.alpha_next = mul(floor, recip(minimum(terms + [floor])))
        return sum8(sums)

    def ratio_terms(self, element, new, corrector, sigma_mu, sums):
        z = self.z[element]
        pe = self.pe(element)
        affine = self.newton[element]
        moves = (fma(MINUS_ONE, z, new), fma(MINUS_ONE, new, z))
        affine_moves = (fma(MINUS_ONE, z, affine), fma(MINUS_ONE, affine, z))
        n, products, out = [], [], []
        for side in range(2):
            key = (element, side)
            lam, reciprocal = self.lam[key], self.recip[key]
            n.append(mul(lam, reciprocal))
            if corrector:
                # p of the affine direction again, from z_aff, exactly as the predictor formed it
                affine_dual = mul(lam, fma(neg(affine_moves[side]), n[side], MINUS_ONE))
                e = fma(MINUS_ONE, mul(affine_moves[side], affine_dual), sigma_mu)
                t_less = fma(neg(moves[side]), n[side], MINUS_ONE)
                ratio = fma(e, reciprocal, t_less)
                self.step[key] = mul(lam, ratio)
                out += [mul(moves[side], n[side]), ratio]
            else:
                t_less = fma(neg(moves[side]), n[side], MINUS_ONE)
                dual = mul(lam, t_less)
                sums[pe] = fma(moves[side], dual, sums.get(pe, NEG_ZERO))
                products.append(mul(moves[side], dual))
                out += [mul(moves[side], n[side]), t_less]
        self.newton[element] = new
        if not corrector:
            # corrector's gradient terms, a = p_l n_l - p_u n_u and v = n_u - n_l
            self.a[element] = fma(products[0], n[0], neg(mul(products[1], n[1])))
            self.v[element] = fma(MINUS_ONE, n[0], n[1]) if self.broken != 'v' else fma(MINUS_ONE, n[1], n[0])
        return out

    # ------------------------------------------------------------ corrector backward sweep
    def corrector_backward(self, sigma_mu):
        nx, nu = self.nx, self.nu
        dg = {element: fma(sigma_mu, self.v[element], self.a[element]) for element in self.elements}
        dw = [dg[('x', self.stages, g)] for g in range(nx)]
        for k in reversed(range(self.stages)):
            stored = self.stored[k]
            dh = [dot8([self.B[k][i][j] for i in range(nx)], dw, dg[('u', k, j)], 4 + j) for j in range(nu)]
            corrected = []
            for j in range(nu):
                parts = [fma(stored['Hinv'][j][l], dh[l], stored['kff'][j]) if l == 0 else
                         mul(stored['Hinv'][j][l], dh[l]) for l in range(nu)]
                corrected.append(sum4(parts + [NEG_ZERO] * (4 - nu)))
            stored['kff_corr'] = corrected
            if k == 0:
                break
            new = []
            for s in range(nx):
                total = dot8([self.A[k][i][s] for i in range(nx)], dw, dg[('x', k, s)], s)
                for j in range(nu):
                    total = fma(neg(stored['K'][s][j]), dh[j], total)
                new.append(total)
            dw = new

    # ------------------------------------------------------------ iteration
    def centring(self, total):
        """sigma mu from the affine step length and the sum of ds dlambda_aff."""
        mu, alpha = self.mu, self.alpha_next
        self.mu_aff = fma(alpha, mul(mul(alpha, total), self.count), fma(neg(alpha), mu, mu))
        ratio = mul(self.mu_aff, recip(mu))
        return mul(self.mu_aff, mul(ratio, ratio))

    def solve(self, tolerance, limit):
        self.a, self.v = {}, {}
        tol = word(tolerance)
        for iteration in range(1, limit + 1):
            self.factor_sweep()
            status = 'converged' if value(self.mu) < value(tol) else 'limit' if iteration == limit else None

            # The program runs the rest of the iteration after CHECK as well,
            # so the last direction is solved but not applied.
            sigma_mu = self.centring(self.forward(False))
            self.corrector_backward(sigma_mu)
            self.forward(True, sigma_mu)
            if status:
                self.costate_pass(sigma_mu)
                return status, iteration
            self.alpha = self.alpha_next

    # ------------------------------------------------------------ costate pass
    def costate_terms(self, element, sigma_mu):
        """D x+ + g of a state element, with D formed again as the update
        formed it and g the corrected gradient g_aff + sigma mu v + a."""
        z, point = self.z[element], self.newton[element]
        low, high = self.bound(element)
        negated = (fma(MINUS_ONE, z, low), fma(MINUS_ONE, high, z))
        terms = []
        for side in range(2):
            lam = self.lam[(element, side)]
            floored = minimum([word(-SLACK_FLOOR), negated[side]])
            reciprocal = recip(checked(fp32.fma(floored, lam, NEG_ZERO, 1)))
            terms.append(mul(lam, mul(lam, reciprocal)))
        diagonal = fma(ONE, terms[0], terms[1])
        correction = fma(sigma_mu, self.v[element], self.a[element])
        _, k, index = element

        # D (x+ - z) + (q + sigma mu v + a) equals D x+ + g_aff + sigma mu v + a,
        # and it is one step after D rather than three.
        return fma(diagonal, fma(MINUS_ONE, z, point), fma(ONE, self.q[k][index], correction))

    def costate_pass(self, sigma_mu):
        """costate(k) = (Q + D(k)) x+(k) + g(k) + A(k)' costate(k + 1) for k = N
        down to 1, from (Q(N) + D(N)) x+(N) + g(N). State l's terms lie in PE l."""
        nx, last = self.nx, self.stages
        self.costate = {}
        after = None
        for k in reversed(range(1, last + 1)):
            addends = [self.costate_terms(('x', k, g), sigma_mu) for g in range(nx)]
            point = [self.newton[('x', k, l)] for l in range(nx)]
            row = []
            for g in range(nx):
                parts = {}
                for l in range(nx):
                    addend = addends[g] if l == g else NEG_ZERO
                    if k == last:
                        parts[l] = fma(self.QN[l][g], point[l], addend)
                        continue
                    # Q(l, g) from the upper triangle, as the register files hold it
                    product = fma(self.Q[min(l, g)][max(l, g)], point[l], addend)
                    dynamics = self.A[k][l][g] if self.broken != 'costate' else neg(self.A[k][l][g])
                    parts[l] = fma(dynamics, after[l], product)
                row.append(sum8(parts))
            for g in range(nx):
                self.costate[('x', k, g)] = row[g]
            after = row

    def result(self, problem):
        x = [np.array([value(self.z[('x', k, g)]) for g in range(self.nx)])
             for k in range(1, self.stages + 1)]
        u = [np.array([value(self.z[('u', k, j)]) for j in range(self.nu)]) for k in range(self.stages)]
        return qp_ref.join(problem, [None] + x, u)


# ---------------------------------------------------------------- direction check

def dense_direction(problem, z, lam_l, lam_u):
    """Corrected point, dual steps and costate of one Mehrotra iteration,
    solved densely in double precision with the slack floor (algorithm
    section 2.2)."""
    hessian, gradient, equality, rhs, lower, upper, *_ = qp_ref.dense(problem)
    width, rows = len(gradient), len(rhs)
    s_l, s_u = np.maximum(z - lower, SLACK_FLOOR), np.maximum(upper - z, SLACK_FLOOR)
    n_l, n_u = 1 / s_l, 1 / s_u
    diagonal = lam_l * n_l + lam_u * n_u
    kkt = np.block([[hessian + np.diag(diagonal), equality.T], [equality, np.zeros((rows, rows))]])

    def newton_point(g):
        solution = np.linalg.solve(kkt, np.concatenate([-g, rhs]))
        return solution[:width], solution[width:]

    g_aff = gradient - diagonal * z
    affine, _ = newton_point(g_aff)
    ds_l, ds_u = affine - z, z - affine
    t_l, t_u = -ds_l * n_l, -ds_u * n_u
    dual_l, dual_u = lam_l * (t_l - 1), lam_u * (t_u - 1)
    alpha = min(1.0, 1 / np.concatenate([t_l, 1 - t_l, t_u, 1 - t_u, [1.0]]).max())
    mu = (s_l @ lam_l + s_u @ lam_u) / (2 * width)
    mu_aff = (1 - alpha) * mu + alpha ** 2 * (ds_l @ dual_l + ds_u @ dual_u) / (2 * width)
    sigma_mu = mu_aff ** 3 / mu ** 2
    e_l, e_u = sigma_mu - ds_l * dual_l, sigma_mu - ds_u * dual_u
    corrected, costate = newton_point(g_aff - e_l * n_l + e_u * n_u)
    step_l = lam_l * (e_l / (s_l * lam_l) - (corrected - z) * n_l - 1)
    step_u = lam_u * (e_u / (s_u * lam_u) - (z - corrected) * n_u - 1)
    return corrected, step_l, step_u, costate


def direction_error(size, seed, iteration, broken=None):
    """Largest deviations of the FP32 corrected point and dual steps, and of
    the costate, from the dense solve from the same iterate, with the solve
    cut short after `iteration` iterations."""
    problem = qp_ref.well_posed_problem(seed, *size)
    solver = Solver(problem, broken)
    status, _ = solver.solve(1e-30, iteration)
    if status != 'limit':
        raise Stop(5, 'no direction at iteration %d' % iteration)
    return deviations(problem, solver)


def deviations(problem, solver):
    """Deviation of the point and dual steps, then of the costate, each
    relative to the largest dense value, at the iterate that the solve ends
    with, where its last direction was solved."""
    z_values = {key: value(bits) for key, bits in solver.z.items()}
    lam_values = {key: value(bits) for key, bits in solver.lam.items()}
    order = lambda table, side=None: qp_ref.join(  # noqa: E731
        problem, [None] + [np.array([table[(('x', k, g), side) if side is not None else ('x', k, g)]
                                     for g in range(solver.nx)]) for k in range(1, solver.stages + 1)],
        [np.array([table[(('u', k, j), side) if side is not None else ('u', k, j)] for j in range(solver.nu)])
         for k in range(solver.stages)])
    z = order(z_values)
    corrected, step_l, step_u, costate = dense_direction(problem, z, order(lam_values, 0), order(lam_values, 1))
    newton = order({key: value(bits) for key, bits in solver.newton.items()})
    steps = [order({key: value(bits) for key, bits in solver.step.items()}, side) for side in range(2)]
    point = np.abs(newton - corrected).max() / max(1.0, np.abs(corrected).max())
    dual = max(np.abs(mine - theirs).max() / max(1.0, np.abs(theirs).max())
               for mine, theirs in zip(steps, (step_l, step_u)))
    mine = np.array([value(solver.costate[('x', k, g)]) for k in range(1, solver.stages + 1)
                     for g in range(solver.nx)])
    multiplier = np.abs(mine - costate).max() / max(1.0, np.abs(costate).max())
    return max(point, dual), multiplier


# ---------------------------------------------------------------- survey

def run(size, seed, tolerance, limit):
    """Status, iterations, largest error against the reference solve, and
    the costate's deviation from the dense solve at the final iterate."""
    problem = qp_ref.well_posed_problem(seed, *size)
    reference = qp_ref.solve(problem)
    solver = Solver(problem)
    try:
        status, iterations = solver.solve(tolerance, limit)
    except Stop as stop:
        return 'error %d' % stop.code, None, None, None
    scale = max(1.0, np.abs(reference).max())
    _, costate = deviations(problem, solver)
    return status, iterations, np.abs(solver.result(problem) - reference).max() / scale, costate


def print_slacks(solver):
    smallest = None
    for element in solver.elements:
        low, high = solver.bound(element)
        z = value(solver.z[element])
        for side, slack in enumerate((z - value(low), value(high) - z)):
            if smallest is None or slack < smallest[0]:
                smallest = (slack, element, side, value(solver.lam[(element, side)]), z)
    slack, element, side, lam, z = smallest
    print('mu %.2e  smallest slack %.3e  %s(%d)_%d %s  lambda %.3e  z %.7e'
          % (value(solver.mu), slack, element[0], element[1], element[2], ('lower', 'upper')[side], lam, z))


CHECKED = [((8, 4, 10), 10), ((5, 3, 7), 5), ((2, 1, 3), 2)]
DIRECTIONS = (2, 3)
LIMIT = 1e-5


def self_test():
    """Each check of one direction must fail on its own broken input."""
    caught = True
    for broken, what in (('v', 'v of the wrong sign'), ('costate', "A(k)' costate(k + 1) of the wrong sign")):
        found = [direction_error(CHECKED[0][0], CHECKED[0][1], iteration, broken) for iteration in DIRECTIONS]
        direction, costate = (max(column) for column in zip(*found))
        wrong = (direction if broken == 'v' else costate) > LIMIT
        caught &= wrong
        print('self-test: %s, point and dual steps %.1e, costate %.1e: %s'
              % (what, direction, costate, 'caught' if wrong else 'passed'))
    return 0 if caught else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--survey', action='store_true', help='every size and tolerance')
    parser.add_argument('--limit', type=int, default=30)
    parser.add_argument('--self-test', action='store_true',
                        help='the direction check must fail with v of the wrong sign, and the costate '
                             "check with A' costate of the wrong sign")
    parser.add_argument('--trace', metavar='NX,NU,N,SEED',
                        help='direction against the dense solve in every iteration of one problem')
    parser.add_argument('--slacks', metavar='NX,NU,N,SEED',
                        help='mu and the smallest slack after each update of one solve at TOL 1e-7')
    parser.add_argument('--ldl', action='store_true',
                        help="factor H as U' diag(d) U with one reciprocal a pivot")
    args = parser.parse_args(argv)
    if args.ldl:
        Solver.order = 'ldl'
    if args.slacks:
        nx, nu, stages, seed = map(int, args.slacks.split(','))
        solver = Solver(qp_ref.well_posed_problem(seed, nx, nu, stages))
        factor_sweep = solver.factor_sweep
        solver.factor_sweep = lambda: (factor_sweep(), print_slacks(solver))
        print(solver.solve(1e-7, args.limit))
        return 0
    if args.trace:
        nx, nu, stages, seed = map(int, args.trace.split(','))
        problem = qp_ref.well_posed_problem(seed, nx, nu, stages)
        for iteration in range(1, args.limit + 1):
            solver = Solver(problem)
            solver.solve(1e-30, iteration)
            direction, costate = deviations(problem, solver)
            print('iteration %2d  mu %.2e  deviation %.2e  costate %.2e'
                  % (iteration, value(solver.mu), direction, costate))
        return 0
    if args.self_test:
        return self_test()

    # one direction and its costate against the dense solve from the same
    # iterate, within 1e-5, as algorithm section 2.7
    failed = False
    for size, seed in CHECKED:
        found = [direction_error(size, seed, iteration) for iteration in DIRECTIONS]
        direction, costate = (max(column) for column in zip(*found))
        failed |= direction > LIMIT or costate > LIMIT
        print('%d,%d,%d seed %d, solves cut short after iterations %s: largest deviation from the dense solve '
              'of the corrected point and dual steps %.1e, of the costate %.1e (limit 1e-5)'
              % (size + (seed, ' and '.join(map(str, DIRECTIONS)), direction, costate)))

    # whole solves: TOL 1e-7 and a largest error of 1e-3, as algorithm section 2.7
    # The costate at the final iterate is listed, not checked: where a slack
    # has come down to zero, the dense solve of that iterate is as far off
    # as the FP32 one.
    checks = CHECKED
    tolerances = [1e-7]
    if args.survey:
        checks = [(size, index + 1) for index, size in enumerate(SIZES)]
        tolerances = TOLERANCES
    print('%-10s %-5s %-6s %-10s %-10s %-14s %s'
          % ('size', 'seed', 'TOL', 'status', 'iterations', 'largest error', 'costate'))
    for size, seed in checks:
        for tolerance in tolerances:
            status, iterations, error, costate = run(size, seed, tolerance, args.limit)
            failed |= not args.survey and not (status == 'converged' and error <= 1e-3)
            print('%-10s %-5d %-6.0e %-10s %-10s %-14s %s'
                  % ('%d,%d,%d' % size, seed, tolerance, status, iterations if iterations else '-',
                     '%.1e' % error if error is not None else '-',
                     '-' if costate is None else '%.1e%s' % (costate, ', over 1e-5' if costate > LIMIT else '')),
                  flush=True)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
