.. ===========================================================================
.. iteration_attempt_10_loops.rst
.. Attempt 10's element schedule as stage loops
.. ===========================================================================

=====================================================================
Iteration attempt 10 as stage loops
=====================================================================

1. Method
=========

The element schedule of attempt 10 (run record iteration attempt 10,
section 5) is a list schedule, so every stage of a phase gets a timetable
of its own. A program holds one loop body a phase, run for k = N - 1 down
to 0 in the backward sweeps and for k = 0 to N - 1 in the forward sweeps,
with up to three stages in flight. ``model/modulo_probe.py`` measures what
that costs. It builds the probe's element graphs through the phase
functions of ``model/formulation_probe.py``, takes the middle stage (k = 5
forward, k = 4 backward) as the body, and gives every dependency on
another stage its distance in stages. These include P(k + 1) into the
factor stage, the stage windows and the stage hold. Exact capture
distances stay exact. Every resource rule of the probe is applied modulo II through the
probe's own reservation table.

Two bodies are tried for each phase, and both are verified.

* Iterative. An iterative modulo scheduler with priority by height, six
  placements a group at each II and II from the larger of the recurrence
  and resource bounds upward.
* List stage. The list schedule's own timetable of the same stage, taken
  at the smallest II from the same bound up at which it repeats without a
  fault.

Each body is placed for the whole phase twice, with stage 0 as one more
loop pass (its missing elements predicated off) and with stage 0 as code
of its own. An element of the first or last looped stage that no body
element can stand for runs as code outside the loop. The terminal stage,
the loads of x(0) and the tails are code outside the loop in both cases.
Code ahead of the loop is list-scheduled either into the free cycles of
the loop's first passes or before the loop, whichever is shorter, and code
after it into the free cycles from the loop's last passes on. The phase figure
runs from the first to the last element of the unrolled phase, as the list
schedule's does, and the shorter placement is taken. Every placement is
checked unrolled for dependencies and exact distances, issue slots and
carriers, broadcast slots, the pivot unit, reads, ports and writes at the
macro's cycle, captures, and the timetable of every looped stage. A fault
ends the run without figures.

The factor sweep's graph has no stage hold, so the script gives its loads
the rule of the vector phases (they wait for every element of the stage
three earlier). The list schedule of that graph still takes 3,971 cycles,
as the run prints.

2. Results
==========

The figures below come from ``model/modulo_probe.py`` at commit 1db8e9f
with the options of run record iteration attempt 10, section 5. Rec and
Res are the recurrence and resource bounds of II, the loop is (N - 1) II +
span with all ten stages in the loop, and the last two columns are the
whole phase with stage 0 in the loop and apart. The factor sweep's table
is given below.

================  ==========  ======  ===  ===  ===  =====  =====  ========  =======
Factor pivots     Body        List    Rec  Res  II   Span   Loop   Stage 0   Stage 0
                                                                   in loop   apart
================  ==========  ======  ===  ===  ===  =====  =====  ========  =======
1/d               iterative   3,971   268  346  417    796  4,549     4,532    4,407
1/d               list stage  3,971   268  346  391    981  4,500     4,289    4,222
sqrt(d) and 1/d   iterative   4,026   292  350  430    828  4,698     4,677    4,566
sqrt(d) and 1/d   list stage  4,026   292  350  394    999  4,545     4,322    4,264
================  ==========  ======  ===  ===  ===  =====  =====  ========  =======

The vector phases follow in one table each. ``--cholesky`` changes only
the factor sweep's graph, and the run with it printed the same figures for
them.

The predictor forward sweep is listed below.

==========  ====  ===  ===  ===  ====  =====  ========  =======
Body        List  Rec  Res  II   Span  Loop   Stage 0   Stage 0
                                              in loop   apart
==========  ====  ===  ===  ===  ====  =====  ========  =======
iterative    784   38   66   68   202    814       827      878
list stage   784   38   66  158   200  1,622     1,668    1,618
==========  ====  ===  ===  ===  ====  =====  ========  =======

The corrector backward sweep is listed below.

==========  ====  ===  ===  ===  ====  =====  ========  =======
Body        List  Rec  Res  II   Span  Loop   Stage 0   Stage 0
                                              in loop   apart
==========  ====  ===  ===  ===  ====  =====  ========  =======
iterative    574   43   43   54    84    570       574      574
list stage   574   43   43   54    86    572       576      576
==========  ====  ===  ===  ===  ====  =====  ========  =======

The corrector forward sweep is listed below.

==========  =====  ===  ===  ===  ====  =====  ========  =======
Body        List   Rec  Res  II   Span  Loop   Stage 0   Stage 0
                                               in loop   apart
==========  =====  ===  ===  ===  ====  =====  ========  =======
iterative   1,040   39   96  100   275  1,175     1,203    1,266
list stage  1,040   39   96  275   292  2,767     2,816    2,670
==========  =====  ===  ===  ===  ====  =====  ========  =======

The shortest placement of each phase gives the iteration below, with the
budgets of program section 7.8.

==================================  ======  ===========  ===========  ======
Phase                               Body    Loops, 1/d   Loops, L L'  Budget
==================================  ======  ===========  ===========  ======
factor sweep with the update pass   list          4,222        4,264   4,200
predictor forward sweep             iter.           827          827     800
corrector backward sweep            iter.           574          574
corrector forward sweep             iter.         1,203        1,203
iteration                                         6,826        6,868   6,500
list schedules                                    6,369        6,424
==================================  ======  ===========  ===========  ======

The stage loops cost 457 cycles an iteration over the list schedules. The
chosen factor body keeps three stages in flight (span 981 against II 391),
and the chosen vector bodies two or three. The run prints the lines below for the chosen placements, with the intervals
between the list schedule's stage starts in the order the stages run.

