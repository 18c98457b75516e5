.. ===========================================================================
.. costate_pass.rst
.. Costate pass of the correction-solve program
.. ===========================================================================

=====================================================================
Costate pass of the correction-solve program
=====================================================================

1. Recursion
============

The costate of x(k) is the multiplier of the dynamics of stage k - 1 at
the last corrected point. With the Lagrangian of the Newton system

    L = sum of the stage costs with Q + D(k), R + D(k) and g(k)
        + sum over k of costate(k + 1)' (A(k) x(k) + B(k) u(k) + c(k) - x(k + 1)),

the stationarity in x(N) and in x(k), 1 <= k <= N - 1, gives

    costate(N) = (Q(N) + D(N)) x+(N) + g(N)
    costate(k) = (Q + D(k)) x+(k) + g(k) + A(k)' costate(k + 1)

where D and g are those of the system that x+ solves, so g = g_aff +
sigma mu v + a. The dense reference writes the dynamics of stage k as
B(k) u(k) + A(k) x(k) - x(k + 1) = -c(k), so the multiplier of that row
block is costate(k + 1) with the same sign. Release 1.1 formed the costate
from P(k + 1) and w'(k) (algorithm section 2.4), but the correction solve
keeps no P(k), so the pass runs backwards from stage N.

The pass runs once, after the ITER that ends the last iteration. The
program runs the whole iteration after CHECK, because the flag only keeps
ITER from jumping back. At HALT the iterate, the duals, a, v, sigma mu and
the corrected point therefore all belong to the last factor sweep, which
is the condition that design review DR-52 asks for. Until commit 097dafd
the FP32 model returned at the convergence check. It now runs the
predictor and the corrector of the last iteration as well and then forms
the costate. No iterate word changes, and the survey of algorithm section
2.7 at commit 01f6310 gives the same status, iteration count and error for
all 30 cases as at commit 080da96.

DR-52 proposed that the factor sweep store D and g_aff of the state part,
16 words a stage, and DR-65 found those stores unmapped. The pass instead
forms D again from the stored z, duals and bounds with the operations of
the update, which are those that formed the factor sweep's D from the
same words, so the factor sweep stores nothing new.

2. Operation order
==================

The corrected gradient g is never formed as one word in the iteration. The
table below lists its parts in the program's order, with the phase that
forms each.

==============================  ===========================================  ======================
Quantity                        Operation order                              Formed in
==============================  ===========================================  ======================
D                               fma(1, lambda_l x n_l, lambda_u x n_u)       update, factor sweep
g_aff                           fma(-D, z, q), the addend of e in PE g       update, factor sweep
a                               fma(p_l, n_l, -(p_u x n_u))                  predictor
v                               fma(-1, n_l, n_u)                            predictor
dg                              fma(sigma mu, v, a), the addend of dw in     corrector backward
                                PE g                                         sweep
x+                              affine point plus the correction, through    corrector forward
                                kff'                                         sweep
==============================  ===========================================  ======================

The pass uses the operation order below for state g of x(k), in PE g.
"sum8" is the eight-input sum of algorithm section 2.6, and a PE beyond nx
sends -0.0.

==============================  ===========================================
Quantity                        Operation order
==============================  ===========================================
negated slacks                  fma(-1, z, xmin), fma(-1, xmax, z)
floored slacks                  MIN(negated slack, -2^-40)
1/(s lambda)                    recip of -(floored slack x lambda), passed
                                through the lane sum unchanged
n, then lambda n                lambda x (1/(s lambda)), lambda x n
D                               fma(1, lambda_l n_l, lambda_u n_u)
dg                              fma(sigma mu, v, a)
q + dg                          fma(1, q, dg)
D x+ + g                        fma(D, fma(-1, z, x+), q + dg)
Q(l, g) in PE l                 Q(min(l, g), max(l, g)), passed through the
                                eight-input sum unchanged
costate(N)(g)                   sum8 over l of fma(Q(N)(l, g), x+(l), c),
                                c = D x+ + g in PE g, -0.0 in the others
