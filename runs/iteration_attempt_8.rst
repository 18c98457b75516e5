.. ===========================================================================
.. iteration_attempt_8.rst
.. Row-resident formulation, element schedule model
.. ===========================================================================

=====================================================================
Iteration attempt 8: row-resident formulation, scheduled by element
=====================================================================

1. Change
=========

Attempts 1 to 7 kept the formulation of the algorithm specification
(section 2.3) and changed the schedule or the datapath. Every operand that
differs between PEs reached a register file as one broadcast word a lane a
cycle, and every phase reloaded its matrices, so even attempt 7 expanded
9,794 element cycles an iteration. This attempt changes the formulation,
with LANES = 2, the round trip within the 9 cycles of the requirements,
SRAM read data registered on the next edge, the six macros in their roles
and the ports of ``ipm_top`` kept. It is measured in a new model,
``model/formulation.py``, that builds the element graph of every phase at
full size (8, 4, 10) and places each element with a list scheduler. No
program was written for it, no value was computed, and no RTL or landed
program file changed. The figures below are element cycles of that
schedule, not the cycles of a program.

The factor sweep is formed as listed below.

* Row i of P(k+1) stays in PE i from the stage that formed it. The 96
  words of [B(k) A(k)] and the 8 words of c(k) are broadcast once a stage,
  so each PE forms its own row of T = P(k+1) [B A] and of P(k+1) c(k), and
  PE j keeps row j of [B A] as it passes (second register-file write).
* The 78 distinct entries of [B A]' T and the 12 of [B A]' w come back
  through an eight-input sum, H first. The PE that holds an addend (R, Q,
  the barrier diagonal, g) gives it as C of its product, so each kept entry
  is complete. Each entry is kept by the PEs that use it: H and h by every
  PE, B'PA(j, s) by PE s, and A'PA(s, b) by PEs s and b in one cycle,
  with the register-file address taken as the base plus b xor (the PE's own
  row).
* The input block is factored as H = U' diag(r) U in every PE at once.
  Each pivot goes through the pivot unit, which returns 1/d, and the same
  operation tests d > 0 for the error code 3 in place of the square root.
* The state rows are eliminated in place. PE s forms f(s) = Z(s, j) r(j),
  and the f words leave their PEs as partial sums read from the B port
  that an element with a broadcast B leaves idle. Each f word then updates
  every PE's row of P(k) = Q + D + A'PA - sum over j of Z(:, j) f', so
  P(k) is complete in the PEs when the stage ends and is never stored.
* K(k)', kff(k) and the columns of H(k)^-1 (four rows of the identity in
  PEs 0 to 3) are formed by back substitution. K, kff, H^-1 and P(k)
  c(k - 1) are stored for the solves, 60 words a stage, at two words an
  element. Stage 0 forms only H, h, kff and H^-1, because x(0) is fixed and
  A(0) is cleared.

The vector phases keep each bounded element in one PE (state g in PE g,
input j in PE 4 + j). The update pass reads z, the duals, the
Newton point and the dual steps from the iterate pair, where the load image
holds them, and takes one reciprocal an element, 1/(s_l s_u), from which both slack
reciprocals follow. The forward sweeps form u(k) and x(k + 1) as
eight-input sums of products held by the PE of each column, and the
corrector backward sweep forms B'w', A'w', H^-1 h' and the K'h' chain the
same way, with P(k) c(k - 1) from the factor sweep.

2. Datapath of the model
========================

The schedule assumes the changes below. Cell figures are estimates from
the synthesized breakdown of the physical specification (section 9.11),
with no RTL written.

=====================================  =======================================  ==================
Change                                 Purpose                                  Cells, by estimate
=====================================  =======================================  ==================
eight-input sum of both lanes, one     complete entries of [B A]' T, pivots     top +5,000
stage more (round trip 7 cycles)       from any PE
second register-file write of the own  rows of [B A] kept, entries kept where   tile +8,200
lane's broadcast word                  used
register files of 128 words            live words up to 127 (below)             tile +12,200
partial sum from the idle B port       f words, stores and pivot operands       tile +200
                                       without an element of their own
