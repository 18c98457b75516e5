.. ===========================================================================
.. program.rst
.. Solver program, stage schedules and iteration cycle table
.. ===========================================================================

=========================================
7. Program
=========================================

7.1 Structure
=============

The solver program implements the method of section 2 in 454 of the 512
instructions of ``ipm_seq_rom`` and uses four program constants. It is
written by the program generator in ``model/`` and checked cycle by cycle by
the reference model, which also writes the ROM and the test cases. The
program runs as follows:

1. Prologue: load the persistent register-file words, form c'(0), clear
   A(0), set the step length S1 to zero and form the floor factors of
   section 7.2.
2. ITSTART, then the update pass over slots 0 to N-1. It applies the step
   of the previous iteration (none in the first, where the step length is
   zero), writes the reciprocal products of the new iterate, and computes
   mu into S0.
3. The factor sweep: KSET to N-1, the terminal stage, then a loop of a
   tail and a head per stage, with the KLOOP between them (section 7.4).
4. The predictor forward sweep over stages 0 to N-1, then the affine step
   length.
5. Centring: mu_aff and sigma mu into S2.
6. The corrector backward sweep, with the same loop structure as the factor
   sweep.
7. The corrector forward sweep with the dual steps, then the step length
   into S1.
8. CHECK S0 < TOL and ITER, which returns to step 2 until the solve has
   converged or the iteration limit is reached.
9. The costate pass over stages 0 to N-1, then HALT.

The iterate left in the iterate macro at HALT is the one whose mu was
checked, so the direction computed by the last iteration is not applied.
ITERATIONS counts the factorizations. The method never reads the costate,
so it is formed once, after the last iteration, from the corrected point,
w'(k) and P(k+1) that the last iteration leaves in place.

The program constants are listed below.

=====  ==============  ================================================
Index  Value           Use
=====  ==============  ================================================
0      2^-26           floor factors of the bounds
1      2^-126          least slack floor
2      -1.0            t - 1, and the floor of the affine ratio minimum
3      -0.95           -eta, floor of the corrector ratio minimum
=====  ==============  ================================================

The scalar registers of ``ipm_step`` hold the values below between phases.
Each is written from a reduction result. A command with one enabled tile
passes its value through the sum unchanged, and the prologue clears S1 with
a command that enables no lane, whose sum is -0.0.

========  ===========================================================
Register  Contents
========  ===========================================================
S0        mu of the iterate, from the update pass
S1        step length of the last corrected direction, zero at start
S2        sigma mu of the direction being solved
========  ===========================================================

7.2 Register-file use
=====================

Words 0 to 24 of every PE are loaded by the prologue from the two start
tables of section 5 and kept for the whole solve. Words 25 to 63 are reused
by each phase. The persistent words are listed below.

=========  ================================================================
Words      Contents
=========  ================================================================
0..3       row j of R in input PE j, zero in lane 1
4..11      row g of Q
12..19     row g of the 8 x 8 identity
20         floor factors 1, -2^-26, 2^-26 and 0 in tiles 0 to 3 of
           lane 0, and 0 in lane 1, formed over the 1.0 of the start tables
21..24     xmin(g), umin(j), xmax(g), umax(j)
=========  ================================================================

The floor factors let the four tiles of lane 0 form the terms of the
floored slack of algorithm section 2.2 in one element. For each bounded
element, tile 0 forms the slack and tiles 1 to 3 copy the bound, and the
factors then give s, 2^-26 b, -2^-26 b and 0, each plus 2^-126. The
reciprocal step multiplies each term by -lambda and takes the MIN over the
tiles in the reduction, so the pivot unit returns -1/(s_f lambda). The
update pass stores this negated reciprocal product, and every step that
reads it negates its product.

The register file limits the schedule more than the instruction set does.
In the factor head, the A and B columns, F', G', the augmented rows
[H M h I] and the copy of M need 57 words against the 39 free words, so
they overlay one another in order, and E cannot be formed in the pivot
waits of the elimination.

7.3 Scheduling rules
====================

The sequencer has no interlock, so the generator places every instruction
after the latencies below, counted in expansion cycles between the elements
that produce and use a value.

==================================================  =======================
Dependency                                          Distance
==================================================  =======================
register file, command to command                   6 or more
reduction result as broadcast (codes 1, 2)          exactly 12
pivot result as broadcast (code 5)                  exactly 28
reduction result to scalar register, to broadcast   13 or more
SRAM write from a reduction, to a read              15 or more
SRAM write from the pivot unit, to a read           31 or more
==================================================  =======================

An instruction whose count is nx or nu is taken at its shortest length
when a later wait is computed, so a smaller problem never shortens a
distance below its limit. An exact distance is used only across
instructions of fixed length. The elements of one instruction that update
one register-file word are at least 6 apart, which is why the matrix
products run over fixed counts on the zero-padded rows of section 5. The
pivot operations, the barrier reciprocals and the ratio test are bounded by
nx and nu, so no unused row or column reaches them.

A row of the elimination passes through the reduction network and comes
back exactly 12 cycles later, so a row of more than 12 columns is sent in
two parts.

Two results must never be written to one scalar register at the same edge.
A pivot result reaches its register 16 cycles after a reduction result of
the same launch cycle, so elements 16 cycles apart must not both write one
scalar register from the pivot unit and the reduction.

Inside a loop the generator issues independent chains of dependent steps
with a list scheduler. A step is placed after the previous step of its own
chain and after the steps of other chains that it names as its needs, and
at each point the step that can start first is issued, a tie going to the
chain listed first. The scheduler derives the register-file, SRAM and
scalar words that every step reads and writes. When two chains share a word
(read after write, write after read or write after write) and the needs do
not order the two steps, directly or through other steps, the program is
not built. Any order of the chains that passes the checks below therefore
gives the same results bit for bit, and every value is formed by the operations and in the order of
section 2.6 of the algorithm specification. The self-test builds the
program with the chains of every scheduled loop reversed and in two
shuffled orders, and compares all six memories after one iteration with
those of the shipped program, at (8, 4, 10) and at (3, 2, 3).

Every run of the reference model checks the schedule: a register-file read
of a word whose write is in flight, two accesses to one macro port in one
cycle, two writes of one scalar register at one edge, an SRAM read of a
word whose write is in flight, an access outside section 5 and, on a
machine started clean, any use of a word that was never written are
reported as program errors. A sweep of the program over every
nx and nu with N = 1, 2 and 3 (and N = 10 for a third of the pairs), two
iterations each, 107 runs in all (``model/selftest.py --sweep``), gave no
program error and no error stop.

7.4 Stage schedules
===================

The factor sweep runs KSET to N-1, the terminal stage and then a loop of
tail and head. The KLOOP at the end of the head lowers k, so the tail that
follows finishes stage k+1. It forms the barrier terms of slot k, P(k+1)
and w(k), and the head of stage k takes the input barrier terms of u(k)
from the register file. The corrector backward sweep uses the same order,
with its tail and head in one schedule.

The table below gives one pass of the factor sweep loop at full size
(nx = 8, nu = 4, N = 10), as measured by ``model/schedule.py`` in the
second iteration of random problem 5. Waits are counted in the group that
they follow.

======  ======  ===========================================================
Cycle   Length  Group
======  ======  ===========================================================
     0      40  loads of the duals, reciprocal products and z of slot k
    40      67  barrier terms, E + D, W9, K c and the W c products
   107      58  Schur products M' H^-1 [M h], with the W c sums and w(k)
   165      32  B(k) columns, in the SRAM wait
   197      56  P(k+1) and w(k) stores
   253      37  A(k) columns, pivot reciprocals cleared
   290     222  A'P, B'P and E, with A'w and B'w in place of the columns
   512     113  [H M h I]
   625     255  Gauss-Jordan elimination
   880      21  square roots and scaled rows
   901      53  stores of the gains and H(k)^-1, KLOOP
======  ======  ===========================================================

The elimination waits 81 cycles on the pivot unit and 34 cycles on the
alignment of the second parts of its rows. The reciprocal of the next pivot
is sent after the first part of a row, so the second part runs in the wait
for that pivot, and the final pivots' reciprocals are loaded in the
alignment of the last row. The loop lengths of all phases, measured by
``model/schedule.py``, are listed below with the cycles spent in WAIT
instructions. ``model/schedule.py --instructions`` lists every instruction
of each loop.

=======================================  ======  =====
Loop                                     Cycles  Waits
=======================================  ======  =====
update pass, one slot                    185     12
factor sweep, one stage                  954     136
predictor forward sweep, one stage       237     29
corrector backward sweep, one stage      358     44
corrector forward sweep, one stage       305     45
=======================================  ======  =====

7.5 Iteration cycle table
=========================

