.. ===========================================================================
.. interface.rst
.. Ports, registers, streams and resets of ipm_top and ipm_tile
.. ===========================================================================

=========================================
6. Interfaces
=========================================

6.1 Top-level ports
===================

Every signal port of ``ipm_top`` is on the north edge. The ports are listed
below in the pin order of section 9.5.

=====================  =====  ====  ======  =========================================
Port                   Width  Dir   Clock   Function
=====================  =====  ====  ======  =========================================
``ld_valid``           1      in    clk     load beat valid
``ld_ready``           1      out   clk     load beat accepted when high with valid
``ld_data``            64     in    clk     load beat (section 6.4)
``sol_valid``          1      out   clk     solution beat valid
``sol_ready``          1      in    clk     solution beat accepted when high with valid
``sol_data``           64     out   clk     solution beat (section 6.5)
``clk``                1      in            solver clock, 83.33 MHz
``rst_n``              1      in            clk-domain reset, active low
``scan_en``            1      in            scan shift enable
``test_mode``          1      in            scan test mode
``scan_in``            16     in    clk     scan chain inputs
``scan_out``           16     out   clk     scan chain outputs
``pclk``               1      in            APB clock, 40 MHz, asynchronous to clk
``presetn``            1      in            pclk-domain reset, active low
``apb_psel``           1      in    pclk    APB3 select
``apb_penable``        1      in    pclk    APB3 enable
``apb_pwrite``         1      in    pclk    APB3 write
``apb_paddr``          12     in    pclk    APB3 byte address
``apb_pwdata``         32     in    pclk    APB3 write data
``apb_prdata``         32     out   pclk    APB3 read data
``apb_pready``         1      out   pclk    APB3 ready (wait states, section 6.3)
``apb_pslverr``        1      out   pclk    APB3 slave error
``irq_done``           1      out   pclk    done interrupt, registered level
=====================  =====  ====  ======  =========================================

Scan chains 0 to 11 are the tiles' chains (tile t drives chains 3t to 3t+2),
chains 12 to 14 are the top's own ``clk`` chains and chain 15 its ``pclk``
chain. Chain 15 is timed against ``pclk``. In RTL ``scan_out`` is tied low and
the scan inputs drive nothing; the chains are stitched after placement.

6.2 Tile ports
==============

The tile's ports are all on its north edge and are registered inside the
tile. ``rst_n`` is the top's synchronized clk-domain reset, used as a
synchronous input.

=================  =========  ====  =============================================
Port               Width      Dir   Function
=================  =========  ====  =============================================
``clk``            1          in    clock
``rst_n``          1          in    synchronous reset, active low
``cmd_valid``      1          in    command fields of section 3.2
``cmd_op``         2          in
``cmd_neg``        1          in
``cmd_asel``       1          in
``cmd_bsel``       1          in
``cmd_csel``       2          in
``cmd_a``          6          in
``cmd_b``          6          in
``cmd_c``          6          in
``cmd_d``          6          in
``cmd_wr``         1          in
``cmd_ps``         1          in
``cmd_en``         LANES      in    lane enables of this tile
``bc_data``        32xLANES   in    broadcast word of each lane, lane 0 lowest
``ps_valid``       1          out   partial sums valid
``ps_data``        32xLANES   out   partial sum of each lane, lane 0 lowest
``ps_error``       LANES      out   FP exception of an enabled lane's command
``scan_en``        1          in    scan shift enable
``test_mode``      1          in    scan test mode, read nowhere in the tile
``scan_in``        3          in    scan chain inputs
``scan_out``       3          out   scan chain outputs
=================  =========  ====  =============================================

``ps_valid``, ``ps_data`` and ``ps_error`` belong to the command that was in
the command input register six cycles earlier. ``ps_error`` is raised for an
enabled lane whose operation raised an exception, whether or not ``ps`` is
set. ``ps_valid`` is the command's ``valid`` and ``ps`` bits together.

6.3 Registers
=============