addend select and xor addressing       complete entries, symmetric keeps        tile +300
a word a tile and lane from up to      per-PE data of the vector phases         top +2,500
four ports, two more read channels
two SRAM writes an element             stores at two words an element           top +600
pivot test in place of the square      error code 3 without the square root     top -5,000
root
wider instructions for the masks and   the fields of the changes above          top +3,000
modes
=====================================  =======================================  ==================

By these estimates the tile grows from 22,196 to about 43,000 cells
(ceiling 52,500) and the top from 37,186 to about 43,000 (ceiling 48,000).
The register-file read path gains one multiplexer level at 128 words, against
the tile's +0.381 ns of setup slack in release 1.1. That slack was not
estimated further.

3. Results
==========

``python3 model/formulation.py`` at commit fe75ae6 gave the table below.
Cycles are from the first to the last placed element of the phase, issued
counts cycles that carry an element, PE operations count the enabled PEs of
every element, the port column counts the accesses of the busiest macro over
the phase, the chain is the longest path with unlimited issue, and RF is
the largest count of live register-file words in one PE, 17 persistent
words included.

==============================================  ======  ======  ======  ======  =====  =====  ===  ======
Phase                                           Cycles  Issued  PE ops  Reduce  Port   Chain  RF   Budget
==============================================  ======  ======  ======  ======  =====  =====  ===  ======
factor sweep with the predictor backward sweep   3,568   3,447  22,768   1,512    544  2,741   87   3,700
update, reciprocal products and mu                 606     590   2,264     241    600    398   45     500
predictor forward sweep and step                   664     598   3,545     122    520    483   82     800
corrector backward sweep                           798     767   3,288     160    480    521   49
corrector forward sweep and step                   745     745   4,425     242    520    495  127
iteration                                        6,381                                                6,500
==============================================  ======  ======  ======  ======  =====  =====  ===  ======

The corrector phases take 1,543 cycles against their joint budget of 1,500,
and the update pass 606 against 500. The factor sweep is 132 cycles under
its budget and the predictor sweep 136. Centring is not modelled.

The same model with one change at a time gave the iterations below.

==========================================================  =========
Variant                                                     Iteration
==========================================================  =========
as above                                                    6,381
two words a cycle that differ between PEs, as today         8,045
the same, with two reciprocals an element                   8,040
pivot latency P = 4                                         6,365
every pass in an element of its own                         6,646
f words paired, one a lane, the other lane's word kept      6,373
addends and the pivot check in elements of their own        6,565
four-input sums only (halves added by the keeping PE)       7,113
H^-1 not formed, 22 store elements a stage                  6,177
==========================================================  =========

The four distinct words a cycle are what bring the vector phases down. With
two, every forward and backward stage waits on its loads, and the three
sweeps take 1,192, 1,296 and 1,205 cycles. The eight-input sum and the side
passes are worth 732 and 265 cycles. The pivot latency hardly matters, because the factor sweep is
bound by issue, not by its chain.

4. What this does not show
==========================

* The schedule places single elements. The sequencer issues VEC
  instructions, each a regular nest of elements, in at most 512 words, with
  no interlock. In release 1.1 the program's waits added 17% to its issued
  elements. The same share here would take the iteration to about 7,450
  cycles. Whether the interleaving fits instructions, and the ROM, is open.
* Loop control (KSET, KLOOP, ITSTART, ITER, CHECK) and the phase changes
  are not counted.
* The live-word figures come from the placed schedule without an
  allocator. The corrector forward sweep needs 127 of 128 words, so a real
  allocation may not fit.
* No value is computed, so nothing here shows that the formulation gives
  the accuracy of the algorithm specification (section 2.7). The
  reciprocal 1/(s_l s_u) and the LDL' factorization change the operation
  order of section 2.6.
