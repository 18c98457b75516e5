.. ===========================================================================
.. design_review.rst
.. Review findings against the plan
.. ===========================================================================

=========================================
Design review
=========================================

The plan was reviewed against the requirements alone by working concrete
cases through it. Each finding below gives the failing case, its severity,
the change made, and the test or run that covers it. A test or run named
here is listed in section 8 with its present result.

Findings on the first plan
==========================

The first review's findings are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-1   high      The forward sweeps need P(k+1), which the    P(k) is stored in the factor pair and       Bench workload: full-size solves compared
                 backward sweep overwrites in the tiles;      read back into the PEs in the forward       bit for bit, dual step included;
                 holding all of P in the tiles costs 5,120    sweeps.                                     ``FIGURE iter_cycles`` at most 7,000.
                 flops a tile, recomputing it 180 to 260
                 cycles an iteration.
DR-2   high      At full size the data need 3,424 words       Q, R, Q(N) and the bounds are fixed over    Memory map with spare words (section 5);
                 against 3,072.                               the stages; A(0) is folded into c'(0).      full-size load of distinct values;
                                                                                                          ``ipm_sram`` region assertion.
DR-3   high      A reset of one domain in mid-handshake       Each reset is synchronized into the         Bench runs reset_clk and reset_apb: each
                 runs a command twice or with reset data,     other domain and clears both halves of      reset alone at every handshake phase, then
                 or leaves BUSY set; APB writes are           every handshake; CTRL writes get PSLVERR    an access in the first cycle after it.
                 accepted while the clk logic is in reset.    in clk reset; status is resent.
DR-4   medium    Registers behind a clock gate whose enable   ``ipm_clock_gate`` holds the gate open      Four-state simulation from X; netlist run
                 the reset clears never see the reset.        while its domain's reset is asserted.       that shifts ones, leaves test mode and
                                                                                                          resets.
DR-5   medium    A problem below full size, padded with       Every loop is bounded by nx, nu or N,       Bench run sizes: (1,1,1), (1,4,1),
                 zeros, hits a zero pivot and 1/0.            and PE masks keep unused rows out.          (8,1,10) and (8,4,10), no error status.
DR-6   medium    ``irq_done`` in clk stays high after the     ``irq_done`` is a pclk register set by      Bench run irq: interrupt and STATUS in the
                 clearing APB write; a set and a clear in     the end-of-solve status word; a set in      first pclk cycle after the clear; a clear
                 one cycle were unspecified.                  the same cycle as a clear wins.             swept onto the end of a solve.
DR-7   medium    One dynamics or factor macro faced the       Lower row of four macros mirrored so port   Floorplan check: macro sites, orientations
                 host, 933 um from the datapath; the step     1 faces the datapath band; iterate          and pin sides.
                 unit was cut off from the iterate macros.    macros above, port 0 on the access
                                                              channel.
DR-8   medium    The clock trunk ran into the middle SRAM     A 150 um centre channel with no macro       Clock report of the first clock tree: the
                 of each row; the detour breaks the 3.0 ns    carries the trunk; the clock-port budget    four tile clock pins within the budget,
                 tile clock-port budget.                      is set from a trial tree.                   insertion at most 6.0 ns.
DR-9   medium    A repeater stage on the long wires only      Every tile's partial-sum and broadcast      Bench full-size cases with distinct partial
                 skews the tiles by a cycle, and the adder    path has the same register count.           sums per tile; structural count of
                 sums words of different cycles.                                                          registers on each tile's paths.
DR-10  medium    Two chained FP32 adds do not fit four        One four-input adder with a single          Placed timing of ``ipm_rbn`` at ss with
                 cycles of 9.9 ns.                            rounding in three stages.                   scan flops, 5% derate and 0.36 ns
                                                                                                          uncertainty; round-trip count in the
                                                                                                          reference model's schedule check.
DR-11  medium    Ports listed in the requirements' order      The host's list runs streams, clocks and    Floorplan check of the ``clk`` pin
                 put ``clk`` 1,200 um east of centre.         scan, then APB, west to east.               position; clock report insertion.
=====  ========  ===========================================  ==========================================  ============================================

Findings of the second review
=============================

The second review's cases are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-12  high      After a full-size solve, a 5-state,          Every PE command carries a lane enable      Bench run stale: a full-size solve, then
                 3-input problem without reset sums stale     from the row mask; a disabled lane sends    (5,3,7) without reset, compared with the
                 rows of the first problem into the           the identity word (-0.0 or +inf) into the   model's result from a clean state.
                 reductions.                                  reduction and writes nothing.
DR-13  medium    Four partial sums 2^60, -2^60, 1.0 and 0     The four-input sum is defined bit for bit   Adder unit vectors (the example and random
                 give 1.0 with one exact rounding but 0 in    (26 extra bits, dropped shifted-out bits,   cancellation); model check of solver
                 any practical adder.                         one rounding, zero sign); the model uses    accuracy with cancelling operands.
                                                              the same definition.
DR-14  medium    The done interrupt could overtake the        The end of the solve travels in the         Bench run irq: STATUS read directly after
                 final status, since both crossed by          status word itself, and ``irq_done`` is     ``irq_done`` rises shows DONE and the final
                 separate handshakes.                         set when that word is captured.             code.
=====  ========  ===========================================  ==========================================  ============================================

Findings of the sign-off runs
=============================

The whole sign-off runs and the equivalence runs raised the cases below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-15  low       The drive-0 cells place their nitride poly   Synthesis and layout leave the drive-0      Whole sign-off drc of run tile-route-3:
                 cut off the common band; an and2_0 beside    cells out at both levels.                   no npc.2 marker.
                 an o21ai_0 broke rule npc.2 in the tile.
DR-16  medium    The scan enable is under case analysis in    The top's finish stage lifts the case on    Whole sign-off electrical of run
                 both modes, so repair never buffered it;     the scan and test inputs and repairs slew   top-route-2.
                 258 SCE pins reached 0.675 ns of slew at     on the routed wires, extracted with the
                 sign-off against 0.5 ns.                     kit's maximum RC.
DR-17  medium    The rtl check finds 352 registers behind     The valid pipelines of the reciprocal and   ``make equiv-pivot``: the pivot alone is
                 the pivot's valid pipelines that differ      square root were unpacked arrays, whose     proved equal to its RTL from reset, and seen
                 from the RTL, and the din0 pins of every     elements the check numbers in reverse.      to fail with one valid register cut. The
                 SRAM fed from them.                          They are now packed vectors with the same   partial sign-off of trial top-route-3
                                                              register names. In the packed-vector trial  (commit 3fde331): rtl 7 of 7, crossings,
                                                              the clk reset reached the sequencer's       electrical and slack pass (setup +0.621 ns
                                                              synchronous resets through a repeater       ss, hold +0.037 ns ff).
                                                              chain 0.51 ns short. It now passes a        The whole sign-off of run release-1.0
                                                              re-timing flop in each floorplan region     passes rtl 7 of 7 and electrical.
                                                              after its synchronizer. Every region but
                                                              the tiles is released in the same cycle,
                                                              and the tiles one clk edge later (DR-24).
DR-18  low       The host's ``link_clk_rst_n`` is the AND of  Each half of the crossings has a reset of   Bench runs reset_clk and reset_apb release
                 two synchronized resets, so a release of     its own, the output of a two-flop           one reset and assert the other 2.3 to 54 ns
                 one and an assertion of the other in the     synchronizer in its domain that the AND of  apart at 12 points each and check the
                 same clk cycle can pulse the asynchronous    the raw ``rst_n`` and ``presetn`` clears.   registers, status and a solve after; they
                 reset of ``dirty`` and the handshakes.       It is released only at a clock edge and     pass. A zero-delay simulation cannot show
                                                              has no gate after it, so it cannot pulse.   the pulse itself, so the same runs also pass
                                                                                                          on the RTL before the fix.
=====  ========  ===========================================  ==========================================  ============================================

Findings of the third review
============================

The third review worked the list-scheduled program of section 7, its floor
table and the reset distribution of section 6.7 through the reference model
and the RTL. The cases that failed are listed below. The fixes of DR-20 to
DR-24 have landed in the specification and the reference model. DR-19 is
open.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-19  high      A full-size iteration takes 20,766 cycles    Proposed: the program issues fewer          Open: bench run targets (``FIGURE
                 against the required 7,000 (section 7.5,     elements an iteration, with operands kept   iter_cycles`` at most 7,000), which fails
                 reproduced by the floor table's generator).  in the register files across phases, more   today and is listed as a miss, the floor
                 The floors of the same table summed over     than one word a lane a cycle on the         table of section 7.5 after each program
                 the phases give 11,861 broadcast cycles,     broadcast path and input-row work on both   change, and the model runs of the datapath
                 8,229 PE-operation cycles and 5,738          lanes. Each change is counted against the   changes (run records iteration attempt 3, 4,
                 dependency-chain cycles, so the broadcast    phase budgets before it is built.           6 and 7), the best at 11,952 cycles.
                 and PE floors each exceed 7,000 and no
                 schedule of this program meets the
                 requirement.
DR-20  medium    A solve alters the loaded words (the         Section 6.4 of the interface specification  Bench run errors, case restart_unloaded:
                 prologue clears A(0), and every iteration    states that every START must follow a full  START again without a load right after the
                 rewrites the iterate, duals and directions   load of the load image of section 5.5, and  HALT of iteration_limit gives STATUS
                 in place), but sections 6.3 to 6.7 never     that a solve, an error stop, an ABORT or    00000036 after 1,745 cycles and 16 beats, as
                 say that START needs a new load. In the      ``rst_n`` during a solve leave the loaded   the model gives, and passes. Bench runs
                 model at (5, 3, 7), START again after HALT   problem unusable. The reset table of        reset_clk: ``rst_n`` in the prologue, in the
                 stops with code 3 (status 00000036), and so  section 6.7 and the host sequence of the    first factor sweep and in mid-stream, each
                 does a load of only the 5 beats of a new     integration notes (section 10.9) say the    followed by START without a new load. Each
                 x(0). A solve cut off at cycle 6,000 (as by  same.                                       such solve must stop with DONE and a code of
                 ``rst_n`` or ABORT) and started again                                                    0 to 4, send every beat of its size with the
                 reports convergence (0000070a) with a                                                    STATUS word last and raise the interrupt.
                 relative error of 2.7e-2 against the dense                                               Its values are not compared, since section
                 reference of the algorithm specification,                                                6.4 leaves them open. A full load then
                 section 2.7 (2.3e-5 after a full load).                                                  solves reduction_large as the model does.
                                                                                                          Both runs pass, with STATUS 00000026,
                                                                                                          00000102 and 00000026 for the three
                                                                                                          restarts.
DR-21  medium    The B(k) column load of the factor tail      The B(k) load needs ``w = W c + W9``. The   Self-test checks chain order 8,4,10 and
                 overwrites register-file words 33 to 36,     scheduler derives the register-file, SRAM   3,2,3 pass: with the chains of every
                 which hold the W c sums until ``w = W c +    and scalar words that each step reads and   scheduled loop reversed and twice shuffled
                 W9`` reads them, and it names only g and     writes, and does not build a program in     (373 to 410 instructions moved), all six
                 the last Schur row as needs. The shipped     which two chains share a word that the      memories equal those of the shipped program.
                 program is correct only because the w chain  needs leave unordered. The needs are still  Seen to fail without the derived needs:
                 is listed first. With the tail's chains in   named by hand. Section 7.3 states the       with the shared-word check off, 1,296
                 reverse order, or the K c chain first, the   rule, and the shipped program is            words differ at (8, 4, 10) and 116 at (3, 2,
                 model reports no program error, and at (8,   unchanged.                                  3), and with it on the program is not built
                 4, 10) 1,296 or 560 SRAM words of ctg0,                                                  (W c and B(k) share register-file word 33).
                 ctg1, itr0 and itr1 differ after one
                 iteration. The checks of section 7.3 do not
                 cover a write that lands before an intended
                 read.
DR-22  low       A reciprocal of -0.0 launched in T and a     The model keeps the code of the oldest      Self-test check errors in one cycle passes
                 tile overflow launched in T + 19 reach the   element among the errors that reach the     (status 00000046, code 4, after 31 cycles).
                 sequencer in the same cycle, T + 27. The     sequencer in one cycle (square root,        Seen to fail on the old model (status
                 model reports code 1 (status 00000016),      reciprocal, reduction, tile), as section    00000016).
                 since it takes the lowest code, but the      4.7 and ``ipm_seq`` do.
                 sequencer specification (section 4.7) and
                 ``ipm_seq`` give the oldest element's code,
                 4.
DR-23  low       A reciprocal that writes S0 launched in T    Two writes of one scalar register at one    Self-test check scalar write collision
                 and a reduction that writes S0 launched in   edge are a program error in the model.      passes, seen to fail on the old model (no
                 T + 16 both load S0 at the edge that ends T  Section 7.3 and the collision rules of the  program error). The size sweep (107 runs)
                 + 27. The model reports no program error     sequencer specification (section 4.6)       and the 16 cases report no collision in the
                 and keeps the reduction's value (12.0),      state the rule.                             shipped program.
                 while ``ipm_step`` keeps the pivot result
                 (0.125) and only a simulation message of
                 ``ipm_seq`` flags it. Neither section 7.3
                 nor the collision rules of the sequencer
                 specification name this case. The shipped
                 program has none at the 5 sizes scanned.
DR-24  low       Each tile registers its ``rst_n`` port       Section 6.7 gives the tiles' release at     ``make fourstate`` counts the clk edges
                 again (``rst_q``, no reset, not bypassed in  the 4th clk edge after ``rst_n`` rises and  from each release of ``rst_n`` to each
                 ``test_mode``), so after ``rst_n`` rises     their assertion one clk edge after the      region's release (3rd, tiles 4th) and
                 the tiles leave reset one clk edge after     other regions, through ``rst_q``, which     checks the tiles' late assertion. It
                 the sequencer, step unit, reduction, pivot   has no reset and no test-mode bypass, and   passes, and fails with one tile's reset
                 and host logic, and enter it one edge        the tiles' exception in ``test_mode``.      held two edges longer (``make
                 later. In ``test_mode`` the tiles' reset     DR-17 is corrected to match.                test-fourstate``).
                 follows the pin one edge late. Section 6.7
                 and DR-17 say that every region leaves
                 reset in the same cycle and that every
                 reset follows its pin in ``test_mode``. No
                 functional failure follows, because the
                 first START reaches the sequencer many
                 cycles later.
=====  ========  ===========================================  ==========================================  ============================================

Findings on the reformulation plan
==================================

The plan for a new formulation of the sweeps, which the 7,000-cycle
requirement needs (DR-19), was reviewed against the requirements, the
specification and the testbench before any model of it existed. The
findings are listed below. DR-19 closes only on the bench's figure.

The correction solve that these findings and those of the sections below
concern (DR-25 to DR-28, DR-30 to DR-54 and DR-55 to DR-83) was not built.
It ends at the model (program chapter, section 7.9.11), and releases 1.1
and 1.2 run the program of section 7. These are therefore findings of a
formulation that ends at the model. A row that reads open is open against
that formulation, not an open fault of the released design. Each row's
case names the formulation's plan, model, schedule or program, and none
names the RTL or the program of the released design. DR-29 is a finding
on the bench and is closed.

DR-30 to DR-43 came from working cases through the formulation of program
section 7.7, the work-space map of memory map section 5.6 and the element
schedule of model/formulation.py at commit fe75ae6. No program of the
formulation exists, so a test or run named in these rows has not run unless
the row gives its result. A probe is the model's own scheduler at (8, 4,
10) with one rule changed, as ``python3 model/formulation_probe.py``
applies it: ``--captures`` for DR-30, ``--physical`` for DR-31, ``--map``
for DR-32, ``--two-stages`` for DR-34, and all four with ``--reciprocals2``
for the combined figure of DR-32 (6,982 cycles). The vector-phase total of
DR-34 is the ``--two-stages`` iteration less the factor sweep's 3,568
cycles.

