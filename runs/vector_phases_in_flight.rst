.. ===========================================================================
.. vector_phases_in_flight.rst
.. Vector phases with stages in flight
.. ===========================================================================

=====================================================================
Correction-solve program: vector phases with stages in flight
=====================================================================

1. What bounds a stage
======================

At commit 4329679 each loop of the vector phases runs one stage at a time,
placed by the list scheduler (program section 7.9.9). Every element of a
stage issues in a cycle of its own unless a load or a store rides on a
host of the same counts, so a stage is bound by the elements that it
issues. The count below is taken from the loop bodies at full size (8, 4,
10). The chain is the longest path through one stage, with the distances
of datapath section 3.9.3.

=====================  =======  =====  =====  ========  =====  =====  ============
Phase at 4329679       Command  Load   Store  Elements  Chain  Stage  Instructions
                                                                      a stage
=====================  =======  =====  =====  ========  =====  =====  ============
predictor                   83    140     36       259    117    248            74
corrector backward          26    112      0       138     93    150            23
corrector forward           93    148     36       277    110    282            91
=====================  =======  =====  =====  ========  =====  =====  ============

The forward sweeps carry x(k+1) from stage k to stage k+1 through K x +
kff, u, A x + c, + B u and the eight-input sum of x(k+1), and the LEAST
and SUM words through their chains of MIN and FMA elements. The backward
sweep carries dw through dg_x + A' dw, its eight-input sum and the four
updates of dw by K dh. Taken over the needs within and between stages,
these recurrences allow a stage every 51 cycles in the forward sweeps and
every 45 in the backward sweep, far below the stage lengths above. Loads
are more than half of the elements in every phase. They took one element
for every one or two words, because the captures followed the mask modes,
and only loads of an instruction's own counts could ride on it.

2. Change
=========

Each loop body is now a modulo schedule (``model/program2_vectors.py``).
The steps of one stage are placed at times t, a step goes to body slot t
mod II with the stage offset t div II in its command, pass and load
groups, and the SRAM ports, captures, broadcast words and the pivot unit
are booked modulo II. Needs between stages come from every register-file,
SRAM and scalar word that two stages share, at the write's distance for a
read or write after a write and at zero for a write after a read. Commands
are placed by height, each with the loads that it reads just before it,
riding on a placed host of the same counts where the merge allows. Stores
follow as early as their words allow. II starts at the stage's command
elements and grows until every step fits with at most three stages in
flight, and KSET gives the loop the S that the schedule needs.

Loads now take one element for each capture address. In mask mode 0 each
PE of the load mask captures its own broadcast word, so an element takes
up to four words, two from each of two macros (one on each port), where
the list scheduler's loads took one or two. The rows of [B A] in the
backward sweep take four words an element from dyn0 and dyn1, and K(k)'
takes three elements for each column (rows 0 to 5 from ctg0, rows 6 and 7
from ctg1) in place of eight. Stores take one element a PE. Both have a
single element, so a load can ride on a one-element command and a store
on a load.

3. Figures
==========

The commits named in this record are those of the main line. Its
figures of the whole solve were made before the factor sweep and the
vector phases with stages in flight were put together, each beside the
other part as the first program had it, so at a commit where both are in
the main line the solve takes fewer cycles than listed here. The
iteration of the combined program is given in run records iteration
attempt 11 and iteration attempt 12.

The figures are those of ``python3 model/test_program2_vectors.py`` at
(8, 4, 10), seed 10, after factor sweep 2, and of ``python3
model/program2_vectors.py``, which prints the census of each body. Every
word that a phase writes is equal to the FP32 model in every case of the
test.

=====================  =======  ======  ============  ===  =  ====  ========  ========  ========
Phase                  Commit   Cycles  Instructions  II   S  Span  Command   Load      Store
                                                                    elements  elements  elements
=====================  =======  ======  ============  ===  =  ====  ========  ========  ========
predictor              4329679   2,565            98  248  1   248        83       140        36
predictor              b20bcb7   1,950           159  170  2   315        83        94        36
corrector backward     4329679   1,511            27  150  1   150        26       112         0
corrector backward     b20bcb7     979            76   88  2   138        26        56         0
corrector forward      4329679   2,858            97  282  1   282        93       148        36
corrector forward      b20bcb7   2,112           160  189  2   342        93       100        36
=====================  =======  ======  ============  ===  =  ====  ========  ========  ========

For commit 4329679 the II column gives the stage length of the loop. The
census of commit b20bcb7 gives the body's use of its II as below. A step
that rides issues no element of its own.

=====================  =====  ======  ======  =====  ============  ==========
Phase at b20bcb7       Chain  Issued  Riding  Waits  Instructions  Recurrence
                                      steps          a stage,      bound
                                                     waits aside