* The port arbiter for four reads a cycle, the instruction fields for the
  masks and modes, and the load and solution paths were not designed.

The gate of the reformulation is a program in the reference model that is
cycle-exact with the RTL and takes at most 7,000 cycles on the longest
full-size iteration. This attempt does not reach it. Its element schedule
fits under 7,000 cycles with the changes above, and with two distinct words
a cycle it does not. Under the stricter rules of the review (section 6) it
misses the budgets, so it is recorded as a miss.

5. Reproduction
===============

    python3 model/formulation.py                      # the table of section 3
    python3 model/formulation.py --delivery 2         # today's delivery
    python3 model/formulation.py --self-test          # the schedule checker fails on a moved element
    python3 model/formulation.py --help               # the other variants

6. Review
=========

The review of the formulation (design review, DR-30 to DR-43) found that
the element schedule books more than the datapath can take: up to four
captures into one PE in a cycle, SRAM writes in the cycle of their element
rather than where they reach the macro, words spread over the macros in
turn rather than by the work-space map, and vector phases with up to nine
stages live at once. It also found that one reciprocal an element,
1/(s_l s_u), overflows for a box half-width of 2^64 or more and leaves the
corrector without 1/(s lambda), so two reciprocals an element are needed.
``python3 model/formulation_probe.py --map --physical --captures
--two-stages --reciprocals2`` applies all of these and gives the table
below.

==============================================  ======  ==================  ======
Phase                                           Cycles  Busiest macro       Budget
==============================================  ======  ==================  ======
factor sweep with the predictor backward sweep   3,673  488 accesses         3,700
update, reciprocal products and mu                 818  960 accesses           500
predictor forward sweep and step                   771  480 accesses           800
corrector backward sweep                           807  480 accesses
corrector forward sweep and step                   913  600 accesses
iteration                                        6,982                       6,500
==============================================  ======  ==================  ======

Under these rules attempt 8 misses its budgets: the iteration is 482 cycles
over the 6,500 that the budgets sum to, the update pass 318 over its own
and the corrector sweeps 220 over theirs. The floors that bind are the
iterate pair's ports in the update pass (960 accesses of itr1 for 818
cycles) and the loads of the vector phases. With the 17% of waits of the
present program it would come to about 8,150 cycles. The review's other
findings (stale and unused pivots at small sizes, words read before they
are written at stage 0, inputs without a row mask in PEs 4 to 7, the
costate pass without a stored P(k + 1)) change no figure above but must be
settled by any program of this formulation.

7. Floors under the later review
=================================

The review of the correction solve (design review, DR-44 to DR-54) found
faults of the probe that apply to this attempt too: the stage hold missed
the stores that the map adds (DR-46), the second reciprocal was read from
the wrong macro (DR-48), and the corrector forward sweep forms e again from
z_aff in five elements a slack that the model left out (DR-45). With them,
``python3 model/formulation_probe.py --map --physical --captures
--reciprocals2 --affine-word --two-stages --reform-e --floors`` at
commit e0b0040 gives the floor table below, in the columns of program
section 7.8. The corrector sweeps, at 1,999 cycles against 1,500, miss by
more than before, and so does the update pass, at 796 against 500.

==============================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
Phase                                           Cycles  Issue  PE ops  Partial   Delivery  Macro  Chain  RF   Budget
                                                        slots          sums      words
==============================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
factor sweep with the predictor backward sweep   3,673  3,514  22,768     1,612     2,544    488  2,741   87   3,700
update, reciprocal products and mu                 796    573   1,944       361       561    960    358   41     500
predictor forward sweep and step                   771    444   3,545       122     1,086    480    483   64     800
corrector backward sweep                           807    411   3,288       160     1,280    480    521   45
corrector forward sweep and step                 1,192    964   6,265       362     1,146    720    685   66
iteration                                        7,239                                                            6,500
==============================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
