.. ===========================================================================
.. algorithm.rst
.. Problem class, interior-point method and FP32 operation order
.. ===========================================================================

=========================================
2. Algorithm
=========================================

2.1 Problem class
=================

The solver minimizes a box-bounded quadratic cost over a horizon of N
stages. The state x(k) has nx elements (1 to 8), the input u(k) has nu
elements (1 to 4) and N is 1 to 10. The dynamics are

    x(k+1) = A(k) x(k) + B(k) u(k) + c(k),   k = 0 .. N-1,

with x(0) fixed and measured. The cost is the sum of
x'Qx/2 + q(k)'x + u'Ru/2 + r(k)'u over the stages and x'Q(N)x/2 + q(N)'x at
the end, where the x(0) terms are constant and dropped. The bounds are
xmin <= x(k) <= xmax for k = 1 .. N and umin <= u(k) <= umax for
k = 0 .. N-1. A(k), B(k), c(k), q(k) and r(k) vary by stage, while Q, R,
Q(N) and the bounds do not. Q, Q(N) and R must be symmetric, and every bound
pair must satisfy min < max.

Because x(0) is fixed, A(0) is needed only once. The program forms
c'(0) = A(0) x(0) + c(0) in its prologue and then clears the A(0) words, so
stage 0 runs through the same code as every other stage with A(0) = 0.

2.2 Interior-point method
=========================

The program runs a primal-dual path-following method. Every bounded element
z of the stacked vector [x(1) u(0) ... x(N) u(N-1)] has a lower slack
sl = z - zmin and an upper slack su = zmax - z, each with a dual variable
(lambda_l, lambda_u). The slacks are not stored. They are formed from z
whenever they are needed, so the iterate must stay strictly inside the box,
which the step rule guarantees.

Each iteration factors the Newton system once and solves it once. With
n = 1/s for each slack, the barrier diagonal and the gradient of a bounded
element are

    D = lambda_l n_l + lambda_u n_u
    g = q - D z - sigma_mu (n_l - n_u)

where q is the element of q(k) or r(k). The Newton point z+ is the solution
of the equality-constrained problem with Hessian blocks Q + D, R + D and
Q(N) + D, gradient g and the dynamics of section 2.1. Solving for z+ rather
than for a step keeps c(k) in the recursion and removes the dynamics
residual, because the dynamics are linear. The dynamics multipliers are not
kept between iterations.

The step dz = z+ - z gives ds = dz for a lower slack and ds = -dz for an
upper slack, and t = -ds n for every slack. The reciprocal products
1/(s lambda) are formed with s raised to at least 2^-40, because a step can
leave z exactly on a bound after rounding. The step length is

    alpha = min(1, eta / max(t, 1 - t - sigma_mu / (s lambda)))

over all bounded elements, with eta = 0.95. The update is

    z      <- z + alpha dz
    lambda <- lambda + alpha (lambda (t - 1) + sigma_mu n)

which is the Newton step of the complementarity s lambda = sigma_mu. The
complementarity measure is mu = sum(s lambda) / (2 N (nx + nu)). The
centring target of the next solve is predicted from the step just taken,
sigma_mu = sigma mu (1 - alpha (1 - sigma)) with sigma = 0.1, and mu itself
is recomputed from the new iterate.

The solve has converged when mu < TOL. The iteration limit of the SIZE
register bounds the number of iterations. The initial point is the centre
of the box with lambda_l = lambda_u = 1, and the host loads it with the
problem (section 5), together with mu of that point and 1 / (2 N (nx + nu)).

2.3 Factor sweep
================

The backward Riccati recursion runs over stages N-1 down to 0 and stores the
gains of every stage for the forward sweep. The cost-to-go of stage k+1 is
kept as the rows [P(k+1) w(k)], where w(k) = P(k+1) c(k) + p(k+1) is formed
at the end of stage k+1. It starts from P(N) = Q(N) + D(N) and
p(N) = g(N).

For stage k the program forms, in this order:

1. F' = A(k)' [P w] and G' = B(k)' [P w], so that A'P, A'w, B'P and B'w are
   known.