DR-44 to DR-54 came from working cases through program section 7.8, the
work-space map of memory map section 5.6 and the models model/formulation.py,
model/formulation_probe.py and model/correction_check.py at commit a605302.
Still no program of the formulation exists. A copy of the probe named in a
row changes only what the row states and was not kept. With the model
changes of DR-45 to DR-49 together, such a copy gives 6,559 cycles an
iteration, with the predictor sweep at 894 cycles against 800 and the
corrector sweeps at 1,694 against 1,500.

The probe at commit d8d95cf applies the fixes of DR-46, DR-48 and DR-54
always and those of DR-45, DR-47 and DR-49 as options (``--reform-e``,
``--lane-stores``, ``--terminal-loads``). With all of them it gives 6,369
cycles an iteration, with the predictor sweep at 784 and the corrector
sweeps at 1,614 against 1,500 (run record iteration attempt 10, section 5).
The difference from the copy's figures was not traced. Program section 7.8
now gives the recursion with the gain words of algorithm section 2.3, and
``model/correction_check.py`` also runs the forward sweep from kff', with a
self-test that subtracts H^-1 dh and must fail (DR-51).

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-25  high      Counting multiply-adds (about 25,000 an      Issued elements and the chain of each       Open. Floor table of program section 7.7
                 iteration, 3,150 cycles on 8 PEs) as cycles  phase are floors of their own. Stores and   from model/formulation.py: 3,447 issued
                 misses that an element carries one           f words leave the PEs as partial sums from  elements in the factor sweep, 6,381 cycles
                 operation a PE and one destination, that     the idle B port, addends ride in the        an iteration in the element schedule (run
                 the input block runs on few PEs and that     reductions, and the vector phases take a    record iteration attempt 8). The bench's
                 stores and second copies take elements. A    word a tile and lane. The target stays at   FIGURE iter_cycles on a program of it is
                 factor stage of the reformulation issues     7,000.                                      still to come.
                 about 370 elements, and with the vector
                 chains of release 1.1 and the update pass's
                 port time the iteration comes to about
                 6,700 cycles with perfect overlap.
DR-26  high      Release 1.1 stores about 100 words a stage.  A solve may overwrite a loaded word after   Open. Memory map section 5.6 fits 680 stored
                 A store set for a factored input block is    its last read (interface section 6.4). The  words in the factor pair with 160 spare. The
                 as large, and the load image leaves 895      store set per stage is part of the          model's check that no access leaves its
                 words free, 640 of them in the factor pair.  formulation: K', kff and H^-1, 52 words,    region, and the full-size bench runs, follow
                 Keeping every loaded word intact leaves the  and the corrector's term a of every         with the program.
                 factor pair about 200 words short.           element (program section 7.8). The work-
                                                              space map of all six macros is tabulated
                                                              before RTL (memory map section 5.6).
DR-27  medium    While the input block is factored during     Live register-file words in the busiest PE  Open. Floor table of program section 7.7: 87
                 A'PA, the busiest PE holds about 75 live     are a floor of the table. The register      words in the factor sweep and 127 in the
                 words (bounds and costs, its rows of         files grow to 128 words, about 12,200       corrector forward sweep, from the placed
                 P(k+1), [A B] and P[A B], the input block,   cells a tile, inside the ceiling.           schedule with no allocator. The model's
                 its row of E, barrier and vector terms)                                                  allocation check at full size follows with
                 against 64.                                                                              the program.
DR-28  medium    The twelve macro ports give two to four      SRAM accesses are counted at the busiest    Open. Port column of the floor table of
                 words a cycle for any one quantity. The [A   macro of each phase, with writes on port 0  program section 7.7: 600 accesses of the
                 B] rows sit in the dynamics pair and the     only and at most one a macro a cycle, in    busiest macro in the update pass, which
                 duals and reciprocal products in the         the schedule itself.                        takes 606 cycles against its budget of 500.
                 iterate pair, so the update pass alone
                 needs about 480 cycles of one macro's
                 ports.
DR-29  medium    The bench resets reduction_overflow 100 clk  Each time it writes the cases, the case     Closed for the present program: make
                 cycles after START, in the prologue, and     generator runs both cases on the model and  test-reset-phases, which make ci runs,
                 short_solve 900 cycles after START, in the   stops unless every model cycle within 4 of  passes with addresses 1 and 2 (prologue) and
                 factor sweep. A program with about 370       each reset cycle lies in its named phase    137 and 138 (factor sweep), and fails on
                 cycles a factor stage ends short_solve's     (program section 7.6). A faster program     both wrong phases. The reset_clk runs passed
                 factor sweep before cycle 750, so the reset  must size the two cases so that both        in release-1.1.
                 lands in a forward sweep and the run passes  points stay in place.
                 without testing the case that it names.
DR-30  medium    The element schedule lets up to four         The model books every capture on the        Probe with that booking: 6,397 cycles an
                 captures land in one PE in one cycle, such   broadcast word and second write port of     iteration against 6,381. The model's own
                 as the four K(1)' words of PE 0 in cycle 41  its target PE, at most one a PE a cycle.    check of the rule is not written yet.
                 of the predictor forward sweep. At
                 (8, 4, 10) every phase has 224 to 609 such
                 pairs of cycle and PE. A PE receives one
                 broadcast word a cycle and has one second
                 register-file write port, so the schedule
                 cannot run as placed.
DR-31  medium    The schedule books an SRAM write in the      The model books a read in the cycle of its  Probe with that booking: no collision, 6,383
                 cycle of the element or capture that         address and a write in the cycle in which   cycles an iteration. Neither the model's
                 carries it. A reduction's write reaches its  it reaches the macro, with one write and    check nor the reference model's collision
                 macro at T + 11, or T + 12 through the       two accesses a macro a cycle.               check of a program (program section 7.3) has
                 eight-input sum, and a pivot result at                                                   run on it.
                 T + 28 (sequencer section 4.6). At the
                 macros the update pass then has 26 cycles
                 with two writes to one macro (itr0 in cycle
                 106 takes the reciprocal captured in cycle
                 104 and the store placed in cycle 92) and
                 63 with more than two accesses. The forward
                 sweeps have 5 and 23.