=====================  =====  ======  ======  =====  ============  ==========
predictor                107     170      43      0           136          51
corrector backward        53      79       3      9            63          45
corrector forward        100     189      40      0           155          51
=====================  =====  ======  ======  =====  ============  ==========

``python3 model/test_program2_solve.py`` gave the results below, every
solve equal to the model in status, iteration count and final iterate.

==========  ==========  ===================  ===================  =============
Problem     Iterations  Longest, 4329679     Longest, b20bcb7     Instructions
==========  ==========  ===================  ===================  =============
8,4,10 /10  8           13,958               12,065               512 to 685
5,3,7 /5    8           9,884                8,690
2,1,3 /2    8           4,452                4,190
3,2,3 /3    7           4,452                4,190
1,1,1 /1    7           1,736                1,940
8,3,10 /9   8           13,958               12,065
==========  ==========  ===================  ===================  =============

The loops run N + S - 1 passes of II whatever nx and nu are, so the
smallest problem takes longer than before: one more pass of each loop
costs more there than the shorter II saves.

4. What bounds II
=================

The forward sweeps are bound by issue. Their bodies have no waits, and
170 and 189 cycles are exactly the elements that issue after 43 and 40
steps ride. The recurrence would allow 51. Of the 94 load elements of a
predictor stage, 12 ride on one of the 43 one-element commands (39 of
which could carry a load) and 31 carry a store. The loads are placed just
before the commands that read them, so a host that is placed later is
not seen. The loads of A take 32 elements, because each row of A lies in
one macro and the two words of an element that reach one capture address
use both of its ports.

The corrector backward sweep has 9 waits in an II of 88, with 79 elements
issued. Its 56 load elements are all single, and only the six
one-element commands can carry them, three of which do. The reads of dyn0
and dyn1 take both ports of both macros in 24 cycles of every 88 for the
rows of [B A].

5. Limits of the instruction set
================================

These limits of program section 7.9 shaped the loads and stores; no
program error of the simulator was met in the runs above.

* One capture address an element. The ``laddr`` generator is shared by
  every PE of the load mask, so the rows of A in dyn0 and dyn1, which go to
  different addresses, cannot share an element. A capture address for
  each of the two macros of an element (or an offset by lane) would halve
  the loads of A and B, 48 elements of the forward stages, to 24.