2. E = Q + D(k) + A'P A, with one FMA per term.
3. The input rows [H M h] = [R + D(k) + B'PB, B'PA, g_u(k) + B'w].
4. The Gauss-Jordan elimination of [H M h] over pivots 0 to nu-1, which
   leaves diag(d) on the left. The rows scaled by 1/d are
   [-K(k) -kff(k)] = H^-1 [M h], and they are stored.
5. The square root of every final pivot. A pivot that is zero or negative
   stops the solve with code 3, so an input block that is not positive
   definite is reported without a separate test.
6. P(k) = E - M'H^-1 M and w(k-1) = P(k) c(k-1) + p(k), with
   p(k) = g_x(k) + A'w - M'H^-1 h.

The elimination takes the reciprocal of each pivot from the pivot unit. A
pivot position beyond nu keeps a cleared reciprocal, so its step changes
nothing and no unused row reaches the pivot unit.

2.4 Forward sweep
=================

The forward sweep runs over stages 0 to N-1 from x+(0) = 0. Because A(0) is
cleared, K(0) is zero and x+(0) has no effect. For each stage

    u+(k)   = -([-K(k) -kff(k)] [x+(k) 1])
    x+(k+1) = [B(k) A(k)] [u+(k) x+(k)] + c(k)

and the ratio test of section 2.2 for x+(k+1) and u+(k) runs in the same
stage, so alpha is known when the sweep ends.

2.5 FP32 operation order
========================

Every operation is one of the units of the datapath specification, section
3.5: FMA, MIN, the four-input sum and the pivot unit. The order below is the
order that the program executes and that the reference model reproduces.
"fma(a, b, c)" is a x b + c rounded once, and a chain "over l" runs l from
0 upwards, each FMA taking the previous result as c. "sum4" is the
reduction of one lane over the four tiles with the dropped-bits rule.

The factor sweep uses the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
F'(j, i)                        fma over l of A(l, j) [P w](l, i), from -0.0
G'(j, i)                        fma over l of B(l, j) [P w](l, i), from -0.0
E(j, i)                         fma over l of F'(j, l) A(l, i), from Q(j, i),
                                then fma(I(j, i), D(j), E(j, i))
W9(j)                           g_x(j) + F'(j, 8)
[H M](j, i)                     fma over l of G'(j, l) [B A](l, i), from
                                [R 0](j, i), then fma(I(j, i), D(j), H(j, i))
h(j)                            g_u(j) + G'(j, 8)
pivot d(j), reciprocal r(j)     sum4 of I(t, j) x (row t, column j), then
                                r(j) = 1/d(j)
factor f(i)                     fma(-R(i, j), r(j), I(i, j))
row update R(i, c), c > j       fma(f(i), R(j, c), R(i, c)), R(j, c) passed
                                through sum4 unchanged
scaled row X(j, c)              r(j) x R(j, c)
W c (state), X c (input)        t(m) = fma(v(m+4), c(m+4), v(m) c(m)),
                                then (t(0) + t(2)) + (t(1) + t(3))
w row                           W9 + W c, and X(j, 8) + X c
S(a, b)                         sum4 over input rows j of M(j, a) X(j, b)
P(a, b), w(a)                   fma(-1, S(a, b), W(a, b)), then sum4 of
                                the one enabled tile
==============================  ===========================================

The forward sweep uses the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
u+ partials                     p(0) = fma(-K(j, 0), x+(0), -kff(j)),
                                p(l) = -K(j, l) x+(l) for l = 1 .. 7
u+(j)                           s = ((p(0) + p(4)) + (p(2) + p(6))) +
                                ((p(1) + p(5)) + (p(3) + p(7))), u+ = -s
x+ partials                     p(0) = fma(A(g, 0), x+(0), c(g)),
                                p(l) = A(g, l) x+(l) for l = 1 .. 7, then
                                p(j) = fma(B(g, j), u+(j), p(j)) for
                                j = 0 .. 3
x+(k+1, g)                      ((p(0) + p(4)) + (p(2) + p(6))) +
                                ((p(1) + p(5)) + (p(3) + p(7)))
ratio terms                     n = lambda x (1/(s lambda)), ds as in
                                section 2.2, -t = ds n,
                                t - 1 = fma(-ds, n, -1),
                                -tdual = fma(sigma_mu, 1/(s lambda), t - 1)
alpha                           m = MIN over all terms and -eta, then
                                alpha = -eta x (1/m)
==============================  ===========================================

The update and barrier pass uses the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
sigma_mu                        fma(-alpha, 1 - sigma, 1) x mu x sigma
n (old point)                   lambda x (1/(s lambda))
z                               fma(alpha, dz, z)
lambda                          fma(alpha, fma(sigma_mu, n, lambda x
                                fma(-ds, n, -1)), lambda)
s (new point)                   z - zmin, zmax - z
1/(s lambda)                    recip of max(s, 2^-40) x lambda, s formed
                                from the stored z and bound by one
                                subtraction
D                               lambda_l n_l + lambda_u n_u, each product
                                rounded
g                               q + fma(-D, z, -(sigma_mu (n_l - n_u)))
mu                              acc = fma(s, lambda, acc) over the slots for
                                each of the four slacks of a PE, then
                                (acc(0) + acc(2)) + (acc(1) + acc(3)),
                                sum4 per lane, the two lanes added, and one
                                multiplication by 1 / (2 N (nx + nu))
==============================  ===========================================

2.6 Accuracy and limits
=======================

The model's self-test runs three problems at TOL = 1e-7 and requires a
largest error of 1e-3 against the double-precision reference solve,
relative to the largest solution element. A survey with the reference model
on ten well-posed random problems (sizes from 1,3,4 to 8,4,10) gave the
results below.

=========  ==========  ==========  ==============================================
TOL        Converged   Iterations  Largest error
=========  ==========  ==========  ==============================================
1e-5       10 of 10    8 to 11     9e-7 to 1.2e-3, and 3.7e-3 on one problem
1e-6       10 of 10    9 to 15     8e-8 to 8e-5, and 1.7e-2 on one problem
1e-7       9 of 10     10 to 11    9e-8 to 4e-6, and a pivot error (code 3) on
                                   one problem
=========  ==========  ==========  ==============================================

The one problem with the larger errors is a full-size problem whose A(k)
have spectral radii up to 1.21. Its largest errors are at elements away
from the bounds. Their cause has not been analysed further.

Errors need no code in the program. A non-positive pivot, a reciprocal of
zero, or a NaN or infinity anywhere stops the solve through the error path
of the stage sequencer specification, section 4.7.