DR-32  high      The model spreads the words of each phase    The model takes the macro of every word     Probe with the map's macros: 6,742 cycles an
                 over the macros in turn, not as memory map   from the map. The work-space map places     iteration (factor sweep 3,673, update pass
                 section 5.6 places them. By the map z, the   the words that the program writes so that   733, corrector forward sweep 862). With the
                 Newton point and c(k) are in itr0, the       no phase's busiest macro sets its length.   fixes of DR-30, DR-31, DR-34 and DR-40 as
                 duals, dual steps and reciprocals in itr1,                                               well, 6,982 cycles before waits, loop
                 q(k) in ctg1, and 40 of the 60 words stored                                              control and centring.
                 a stage (K' and P c) in ctg0. The update
                 pass then makes 840 accesses to itr1
                 against the 600 of the floor table, the
                 corrector forward sweep writes all 24 dual
                 steps of a slot to itr1, and a factor stage
                 needs 40 store elements, not 30.
DR-33  medium    Program section 7.7 keeps A'PA(s, b) in PEs  The element's offset is s xor b. PE s then  The model self-test's accuracy check against
                 s and b at the base plus b xor the PE's own  writes the base plus b and PE b the base    the dense reference (algorithm section 2.7)
                 row. In PE b that address is the base        plus s, which leaves every PE's row of      at (8, 4, 10), with the first program of the
                 itself for every s, so at (8, 4, 10) the     A'PA in column order.                       formulation. Not run, as no program exists.
                 entries A'PA(0, 5) to A'PA(5, 5) all land
                 in one word of PE 5 and its row of P(k) is
                 wrong.
DR-34  high      At (8, 4, 10) the schedule keeps words of    Register-file addresses take a stage term   Probe with every load of stage k after the
                 up to nine stages of one chain live in one   (k modulo 2 at least), or each loop body    elements of stage k - 2: the vector phases
                 PE. In the corrector forward sweep, ratio    is unrolled by two, and the schedule keeps  take 3,172 cycles against 2,813 (iteration
                 chain 0 of stages 1 to 9 is live in PE 0 at  at most two stages in flight. The model     6,740), with at most 66 live words. The
                 cycle 586, held for dual-step stores placed  allocates addresses by loop body and        model's allocation check is not written.
                 after the last stage. The predictor sweep    counts allocated words.
                 keeps five stages and the factor sweep two.
                 A VEC instruction adds the stage term to
                 SRAM addresses only (sequencer section
                 4.3), so one loop body gives every stage
                 the same register-file words, and the
                 figure of 127 live words counts values, not
                 addresses.
DR-35  medium    At (3, 2, 3), after a full-size solve or     The pivot operations are bounded by nu,     Bench runs sizes ((1,1,1) and (8,1,10) from
                 from reset, input rows 2 and 3 are zero, so  and r(j) for nu <= j < 4 is written as      reset), stale (pair_small after pair_full)
                 H(2, 2) and H(3, 3) are +0.0 and the pivots  +0.0 in every PE before a stage reads it,   and backpressure (5,3,7), and the reference
                 d(2) and d(3) fail d > 0 with code 3. If     as the present elimination clears its       model's check of a word never written on a
                 the pivots are bounded by nu instead, r(2)   unused reciprocals.                         clean machine, with the first program. Not
                 and r(3) are never written, and the steps                                                run.
                 that run over all four pivots read stale
                 words of the earlier problem, or undefined
                 ones after rst_n (datapath section 3.8).
                 Row 3 of (5, 3, 7) fails the same way.
DR-36  medium    In the vector phases input j sits in PE      A row-mask code for lane 1 with t < nu, so  Model self-test at (5, 3, 7) with the step
                 4 + j, but the row masks enable all PEs,     that every step of the input round, the     length compared with the dense method from
                 the states g < nx, the inputs of lane 0 or   ratio test and the reciprocals included,    the same iterate, and the size sweep of
                 none (sequencer section 4.3), and a tile     is bounded by nu as today.                  model/selftest.py, with the first program.
                 mask selects both lanes of a tile. At                                                    Not run.
                 (5, 3, 7) the input round of the
                 corrector's ratio test must enable PEs 4 to
                 6 alone. With all PEs enabled, PE 7's
                 unused input brings a dual term of -1,
                 below the floor of -0.95, and caps the step
                 at 0.95.
DR-37  medium    Stage 0 stores only kff and H^-1, yet the    Stage 0 of each sweep leaves out the K(0)   The reference model's check of a word never
                 schedule reads K(0)' (ctg0 words 0 to 31)    and P(0) c products, which are zero         written, on a clean machine, and bench run
                 at stage 0 of both forward sweeps and of     because A(0) is cleared, or the factor      sizes from reset, with the first program.
                 the corrector backward sweep, 32 words       sweep stores K(0)' as zeros, 32 more        Not run.
                 each, and P(0) c(-1) (ctg0 320 to 327) in    writes to ctg0.
                 the corrector backward sweep. Neither the
                 load nor any phase writes them, so every
                 solve reads the macro's power-up contents.
                 A NaN pattern stops it with code 1, and a
                 finite one adds K(0) x(0) to u+(0).
DR-38  low       P(k) c(k - 1) is mapped at ctg0 320 + 8k,    The terminal stage forms P(N) c(N - 1)      The reference model's region check and its
                 words 320 to 399, which fits k = 0 to 9.     from Q(N) + D(N) and stores it, and the     check of a word never written, at N = 10
                 The factor stages form k = 1 to 9, and the   region becomes ctg0 320 + 8(k - 1) for      (full_a) and N = 1 (size_1_1_1), with the
                 corrector backward sweep starts from         k = 1 to N.                                 first program. Not run.
                 w'(N - 1) = P(N) c(N - 1) + g(N). At
                 N = 10, P(10) c(9) has no word (400 to 407
                 are spare), no phase forms it, the PEs no
                 longer hold P(N), and the model's first
                 corrector step loads nothing.
DR-39  low       A zero pivot at (1, 1, 1): B(0) = 0, a box   Every d <= 0, zeros and flushed subnormals  Bench run errors with error_pivot and a
                 of -1 to 1 and R = -2 give D = 2 at the      included, gives code 3 from the pivot       zero-pivot case of the size above, with the
                 start point and H = +0.0. The present        test, and the reciprocal's zero error is    first program, not run. The two present
                 program stops on the reciprocal with code 4  not raised with it. The name of code 3 in   results were run on the present program's
                 (status 00000046 after 1,194 cycles in the   the STATUS table and algorithm section 2.3  reference model by a script that was not
                 reference model), though algorithm section   follow.                                     kept.
                 2.3 names code 3, and R = -5 gives code 3
                 at the square root (00000036 after 1,437).
                 The new pivot operation raises the
                 reciprocal's zero error and fails d > 0 at
                 once, and section 7.7 does not say which
                 code wins. A subnormal d is read as zero
                 too. The solution stream is the same,
                 because the factor sweep writes no iterate
                 word.
DR-40  medium    1/(s_l s_u) overflows on a wide box.         Two reciprocals an element, 1/(s_l          python3 model/formulation.py --reciprocals 2
                 reduction_large (8, 1, 1) bounds state 4 by  lambda_l) and 1/(s_u lambda_u) as in the    gives 6,483 cycles an iteration, with the
                 2^123, so s_l s_u = 2^246 at the start       present program. They also give the         update pass at 708 against its 500. Bench
                 point and the update pass stops with a tile  reciprocal products of DR-41.               run errors (both cases) with the first
                 overflow (code 1) where the present program                                              program, not run.
                 reaches its iteration limit (00000202).
                 reduction_overflow stops with code 1, not
                 2. Any half-width from 2^64 overflows, and
                 from 2^63 the reciprocal flushes to zero
                 without an error, which drops the bound
                 from D and the ratio test. The 2^-40 floor
                 keeps the product at 2^-80 or more, so it
                 cannot underflow.
DR-41  high      The corrector's dual term, dlambda /         Two reciprocals an element, as in DR-40.    python3 model/formulation.py --reciprocals 2
                 lambda = e / (s lambda) + t - 1 (algorithm                                               (DR-40). The model self-test's dual-step
                 sections 2.2 and 2.6), and its step need                                                 check against the dense method (algorithm
                 1/(s lambda) for all 24 slacks of a slot.                                                section 2.7), with the first program, not
                 The update pass of the formulation forms                                                 run.
                 only 1/(s_l s_u), 12 words a slot, from
                 which 1/s follows, but 1/(s lambda) needs a
                 division by lambda that no phase forms. The
                 model's corrector forward sweep has no
                 reciprocal an element.
DR-42  medium    The slack steps of input j run in PE 4 + j,  The prologue loads umin(j) and umax(j)      The model self-test's accuracy check against
                 but the start tables give PEs 4 to 7 zero    into PE 4 + j from their copies in dyn0     the dense reference (algorithm section 2.7)
                 input bounds (memory map section 5.3), and   (words 488 to 491 and 500 to 503).          at (8, 4, 10), with the first program. Not
                 the load image stays word for word. At                                                   run.
                 (8, 4, 10) the update pass then forms
                 s_l = u(j) and s_u = -u(j) for every input,
                 so one of them is zero or negative, the
                 2^-40 floor applies and the barrier term
                 reaches about 2^40.
DR-43  medium    The costate pass after the last iteration    The costate is formed backwards as          The model self-test's costate check against
                 forms costate(k + 1) = P(k + 1)              (Q + D(k)) x+(k) + g(k) + A(k)'             the dense method (algorithm section 2.7),
                 (x+(k + 1) - c(k)) + w'(k) (algorithm        costate(k + 1), from (Q(N) + D(N))          with the first program. Not run.
                 section 2.4). The formulation stores no      x+(N) + g(N), with the state parts of g
                 P(k), ctg0 words 0 to 319 now hold K(k)',    and D kept by the last corrector backward
                 and no PE keeps P(k) past its stage, so at   sweep (16 words a stage, in the spare
                 (8, 4, 10) the pass has no P(k + 1) for any  words of the factor pair).
                 stage.
DR-44  high      A pass that rides on a carrier takes the     Each lane's partial sum of a pass comes     python3 model/formulation.py --fused
                 carrier's command, and a command has one     from a tile named in a field of its own, 2  --correction --affine-word --absorb
                 row mask, one tile mask and one ps bit for   bits a lane, and the other tiles send       --pass-elements gives the cost with no merge
                 every PE (sequencer section 4.3). The pass   -0.0. The field joins the wider             at all, 6,507 cycles against 6,027. The
                 needs its word from one tile a lane, but     instructions of program section 7.7. The    count of 654 merges comes from a script on
                 every carrier of the schedule is enabled in  model gives every pass its source tiles,    the probe's schedule that was not kept. The
                 all eight PEs. At (8, 4, 10) 654 passes of   and verify rejects a merge that the field   reference model's check of a program follows
                 the factor sweep ride a carrier, such as     cannot express.                             with the first program. Not run.
                 fst_10_7_a (z of state 7, in PE 7) on
                 T_9_0_0 in cycle 161. The lane 1 sum then
                 stores the B-port words of PEs 4 to 7 added
                 together, and the f words, gain stores and
                 reciprocal operands on carriers are wrong
                 the same way. verify in
                 model/formulation.py gives a pass no source
                 PEs, so it cannot see this.
DR-45  high      The corrector's dual term needs e = sigma    The model counts the five elements a slack  A copy of the probe with the five elements a
                 mu - ds_aff dlambda_aff of every slack       after the load of z_aff, and section 7.8    slack, not kept, gives 1,025 cycles, 964
                 (algorithm sections 2.2 and 2.6). No phase   compares the corrector sweeps with their    issue slots and 131 live words in the
                 of program section 7.8 stores e or ds_aff    budget on that count. Storing ds_aff        corrector forward sweep. The corrector
                 dlambda_aff, so the corrector forward sweep  dlambda_aff from the predictor would save   sweeps then take 1,595 cycles against 1,500,
                 must form them again from z_aff in five      four of the five elements, but it needs 24  and the register file overflows. With the
                 elements a slack (ds_aff, t_aff - 1,         words a slot that memory map section 5.6    fix of DR-46 as well, the sweep takes 1,103
                 dlambda_aff, their product and e).           does not place.                             cycles and 83 words. The dual-step check of
                 --affine-word adds the load of z_aff, but                                                the model self-test follows with the first
                 the model keeps the ratio chain of seven                                                 program. Not run.
                 elements, which takes e as ready. At (8, 4,
                 10), 20 elements a stage and 200 a sweep
                 are missing from the schedule.
DR-46  high      The probe holds the loads of stage k until   The loads of stage k wait for every         A copy of the probe with that hold, not
                 the elements of stage k - 3 are placed, but  element of stage k - 3, the stores added    kept, gives 970 cycles and 74 live words in
                 only the elements built inside the stage.    by the map included, and the probe builds   the corrector forward sweep, so the
                 --map adds the second store of every         those stores inside their stage.            corrector sweeps take 1,540 cycles against
                 dual-step pair (the _b stores) after the                                                 1,500. The model's allocation check is not
                 last stage, so no load waits for them. At                                                written.
                 (8, 4, 10) the corrector forward sweep
                 places 12 such stores of stage 0 as late as
                 cycle 474, while stage 3 loads from cycle
                 187 and stage 6 from cycle 382. With a
                 stage term of k modulo 3 all three stages
                 use register-file bank 0, so the dual steps
                 of stage 0 are overwritten before they are
                 stored.
