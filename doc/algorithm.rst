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

The program runs Mehrotra's predictor-corrector method. Every bounded
element z of the stacked vector [x(1) u(0) ... x(N) u(N-1)] has a lower
slack sl = z - zmin and an upper slack su = zmax - z, each with a dual
variable (lambda_l, lambda_u). The slacks are not stored. They are formed
from z whenever they are needed, so the iterate must stay strictly inside
the box, which the step rule guarantees.

With n = 1/s for each slack, the barrier diagonal and the gradient of the
affine (predictor) system of a bounded element are

    D     = lambda_l n_l + lambda_u n_u
    g_aff = q - D z

where q is the element of q(k) or r(k). A Newton point z+ is the solution
of the equality-constrained problem with Hessian blocks Q + D, R + D and
Q(N) + D, a gradient g and the dynamics of section 2.1. Solving for z+
rather than for a step keeps c(k) in the recursion and removes the
dynamics residual, because the dynamics are linear. The costate of x(k+1)
is the multiplier of the dynamics of stage k at the Newton point. It is
formed once, after the last iteration, and stored, but the method does not
read it back.

An iteration factors the Newton system once and solves it twice.

1. Predictor. The affine point z_aff solves the system with g_aff. Its step
   ds = z_aff - z for a lower slack and ds = -(z_aff - z) for an upper one
   gives t = -ds n and the affine dual step dlambda_aff = lambda (t - 1).
   The affine step length is

       alpha_aff = min(1, 1 / max(t, 1 - t))

   over all bounded elements, and the predicted complementarity is

       mu_aff = (1 - alpha_aff) mu + alpha_aff^2 sum(ds dlambda_aff) / (2 N (nx + nu)),

   which is the complementarity after the affine step, because
   s dlambda_aff + lambda ds = -s lambda for every slack in exact
   arithmetic.
2. Centring. sigma mu = mu_aff^3 / mu^2, so sigma = (mu_aff / mu)^3.
3. Corrector. Each slack gets e = sigma mu - ds dlambda_aff, and the
   corrected point z+ solves the system with the gradient

       g = g_aff - e_l n_l + e_u n_u.

   With ds and t now taken from z+, the dual step is

       dlambda = lambda (e / (s lambda) + t - 1).

4. Step. The step length is

       alpha = min(1, eta / max(t, -dlambda / lambda))

   over all bounded elements, with eta = 0.95, and the update is

       z      <- z + alpha (z+ - z)
       lambda <- lambda + alpha dlambda.

The reciprocal products 1/(s lambda) of the new iterate are formed with the
floored slack

    s_f = max(s, 2^-26 abs(b)) + 2^-126

where b is the bound of the slack. Because z and b are both FP32 words, a
nonzero slack is larger than 2^-25 abs(b), so the floor never acts on it and
s_f equals s for every slack of 2^-101 or more, at any scale of the
problem. A smaller nonzero slack needs a bound within about 2^-76 of zero,
and s_f then exceeds s by at most 2^-126. A step can leave z exactly on a
bound after rounding. s_f is then 2^-26 abs(b), about the resolution of the
bound, so D stays finite and at the scale of the problem. The 2^-126 term
keeps s_f normal for a bound of zero. The complementarity measure is
mu = sum(s lambda) / (2 N (nx + nu)) with the slacks themselves.

The solve has converged when mu < TOL. The iteration limit of the SIZE
register bounds the number of iterations. The initial point is the centre
of the box with lambda_l = lambda_u = 1, and the host loads it with the
problem (section 5), together with 1 / (2 N (nx + nu)).

2.3 Factor sweep
================

The backward Riccati recursion runs over stages N-1 down to 0. It stores,
for every stage, the gains, the inverse of the input block and P(k+1), and
it carries the predictor's vector recursion with it. The cost-to-go of
stage k+1 is [P(k+1) w(k)], where w(k) = P(k+1) c(k) + p(k+1). It starts
from P(N) = Q(N) + D(N) and p(N) = g_aff(N).

The barrier terms D and g_aff of slot k are formed from the stored duals,
reciprocal products, iterate and linear costs when the sweep reaches the
slot. For stage k the program forms, in this order:

