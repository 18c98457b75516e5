.. ===========================================================================
.. cycle_registers_in_solve.rst
.. SOLVE_CYCLES and ITER_CYCLES read while a solve runs
.. ===========================================================================

======================================================
SOLVE_CYCLES and ITER_CYCLES read while a solve runs
======================================================

1. Cause
========

From a START write until that solve ends, SOLVE_CYCLES and ITER_CYCLES
read as zero (Interfaces section 6.3). The top-level bench of commit
e9d14d9 read the two registers after each solve, after resets and after
writes, but never between a START and the end of its solve. A one-line
change of ``rtl/ipm_host_ctrl.sv`` that loads ``iter_cycles`` with all
ones at START, in place of zero, therefore passed every run, and so did
one that leaves it at the last solve's count (design review DR-97). The
RTL meets the rule and was not changed.

2. Fix
======

=======  =====================================================================
Commit   Change
=======  =====================================================================
c5289a1  ``watch_running``, called after each of the apb run's 16 STARTs at a
         reset release, reads SOLVE_CYCLES, ITER_CYCLES and STATUS back to
         back, in that order. While STATUS shows the solve running, both
         cycle registers must read zero. The status word carries all three
         at once, so a round whose STATUS still shows the solve running read
         its cycle registers from a word sent before the end. Fewer than
         eight rounds before the final STATUS fail the run.
b9840ac  ``run_case`` takes an optional watch flag, which the stale run sets
         for ``pair_small``. That START meets ``pair_full``'s counts
         (SOLVE_CYCLES 22,082, ITER_CYCLES 20,766), where the apb run's
         STARTs meet zero or ``reduction_overflow``'s ITER_CYCLES of zero.
=======  =====================================================================

3. Results
==========

Each build below is the sign-off's lock, design and bench checks
(``signoff run signoff/ipm_top.toml -j 4 --only lock,design,bench``) on
the twelve runs of the top-level bench. The copies are clean clones of
main with one change to ``rtl/ipm_host_ctrl.sv`` in the START branch of
the report registers, at line 190 unless the table says otherwise.

==========================================  ============  ==================================
RTL                                         Bench         Outcome
==========================================  ============  ==================================
as committed                                e9d14d9       12 of 12 runs pass
as committed                                b9840ac       12 of 12 runs pass
``iter_cycles <= '1`` at START              e9d14d9       12 of 12 runs pass
``iter_cycles <= '1`` at START              c5289a1       apb fails
``iter_cycles <= '1`` at START              b9840ac       apb and stale fail
clear of ``iter_cycles`` at START removed   e9d14d9       12 of 12 runs pass
clear of ``iter_cycles`` at START removed   b9840ac       stale fails
``solve_cycles <= '1`` at START (line 189)  b9840ac       apb and stale fail
==========================================  ============  ==================================

The first failure of each run on the copies, as the bench check gives it:

.. code-block:: text

   BENCH FAIL apb at 98779.7 ns: START 6 pclk edges and 3.29 ns after the clk reset: SOLVE_CYCLES 0x00000000, ITER_CYCLES 0xffffffff in read 2 after START, before the solve ended
   BENCH FAIL stale at 344029.7 ns: case pair_small: SOLVE_CYCLES 0x00000000, ITER_CYCLES 0xffffffff in read 1 after START, before the solve ended
   BENCH FAIL stale at 344029.7 ns: case pair_small: SOLVE_CYCLES 0x00000000, ITER_CYCLES 0x0000511e in read 1 after START, before the solve ended

On the RTL as committed the apb run ends at 500 us of simulated time (498
us with the bench of e9d14d9) and the stale run at 557 us, as before. The
bench check's own total of the twelve runs' time varied from 41 s to 58 s
over these builds, each run beside one or two others on the machine, so
no change of that figure is claimed here.

4. Open and unchecked
=====================

* The reads watch two kinds of START: the apb run's STARTs at a reset
  release and one START after a finished solve. A START after an ABORT or
  an error stop is not watched.
* The twin change for ``solve_cycles`` at START was run only with the
  new bench, not with the bench of e9d14d9.
* The sign-off's mutant check and coverage were not run on this bench
  outside the CI run.