The cycle counts of a full-size iteration are listed below with the floors
that the program's own work sets in each phase. The measured cycles run
from ITSTART to ITER on the problem of section 7.4, as ``model/schedule.py``
gives them. The other columns are counted from the elements that the
program issues in the same iteration, and the table is generated by
``model/floors.py``:

* Issued: elements, one a cycle, which is the floor of the program as it
  stands.
* PE ops: multiply-adds and MIN operations of the enabled lanes over the 8
  PEs, register-file loads and pass-throughs not counted.
* Reduction: elements with a partial sum, one a cycle.
* Broadcast: cycles in which the busier lane carries a data word, that is a
  reduction result, SRAM read data or a pivot result.
* SRAM port: accesses of the busiest port of the six macros.
* Chain: the longest dependency path through the phase with the distances
  of section 7.3 and unlimited issue.

The budgets sum to 6,500 cycles, which leaves 500 cycles of the 7,000-cycle
requirement as margin.

.. table generated by model/floors.py, second iteration of random problem 5 at 8, 4, 10

==============================================  ========  ======  ======  =========  =========  =========  =====  ======
Phase                                           Measured  Issued  PE ops  Reduction  Broadcast  SRAM port  Chain  Budget
==============================================  ========  ======  ======  =========  =========  =========  =====  ======
update, reciprocal products and mu                 1,942   1,731     885        602        962        640    121     500
factor sweep with the predictor backward sweep     9,613   8,224   4,865      2,460      5,572      1,312  3,116   3,700
predictor forward sweep and step                   2,429   2,081     659        122      1,482        480    818     800
centring, corrector sweeps and step                6,782   5,746   1,820        566      3,845        880  1,683   1,500
iteration                                         20,766  17,782                                                   6,500
==============================================  ========  ======  ======  =========  =========  =========  =====  ======