DR-47  medium    A store element sends one word a lane, each  The predictor stores a and v with 16        A copy of the probe with these counts, not
                 from the PE that holds it. The inputs sit    elements a stage (8 writing both macros, 4  kept, gives 3,971 cycles for the factor
                 in PEs 4 to 7 of lane 1, so a slot's a and   ctg0 only and 4 itr0 only). A factor stage  sweep and 745 for the predictor sweep. When
                 v words are 16 in lane 1 and 8 in lane 0,    takes 32 store elements (20 writing both    the loads of stage k also wait for the added
                 and they need 16 store elements, not the 12  macros of the pair, 8 ctg1 only and 4 ctg0  stores of stage k - 3, as DR-46 requires,
                 of the model. In a factor stage lane 0       only). The model counts stores by lane.     the predictor sweep takes 889 cycles against
                 holds K(k)' rows 0 to 3 and H(k)^-1, whose                                               its 800.
                 rows are formed in PEs 0 to 3 (run record
                 iteration attempt 8, section 1). At (8, 4,
                 10) that is 32 words a stage for the 28
                 store elements of memory map section 5.6.
DR-48  low       Memory map section 5.6 keeps both            The probe maps both reciprocal words to     A copy of the probe with that map, not kept,
                 reciprocals of slot k in itr1 at 240 + 24k,  itr1, or to ctg1 with --recips-ctg1.        gives 762 cycles for the predictor sweep and
                 but --map of the probe reads the fifth                                                   873 for the corrector forward sweep, whose
                 ratio word of an element, 1/(s_u lambda_u),                                              busiest macro has 720 accesses. The
                 from itr0 in both forward sweeps. At (8, 4,                                              iteration takes 6,189 cycles against 6,161.
                 10) itr1 then has 720 accesses in the
                 corrector forward sweep, not 600, and 480
                 in the predictor sweep, not 360.
DR-49  low       The model's corrector backward sweep loads   dw(N - 1) takes 16 loads and a gradient     A copy of the probe with both changes, not
                 a and v of twelve elements at every stage    element of its own before stage N - 1, and  kept, gives 574 cycles for the corrector
                 and nothing for its first step, dw(N - 1) =  stage 0 loads only the input part of slot   backward sweep against 570. The reference
                 dg_x(N). At (8, 4, 10) the words of x(10)    0.                                          model's check of a word never written, at N
                 (ctg0 348 to 355, itr0 436 to 443) are                                                   = 1 (size_1_1_1) from reset, follows with
                 never loaded. Stage 0 loads eight elements                                               the first program. Not run.
                 of x(0), which has no slot. At the stride
                 of slot k - 1 they fall on ctg0 228 to 235
                 (K(9)' rows 3 and 4) and itr0 316 to 323
                 (c(8) and c(9)), and when N < 10 the ctg0
                 words are never written.
DR-50  medium    a and v lie outside the load image, and the  The a and v stores run over all twelve      size_1_1_1 and size_5_3_7 from reset,
                 ratio test that forms them is bounded by nx  elements of a slot at every size, with the  pair_small after pair_full, and the
                 and nu (program section 7.3, DR-36).         row mask of the ratio test, so that the     reference model's check of a word never
                 Section 7.8 does not say that their stores   words of an unused element take the -0.0    written on a clean machine, with the first
                 cover unused elements, while the corrector   that a disabled lane sends (datapath        program. Not run.
                 backward sweep reads all 24 words of a       section 3.2).
                 slot. At (3, 2, 3) on a clean machine, ctg0
                 243 to 247, 250 and 251 and itr0 331 to
                 335, 338 and 339 of slot 0 are read but
                 never written. A NaN word there stops the
                 solve with code 1 in the gradient element.
                 After pair_full the words hold that
                 problem's finite values, which meet only
                 zero rows of A(k), B(k) and H(k)^-1.
DR-51  low       Program section 7.8 writes kff'(k) = kff(k)  Section 7.8 and memory map section 5.6 use  A double-precision script on the 20 problems
                 + H^-1 dh and - K(k)' dh, which hold for     the signs of algorithm section 2.3, that    of correction_check.py, not kept, gives a
                 the stored words H^-1 h and H^-1 M.          is -kff'(k) = -kff(k) + H^-1 dh and dw(k -  deviation of 9.0e-16 with the stored words
                 Algorithm section 2.3 and memory map         1) = dg_x(k) + A(k)' dw(k) + K(k)' dh.      and 92 with the signs of algorithm section
                 section 5.3 name those words -kff and -K.    correction_check.py runs the forward sweep  2.3. correction_check.py with the update of
                 Read with their signs, the recursion forms   from kff' formed that way.                  kff' is not written.
                 kff' = kff - H^-1 dh and + K' dh, and at
                 (8, 4, 10) the corrected point is then off
                 by 92 relative to its largest value.
                 correction_check.py solves the correction
                 from zero and adds the points, so it tests
                 neither the update of kff' nor its sign.
DR-52  medium    DR-43's costate recursion takes the state    CHECK runs after the corrector forward      The model self-test's costate check against
                 parts of g and D from the last corrector     sweep on the mu of the fused update, as in  the dense method (algorithm section 2.7),
                 backward sweep, and under section 7.8 that   program section 7.1, so that the iterate,   with the first program. Not run.
                 sweep reads only a and v and forms neither.  its factors and its corrected point belong
                 With the convergence check after the factor  together at HALT. The factor sweep stores
                 sweep (run record iteration attempt 9), a    D and g_aff of the state part, 16 words a
                 converged solve also ends after a factor     stage, in the 160 spare words of the
                 sweep that has stepped z and the duals and   factor pair, and the costate pass adds
                 rewritten K', kff and H^-1, while the        sigma mu v + a.
                 Newton point still holds the corrected
                 point of the previous iterate. At (8, 4,
                 10) the words left at HALT then belong to
                 no single point.
DR-53  low       DR-39 keeps the solution stream unchanged    Interface section 6.5 states that after a   A pivot-error case that stops in the factor
                 by a pivot stop because the factor sweep     stop in the factor sweep the stream         sweep of the second iteration, beside
                 writes no iterate word. With the update      carries the stepped slots from the failing  error_pivot, which stops in the first
                 inside the factor sweep, stage k steps u(k)  stage to N and the earlier slots            iteration where the step length is zero. Not
                 and x(k) before its pivot test. A pivot      unchanged, and the reference model follows  written and not run.
                 stop at stage k in the second iteration or   it.
                 later therefore sends u and x of stages k
                 to N from the new point and those below k
                 from the previous one, so at (8, 4, 10)
                 u(0) is one step behind u(9). Interface
                 section 6.5 does not describe that point.
DR-54  low       formulation_probe.py drops the port faults   The probe exits with an error and prints    python3 model/formulation_probe.py --map
                 of verify and counts double writes and       no figure when any of its three counts is   --captures --reciprocals2 --affine-word
                 overfull ports at the macro itself, but it   not zero.                                   --three-stages --absorb --fused --correction
                 prints the counts and exits with status 0                                                gives those counts with exit status 0. With
                 and its figure whatever they are. Without                                                --physical as well, every count is 0 for the
                 --physical it reports 6,157 cycles at (8,                                                figure of program section 7.8.
                 4, 10) with 16 double writes and 80 cycles
                 of more than two accesses to one macro.
=====  ========  ===========================================  ==========================================  ============================================

Findings on the instruction set of the correction solve
=======================================================

DR-55 to DR-68 came from working cases through the chapters that commit
1b01b72 changed, datapath section 3.9, program sections 7.8 and 7.9 and
memory map section 5.6, against the requirements and the rest of the
specification. No program, instruction-set simulator or RTL of the
instruction set exists, so a test or run named in these rows has not run
unless the row gives its result, and every fix is proposed, not made.
Figures of the element schedule come from ``python3
model/formulation_probe.py`` with the options of program section 7.8
(6,369 cycles an iteration). A copy of the probe, or a script on its
schedule, named in a row changes or counts only what the row states and
was not kept. The findings are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-55  medium    KSET acts with the first element of the      KLOOP returns to the loop's first           The instruction-set simulator's run of the
                 instruction at which it opens the loop, and  instruction without repeating its first     first program at N = 1, 2 and 10 in both
                 KLOOP continues the program at that          action, so that KSET acts once a sweep.     directions, with the loop counter traced.
                 instruction (program section 7.9.3). Every   Section 7.9.3 states it.                    Not written, not run.
                 return therefore runs KSET again and sets i
                 back to its start. The factor sweep at
                 N = 2 goes back to stage 1 at each KLOOP
                 and never ends, and so does every loop
                 whose counter takes more than one value,
                 three stages at N = 1 included.
DR-56  high      The addend select adds RF[c] of PE add_pe    With csel = 3 the size bound never          Bench run sizes (size_1_1_1, size_1_4_1,
                 only while that PE is enabled, because a     disables PE add_pe. Where its own row is    size_5_3_7) and iteration_limit on the first
                 disabled lane sends the identity (datapath   out of range it sends RF[c] alone as its    program, compared with the model, and the
                 section 3.2). Sums over the state rows take  partial sum. Datapath section 3.9 states    model self-test's accuracy check at the same
                 the size bound g < nx against stale rows     it and the model applies it.                sizes against the dense reference (algorithm
                 (DR-12), but the addends of input rows lie                                               section 2.7). Not run.
                 in PE j (datapath section 3.1) or PE 4 + j
                 (program section 7.7), where
                 model/formulation.py keeps them. At
                 (1, 1, 1) the corrector's
                 dh(0) = dg_u(0) + B(0)'dw(0) loses dg_u(0),
                 held by PE 4, and at (3, 2, 3) both inputs
                 lose theirs, so every problem with
                 nx < nu + 4 gets a wrong correction. At
                 (1, 4, 1) the factor sweep's H(j, j) also
                 loses R(j, j) of PEs 1 to 3, and the
                 forward sweeps' u+(j) lose -kff(j) of PE j.
DR-57  medium    DR-50 gives the a and v words of an unused   A pass obeys the element's mask and size    The reference model's check of a word never
                 element the -0.0 that a disabled lane        bound, and a disabled pass sends the        written, at (3, 2, 3) and (1, 1, 1) from
                 sends. The predictor stores them as passes,  identity as a disabled lane does. Program   reset, and pair_small after pair_full, with
                 one word a lane from the PE that holds it    section 7.9.2 states it.                    the first program. Not run.
                 (DR-47), and a pass has no lane enable and
                 no size bound (datapath section 3.9.2,
                 program section 7.9.2). At (3, 2, 3) from
                 reset the ratio steps of states 3 to 7 and
                 inputs 2 and 3 are disabled, so the passes
                 send register words that were never written
                 (datapath section 3.8) to ctg0 243 to 247,
                 250 and 251 and itr0 331 to 335, 338 and
                 339 of slot 0. A NaN pattern there stops
                 the solve with code 1 in the corrector's
                 gradient element. After pair_full the words
                 hold that problem's values.
DR-58  medium    Datapath section 3.9 adds an eight-input     Section 3.9 defines the eight-input sum     Adder unit vectors of the eight-input sum,
                 sum without defining it, while section 3.5   bit for bit, as section 3.5 defines the     with this example and random cancellation,
                 requires every unit and the model to follow  four-input sum, with its errors and its     on the RTL and the model. Not run. The
                 its rules exactly. With 1.0 and 2^-24 in     MIN order, and the model and the adder      values above come from the model's own
                 PEs 0 and 1 and 2^-24 in PE 4, the model's   vectors follow it.                          functions.
                 sum (two four-input sums added by an FMA,
                 model/formulation_values.py) and the order
                 of algorithm section 2.6 give 1.0
                 (0x3F800000), because each step rounds a
                 tie to even. One rounding of the exact sum
                 gives 0x3F800001. The zero sign, an
                 overflow of two finite lane sums and the
                 lane that wins a tie in MIN mode are not
                 given either.
DR-59  medium    The eight-input sum adds two FP32 lane       Section 3.9 gives the eight-input sum the   Placed timing of the eight-input stage at ss
                 sums, with alignment, addition,              stages that a synthesized and placed trial  with scan flops, 5% derate and 0.36 ns
                 normalization and rounding, in one stage     of it needs, and the distances and the      uncertainty. Not run. Copies of the probe
                 (datapath section 3.9.3). The stage budget   model follow. With two stages more its      with the eight-input distance one and two
                 of physical section 9.2 gives the            round trip is 9 cycles, still within the    cycles longer, not kept, give 6,438 and
                 four-input adder three stages of about       requirement.                                6,427 cycles an iteration against 6,369.
                 9.9 ns, and DR-10 found that two chained
                 FP32 adds do not fit four. The slack of
                 section 3.9.5 (+0.7 ns) is that of one
                 stage of the four-input adder, which does a
                 third of an add. With one or two stages
                 more, the eight-input distance is 14 or 15
                 and that of its pivot result 30 or 31.
DR-60  medium    The pivot unit takes one operand a cycle     The program keeps one operand a cycle at    The reference model's pivot check, seen to
                 (datapath section 3.7). An element launched  the unit's input and one result a cycle in  fail on both cases. Not written, not run.
                 in T with an eight-input operand (T + 13)    each result register, with both booking     The schedule of program section 7.8 has no
                 and one launched in T + 1 with a lane sum    the reciprocal's cycle too, and the         pivot operation one cycle after a pivot test
                 (T + 13) give it two in one cycle. With      reference model reports a clash as a        (a script on the probe's schedule, not
                 both operations the reciprocal is in the     program error. Section 3.9.4 names the      kept).
                 result register in T + 29 (section 3.9.4),   result registers, and the distance table
                 where the reciprocal of an element launched  gives 29 and 30.
                 in T + 1 lands too. Neither is a program
                 error in program section 7.9.2. Broadcast
                 codes 11 and 12 name two result registers
                 where section 3.9.4 has one, and the
                 distance table has no row for the
                 reciprocal of both (29, or 30 from the
                 eight-input sum).
DR-61  medium    Port K takes one capture a PE a cycle. An    Each case is a program error, as in         The reference model's collision checks, each
                 element launched in T that captures its      program section 7.3, and the reference      seen to fail on its case above. Not written,
                 lane 0 sum in every PE (bc_q in T + 14) and  model reports it. The precedence rule of    not run. The probe's capture booking (DR-30)
                 one launched in T + 12 that loads into PEs   section 7.9.4 is removed.                   finds no double capture in the schedule of
                 0 to 3 capture in one cycle, and so do an                                                program section 7.8.
                 eight-input capture of T and a lane-sum
                 capture of T + 1 (T + 15). Program section
                 7.9.4 lets the earlier capture win, so the
                 later element's word is dropped and its
                 command in those PEs silently takes the
                 earlier result as its broadcast operand.
                 Port W writing RF[40] for the element of T
                 and a load captured at 40 by the element of
                 T + 5 meet at one edge, which section 3.9.1
                 forbids with no outcome. One scalar
                 register written from the pivot result of T
                 and from a sum of T + 15 (eight-input) or
                 T + 16 (lane) meets at one edge too.
                 Program section 7.9.2 lists none of these
                 as program errors.
DR-62  medium    Program section 7.9.3 takes the cycles of    Section 3.9.3 gives the expansion offset    Bench run errors (error_tile, error_pivot,
                 an error stop from datapath section 3.9.3,   and the read cycle, the arrival cycle of    reduction_overflow) on the first program,
                 but that table gives no cycle in which an    each error (tile, lane sum, eight-input     with STATUS and SOLVE_CYCLES compared with
                 error reaches the sequencer, no offset from  sum, pivot result of each operand) and the  the model. Not run.
                 an element's expansion to its launch and no  drain of a stop to the last action, with
                 SRAM read cycle. With T = E + 3 as today,    the rules of sequencer section 4.7
                 read data is registered a cycle before the   restated in those cycles.
                 broadcast launch of T + 1 takes it, so
                 either the offset is 2 or the data waits in
                 a register that section 3.9 does not list.
                 An element's last action, a pivot capture,
                 comes in T + 32, and no drain before the
                 solution stream is given. SOLVE_CYCLES of
                 error_tile (3, 2, 2), which ends in the
                 cycle in which the tile error arrives, and
                 the check of a read against a write on port
                 0 cannot be derived.
DR-63  low       The distance table gives a word captured     The table gives 1 cycle from the launch of  The reference model's distance check on the
                 from the broadcast as readable 2 cycles      the element whose bc_q cycle captures the   first program. Not run.
                 after its bc_q cycle. The text below it and  word, and the model takes the same
                 the pipeline give a reader launched one      distance.
                 cycle after the element whose bc_q cycle
                 captured it, since that reader's predecode
                 cycle follows the capture edge.
                 model/formulation.py takes 6 cycles after
                 the capture. For a load of the element
                 launched in T the first reader is launched
                 in T + 4, T + 1 or T + 6.
DR-64  low       The routing fields act on the sums of the    Each lane's sum is routed in the stage and  The instruction-set simulator's test of an
                 passes when pass_en is set, in the stage of  range of the group that formed it, or an    element with a pass in one lane and a
                 the pass group (program section 7.9.2),      element with a pass sends no command sum,   command sum in the other. Not written, not
                 while a lane without a pass carries its      as the model's carriers do. Section 7.9.2   run.
                 command's sum. An element with a pass in     states which, and the stage of a pass
                 lane 0 for stage i and a command of stage    address.
                 i - 1 sending x+ partials in lane 1
                 therefore writes or captures the lane 1 sum
                 at the stage term of stage i, and at i = N,
                 where the pass group does not act, not at
                 all. Nor is the group whose stage term the
                 B-port address of a pass takes given.
DR-65  low       DR-52 stores D and g_aff of the state part,  Section 5.6 maps them, 12 words a stage in  A copy of the probe with 40 store elements a
                 16 words a stage, in the factor pair's 160   ctg0 and 4 in ctg1, and the probe stores    factor stage (28 to both macros, 8 to ctg0,
                 spare words, but memory map section 5.6      them.                                       4 to ctg1), not kept, gives 3,993 cycles for
                 still lists ctg0 360 to 479 and ctg1 320 to                                              the factor sweep and 6,391 an iteration
                 359 as spare, and the schedule of program                                                against 6,369.
                 section 7.8 has no such stores. State g
                 lies in PE g, so lane 0 then holds 40 words
                 a stage and needs 40 store elements, not 32
                 (DR-47). Program section 7.9.6 has no line
                 for them.
