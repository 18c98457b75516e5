.. ===========================================================================
.. iteration_attempt_10.rst
.. Corrector solved as a correction, element schedule
.. ===========================================================================

=====================================================================
Iteration attempt 10: the corrector solved as a correction
=====================================================================

1. Change
=========

Attempts 8 and 9 left the corrector sweeps 220 cycles over their joint
budget of 1,500 under the review's rules, bound by their loads. The
corrector backward sweep read seven words an element from the iterate pair
to form the corrected gradient again, and P(k) c(k - 1) from the factor
pair, at every stage. This attempt changes the formulation of the
corrector's solve and keeps the factor sweep of attempt 9, with the update
pass inside it. As before, no program exists, no value of the iteration is
computed and nothing else changed.

The Newton system is linear, and the corrected gradient differs from the
affine one only at the bounded elements, so the corrector point is the
affine point plus the solution of the same system with the gradient
difference and no dynamics offset:

    dg = g - g_aff = sigma mu v + a,   v = n_u - n_l,   a = p_l n_l - p_u n_u

where p = ds_aff dlambda_aff of each slack (algorithm specification,
section 2.2). The backward recursion of the correction is that of section
2.5 without P(k) c(k - 1), here with the gain words of section 2.3
(-K = H^-1 M, -kff = H^-1 h):

    dh          = dg_u(k) + B(k)' dw(k)
    -kff'(k)    = -kff(k) + H(k)^-1 dh
    dw(k - 1)   = dg_x(k) + A(k)' dw(k) + K(k)' dh

from dw(N - 1) = dg_x(N). The forward sweep is unchanged and uses kff'(k).
The changes that follow from it are listed below.

* The predictor forward sweep forms a and v of every element, where p and
  n are already in the PE, and stores them as partial sums, one a lane:
  a is a correction of the linear cost and goes to the factor pair with
  the linear costs (ctg0), and v, a barrier term, goes to the iterate pair
  (itr0).
* The corrector backward sweep reads two words an element in place of
  seven, forms dg in one step and reads kff(k) as the addend of kff'(k).
  P(k) c(k - 1) is neither stored by the factor sweep nor read.
* The factor sweep stores K(k)' rows 0 to 5 in ctg0 and rows 6 and 7,
  kff(k) and H(k)^-1 in ctg1, so that 24 of its 28 store elements a stage
  write both macros of the pair.

``model/correction_check.py`` solves 20 random problems at (8, 4, 10) in
double precision both ways and finds the affine point plus the correction
equal to the corrected solve within 2.4e-15 of the largest value. Its
self-test keeps the P(k) c(k - 1) terms in the correction and must fail
(deviation 0.6). Both run in ``make model-test``.

``model/formulation_values.py`` (commit 563486d) computes the iteration in
FP32 with the datapath's arithmetic units and a provisional operation
order. From the same iterate at (8, 4, 10), its corrected point and dual
steps lie within 1.7e-7 of a dense double-precision solve in iterations 2
and 3, and with v of the wrong sign the deviation is 9.2e-4, which its
self-test requires. On the ten problems of the accuracy survey of the
algorithm specification (section 2.7) every solve converges, with errors
like those of the present program, except that 8,3,10 at TOL = 1e-7
converges 1.2e-2 from the reference (the present program stops it with a
pivot error) and 7,4,9 at TOL = 1e-7 takes 18 iterations (program
specification, section 7.8).

Two further changes were measured with it.

* Three stages in flight. DR-34 fixed the vector phases at two stages in
  flight, with a register-file stage term of k modulo 2 at least. With the
  stage term modulo 3 the loads of stage k wait for stage k - 3, and the
  busiest PE of any vector phase then holds 97 live words of 128. The
  sequencer needs a modulo-3 counter for the term, which is not designed.
* A pass alone in its cycle gives the cycle to a carrier element placed
  there later, and rides on it (``--absorb``). This is a rule of the
  scheduler, not of the datapath. Without it the 28 gain stores of a factor
  stage took 28 cycles of their own just before the next stage's P [B A]
  elements, which could have carried them.

2. Results
==========