The requirement of at most 7,000 cycles a full-size iteration is not met.
Every phase issues more elements than its budget, so no schedule of this
program can meet the budgets. The waits left between the issued elements
and the measured cycles come to 2,984 cycles, 1,150 of them in the
elimination. The broadcast floor of every phase is also above its budget,
because every operand that differs between PEs reaches the register files
as one word a lane a cycle and every stage reloads its matrices. Each phase
therefore needs fewer elements: operands kept in the register files across
phases, more than one word a lane on the broadcast path, or input-row work
on both lanes. The PE operations alone come to 8,229 cycles an iteration,
above the requirement, although part of them run in lane 1 on zero columns
(B'P and [H M]). The factor sweep's dependency chain alone takes 3,116
cycles of its 3,700-cycle budget.

The first program of this solver took 16,097 cycles, with one solve an
iteration and no stored P(k). The program with stored P(k) and Mehrotra
correction took 23,896 cycles. The list scheduler of section 7.3 brought
it to 22,326 cycles, forming the costate once after the last iteration to
21,296 cycles, and a finer schedule to 20,766 cycles (run records iteration
attempt 1, 2 and 5). Two datapath changes were measured in the model only,
on the 21,296-cycle program: a pivot latency of 4 cycles instead of 16
saved 510 cycles, and register files of 128 words 460 (run records
iteration attempt 3 and 4). The third datapath change gave each tile four
lanes (16 PEs), with lanes 2 and 3 sharing the register files of lanes 0
and 1 and running the next element of the same instruction, so that one
cycle carries two elements. Measured in the model on the present program,
it took the iteration from 20,766 to 15,052 cycles with every result
unchanged bit for bit (run record iteration attempt 6). Only 6,104 of those
cycles carry two elements. SRAM writes, one a cycle, take 3,160, loads that
read both channels of one macro 1,640, and the waits of the dependency
chains and the pivot unit 3,374. The tile would grow from 22,196 to about
44,900 synthesized cells, by estimate. Its record names what it would
also need: stores to two macros a cycle, a factorization that forms P(k) in
the register files, and the deeper register files and shorter pivot path of
attempts 3 and 4. All but the factorization were added to it one at a
time in the model (run record iteration attempt 7): stores to two macros a
cycle, with reads free to take either port of their macro, took the
iteration to 13,608 cycles, a pivot latency of 4 cycles to 13,097 and
register files of 128 words to 11,952, for a tile of about 69,900 cells by
estimate, above its ceiling. The program then expands its elements in
9,794 cycles, so even with every element paired and no wait it would take
at least 9,031 cycles. This family of datapaths, in which every operand
that differs between PEs reaches a register file as one broadcast word a
lane a cycle, therefore does not reach 7,000 cycles, and the requirement
needs another formulation of the sweeps with fewer elements. The other
steps taken so far are listed below.

* The symmetric store of P(k+1) forms 56 Schur products and writes 56 words
  a stage, against 72 for full rows.
* The update pass writes its reciprocals without waiting for them, and
  its loads that share the write port come last.
* The B(k) columns of the next head are loaded in the SRAM wait after the
  Schur products.
* The elimination sends the next pivot's reciprocal after the first part of
  each row, and needs no wait after the pivot factors.

The problem of the first test case converges in 9 iterations at the reset
TOL (188,210 solve cycles in the model). Its test case uses a TOL of 0.5
and converges in 3 (section 7.6).

7.6 Test cases
==============

The case generator writes the ROM and the cases of ``tests/cases`` from the
same program, and ``index.txt`` lists the cases in the order in which they
must run. A case marked "none" runs after the previous case without a
reset, and the generator asserts that its expected output equals the same
problem run from a clean state. Each case NAME has the files below.

=============  ==========================================================
File           Contents
=============  ==========================================================
NAME.cfg.hex   8 words: SIZE, TOL, load beats, solution beats with the
               status beat, expected STATUS, SOLVE_CYCLES, ITER_CYCLES,
               bit 0 set when the solution values are compared
NAME.ld.hex    load beats, 16 hex digits each
NAME.sol.hex   expected solution beats, 16 hex digits each
=============  ==========================================================

SOLVE_CYCLES counts from the cycle in which address 0 executes to the HALT
cycle, both included. After an error stop it counts to the cycle in which
the error reaches the sequencer (T + 8 for a tile, T + 11 for the
reduction, T + 27 for the pivot unit), in which no element is expanded. A
full-size problem is 2,177 load beats and the smallest is 1,537. The cases
are listed below, with the cycles written by ``model/gen_cases.py``. TOL
is the reset value (0x3727C5AC) or 0.5 (0x3F000000), under which
``full_a``, ``pair_small`` and ``after_error`` converge in three, two and
two iterations, against nine, six and six at the reset value.

==================  ===========  =====  =====  ========  ============  ===========
Case                Size         Limit  TOL    STATUS    SOLVE_CYCLES  ITER_CYCLES
==================  ===========  =====  =====  ========  ============  ===========
full_a              8, 4, 10     30     0.5    0000030a  63,614        20,766
full_b              8, 4, 10     2      reset  00000202  42,848        20,766
full_c              8, 4, 10     2      reset  00000202  42,848        20,766
size_1_1_1          1, 1, 1      30     reset  0000060a  14,420        2,340
size_1_4_1          1, 4, 1      30     reset  0000060a  14,618        2,373
size_8_1_10         8, 1, 10     2      reset  00000202  42,188        20,436
size_5_3_7          5, 3, 7      2      reset  00000202  29,896        14,446
pair_full           8, 4, 10     1      reset  00000102  22,082        20,766
pair_small          5, 3, 4      30     0.5    0000020a  17,524        8,416
error_pivot         4, 2, 3      30     reset  00000036  2,708         0
error_tile          3, 2, 2      30     reset  00000016  970           0
after_error         2, 1, 2      30     0.5    0000020a  9,116         4,316
iteration_limit     3, 2, 3      2      reset  00000202  13,262        6,337
restart_unloaded    3, 2, 3      2      reset  00000036  1,745         0
reduction_overflow  8, 1, 1      2      reset  00000026  498           0
reduction_large     8, 1, 1      2      reset  00000202  5,144         2,382
tiny_state          8, 1, 1      2      reset  00000202  5,144         2,382
fma_corners         6, 1, 1      2      reset  00000202  5,120         2,370
short_solve         1, 1, 1      1      reset  00000102  2,720         2,340
scaled_box          1, 1, 1      30     reset  0000070a  16,760        2,340
==================  ===========  =====  =====  ========  ============  ===========

At every size, ITER_CYCLES = 376 + 1964 N + 6 N (nx - 1) + 11 N (nu - 1),
and a solve that ends at HALT takes SOLVE_CYCLES = ITERATIONS x ITER_CYCLES
+ 276 + 104 N.

restart_unloaded sends no load and starts the size of iteration_limit once
more, right after it, on the words that its solve left behind (section 6.4
of the interface specification). The solve stops with error code 3 (the
square root), and its STATUS, SOLVE_CYCLES and beat count are compared. Its
values are not, since the specification leaves them open.

fma_corners brings FMA operands that the random problems never produce into
the prologue, where c'(0) = A(0) x(0) + c(0) is formed. x(0) holds
1 + 2^-21 in element 0 and 2^100 in element 1, and column 1 of A(0) is zero
except in row 1. Rows 1, 4 and 5 hold one A(0) word each, take no input and
have a box of -1 to 1, so their results reach x(1) and the solution stream
unchanged. The rows that carry the corner cases are listed below.

===  ===================  ================  ====================================
Row  A(0)                 c(0)              FMA operands
===  ===================  ================  ====================================
0    random (0.44)        2^-110            addend 2^-110 against a product
                                            near 0.44, an alignment shift of
                                            135 places
1    1.5 x 2^-126 in      random            operand A with exponent field 1,
     column 1                               product 1.5 x 2^-26
4    1.0 in column 0      -(1 - 2^-19)      19 leading bits cancel
5    1 + 2^-23 in         -(1 + 5 x 2^-23)  the product minus its own rounded
     column 0                               value, which leaves 2^-44
===  ===================  ================  ====================================

full_a to full_c are distinct problems and run back to back. Their loads
carry distinct words wherever the load format allows, so that a word
written to the wrong address changes the result: the upper triangles of Q,
Q(N) and R are raised by 2^-16 of their value, and the start point and the
start duals differ from slot to slot inside the bounds. The words that
still repeat in each of the three loads are fixed by the format of
section 5 and are listed below, as counted by ``model/load_words.py``.

==========================================  =====  ==========================
Words                                       Count  Reason
==========================================  =====  ==========================
identity rows of the start tables           62     used as exact 0 and 1
1.0 of the start tables                     8      constant
lane 1 zeros of the start tables            24     zero by the format
bounds, held again in dyn0                  24     one value, two copies
Newton point, zero                          120    multiplied by the cleared
                                                   step length
dual steps, zero                            240    multiplied by the cleared
                                                   step length
==========================================  =====  ==========================

The Newton point and the dual steps reach the result only through the
first update, which multiplies them by S1 = -0.0, so no word map can make a
mis-addressed word among them visible.

The targets run of the testbench (verification chapter, section 8.4) holds
each full-size load to the load image of section 5.5. It takes from the
memory map the 481 words whose value the format fixes. These are the 478
words of the table above, the first zero and the first 1.0 of the start
tables, which the table does not count as repeats, and the word
1 / (2 N (nx + nu)). Each must hold its value, which is 0 or 1.0 in the
identity rows, 1.0, zero in lane 1, the dyn0 bound that a start-table bound
copies, zero in the Newton point and dual steps, and 1/240 rounded to FP32.
The other 1,696 words must differ from one another and from 0, 1.0 and
1/240, and every word of the image must be written exactly once. The three
loads pass. ``model/load_words.py --probe 60``
sent 60 words of ``full_b``, drawn at random, one at a time to another
address of their macro, on a machine whose words all start at zero. The
solution stream changed for 49 of them. The 11 that left it unchanged were
zeros of the dual steps (8), the Newton point (2) and an identity row (1).

error_pivot has R = -5 I, so the input block is not positive definite and
the solve stops with code 3. error_tile has an infinity in A(1) and stops
with code 1. In both, only the status beat is compared. after_error runs
without a reset after error_tile, so it starts from the state that an error
stop leaves. short_solve runs one iteration, so its stream carries the
start point that the first update copies, and it serves the runs that need
the shortest solve that ends without an error. The cases of the table
total 353,225 solve cycles. The solution stream carries x and u only, so
the cases do not compare the costate. The self-test compares it with the dense reference (section 2.7
of the algorithm specification).

scaled_box holds a problem in units of f = 2^-30: x(1) = x(0) + u(0) with
x(0) = 3f, the box -2f to 2f on x and -f to f on u, Q = Q(N) = 1/f^2,
R = 0.1/f^2, no linear costs, the start point 0 and start duals of 1/f.
Its solution has u(0) near -f and x(1) near 2f, so a slack of each bound
comes down to about one unit in the last place of z. It converges in 7
iterations with u(0) = -0.9999997 f, as the same problem does with f = 1.
Besides comparing the beats, the sizes run of the testbench checks that
every u and x value of the solution lies inside the bounds of its load.

The reset_clk run of the testbench asserts ``rst_n`` a fixed number of clk
cycles after START in reduction_overflow and in short_solve (verification
chapter, section 8.4), to land in the prologue and in the factor sweep.
Each time it writes the cases, the case generator runs both on the model
and stops with an error unless every model cycle within 4 of the bench's
cycle less one executes an address of that phase, a cycle inside a WAIT
counting for the WAIT. The prologue runs from address 0 to the first
ITSTART and the factor sweep from its KSET to the first instruction of the
predictor forward sweep, as the generator's labels mark them.

7.7 Reformulated iteration
==========================

The program of sections 7.1 to 7.5 cannot meet the 7,000-cycle requirement
(section 7.5). This section gives a new formulation of the factor sweep
with its floors. It has an element schedule in ``model/formulation.py``
and no program. Under the rules of its review it misses the budgets (end
of this section), and so does the change of its solves in section 7.8.

The factor sweep keeps row i of P(k+1) in PE i. Each stage broadcasts the
rows of [B(k) A(k)] and c(k) once, so every PE forms its own rows of
P(k+1) [B A] and P(k+1) c(k), and PE j keeps row j of [B A] as it passes.
The distinct entries of [B A]' P(k+1) [B A] and [B A]' w(k) return as
eight-input sums, H first, each complete with its addend and kept by the
PEs that use it. The input block is factored as H = U' diag(r) U in every
PE at once, with each reciprocal from the pivot unit and d > 0 tested for
the error code 3. The state rows are eliminated in place, which leaves
P(k) in the PEs, so P(k) is not stored. K(k)', kff(k) and H(k)^-1 come
from back substitution and are stored with P(k) c(k - 1) for the solves.
In the vector phases each bounded element stays in one PE (state g in PE
g, input j in PE 4 + j), and the forward and backward products are
eight-input sums of the products held by the PE of each column. The update
pass takes one reciprocal an element, 1/(s_l s_u), which the review found
too narrow (DR-40 and DR-41), so the figures under its rules take two.

The formulation needs the datapath changes below. The cell figures are
estimates from section 9.11 of the physical specification.

========================================================  ===========  ==========
Change                                                    Level        Cells
========================================================  ===========  ==========
eight-input sum over both lanes, round trip of 7 cycles   top          +5,000
second register-file write of the own lane's broadcast    tile         +8,200
register files of 128 words                               tile         +12,200
partial sum of the B-port word when B is the broadcast    tile         +200
addend select and xor addressing of the register files    tile         +300
a broadcast word for each tile and lane, four reads       top          +2,500
two SRAM writes an element                                top          +600
pivot test in place of the square root                    top          -5,000
wider instructions for the masks and modes                top          +3,000
========================================================  ===========  ==========

The tile then comes to about 43,000 cells against its ceiling of 52,500,
and the top's own logic to about 43,000 against 48,000.

The floors of the formulation are listed below, as scheduled by
``model/formulation.py`` at commit fe75ae6 at full size. Cycles run from
the first to the last element of the phase, issued elements are the
cycles that carry one, PE operations count the enabled PEs of every
element, reductions the partial sums sent, the port column the accesses of
the busiest macro, the chain the longest path with unlimited issue, and RF
the largest count of live register-file words in one PE.

.. table written from python3 model/formulation.py at commit fe75ae6

==============================================  ======  ======  ======  =========  =====  =====  ===  ======
Phase                                           Cycles  Issued  PE ops  Reduction  Port   Chain  RF   Budget
==============================================  ======  ======  ======  =========  =====  =====  ===  ======
factor sweep with the predictor backward sweep   3,568   3,447  22,768      1,512    544  2,741   87   3,700
update, reciprocal products and mu                 606     590   2,264        241    600    398   45     500
predictor forward sweep and step                   664     598   3,545        122    520    483   82     800
corrector backward sweep                           798     767   3,288        160    480    521   49
corrector forward sweep and step                   745     745   4,425        242    520    495  127
iteration                                        6,381                                                 6,500
==============================================  ======  ======  ======  =========  =====  =====  ===  ======

The iteration fits the sum of the budgets. The update pass is 106 cycles
over its own budget and the two corrector sweeps 43 over their joint 1,500,
against 132 spare in the factor sweep and 136 in the predictor sweep. With
two distinct words a cycle, as the broadcast path carries today, the same
formulation takes 8,045 cycles, so the word for each tile and lane is
needed. The schedule places single elements, while the sequencer issues
VEC instructions from 512 words with no interlock. The waits of the present
program add 17% to its issued elements, and the same share would take the
iteration to about 7,450 cycles. Loop control, centring and the
arrangement of the schedule into instructions are therefore still to be
shown by the program. Run record iteration attempt 8 gives the variants
measured and what the model leaves out.

The review of this plan (design review, DR-30 to DR-43) tightened the
schedule's rules to what the datapath can take: captures and SRAM writes
booked where they land, every word in its macro of section 5.6 of the
memory map, at most two stages of a vector phase in flight, and two
reciprocals an element. Under those rules the same formulation takes 6,982
cycles (``model/formulation_probe.py`` with all its options), with the
update pass at 818 cycles and the corrector sweeps at 1,720. The plan
therefore misses its budgets, bound by the iterate pair's ports in the
update pass and by the loads of the vector phases, and run record iteration
attempt 8 records it as a miss.

Folding the update pass into the factor sweep, so that stage k updates
u(k) and x(k) where its barrier terms need them, takes the iteration to
6,824 cycles under the same rules (run record iteration attempt 9). That
still misses the budgets, now bound by the factor sweep's issue and by the
loads of the corrector sweeps, which take 1,720 cycles against 1,500 in
both attempts.

7.8 Correction solve
====================

The third new formulation keeps the factor sweep of section 7.7, with the
update of u(k) and x(k) inside it, and solves the corrector as a correction
to the affine point. Because the Newton system is linear and the corrected
gradient differs from the affine one only at the bounded elements, the
corrected point is the affine point plus the solution of the same system
with the gradient difference and no dynamics offset:

    dg = sigma mu v + a,   v = n_u - n_l,   a = p_l n_l - p_u n_u

with p = ds_aff dlambda_aff of each slack. With the gain words of section
2.3, -K(k) = H(k)^-1 M and -kff(k) = H(k)^-1 h, the corrector backward
sweep then runs from dw(N - 1) = dg_x(N):

    dh          = dg_u(k) + B(k)' dw(k)
    -kff'(k)    = -kff(k) + H(k)^-1 dh
    dw(k - 1)   = dg_x(k) + A(k)' dw(k) + K(k)' dh

The corrector forward sweep is that of section 2.4 with kff'(k). The
predictor forward sweep forms a and v of every element, where p and n are
already in its PE, and stores them. The corrector backward sweep reads
these two words an element in place of seven, and P(k) c(k - 1) is no
longer stored. The factor pair's stores of a stage are split over both
macros (memory map, section 5.6).

The vector phases keep three stages in flight, so that the register-file
addresses of a vector phase take a stage term of k modulo 3 (DR-34 asks for
modulo 2 at least). This needs a modulo-3 stage counter in the sequencer
beside the datapath changes of section 7.7, and it keeps every PE within 97
live words in the vector phases.

The expected slack of each change is listed below against run release-1.1,
whose tile has 0.423 ns of setup slack at ss in its routed flow report and
0.381 ns at sign-off. Its worst path runs from the command register (0.77
ns clock to output) through the register-file address decode (1.7 ns), the
rebuffered word selects (2.5 ns) and the 64-word read multiplexer into the
first stage of the FMA, so the register-file changes bear on it directly.
The top's worst paths in its sign-off are the pivot reciprocal (0.617 ns)
and the sequencer's SRAM address (0.700 ns). Cells are estimates as in
section 7.7, and a slack marked open was not estimated.

========================================================  ==========  ========================================
Change                                                    Cells       Expected setup slack
========================================================  ==========  ========================================
register files of 128 words                               +12,200     tile about -0.4 ns (one more
                                                                      multiplexer level, twice the select
                                                                      fanout, about 0.8 ns)
predecode register after the command register             +600        tile about +1.3 ns with the change
                                                                      above, one cycle more of command
                                                                      latency that delays every element alike
addend select and xor addressing                          +300        in the decode, before the predecode
                                                                      register
second register-file write, partial sum from the B port   +8,400      write side and partial-sum
                                                                      multiplexer, open
eight-input sum, round trip of 7 cycles                   +5,000      a registered stage of its own, open
a broadcast word for each tile and lane, four reads       +2,500      after the SRAM capture register, open
two SRAM writes an element                                +600        open
pivot test in place of the square root                    -5,000      the reciprocal stays, +0.617 ns
wider instructions, pass source tiles, modulo-3 term      +3,100      sequencer address path, +0.700 ns
                                                                      today, open
========================================================  ==========  ========================================

By these estimates the tile needs the predecode register, about 150 flops,
to keep its slack, and comes to about 43,700 cells against its ceiling of
52,500.

Before its review, ``model/formulation_probe.py`` at commit 747010b gave
every phase inside its budget, at 6,161 cycles an iteration, with the
review's earlier rules, three stages in flight and a pass allowed to ride
on a carrier element that is placed after it. The review of the correction
solve (design review, DR-44 to DR-54) found that the schedule left out the
elements that form e again in the corrector forward sweep, the stage hold
of the stores that the map adds, stores counted by lane and the loads of
the correction's first step. The floors with all of them are listed below,
from the probe at commit d8d95cf (run record iteration attempt 10, section
5). The columns are those of section 7.7, with issue slots counting cycles
that hold an element or a pass of its own.

.. table written from python3 model/formulation_probe.py --map --physical --captures --reciprocals2 --affine-word --three-stages --absorb --fused --correction --reform-e --lane-stores --terminal-loads --floors

==========================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
Phase                                       Cycles  Issue  PE ops  Partial   Delivery  Macro  Chain  RF   Budget
                                                    slots          sums      words
==========================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
factor sweep with the update pass            3,971  3,663  24,800     2,021     2,829    960  2,806  102   4,200
predictor forward sweep and step               784    664   4,025       282     1,086    480    483   71     800
corrector backward sweep                       574    221   1,768       160       960    480    437   43
corrector forward sweep and step             1,040    964   6,265       362     1,146    720    531   87
iteration                                    6,369                                                        6,500
==========================================  ======  =====  ======  ========  ========  =====  =====  ===  ======

The corrector sweeps take 1,614 cycles against their budget of 1,500, with
the corrector forward sweep bound by issue. Forming e as e r = sigma mu r +
m (m + 1) with m = n ds_aff, three elements a slack in place of five,
brings them to 1,538 and the iteration to 6,293, still over the corrector
sweeps' budget. The formulation therefore misses its phase budgets, as do
the formulation of section 7.7 and its variant with the update pass in the
factor sweep (run records iteration attempt 8 and 9), and the requirement
stays unmet. Even at 6,293 cycles, loop control, centring and the waits of
packing the schedule into VEC instructions would have 707 cycles up to the
requirement, against the 17% of waits of the present program. A first
program of this formulation, for the instruction set of section 7.9, is
described in section 7.9.9.

``model/correction_check.py`` shows the algebra of the correction in double
precision: on 20 random problems at (8, 4, 10) the affine point plus the
correction equals the corrected solve within 2.4e-15 of the largest value.
``model/formulation_values.py`` computes the formulation in FP32 with the
arithmetic units of the datapath specification (section 3.5) and an
operation order of its own, which the program must either follow or
replace. Its corrected point and dual steps at (8, 4, 10), in iterations 2
and 3, lie within 1.7e-7 of the same direction solved densely in double
precision from the same iterate, and with v of the wrong sign the deviation
is 9.2e-4. The survey of section 2.7 (same problems, an iteration limit of
30) gave the results below at commit 563486d, and the run records keep its
output.

=========  ==========  ==========  ===============================================
TOL        Converged   Iterations  Largest error
=========  ==========  ==========  ===============================================
1e-5       10 of 10    6 to 7      3.3e-6 to 3.6e-3
1e-6       10 of 10    7 to 8      2.5e-7 to 3.3e-3
1e-7       10 of 10    7 to 18     1.4e-7 to 3.1e-5, and 1.2e-2 on 8,3,10
=========  ==========  ==========  ===============================================

The errors match those of the present program at the two looser tolerances.
At TOL = 1e-7 the present program stops 8,3,10 with a pivot error. The
correction solve converges on it, but 1.2e-2 from the reference, which is
above the 1e-3 that the self-test of section 2.7 requires of its three
problems, and 7,4,9 needs 18 iterations. On 8,3,10 the FP32 direction
leaves the dense one as mu falls: 1.5e-6 in iteration 1, 5.1e-4 in
iteration 4 (mu 4.1e-3) and 0.37 in iteration 7 (mu 6.1e-7), as ``--trace
8,3,10,9`` prints. The error therefore comes from solving the Newton system
in FP32 when the barrier terms of the active bounds are large, where the
present program fails its pivot test. The 18 iterations of 7,4,9 have not
been analysed. The three self-test problems converge in 8 iterations each,
within 1.3e-5.


7.9 Instruction set of the correction solve
===========================================

The correction solve of section 7.8 runs on the datapath of datapath
section 3.9 and the instruction set below. An instruction expands into
elements, one each cycle, as a VEC instruction of sequencer section 4.3
does, and every element can carry a command for the PEs, passes, four
SRAM reads with their captures, the routing of its results, a pivot
operation and a control action. There are no separate control
instructions, so loop control, stage and phase changes and the iteration
check take no cycle of their own. The instruction-set simulator of
``model/iss2.py`` and the first program of section 7.9.9 use this
instruction set. No RTL of it exists at this commit.

7.9.1 Stages in flight
----------------------

A sweep runs as one loop body that every stage executes with the same
timetable, with up to three stages in flight. The loop counter *i* takes N
+ S - 1 values for S stages in flight, from 0 upwards in a forward sweep
and from N - 1 downwards in a backward sweep. The fields of an element form
three groups, each with a stage offset *s* from 0 to 2 and a range code:
the command group (the PE command and the routing of its results), the pass
group (the passes and the routing of their sums) and the load group (the
reads and their captures). A group works on stage k = i - s in a forward
sweep and k = i + s in a backward sweep. Its range code decides whether it
acts for that k, as listed below. A group that does not act issues nothing:
no lane is enabled, no partial sum is sent other than the identity, and no
read, write, capture, pivot operation or scalar write takes place. The
element still takes its cycle.

====  ==========================================
Code  The group acts when
====  ==========================================
0     always (code outside a loop)
1     0 <= k <= N - 1
2     1 <= k <= N - 1 (stages with state columns)
3     k = 0
====  ==========================================

A register-file address takes the bank of the stage that it names
(datapath section 3.9.1). An SRAM address adds k times its stage stride.
The sequencer keeps i mod M beside i and forms the bank of each group and
field from it.

7.9.2 Fields
------------

The fields of an instruction are listed below in the order of the
encoding, the first field in the highest bits. An address generator of the
register file (RF address) has a base of 7 bits, a stage code of 2 bits
(0 none, 1 the group's stage, 2 the stage before it in the sweep's order,
3 the stage after it) and an inner and an outer stride of 4 bits each. An address generator of an SRAM has a
base of 9 bits, an inner and an outer stride of 6 bits each and a stage
stride of 7 bits. Strides are signed, in two's complement.

==================  =====  ====================================================
Field               Bits   Meaning
==================  =====  ====================================================
``lstep``           2      load streams stepped, bit n for load stream n
                           (section 7.9.10)
``sstep``           2      store streams stepped, bit n for store stream n
``ni_sel``, ``ni``  2, 4   inner count, as sequencer section 4.3
``no_sel``, ``no``  2, 4   outer count, as sequencer section 4.3
``ctl``             4      control action (section 7.9.3)
``target``          10     jump target, or the stream counts of SSET
``arg``             10     control argument
``cs``, ``cr``      2, 2   command group: stage offset, range code
``ps_s``, ``pr``    2, 2   pass group: stage offset, range code
``ls``, ``lr``      2, 2   load group: stage offset, range code
``op``              2      PE operation, as datapath section 3.2
``neg``, ``asel``,  1, 1,  as datapath section 3.2
``bsel``            1
``csel``            2      0 RF[c], 1 -0.0, 2 other lane's ``bc``, 3 addend
                           select: RF[c] in PE ``add_pe``, -0.0 in the others
``add_pe``          3      PE of the addend
``add_step``        1      the addend's PE is ``add_pe`` plus the inner
                           index, modulo 8
``a``, ``b``,       4x17   RF address generators of the operands and the
``c``, ``d``               result
``wr``, ``ps``      1, 1   write RF[d], send the result as the partial sum
``mask``,           8, 2   PE enables, bit g for PE g, and the mask mode
``mmode``
``moff``            3      the offset that mask modes 1 and 2 add to the
                           index, for all three masks
``size``            2      size bound: 0 none, 1 g < nx, 2 PE 4 + j with
                           j < nu, 3 PE j with j < nu
``pass_en``         2      a pass in lane 0, lane 1
``pass_tile``       2x2    tile of the passing PE of lane 0, lane 1
``pass_step``       1      the pass tiles step with the inner index,
                           modulo 4
``rmode``           1      reduction mode: 0 SUM, 1 MIN
``pop``             2      pivot operation: 0 none, 1 reciprocal, 2 square
                           root, 3 both
``psrc``            2      pivot operand: 0 lane 0 sum, 1 lane 1 sum,
                           2 eight-input sum
``bc``              8x4    broadcast source of each PE, PE 0 first
                           (section 7.9.4)
``sx``              5      scalar source, as sequencer section 4.5
``r0`` .. ``r3``    4x31   read channels: SRAM (3 bits, 0 none, then dyn0,
                           dyn1, ctg0, ctg1, itr0, itr1) and SRAM address
``lmask``,          8, 2   PEs that capture their own broadcast word,
``lmode``                  and the mask mode
``laddr``           17     RF address generator of that capture
``ksrc``            3      result capture: 0 none, 1 lane 0 sum, 2 lane 1
                           sum, 3 own lane's sum, 4 eight-input sum,
                           5 reciprocal, 6 square root, 7 both pivot
                           results, the square root at ``kaddr`` and the
                           reciprocal one cycle later at ``kaddr`` + 1
``kmask``,          8, 2   PEs that capture the result, and the mask mode
``kmode``
``kaddr``           17     RF address generator of the result capture
``kmirror``,        1, 4,  mirror mode of the result capture, its sum
``kx``,             1      index, and whether the inner index is added to it
``kx_step``
``w0``, ``w1``      2x34   write channels: SRAM (3), data source (3: lane 0
                           sum, lane 1 sum, eight-input sum, reciprocal,
                           square root) and SRAM address (28)
``sen``, ``ssrc``,  1, 3,  scalar write: enable, source as the write
                           channels' data source,
``sidx``            3      register
==================  =====  ====================================================

A mask mode sets the PEs by the element's indices: 0 the mask alone, 1 the
mask and PE i + ``moff``, 2 the mask and PE o + ``moff``, 3 the PEs of tile
i that the mask selects (PE i, PE i + 4 or both), where i and o are the
inner and outer index and an index out of range adds no PE. A mask
therefore follows a row or column of a matrix, or a tile of one or both
lanes, within one instruction. Register-file addresses wrap modulo 128 and
SRAM addresses modulo 512, as in sequencer section 4.3. An instruction is
459 bits wide. Read channels 0 and 1 use port 1 of their macro, and
channels 2 and 3 and both write channels use port 0. Two accesses to one
port in one cycle, and a read and a write of one word of a macro in one
cycle, are program errors, as in sequencer section 4.6. So are a
register-file read of a word whose port W write is in flight, an SRAM read
of a word whose write is in flight (from the cycle after the writing
element's own reads until the write lands), two captures into one PE in one
cycle, ports W and K writing one word at one edge, two writes through one
write channel in one cycle (from the fields of two elements or from a store
stream of section 7.9.10), two writes of one scalar register at one edge,
two pivot operands in one cycle or two results in one result register, a
pass on an element that sends a command sum, a reserved code, and a group
stage offset of S or more in an open loop. The two write channels of one
element must name different macros. The routing fields (result capture,
writes, scalar write and the pivot operation) act on the sums of the
element's passes when ``pass_en`` is set and on the sums of its command
otherwise, in the stage of that group (a pass reads its B word in the stage
of the pass group), and at the cycles of datapath section 3.9.3: a result
capture in the ``bc_q`` cycle of its source, a write of a sum in the cycle
of its sum register and a write of a pivot result in the cycle of the
result register. A result may go to the register files and to both write
channels in one element, which gives it up to three destinations.

7.9.3 Control actions and issue
-------------------------------

The sequencer reads the next instruction from the program table while the
present one expands, and it reads the loop's first instruction in its
place when a loop continues, so that instructions follow one another
without an idle cycle, one-element instructions included. The condition of
a loop is known one cycle ahead, because i changes only at the end of the
loop body. The control actions are listed below. An action marked first
takes effect with the instruction's first element, and the others with its
last element.

====  ========  ===============================================================
Code  Action    Effect
====  ========  ===============================================================
0     none
1     KSET      first: opens a loop at this instruction. ``arg`` holds,
                from bit 9 down, the direction (1 bit, set for down), S (2
                bits, 1 to 3), the start (2 bits: 0 the sweep's first
                stage, 1 i = N with no loop, 2 i = 0 with no loop), M (1
                bit, set for 3 banks) and B / 4 (4 bits)
2     KLOOP     last: if i has not reached its last value, i steps and the
                program continues at the instruction that opened the loop,
                without repeating its KSET
3     ITSTART   first: restarts the iteration cycle counter
4     ITER      last: iteration count + 1, and if the flag is clear and the
                count is below the iteration limit, jump to ``target``
5     CHECK     last: flag = (scalar x < scalar y), x in bits 9 to 5 and
                y in bits 4 to 0 of ``arg``
6     JUMP      last: jump to ``target``
7     HALT      last: end of solve, converged = flag
8     SSET      first: fills a load stream, a store stream or one of each from
                the instruction's own fields, which then do not act in its
                elements (section 7.9.10)
====  ========  ===============================================================

A KSET with start code 0 and a KLOOP that continues also return every
load and store stream to its first word (section 7.9.10.2). A KSET with
start code 1 or 2 opens no loop and leaves the streams where they are.
An instruction that enables nothing and has an inner count of n waits n
cycles, so WAIT needs no code of its own. START sets i = 0, the forward
direction, S = 1, three banks of 32 words and no open loop. Control codes
9 to 15, start code 3 and S = 0 are reserved. Errors stop the program as in
sequencer section 4.7, with the cycles of datapath section 3.9.3.

7.9.4 Broadcast sources
-----------------------

Each tile and lane takes the broadcast word of the element's command from
the source below. A result source gives the value that its register holds in
cycle T, when the element's broadcast launch register is loaded. That is
the result of the command launched 12 cycles earlier for a lane sum, 13 for
the eight-input sum and 28 for a pivot result of a lane sum, as in the
distance table of datapath section 3.9.3. In a PE that a result capture
fills in that cycle, the command may take only the captured word.

=====  ==============================
Code   Source
=====  ==============================
0      -0.0
1      +0.0
2-5    read channel 0 to 3
6      scalar source ``sx``
7      lane 0 sum
8      lane 1 sum
9      own lane's sum
10     eight-input sum
11     reciprocal result
12     square root result
13-15  +0.0
=====  ==============================

7.9.5 Program table
-------------------

The program table of release 1.1 holds 451 instructions of 205 bits and is
synthesized to logic, about 6,500 cells by the breakdown of physical
section 9.11. At the same density a table of 450 instructions of 459 bits
(section 7.9.2) would take about 14,300 cells. With the address generators
of the read and write channels held in two tables of 64 entries, so that an
instruction names each by a 6-bit index, the instruction is 327 bits wide
and 450 instructions take about 10,200 cells. The top's own logic would
then still be over its ceiling of 48,000 by about 3,100 cells (datapath
section 3.9.5). The program of this instruction set therefore has a size
budget of 300 instructions, with which the indexed table takes about 6,800
cells, about as many as release 1.1's table. The program of release 1.1
uses 79 distinct read and 43 distinct write address generators, so tables
of 64 entries may be too few. The count of the first program decides their
size, and their cells join the estimate before the budget is fixed. The
first program (section 7.9.9, commit 4329679) uses 87 distinct read and 37
distinct write generators, so it does not fit tables of 64 entries (design
review, DR-66). Both widths include the 4 bits of the stream steps of
section 7.9.10 and are those of the assembler's field table, which test
field widths of ``model/test_iss2.py`` checks.

7.9.6 Cycle budget
------------------

The element schedule of section 7.8 takes 6,369 cycles an iteration, and
the requirement is 7,000, so a program may add at most 631 cycles. The
budget below shares them out by cause before the program is written. The
measured iteration is compared with the budget line by line, and a cause
that exceeds its share is reported as such.

=========================================================  ======
Cause                                                      Cycles
=========================================================  ======
one timetable a stage, with fill and drain of each loop    200
packing of the schedule into instructions                  150
phase changes, the last results of a phase before the      80
first reads of the next
centring: mu_aff, the reciprocal of mu and sigma mu        60
square root in the pivot chain (datapath section 3.9.4)    80
round trips and port conflicts the model does not book     41
the iteration check and ITER                               20
total                                                      631
=========================================================  ======

7.9.7 Factor form in FP32
-------------------------

The requirements name the square root and the reciprocal of the pivot unit
for each stage's 4x4 Cholesky factor, so the program factors H = L L' with
l(j) = sqrt(d(j)), and forms 1/l(j) = sqrt(d(j)) x (1/d(j)) from the two
results of one pivot operation (datapath section 3.9.4). The element
schedule of section 7.8 takes the reciprocal alone in its pivot chain.
``model/formulation_values.py`` now computes the correction solve in the
Cholesky form and in the program's operation order, with the eight-input
sum of datapath section 3.9.2, the negated slacks of the update and each
addend in the PE that holds it, and in the earlier form H = U' diag(d) U
with ``--ldl``. The program of section 7.9.9 gives the same words as the
model in every solve that ``model/test_program2_solve.py`` runs. The
survey of algorithm section 2.7 in this order gave the results below at
commit 080da96. The run records keep its output.

=========  ==========  ==========  ===============================================
TOL        Converged   Iterations  Largest error
=========  ==========  ==========  ===============================================
1e-5       10 of 10    6 to 7      3.3e-6 to 3.6e-3
1e-6       10 of 10    7 to 8      2.2e-7 to 9.2e-4
1e-7       10 of 10    7 to 9      1.4e-7 to 4.9e-5, and 3.3e-2 on 8,3,10
=========  ==========  ==========  ===============================================

At TOL = 1e-7 the program of release 1.1 stops 8,3,10 with a pivot error
(algorithm section 2.7). The correction solve in the program's order
converges on it in 8 iterations but 3.3e-2 from the reference, which is a
finding (design review, DR-69). ``--trace 8,3,10,9`` shows the cause: the
FP32 direction leaves the dense double-precision one as mu falls, 1.8e-3
in iteration 5 (mu 2.3e-4), 4.1e-2 in iteration 6 and 0.74 in iteration 7
(mu 8.8e-7), when the barrier terms of the active bounds are large and the
Newton system is ill-conditioned in FP32. mu still falls below TOL, so the
solve reports convergence. In the earlier orders of this section the same
problem ended 1.2e-2 from the reference or stopped with code 3, so which
of the three it does depends on rounding. 7,4,9 at TOL 1e-7 converges in 9
iterations, 4.9e-5 from the reference, because mu is 1.3e-7 after eight.
Its lower slack of u(0)_3 comes down to 6.0e-8, one unit in the last place
of z = -0.774 (``--slacks 7,4,9,7``). In the earlier orders the same slack
was rounded to exactly zero, and the slack floor of 2^-40 then set mu back,
for 11 and 18 iterations. A slack kept as a variable of its own,
rather than formed as z minus the bound, would avoid that rounding, and a
test of the pivots' loss of precision could turn the converged status of
8,3,10 into an error stop; neither is part of the formulation yet.

7.9.8 Program structure
-----------------------

The program keeps the order of section 7.1, with the update pass inside the
factor sweep and the corrector solved as a correction. Every loop runs over
the stages with one body, and the parts listed below make up a solve.

=====================================  ==========  =====  ==========  ============
Part                                   Loop        S      Banks       Instructions
=====================================  ==========  =====  ==========  ============
prologue: persistent words, c'(0)      none                           20
ITSTART, terminal stage: update of     none                           50
x(N), P(N) = Q(N) + D(N), p(N)
factor sweep with the update           down        2      2 x 48      150
mu into S0, CHECK S0 < TOL             none                           5
predictor forward sweep                up          3      3 x 32      30
affine step length, centring           none                           13
corrector backward sweep               down        3      3 x 32      20
corrector forward sweep                up          3      3 x 32      40
step length into S1, ITER              none                           5
costate pass, HALT                     down        2      3 x 32      25
total                                                                 358
=====================================  ==========  =====  ==========  ============

The instruction counts are estimates from the factor stage worked through
below, and the vector phases from the element groups of section 7.8. They
exceed the size budget of section 7.9.5 by about 60 instructions, which
take about 1,300 cells more than the budget allows. The top then comes to
about 49,000 cells, over its ceiling by about 1,000.

A factor stage issues, in the order of its chain: the update of its twelve
elements (loads, the steps of two rounds, two reciprocals an element,
stores and the spread of the input terms, about 45 instructions); the rows
of T = P(k+1) [B A] and P(k+1) c(k), two instructions of 4 x 14 elements,
since rows 0 to 3 of [B A] come from dyn0 and rows 4 to 7 from dyn1, with
PE l capturing its own row of [B A] by the outer index; the eight-input
sums of H, h, B'PA, A'PA and e, 21 instructions, one a row of the
symmetric blocks, with the addends of row s in PE s (PE 4 + a for row a of
H) and A'PA(s, b) captured by PEs s and b in the mirror mode; the factor
H = L L' in every PE, about 34 instructions, one pivot operation with both
results captured by every PE, 1/l formed by one element, and rows of U,
the updates of the trailing block, y and the state columns F; P(k) and
p(k), about 16 instructions, the F words leaving their PEs as passes
riding on the updates; back substitution for K(k)', kff(k) and H(k)^-1,
about 26 instructions; and the stores, 26 pass elements with two writes
each, about 6 instructions. Stage 0 runs the same body with the state
parts switched off by range code 2.

The element schedule of section 7.8 counts 3,663 issue slots in the factor
sweep, about 366 a stage, against a chain of about 280 cycles a stage. How
many waits the body needs between its instructions, and how much the
overlap of two stages saves, is what the program will measure against the
packing and loop items of the cycle budget (section 7.9.6).

7.9.9 Stage loops and the first program
---------------------------------------

``model/modulo_probe.py`` schedules the element graph of section 7.8 as
stage loops, one timetable a stage with up to three stages in flight and
every resource rule of the probe applied modulo II (run record iteration
attempt 10 as stage loops). The iteration then takes 6,826 cycles, 457
more than the list schedule, and 6,868 with the square root in the pivot
chain, against 6,424 as a list schedule. The loop item of the cycle budget
(200 cycles) is therefore exceeded by 257 before any instruction is
packed, while the square root costs 42 cycles in the loops and 55 in the
list schedule, within its 80. Only 132 cycles of the requirement are left
for packing, phase changes, centring, the iteration check and port
conflicts. The probe's modulo scheduler is weaker than the list schedule
on the factor sweep (II 417 where the list schedule's own timetable
repeats at 391), so these loop figures are not floors.

The first program of the correction solve runs whole solves in the
simulator: the prologue (``model/program2_prologue.py``), the factor sweep
with the update of every element (``model/program2.py``), the predictor
with centring and the corrector sweeps with the step length
(``model/program2_vectors.py``), put together with ITSTART, CHECK, ITER and
HALT in ``model/program2_solve.py``, 512 instructions at commit 0fd3d63.
The costate pass came later (section 7.9.11). ``model/test_program2.py``,
``model/test_program2_prologue.py`` and ``model/test_program2_vectors.py``
set the simulator up from the FP32 model at the start of each part and
compare every word that it writes, and ``model/test_program2_solve.py``
loads the image of six problems and compares the status, the iteration
count and the final iterate of each solve. Every word is equal to the
model, at (8, 4, 10), (5, 3, 7), (2, 1, 3), (3, 2, 3), (1, 1, 1) and
(8, 3, 10).

Each loop of this program runs one stage at a time, with its steps placed
by a list scheduler that books SRAM ports, captures, broadcast words and
the pivot unit, and with a step that has no command riding on a host
instruction of its shape. Its phases at full size are listed below beside
the element schedule of section 7.8 and its stage loops (section 7.9.9's
first paragraph), at commit 0fd3d63.

==========================================  ==========  ======  =======  ============
Phase                                       Element     Stage   Program  Instructions
                                            schedule    loops
==========================================  ==========  ======  =======  ============
factor sweep with the update and mu              3,971   4,264    6,967           270
predictor forward sweep, step, centring            784     827    2,565            98
corrector backward sweep                           574     574    1,511            27
corrector forward sweep and step length          1,040   1,203    2,858            97
longest iteration                                6,369   6,868   13,958           495
==========================================  ==========  ======  =======  ============

The formulation of section 7.8 keeps two or three stages in flight and
lets loads, passes and stores ride on other elements, and this program
does neither yet, so it is not the program whose iteration section 7.9.6
budgets: that figure, iteration attempt 11, is measured once the loops
have their stages in flight. A factor stage takes about 680 cycles against
the 391 of the element schedule's stage. Its steps issue 579 elements,
where the element schedule counts about 366 issue slots a stage, the
longest path through them is 421 cycles, and 119 cycles are waits. The
update's loads and stores and the stores of the gains issue 124 elements
of their own a stage, because a load or store rides only on a host of the
same counts and the loads come ahead of the update's chain, where few
such hosts run. A body with two stages in flight also needs words: the
word map gives a factor stage its own bank of 48 words and most of the
bank before it, so the second stage's words must come from words
allocated by lifetime, as the model's count of 102 live words at the peak
assumes. The vector phases' stages are nearly bound by the elements they
issue (1 to 12 cycles of waits a stage), and loads take about 60% of them,
because a loaded word reaches at most two PEs a cycle with the present mask
modes. The size budget of section 7.9.5 is exceeded as well, by 212
instructions, since most instructions carry few elements.

The program's chains run over the full size where the model's run over
nx or nu (the products of T over eight rows, the back substitution over
four pivots), with zero words beyond the size. The extra terms add signed
zeros, which change a result only where the exact sum is itself zero, so
a problem with a zero column of B or A can give a zero of the other sign.
No such problem has been run.

7.9.10 Load and store streams
-----------------------------

In the element schedule of section 7.8 a load or a store takes no issue
slot of its own. In the first program a load or a store steps with the
indices of the instruction that carries it, so it rides only on a host of
its own counts, and 124 elements of loads and stores a factor stage issue
alone (section 7.9.9). Streams remove that tie. A stream register holds a
macro, an SRAM address generator with counts of its own and, for a load,
the capture or, for a store, the data source. An SSET fills it, and any
element then takes the stream's next word with one bit of ``lstep`` or
``sstep``. There are two load streams and two store streams, because a
load of one word a PE, as the update's loads are, takes one read a lane
in each element, and a store of one word a PE takes one write a lane.

The load stream registers hold the fields below, each filled from the
SSET field that is named.

====================  =====  ================================================
Field                 Bits   From
====================  =====  ================================================
macro                 3      ``r0_mem``, 1 to 6
SRAM address          28     ``r0``: base, inner, outer and stage stride
inner, outer count    5, 5   ``target``
capture mask, mode    8, 2   ``lmask``, ``lmode``
mask offset           3      ``arg`` bits 5 to 3
capture address       17     ``laddr``
position              4, 5   inner and outer index, cleared
====================  =====  ================================================

The store stream registers hold the fields below. A store stream writes
either a routing source of the element that steps it or a pass of its own.

====================  =====  ================================================
Field                 Bits   From
====================  =====  ================================================
macro                 3      ``w0_mem``, 1 to 6
data source           3      ``w0_src``: 0 to 4 as the write channels, 5 a
                             pass of its own
SRAM address          28     ``w0``: base, inner, outer and stage stride
inner, outer count    5, 5   ``target``
pass lane             1      ``pass_en``, which names one lane
pass tile, step       2, 1   ``pass_tile`` of that lane, ``pass_step``
pass address          17     ``b``
size bound            2      ``size``
position              4, 5   inner and outer index, cleared
====================  =====  ================================================

The outer index takes 5 bits, because after the last word of a stream
with an outer count of 16 it holds 16, and a further step must find the
stream spent (section 7.9.10.3) rather than at word (0, 0). A load stream
register is 80 bits and a store stream register 76, so the four take 312
flops.

7.9.10.1 Setup
~~~~~~~~~~~~~~

SSET (control code 8) fills one load stream, one store stream or one of
each, as its argument and target give below. A count code of 0 to 15
stands for a count of 1 to 16, 16 for nx and 17 for nu. Both streams of
one SSET take the same counts.

========  ==========  ========================================================
Field     Bits        Meaning
========  ==========  ========================================================
``arg``   9           fill a load stream
          8           the load stream's number, 0 without bit 9
          7           fill a store stream
          6           the store stream's number, 0 without bit 7
          5 to 3      mask offset of the load stream's capture, 0
                      without bit 9
          2 to 0      reserved, 0
target    9 to 5      inner count code
          4 to 0      outer count code
========  ==========  ========================================================

The fields that a setup takes into a register act as zero in its own
instruction's elements. These are read channel 0 and the load capture for
a load stream, and write channel 0 for a store stream, with ``pass_en``,
both pass tiles and ``pass_step`` when its source is a pass. The pass
address and the size bound are copied and still act for the instruction's
own command. Everything else acts as usual, so a setup rides on any
instruction that has no other control action and leaves those fields
free, and it takes no cycle of its own. SSET is a first action. Its
instruction's first element must not step a stream that it fills, and the
new contents apply from the second element on. START leaves every stream
without a setup, and a stream keeps its setup until an SSET fills it again.

7.9.10.2 Steps
~~~~~~~~~~~~~~

An element with bit n of ``lstep`` set takes word (o, i) of load stream
n, where (o, i) is the stream's position, and the position then moves on
by one word, inner index first. The step acts for the stage k of the
element's load group. Its SRAM address is base + i x inner + o x outer +
k x stage stride, read through read channel 0 on port 1 for load stream 0
and through read channel 2 on port 0 for load stream 1, at the macro in
E + 1. The PEs that the capture mask selects, with the stream's indices
and offset in the mask modes of section 7.9.2, take the word as their
broadcast word and capture it at the capture address. That address takes
the stream's indices and its stage code counts from the load group's
stage. The capture is written at the edge that ends T+2, as a load capture
is, so a command can read it at distance 1. The word travels on the
stream's read channel, so broadcast code 2 (load stream 0) or 4 (load
stream 1) gives it to every PE of the stepping element, as a channel's
word would, and a command can take it as its operand in that element.

With a source of 0 to 4 a store stream writes that routing source of its
element through write channel n, in the cycle of the source, and acts for
the stage k of the group that routes the source, as the write channel that
it replaces would. That is the pass group when ``pass_en`` is set and the
command group otherwise (section 7.9.2). With source 5 it makes a pass of
its own and acts for the stage k of the pass group. The group's stage gives
the stage term of the SRAM address. The passing PE is tile t of the
stream's lane, or tile (t + i) mod 4 with the tile step, and it sends the
word that its B port reads in T+2 at the pass address (stream indices,
stage code from the pass group's stage). The lane's sum then holds that
word in T+12, where the write takes it. A passing PE that the size bound
disables sends the identity, which is written. A later element can take the
lane's sum as its broadcast word, but the stepping element's own routing,
pivot operand and eight-input sum cannot use that lane.

A step in an element whose group does not act moves the position on and
reads, captures and writes nothing, so that every stage of a loop body
steps its streams alike. A stream keeps its position from one instruction
to the next. It returns to the first word at its setup, at a KSET that
opens a loop (start code 0) and after the last element of a KLOOP that
steps i. In each stage of a loop a stream therefore takes the same words,
moved by k times its stage stride as the channels' addresses are. A KSET
with start code 1 or 2 leaves every position alone. A loop returns every
stream to its first word, also one that the loop does not step, so a
stream cannot continue across a loop and must be set up again after it.

A step takes the resources below in its element, besides those of the
element's own fields.

===========================  ================================================
Step                         Resources
===========================  ================================================
load stream 0                read channel 0 and port 1 of its macro in E + 1,
                             and the broadcast word and port K of each
                             capturing PE in T+2
load stream 1                read channel 2 and port 0 of its macro in
                             E + 1, and as load stream 0
store stream n, source 0     write channel n and port 0 of its macro in the
to 4                         source's cycle, in the group that routes the
                             source
store stream n, pass         write channel n and port 0 of its macro in
                             T+12, the B port of the passing PE in T+2, and
                             the partial sum and sum of its lane
===========================  ================================================

7.9.10.3 Errors
~~~~~~~~~~~~~~~

A stream's reads, writes and captures obey the rules of section 7.9.2 as
a channel's do. Two accesses to one port in one cycle, a read and a write
of one word, a read of a word in flight, two captures into one PE, two
writes of one register-file word and an access outside a macro are
therefore program errors, and so are two writes through one write
channel in one cycle. The following are program errors as well:

* a step of a stream that has no setup, or a step in the first element of
  the SSET that fills it
* a step of a stream that has taken all its words since it last returned
  to the first word
* a load stream step in an element that uses the stream's read channel,
  or a store stream step in one that uses the stream's write channel
* a store stream on the macro of another write of its element, the other
  store stream's included
* a load stream capture into a PE whose broadcast word the element's
  command uses, with B as the broadcast in that PE or C from the other
  lane in its partner
* a store stream pass in a lane that sends a command sum, a pass of the
  element's own or the other store stream's pass, or from a PE whose
  command reads B from its register file
* a store stream pass in an element whose operation's identity is not
  that of its reduction mode (an FMA with MIN, or MIN or CMIN with SUM),
  because the lane sum would then differ from the passed word
* an SSET with bits 2 to 0 of its argument set, with neither stream, or
  with a stream number or mask offset of a stream that it does not fill,
  a count code above 17, a macro code of 0 or 7, a store source of 6 or
  7, or a pass in no lane or both lanes

``model/iss2.py`` stops with each of these, and a test of
``model/test_iss2.py`` fires each on a bad program. Test error stream
rules, added at commit 41cab44, fires a store stream on the macro of its
element's write channel, a stream capture and port W on one word, stream
accesses outside a macro, an FMA under MIN, CMIN under SUM and store
source 7. Tests stream write channel cycle, stream setup codes and error
stream store macro fire two writes through one write channel in one
cycle, the SSET argument bits of a stream that it does not fill and a
store stream's macro code of 0 or 7. The tests of commit c48058c fire the
others.

7.9.10.4 Results and width
~~~~~~~~~~~~~~~~~~~~~~~~~~

In test stream same words of ``model/test_iss2.py`` at commit c48058c, a
loop loads one word a PE from itr0, runs two commands and stores the loaded
word of every PE to ctg0 and ctg1. With the loads riding on the first
command and the stores on the second it writes the same register-file and
SRAM words as with the loads and stores in the channels, forward and
backward, in 83 cycles against 201 for ten stages. The first program does
not use streams yet, so no phase of it has been measured with them.

Once every load and store of a program is a stream step, the read
channels (4 x 31 bits), the load capture (27 bits) and the write channels
(2 x 34 bits) can leave the instruction, which is then 240 bits wide. SSET
would then take its fields from a setup table that its argument indexes,
as the descriptor tables of section 7.9.5 are indexed. A command that
takes a read word as its broadcast operand, as 23 instructions of the
first program do, can take a load stream's word through broadcast code 2
or 4 in the element that steps the stream (section 7.9.10.2), or capture
it first and read it at distance 1.

The table below estimates the program table at the density of section
7.9.5, about 0.069 cells a bit. The size budget of section 7.9.5 is 300
instructions in about 6,800 cells.

=====================================  =====  ================  ================
Instruction                            Bits   300 instructions  512 instructions
=====================================  =====  ================  ================
with the stream fields                 459    9,500             16,200
indexed form of section 7.9.5          327    6,800             11,600
loads and stores in streams only       240    5,000             8,500
=====================================  =====  ================  ================

At 240 bits the budget's cells hold about 400 instructions. The first
program has 512, of which 67 carry only loads and 31 only pass stores
(counted in the records that ``model/program2_solve.py`` builds at commit
4329679). If every one of them rode on another instruction, 414 would
remain, about 6,900 cells at 240 bits. That is about 100 cells over the
budget's cells and 114 instructions over its count, before the setup
table and the stream registers of datapath section 3.9.5 are added.

7.9.11 Stages in flight and the outcome
---------------------------------------

The program's loops were then placed as modulo schedules with two stages
in flight, the factor sweep with its register-file words allocated by
lifetime over two banks of 48, and the costate pass was written. The
iteration was measured at full size as attempt 11 and, after one further
round that cut its added cycles by cause, as attempt 12 (run records
iteration attempt 11 and iteration attempt 12). The figures below are from
``python3 model/iteration_causes.py`` at (8, 4, 10), every solve equal to
the FP32 model.

====================================  ========  ======  ==========  ==========
Phase                                 Element   Stage   Attempt 11  Attempt 12
                                      schedule  loops   a917b98     55430a2
====================================  ========  ======  ==========  ==========
factor sweep with the update and mu      3,971   4,264       6,583       6,297
predictor, step and centring               784     827       1,949       1,641
corrector backward sweep                   574     574         992         970
corrector forward sweep and step         1,040   1,203       2,141       1,756
longest iteration                        6,369   6,868      11,665      10,664
instructions                                                   773         698
====================================  ========  ======  ==========  ==========

The added cycles of attempt 12 against the budget of section 7.9.6 are
listed below.

==========================================  ======  ======
Cause                                       Budget  Cycles
==========================================  ======  ======
packing: elements that issue alone             150   3,435
one timetable a stage: fill and drain          200     935
pivot, round trips and port conflicts          121     570
phase changes and code outside the loops       100     302
centring                                        60      77
==========================================  ======  ======

The elements that issue alone are the cause: 2,200 passes with their
stores, which cannot ride on an element that sends a command sum, and
1,127 loads. The factor sweep's II of 553 is bound by its register-file
words, not by its issue, and a stage there still issues 579 elements
against the element schedule's 366 issue slots. The design review lists
these limits as DR-80 to DR-83.

The iteration takes 10,664 cycles, over 7,000 and over 7,700, so the
correction solve ends at the model: the instruction set, its simulator,
the program and its records stay, and no RTL, clock gating, trial layout
or RTL freeze of it is made. The released design (release 1.1, and release
1.2, which adds clock gating on the same program) stays at 20,766 cycles
an iteration. Two datapath changes tried as what-ifs of the
simulator, a pass path beside the command's sums and 136 register-file
words a PE, give at best 10,587 cycles (run record
what_if_pass_path_and_words). The program's elements themselves, 579 a
factor stage against the element schedule's 366 issue slots, bound the
iteration, so a further formulation must issue fewer of them.