DR-66  low       The indexed form of program section 7.9.5    The table sizes follow from the count of    The count of distinct generators in the
                 holds the read and write address generators  the first program, and the tables' cells    first program. Not run.
                 in two tables of 64 entries. The present     join the top's estimate before the size
                 program of the same method uses 79 distinct  budget is fixed.
                 read generators and 43 write generators
                 (base, strides and stage stride, counted
                 from model/program.py), and the correction
                 solve reads more regions (a, v, kff' and K'
                 in two macros). The six table lookups an
                 element are not counted in the cells of
                 datapath section 3.9.5.
DR-67  low       Program section 7.9 leaves undefined the     Each code is defined or made a program      The four-state run and the instruction-set
                 control codes 8 to 15, KSET's start code 3   error, START clears i and the loop, and     simulator's test of every code. Not written,
                 and S = 0, a stage offset of 3, psrc 3,      section 7.9 states them.                    not run.
                 write sources 5 to 7, SRAM code 7, a
                 capture that kaddr + 1 or the xor offset
                 takes past the end of a stage bank, and
                 what START does to i and the loop. The
                 scalar write names its source after a field
                 wsrc that does not exist. Start code 1
                 (i = N) does not say whether a loop opens
                 or how many values i takes, and a group
                 offset of S or more silently never reaches
                 stage N - 1. Sequencer section 4.7 defines
                 every such case of the present instruction
                 set.
DR-68  low       Interface section 6.7 lists the sequencer    Section 3.9 lists the new control lines     Bench run reset_clk with a short rst_n
                 delay lines that take the reset for the      that take the synchronous reset (every      during the factor sweep's pivot writes, then
                 present instruction set. Section 3.9 adds    enable, macro select and capture mask) and  a full load and a solve compared with the
                 lines that act up to T + 32 (two write       the data lines that do not, as section 6.7  model. Not run.
                 channels with their macro and source, the    does for the present ones.
                 result and load captures, the passes, the
                 pivot operation and the scalar write) and
                 gives none of them a reset. A reciprocal
                 written to ctg1 for the element of T, with
                 rst_n low for three cycles from T + 5,
                 reaches the macro in T + 28, after ld_ready
                 has risen, where it can overwrite a loaded
                 word or meet a load beat on port 0.
=====  ========  ===========================================  ==========================================  ============================================

The fixes made to the specification and to the instruction-set simulator
(``model/iss2.py``), and the tests of ``model/test_iss2.py`` that cover
them, are listed below. No program of the instruction set exists yet, so
every bench run named in the table above is still to come.

=====  ===========  ==================================================================
Id     Status       Fix made, and the test that ran
=====  ===========  ==================================================================
DR-55  fixed        KLOOP returns without repeating KSET (program section 7.9.3).
                    Tests stage loops (N = 1, 2, 10, both directions) and stage codes.
DR-56  fixed        The addend's PE sends RF[c] alone where it is disabled (datapath
                    section 3.9.2). Test addend disabled, at nx = 3 with the addend in
                    PE 5.
DR-57  fixed        The passing PE obeys the size bound. Test pass size bound.
DR-58  fixed        The eight-input sum is one rounding of eight inputs, and the FP32
                    model forms it so. Test eight sum rounding (0x3F800001). Adder
                    vectors for the RTL are still to come with the RTL.
DR-59  fixed in     A unit of its own with four stages, result in T+13. No RTL, so
       the text     the placed trial of the review has not run.
DR-60  fixed        One operand a cycle and one result a cycle in each of two result
                    registers are program errors, and the distance table gives 29 and
                    30. Tests pivot distance, pivot capture distance, error pivot.
DR-61  fixed        Double captures, ports W and K on one word and double scalar
                    writes are program errors, and the precedence rule is gone. Tests
                    error two captures, error rf write, error scalar, error broadcast
                    in use.
DR-62  fixed        T = E + 3, reads at the macro in E + 1, the arrival cycle of each
                    error and the drain are in datapath section 3.9.3. Tests sram
                    write timing, load capture distance, error order. Bench error runs
                    not run.
DR-63  fixed        The distance table gives a captured result its distance + 1 and a
                    load 1. Tests capture distance, load capture distance.
DR-64  fixed        A pass with a command sum is a program error. Test pass on
                    carrier.
DR-65  open         The D and g_aff stores of the costate pass are not yet mapped.
                    They come with the program.
DR-66  open         The descriptor tables' size follows from the first program's
                    count of address generators.
DR-67  fixed        Reserved codes, START's state, start codes and a stage offset of S
                    or more are defined (program section 7.9.3), and the scalar
                    source names the write channels' code. Tests error codes, error
                    loop, error offset.
DR-68  fixed in     Every enable of a delayed action takes the synchronous reset
       the text     (datapath section 3.9.3). The bench reset run needs the RTL.
=====  ===========  ==================================================================

Findings on the first program of the correction solve
======================================================

DR-69 to DR-71 came from running the first program of the correction
solve (program specification, section 7.9.9) and its FP32 model at
commit 080da96, and from reading its loops. They are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-69  high      8,3,10 (seed 9) at TOL 1e-7 ends CONVERGED   A test of the pivots' loss of precision     python3 model/test_program2_solve.py prints
                 in 8 iterations, 3.3e-2 from the reference   that stops the solve with an error, or a    the solve and its distance from the
                 solve, in the program and the model alike.   better-conditioned Newton system near the   reference (3.3e-2); python3
                 The FP32 direction leaves the dense one as   bounds. Not made; the solve keeps its       model/formulation_values.py --trace 8,3,10,9
                 mu falls (4.1e-2 at mu 1.2e-5, 0.74 at mu    status until a fix is chosen.               prints the direction's deviation. Open.
                 8.8e-7), while mu still drops below TOL.
                 Release 1.1 stops the same solve with a
                 pivot error.
DR-70  low       The program's chains run over the full size  The model follows the program over the      Not run: no problem with a zero column of
                 where the model's run over nx or nu (T over  full size, or the program bounds the        B or A has been solved.
                 eight rows, the back substitution over four  chains by nx and nu.
                 pivots, the corrector's dw over four
                 inputs). The extra terms add signed zeros,
                 so a result whose exact sum is zero can
                 differ in sign.
DR-71  medium    The first program takes 512 instructions     Loads, passes and stores that ride on       The instruction count of
                 against the size budget of 300 (program      other elements without a host of their      model/program2_solve.py, printed by
                 section 7.9.5), with which the top's logic   shape (load and store streams), and loop    model/test_program2_solve.py (512). Open.
                 fits its ceiling of 48,000 cells. Most of    bodies with more elements an instruction.
                 its instructions carry one to eight
                 elements.
=====  ========  ===========================================  ==========================================  ============================================

The costate pass (run record costate_pass) and a probe of the factor's
loss of precision (``python3 model/pivot_ratio_probe.py --survey``,
output in ``runs/pivot_ratio_probe.txt``) changed the status of the rows
below.

=====  ===========  ==================================================================
Id     Status       Fix made, and the test that ran
=====  ===========  ==================================================================
DR-43  fixed        The costate pass runs backwards from stage N with D and g of the
                    system that x+ solves (algorithm section 2.4). The model's costate
                    check against the dense method ran on the three self-test
                    problems after iterations 2 and 3 (1.5e-7, 3.2e-7, 7.6e-8), and
                    model/test_program2_solve.py compares every costate word of seven
                    solves with the model.
DR-52  fixed        The program and the model run the whole iteration after CHECK, so
                    the iterate, duals, a, v, sigma mu and x+ at HALT belong to the
                    last factor sweep. The pass forms D again from them, and the
                    factor sweep stores no D or g_aff. Same tests as DR-43.
DR-65  fixed        No D or g_aff is stored. The costate takes ctg0 360..399 and ctg1
                    320..359 (memory map section 5.6).
DR-66  open         The first program uses 87 distinct read and 37 distinct write
                    generators at commit 4329679 (program section 7.9.5), more than
                    tables of 64 entries hold. Loads and stores in streams reduce the
                    count.
DR-69  open         The pivots of H do not show the loss: the smallest d(j) / H(j, j)
                    of 8,3,10 is 0.53, above 7,4,9's 0.35. The diagonal of P(k) does:
                    the smallest P(k)(i, i) / E(i, i), with E = A'PA + Q + D, is
                    3.9e-6 on 8,3,10 at TOL 1e-7 (4.5e-6 at 1e-5 and 1e-6) and at
                    least 0.16 on the nine other problems of the survey at every
                    TOL. A test of P(k)(i, i) - 2^-10 E(i, i) through the pivot unit,
                    which stops a non-positive operand with code 3, would stop
                    8,3,10 at every TOL, also where it now ends 9.2e-4 from the
                    reference, and none of the others. Not made.
=====  ===========  ==================================================================

Findings on the load and store streams
======================================

DR-72 to DR-79 came from working cases through the load and store streams
of program section 7.9.10, their rows in sections 7.9.2 and 7.9.3 and
datapath section 3.9, and through the instruction-set simulator at commit
e668cdf. No program uses streams yet and no RTL of them exists, so every
fix below is proposed, not made, and the simulator, the assembler and the
specification are unchanged. The cases below came out right, each run in
``model/test_iss2.py`` unless it is said to be read or computed.

* A load stream and a read channel of its element on one port stop with a
  port error, and a store stream on the macro of its element's write
  channel stops with the write-macro error.
* A step in an element whose group does not act moves the position on and
  accesses nothing. With three stages in flight the streams write the same
  register-file and SRAM words as the channels, forward and backward, at
  N = 1, 2, 4 and 10 (test stream three stages).
* An SSET that steps the stream that it fills stops in its first element.
  An SSET inside a loop body refills its stream at every pass (read).
* A stream stepped past its count stops, also with counts nx and nu at
  (1, 1, 1) and (8, 4, 10) (test stream size counts).
* No setup survives START. After a solve that stops with an error in
  mid-stream, a second solve without a reset that steps the stream stops
  with no setup, and a new setup starts at word 0 (test stream start
  clears). A reset of ``clk`` ends the solve, and the next START clears the
  setups in the same way (read).
* A load stream capture into a PE whose broadcast word its element's
  command uses stops, for B in that PE and for C in its partner.
* A stream's SRAM address takes the stage of its group times the stage
  stride and wraps modulo 512 as a channel's address does (read, not run
  at a negative stage).
* Every field of an SSET, ``lstep`` and ``sstep`` included, round-trips
  through the indexed form and its descriptor tables (test round trip).
  The 240-bit width and the cell table of section 7.9.10.4 follow from
  the field table (computed).

