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
the stage matrices and the bounds. The factor pair holds the cost-to-go
matrices P(1) to P(10), Q(N), the gain rows and the linear costs. The
iterate pair holds the iterate, the Newton point, c(k), the inverse input
blocks, the duals and the reciprocal products. Each matrix is split by rows
or by halves so that one element can read two words of it, one through read
channel A (port 1) and one through read channel B (port 0). Every write
uses port 0.

In the tables below, "slot k" is the pair x(k+1), u(k) for k = 0 .. N-1, and
"state part" and "input part" are its 8 and 4 elements. Unused rows and
columns of a problem smaller than full size are held as zero words, so a
problem of any size uses the same map. Every region starts at a fixed word
for every N, and a stage index k adds a fixed stride.

The used words of each macro are listed below. The top's simulation check
holds every program read and write of a macro below its WORDS_USED figure,
and the reference model reports any access outside the regions of this
section as a program error. The host may load any word, spare words
included. The figures are the highest used word plus one, because the
regions of every macro are contiguous from word 0.

=========  ==========  =====  ===========================================
Macro      WORDS_USED  Spare  Contents
=========  ==========  =====  ===========================================
dyn0       504         8      rows 0 to 3 of [B(k) A(k)], bounds
dyn1       480         32     rows 4 to 7 of [B(k) A(k)]
ctg0       512         0      P(k+1), Q(N) rows 0 to 3
ctg1       512         0      gain rows, linear costs, Q(N) rows 4 to 7
itr0       504         8      iterate, Newton point, c(k), inverse input
                              blocks
itr1       481         31     duals, reciprocal products, 1 / (2 N (nx + nu))
=========  ==========  =====  ===========================================

The six macros hold 2,993 used words of 3,072. The factor pair is full, so
a further per-stage quantity needs a new split of the map.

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
and then writes zeros over the A(0) words (algorithm specification, section
2.1).

5.3 Factor pair
===============

P(k+1) is symmetric, and it is stored as the PEs read it: rows 0 to 3 in
full and the lower right 4 x 4 block. Rows 4 to 7 of the left half are read
as columns of rows 0 to 3. The factor sweep writes P(k+1) in stage k and
keeps it for the rest of the iteration, so the corrector sweeps read the
same matrices. The gain rows of stage k are the four input rows of
[-K(k) -kff(k)], 9 words each. The corrector backward sweep writes its own
feed-forward term over word 8 of each row. The regions are listed below.

=====  =========  =======================================================
Macro  Words      Contents
=====  =========  =======================================================
ctg0   0..319     P(k+1)(a, b), a = 0..3, at 32k + 8a + b, k = 0..9
ctg0   320..479   P(k+1)(4 + m, 4 + b) at 320 + 16k + 4m + b
ctg0   480..511   Q(N) rows 0 to 3, 8 words a row
ctg1   0..359     gain row j of stage k at 36k + 9j: -K(k)(j, 0..7), then
                  -kff(k)(j)
ctg1   360..479   slot k at 360 + 12k: q(k+1) (8), then r(k) (4)
ctg1   480..511   Q(N) rows 4 to 7
=====  =========  =======================================================

At load, ctg1 words 0 to 199 hold the two start tables that the prologue
reads once, before the first gain row is written. Row t of the lane 0 table
(word 25t) holds the 25 persistent words of PE t, and row t of the lane 1
table (word 100 + 25t) those of PE t + 4: R row t (4 words, zero in lane 1),
Q row g (8), identity row g (8, the unit row of PE g at every size), 1.0,
xmin(g), umin(t), xmax(g) and umax(t), where g is the PE and the input
bounds are zero in lane 1.

5.4 Iterate pair
================

The iterate uses the layout that the solution stream reads: x(k)(i) at word
12k + i for k = 0..10 and u(k)(j) at word 12k + 8 + j for k = 0..9. The
Newton point uses the same layout 120 words higher, so x+(0) falls on x(10).
x+(0) is only ever multiplied by the zero gains and the cleared A(0) of
stage 0, so it needs no words of its own. The regions are listed below.

=====  =========  =======================================================
Macro  Words      Contents
=====  =========  =======================================================
itr0   0..127     iterate, with the measured state as x(0)
itr0   128..247   Newton point: u+(k) at 128 + 12k, x+(k) at 120 + 12k;
                  factor sweep scratch in between (below)
itr0   248..327   c(k) at 248 + 8k, with c'(0) after the prologue
itr0   328..503   stage slot k at 328 + 16k, k = 0..10 (below)
itr1   0..239     slot k at 24k: lambda_l of the state and input parts,
                  then lambda_u of both parts
itr1   240..479   slot k at 240 + 24k: -1/(s_f lambda) of the current
                  iterate (algorithm section 2.2) in the same order,
                  replaced by the dual step of the corrected direction in
                  the corrector forward sweep
itr1   480        1 / (2 N (nx + nu))
=====  =========  =======================================================

The Newton point holds the affine point from the predictor forward sweep
until the corrector forward sweep replaces it, slot by slot, with the
corrected point. While the factor sweep runs it holds no point, and its
words serve as scratch. The scratch words are listed below.

