.. ===========================================================================
.. integration.rst
.. Datasheet for chip integration
.. ===========================================================================

=========================================
10. Integration
=========================================

``ipm_top`` is delivered as one hard block. It holds four placements of the
hardened tile ``ipm_tile`` and six sky130_sram_2kbyte_1rw1r_32x512_8
macros, has one supply pair, and takes two asynchronous clocks. Every
signal pin lies on the north edge, which abuts the host subsystem. Every
figure below comes from run release-1.4 of the run table, made from a clean
checkout of commit acb9776, unless another run is named. The block is not
signed off, because its iteration takes 20,766 cycles against the 7,000
that the requirements set and its mutant check catches 23 of 30 against
85%.

10.1 Instantiation
==================

The block is instantiated as the module ``ipm_top`` with no parameters. Its
outline and placement are listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Module                      ``ipm_top``
Outline (die)               3,651.24 um x 2,440.80 um, origin at the
                            south-west corner
Orientation                 R0, north edge against the host subsystem
Signal pins                 252, north edge, met2, 0.28 um x 1.0 um,
                            11.96 um pitch
Supply pins                 ``VDD`` and ``VSS``, met5 (section 10.5)
Hard macros inside          ``u_tile0`` to ``u_tile3`` (``ipm_tile``),
                            ``u_ram_dyn0``, ``u_ram_dyn1``, ``u_ram_ctg0``,
                            ``u_ram_ctg1``, ``u_ram_itr0``, ``u_ram_itr1``
==========================  ==================================================

The ports are grouped below by interface, west to east. The x range is the
pin centres' distance from the block's west edge in the layout of run
release-1.2. Section 6.1 defines each port, and the pin order is kept in
``flow/ipm_top/pin_order.txt``, frozen with the RTL.

==================  ===================================================  ======  ====================
Interface           Ports                                                Clock   Pins, x (um)
==================  ===================================================  ======  ====================
Load stream         ``ld_valid``, ``ld_ready``, ``ld_data[63:0]``        clk     246.79 to 1,024.19
Solution stream     ``sol_valid``, ``sol_ready``, ``sol_data[63:0]``     clk     1,036.15 to 1,813.55
Clock and reset     ``clk``, ``rst_n``                                           1,825.51, 1,837.47
Scan and test       ``scan_en``, ``test_mode``, ``scan_in[15:0]``,       clk,    1,849.43 to 2,244.11
                    ``scan_out[15:0]``                                   pclk
APB clock, reset    ``pclk``, ``presetn``                                        2,256.07, 2,268.03
APB3                ``apb_psel``, ``apb_penable``, ``apb_pwrite``,       pclk    2,279.99 to 3,236.79
                    ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                    ``apb_prdata[31:0]``, ``apb_pready``,
                    ``apb_pslverr``
Interrupt           ``irq_done``                                         pclk    3,248.75
==================  ===================================================  ======  ====================

The highest bit of each bus lies at its west end. Scan chain 15
(``scan_in[15]``, ``scan_out[15]``) is timed on ``pclk``, and every other
scan port on ``clk``.

10.2 Clocks
===========

``clk`` (83.33 MHz, 12.0 ns) and ``pclk`` (40 MHz, 25.0 ns) are
asynchronous to each other, and the chip's timing must treat them so. Every
crossing between them is inside the block. ``clk`` enters at x =
1,825.51 um, 0.11 um from the die's vertical centre line, and runs down a
trunk in the centre channel to the tile row in the south. ``pclk`` enters at
x = 2,256.07 um and clocks the APB registers and the pclk half of the
host interface only. Both clock inputs are timed as driven by a
sky130_fd_sc_hd__clkbuf_8.

The insertion delays from the clock pins are listed below. The figures at
ss and ff are those of the clock report of run release-1.4, which times
both levels flat with their sign-off parasitics. The means over the port
registers at all three corners are those of the clocks check of its whole
sign-off of the top.

=========================================  ============  ============  ============
Point                                      ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========================================  ============  ============  ============
``clk`` to each tile's clock pin           2.950 to      not measured  1.115 to
                                           3.019 ns                    1.138 ns
``clk`` to any register or SRAM clock pin  4.985 to      not measured  1.852 to
                                           5.628 ns                    2.073 ns
``clk`` to the registers, mean             5.286 ns      not measured  1.967 ns
``clk`` to the port registers, mean        5.261 ns      2.930 ns      1.947 ns
``pclk`` to the port registers, mean       1.601 ns      0.874 ns      0.580 ns
skew across the ``clk`` domain             0.643 ns      not measured  0.221 ns
=========================================  ============  ============  ============