The findings are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-72  medium    A store stream with a routing source (codes  A store step with a source of 0 to 4 takes  python3 model/test_iss2.py, test stream
                 0 to 4) acts in the stage and range of the   the stage and range of the group that       store stage, which compares the stream with
                 pass group (program section 7.9.10.2), but   routes that source (the pass group with     write channel 0. Fails (miss): stages 0 to 2
                 the write channel that it replaces acts in   pass_en, the command group otherwise), as   get 3.0, 4.0 and -0.0 where the channel
                 the group that formed the sum, which is the  the write channel does. Only a pass of the  writes 2.0, 3.0 and 4.0, and the reciprocal
                 command group in an element without a pass   stream's own (source 5) takes the pass      case stops in cycle 7.
                 (section 7.9.2, DR-64). In a forward loop    group. Section 7.9.10.2 and the simulator
                 with S = 2 and N = 3, the command on stage   state it. Proposed, not made.
                 i and the pass group on stage i - 1, the
                 lane 0 sum of stage k goes to the address
                 of stage k - 1, the sum of stage 0 is lost,
                 and at i = 3, where the command does not
                 act, -0.0 is written at the address of
                 stage 2. With the reciprocal as the source,
                 the simulator stops at i = 3 with an
                 undefined result, because that element has
                 no pivot operation.
DR-73  medium    The resource table of program section        A write channel carries one write a cycle,  python3 model/test_iss2.py, test stream
                 7.9.10.2 books write channel n for a store   and two writes of one channel in one        write channel cycle. Fails (miss): both
                 stream in the cycle of its source, but       cycle, from its fields or from a store      writes land. A count of write channels used
                 section 7.9.2 does not make two writes of    stream, are a program error that section    twice in one cycle in whole solves of the
                 one channel in one cycle a program error,    7.9.2 lists and the simulator books. The    first program, by a script on the simulator
                 and the simulator books only the macro       prologue then moves one of its two writes.  that was not kept, found addresses 7 and 8
                 ports. Store stream 0 writing a lane 0 sum   If the datapath is to carry more than one,  in cycle 77 at (1, 1, 1) and in cycle 84 at
                 to ctg1 in T+12 and the element before it    the resource table drops the channel        (8, 4, 10), and no other.
                 writing its eight-input sum to ctg0 through  instead. Proposed, not made.
                 write channel 0 in T+13 meet in cycle 17
                 without an error. The first program does
                 the same once, at addresses 7 and 8 of its
                 prologue, so it already assumes a write
                 channel that carries two writes in one
                 cycle.
DR-74  low       Every KSET, and every KLOOP that steps i,    A bit of the SSET argument (bit 2, now      python3 model/test_iss2.py, test stream kset
                 returns every stream to its first word       reserved) marks a stream that KSET and      rewind, which checks the present behaviour
                 (section 7.9.10.2), also a KSET that opens   KLOOP return to its first word. Every       and changes with the fix. Passes.
                 no loop and a stream that the loop never     other stream returns only at its SSET, so
                 steps. A store stream of four words that     a step past its words stops. Proposed, not
                 takes two words before a KSET with start     made.
                 code 1 takes words 0 and 1 again after it,
                 and words 2 and 3 are never written,
                 without a program error. A stream set up
                 before a loop and continued after it is
                 rewound in the same way.
DR-75  low       The SSET argument of section 7.9.10.1        Each is a program error with the reserved   python3 model/test_iss2.py, test stream
                 reserves bits 2 to 0 but does not say what   codes of section 7.9.10.3, as DR-67 made    setup codes. Fails (miss): all three are
                 bit 8 means without bit 9, bit 6 without     the other undefined codes. Proposed, not    accepted.
                 bit 7, or a capture offset in bits 5 to 3    made.
                 without a load stream. The simulator
                 accepts all three (arguments 180, 240 and
                 0a8, in hexadecimal) and ignores those
                 bits.
DR-76  low       The position of a stream register is 4 + 4   The outer index takes 5 bits, so a load     python3 model/test_iss2.py, test stream
                 bits (section 7.9.10). After the last word   stream register is 80 bits, a store stream  position width: position (16, 0) after 16
                 of a stream with an outer count of 16 the    register 76 and the four 312 flops.         words, and the seventeenth step stops.
                 outer index is 16, so four bits cannot tell  Proposed, not made.                         Passes, since only the text is wrong.
                 a spent stream from a new one, and the step
                 past its count that section 7.9.10.3 makes
                 an error would take word (0, 0) again. The
                 simulator keeps the index as an integer, so
                 it stops as the text requires.
DR-77  low       Load stream 0 reads through read channel 0   Codes 2 and 4 give the stream's word in     python3 model/test_iss2.py, test stream read
                 and load stream 1 through read channel 2,    every PE of the stepping element, which is  code, which checks the present stop and
                 so broadcast codes 2 and 4 of the stepping   the code that section 7.9.10.4 asks for,    changes with the fix. Passes.
                 element would carry the stream's word.       and the simulator follows. Otherwise the
                 Section 7.9.10 does not say what those       use is a program error of its own.
                 codes give in a PE that the capture mask     Proposed, not made.
                 does not select. The simulator treats the
                 channel as idle: a command in PE 1 with
                 code 2, beside a stream capture into PE 0,
                 stops in cycle 6 with an undefined result
                 (read channel 0 is idle). Section 7.9.10.4
                 leaves a broadcast code for a load stream's
                 word unspecified.
DR-78  low       Program section 7.9.5 still gives the        Section 7.9.5 gives 459 and 327 bits,       python3 model/test_iss2.py, test field
                 instruction without the streams, 455 bits    about 14,300 and 10,200 cells at 450        widths, checks 459 and 327 bits. Passes. The
                 and 323 in the indexed form, and 6,700       instructions and 6,800 at 300, and section  text is unchanged.
                 cells for 300 indexed instructions. Section  3.9.5 recomputes the top's figures, each
                 7.9.2 gives 459 bits, and the table of       about 100 cells higher. Proposed, not
                 section 7.9.10.4 gives 327 bits and 6,800    made.
                 cells. Datapath section 3.9.5 derives the
                 top's cells at 450 and 300 instructions,
                 and with streams at 240 bits, from the
                 older widths.
DR-79  low       Sections 7.9.10.3 and 7.9.10.4 cite the      Sections 7.9.10.3 and 7.9.10.4 cite         python3 model/test_iss2.py, test error
                 stream tests at commit d8c8ecf, which is     c48058c for the stream test, and the        stream rules, fires each of the six on a bad
                 not in the project's history. Its            commit that adds the missing error tests    program. Passes, so the simulator was right
                 model/iss2.py and model/test_iss2.py are     for the errors. Proposed, not made.         on each.
                 those of commit c48058c. Section 7.9.10.3
                 also says that every error it lists is seen
                 to fire, but at that commit no test fired a
                 store stream on the macro of its element's
                 write channel, a stream capture and port W
                 on one word, a stream access outside a
                 macro, an FMA under MIN, CMIN under SUM or
                 store source 7.
=====  ========  ===========================================  ==========================================  ============================================

The fixes made to the instruction-set simulator (``model/iss2.py``), the
assembler and the specification for DR-72 to DR-79, and the tests of
``model/test_iss2.py`` that ran on them, are listed below. All 77 tests
pass, and the prologue's test and the whole solves of the first program
give the same words, cycles and iteration figures as before.

=====  ===========  ==================================================================
Id     Status       Fix made, and the test that ran
=====  ===========  ==================================================================
DR-72  fixed        A store step with a source of 0 to 4 takes the stage and range of
                    the group that routes it (program section 7.9.10.2). Test stream
                    store stage now passes. Tests stream stage restart and stream
                    groups give their range code to the command group that forms the
                    stored sum, and check the same words.
DR-73  fixed        Two writes of one write channel in one cycle are a program error
                    (program sections 7.9.2 and 7.9.10.3). The prologue loads its R
                    rows between c'(0) and its Q rows, which write the same words 16
                    cycles later. Test stream write channel cycle (stream in cycle
                    17, fields in cycle 16). Test identity sums takes its second
                    element's writes on the other channels. The old prologue stops
                    with the new error in cycles 77 to 84, the new one runs.
DR-74  fixed        Only a KSET that opens a loop (start code 0) and a KLOOP that
                    continues rewind the streams (program sections 7.9.3 and
                    7.9.10.2). This needs no argument bit, unlike the proposed fix. A
                    loop still rewinds a stream that it does not step, which the
                    text states. Tests stream kset rewind and stream position.
DR-75  fixed        The SSET argument bits of a stream that it does not fill are
                    reserved codes, and the assembler refuses a mask offset without a
                    load stream. Test stream setup codes now passes.
DR-76  fixed in     The position takes 4 + 5 bits, so the registers are 80 and 76
       the text     bits and the four take 312 flops (program section 7.9.10 and
                    datapath section 3.9.5). Test stream position width.
DR-77  fixed        Codes 2 and 4 give the load stream's word in every PE of the
                    stepping element (program section 7.9.10.2). Test stream read
                    code, for load streams 0 and 1.
DR-78  fixed in     Program section 7.9.5 gives 459 and 327 bits, 14,300 and 10,200
       the text     cells at 450 instructions and 6,800 at 300. Datapath section
                    3.9.5 gives the top 51,100 and 47,800 cells, and 47,600 with
                    every load and store in a stream. Test field widths.
DR-79  fixed in     Program sections 7.9.10.3 and 7.9.10.4 cite c48058c, and 41cab44
       the text     for test error stream rules. Test error stream store macro fires
                    a store stream's macro codes 0 and 7, which no test fired.
=====  ===========  ==================================================================

Findings on the programs of iteration attempts 11 and 12
=========================================================