1. w(k) from the cost-to-go rows, then A'w and B'w.
2. F' = A(k)' P(k+1) and G' = B(k)' P(k+1).
3. E = Q + A'PA.
4. The input rows [H M h] = [R + D(k) + B'PB, B'PA, g_u(k) + B'w].
5. The Gauss-Jordan elimination of [H M h I] over pivots 0 to nu-1, which
   leaves diag(d) on the left. The rows scaled by 1/d are
   [-K(k) -kff(k) H^-1] = H^-1 [M h I]. The gain rows and H(k)^-1 are
   stored.
6. The square root of every final pivot. A negative pivot stops the solve
   with code 3 at its square root. A zero pivot has already stopped it with
   code 4 at its reciprocal in step 5. An input block that is not positive
   definite is therefore reported without a separate test.
7. P(k) = E + D(k) - M'H^-1 M and w(k-1) = P(k) c(k-1) + p(k), with
   p(k) = g_x(k) + A'w - M'H^-1 h. P(k) is stored for k >= 1. Only
   rows 0 to 3 and the lower right block are formed, because P(k) is
   symmetric.

The elimination takes the reciprocal of each pivot from the pivot unit. A
pivot position beyond nu keeps a cleared reciprocal, so its step changes
nothing and no unused row reaches the pivot unit.

2.4 Forward sweeps
==================

Both forward sweeps run over stages 0 to N-1. Because A(0) is cleared,
K(0) is zero and x+(0) has no effect, so no value is kept for it (section
5). For each stage

    u+(k)   = -([-K(k) -kff(k)] [x+(k) 1])
    x+(k+1) = [B(k) A(k)] [u+(k) x+(k)] + c(k)

and the ratio terms of section 2.2 for x+(k+1) and u+(k) are formed in the
same stage, so the step length is known when the sweep ends. The predictor
sweep also sums ds dlambda_aff. The corrector sweep writes the dual step of
each slot. After the last iteration, a pass over the stages forms the
costate from the corrected point, w'(k) and P(k+1), which stay in place,

    costate(k+1) = P(k+1) (x+(k+1) - c(k)) + w'(k),

which equals P(k+1) x+(k+1) + p'(k+1). The correction solve of program
section 7.9 keeps no P(k), so its costate pass runs backwards from stage
N with the D and g of the system that x+ solves,

    costate(N) = (Q(N) + D(N)) x+(N) + g(N),
    costate(k) = (Q + D(k)) x+(k) + g(k) + A(k)' costate(k+1),

forming D again from the stored iterate, duals and bounds, and D x+ + g
as D (x+ - z) + (q + sigma mu v + a) from the words of the last iteration
(run record costate_pass).

2.5 Corrector backward sweep
============================

The corrector backward sweep solves with the stored factors and the
corrected gradient g. From w'(N-1) = P(N) c(N-1) + g_x(N), stage k forms

    h'        = g_u(k) + B(k)'w'(k)
    kff'(k)   = H(k)^-1 h'
    p'(k)     = g_x(k) + A(k)'w'(k) - (H(k)^-1 M)'h'
    w'(k-1)   = P(k) c(k-1) + p'(k)

and writes kff'(k) over the feed-forward word of the gain rows. The
corrected gradient of each slot is formed when the sweep reaches it, from
the affine point that is still in the Newton point region.

2.6 FP32 operation order
========================

Every operation is one of the units of the datapath specification, section
3.5: FMA, MIN, the four-input sum and the pivot unit. The order below is the
order that the program executes and that the reference model reproduces.
"fma(a, b, c)" is a x b + c rounded once, and a chain "over l" runs l from
0 upwards, each FMA taking the previous result as c. "sum4" is the
reduction of one lane over the four tiles with the dropped-bits rule.
"sum8 of p" is ((p(0) + p(4)) + (p(2) + p(6))) + ((p(1) + p(5)) + (p(3) +
p(7))), each addition an FMA with a = 1. A product "a x b" is an FMA with
c = -0.0.

The prologue forms c'(0) = A(0) x(0) + c(0) in the order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
c'(0)(g)                        p(0) = fma(A(g, 0), x(0)(0), c(g)),
                                p(l) = A(g, l) x x(0)(l) for l = 1 .. 7,
                                then sum8 of p
==============================  ===========================================

The barrier terms of a slot use the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
n                               -(lambda x r), with r the stored
                                -1/(s_f lambda) of the update pass
D                               fma(1, lambda_l x n_l, lambda_u x n_u)
g_aff                           fma(-D, z, q)
ds_aff                          fma(-1, z, z_aff) lower,
                                fma(-1, z_aff, z) upper
t_aff - 1                       fma(-ds_aff, n, -1)
dlambda_aff                     lambda x (t_aff - 1)
e                               fma(-1, ds_aff x dlambda_aff, sigma mu)
g                               fma(1, fma(-1, e_l x n_l, e_u x n_u), g_aff)
==============================  ===========================================

The factor sweep uses the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
A'w(j), B'w(j)                  sum8 of A(l, j) x w(l), B(l, j) x w(l)
F'(j, i)                        fma over l of A(l, j) P(l, i), from -0.0,
                                with P(l, i) of l >= 4, i < 4 read as
                                P(i, l)
G'(j, i)                        fma over l of B(l, j) P(l, i), from -0.0
E(j, i)                         fma over l of F'(j, l) A(l, i), from Q(j, i)
[H M](j, i)                     fma over l of G'(j, l) [B A](l, i), from
                                [R 0](j, i), then fma(I(j, i), D(j), H(j, i))
h(j)                            fma(1, g_u(j), B'w(j))
pivot d(j), reciprocal r(j)     sum4 of I(t, j) x (row t, column j), then
                                r(j) = 1/d(j)
factor f(i)                     fma(-R(i, j), r(j), I(i, j))
row update R(i, c), c > j       fma(f(i), R(j, c), R(i, c)), R(j, c) passed
                                through sum4 unchanged
scaled row X(j, c)              r(j) x R(j, c)
E + D                           fma(I(j, i), D(j), E(j, i))
W9(j)                           fma(1, g_x(j), A'w(j))
W c (state), X c (input)        t(m) = fma(v(m+4), c(m+4), v(m) x c(m)),
                                then (t(0) + t(2)) + (t(1) + t(3))
w row                           W c + W9, and X(j, 8) + X c
S(a, b)                         sum4 over input rows j of M(j, a) X(j, b)
P(a, b), w(a)                   fma(-1, S(a, b), E(a, b)), then sum4 of
                                the one enabled tile
==============================  ===========================================

The forward sweeps use the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
u+ partials                     p(0) = fma(-K(j, 0), x+(0), -kff(j)),
                                p(l) = -K(j, l) x x+(l) for l = 1 .. 7
u+(j)                           -(sum8 of p)
x+ partials                     p(0) = fma(A(g, 0), x+(0), c(g)),
                                p(l) = A(g, l) x x+(l) for l = 1 .. 7, then
                                p(j) = fma(B(g, j), u+(j), p(j)) for
                                j = 0 .. 3
x+(k+1, g)                      sum8 of p
ratio terms                     ds as ds_aff, -t = ds x n,
                                t - 1 = fma(-ds, n, -1)
predictor dual term             dlambda_aff / lambda = t - 1, and the sum
                                acc = fma(ds, lambda x (t - 1), acc) for
                                each of the four slacks of a PE
corrector dual term             dlambda / lambda = fma(-e, r, t - 1),
                                dlambda = lambda x (dlambda / lambda)
step                            m = MIN over all terms and the floor (-1
                                for the predictor, -eta for the
                                corrector), then step = floor x (1/m)
costate                         y(l) = fma(-1, c(l), x+(l)),
                                sum8 of P(g, l) x y(l), then + w'(g)
==============================  ===========================================

Centring and the corrector backward sweep use the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
sum of ds dlambda_aff           (acc(0) + acc(2)) + (acc(1) + acc(3)),
                                sum4 per lane, the two lanes added
mu_aff                          fma(alpha, (alpha x sum) x (1/(2 N (nx +
                                nu))), fma(-alpha, mu, mu))
sigma mu                        q = mu_aff x (1/mu), then mu_aff x (q x q)
A'w'(j), B'w'(j)                sum8 of A(l, j) x w'(l), B(l, j) x w'(l)
h'(j)                           fma(1, g_u(j), B'w'(j))
kff'(j)                         sum4 over input rows l of H^-1(l, j) h'(l)
(H^-1 M)'h' (i)                 sum4 over input rows j of X(j, i) h'(j)
p'(g)                           fma(-1, (H^-1 M)'h', fma(1, A'w'(g), g_x(g)))
w'(g)                           fma(1, sum8 of P(g, l) x c(l), p'(g))
==============================  ===========================================

The update pass uses the operation order below.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
z                               fma(fma(-1, z, z+), alpha, z)
lambda                          fma(dlambda, alpha, lambda)
s (new point)                   z - zmin, zmax - z
r = -1/(s_f lambda)             s formed from the stored z and bound b by
                                one subtraction, the four terms
                                fma(1, s, 2^-126), fma(2^-26, b, 2^-126),
                                fma(-2^-26, b, 2^-126) and 2^-126, then the
                                reciprocal of the MIN of -(term x lambda)
                                over the four
mu                              acc = fma(s, lambda, acc) over the slots for
                                each of the four slacks of a PE, then
                                (acc(0) + acc(2)) + (acc(1) + acc(3)),
                                sum4 per lane, the two lanes added, and one
                                multiplication by 1 / (2 N (nx + nu))
==============================  ===========================================

2.7 Accuracy and limits
=======================

The model's self-test runs three problems at TOL = 1e-7 and requires a
largest error of 1e-3 against the double-precision reference solve,
relative to the largest solution element. It also checks one direction of
the program, that is the corrected point, the costate and the dual step,
against the same method solved densely in double precision from the same
iterate, within 1e-5.

A survey (``model/survey.py``) on ten well-posed random problems, sizes
1,3,4 to 8,4,10, with an iteration limit of 30, gave the results below.

=========  ==========  ==========  ==============================================
TOL        Converged   Iterations  Largest error
=========  ==========  ==========  ==============================================
1e-5       10 of 10    6 to 7      3.3e-6 to 3.6e-3
1e-6       10 of 10    7 to 8      1.8e-7 to 3.4e-3
1e-7       9 of 10     7 to 9      1.7e-7 to 5.1e-5, and a pivot error (code 3)
                                   in the eighth iteration on 8,3,10
=========  ==========  ==========  ==============================================

The errors above 1e-3 are those of the three largest problems (7,4,9,
8,3,10 and 8,4,10) at the two looser tolerances. The pivot error at
TOL = 1e-7 is a square root of a final pivot that is not positive in FP32,
when the barrier terms of the active bounds are large. Its cause has not
been analysed further, and the self-test does not cover it.

Errors need no code in the program. A non-positive pivot, a reciprocal of
zero, or a NaN or infinity anywhere stops the solve through the error path
of the stage sequencer specification, section 4.7.