* Two reads a macro and cycle. Read channels 0 and 1 share port 1, and
  channels 2 and 3 share port 0, which the writes use (rule "two accesses
  to one SRAM port in one cycle"). Each row of A, B, K(k)' and the ratio
  words lies in one macro, so no form of the present fields loads more
  than two of its words a cycle.
* Loads and stores ride only on a host of the same counts, as fields of
  that instruction. Single-element loads therefore cost an instruction
  each wherever they issue alone, and the program grows by 173
  instructions, against the size budget of 300 (program section 7.9.5).
* A store rides only on an element whose B operand is the broadcast (rule
  "pass on a command that reads its B port"), which almost no command of
  these phases is, and the two lanes of one word cannot be written to one
  macro in one element (rule "two write channels on one macro").

The load and store streams of program section 7.9.10 were meant to remove
the third limit. Section 6 gives what they gave in this schedule.

6. Load streams
===============

The simulator and the assembler took load and store streams in commit
c48058c of the main line, merged here with every other
file as the main line has it. The merge adds the costate pass, which uses
the list-scheduled ``Loop`` and ``loads()`` of this module, so commit
a917b98 keeps both and gives the vector phases a subclass of their own.
The merge changed no figure of the vector phases.

A segment is a load of one word a PE into consecutive PEs at one address,
as the ratio rounds' and the gradient round's loads are. When a command is
placed, each segment that it reads is first tried as a load stream: its
words ride on one instruction of as many elements, or on one-element
instructions at most three cycles a word apart, with the SSET on an
earlier instruction of the same pass that has no loads and no control
action of its own, and with no other segment of that stream between the
SSET and the last word. Where that fails the segment takes its channel
form. Once a schedule is found, segments whose loads still hold slots of
their own are moved onto a stream where they fit, and the search runs
again with those segments placed after the commands (commit cf65e1e).
Commit bc5a8fa makes each row of A(k) and B(k) in the forward sweeps a
segment of eight or four words, which rides whole on the stage's
eight- and four-element commands. The figures are listed below, every
word equal to the model.

=====================  =======  ======  ============  ===  ========  ========
Phase                  Commit   Cycles  Instructions  II   Segments  Streamed
                                                           streamed  words
=====================  =======  ======  ============  ===  ========  ========
predictor              merge     1,950           159  170         0         0
predictor              492e015   1,950           159  170         1         8
predictor              cf65e1e   1,950           158  170         2        12
predictor              bc5a8fa   1,642           131  142         7        48
corrector backward     merge       979            76   88         0         0
corrector backward     492e015     979            76   88         0         0
corrector backward     cf65e1e     957            74   86         1         4
corrector backward     bc5a8fa     957            74   86         1         4
corrector forward      merge     2,112           160  189         0         0
corrector forward      492e015   2,035           153  182         2        16
corrector forward      cf65e1e   2,035           153  182         2        16
corrector forward      bc5a8fa   1,727           125  154         7        52
=====================  =======  ======  ============  ===  ========  ========

The longest iteration of ``python3 model/test_program2_solve.py`` at
(8, 4, 10) is listed below with the instructions of the solve program,
which includes the costate pass from the merge on.

=======  =========  ============
Commit   Longest    Instructions
         iteration
=======  =========  ============
4329679     13,958           512
b20bcb7     12,065           685
merge       12,065           759
492e015     11,988           752
cf65e1e     11,966           749
bc5a8fa     11,350           694
=======  =========  ============

At commit bc5a8fa streams carry 48 and 52 words of a forward stage and 4
of the backward stage. The forward sweeps are still bound by issue (no
waits in II 142 and 154): 43 and 42 elements a stage are commands that
carry no stream step, and the loads of K(k)', x(0), some rows of A and B
and some ratio words still issue alone, 36 and 34 of them carrying a
store. The corrector backward sweep has 9 waits in II 86, and its rows of
[B A], K(k)' and H(k)^-1 still issue alone. The limits below kept the
streams from more, and each is a rule or a field of program section
7.9.10.

* Two load streams, one segment each at a time. Each segment of a pass
  needs an SSET of its own before its first word and after the last word
  of the segment before it on that stream ("stream used before its setup",
  "stream stepped past its count"), so at most two segments are open at
  once. At commit bc5a8fa a predictor stage has 26 segments and a
  corrector forward stage 28.
* A step acts in every element of its instruction, so a segment rides
  whole only on an instruction of as many elements, and the forward
  stages have four of eight elements and two of four.
* The SSET takes read channel 0 and the load capture of its instruction,
  and no other control action may share it, so it cannot ride on the
  loop's first and last instructions nor on an instruction with loads.
* A stream capture may not go to a PE whose broadcast word the command
  uses ("stream capture into a broadcast word in use"), which rules out the
  ratio commands that take -1 or sigma mu from the broadcast.

Three further segment forms were tried on top of commit bc5a8fa and not
kept, because the schedule grew: the columns of K(k)' and H(k)^-1 as
segments (predictor II 156, corrector backward 92, corrector forward
166), the columns of [B A] in the backward sweep as two segments each
(II 110), and x(0) as a segment (predictor II 146). Each splits a load
whose channel form took four words an element into segments of one
macro, which take two, wherever the stream does not fit.

The placement adds a limit of its own: loads are placed just before their
users, and the ratio words take the words of the dynamics, so a segment
must fit between the last read of K(k)' or A(k) and its first user, where
the dynamics commands hold the slots. Placing the segments after the
commands in every search (not only the ones that a finished schedule
could move) was tried and found no schedule up to the limit of the
search, because the channel loads that did not fit a stream then had no
free slot in their window. Stores were not moved onto store streams: at
commit b20bcb7, 31 of the 36 store elements of a predictor stage and 24 of
36 in the corrector forward sweep already ride on loads.

A stream setup that an element names by an index (a few setups held at
once, each step naming its setup) would let the segments of a stage stay
open together without an SSET each, and a word map that gives the ratio
words their own addresses would widen their windows. Neither was tried.

While the streams were written, a stream step's stage offset was taken
before the timetable was shifted to start at zero, and the vector test
found the wrong words (for example "a of x(2)_0: got bddbb593, want
bc998fbc"). The offset is now shifted with the times.

7. Not checked
==============

* The modulo schedule is checked by the simulator and the comparison with
  the model only. No separate check of the placed body against the needs
  between stages was written.
* Only the problems of the two tests were run. No problem with a zero
  column was run, as in record correction_program_1.
* The program table's size budget is exceeded further, and the cells of
  the larger table were not estimated.
* The factor sweep, the prologue and the costate pass are unchanged.
* The windows of the placement were set by a few trials at full size: a
  search for a host over 4, 12 or 24 cycles before a load's latest time
  gave the same II within one cycle, and segment words spread over 1 to 3
  cycles a word gave the same II, while 4 or more found no schedule in the
  predictor. No other setting was tried.
* No store stream is used, and the standalone store elements (5 a
  predictor stage, 12 a corrector forward stage at commit b20bcb7) still
  issue alone.

8. Reproduction
===============

::

    export OPENBLAS_NUM_THREADS=1
    python3 model/program2_vectors.py           # census of each body
    python3 model/test_program2_vectors.py      # every word against the model
    python3 model/test_program2_vectors.py --self-test
    python3 model/test_program2_solve.py        # longest iteration
    python3 model/test_program2_solve.py --self-test
    python3 model/test_program2.py