=====  =========  =======================================================
Macro  Words      Contents
=====  =========  =======================================================
itr0   128..199   Schur products S(a, b) at 128 + 9a + b
itr0   200..219   pivot reciprocal of step j, row i, at 200 + 4j + i
itr0   220..227   w(k) of the stage in progress
=====  =========  =======================================================

A stage slot holds data of different phases in turn. The contents are
listed below.

===============  ========================================================
Words of slot k  Contents
===============  ========================================================
0..15            H(k)^-1 rows, 4 words a row, from the factor sweep
0..7             w'(k-1) from the corrector backward sweep, after H(k)^-1
                 is spent
8..15            (H^-1 M)'h' of stage k-1 as scratch, then the costate of
                 x(k) from the pass after the last iteration
===============  ========================================================

Slot 10 holds no H^-1. It takes w'(9), the scratch of stage 9 and the
costate of x(10).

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
ctg0   480..511                    Q(N) rows 0 to 3
ctg1   0..199                      start tables
ctg1   360..511                    linear costs, zero beyond N, and Q(N)
                                   rows 4 to 7
itr0   0..12N+7                    x(0), then a start point inside the box
                                   for x(1..N) and u(0..N-1) (its centre
                                   by default), zero beyond the sizes
itr0   120..127                    zero when N < 10
itr0   128..12N+127                Newton point, zero
itr0   248..327                    c(k), zero for k >= N
itr1   0..24N-1                    duals, positive (1.0 by default) for
                                   every bounded element,
                                   zero beyond the sizes
itr1   240..240+24N-1              dual steps, zero
itr1   480                         1 / (2 N (nx + nu))
=====  ==========================  ============================================

The zero Newton point and dual steps make the first update an exact copy of
the loaded iterate, because the step length starts at zero.

5.6 Work space of the reformulated iteration
============================================

The formulation of section 7.8 of the program specification keeps P(k) in
the PEs and stores instead, for every stage, K(k)', kff(k) and H(k)^-1, 52
words a stage, and for every bounded element the corrector's gradient
terms a and v. The load image of section 5.5 stays as it is, word for
word, because the host's software writes it. A solve may overwrite a
loaded word after its last read (interface specification, section 6.4), so
the start tables become work space once the prologue has read them. The
planned use of every macro is listed below. The first program of the
correction solve (program specification, section 7.9.9) uses it, and its
costate pass stores the costate in spare words of the factor pair.

=====  =========  ============================================  ===============
Macro  Words      Contents                                      Source
=====  =========  ============================================  ===============
dyn0   0..503     [B(k) A(k)] rows 0 to 3, bounds               load image
dyn1   0..479     [B(k) A(k)] rows 4 to 7                       load image
ctg0   0..239     K(k)' rows 0 to 5 at 24k, 4 words a row       factor sweep
ctg0   240..359   a of slot k at 240 + 12k                      predictor
ctg0   360..399   costate(k)(g), g = 0 to 3, at 356 + 4k + g    costate pass
ctg0   400..479   spare
ctg0   480..511   Q(N) rows 0 to 3                              load image
ctg1   0..39      kff(k) at 4k, over the start tables           factor sweep
ctg1   40..199    H(k)^-1 at 40 + 16k, by columns               factor sweep
ctg1   200..239   kff'(k) at 200 + 4k                           corrector
ctg1   240..319   K(k)' rows 6 and 7 at 240 + 8k                factor sweep
ctg1   320..359   costate(k)(g), g = 4 to 7, at 312 + 4k + g    costate pass
ctg1   360..511   linear costs, Q(N) rows 4 to 7                load image
itr0   0..127     iterate                                       load image
itr0   128..247   Newton point                                  load image
itr0   248..327   c(k)                                          load image
itr0   328..447   v of slot k at 328 + 12k                      predictor
itr0   448..503   scratch                                       program
itr1   0..239     duals                                         load image
itr1   240..479   dual steps, and the reciprocals of slot k at  load image
                  240 + 24k between the factor sweep and the
                  corrector forward sweep
itr1   480        1 / (2 N (nx + nu))                           load image
=====  =========  ============================================  ===============

The factor pair holds 760 stored words and 80 spare. K(k)' is split so
that 24 of the 28 store elements of a factor stage write both macros of the
pair. The correction term a goes to the factor pair, where the image keeps
the linear costs that it corrects, and v, a barrier term, to the iterate
pair. The reciprocals of slot k share words with its dual steps. The
corrector forward sweep reads them before it writes the dual steps of the
same slot, and the next factor sweep reads the dual steps before it writes
the reciprocals. The Newton point and the dual steps stay in the iterate
pair, where the image puts their zeros, so that the first update reads
loaded words.

The formulation of section 7.7, which section 7.8 replaces, stored
P(k) c(k - 1) at ctg0 320 + 8k and all of K(k)' in ctg0, and kept its
reciprocals in itr1 between a separate update pass and the corrector
forward sweep.