The APB register file lies in the pclk domain. An access normally takes two
pclk cycles with no wait state, and is decided at the pclk edge that ends
its setup cycle. PREADY is held low, adding wait states, in two cases: for
an access whose setup cycle fell inside the pclk reset, which is then served
in its second access cycle after the release, completing at the 4th pclk
edge after ``presetn`` rises, and for a CTRL
write until the clk side has sent its status after a reset of either
domain. Any address other than the eight offsets below is unmapped: it reads
as zero, ignores writes and answers with PSLVERR. Writes to ID, STATUS,
SOLVE_CYCLES and ITER_CYCLES are ignored without PSLVERR, and CTRL reads as
zero. Bits of SIZE outside its four fields read as zero and are ignored.

==========  ==============  ====  ==========  ==================================
Offset      Name            Type  Reset       Function
==========  ==============  ====  ==========  ==================================
0x000       ID              RO    0x49504D31  identification
0x004       CTRL            WO    0           bit 0 START, bit 1 ABORT
0x008       STATUS          RO    0           state of the solver (below)
0x00C       SIZE            RW    0x1E0A0408  [3:0] nx, [10:8] nu, [19:16] N,
                                              [31:24] iteration limit
0x010       TOL             RW    0x3727C5AC  convergence tolerance, FP32
0x014       IRQ             RW1C  0           bit 0 done interrupt pending
0x018       SOLVE_CYCLES    RO    0           clk cycles of the last solve
0x01C       ITER_CYCLES     RO    0           clk cycles of its longest iteration
==========  ==============  ====  ==========  ==================================

The STATUS fields are listed below.

======  ==========  ============================================================
Bits    Name        Meaning
======  ==========  ============================================================
0       BUSY        a command is pending, or a solve or its solution stream runs
1       DONE        the last solve has ended and its solution has been sent
2       ERROR       the last solve stopped on an error
3       CONVERGED   the last solve ended at HALT after a check that met the
                    tolerance
6:4     CODE        error code: 1 tile FP, 2 reduction FP, 3 square root,
                    4 reciprocal, 5 aborted
7       CLK_RESET   the clk-domain logic is in reset
15:8    ITERATIONS  iterations run in the last solve
31:16   reserved    read as zero
======  ==========  ============================================================

A CTRL write gets PSLVERR and has no effect when the clk-domain logic is in
reset, when a command is still pending, when START is written while BUSY is
set, or when START is written with a SIZE field out of range (nx 1 to 8, nu 1
to 4, N 1 to 10, iteration limit 1 to 255). ABORT stops a running solve with
code 5, and the solution stream then runs as after any other stop. ABORT
while idle has no effect and no error. A write with both bits set gets
PSLVERR and has no effect.

A CTRL write of zero has no effect, and gets PSLVERR in the first two cases
above. From a START write until that solve
ends, DONE, ERROR, CONVERGED, CODE, ITERATIONS, SOLVE_CYCLES and ITER_CYCLES
read as zero. ERROR is set whenever CODE is not zero, so an aborted solve
reads ERROR with code 5. BUSY also reads as set after a reset of either
domain until the clk side has sent its status.

``irq_done`` is the IRQ pending bit. It is set one pclk cycle after the
end-of-solve status word is captured in the pclk domain, and cleared by
writing 1 to IRQ bit 0. A set in the same pclk cycle as a clear wins.
``rst_n`` does not clear it.

6.4 Problem load stream
=======================

``ld_ready`` is high only while the solver is idle and the clk-domain logic
is out of reset. ``ld_ready`` is registered, so it rises one cycle after the
solver becomes idle. An accepted beat writes one 32-bit word into one SRAM,
in the layout of section 5. The beat format is listed below. A beat is
written only when bits 63:60 hold 1 and bits 59:56 hold 0 to 5. Other beats
are accepted and ignored.

=========  ================================================
Bits       Field
=========  ================================================
63:60      kind: 1 memory write
59         zero
58:56      SRAM: 0 dyn0, 1 dyn1, 2 ctg0, 3 ctg1, 4 itr0, 5 itr1
55:41      zero
40:32      word address
31:0       data
=========  ================================================

Every START must follow a full load of the load image of section 5.5, in
which the host writes every listed word before each solve. A solve alters
the loaded words, because the prologue clears A(0) and every iteration
rewrites the iterate, the duals and the directions in place. The loaded
problem is unusable after a solve and after any assertion of ``rst_n``. A START without
a new full load is not refused, and it can stop with an error or report
convergence to a wrong solution. A partial load, such as a new x(0) alone,
is not enough.

