.. ===========================================================================
.. overview.rst
.. Ermenek-IPM solver overview
.. ===========================================================================

=========================================
1. Overview
=========================================

Ermenek-IPM is the interior-point QP solver of a model-predictive-control
ASIC. It solves one box-bounded, time-varying linear-quadratic problem of up
to 8 states, 4 inputs and 10 stages for every period of a 1 kHz servo loop,
by Mehrotra predictor-corrector iterations in FP32 with subnormals flushed.
It is built in sky130 with the sky130_fd_sc_hd cells and six
sky130_sram_2kbyte_1rw1r_32x512_8 macros, as one top level ``ipm_top`` that
holds four copies of one hardened tile ``ipm_tile``. ``clk`` runs at
83.33 MHz (12.0 ns) and the APB clock ``pclk`` at 40 MHz.

1.1 Operation
=============

A host loads the problem into the SRAMs through the 64-bit load stream,
writes the sizes and the tolerance over APB, and writes START. The stage
sequencer then runs the solver's program, which drives the eight
processing elements of the tiles, the reduction network, the pivot unit and
the step unit. When the program ends, or an error stops it, the solution is
sent out on the 64-bit solution stream, followed by a status beat, and the
done interrupt is raised.

1.2 Units
=========

The units of the top level are listed below. Cell counts are measured at
synthesis and recorded in the run table.

============  ===========  ========================================================
Instance      Module       Function
============  ===========  ========================================================
u_tile0..3    ipm_tile     two PEs, each a 64-word register file and an FP32
                           fused multiply-add lane (section 3)
u_rbn         ipm_rbn      capture of the partial sums, one four-input adder per
                           lane, broadcast launch registers (section 3.4)
u_pivot       ipm_pivot    pipelined reciprocal and square root (section 3.7)
u_seq         ipm_seq      stage sequencer and its program table (section 4)
u_step        ipm_step     scalar registers, scalar sources and the convergence
                           comparison (section 4.5)
u_host        ipm_host     APB3 registers, load and solution streams, clock-domain
                           crossings, reset synchronizers, done interrupt
                           (section 6)
u_ram_*       ipm_sram     one SRAM macro with its read-data capture registers
                           (section 5)
============  ===========  ========================================================

1.3 Document map
================

The specification consists of the sections below. The reference model in
``model/`` implements sections 2 to 5 and 7 bit for bit.

==========  ==================================================
Section     Title
==========  ==================================================
1           Overview
2           Problem and algorithm
3           Datapath and arithmetic
4           Stage sequencer
5           Memory map
6           Interfaces
7           Program and schedule
8           Verification
9           Physical design and clocking
10          Integration
==========  ==================================================
