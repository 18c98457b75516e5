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
         reset release, read SOLVE_CYCLES, ITER_CYCLES and STATUS back to
         back in rounds. Replaced by 3e8deca (below).
b9840ac  ``run_case`` takes an optional watch flag, which the stale run sets
         for ``pair_small``. That START meets ``pair_full``'s counts
         (SOLVE_CYCLES 22,082, ITER_CYCLES 20,766), where the apb run's
         STARTs meet zero or ``reduction_overflow``'s ITER_CYCLES of zero.
3e8deca  ``watch_running`` reads STATUS alone at every access, as at
         e9d14d9, unless it is asked for the cycle registers; the watch
         flag of ``run_case`` asks for them. In that case each round reads
         SOLVE_CYCLES, ITER_CYCLES and STATUS, in that order, and while
         STATUS shows the solve running both cycle registers must read
         zero. The status word carries all three at once, so such a round
         read its cycle registers from a word sent before the end. Fewer
         than eight rounds before the final STATUS fail the run.
=======  =====================================================================

The apb run's reads of c5289a1 put STATUS at every third access. In the
CI dry run of commit ffaaf33 (section 4) the top's mutant check then
caught 23 of 30, against 24 at commit 84d7e5d: mutant 16 inverts
``release_ack`` in ``u_host.u_cmd_dst``, which acknowledges a START
before the clk side has sent its status, so STATUS reads idle for a few
pclk cycles after the START. The apb run caught it with STATUS read at
every access (at 84d7e5d, and on the copy of section 3) and missed it with
STATUS at every third, so 3e8deca gives the apb run back its reads of
e9d14d9 and keeps the cycle registers to ``pair_small``, where nothing was
read during the solve before.

3. Results
==========

Each build below is the sign-off's lock, design and bench checks
(``signoff run signoff/ipm_top.toml -j 4 --only lock,design,bench``) on
the twelve runs of the top-level bench. The copies are clean clones of
main with one change, in the START branch of the report registers in
``rtl/ipm_host_ctrl.sv`` (line 190, or 189 for ``solve_cycles``), or, for
mutant 16, ``.release_ack (~cmd_release)`` in ``rtl/ipm_host.sv``, which
inverts it in ``u_cmd_dst`` alone, as the mutant does.

==========================================  ============  ==================================
RTL                                         Bench         Outcome
==========================================  ============  ==================================
as committed                                e9d14d9       12 of 12 runs pass
as committed                                3e8deca       12 of 12 runs pass
``iter_cycles <= '1`` at START              e9d14d9       12 of 12 runs pass
``iter_cycles <= '1`` at START              3e8deca       stale fails
clear of ``iter_cycles`` at START removed   e9d14d9       12 of 12 runs pass
clear of ``iter_cycles`` at START removed   3e8deca       stale fails
``solve_cycles <= '1`` at START             3e8deca       stale fails
mutant 16                                   ffaaf33       12 of 12 runs pass
mutant 16                                   3e8deca       apb fails
==========================================  ============  ==================================

The first failure of each failing run, as the bench check gives it:

.. code-block:: text

   BENCH FAIL stale at 344029.7 ns: case pair_small: SOLVE_CYCLES 0x00000000, ITER_CYCLES 0xffffffff in read 1 after START, before the solve ended
   BENCH FAIL stale at 344029.7 ns: case pair_small: SOLVE_CYCLES 0x00000000, ITER_CYCLES 0x0000511e in read 1 after START, before the solve ended
   BENCH FAIL stale at 344179.7 ns: case pair_small: SOLVE_CYCLES 0xffffffff, ITER_CYCLES 0x00000000 in read 2 after START, before the solve ended
   BENCH FAIL apb at 412654.7 ns: START after the pclk reset, alignment 8 ns: STATUS 0x00000000 in read 4 after START

On the RTL as committed the stale run ends at 557 us of simulated time, as
before. The bench check's own total of the twelve runs' time varied from
41 s to 64 s over these builds, each beside one to three others on the
machine, so no change of that figure is claimed here.

4. CI
=====

Each CI dry run is ``.ci/run`` on a clean clone of the commit, with the
environment cleared but ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE``,
``SIGNOFF_THREADS=4`` and an empty ``HOME``.

=========  =========  ================================================================
Commit     Result     Top mutant check
=========  =========  ================================================================
ffaaf33    passed     23 of 30 (76.7%, open and listed), 20 of 20 control; survivors
           2,000 s    2, 11, 16, 19, 20, 21 and 24
74e9562    passed     24 of 30 (80%, open and listed), 20 of 20 control; survivors
           1,997 s    2, 11, 19, 20, 21 and 24, as at commit 84d7e5d
=========  =========  ================================================================

The tile's mutant check passed in both runs (86.7% and 85% by the
top-level bench alone). Commit 74e9562 holds the bench of 3e8deca.

5. Open and unchecked
=====================

* Only one START is watched: ``pair_small``'s, after a finished solve. A
  START after a reset, an ABORT or an error stop is not watched for the
  cycle registers.
* The changes at START were run only as hand-made copies, not in the
  sign-off's mutant draw, which the RTL decides.
