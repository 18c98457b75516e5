.. ===========================================================================
.. top_bench_mutants.rst
.. Top-level bench grown against the top's mutant survivors
.. ===========================================================================

==============================================
Top bench against the top's mutant survivors
==============================================

1. Cause
========

The top's mutant check of release 1.2 catches 23 of 30 in the first draw,
against a bar of 26 (85%), and 20 of 20 in the control draw. The draw
depends only on the RTL, which is frozen, so the survivors stay 2, 11, 19,
20, 21, 23 and 24 (verification chapter, section 8.6). Survivors 2 and 23
keep their proofs. With the bench open to new steps, the other five were
read again against the RTL to find a stimulus at the ports that shows each
one, and every expected outcome was taken from the Interfaces section.

* Survivor 24, the first stage of the command request's synchronizer
  without its reset, differs from the design only while a reset holds no
  clk edge. The first clk edge after the assertion loads the request, which
  the reset has already cleared. In functional operation the synchronized
  link reset holds the clk half for two more clk edges, so the stage is
  always cleared before the half leaves reset. In ``test_mode`` the link
  resets follow the pins, and a ``presetn`` pulse shorter than a clk cycle,
  placed after the stage has seen a START request, leaves the stage set.
  The mutant then takes the held command word after the release and runs
  it.
* Survivor 21, the ABORT bit of the pclk copy of the command word, shows
  only where a START reaches the clk side while a solve runs. The pclk side
  issues START only with no command pending and with a status word sent
  after the last reset of either domain, and that word shows BUSY for the
  whole solve and its stream. After ``presetn`` the CTRL write is held until
  the word arrives, and ``rst_n`` leaves the clk side idle. No sequence of
  writes and resets was found that brings a START to a running solve, in
  functional operation or in ``test_mode``.
* Survivor 19, tile 3's re-timing flop without its clear, lets tile 3 take
  one more step of its pipe as a reset starts. A reset that holds a clk
  edge then flushes the pipe in both designs, and the step changes only
  register-file words, which by the program sweep no solve reads before it
  writes them. In ``test_mode`` the flop is bypassed.
* Survivor 20, port 0's read flag of the ctg0 wrapper set on writes as
  well, changes the word that read channel B uses only where a read meets
  a write on port 0 in one cycle. The sequencer never schedules one (program
  sweep and its own check), the host writes only while the solver is idle,
  and ``test_mode`` deselects every SRAM. A load beat taken in the cycle
  that START is served is written in the cycle that the sequencer first sees
  START, two cycles ahead of its first read.
* Survivor 11, the reset term of a clock gate in tile 1's FMA, changes
  register-file words during a tile reset, which the same sweep covers.

Further situations at the ports were considered and not added as bench
steps: resets of each domain at more points of a solve and of a command
crossing, accesses in the first cycle after each reset, START and ABORT in
one write or in adjacent writes, and a solve right after a tile reset. By
the reading above none of them reaches survivors 11, 19, 20 or 21, and the
apb run already refuses START and ABORT in one write.

Survivor 21 was also probed in simulation with a bench that was not
committed. After a START of ``short_solve``, ``presetn`` was pulsed at 40
points from 0.41 ns to 147.44 ns after the write, alternately for two pclk
cycles in functional operation and for 3 ns in ``test_mode``, and START
was then written 30 times back to back. Up to 34.34 ns the first command
was dropped and one later START was taken while idle. From 38.11 ns every
START was refused, and no solve stopped with code 5. The RTL as committed
and a copy with survivor 21's change gave the same log and both ended
BENCH PASS.

2. Fix
======

One step was added to the bench, and the Interfaces section gained the
outcome that it checks. The changes are listed below.

=======  =====================================================================
Commit   Change
=======  =====================================================================
7a501ea  The reset_apb runs end with a step in ``test_mode``. After a clk
         reset and a full load of ``reduction_overflow``, START is written,
         and ``presetn`` falls 2 ns after the first clk edge that samples the
         request and rises 4 ns later. ``test_mode`` is released three pclk
         edges later. The registers must read their reset values, STATUS
         zero, and no beat or interrupt may come for 400 clk cycles. The
         load is then solved and checked against its case.
c8d1673  The Interfaces section (section 6.7) states that a reset pulse in
         ``test_mode`` clears both halves of both crossings however short it
         is, and that a command whose request the clk side has not yet taken
         is dropped.
