.. ===========================================================================
.. memory_map.rst
.. Word-level map of the six solver SRAMs
.. ===========================================================================

=========================================
5. Memory map
=========================================

5.1 Organization
================

The solver uses six 512-word macros in three pairs. The dynamics pair holds
the stage matrices, the factor pair holds the cost-to-go rows, the gains
and the linear costs, and the iterate pair holds the iterate, the Newton
point, the duals and the barrier terms. Each matrix is split by rows or by
halves so that one element can read two words of it, one through read
channel A (port 1) and one through read channel B (port 0). Every write
uses port 0.

In the tables below, "slot k" is the pair x(k+1), u(k) for k = 0 .. N-1, and
"state part" and "input part" are its 8 and 4 elements. Unused rows and
columns of a problem smaller than full size are held as zero words, so a
problem of any size uses the same map.

The used words of each macro are listed below. Each ``ipm_sram`` must be
instantiated with WORDS_USED set to the figure of its macro, and the
reference model reports any access outside the regions of this section as a
program error.

=========  ==========  ================================================
Macro      WORDS_USED  Contents
=========  ==========  ================================================
dyn0       504         rows 0 to 3 of [B(k) A(k)], bounds
dyn1       480         rows 4 to 7 of [B(k) A(k)]
ctg0       448         c(k), gain rows
ctg1       496         cost-to-go rows, Q(N), linear costs, reciprocal
                       products
itr0       488         iterate, barrier terms, elimination scratch
itr1       376         Newton point, duals, scalars
=========  ==========  ================================================

The six macros hold 2,792 used words of 3,072.

5.2 Dynamics pair
=================

Row r of [B(k) A(k)] is 12 words: B(k)(r, 0..3) in words 0 to 3 and
A(k)(r, 0..7) in words 4 to 11. The regions are listed below.

=====  =========  =======================================================
Macro  Words      Contents
=====  =========  =======================================================
dyn0   0..479     row r (0..3) of stage k (0..9) at 48k + 12r
dyn0   480..487   xmin
dyn0   488..491   umin
dyn0   492..499   xmax
dyn0   500..503   umax
dyn1   0..479     row r (4..7) of stage k at 48k + 12(r - 4)
=====  =========  =======================================================

The host loads A(0) into the stage 0 rows. The prologue forms c'(0) from it
and then writes zeros over the A(0) words (section 2.1).

5.3 Factor pair
===============

The gain rows of stage k are the four input rows of [-K(k) -kff(k)], 9
words each. The cost-to-go rows [P(k+1) w(k)] are rewritten by every stage
of the factor sweep after the stage has read them, so one copy serves the
whole sweep. The regions are listed below.

=====  =========  =======================================================
Macro  Words      Contents
=====  =========  =======================================================
ctg0   0..7       c(-1), zero
ctg0   8..87      c(k) at 8 + 8k, k = 0..9, with c'(0) after the prologue
ctg0   88..447    gain row j of stage k at 88 + 36k + 9j: -K(k)(j, 0..7),
                  then -kff(k)(j)
ctg1   0..71      cost-to-go row a at 9a: P(a, 0..7), then w(a)
ctg1   72..135    Q(N), row-major, 8 words a row
ctg1   136..255   slot k at 136 + 12k: q(k+1) (8), then r(k) (4)
ctg1   256..495   slot k at 256 + 24k: 1/(sl lambda_l) of the state and
                  input parts, then 1/(su lambda_u) of both parts
=====  =========  =======================================================

At load, ctg0 words 88 to 287 hold the two start tables that the prologue
reads once, before the first gain row is written. Row t of the lane 0 table
(word 88 + 25t) holds the 25 persistent words of PE t, and row t of the
lane 1 table (word 188 + 25t) those of PE t + 4: R row t (4 words, zero in
lane 1), Q row g (8), identity row g (8), 1.0, xmin(g), umin(t), xmax(g) and
umax(t), where g is the PE and the input bounds are zero in lane 1.

5.4 Iterate pair
================

The iterate and the Newton point use the layout that the solution stream
reads: x(k)(i) at word 12k + i for k = 0..10 and u(k)(j) at word
12k + 8 + j for k = 0..9. The regions are listed below.

=====  =========  =======================================================
Macro  Words      Contents
=====  =========  =======================================================
itr0   0..131     iterate, with the measured state as x(0)
itr0   132..395   barrier terms: D of x(k) at 132 + 24k, g of x(k) at
                  144 + 24k, D of u(k) at 140 + 24k, g of u(k) at
                  152 + 24k
itr0   396..415   pivot reciprocal of step j, row i, at 396 + 4j + i
itr0   416..487   Schur products S(a, b) at 416 + 9a + b
itr1   0..131     Newton point, same layout as the iterate
itr1   132..371   slot k at 132 + 24k: lambda_l of the state and input
                  parts, then lambda_u of both parts
itr1   372        alpha of the last step
itr1   373        mu of the iterate
itr1   374        1 / (2 N (nx + nu))
itr1   375        sigma_mu of the direction being solved
=====  =========  =======================================================

5.5 Load image
==============

The host writes every word of the regions below before each solve,
with zeros in the rows and columns beyond the problem's size. Words written
by the program need no load, except the initial values that the first
iteration reads.

=====  ==========================  ============================================
Macro  Words                       Value at load
=====  ==========================  ============================================
dyn0   0..503                      [B(k) A(k)] rows 0 to 3, zero for k >= N,
                                   and the bounds
dyn1   0..479                      [B(k) A(k)] rows 4 to 7, zero for k >= N
ctg0   0..87                       c(-1) = 0, c(k), zero for k >= N
ctg0   88..287                     start tables
ctg1   72..255                     Q(N), linear costs, zero beyond N
ctg1   256..255 + 24N              reciprocal products, zero
itr0   0..7                        x(0)
itr0   8..12N+7                    iterate: centre of the box for x(1..N)
                                   and u(0..N-1), zero beyond the sizes
itr0   132..139, 144..151          D and g of x(0), zero
itr1   0..12N+7                    Newton point, zero
itr1   132..131 + 24N              duals, 1.0 for every bounded element,
                                   zero beyond the sizes
itr1   372..375                    0, mu of the initial point,
                                   1 / (2 N (nx + nu)), 0
=====  ==========================  ============================================

A full-size problem is 2,156 load beats and the smallest is 1,508. The mu of
the initial point is sum(zmax - zmin) over the bounded elements of one slot,
divided by 2 (nx + nu), rounded to FP32.
