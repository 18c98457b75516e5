.. ===========================================================================
.. sequencer.rst
.. Stage sequencer and its instruction set
.. ===========================================================================

=========================================
4. Stage sequencer
=========================================

4.1 Program
===========

This chapter specifies the sequencer and instruction set of the present
RTL. The instruction set of the correction solve, which replaces it, is
specified in section 7.9 of the program specification.

``ipm_seq`` runs one fixed program, held in a read-only table
(``ipm_seq_rom``) that the program generator in ``model/`` writes together
with the reference model. Every solve starts the program at address 0. The
program is a list of instructions of up to 512 entries. A vector instruction
expands into a stream of elements, one element each cycle, and a control
instruction takes one cycle (WAIT takes its count). Instructions follow one
another with no idle cycle in between. There is no interlock. The program
generator schedules every instruction so that each operand is ready, and the
reference model checks that schedule cycle by cycle.

4.2 Counters and sizes
======================

The sequencer holds the problem sizes nx (1 to 8), nu (1 to 4) and N (1 to
10), taken from the SIZE register at START, the stage index k, the iteration
count, a condition flag, and the cycle counters of section 4.8.

4.3 Vector instructions
=======================

A vector instruction (VEC) has an outer count No and an inner count Ni. Each
is either a constant from 1 to 16 or one of the sizes nx or nu. The elements
are issued in the order

    for o in 0 .. No-1: for i in 0 .. Ni-1: element (o, i)

Every address of the element is base + i x inner_stride + o x outer_stride,
and a memory address also adds k x stage_stride. Register-file addresses wrap
modulo 64 and SRAM addresses modulo 512. An element carries one command for
the PEs and, optionally, two SRAM reads, one SRAM write, a pivot operation, a
scalar register write and the broadcast selection of each lane.

The fields of a VEC instruction are listed below. Signed strides are in two's
complement.

=================  ====  ===================================================
Field              Bits  Meaning
=================  ====  ===================================================
``ni_sel``         2     inner count: 0 constant, 1 nx, 2 nu, 3 constant
``ni``             4     constant inner count minus 1
``no_sel``         2     outer count, as ``ni_sel``
``no``             4     constant outer count minus 1
``op``             2     PE operation (section 3.2)
``neg``            1     PE field
``asel``           1     PE field
``bsel``           1     PE field
``csel``           2     PE field
``wr``             1     PE field
``ps``             1     PE field
``a``, ``b``,      4x14  register-file address: base (6), inner stride (4,
``c``, ``d``             signed), outer stride (4, signed)
``rows``           2     row mask: 0 all PEs, 1 state rows (g < nx), 2 input
                         rows (lane 0 and t < nu), 3 no PE
``tiles``          2     tile mask: 0 all tiles, 1 tile = i, 2 tile = o,
                         3 tile = k mod 4
``bc0``, ``bc1``   2x3   broadcast source of lane 0 and lane 1 (section 4.4)
``sx0``, ``sx1``   2x5   scalar index for a broadcast source of 6
``ra_mem``,        2x3   SRAM of read channel A and B: 0 none, 1 dyn0,
``rb_mem``               2 dyn1, 3 ctg0, 4 ctg1, 5 itr0, 6 itr1
``ra``, ``rb``     2x28  SRAM address: base (9), inner stride (6, signed),
                         outer stride (6, signed), stage stride (7)
``w_mem``          3     SRAM written: 0 none, or as ``ra_mem``
``w_src``          2     write data: 0 reduction lane 0, 1 reduction lane 1,
                         2 pivot result
``w``              28    write address, as ``ra``
``rmode``          1     reduction mode: 0 SUM, 1 MIN
``piv``            2     pivot operation: 0 none, 1 reciprocal, 2 square root
``s_en``           1     write a scalar register
``s_src``          2     as ``w_src``
``s_idx``          3     scalar register written
=================  ====  ===================================================

The row mask and the tile mask are combined: a lane is enabled when both
select it. A tile mask of tile = i or tile = o selects no tile when the
index is 4 or more. Every element launches a command with ``valid`` set,
also when no lane is enabled, so a partial sum requested by ``ps`` is then
the identity word of section 3.2.

4.4 Broadcast sources
=====================

Each lane's broadcast word is chosen from the sources below.

====  ==================================================================
Code  Source
====  ==================================================================
0     -0.0
1     reduction result, lane 0
2     reduction result, lane 1
3     read channel A data
4     read channel B data
5     pivot result
6     scalar source ``sx`` (section 4.5)
7     +0.0
====  ==================================================================

4.5 Scalar sources
==================