::

  factor               list stage body, stage 0 apart: 4222 cycles, 0 before the loop and 113 after it, RF 102
                       resource bound set by issue slots; list schedule of this graph 3971 cycles, stages started 214 397 389 391 391 391 391 391 391 apart
  predictor forward    iterative body, stage 0 in the loop: 827 cycles, 4 before the loop and 9 after it, RF 71
                       resource bound set by issue slots; list schedule of this graph 784 cycles, stages started 40 58 87 74 73 65 67 67 68 apart
  corrector backward   iterative body, stage 0 in the loop: 574 cycles, 4 before the loop and 0 after it, RF 41
                       resource bound set by reads; list schedule of this graph 574 cycles, stages started 52 54 54 54 54 54 54 54 54 apart
  corrector forward    iterative body, stage 0 in the loop: 1203 cycles, 4 before the loop and 24 after it, RF 70
                       resource bound set by issue slots; list schedule of this graph 1040 cycles, stages started 54 46 129 97 101 93 97 101 81 apart
  iteration 6826 cycles as stage loops, 6369 as list schedules

The list schedule of the factor sweep is already periodic in its middle
stages, whose starts lie 391 cycles apart, and its timetable of stage 4
repeats at II = 391 without a fault. The loop loses at the ends, where the
list schedule starts the first stage 214 cycles ahead of the second and
gives stage 0 a shorter timetable of its own. Stage 0 of the factor sweep
has no state columns, so as code of its own it ends 113 cycles after the
loop, 67 cycles sooner than as one more loop pass. The terminal stage fits
in free cycles of the loop's first passes, where one more loop pass would
add an II of 391 cycles (not run, because the body has no elements for
P(N)). In the vector phases stage 0 is cheaper in the loop (the corrector
backward sweep is equal either way), and the iterative body is the shorter
one. The corrector backward sweep keeps its 574 cycles, because its list
schedule already repeats every 54 cycles. The forward sweeps lose 43 and
163 cycles, mainly because their list schedules start the first three
stages 40 to 58 cycles apart, against an II of 68 and 100.

Every phase budget is now missed. The factor sweep is 22 cycles over its
4,200 and the predictor sweep 27 over its 800, and the corrector sweeps
take 1,777 against 1,500. The iteration's 6,826 cycles leave 174 to the
7,000 of the requirement for loop control, centring and the packing of the
loops into VEC instructions.

With ``--cholesky`` each pivot element of the input block launches the
square root and the reciprocal of the same operand, both results are
captured by every PE from the two lanes at the present pivot distance, and
one more element in every PE forms 1/l = sqrt(d) (1/d) one register-file
distance before the row scaling. The four pivots of a stage then lengthen
the recurrence by 24 cycles (268 to 292) and add four issue slots. The
list stage body's II grows by 3 to 394, and the factor sweep grows by 55
cycles as a list schedule and by 42 as a loop.

The self-test moves one element of a middle stage a cycle early in every
phase, once against a dependency into a free cycle and once into a taken
issue slot. All eight moves were caught, for example ``ZI_4_0_1 5 cycles
after fI_4_0, needs 6`` and ``two elements in cycle 2040`` in the factor
sweep.

3. What this does not show
==========================

* The bodies are not floors. The iterative scheduler ran out of its budget
  at every II from 346 to 416 in the factor sweep and took 417, where the
  list stage repeats at 391. At II = 391 and 400, runs with a trace showed
  the loads and the elements of the P(k) chain placed again and again,
  each time later. The list stage bodies of the forward sweeps repeat only
  at 158 and 275. Only the predictor and corrector forward sweeps come
  within 4 cycles of their bounds, so a better modulo scheduler can shorten
  the loops. In the corrector backward sweep the 172 loads of a stage need
  every read of 43 cycles, while the four captures of h take every
  broadcast slot of their cycles, so II = 43 is out of reach and 47 is the
  least by this count. That count was made by hand, and the script
  computes no tighter bound.
* The timetables were built and checked at (8, 4, 10) only. At smaller nx
  and nu the same loop would run with elements predicated off and take the
  same cycles, and N would change only the trip count. No other size was
  run.
* Stage 0 in the loop assumes A(0) cleared, as the present program does,
  and its stores made by the body's store elements with one write of a
  pair off. That does not follow the stage-0 layout of memory map section
  5.6.
* The code outside the loops is placed in free cycles of the loop's first
  and last passes, so it is prologue and epilogue code of its own. Loop
  control, KLOOP and the packing into VEC instructions of 512 ROM words are
  not modelled, and neither is the modulo-3 stage term.
* The RF figures are live words of the placed schedule without an
  allocator, 17 persistent words included.
* Both results of one pivot element need a pivot code for both operations
  and a second pivot result as a broadcast source (sequencer sections 4.3
  and 4.4 have one of each), and the second captured word needs the second
  register-file write of program section 7.7. The square root stays, so
  the 5,000 cells of the pivot test in place of the square root are not
  saved. The FP32 values of the L L' form were not computed.

4. Reproduction
===============

The figures come from the commands below at commit 1db8e9f, whose probe
(last changed in commit 53b7b70) still prints the 6,369 cycles of attempt
10.

::

    R="--map --physical --captures --reciprocals2 --affine-word --three-stages --absorb --fused --correction --reform-e --lane-stores --terminal-loads"
    python3 model/modulo_probe.py $R                  # about 5 minutes
    python3 model/modulo_probe.py $R --cholesky
    python3 model/modulo_probe.py $R --self-test      # must catch every moved element
    python3 model/formulation_probe.py $R --floors    # 6,369 cycles
    python3 model/formulation_probe.py $R --cholesky  # 6,424 cycles