t(l, g)                         fma(Q(l, g), x+(l), c), c as above
costate(k)(g), k < N            sum8 over l of fma(A(k)(l, g),
                                costate(k + 1)(l), t(l, g))
==============================  ===========================================

D (x+ - z) + (q + dg) equals D x+ + g_aff + dg and needs one step after D,
where g_aff, g and D x+ + g need three. Commit 097dafd formed it as
fma(D, x+, fma(1, fma(-D, z, q), dg)). On the three self-test problems
after iterations 2 and 3 that order gave largest costate deviations of
1.1e-7, 3.3e-7 and 1.7e-7 from the dense solve, and the order of commit
01f6310 gives 1.5e-7, 3.2e-7 and 7.6e-8. At the final iterates both give
the figures of section 5 to two digits. Neither order is the more accurate
on these problems, so the shorter one was kept.

3. Words read and stored
========================

The pass reads only words that are in place at HALT. They are listed
below for x(k), state g, k = 1 to N.

=======================  ===============================  ===========================
Word                     Place                            Last written by
=======================  ===============================  ===========================
z                        itr0 12k + g                     update, last factor sweep
x+                       itr0 120 + 12k + g               corrector forward sweep
lambda_l, lambda_u       itr1 24(k - 1) + g, + 12         update, last factor sweep
q                        ctg1 360 + 12(k - 1) + g         load image
a                        ctg0 240 + 12(k - 1) + g         predictor
v                        itr0 328 + 12(k - 1) + g         predictor
A(k) row l               dyn0, dyn1 48k + 12(l mod 4)     load image
                         + 4 + g
sigma mu                 S2                               centring
xmin, xmax               register words 0 and 1           prologue
Q(s, s + m)              register word 4 + m of PE s      prologue
Q(N)(g, s)               register word 16 + s of PE g     prologue
-2^-40                   program constant 0
=======================  ===============================  ===========================

Before the terminal stage, 36 single-PE sums give every PE l the full row
Q(l, g) at register word 24 + g, each word captured by PEs s and s + m in
the mirror mode. Words 24 to 31 hold the mu and ratio accumulators, the
identity and the count, which nothing reads after the last iteration. A
stage uses 32 words of its bank, with three banks of 32.

The costate is stored in the spare words of the factor pair (memory map
section 5.6) as listed below. ctg0 400 to 479 stay spare.

=====  =========  ==================================================
Macro  Words      Contents
=====  =========  ==================================================
ctg0   360..399   costate(k)(g), g = 0 to 3, at 356 + 4k + g
ctg1   320..359   costate(k)(g), g = 4 to 7, at 316 + 4k + g - 4
=====  =========  ==================================================

One pass of each tile stores both lanes, lane 0 to ctg0 and lane 1 to
ctg1, so a stage's store takes four elements. The solution stream of
interface section 6.5 does not carry the costate, and this pass does not
change it.

4. Program
==========

``model/program2_costate.py`` places the pass between the ITER that ends
the last iteration and HALT. KSET with start code 1 sets i = N for the
terminal stage, which forms the full rows of Q, D x+ + g of x(N),
costate(N) and its store. The loop then runs down from N - 1 with two
stages in flight: in iteration i the terms and products of stage i, and
one stage behind them the sum and store of stage i + 1. The list scheduler
of ``program2_vectors.Loop`` places both, with the distance of every shared
word and the bookings of ports, captures and the pivot unit.
Stage 0 has no state, so the loop's range code 2 leaves the terms of
iteration 0 and all of iteration -1 idle.

Each row below is ``python3 model/test_program2_solve.py`` at the commit
named, at (8, 4, 10).

==========================================  =======  ============  ======  ======
Version                                     Commit   Instructions  Stage   Pass
                                                                   cycles  cycles
==========================================  =======  ============  ======  ======
one stage in flight                         6b29189  78            167     1,827
two stages in flight                        eef5905  72            137     1,634
D (x+ - z) + (q + dg), A by columns         01f6310  74            98      1,193
==========================================  =======  ============  ======  ======