The limits for ``clk`` are 6.0 ns of insertion and 0.7 ns of skew, stated
at ss. The block's input and output delays are counted from the mean clock
arrival at its own port registers, not from its clock pin. The chip's tree
must therefore clock the host's registers on the streams and on APB at the
block's clock pin arrival plus the mean in the table, at each corner
(about 5.3 ns later for ``clk`` and 1.8 ns later for ``pclk`` at ss). The
Liberty views of section 10.8 are written from the routed layout with the
clock tree propagated, so their arcs include these insertions. Clock
uncertainty of 0.36 ns for setup and 50 ps for hold is assumed at the
ports.

The budgets at the ports are listed below, as maximum and minimum delay
outside the block, relative to that mean arrival.

=========================================  ============  ==========  ==========
Ports                                      Mode          Maximum     Minimum
=========================================  ============  ==========  ==========
load and solution streams                  func, shift   4.8 ns      0 ns
APB3 and ``irq_done``                      func, shift   10.0 ns     0 ns
scan chains 0 to 14                        func          4.8 ns      0 ns
scan chains 0 to 14                        shift         10.0 ns     0 ns
scan chain 15                              func, shift   10.0 ns     0 ns
``scan_en``                                 shift         4.8 ns      0 ns
``rst_n``, ``presetn`` to the first flop   func          12.0 ns     no hold
=========================================  ============  ==========  ==========

The reset inputs are bounded as wires to their synchronizers only, with
no clock relation.

10.3 Resets
===========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low. Section 6.7 gives the release cycle of every reset and
the outcome of each reset at the ports.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain inside ``u_host``. The ``clk``-domain reset
then passes one re-timing flop in each region of the floorplan, so the
sequencer, step unit, reduction, pivot unit and host ``clk`` logic leave
reset at the 3rd rising ``clk`` edge after ``rst_n`` rises, and the tiles,
which register their reset once more, at the 4th. ``ld_ready`` is first
asserted at the 4th edge. The ``pclk`` registers leave reset two ``pclk``
edges after ``presetn`` rises. The sequencer, the step unit and the tiles
use their reset as a synchronous reset, so ``clk`` must run while ``rst_n``
is asserted. The top-level testbench asserts both resets together for 16
``clk`` cycles with both clocks running and releases ``presetn`` first. It
asserts ``rst_n`` alone while idle, in a solve, in the solution stream and
in a command handshake, each time for as long as its APB checks take, which
is many ``clk`` cycles. The host interface's own testbench pulses ``rst_n``
alone for 20 to 200 ns against a model of the solver. Assertions that hold
fewer than two rising ``clk`` edges have not been simulated at the top
level.

The resets may be released in either order, and either may be asserted at
any time relative to the other. Each half of the command and status
crossings has a reset of its own, released by flops of its own domain, so
neither can pulse. ``presetn`` reaches the ``clk`` half only through flops
of ``clk``, so it also asserts that half's reset on a ``clk`` edge. While ``rst_n`` alone
is asserted, STATUS reads CLK_RESET, every CTRL write gets PSLVERR, and
``ld_ready`` and ``sol_valid`` are low. A CTRL write in the first ``pclk``
cycle after the ``clk`` domain leaves reset is held with wait states until
the ``clk`` side has sent its status. While ``presetn`` alone is asserted, a
running solve goes on and reports its end after the release. ``rst_n``
does not clear ``irq_done``. The loaded problem is unusable after a solve
and after any assertion of ``rst_n``, so the next START must follow a full
load (section 10.9).

10.4 Scan and test mode
=======================

Every flop of the block is a scan flop. The block has 16 chains, listed
below with the lengths found by the scan-shift simulation of run
release-1.4, which shifted every chain end to end.

==========  ===================  ==========  ============  ==============
Chains      Scan ports           Clock       Flops         Contents
==========  ===================  ==========  ============  ==============
0 to 11     ``scan_in[11:0]``,   ``clk``     1,904 each    tile t holds
            ``scan_out[11:0]``                             chains 3t to
                                                           3t+2
12 to 14    ``scan_in[14:12]``,  ``clk``     1,771 to      the top's
            ``scan_out[14:12]``              1,772 each    ``clk`` flops
15          ``scan_in[15]``,     ``pclk``    235           the top's
            ``scan_out[15]``                               ``pclk`` flops
==========  ===================  ==========  ============  ==============