DR-80 to DR-83 came from the correction-solve program with stages in
flight (run records iteration attempt 11 and iteration attempt 12) at
commits a917b98 and 55430a2, and from the limits that its schedulers met.
They are listed below. The instruction count of DR-71 is 698 at commit
55430a2, with the costate pass.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-80  high      A pass cannot ride on an element that sends  A pass path beside the command's sums was   python3 model/iteration_causes.py at
                 a command sum (DR-64), and a store rides     tried as a simulator what-if (record        55430a2 prints "pass 2200" among the
                 only where its passing PE's B port is free,  what_if_pass_path_and_words): it saves no   elements alone; with --pass-path at d11cacb
                 so at (8, 4, 10) 2,200 pass elements an      cycle, because the passes also need the     the same. Open.
                 iteration issue alone, where the element     B port and instruction counts of their
                 schedule carries them on carriers.           own. A pass with its own B address and
                                                              read port is not tried.
DR-81  high      Two factor stages in flight need 101 live    136 words a PE, tried as a simulator        Run record factor_sweep_in_flight: no word
                 register-file words at II 546 against the    what-if (record                             map below II 553 in 4,000 orders.
                 96 of their two banks of 48, and at II 549   what_if_pass_path_and_words), give II 546   python3 model/iteration_causes.py --words
                 to 552 up to 95, which no map of contiguous  and 10,587 cycles. Below 546 the steps      136 at d11cacb: 10,587 cycles. Open.
                 word groups fits, so the factor sweep's II   do not place at any word count up to 192,
                 stays at 553 with 523 busy cycles. Load      so the stage's 579 elements bound II more
                 streams lengthen the lives of the words      than its words do. Not made.
                 they fill and give II 585.
DR-82  medium    An element has one load capture address, so  A capture address for each macro or lane,   Run record vector_phases_in_flight. Open.
                 the dyn0 and dyn1 rows of A and B, which go  and stream setups held in a table that a
                 to different addresses, cannot share an      step names by index. Not made.
                 element. A stream step acts in every
                 element of its instruction, so a segment
                 rides whole only on an instruction of as
                 many elements, and the two load streams
                 need an SSET for each segment.
DR-83  low       Every loop runs N + S - 1 bodies of the      Bodies or IIs by size, or a loop that       python3 model/test_program2_solve.py prints
                 full-size II, so small problems take longer  skips the fill and drain of short sweeps.   2,249 cycles at (1, 1, 1) at 55430a2,
                 than with one stage in flight: 2,249 cycles  Not made.                                   against 1,736 at 0fd3d63. Open.
                 an iteration at (1, 1, 1) against 1,736.
=====  ========  ===========================================  ==========================================  ============================================

Findings on clock gating and the top's placement cells
======================================================

DR-84 to DR-87 came from a review of the clock gating of commit 5b39e74,
which puts every held register group behind ``ipm_clock_gate`` (physical
section 9.9.1), and of the top's slew limits and placement repair of
commits f7d85a6 and 965018e. The review began at commit 965018e and was
repeated on commit 541e795, whose tile RTL gives each lane its own copy
of the read addresses behind the same gate. Each case was worked through
the RTL, the constraints and the layout scripts, and then run. The
databases named are the routed tile of commit 541e795 and the routed top
that its layout scripts made, each read from a copy with the flow's own
extraction. No sign-off was run. The findings are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-84  medium    Since commit f7d85a6 the run-time SRAM       ``flow/ipm_top/macro_views.py`` gives       A netlist of five inverters driving the
                 Liberty holds only addr0, addr1 and wmask0   every input pin or bus of the macro that    macro's addr0, din0, csb0, web0, wmask0 and
                 to 0.5 ns. din0, csb0, web0, csb1, clk0 and  has no limit the library's                  csb1, read with the copy into the timer and
                 clk1 carry no max_transition of their own,   default_max_transition of 0.5 ns in the     the layout tool: only addr0[0] and wmask0[0]
                 and the timer applies                        copy, and fails when it finds none.         show a 0.50 ns limit, din0[0], csb0, web0
                 default_max_transition to output pins only,  Section 9.9 names the 1.5 ns and 0.5 ns     and csb1 pass at 2.06 ns. With the patched
                 so a net into them is held to its driver's   limits. Sign-off reads the same copy at     copy all six show 0.50 ns and fail. No
                 1.5 ns. On the routed top of this RTL (flow  every corner (``signoff/ipm_top.toml``).    layout or sign-off was run with the patched
                 extraction, ss), 144 of the 192 din0 pins,   Made in commit 4cbea28.                     copy. The routed top of commit 9f0ae43 met
                                                                                                          every limit in its ECO check at the kit's
                                                                                                          maximum RC.
                 5 csb0, 6 web0, 4 csb1 and 2 clk0 pins are
                 over 0.5 ns, the worst 1.203 ns at
                 u_ram_itr0 din0[29], 1.121 ns at u_ram_ctg1
                 csb0 and 0.953 ns at u_ram_dyn0 clk0. The
                 macro is characterized to 0.04 ns. Physical
                 section 9.9 still says that every net is
                 held to 0.5 ns.
DR-85  medium    The unit benches of ipm_add4, ipm_fma,       Each file list adds the kit's cell models   Without the change each of the six stops
                 ipm_pivot, ipm_sram, ipm_rbn and ipm_host    and the gate wrapper, and each bench ties   with ``no module ... named ipm_clock_gate``
                 stop at elaboration since commit 5b39e74.    scan_en low and, where the unit had no      (seed 1). With it, at seed 1, the host bench
                 Their file lists lack                        reset before, rst_n high. Made in commit    gives 19 passed, tb_sram 12 checks and
                 ``rtl/ipm_clock_gate.sv`` and the kit's      b9fd3f6.                                    tb_rbn 31 checks without a failure, and the
                 cell models, and the benches leave the new                                               add4, fma and pivot benches pass 10,243,
                 scan_en and rst_n ports open. No CI target                                               13,976 and 3,906 vectors (``gen_vectors.py``
                 runs them, so nothing failed.                                                            seed 1, count 2,000).
DR-86  high      At commit 965018e                            Fixed by commit 491b585, which builds the   The clock stage of 965018e on a copy of the
                 ``flow/ipm_top/clock.tcl`` looked for each   register tree from the clk port through     placed top: status 1, FLW-0416. That of
                 SRAM port's read-data capture registers      the gates, moves late gates up the tree,    commit 541e795 on the same copy: status 0,
                 among the sinks of the clk port net. They    and drives each SRAM clock pin from the     top registers 5.287 to 5.475 ns at ss, each
                 sit behind u_p0_gate and u_p1_gate, so the   net at its capture gate's clock pin,        SRAM clock pin within 0.13 ns of its capture
                 top's clock stage stopped with FLW-0416 at   padded to the captures.                     registers (placement estimate).
                 u_ram_itr1 on the placed top of this RTL.
                 It also built the register tree on a list
                 of nets and took the 72 gates' clock pins
                 for the top's registers. With only the
                 capture lookup mended, the registers and
                 SRAM pins spanned 5.387 to 7.540 ns at ss
                 (placement estimate), 1,257 of 5,519 over
                 6.0 ns.
DR-87  low       scan_en is held by case analysis in both     Fixed by commit dfcf1c6. In shift scan_en   The proposed check on a copy of the routed
                 modes, so its change from shift to capture   is an input with a delay of 0 ns to 4.8 ns  tile: +19.275 ns and +0.466 ns, no failure.
                 into the SCE pins of every scan flop and     on clk and on pclk at the top (0 ns to 25   With a shift SDC that puts scan_en 45 ns
                 clock gate is never timed. The top's shift   ns at the tile) and a 25 ns bound from the  after the edge it fails, -0.725 ns. On the
                 constraints give scan_en no input delay, so  port into each domain, half the shift       routed top with the proposed bound: +5.610
                 with the case lifted it has no timed path    cycle. The layout's hold repair in shift    ns and +0.150 ns (a timing query, not the
                 at all there. With the case lifted on the    covers it.                                  whole check). Sign-off's timing checks of
                 routed tile the worst setup is +19.275 ns                                                the routed top of run top-route-11 with the
                 against the tile's 25 ns input budget and                                                fix pass: the worst shift setup is
                 the worst hold +0.466 ns, and the top's                                                  scan_en's, +5.222 ns at ss into an SCE pin;
                 scan_en tree takes about 13 ns from the                                                  the worst shift hold, +0.334 ns at ss and
                 port to its latest SCE pin at ss, so it                                                  +0.077 ns at ff, is not on scan_en. The
                 holds now without a check.                                                               tile's sign-off: +19.305 ns setup on
                                                                                                          scan_en, hold +0.078 ns.
=====  ========  ===========================================  ==========================================  ============================================

The cases below showed no fault. The gated units were compared with their
release 1.1 RTL (commit fc4855d) cycle by cycle in the bench
``tests/unit/gating`` (``make -C tests/unit/gating``), which drives the
SRAM wrapper, the reduction network, the step unit and the whole host
interface with random traffic and resets, at seeds 1, 2 and 3, in the
simulator and in Verilator. Each run made 268,800 comparisons with no
mismatch, and the figures below are those of the simulator's runs. Its
self-test breaks one unit at a time (the status beat left off the output
gate, a port 1 read captured a cycle early, scalar gates shut in reset),
and each broken copy fails with 1,129 to 50,854 mismatches.

* Clock gate enables. The kit's gate checks its enable at the rising edge
  of its own clock pin, which sits ahead of its registers in the tree. On
  the routed tile the 144 enables come last from the valid pipeline
  (``pipe_valid_q``, 62 gates), the write-back stage registers (46),
  ``rst_q`` (35) and the ``cmd_valid`` port. The worst setup slack at ss
  is +2.882 ns, from the ``cmd_valid`` port into ``u_cmd_gate``, whose
  clock arrives at 4.305 ns, about 1.2 ns ahead of the tile's mean
  register clock, and the worst hold slack at ff is +0.393 ns. On the routed top the 77 enables have at least +0.984 ns of
  setup (``u_seq.u_instr_gate``, from ``u_seq.nx_q[0]``), +1.056 ns from
  the ``sol_ready`` port into ``u_host.u_ctrl.u_report_gate``, and
  +0.382 ns of hold.
* Scan. The scan-shift simulation passes on the tile's stitched netlist
  (3 chains) and on the top's stitched netlist with the routed tile's
  (16 chains, 2,224 cycles). With the SCE pin of
  ``u_host.u_stream.u_beat_gate`` (a gate with a reset term) or of
  ``u_ram_dyn0.u_p0_gate`` (one without) tied low, the top's run fails on
  chains 13 and 14, so the shift check sees a gate that loses its test
  enable. In capture the functional enable or the reset term decides, and
  every enable comes from scan flops or ports, so no gated flop stays
  unclocked where a model of the gate expects a clock. This was read, not
  run, because the project has no capture simulation or pattern
  generation. The four-state check (``make fourstate``) passes with the
  gates in. It holds ``scan_en`` low and judges the control ports only.
* SRAM read capture. Each port's gate takes the read flag registered at
  the request edge, so the capture register loads at the next edge, as
  before. The bench made about 6,700 port 0 reads in the cycle after a
  write and 39,000 back-to-back port 1 reads a seed.
* Streams. The solution stream moved 5,638 to 6,059 beats a seed, with a
  beat held under a low ``sol_ready`` in 8,108 to 8,590 cycles, and the
  load stream 3,179 to 3,351 words.
* The pclk domain and the crossing. About 6,180 APB accesses a seed, with
  commands and status words through both handshakes, gave the same
  outputs. The pclk gates' enables have at least +9.383 ns of setup and
  +0.606 ns of hold on the routed top. The crossing bound of
  12 ns ignores clock latency, so a word launched behind its gate leaves
  later than its request by the gate's delay. The word is taken at the
  third clk edge after its request arrives, at least 24 ns after the
  launch, so the delay of one gate needs no change.
* Resets. Each seed pulsed ``rst_n`` two or three times during a solve and
  ``presetn`` ten or eleven times, and reset the step unit 106 to 117
  times for one to four cycles with writes arriving, which tests the
  synchronous reset behind its gates.
* Reduction and broadcast. The network's valid bits equal release 1.1's
  in every cycle, and each sum leaves three edges after its partial sums
  (18,679 to 18,781 sums a seed), so gating adds no stage. The tile's side
  of the round trip was read, not run.

The top's routed clock insertion and skew with the gates and its sign-off
with the run-time SRAM Liberty were not checked. Commit 7796766, which
came after these runs, takes out the sequencer's instruction register and
its gate ``u_seq.u_instr_gate``, whose enable was the routed top's
thinnest. The runs were not repeated on it. The top's output ports
also lost their 0.5 ns limit with commit f7d85a6 (the placement log shows
1.476 ns at ``apb_prdata[11]``). No requirement on them was found.

Findings on the changes for release 1.3
=======================================

DR-88 to DR-90 came from a review of the changes on main after commit
c623184: the test-mode step of the reset_apb runs and its rule in
Interfaces section 6.7 (commits 7a501ea and c8d1673), scan_en timed in
shift (commit dfcf1c6), the SRAM input limit and drivers (commit 06f2084)
and the top's clock split (commit 7221348). Each case was worked through
the RTL, the bench, the constraints and the layout scripts, and then run.
The layout data are the routed top of run top-route-11 and its routed tile
as the sign-off exported them, with the sign-off's parasitics, read in
OpenROAD with the cell Liberty of the corner, the run-time SRAM Liberty and
the tile's Liberty views. The probes are kept in ``tests/review13``. No
sign-off was run. The findings are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-88  low       Sign-off times scan_en at the top in shift   Fixed by commit 57b8717: the timing views   tests/review13/scan_en_paths.tcl with the
                 through the tile's Liberty views, which are  leave out the functional case on scan_en,   top's shift constraints on run top-route-11
                 made with scan_en held at 0 by case          so the tile's views carry scan_en setup     at ss. All 76 SCE pins of the top are timed
                 analysis and carry no arc on the tile's      and hold arcs and the top's shift timing    (none without a path), and the query from
                 scan_en pin. The path from the port to the   reaches every tile's SCE pins and gates     scan_en to the tile pins gives ``No paths
                 four tiles is therefore unconstrained, and   through them. Flat timing in shift times    found``. The same query without constraints
                 the tiles' scan flops and 144 clock gates    them through the tiles' netlists as         gives 16.305 ns at u_tile3/scan_en. The
                 are timed only by the tile's own sign-off    before.                                     scan_en pin of ipm_tile_ss_100C_1v60 has no
                 against its 25 ns input budget. Nothing                                                  timing group, and its view constraints hold
                 compares the top's arrival with that                                                     scan_en at 0.
                 budget, although commit dfcf1c6 and the
                 comment in the top's shift constraints
                 state that every SCE pin and gate test
                 enable is timed. On run top-route-11 at ss
                 the latest arrival at a tile pin is 16.305
                 ns (u_tile3) from a clk-launched edge, so
                 the budget holds now without a check.
DR-89  low       The SRAM input drivers of commit 06f2084     Fixed by commit 4583b54: each driver's      tests/review13/sram_input_drivers.tcl on run
                 are protected as instances, not their nets.  output net is kept from repair as well as   top-route-11 at ss lists 354 SRAM inputs,
                 On run top-route-11 later repairs put a      the driver. In the layout of that commit    driven by 185 placed buf_4 drivers, 12
                 cell of their own between 133 of the 318     all 318 switching SRAM inputs are driven    clkbuf_4 on the clocks, 24 conb_1 and 133
                 drivers and their SRAM pins (132 rebuffers   by their buf_4 drivers, the clock pins by   repair cells, with a worst slew of 0.1080
                 and one load_slew buffer), 31 of them inv_2  their clkbuf_4 and the 24 tied inputs by    ns. ``make sram-slew-ipm_top`` on the same
                 or clkinv_2. Those pins are not driven by    conb_1.                                     export gives 0.1083 ns at din0 of
                 the buf_4 at the macro edge that the commit                                              u_ram_dyn1.
                 and the SRAM comment of both top constraint
                 files give. The slews still hold, the worst
                 of those pins 0.0990 ns at ss (u_ram_itr1
                 addr1[4], inv_2).
DR-90  low       Physical section 9.6 still gives a trunk of  Fixed by commit f506948, which gives        The clock buffers in the final DEF of run
                 five buffers about 340 um apart, a 0.13 ns   sections 9.6, 9.9 and 9.12 the layout's     top-route-11 (clk_trunk_buffer_0 to 3 at x =
                 allowance and a 2.87 ns plan, and section    settings and adds section 9.13 with the     1,820.68 um, y = 2,418.08, 1,999.20,
                 9.12 holds the SRAM inputs to 0.5 ns.        derivation of the 0.15 ns limit.            1,580.32 and 1,161.44 um, one clk_arm
                 Commits 06f2084 and 7221348 changed all                                                  repeater a side) and the run-time SRAM
                 four, and their comments in                                                              Liberty of that run, whose nine input limits
                 ``flow/ipm_top/macro_views.py`` and                                                      all read 0.15.
                 ``flow/ipm_top/setup.tcl`` cite a physical
                 section 9.13, which does not exist. On run
                 top-route-11 the trunk has four buffers
                 418.9 um apart, each arm one repeater, and
                 the run-time SRAM Liberty holds every input
                 to 0.15 ns.