At commit 01f6310 the terminal stage takes 115 cycles in 37 instructions
and the loop body 98 cycles in 37 instructions, 11 times at N = 10. A
stage issues 91 elements and waits 7 cycles, so it is nearly bound by
issue. The pass takes 899 cycles at (5, 3, 7), 507 at (2, 1, 3) and
(3, 2, 3) and 311 at (1, 1, 1). The whole program has 586 instructions.

5. Checks
=========

``python3 model/test_program2_solve.py`` compares every costate word of
whole solves with the FP32 model and requires the words beyond nx to be
zeros. The 211 words of the six converged solves are equal at commits
6b29189, eef5905 and 01f6310. Commit a934bc2 adds 7,4,9 stopped by an
iteration limit of 3, so that the pass follows an ITER that falls through
with the flag clear, and its 63 words are equal as well. The test's
self-test changes one field of the stage's sum, so that
A(k)' costate(k + 1) takes the wrong sign, and the 3,2,3 solve then gives
6 words wrong (costate(1) and costate(2)), so it is caught.

``python3 model/formulation_values.py`` compares the costate with the
dense solve from the same iterate, with the slack floor of algorithm
section 2.2, on the three self-test problems of algorithm section 2.7.
The solves cut short after iterations 2 and 3 are checked against 1e-5,
relative to the largest dense value. The final iterate of each solve at
TOL 1e-7 is listed but not checked, for the reason below. The figures at
commit 01f6310 are listed below.

==========  ==================  ==================  ===============
Problem     Point and dual      Costate, after      Costate at the
            steps, after        iterations 2 and 3  final iterate
            iterations 2 and 3
==========  ==================  ==================  ===============
8,4,10 /10  1.9e-7              1.5e-7              1.4e-7
5,3,7 /5    2.6e-6              3.2e-7              1.2e-7
2,1,3 /2    1.6e-6              7.6e-8              1.6e-3
==========  ==================  ==================  ===============

The self-test ``--self-test`` breaks the model twice. With v of the wrong
sign the point and dual steps deviate by 9.2e-4 and the direction check
fails. With A(k)' costate(k + 1) of the wrong sign the costate deviates by
1.5 while the point and dual steps stay at 1.9e-7, so the costate check
fails on its own.

On 2,1,3 the last update leaves the upper slack of u(1)_0 at exactly
zero. The floor of 2^-40 sets its D to about 3e11, and the dense corrected
point from that iterate differs from the FP32 one by 2e4 relative to its
largest element, so neither solve is a reference there. The survey
(``--survey``) at commit 01f6310 lists the final costate of all 30 cases.
It is within 4.5e-7 of the dense solve in 24 of them. The six others are 2,1,3, 4,2,6 and 7,4,9 at TOL 1e-7 (1.6e-3,
2.2e-2 and 1.6e-4), each of which ends with the slack of an input at
exactly zero, and 8,3,10 at all three tolerances (1.6e-1, 1.6e-1 and
4.5e-2), the problem of design review DR-69, whose FP32 direction leaves
the dense one as mu falls.

6. Not checked and open
=======================

* The costate at the final iterate is not checked against 1e-5, and
  2,1,3, the third self-test problem, misses it (1.6e-3). Whether a
  reference from a floored slack means anything, or the check belongs at
  a cut-short iterate as here, is open.
* Memory map section 5.6, program sections 7.1, 7.9.8 and 7.9.9,
  algorithm sections 2.4 and 2.6 and design review rows DR-43, DR-52 and
  DR-65 still describe the pass as unwritten or in the form of release
  1.1. They are not changed by this record.
* The program now has 586 instructions, against the size budget of 300
  in program section 7.9.5. Program section 7.9.8 estimated 25
  instructions for the pass, and it takes 74.
* The loop runs N + 1 times. Iteration -1 does nothing and iteration 0
  only the sum and store of stage 1, because no range code selects k = N,
  which would let the terminal stage run inside the loop.
* Only the seven solves of the test were run on the program. No problem
  with a zero column of A or Q, no error stop inside the pass and no RTL
  were run.