In all there are 28,398 scan flops. A full load of the longest chain takes
1,904 shift cycles. Both clocks run at 20 MHz (50 ns) during shift.
``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate, so every gated register shifts. ``test_mode`` bypasses the
reset synchronizers, so the reset pins reach the reset logic without
synchronization, and it holds every SRAM deselected. During shift the
tester holds ``rst_n``, ``presetn`` and ``test_mode`` high and drives
``scan_en`` high for shift and low for the capture cycle. ``scan_en`` is
timed in shift as an input with 0 ns to 4.8 ns of delay from either shift
clock's edge, and it must change at least half a shift period (25 ns)
ahead of the next capture edge of either clock. In functional operation
``scan_en`` and ``test_mode`` must be held low.

10.5 Power
==========

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V nominal, and the
SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside. The top's grid has
met1 rails, met4 straps (1.6 um wide, 109.48 um pitch) and met5 straps
(3.2 um wide, 54.4 um pitch). The met5 straps run east to west across the
whole die, over the tiles and the SRAMs, and drop onto their met4 supply
pins. The block is fed only at the two ends of its met5 straps, on the west
and east edges. There are 44 ``VDD`` and 45 ``VSS`` straps, each with a pin
at both ends (floorplan of run release-1.2), and the chip's ring must join
every one of them on met5. No supply pin lies on the north or south edge.

The static IR-drop limit of 3% of each rail is shared between the levels,
because their drops add, and each SRAM macro is taken at 8 mW. The shares
and the measured drops are listed below.

==============================  =========  ==============  =================
Level                           Share      Measured        Run
==============================  =========  ==============  =================
``ipm_tile``, inside the tile   1.0%       0.008%          release-1.4
``ipm_top``, top grid           2.0%       0.629%          release-1.4
==============================  =========  ==============  =================

The chip's own grid up to the met5 strap ends is outside this budget. On
the workload of the top-level testbench, run release-1.4 estimates
135.7 mW, of which 116.9 mW is in the SRAMs and 10.3 mW in each tile
(194.1 mW in release 1.1, before the clock gating). The SRAM figure rests on the
macro's typical-only Liberty view and is an estimate.

10.6 Keep-outs and routing layers
=================================

The layers that each level uses are listed below.

===========================  ===========================  ===========================
Level                        Signals and clock            Supply
===========================  ===========================  ===========================
``ipm_tile``                 met1 to met4 (clock on met3  met1 rails, met4 straps
                             and met4)
``ipm_top``                  met1 to met4 (clock on met3  met1 rails, met4 and met5
                             and met4)                    straps
===========================  ===========================  ===========================

The tile's abstract blocks li1 and met1 to met4 over its whole outline, so
the top reaches its pins only at its north edge and crosses it only on
met5. Each SRAM has a ring of 7 um kept free of standard cells and tap
cells, and the channels between side-by-side macros (39.7 um between the
tiles, about 100 um and 150 um between the SRAMs) are kept free of logic,
though buffers may be placed there. The top's abstract blocks every layer
that it occupies over the die, met5 included. The chip therefore routes no
wire over the block and reaches its pins from the north.

10.7 Tile abstract and budgets
==============================

The tile is one layout, placed four times unrotated along the south edge
(``u_tile0`` at x = 421.82 um to ``u_tile3`` at x = 2,556.68 um, all at
y = 10.88 um). Its outline is 671.94 um x 715.86 um. Its 177 signal pins
are on met2 at its north edge, with ``clk`` at the same place in every copy,
and its ``VDD`` and ``VSS`` pins are its met4 straps. One set of port
budgets (section 9.7) holds in all four placements, and the top must meet
it at each. The table below compares the budgets with each placement in
run release-1.4. Clock figures are from its clock report, slack figures
from its flat timing, which times both levels with their sign-off
parasitics, per tile: paths that end on one of the tile's registers, and
paths that pass its pins. Setup is at ss_100C_1v60 and hold at
ff_n40C_1v95, in func.

===============================  ==============  ========  ========  ========  ========
Item                             Plan or limit   u_tile0   u_tile1   u_tile2   u_tile3
===============================  ==============  ========  ========  ========  ========
clock pin latency, ss            3.0 ns +-0.1    2.978     3.019     2.951     2.950
mean register arrival, ss        5.5 ns          5.295     5.338     5.269     5.267
setup slack, to registers        >= 0            +0.815    +0.815    +0.815    +0.815
setup slack, through pins        >= 0            +1.402    +2.404    +1.113    +2.006
hold slack, to registers         >= 0            +0.100    +0.100    +0.100    +0.100
hold slack, through pins         >= 0            +0.405    +0.354    +0.323    +0.346
===============================  ==============  ========  ========  ========  ========