6.5 Solution stream
===================

After a solve ends, for any reason, the solver sends the solution in the
order below, then one status beat, and only then reports the end of the solve
to the pclk domain.

* u(k), k = 0 to N-1, elements 0 to nu-1, kind 2
* x(k), k = 1 to N, elements 0 to nx-1, kind 3
* the STATUS word as it will read after the solve, kind 15

The sink paces the stream with ``sol_ready``, and beats can follow in
consecutive clk cycles. The status beat has zero in its stage and element
fields.

=========  ================================================
Bits       Field
=========  ================================================
63:60      kind
59:52      zero
51:48      stage k
47:43      zero
42:40      element index
39:32      zero
31:0       value, or the STATUS word
=========  ================================================

6.6 Commands and status crossings
=================================

CTRL commands cross from pclk to clk by a four-phase request and
acknowledge handshake through two-flop synchronizers. The command and the
SIZE and TOL values are held stable while the request is pending. The clk
side sends its status word (STATUS, SOLVE_CYCLES and ITER_CYCLES) to pclk by
the same kind of handshake whenever it changes, and the end of a solve
travels in that word as DONE, so the interrupt can never come before the
status that goes with it. BUSY reads as set from the START write onward,
because the pclk side counts its own pending command. The clk side
acknowledges a command only after the status word that it caused has been
captured in pclk. An ABORT that arrives during the solution stream has no
effect. If ``presetn`` interrupts the handshake of the end-of-solve word after
the word was captured, the word is sent again and ``irq_done`` is set again.
The solve uses the SIZE and TOL of its START. Later writes apply from the
next START.

6.7 Resets
==========

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. ``rst_n`` is also
synchronized into the pclk domain, and the two halves of the command and
status crossings have resets of their own. The synchronized resets of the
host interface are listed below.

=====================  =====  ==============================  ==============================  ======================================
Reset                  Clock  Asserted by                     Released at                     Clears
=====================  =====  ==============================  ==============================  ======================================
``clk_rst_n``          clk    ``rst_n``                       2nd clk edge after ``rst_n``    the re-timing flops of the regions
                                                              rises
``apb_rst_n``          pclk   ``presetn``                     2nd pclk edge after             APB registers
                                                              ``presetn`` rises
``clk_rst_pclk_n``     pclk   ``rst_n``                       2nd pclk edge after ``rst_n``   STATUS bit CLK_RESET, the CTRL refusal
                                                              rises
``link_clk_rst_n``     clk    ``rst_n`` at once, ``presetn``  2nd clk edge after ``rst_n``    clk halves of both crossings
                              at the 2nd clk edge after it    rises, 3rd after ``presetn``
                              falls                           rises, whichever is later
``link_pclk_rst_n``    pclk   either pin                      2nd pclk edge after both pins   pclk halves of both crossings
                                                              are high
=====================  =====  ==============================  ==============================  ======================================

Either reset clears both halves of both crossings. The pclk half's reset is
the output of a synchronizer that the AND of ``rst_n`` and ``presetn``
clears. The clk half's reset is cleared at once by ``rst_n``, together with
the rest of the clk domain, and by ``presetn`` only through a capture flop
and two flops of ``clk``, so for ``presetn`` it asserts and releases on clk
edges, and no clk register that takes data from a crossing sees it change
inside the window of an edge. The capture flop holds a ``presetn`` pulse of
any length until the next clk edge. Each link reset is the output of a flop
of its own clock, with no gate after it, so it cannot pulse when one pin is
released as the other is asserted.

``clk_rst_n`` reaches the clk-domain logic through one re-timing flop in
each region of the floorplan. Every re-timing flop takes ``clk_rst_n``, is
cleared asynchronously by ``rst_n`` and lies in its region, so each region's
reset net starts close to its registers. The sequencer, step unit,
reduction, pivot unit and host clk logic leave reset together at the 3rd clk
edge after ``rst_n`` rises, one clk edge after the link resets when
``rst_n`` acts alone. A status word that the clk side sends in that cycle
holds the reset status. ``ld_ready`` is first asserted at the 4th clk edge
after ``rst_n`` rises, one edge after the host clk logic leaves reset. Synthesis must keep the re-timing flops apart,
although they hold equal values. The regions are listed below.

