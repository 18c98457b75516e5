.. ===========================================================================
.. verification.rst
.. Top-level testbench and test plan
.. ===========================================================================

=========================================
8. Verification
=========================================

8.1 Testbench
=============

``ipm_tb`` drives ``ipm_top`` from its ports only and checks it against the
reference model's cases and the rules of the Interfaces section. ``clk`` runs
at the period given by ``+period_ns`` (12.0 ns) and ``pclk`` at 25 ns with an
offset set by ``+pclk_offset_ns`` (3.7 ns unless given), so the two clocks
never share an edge. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.
Inputs change 1 ns after their clock's rising edge and outputs are sampled at
the falling edge. Random choices come from the bench's own generator, seeded
by ``+seed``, so a run gives the same stimulus in every simulator.

The bench contains the parts listed below.

=====================  ======================================================
Part                   Function
=====================  ======================================================
APB3 master            single and back-to-back transfers, PREADY and PSLVERR
                       checked on every access
Load driver            load beats with random gaps, valid held until taken
Solution monitor       every beat against the case, random ``sol_ready``
                       back-pressure, beat held stable while stalled
Interrupt monitor      every rise of ``irq_done``, which must follow the
                       status beat
Reset checks           ``ld_ready`` and ``sol_valid`` low in the clk reset,
                       ``irq_done`` low in the pclk reset, no unknown control
                       output once checks start
Watchdog               600,000 clk cycles a run, and a limit on every wait
=====================  ======================================================

8.2 Case data
=============

Each case is read from ``tests/cases`` (``+cases`` names another folder) as
three files. ``NAME.cfg.hex`` holds the SIZE and TOL values, the beat counts,
the expected STATUS, SOLVE_CYCLES and ITER_CYCLES, and whether solution values
are compared. Values are not compared after an error stop, where only the beat
headers and the status beat are. ``NAME.ld.hex`` holds the load beats and
``NAME.sol.hex`` the solution beats with the status beat. A missing or short
file, a beat count that does not fit SIZE, or a header out of the order of the
Interfaces section fails the run before any stimulus.

Cases marked as starting from reset get a ``rst_n`` pulse first, and SRAM
contents survive it. The other cases follow the case before them.

8.3 Solve sequence
==================

A solve loads the case, writes SIZE and TOL and reads them back, and writes
START, after which STATUS must show BUSY. When ``irq_done`` is seen, the next
access reads STATUS, which must already hold the final word of the case.
SOLVE_CYCLES and ITER_CYCLES must then match the case, and IRQ must read 1.
The clear is followed at once by a STATUS read, and ``irq_done`` must be low
in the first pclk cycle after the clear.

8.4 Runs
========

The sign-off runner builds the bench once and runs it once for each entry
below, adding ``+period_ns``. The runs and what each covers are listed below.

=========================================  ==================================================
Run                                        Coverage
=========================================  ==================================================
``+test=workload +seed=1``                 ``full_a``, ``full_b`` and ``full_c`` after one
                                           reset, bit for bit with the dual step (DR-1),
                                           distinct load words (DR-2), partial sums that
                                           differ per tile (DR-9). Prints
                                           ``FIGURE iter_cycles``, the longest ITER_CYCLES,
                                           and fails above 7,000 cycles.
``+test=sizes +seed=2``                    (1,1,1), (1,4,1), (8,1,10) and (5,3,7), each with
                                           no error status (DR-5)
``+test=stale +seed=3``                    ``pair_full`` then ``pair_small`` without reset:
                                           stale rows of a full-size problem must not reach
                                           the sums of a 5-state, 3-input one
``+test=errors +seed=4``                   ``error_pivot``, ``error_tile``, ``after_error``,
                                           ``iteration_limit``, ABORT in mid-solve (code 5,
                                           SOLVE_CYCLES within 16 cycles of the measured
                                           interval), ABORT while idle
``+test=apb +seed=5``                      reset values, RO, RW and RW1C behaviour,
                                           unmapped, aliased and unaligned addresses, every
                                           PSLVERR rule of CTRL, SIZE captured at START
``+test=irq +seed=6``                      clear swept over the set of ``irq_done`` at the
                                           end of an error stop and of a normal solve,
                                           with at least one same-cycle meeting, where the
                                           set must win (DR-6)
``+test=irq +seed=7 +pclk_offset_ns=9.1``  as above with another clock phase
``+test=reset_clk +seed=8``                ``rst_n`` alone while idle, in mid-load, in
                                           mid-solve, in mid-stream, at twelve phases of a
                                           command handshake and six of a status handshake,
                                           then a CTRL write or load beat in the first
                                           cycle allowed (DR-3)
