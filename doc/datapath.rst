.. ===========================================================================
.. datapath.rst
.. Processing elements, reduction network and arithmetic
.. ===========================================================================

=========================================
3. Datapath and arithmetic
=========================================

3.1 Processing elements
=======================

The solver computes on eight processing elements (PEs). Each tile holds
``LANES`` = 2 of them, one for each multiply-add lane, so PE *g* is lane
*l* = g / 4 of tile *t* = g mod 4. Every PE has its own register file of 64
words of 32 bits and one fused multiply-add pipeline. All PEs execute the
same command in the same cycle. A per-PE enable, driven by the sequencer for
every command, decides which PEs take part.

Rows of the stage matrices are spread over the PEs by their row index. State
row *i* (0 to 7) lives in PE *i*, so tile *t* holds rows *t* and *t* + 4 as
the plan sets out. Input row *j* (0 to 3) lives in PE *j*, which is lane 0 of
tile *j*. A sum over the rows of a matrix is therefore a sum over PEs, which
the reduction network forms.

Each PE sees one broadcast word for its lane, ``bc[l]``, in every cycle. The
two broadcast words are chosen by the sequencer from the reduction results,
SRAM read data, the pivot result or a scalar source (section 4.4).

3.2 Command fields
==================

The command word is the same for every tile. Only the enable bits differ.
The fields are listed below.