Before the review of section 5, ``python3 model/formulation_probe.py --map
--physical --captures --reciprocals2 --affine-word --three-stages --absorb
--fused --correction --floors`` at commit 747010b gave the floor table
below. Issue slots are
cycles with an element or a pass of its own, PE operations count the
enabled PEs of every element, partial sums count every element that sends
one, delivery words are broadcast lane words over two, the macro column
counts the accesses of the busiest macro with writes on port 0, the chain
is the longest path with unlimited issue, and RF is the largest count of
live register-file words in one PE, 17 persistent words included, without
an allocator.

==========================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
Phase                                       Cycles  Issue  PE ops  Partial   Delivery  Macro  Chain  RF   Budget
                                                    slots          sums      words
==========================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
factor sweep with the update pass            3,984  3,671  24,800     1,985     2,829    960  2,806  102   4,200
predictor forward sweep and step               739    624   4,025       242     1,086    568    483   72     800
corrector backward sweep                       570    221   1,768       160       960    480    437   41
corrector forward sweep and step               868    764   4,665       362     1,146    600    495   97
iteration                                    6,161                                                        6,500
==========================================  ======  =====  ======  ========  ========  =====  =====  ===  ======

Every phase is inside its budget: the factor sweep with the update pass
by 216 cycles (its two budgets, 3,700 and 500), the predictor sweep by 61
and the two corrector sweeps together, at 1,438, by 62. The iteration's
element schedule takes 6,161 cycles against the 6,500 of the budgets and
the 7,000 of the requirement. The factor sweep is bound by issue (3,671
issue slots in 3,984 cycles) and the corrector backward sweep by its
loads and chain.

The same rules applied to attempts 8 and 9, and to variants of this
attempt, gave the iterations below. ``--affine-word`` loads z_aff for the
corrector's ratio terms, a sixth word an element that the figures of
attempts 8 and 9 left out. It adds 2 cycles.

=======================================  ============  ==================  ============  ======================
Attempt                                  Two stages    Two stages, absorb  Three stages  Three stages, absorb
=======================================  ============  ==================  ============  ======================
8, row-resident factor sweep                    6,984               6,719         6,779                   6,496
9, update pass in the factor sweep              6,826               6,486         6,672                   6,332
10, corrector as a correction                   6,550               6,309         6,402                   6,161
10 with U and 1/d in place of H^-1              6,596               6,352         6,427                   6,183
=======================================  ============  ==================  ============  ======================

Attempts 8 and 9 stay over a phase budget under every rule set. With three
stages and the absorbing rule, attempt 8's update pass takes 749 cycles
against 500, and the corrector sweeps of both take 1,675 against 1,500.
The variant with U and 1/d stored in place of H^-1 saves 111 cycles in the
factor sweep, but its corrector backward sweep solves for kff' in every PE
(16 elements a stage) and the corrector sweeps then take 1,571. It is not
the plan.

The probe at commit 747010b applied the stage rule to forward sweeps only,
because it looked for stage k - 3 where a backward sweep has not yet built
it. The commit that follows it applies the rule in each sweep's own order.
That leaves every figure of attempts 8, 9 and 10 as it was, because the
chain of the corrector backward sweep already keeps its stages apart, and
changes only the variant with U and 1/d (table above, after the fix).

3. What this does not show
==========================

* There is no program. The schedule places single elements, and the
  sequencer issues VEC instructions from 512 words with no interlock. Loop
  control, centring, the phase changes and the packing of the schedule
  into instructions must fit in the 839 cycles between 6,161 and 7,000.
  The waits of the present program add 17% to its issued elements.
* The live-word figures come from the placed schedule without an
  allocator. Without the three-stage rule, the model's own scheduler
  keeps 136 words live in the corrector forward sweep, so the rule is what
  keeps the register files within 128 words.
* The modulo-3 stage term and the addressing that it needs are not
  designed, and neither are the instruction fields of the earlier
  datapath changes (run record iteration attempt 8, section 2).
* The FP32 values follow an operation order that no program fixes yet,
  so they are not the values of a program. The 1.2e-2 error of 8,3,10 at
  TOL = 1e-7 grows with the barrier terms (the direction is 0.37 from the
  dense one at mu = 6.1e-7), and the 18 iterations of 7,4,9 have not been
  analysed.