The scalar index selects one of 32 words. Indices 0 to 15 are constants of
the program, written by the program generator into ``ipm_seq_rom`` beside the
instructions. Indices 16 to 23 are the scalar registers S0 to S7 of
``ipm_step``. Index 24 is TOL, 25 is nx, 26 is nu and 27 is N, each as an
FP32 number. Indices 28 to 31 read +0.0.

4.6 Timing of an element
========================

An element expanded in cycle E has its command launched in T = E + 3, so its
SRAM reads are presented 3 cycles ahead of the command that uses their data
as in section 3.3. The other actions of the element happen at the cycles
below.

========================  ===================================================
Action                    Cycle
========================  ===================================================
SRAM read address         E (sampled at the rising edge that ends E)
broadcast launch          T (loaded at the edge that ends T - 1)
command launch            T = E + 3
reduction mode            applied to the partial sums captured in T + 8
SRAM write (reduction)    address and data at the macro in T + 11
scalar write (reduction)  loaded at the edge that ends T + 11
pivot operand             taken in T + 11
SRAM write (pivot)        T + 27
scalar write (pivot)      loaded at the edge that ends T + 27
========================  ===================================================

A broadcast source of code 1 or 2 in the element launched in T therefore
gives the reduction of the command launched in T - 12. Code 5 gives the pivot
result of the command launched in T - 28. Codes 3 and 4 give the data of this
element's own reads. The reduction result of a command without ``ps`` is
undefined and must not be used. The program generator must keep apart SRAM
writes that meet on one port in one cycle, and a read and a write on one
port in one cycle. A read and a write of the same word of one macro in one
cycle, on different ports, is also a collision. Port 1 of each macro serves
read channel A, port 0 serves read channel B and every write. Two writes of
one scalar register at one edge, such as a pivot result of the element
launched in T and a reduction result of the element launched in T + 16, are
a collision too, and the value that the register then holds is undefined.
The reference model reports a collision as a program error.

4.7 Control instructions
========================

Control instructions take one cycle each, except WAIT. They are listed below.

==========  ================================================================
Opcode      Action
==========  ================================================================
VEC         vector instruction (section 4.3)
WAIT n      n idle cycles, 1 to 4096
KSET m      k = 0 (m = 0), N - 1 (m = 1) or N (m = 2)
KLOOP d, t  d = down: if k > 0 then k = k - 1 and jump to t. d = up: if
            k < N - 1 then k = k + 1 and jump to t. Otherwise go on.
ITER t      iteration count + 1. If the flag is clear and the count is
            below the SIZE register's iteration limit, jump to t
CHECK x, y  flag = (scalar x < scalar y), in the order of section 3.6
JUMP t      jump to t
HALT        end of solve: converged = flag
ITSTART     restart the iteration cycle counter
==========  ================================================================

CHECK compares the scalar values held in the cycle in which it executes.
START clears k, the iteration count and the flag.

An error from a tile, the reduction network or the pivot unit stops the
program at once, with the error code of the first unit that reported it
(section 6). The solve ends in the cycle in which the error reaches the
sequencer (T+8 for a tile, T+11 for the reduction, T+27 for the pivot
unit). The element expanded in that cycle and every element before it
complete all their actions, no element is expanded after it, and
SOLVE_CYCLES includes that cycle. Of errors that reach the sequencer in one
cycle, the oldest element's wins (pivot, then reduction, then tile), and an
error wins over an ABORT of the same cycle. KSET m = 3 sets k = 0, opcodes
9 to 15 are one-cycle no-operations, and a ``w_src`` or ``s_src`` of 3 acts
as 2. Program address 0 executes two cycles after START reaches the
sequencer.

4.8 Cycle counters
==================

The sequencer counts the cycles of the whole solve and of each iteration. An
iteration runs from its ITSTART instruction to its ITER instruction, both
included. The longest iteration of the last solve is readable in ITER_CYCLES
and the whole solve, from START to HALT or an error stop, in SOLVE_CYCLES.

4.9 Encoding
============

An instruction is 205 bits wide: a 4-bit opcode in bits 204 to 201 and a
201-bit payload. The opcodes are 0 VEC, 1 WAIT, 2 KSET, 3 KLOOP, 4 ITER,
5 CHECK, 6 JUMP, 7 HALT and 8 ITSTART. A VEC payload holds the fields of
section 4.3 in the order of the table, the first field in the highest bits,
and each address generator in the order base, inner stride, outer stride,
stage stride. A control payload holds, from bit 200 down, the target (9),
the WAIT count minus 1 (12), m (2), d (1, set for down), x (5) and y (5),
and zeros below. ``ipm_pkg`` gives the same layout as packed structures.