============  ======  ===========================================================
Field         Bits    Meaning
============  ======  ===========================================================
``valid``     1       a command is issued this cycle; otherwise nothing changes
``op``        2       0 FMA, 1 MIN, 2 CMIN, 3 reserved (executes as FMA)
``neg``       1       FMA: negate the product
``asel``      1       0: A = RF[a], 1: A = +1.0
``bsel``      1       0: B = RF[b], 1: B = ``bc[l]`` (own lane)
``csel``      2       0: C = RF[c], 1: C = -0.0, 2: C = ``bc[1-l]`` (other lane), 3: C = -0.0
``a``         6       register-file address of A
``b``         6       register-file address of B
``c``         6       register-file address of C
``d``         6       register-file address of the result
``wr``        1       write the result to RF[d]
``ps``        1       send the result to the partial-sum output of the lane
``en``        LANES   per tile: lane enable (the sequencer's row mask)
============  ======  ===========================================================

The operations are:

* FMA: D = (-1)^neg x A x B + C, rounded once (section 3.5).
* MIN: D = min(B, C) in the order of section 3.6.
* CMIN: D = min(B, C) if A < 0, else D = C. A is "below zero" when its sign is
  set and it is not zero after flushing. This is the ratio-test step.

A lane whose enable is low writes nothing and raises no error. If ``ps`` is
set it still sends a partial sum, and that word is the identity of the
reduction: -0.0 (0x80000000) for FMA and +inf (0x7F800000) for MIN and CMIN.
This is how rows beyond the problem's size are kept out of every sum, and it
applies even where stale data of an earlier problem stays in the register
file.

3.3 Pipeline timing
===================

All times below count in cycles of ``clk`` from the cycle *T* in which the
sequencer's command launch register holds a command. The tile's own ports
are registered on the tile side, and the top's on the top side.

=======  ======================================  ==============================
Cycle    Register                                Contents
=======  ======================================  ==============================
T        top, command launch                     command word and lane enables
T+1      tile, command input                     register-file reads, ``bc_q``
T+7      tile, partial-sum output                result of the command
T+8      top, capture (next to the tile pins)    four tiles' partial sums
T+9      top, reduction stage 1                  alignment
T+10     top, reduction stage 2                  addition
T+11     top, reduction stage 3                  normalized and rounded result
T+12     top, broadcast launch                   chosen broadcast word per lane
T+13     tile, broadcast input ``bc_q``          used by the command in T+13
=======  ======================================  ==============================

The FMA pipeline takes its operands from the register file and ``bc_q`` in
cycle T+1 and writes its result into the register file at the rising edge
that ends cycle T+6. A command launched in T+6 or later reads the new value;
a command launched in T+5 reads the old one. The partial-sum output register
is loaded at the same edge and holds the result in T+7.

The round trip, from the tile's partial-sum output register to its broadcast
input register, is 6 cycles (T+7 to T+13), so a command launched 12 cycles
after its producer can use the reduced value. Every tile's partial-sum path
and broadcast path carries exactly these registers. The spare repeater stages
of the plan are not used.

Note that the table counts the tile's command input register as the first
pipeline register of the FMA path. ``ipm_fma`` itself therefore has five
internal register stages, and its output is written at the end of T+6.

3.4 Reduction network
=====================

For each lane the reduction network adds, or takes the minimum of, the four
tiles' partial sums of that lane, and offers the result as a broadcast
source, as SRAM write data, as a scalar register input and as the pivot
operand. The mode (SUM or MIN) is set by the sequencer for every command and
travels with the data. In SUM mode a NaN or infinite input, or an overflow,
raises a reduction error. In MIN mode only a NaN raises it.

3.5 FP32 arithmetic
===================

Numbers follow IEEE 754 binary32 with the rules below. Every unit and the
reference model implement exactly these rules.

* Flushing. An input whose exponent field is 0 is read as a zero of its own
  sign. A result is first rounded to 24 significant bits with an unbounded
  exponent. If its biased exponent is then below 1, it becomes a zero with
  the result's sign. Underflow is not an error.
* Exceptions. An input whose exponent field is 255 (infinity or NaN), or a
  rounded result whose biased exponent exceeds 254, raises an error in the
  unit's error output. The result word is then 0x7FC00000. MIN, CMIN and
  the MIN mode of the reduction accept infinities. MIN raises an error only
  for a NaN in B or C, and CMIN for a NaN in A, B or C. MIN does not read A.
  MIN and CMIN return the selected operand after flushing.
* FMA. The exact value (-1)^neg x A x B + C is rounded once, to nearest with
  ties to even. An exact zero result is +0.0, except when the product and C
  are both zeros of negative sign, which gives -0.0. The product's sign is
  sign(A) xor sign(B) xor neg, also for a zero product.
* Four-input sum. Let E be the largest biased exponent among the nonzero
  inputs. If every input is zero, the result is -0.0 when all four are
  negative zeros and +0.0 otherwise. Otherwise each nonzero input with
  significand m (24 bits, hidden bit included) and biased exponent e gives
  the integer M = floor(m x 2^26 / 2^(E - e)), so shifted-out bits are
  dropped (a shift of 50 or more gives 0). The signed sum S of the four M is
  exact. If S = 0 the result is +0.0. Otherwise the result is
  abs(S) x 2^(E - 176), rounded once to 24 bits with ties to even, with the sign
  of S, then flushed or checked for overflow as above. For example, the
  inputs 2^60, -2^60, 1.0 and 0 give +0.0, because 1.0 lies 60 places below
  the largest exponent and is dropped. The solver keeps cancelling terms of
  very different size out of one reduction.
* Reciprocal. 1/x correctly rounded to nearest even. A zero input raises a
  pivot error.
* Square root. sqrt(x) correctly rounded to nearest even. An input that is
  zero or negative raises a pivot error.

3.6 Order for MIN
=================

MIN, CMIN and the MIN mode of the reduction compare words after flushing in
the IEEE total order without NaN: -inf < negative numbers < -0.0 < +0.0 <
positive numbers < +inf. Of two equal words the C operand (for MIN and CMIN)
or the lower-numbered tile (for the reduction) is returned.

3.7 Pivot unit
==============

``ipm_pivot`` holds a pipelined reciprocal and a pipelined square root, each
accepting one operand per cycle. When the sequencer starts a pivot operation
for the command launched in T, the pivot unit takes lane 0's reduction
result of cycle T+11 and delivers the result in its result register in
cycle T+11+P, with P = 16 for both operations. Errors are reported with the
result, whose word is then 0x7FC00000. A reciprocal that underflows (an
operand of magnitude 2^126 or more) flushes to a signed zero with no error.
The result word is defined only in cycles in which the result is valid.

3.8 Register file across reset
==============================

The register files are not reset. Their clock gates are held open while
``rst_n`` is low, so their contents are undefined after a reset, and the
program writes every word before it reads it. While ``ps_valid`` is low,
``ps_data`` carries no result.

3.9 Datapath of the correction solve
====================================

The correction solve of program section 7.8 runs on a datapath that extends
sections 3.1 to 3.8. The RTL at this commit implements sections 3.1 to 3.8
only. The instruction set that drives the extended datapath is specified in
program section 7.9. The changes are listed below.

=================  ===========================================================
Unit               Change
=================  ===========================================================
register file      128 words a PE, with three read ports (A, B, C) and two
                   write ports: W takes the FMA result and K takes the own
                   lane's broadcast word (a capture)
command path       a predecode register after the tile's command input
                   register holds the decoded word selects, so every
                   operand is read one cycle later than in section 3.3
operand C          besides the codes of section 3.2, C = RF[c] in one named
                   PE and -0.0 in every other (addend select), and the named
                   PE sends its addend also where it is disabled
partial sum        each PE sends its FMA result, or the word read on its B
                   port when B is the broadcast (a pass), or the identity
reduction          the four-input sum of each lane as before, and an
                   eight-input sum of all eight partial sums, rounded once,
                   in a unit of its own with four stages
broadcast          one word for each tile and lane, each with its own source
SRAM reads         four read channels: channels 0 and 1 on port 1 and
                   channels 2 and 3 on port 0 of any macro
SRAM writes        two write channels, each on port 0 of its own macro
streams            two load and two store stream registers, which give read
                   channels 0 and 2 and write channels 0 and 1 their
                   addresses, captures and passes in place of the
                   instruction's fields (program section 7.9.10)
pivot unit         operand from either lane's four-input sum or from the
                   eight-input sum, and reciprocal, square root or both of
                   one operand, with a result register for each
=================  ===========================================================

3.9.1 Register file
-------------------

A loop body addresses the register file through stage banks, so that the
stages in flight keep their words apart. The loop's KSET sets the number
of banks M (2 or 3) and the bank stride B (a multiple of 4 words, up to
60), and every register-file address field of an instruction names a
stage: none, its own group's stage k, the stage before k in the sweep's
order or the stage after it. An address *a* that names stage *j* selects
word a + B (j mod M), and an address that names none selects word *a*. The
factor sweep, with its recursion from stage to stage, can keep two banks of
48 words beside 32 words that live across stages, and a vector phase three
banks of 32. Port W writes at the rising edge that ends T+7, and port K at
the edge that ends the cycle in which ``bc_q`` holds the captured word.
Both ports may write in one cycle, but not the same word, and port K takes
one capture a PE a cycle. Addresses wrap modulo 128. A capture in the
mirror mode writes word a + x - g in PE *g*, where *x* is the instruction's
sum index, which may step with the inner index. One capture of entry
(s, b) of a symmetric block with x = s + b therefore gives PE *s* the entry
at a + b and PE *b* the same entry at a + s, and a row of the block's upper
triangle is one instruction, with the capture mask following b.

3.9.2 Partial sums and passes
-----------------------------

A PE sends one partial sum a command. With ``ps`` set, every enabled PE
sends its FMA result. With the addend select, the named PE sends its
addend RF[c] alone where the mask or the size bound disables it, so that
an addend held by a PE beyond the problem's size still reaches the sum. A
pass is a partial sum of its own: the PE named by the lane's pass tile
sends the word read on its B port, and every other PE of the lane sends
the identity. The passing PE obeys the size bound, and where the bound
disables it the lane's sum is the identity. Where the bound disables every
passing PE of an element, its pivot operation and the routing of pivot
results do not act, so that no reciprocal of an unused element is taken. A
pass can only ride on a
command whose B operand is the broadcast and that sends no partial sum,
since that command leaves the B port idle. The pass word is delayed on a
path of its own by the FMA's latency, so it reaches the partial-sum
register in T+8 as a result would.

The eight-input sum follows the rule of the four-input sum in section 3.5
with eight inputs: E is the largest biased exponent among the eight, each
input is truncated to M as there, the signed sum of the eight M is exact
and is rounded once. The result is -0.0 when all eight inputs are negative
zeros and +0.0 when all are zeros otherwise. In MIN mode it is the least
of the eight in the order of section 3.6, the lowest PE winning a tie, and
its errors are those of the four-input sum. It has four stages, one more
than the four-input adder, for the wider alignment and addition.

3.9.3 Timing
------------

All times count from the cycle *T* in which the top's command launch
register holds the command, as in section 3.3. An element expanded by the
sequencer in cycle E is launched in T = E + 3, and its SRAM read addresses
are at the macro in E + 1, so that the read data is in the SRAM capture
register in T and in the broadcast launch register in T+1. The table below
replaces the one of section 3.3 for this datapath.

=======  ==========================================  ============================
Cycle    Register                                    Contents
=======  ==========================================  ============================
T        top, command launch                         command word, lane enables
T+1      tile, command input                         command word
T+1      top, broadcast launch                       the command's own broadcast
T+2      tile, predecode                             word selects, read ports
T+2      tile, broadcast input ``bc_q``              operands of the command
T+8      tile, partial-sum output                    result or pass
T+9      top, capture                                eight partial sums
T+12     top, four-input sums                        one a lane
T+13     top, eight-input sum                        all eight partial sums
T+28     top, pivot result (operand in T+12)         reciprocal, square root
T+29     top, pivot result (operand in T+13)         reciprocal, square root
=======  ==========================================  ============================

A result that is captured reaches ``bc_q`` two cycles after its register:
a four-input sum in T+14, the eight-input sum in T+15 and a pivot result of
a four-input operand in T+30, or of an eight-input operand in T+31. The
distances below count from the launch of the producing command to the
earliest launch of a command that reads the value. The round trip from the
partial-sum register to ``bc_q`` is 6 cycles for a lane sum and 7 for the
eight-input sum, within the 9 that the requirements allow.

=========================================  ========
Value                                      Distance
=========================================  ========
FMA result in the register file            6
four-input sum as the broadcast operand    12
eight-input sum as the broadcast operand   13
pivot result as the broadcast operand      28 (29)
reciprocal of both as the operand          29 (30)
a captured result in the register file     its distance above + 1
a loaded word in the register file         1
=========================================  ========

In a cycle in which a result capture targets a PE, that PE's ``bc_q``
holds the captured word, and the command whose operands are read in that
cycle may use that word but no other broadcast word in that PE. Errors
reach the sequencer in T+9 from a tile, in T+12 from a lane sum, in T+13
from the eight-input sum and with the result register from the pivot unit.
The rules of sequencer section 4.7 apply in these cycles, and the solution
stream starts after the last action of the last element, at most in T+32.

Every enable of a delayed action (write channels with their macro select,
result and load captures, passes, the pivot operation and the scalar
write) takes the synchronous reset, as the present delay lines do
(interface section 6.7), and the data lines do not. A reset therefore
drops every action in flight.

3.9.4 Pivot unit
----------------

The pivot unit takes its operand from lane 0's sum, lane 1's sum (both in
T+12) or the eight-input sum (T+13), as the instruction selects, one
operand a cycle. It computes the reciprocal, the square root, or both, each
correctly rounded as in section 3.5, with a latency of 16 cycles, into a
reciprocal result register and a square-root result register. With both,
the square root is in its register 16 cycles after the operand and the
reciprocal one cycle later, so that each PE can capture both through port
K. Each register takes one result a cycle, so the late reciprocal of both
books its cycle too. A zero or negative operand stops the solve with code 3
when the square root is among the operations, also when the reciprocal
fails at the same time, and a zero operand of the reciprocal alone stops it
with code 4.

3.9.5 Cells and slack
---------------------

The table below gives each change's cell count and expected setup slack,
as estimates against run release-1.1. Its tile has 0.423 ns of setup slack
at ss in the routed flow report, on the path from the command register
through the register-file decode and read multiplexer into the FMA, and
its top 0.617 ns on the pivot reciprocal and 0.700 ns on the sequencer's
SRAM address.

=========================================  ==========  ==================================
Change                                     Cells       Expected setup slack
=========================================  ==========  ==================================
register files of 128 words                +12,200     tile about -0.4 ns without the
                                                       predecode register
predecode register                         +600        tile about +1.3 ns with the 128
                                                       words
port K with its capture decode             +8,400      write side, about +1 ns (one
                                                       AND-OR level more in the word
                                                       load path)
addend select and mirror capture address   +300        in the decode, before the
                                                       predecode register
pass path, six stages of 32 bits a PE      +900        register to register, no logic
eight-input sum, a unit of four stages     +6,000      the four-input adder's three
                                                       stages with one more, open until
                                                       a synthesized trial
a broadcast word for each tile and lane    +2,500      one 16-input multiplexer level
                                                       after the launch select, about
                                                       +0.5 ns
four read and two write channels           +1,400      sequencer address path, +0.7 ns
                                                       today, open
pivot operand select, both operations      +400        one multiplexer level before the
                                                       pivot's first stage, +0.5 ns
four stream registers with their address   +1,600      sequencer address path, one
paths                                                  multiplexer level more into the
                                                       channels, open
=========================================  ==========  ==================================

The streams' figure is an estimate from their 312 flops with the
multiplexers that load them (about 600 cells), an address path a stream
for its SRAM and register-file addresses and its count (about 200 cells
each) and the select of each channel's address (about 200 cells). No
stream has been synthesized.

By these estimates the tile comes to about 44,600 cells against its
ceiling of 52,500. The top's own logic comes to about 51,100 cells against
its ceiling of 48,000 with a program table of 450 instructions in the
indexed form of program section 7.9.5, and to about 47,800 with 300
instructions, so the size of the program decides whether the top fits.
Both figures take the indexed instruction at 327 bits, the width with the
stream steps.
The stream registers add about 1,600 cells to both figures. With every
load and store in a stream, the instruction of program section 7.9.10.4
is 240 bits wide, and 300 instructions take about 1,800 cells less than
in the indexed form, so the top would come to about 47,600 before the
setup table of that section is added.