=======  =====================================================================

The sign-off's design check allows at most twelve bench runs, and the
bench already has twelve. A new plusargs line failed that check
(``bench/runs: 13 runs (at most 12)``), so the step is part of both
existing reset_apb runs and not a run of its own. Every earlier step of
those runs is unchanged and runs first.

3. Results
==========

The figures below come from the sign-off's lock, design, bench, coverage
and mutant checks of each level, run on the RTL, bench and cases of commit
7a501ea, against the run of commit b1dcdd7 in the verification chapter.

==================  ==============  ========  ========  ==================
Level               Run             Lines     Branches  Mutants caught
==================  ==============  ========  ========  ==================
``ipm_top``         commit b1dcdd7  98.44%    97.56%    23 of 30, 20 of 20
``ipm_top``         commit 7a501ea  98.44%    97.80%    24 of 30, 20 of 20
``ipm_tile``        commit b1dcdd7  100%      100%      30 of 30, 17 of 20
``ipm_tile``        commit 7a501ea  100%      100%      30 of 30, 17 of 20
==================  ==============  ========  ========  ==================

The top's check reports the first draw as below, and mutant 24 as caught
by the run ``test=reset_apb,seed=10``. The other survivors keep their
numbers, and the top stays below its bar of 26.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 959 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   24,all,caught,"test=reset_apb,seed=10",rtl/ipm_sync.sv:17: u_host.u_cmd_dst.u_req_sync.meta is never reset

The tile's survivors are its control mutants 99, 105 and 109, as before,
and its report gives the top-level bench alone at 26 of 30 and 17 of 20
(86.7% and 85%), above the tile's bars of 26 and 14.

The new step adds 32 us of simulated time to each reset_apb run (526 us to
558 us). In the top's bench check the twelve runs took 33.1 s together,
against the sign-off's guideline of 40 s and 32.0 s in release 1.2, with
the reset_apb runs at 1.9 s and 1.7 s.

4. Mutant by hand
=================

The RTL was copied into the build folder, and survivor 24's change was
applied at the one place that the report names: a copy of ``ipm_sync``
without the reset of ``meta`` serves ``u_host.u_cmd_dst.u_req_sync`` alone,
and every other synchronizer keeps the original. The bench was built with
the Verilator command of the Makefile's bench rule, with the generated C++
compiled at -O0 to shorten the build, once on the copy and once on the RTL
as committed, and both reset_apb runs were run on each build, as below.

.. code-block:: text

   build/hand/m24/bench +test=reset_apb +seed=10 +period_ns=12.0
   build/hand/m24/bench +test=reset_apb +seed=11 +pclk_offset_ns=9.1 +period_ns=12.0

On the RTL as committed both runs end BENCH PASS and print ``START under a
4 ns pclk reset in test mode: command dropped``. On the mutant both fail,
first at the STATUS poll and then on the beats of the solve that the mutant
runs. The first lines of the run with seed 10 are listed below.

.. code-block:: text

   BENCH FAIL reset_apb at 547279.7 ns: STATUS 0x00000001 after 41 reads, waiting for idle, START under a 4 ns pclk reset in test mode
   BENCH FAIL reset_apb at 551412.0 ns: unexpected solution beat 0x20000000be2a121c
   BENCH FAIL reset_apb at 552078.0 ns: START under a 4 ns pclk reset in test mode: irq_done rose

The run with seed 10 also passes on the RTL as committed in the
four-state simulator. Survivor 21 was run only in the probe of section 1,
and survivors 11, 19 and 20 were not run by hand.

5. Open and unchecked
=====================

* The top's bar of 26 of 30 is not met. Survivors 19, 20 and 21 are
  answered by reading the RTL, not by a test or a proof, and the reading
  found no stimulus at the ports that reaches them. A proof of 21 needs
  both clocks and the asynchronous resets of the crossing.
* Survivor 24 is caught only in ``test_mode``. The integration datasheet
  asks for ``test_mode`` low in functional operation, so the step checks a
  rule of the Interfaces section for test mode rather than for functional
  operation.
* The step is part of two existing runs, not a run of its own, because of
  the sign-off's limit of twelve runs.
* The list of pending items (``signoff/pending``) still gives the top's
  mutant figure as 23 of 30, and was not changed here.