* The costate pass after the last iteration needs P(k + 1) and w'(k), and
  neither is stored (DR-43). It lies outside the iteration's count.

The gate of the reformulation is a program in the reference model that is
cycle-exact with the RTL and takes at most 7,000 cycles on the longest
full-size iteration. This attempt does not reach it, because no program
exists, and under the rules of its review (section 5) its corrector sweeps
exceed their budget, so it is recorded as a miss.

4. Reproduction
===============

    R="--map --physical --captures --reciprocals2 --affine-word"
    python3 model/formulation_probe.py $R --three-stages --absorb --fused --correction --floors
    python3 model/formulation_probe.py $R --two-stages --fused          # attempt 9, first column
    python3 model/formulation.py --fused --correction --affine-word --absorb   # the model's own rules
    python3 model/correction_check.py                                   # algebra of the correction
    python3 model/correction_check.py --self-test                       # must catch the c(k) terms
    python3 model/formulation_values.py                                 # FP32 direction and solves
    python3 model/formulation_values.py --self-test                     # must catch v of the wrong sign
    python3 model/formulation_values.py --survey                        # accuracy survey

5. Review
=========

The review of the correction solve (design review, DR-44 to DR-54) worked
cases through program section 7.8, the map and the models at commit
a605302. It found that the schedule counted too little in four places: the
corrector forward sweep forms e again from z_aff, five elements a slack
that the model left out (DR-45); the stage hold missed the dual-step stores
that the map adds after the last stage (DR-46); a store sends one word a
lane, so a slot's a and v take 16 store elements and a factor stage 32
(DR-47); and the first step of the correction loads nothing for x(N)
(DR-49). The probe also read the second reciprocal from the wrong macro
(DR-48) and gave a figure in spite of port faults (DR-54). A pass that
rides on a carrier needs a source tile of its own for each lane (DR-44),
an instruction field of 2 bits a lane that joins the wider instructions
and leaves the schedule as it is, but the model does not yet check it.

The probe at commit d8d95cf applies DR-46, DR-48 and DR-54 always and the
others as options. ``python3 model/formulation_probe.py --map --physical
--captures --reciprocals2 --affine-word --three-stages --absorb --fused
--correction --reform-e --lane-stores --terminal-loads --floors`` gave the
floor table below.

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

The corrector sweeps take 1,614 cycles against their budget of 1,500, and
the corrector forward sweep is bound by issue (964 issue slots in 1,040
cycles). Forming e as e r = sigma mu r + m (m + 1) with m = n ds_aff, which
needs three elements a slack in place of five (``--reform-e-short``),
takes the corrector forward sweep to 964 cycles and the corrector sweeps to
1,538, still 38 over their budget, with the iteration at 6,293. The
factor sweep has 229 cycles to spare and the predictor sweep 16, and the
iteration's sum stays inside the 6,500 of the budgets, but the corrector
sweeps miss theirs under both counts.

With the same rules (``--reform-e``) the three attempts compare as below.

=======================================  ============  ======================  ==========================
Attempt                                  Two stages    Three stages, absorb    Three stages, absorb,
                                                                               short form of e
=======================================  ============  ======================  ==========================
8, row-resident factor sweep                    7,239                   6,701                       6,625
9, update pass in the factor sweep              7,103                   6,554                       6,478
10, corrector as a correction                   6,891                   6,369                       6,293
=======================================  ============  ======================  ==========================

In every column attempts 8 and 9 miss the corrector sweeps' budget by 272
cycles or more (1,772 at best, 807 and 965), and attempt 8 also its update
pass's (732 against 500).

Attempt 10 therefore misses its phase budgets, and with attempts 8 and 9
it is the third formulation-level attempt that misses: attempt 8 changed
the factor sweep, attempt 9 the structure of the iteration and attempt 10
the solves. All three keep the row-resident factor sweep of attempt 8, so
no attempt has reduced that sweep's issue, which is the largest single
floor (3,663 issue slots). Even the element schedule's 6,293 cycles would
leave 707 cycles to the requirement for loop control, centring and the
waits of packing the schedule into VEC instructions, against the 17% of
waits of the present program. The rules of the plan end this work with
these figures, and release 1.1 stays the released design. DR-44 and DR-50
to DR-53 stay open with the formulation.