``+test=reset_clk +seed=9``                as above with another clock phase
``+pclk_offset_ns=9.1``
``+test=reset_apb +seed=10``               ``presetn`` alone at the same points; a running
                                           solve goes on and reports, a command runs
                                           exactly once or never, and the first access
                                           after the release is served (DR-3)
``+test=reset_apb +seed=11``               as above with another clock phase
``+pclk_offset_ns=9.1``
``+test=backpressure +seed=12``            long ``sol_ready`` stalls and ``ld_valid`` gaps
                                           on (5,3,7) and (8,1,10)
=========================================  ==================================================

The four-input adder's dropped-bits rule of the Datapath section is covered
only as far as the model's cases exercise it. The bench has no case built for
it.

8.5 Four-state reset check
==========================

``tests/fourstate/run.sh`` simulates ``ipm_top`` in four states from an
unknown start, asserts both resets, releases them, and checks for 200 clk
cycles that ``ld_ready``, ``sol_valid``, ``apb_pready``, ``apb_pslverr``,
``irq_done`` and ``scan_out`` are never unknown (DR-4). The simulator command
is taken from ``FOURSTATE_SIM``, which the tool set-up in ``tools/`` defines.
With ``+hold_reset_unknown`` the check leaves ``rst_n`` undriven and must
fail. ``make fourstate`` runs the check on the RTL with the kit's cell and
SRAM models, ``make test-fourstate`` runs the failing case, and CI runs
both.

8.6 Coverage and mutants
========================

Sign-off measures line and branch coverage of the twelve bench runs and
draws mutants at each level. The figures below come from the runs named.

==================  ====================  ====================  =======================
Level               Lines                 Branches              Mutants caught
==================  ====================  ====================  =======================
``ipm_top``         98.31%                97.63%                24 of 30, control passes
``ipm_tile``        97.28%                96.10%                30 of 30, 18 of 20
==================  ====================  ====================  =======================

The top's coverage is from ``signoff run --only coverage`` and its mutants
from ``--only mutants`` at commit 2392254. The tile's coverage is from its
whole run tile-route-3, and its mutants from ``--only
bench,coverage,mutants`` at commit 970b47d, with the tile's own bench
(``tests/unit/tile/tb_tile.sv``) as an extra bench. That bench drives the
command port directly in four runs (directed, regfile, arith and stream),
with every expected word from the reference model, and took the tile's
draw from 23 to 30 of 30. The two control survivors are register-file clock
gates that stay shut during reset, which the ports cannot show, because the
register contents are undefined after a reset. The top's draw is below the
85% bar and stands in the pending list. The top's survivors are an add4 overflow at a rounded
exponent of 255 in lane 1, the command acknowledge and its first
synchronizer stage after a reset, and a large product exponent in PE 7. Two
more (a square-root sticky bit held at 1, and a bit of the step unit's
constant table that is 1 in every word the program reads) change nothing
that the fixed program can observe, because a square root never ties.

8.7 Rules read from the Interfaces section
==========================================

The bench applies the readings below where the Interfaces section is silent.

* CTRL reads as zero without PSLVERR.
* A write to a read-only register is ignored and gets no PSLVERR.
* Only the eight listed byte addresses are mapped, so an unaligned address
  gets PSLVERR.
* SOLVE_CYCLES and ITER_CYCLES read zero after a clk-domain reset.
* Once ``sol_valid`` is high it stays high, with ``sol_data`` unchanged, until
  the beat is taken or ``rst_n`` is asserted.
* ``ld_ready`` stays low while the solution is sent.
* After ``presetn`` alone while idle, STATUS reads zero or the last solve's
  word, and ``irq_done`` is not raised again for a solve that has already
  been reported.

Bits of SIZE outside its fields are not checked.

8.8 Not covered
===============

The Datapath section leaves three points of the tile open, and the tile's
bench takes them as follows. Whether an operation in flight completes across
a tile reset is not stated, so the bench accepts either outcome as long as
``ps_valid``, ``ps_error`` and ``ps_data`` agree. The time from the release
of the reset to the first accepted command is not stated, so the bench
waits eight idle cycles, and commands issued while the reset is asserted are
not tested. The rule that MIN returns C for words that are equal in its
order cannot be seen at the ports, because such words are bit-identical
after flushing. A subnormal A operand cannot reach the tile, and
``scan_out`` is not checked by the tile's bench.

DR-7, DR-8, DR-10 and DR-11 are floorplan, clock and timing checks and are
not visible at the ports. The SRAM region assertion of DR-2 and the netlist
part of DR-4 belong to the RTL and to the gate-level runs. The bench does not
exercise scan or ``test_mode``.