=========================  ==============================  ==============================================
Region                     Re-timing flop                  Reset of
=========================  ==============================  ==============================================
tiles 0 to 3               ``u_tile0_reset`` to            ``rst_n`` port of each tile, registered again
                           ``u_tile3_reset``               inside the tile
sequencer                  ``u_seq_reset``                 ``u_seq``, its control delay lines included
step unit                  ``u_step_reset``                ``u_step``
reduction and broadcast    ``u_rbn_reset``                 ``u_rbn``
pivot unit                 ``u_pivot_reset``               ``u_pivot``, with the valid pipelines of the
                                                           reciprocal and square root
host clk logic             ``u_host.u_host_reset``         solver control and solution stream
=========================  ==============================  ==============================================

Each tile registers its ``rst_n`` port once more (``rst_q``) and uses that
register as a synchronous reset. ``rst_q`` has no reset and no test-mode
bypass. The tiles therefore leave reset one clk edge after the other
regions, at the 4th clk edge after ``rst_n`` rises, and enter it one clk
edge after the other regions when ``rst_n`` falls. ``clk`` must therefore
run while ``rst_n`` is asserted, or the tiles are not reset. An assertion of
``rst_n`` of any length, with ``clk`` running, resets the whole clk domain. No command
reaches a tile in the cycle between the two releases, because a START is
served only after the clk side has sent its status following the release
(section 6.3).

The SRAM wrappers have no reset. Of the sequencer's delay lines, only the
control lines take the synchronous reset: the read data selects, the command
valid and lane enables, the late controls (pivot operation, reduction write
memory and scalar enable, pivot write memory and scalar enable) and the
pivot-end controls (write memory, scalar enable, pending). The command fields,
addresses, indexes, broadcast and scalar selects and the reduction mode
carry no reset, as data that those control lines qualify.

In ``test_mode`` the synchronizers and the re-timing flops are bypassed, and
every reset follows its pin (a link reset follows the AND of both pins),
except the tiles' reset, which follows ``rst_n`` one clk edge late through
``rst_q``. A reset pulse in ``test_mode`` with ``scan_en`` low therefore
clears both halves of both crossings for as long as it lasts, even when it
holds no clk edge. A command whose request the clk side has not yet taken
is dropped and never runs, and after the release the clk side sends its
status again, as after any reset.

The outcome of each reset alone is listed below. SRAM contents are not
reset. The loaded problem is unusable after a solve and after any assertion
of ``rst_n``.

==============================  ============================================
Case                            Outcome
==============================  ============================================
``rst_n`` while idle            STATUS reads CLK_RESET and nothing else;
                                CTRL writes get PSLVERR; ``ld_ready`` and
                                ``sol_valid`` are low. After release the clk
                                side sends its idle status again.
                                SOLVE_CYCLES and ITER_CYCLES read zero, also
                                after the release.
``rst_n`` during a solve or     The solve and the stream stop without a
the solution stream             status beat or interrupt; the pending
                                command and status handshakes are cleared in
                                both domains; STATUS is then as above.
``rst_n`` during a command      The command is dropped and its CTRL write
handshake                       has already completed; BUSY clears. The
                                command never runs after the release.
``presetn`` while idle          Registers take their reset values and the
                                pclk halves of both handshakes clear; the
                                clk halves clear through the synchronizer.
``presetn`` during a solve      The solve goes on. After the release the clk
                                side sends its status again, and the end of
                                the solve is reported as usual.
``presetn`` during a command    The command is dropped in both domains and
handshake                       never runs, if its request has not yet
                                reached the clk side. Otherwise it acts as
                                ``presetn`` during a solve.
==============================  ============================================

``presetn`` is released inside the block two pclk edges after the pin
rises. An access that starts in the first pclk cycle after the pin rises is
served, with wait states. A CTRL write in the first pclk cycle after the
clk-domain reset is released is held with wait states until the clk side
has sent its status, and is then served as usual. While a reset is asserted,
and after its release with no access or solve pending, ``sol_valid``,
``irq_done`` and ``apb_pslverr`` are low. ``ld_ready`` is low while
``rst_n`` is asserted.

6.8 Clocks
==========

``clk`` has a period of 12.0 ns and ``pclk`` of 25.0 ns. They are
asynchronous. In scan shift both are driven at 50 ns.
