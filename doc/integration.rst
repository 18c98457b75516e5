.. ===========================================================================
.. integration.rst
.. Notes for chip integration
.. ===========================================================================

=========================================
10. Integration
=========================================

10.1 Deliverables
=================

Chip integration receives ``ipm_top`` as one hardened block. ``make``
builds every view from a clean checkout of this repository and the installed
tools. The views are listed below, with the make target that writes each.

====================================  ===================  ======================================
View                                  Target               Location
====================================  ===================  ======================================
GDS of the top, tiles and SRAMs       ``make gds``         ``build/ipm_top/final.gds``
LEF abstract of the top               ``make views``       ``build/ipm_top/ipm_top.lef``
Liberty of the top, per corner        ``make views``       ``build/ipm_top/ipm_top_CORNER.lib``
Netlist                               ``make views``       ``build/ipm_top/final.v``
SPEF, per corner                      ``make views``       ``build/ipm_top/ipm_top_CORNER.spef``
SDC, per mode                         (source)             ``constraints/ipm_top/``
Tile abstract and budgets             ``make views``       ``build/ipm_tile/`` and section 9.7
North-edge pin order                  (source)             ``flow/ipm_top/pin_order.txt``
Clock report                          ``make clock-report``  ``build/ipm_top/clock_report.txt``
====================================  ===================  ======================================

10.2 Abutment
=============

The block abuts the host subsystem on its north edge, where every signal pin
lies, in the order of section 9.5. No signal pin is on another edge. The
block's supply is joined at the ends of its met5 straps on all four edges.

10.3 Clocks and resets
======================

``clk`` comes from the host's clock generator at 83.33 MHz and ``pclk`` at
40 MHz, asynchronous to each other. Both resets may be asserted
asynchronously and are released inside the block through its own
synchronizers. In scan test both clocks run at 20 MHz with ``test_mode``
and ``scan_en`` set, and the reset synchronizers are bypassed.

10.4 Software sequence
======================

A solve is run as follows:

1. Wait for STATUS.BUSY to clear.
2. Send the problem on the load stream (section 6.4), in the layout of
   section 5.
3. Write SIZE and TOL, then write CTRL.START.
4. Accept the solution stream (section 6.5).
5. On ``irq_done``, read STATUS, then write 1 to IRQ bit 0.
