.. ===========================================================================
.. sequencer_gating.rst
.. Sequencer cells under clock gating, cause and fix
.. ===========================================================================

=====================================================================
Sequencer gating: the cells added to ``u_seq`` and their cause
=====================================================================

1. Finding
==========

With the clock gating of commit 5b39e74, the sequencer ``u_seq`` of the
top's synthesized netlist grew from 8,754 cells and 74,572 um2 (release
1.1 RTL, commit fc4855d) to 9,800 cells and 85,227 um2. The sequencer's
own gating was not the cause. The gated sequencer came out smaller than
release 1.1's when synthesized alone with the flow's script, and also in
the top with every other unit at release 1.1.

The growth lies in the logic of one path. A CHECK element in expansion
drives ``check_x`` and ``check_y`` into the step unit, whose compare
returns ``check_less``, which decides an ITER in the same cycle. The
chosen address then passed through the whole program ROM into the 205
flops of the instruction register ``x_instr``. In synthesis' own timing
estimate this path was the top's latest at both commits, 0.06 ns past
the period at fc4855d and 0.42 ns at 5b39e74, so the ROM was sized up
to meet it. The area spent there follows how far the path misses, and
that moved with changes elsewhere in the top and with the synthesis
seed. Gating the other units made it larger, and no single unit
explains the difference (section 3).

The growth is split by register group in the table below. Each
combinational cell of the two netlists is given to the register group
nearest to it, by the rule of ``scripts/cell_breakdown.py`` applied to
register names instead of units.

=====================================================  ======  =======
Cause, 5b39e74 against fc4855d, top synthesis          Cells   um2
=====================================================  ======  =======
ROM and branch logic on the CHECK to ITER path (a)     +1,224  +11,300
Hold multiplexers removed by gating the held groups    -215    -1,004
Other groups (delay lines, element control, results)   +38     +341
Total                                                  +1,047  +10,637
=====================================================  ======  =======

(a) The groups ``x_instr``, ``state``, ``e_check_x``, ``e_check_y`` and
``flag_q``.

Most of the groups suspected before came out small or smaller. The
figure counters fell from 4,199 to 3,841 um2, the ``x_valid`` split from
51 to 38 um2, and the read addresses rose by 220 um2. The configuration
group, whose reset now enters the D logic, added 21 cells and 361 um2.
The ungated element-data group was no special case either. In top
syntheses of 5b39e74 with one group at a time put back to its enable,
that group took 3,789 um2 off the sequencer, the configuration, counter
or figure group 6,079 to 7,943 um2, and the instruction group added
1,889 um2.

2. Fix
======

``x_pc`` holds the address of the word in expansion at every cycle in
which that word is read. It is loaded with the ROM address at exactly
the loads of ``x_instr``, 0 at start and ``next_pc`` at the last slot.
Commit 7796766 therefore addresses the ROM from ``x_pc`` and removes
the instruction register, its clock gate and the ``rom_addr``
multiplexer. The ROM is read at the start of the cycle, and the branch
ends at the 9 counter flops. Before the first start ``x_instr`` now
reads word 0 and no longer holds its value through reset. Nothing reads
it while ``x_valid`` is low, so the ports are unchanged cycle for cycle.
Every group that holds stays behind its gate, with the reset rule of
record clock_gating_1.

3. Figures
==========

The sequencer's figures from ``make synth-ipm_top`` and ``python3
scripts/cell_breakdown.py`` at each commit are listed below, with those
of the sequencer synthesized alone. The stand-alone runs used the flow's
synthesis script on ``ipm_pkg``, ``ipm_clock_gate``, ``ipm_seq_rom``,
``ipm_seq_delay`` and ``ipm_seq``, with a 12 ns clock and inputs and
outputs at 4.8 ns.

=================================  ==========  ==========  ==========
Figure                             fc4855d     5b39e74     7796766
=================================  ==========  ==========  ==========
``u_seq`` cells                    8,754       9,800       7,835
``u_seq`` area, um2                74,572      85,227      62,371
``u_seq`` flops                    1,286       1,286       1,081
``u_seq`` clock gates              0           5           4
``u_seq`` gated flops              0           454         249
top standard cells                 37,186      37,598      35,427
top standard-cell area, um2        324,329     326,984     301,343
sequencer alone, cells             6,344       5,841       5,514
sequencer alone, area, um2         57,421      54,676      47,278
=================================  ==========  ==========  ==========

The 205 flops that left the gated count were the instruction register.
The 832 ungated flops are the same at both later commits. At 7796766
the top's latest path in the estimate runs from a tile's scan output
to its port, and no sequencer path is among the latest.

To see how much of the growth was the draw of synthesis, the top was
also synthesized with three other seeds, and with the sequencer of one
commit among the other units of the other. These runs used a copy of
the flow's synthesis script under ``build/`` that changes only the seed
and the file list, and are not committed. The release 1.1 sequencer
among the 5b39e74 units was given an unused ``scan_en`` port, and the
5b39e74 sequencer among the release 1.1 units had ``scan_en`` tied low
inside it. The table gives the mean of seeds 0 to 3 and the range.

=========  ===========  ======================  ======================
Sequencer  Other units  ``u_seq`` cells         ``u_seq`` area, um2
=========  ===========  ======================  ======================
fc4855d    fc4855d      8,712 (8,461-8,875)     73,586 (72,424-74,572)
5b39e74    fc4855d      7,786 (7,354-8,054)     68,019 (66,474-69,495)
fc4855d    5b39e74      10,100 (9,922-10,444)   82,956 (81,104-87,729)
5b39e74    5b39e74      9,259 (8,865-9,800)     78,546 (74,523-85,227)
7796766    5b39e74      7,874 (7,835-7,908)     63,126 (62,371-63,705)
=========  ===========  ======================  ======================

With the release 1.1 RTL put back unit by unit into 5b39e74 (pivot unit,
network, host, SRAM wrappers, step unit), seeds 0 and 1 gave the
sequencer 75,117 to 83,742 um2 each. With all five put back it gave
69,577 and 71,900 um2. No single unit accounts for the growth.

4. Checks and what went unchecked
=================================

* The top's bench, ``signoff run signoff/ipm_top.toml -j 4 --only
  lock,design,bench``, on the RTL of 7796766: design 14 of 14 and bench
  16 of 16 items passed, with the longest iteration at 20,766 cycles as
  before. The lock check was not applicable.
* All twelve bench runs were repeated with the 5b39e74 sequencer bound
  beside the new one on the same inputs, every output compared bit by
  bit at every clock out of reset. In Verilator, from zeroed registers,
  707,629 cycles showed no difference. In the four-state simulator,
  707,617 cycles showed no bit that is known in both and differs, and no
  bit unknown in the new sequencer alone. The other differences are bits
  unknown in the 5b39e74 sequencer only. The new one reads word 0 before
  the first start instead of an unknown word. With the ITER bypass cut
  from the bound sequencer, the workload run showed 452,432 differing
  outputs, so the comparison fails on a bad input. The harness is under
  ``build/`` and is not committed.
* ``make fourstate`` and ``make register-count`` passed at 7796766.
* ``make synth-ipm_top`` passed at 7796766.
* Not run: the top's layout, sign-off timing, rtl check, equivalence,
  coverage, mutants and scan-shift checks, and the sequencer's own bench
  in ``tests/unit/seq``, whose file list lacks ``ipm_clock_gate`` since
  5b39e74. The top's cells fell by 2,171. Run release-1.2 later gave the
  top's frozen outline 45.58% starting utilization, within a point of the
  46% target, and ran the other checks of this list.