=====  ========  ===========================================  ==========================================  ============================================

The cases below showed no fault.

* Test-mode step against survivor 24. A copy of the RTL in which
  ``u_host.u_cmd_dst.u_req_sync`` alone takes a synchronizer whose first
  stage has no reset was built with the bench rule's Verilator command,
  with the C++ compiled at -O0. With the bench of HEAD the reset_apb runs
  with seeds 10 and 11 both fail, first with ``STATUS 0x00000001 after 41
  reads, waiting for idle, START under a 4 ns pclk reset in test mode`` at
  547,279.7 ns and 546,960.1 ns, then on ten beats of the solution that
  the mutant runs and on ``irq_done``. The bench of c623184 passes both
  runs on the same copy at 526 us. The bench of HEAD on the RTL of commit
  1430466, which HEAD leaves unchanged, passes both at 558 us and prints
  ``START under a 4 ns pclk reset in test mode: command dropped``. A copy
  that holds the first stage during reset, rather than dropping its reset,
  already fails the command handshake sweep of the bench of c623184
  (``STATUS 0x00000001 after a dropped command``), so the new step is
  needed only for the mutant as drawn.
* Bench of HEAD against the bench of c623184. The difference adds 46
  lines and removes none. The step is the last call of the reset_apb task,
  which only the two reset_apb runs use. It releases ``test_mode`` and is
  followed only by the run's end. No run, case, check, TOL value or
  reset-phase check changed.
* scan_en into the top's clock gates. With the top's shift constraints on
  run top-route-11 at ss, all 76 SCE pins of the top are timed against
  the 25 ns bound. The worst setup slack is +5.265 ns into
  ``u_rbn.g_lane[1].u_add4.u_result_gate`` from a clk-launched scan_en
  (arrival 19.197 ns with 5.519 ns of launch latency), and the worst hold
  slack at ss is +2.440 ns. The bound drops the gate's own clock latency
  and takes half the 50 ns shift period, so it is tighter than the gate's
  next rising edge needs, also for a gate whose clock comes early.
* Tile clock pins. ``make clock-report-ipm_top`` on the sign-off export of
  run top-route-11 passes at both corners. At ss the pins lie at
  2.926 ns (u_tile0), 2.934 ns (u_tile1), 2.982 ns (u_tile2) and
  2.965 ns (u_tile3). Tiles 1 and 2 lie about 356 um from the split and
  tiles 0 and 3 about 1,068 um, and the split gives each tile the same
  cells and the same planned wire length.
  The pins are 0.026 ns to 0.082 ns above the budget's lower edge of
  2.9 ns and 0.118 ns to 0.174 ns below its upper edge. At ff they lie at
  1.110 ns to 1.125 ns, where no budget is stated. Insertion is 4.992 ns
  to 5.587 ns and skew 0.596 ns at ss.
* SRAM input slew. The driver farthest from its pin on run top-route-11
  is an inv_4 repair cell 17.02 um from ``u_ram_itr1`` addr0[0], with
  14.98 um of routed wire and 0.0743 ns at ss. Of the 32 drivers in the
  two 100 um channels, between ``u_ram_dyn0`` and ``u_ram_ctg0`` and
  between ``u_ram_ctg1`` and ``u_ram_dyn1``, the farthest is a buf_4
  repair cell 15.30 um from ``u_ram_ctg1`` addr1[5], with 13.79 um of wire
  and 0.0897 ns, and the worst slew there is 0.1034 ns. The worst input
  of all is 0.1080 ns, within the 0.15 ns limit.
* One reset in the first cycle after the other's release.
  ``tests/review13/run_reset_release_probe.sh`` adds a test to a build copy
  of the bench that pulses ``presetn`` for 4 ns in the first clk cycle, or
  over one pclk edge in the first pclk cycle, after ``rst_n`` rises, and
  ``rst_n`` over two clk edges in the first clk or pclk cycle after
  ``presetn`` rises. Each order then gets the first-access checks, an idle
  STATUS, zero cycle counts and a START stopped by ABORT, as the outcome
  table of Interfaces section 6.7 gives. All four orders pass at seeds 10
  and 11. The probe fails on a copy whose SIZE register loses the reset of
  its nx field (``SIZE after the pclk reset is 0x1e0a0400, expected
  0x1e0a0408``). It passes on a copy whose pclk link reset follows
  ``presetn`` alone, so it does not see a crossing half that an ``rst_n``
  pulse leaves set. The bench's reset_clk runs with seeds 8 and 9 fail on
  that copy (``STATUS 0x000000a6 after 13 reads, waiting for CLK_RESET
  alone``).

Findings on release 1.3's RTL
=============================

DR-91 to DR-94 are faults of the RTL and program of release 1.3 (commit
dc46963), each shown by a failing input at the ports or in the model. Each
was mended at its cause, and each has a test that fails on release 1.3 and
passes on main, run on both. DR-95 and DR-96 were found by reasoning while
they were mended, and are open. The findings are listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-91  high      irq_done is lost when presetn meets the      Fixed by commit ce4519f: report_end is      The end word sweep of the reset_apb runs
                 end-of-solve word's handshake. The report    kept until the handshake has ended          (commits e610a7a and acb9776): twelve START
                 gate cleared report_end as soon as the clk   (status_pending low and nothing left to     alignments, presetn 100 ps after the last
                 side saw the word acknowledged, while the    send).                                      clk edge before C+2 (reached at alignment 9
                 four-phase handshake was still open.                                                     at both seeds) or 0.1 to 1.9 pclk cycles
                 presetn then cleared irq and both halves of                                              after C+2. On release 1.3 both runs fail at
                 the status crossing, and the clk side sent                                               11 of 12 points with irq_done not set again;
                 its status again without the end flag, so                                                on main they pass.
                 irq_done stayed low, whether or not a pclk
                 edge had shown it (Interfaces section 6.6).
DR-92  high      presetn cleared the clk half of both         Fixed by commit ce4519f: the clk half's     make host-window (commit 92a3f22): the host
                 crossings through a reset synchronizer that  reset comes from ipm_reset_cross, which     in the four-state simulator with presetn 50
                 asserted at any point of the clk cycle. Its  rst_n clears at once and presetn only       to 200 ps before the clk edge that ends a
                 output clears cmd_took, the command word     through a capture flop and two clk flops,   START's cycle at 12 points, and a checker on
                 and the status source, which feed start,     so for presetn it asserts and releases on   every data and enable input of the host's
                 abort, state, the configuration gate and     clk edges (Interfaces section 6.7). The     rst_n registers in the last 0.3 ns before a
                 the report registers that only rst_n         sign-off crossing entry says so, and the    clk edge. Release 1.3: 84 changes inside the
                 resets. A presetn inside the window of the   capture flops end no scan chain (commit     window, every command dropped. Main: none,
                 clk edge that ends the cycle of a START can  b5d62f0).                                   every command runs once. Sign-off crossings
                 leave them disagreeing (a running state                                                  on run top-route-14d pass. Since commit
                 with no start, a start that is never                                                     cafb02c a point where the clk side had taken
                 streamed, a solve on the previous SIZE and                                               the request must run the command (96 errors
                 TOL).                                                                                    on release 1.3). The checker watches a fixed
                                                                                                          list of nets.
DR-93  high      The reciprocal products were formed from     Fixed by commit 1ab4266: the floored slack  The model self-test's scaled boxes (commit
                 max(s, 2^-40), an absolute floor. In a       is max(s, 2^-26 abs(b)) + 2^-126 for a      3f9d389): 27 solves, 11 misses on release
                 problem stated in small units the slacks of  bound b, formed by three tiles and the      1.3's program, none on main. The bench case
                 active bounds fall below 2^-40, n            reduction's MIN, which leaves every         scaled_box in the sizes run with a box check
                 understates 1/s and the step carries z       nonzero slack of an FP32 bound as it is.    of every converged value (commits 1c80915
                 through its bound: the box problem of x(0)   The iteration keeps 20,766 cycles and       and c61fb35): on release 1.3's program
                 = 3f ends at u(0) = -1.00063 f at f = 2^-30  every earlier case its output bit for bit.  u(0)(0) = 0xb080149e lies outside
                 and -1.783 f at 2^-40, and random problems                                               [0xb0800000, 0x30800000]; on main both
                 scaled by 2^-30 to 2^-42 end outside their                                               values lie inside.
                 boxes in about half of the cases (Algorithm
                 section 2.2).
DR-94  medium    The SRAM wrapper's simulation check stopped  Fixed by commit 6922163: the check covers   The stale run (commit e47540e) writes one
                 every port access at or above its            only the sequencer's reads and writes, in   spare word of each macro that has them
                 WORDS_USED, so a legal load beat to a spare  the top's port logic. No netlist changes.   before a full load and a solve. Release 1.3
                 word (itr1 word 497) ended the simulation                                                stops at the first write; main passes. The
                 (Interfaces section 6.4, Memory map section                                              spare words cannot be read at the ports, so
                 5.1).                                                                                    the run shows the writes accepted, not
                                                                                                          stored.
DR-95  low       Found by reasoning while DR-92 was mended,   Not fixed. A first mend that took rst_n     No test. The host unit bench's
                 open. rst_n still clears the pclk half of    into the pclk half on pclk edges failed     clk_reset_in_status_handshake case failed on
                 both crossings and the pclk copy of the clk  the host unit bench (an interrupt raised    that first mend and passes on main.
                 reset at once, and they feed pclk registers  from an end word taken in the two pclk
                 that only presetn resets (irq, the status    cycles before the pclk half saw the
                 latch, the read data and the CTRL            reset), against the rst_n rows of
                 decision). An rst_n edge inside the window   Interfaces section 6.7, and was withdrawn.
                 of a pclk edge can therefore set those from
                 half-cleared values, for example irq from
                 an end word that was being taken.
DR-96  low       Found by reasoning on the mend of DR-93,     Not fixed. It needs slacks near the least   No test.
                 open. For a bound at or within about 2^-76   normal, where D = lambda / s of the
                 of zero the floor is 2^-126. A z left        problem itself is near the FP32 range.
                 exactly on such a bound (a flushed
                 subnormal) gives s_f lambda below the least
                 normal for lambda < 1 (a reciprocal error)
                 or D above the FP32 range for lambda >= 4,
                 where the 2^-40 floor stayed finite. A
                 nonzero slack below 2^-101 is raised by up
                 to 2^-126, so n is understated up to twice,
                 and a step could cross the bound below
                 about 2^-121.7.
=====  ========  ===========================================  ==========================================  ============================================

Findings on release 1.4's bench
===============================

DR-97 is a gap in the top-level bench of release 1.4 (commit acb9776),
shown by a one-line change of the RTL that passed every test in CI. The
RTL is unchanged; the bench gained the test, which fails on copies of the
RTL with the change and passes on main. It is listed below.

=====  ========  ===========================================  ==========================================  ============================================
Id     Severity  Failing case                                 Fix                                         Test or run
=====  ========  ===========================================  ==========================================  ============================================
DR-97  medium    No bench run read SOLVE_CYCLES or            No RTL change; the RTL meets the rule. The  The stale run reads SOLVE_CYCLES,
                 ITER_CYCLES between a START and the end of   stale run reads the cycle registers while   ITER_CYCLES and STATUS back to back during
                 its solve, where both read zero (Interfaces  pair_small runs (commits b9840ac and        pair_small, which starts with pair_full's
                 section 6.3). A START that loaded            3e8deca).                                   counts held; both registers must read zero
                 ITER_CYCLES with all ones in place of zero,                                              while STATUS shows the solve running. Copies
                 or that kept the last solve's count, passed                                              of the RTL that load all ones at START or
                 every run in CI.                                                                         keep the last count fail it; the bench of
                                                                                                          commit e9d14d9 passes both. Main passes
                                                                                                          (record cycle_registers_in_solve).
=====  ========  ===========================================  ==========================================  ============================================
