.. ===========================================================================
.. iteration_attempt_9.rst
.. Update pass folded into the factor sweep, element schedule
.. ===========================================================================

=====================================================================
Iteration attempt 9: the update pass inside the factor sweep
=====================================================================

1. Change
=========

Under the review's rules, attempt 8 spent 818 cycles in a separate update
pass, bound by the iterate pair's ports (960 accesses of itr1), and its
factor sweep then loaded again the iterate words that the update pass had
just stored (run record iteration attempt 8, section 6). This attempt
changes the structure of the iteration: factor stage k updates u(k) and
x(k) itself, the only slot words that its barrier terms need, and the
terminal stage updates x(N). The step, both reciprocals an element, the
stores of z and the duals and the sum for mu run there, and z, the duals
and the reciprocals stay in the PEs for the barrier terms. The iterate
pair's accesses spread over the whole factor sweep, and the pivot unit,
which the factor sweep uses four times a stage, takes the 24 reciprocals
of a slot in its idle cycles. The convergence check moves after the
factor sweep, where mu is known. As in attempt 8, there is no program,
no value is computed and nothing else changed.

2. Results
==========

``python3 model/formulation_probe.py --map --physical --captures
--two-stages --reciprocals2 --fused`` at commit b6ee119 gave the figures
below, beside those of attempt 8 under the same rules.

==============================================  =========  =========  ======
Phase                                           Attempt 8  Attempt 9  Budget
==============================================  =========  =========  ======
update, reciprocal products and mu                    818          -     500
factor sweep with the predictor backward sweep      3,673      4,333   3,700
predictor forward sweep and step                      771        771     800
corrector backward sweep                              807        807
corrector forward sweep and step                      913        913
iteration                                           6,982      6,824   6,500
==============================================  =========  =========  ======

The update and factor phases together take 4,333 cycles against the 4,200
of their two budgets, and the corrector sweeps 1,720 against 1,500. The
iteration is 324 cycles over the sum of the budgets, and before the waits
that a program of VEC instructions adds. ``python3 model/formulation.py
--fused``, with the model's own rules, gives 6,440.

3. Conclusion
=============

Attempt 9 misses the budgets. The floor that binds now is the issue of the
factor sweep together with the loads of the corrector sweeps. With the
model's own rules the factor sweep issues 4,111 elements, 664 more than
attempt 8. Of the update's 480 passes (reciprocal operands and stores),
267 found no element with an idle B port at their cycle and took an element
of their own, as did all 280 stores of the gains. A formulation that meets
the requirement needs fewer elements in the corrector sweeps as well,
which neither attempt changes.

4. Floors under the later review
=================================

The review of the correction solve (design review, DR-44 to DR-54) found
faults of the probe that apply to this attempt too: the stage hold missed
the stores that the map adds (DR-46), the second reciprocal was read from
the wrong macro (DR-48), and the corrector forward sweep forms e again from
z_aff in five elements a slack that the model left out (DR-45). With them,
``python3 model/formulation_probe.py --map --physical --captures
--reciprocals2 --affine-word --two-stages --reform-e --floors --fused`` at
commit e0b0040 gives the floor table below, in the columns of program
section 7.8. The corrector sweeps, at 1,999 cycles against 1,500, miss by
more than before, and so does the factor sweep with the update pass, at 4,333 against 4,200.

==============================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
Phase                                           Cycles  Issue  PE ops  Partial   Delivery  Macro  Chain  RF   Budget
                                                        slots          sums      words
==============================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
factor sweep with the update pass                4,333  4,052  24,800     2,093     2,829    960  2,806  100   4,200
predictor forward sweep and step                   771    444   3,545       122     1,086    480    483   64     800
corrector backward sweep                           807    411   3,288       160     1,280    480    521   45
corrector forward sweep and step                 1,192    964   6,265       362     1,146    720    685   66
iteration                                        7,103                                                            6,500
==============================================  ======  =====  ======  ========  ========  =====  =====  ===  ======