The clock pins lie within the planned band, 0.069 ns apart, and every
slack of the tiles' budgets holds. The flat run as a whole gave +0.260 ns
of setup and +0.080 ns of hold in func, and +2.190 ns and +0.092 ns in
shift. The tiles' figures in shift are the same as in func for hold, and
at least +5.019 ns for setup through pins.

10.8 Hand-off views
===================

``make views`` writes the views of both levels, ``make views-ipm_top`` and
``make views-ipm_tile`` those of one. Each rebuilds any stage of the layout
that is out of date. The views lie in ``build/LEVEL/views/``, named as
below for ``LEVEL`` = ``ipm_top`` or ``ipm_tile``.

=================================  ===========================================  ==========================================
View                               File                                         Notes
=================================  ===========================================  ==========================================
GDS                                ``LEVEL.gds``                                the top's holds the tiles and SRAMs
LEF abstract                       ``LEVEL.lef``                                occupied layers blocked (section 10.6)
Liberty, ss_100C_1v60              ``LEVEL_ss_100C_1v60.lib``                   func mode, from the routed layout
Liberty, tt_025C_1v80              ``LEVEL_tt_025C_1v80.lib``                   as above
Liberty, ff_n40C_1v95              ``LEVEL_ff_n40C_1v95.lib``                   as above
Verilog netlist                    ``LEVEL.v``                                  without supply pins, for simulation
Verilog netlist with supply pins   ``LEVEL.pg.v``                               for LVS
SPEF, per corner                   ``LEVEL_CORNER.spef``                        the kit's maximum, nominal and minimum RC
SDC, func and shift                ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      copies of ``constraints/LEVEL/``
=================================  ===========================================  ==========================================

The timing views leave out the input driving cells, which the level above
supplies, and the tile's views leave out the 3.0 ns source latency, which
the top's tree supplies. The top's views are built on the tile's views of
the same corner. The SRAM timing rests on the macro's typical view at every
corner, with a 10% derate, so every timing figure that includes an SRAM is
an estimate.

The SRAM's Liberty limits its address and mask pins to 0.04 ns of slew,
the end of its tables. That limit is waived. No cell of the library meets
it at ss (the strongest buffers reach 0.042 ns to 0.046 ns into one pin
with no wire), so the block holds every SRAM input, the clock pins
included, to 0.15 ns, the slew of a buf_4 or clkbuf_4 placed beside the
pin at ss, and gives each switching input such a driver at the macro's
edge. The macro's setup and hold values do not change over its slew
index, and the timer carries them unchanged beyond its last point, so the
figures at slews up to 0.15 ns rest on the macro's characterization only
as far as 0.04 ns. The worst slew measured at the SRAM inputs is given
below (run release-1.4, sign-off's parasitics).

==============  ==============  ==============
ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==============  ==============  ==============
0.112 ns        0.070 ns        0.052 ns
==============  ==============  ==============

The SDC files reference the mean clock arrival of section
10.2 through a helper procedure of the sign-off installation, which the
chip's timer must also read.

10.9 Host sequence
==================

A solve is run by the host as follows. Registers are those of section 6.3,
the load image is that of section 5.5.

1. After both resets are released, poll STATUS until BUSY and CLK_RESET
   read 0. The ``clk`` side has then sent its status.
2. While ``ld_ready`` is high, send the whole load image on the load
   stream, one 32-bit word per beat of kind 1 (section 6.4). ``ld_ready`` is
   high only while the solver is idle and out of reset. The full load is
   needed before every START, because a solve rewrites loaded words in
   place (section 6.4).
3. Write SIZE and TOL, then write CTRL with START (bit 0) set. A write that
   gets PSLVERR had no effect (section 6.3). The values of SIZE and TOL are
   held until the command has crossed to ``clk``.
4. Accept the solution stream, which the block sends after every solve,
   whatever its outcome: u, then x, then one status beat of kind 15
   (section 6.5). The block reports the end of the solve only after the
   status beat, so the host must take every beat up to and including it.
5. On ``irq_done``, read STATUS (DONE, ERROR, CONVERGED, CODE and
   ITERATIONS), and SOLVE_CYCLES and ITER_CYCLES if wanted, then write 1 to
   IRQ bit 0 to clear the interrupt.

To stop a solve, write CTRL with ABORT (bit 1) set. The solve ends with
code 5, and the solution stream and interrupt follow as in steps 4 and 5.
A new problem can be loaded only after the status beat of the last solve
has been taken, because ``ld_ready`` stays low until the solver is idle.

The loaded problem is unusable after a solve and after any assertion of
``rst_n``. Running the same problem again, or after a reset, starts from
step 2 with the whole load image.
