.. ===========================================================================
.. ipm_top_route_2.rst
.. Top with SRAM keep-outs and routed slew repair, whole sign-off
.. ===========================================================================

==================================================
Top route 2: SRAM keep-outs and routed slew repair
==================================================

1. Cause
========

The first whole run of the top (record ipm_top_first_pass) missed on slew
(253 pins over 0.5 ns), one antenna ratio, npc.2 and the structure
allowances. Rebuilt on the tile-route-3 views, global routing then ended
with one to three gcell edges a track over their adjusted capacity, each
time at an SRAM corner, where wires into the macro's pins meet those that
pass it:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:19 usage:20 congestion:1
       bbox = (2608.2000, 1800.9000) - (2615.1000, 1807.8000)
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks;
   all have free tracks.

A partial sign-off of the first routed result then showed that the slew
misses were the scan enable's: 216 of 258 pins were SCE pins, up to
0.675 ns. The scan enable is under case analysis in both modes, so the
repair never saw its slew, while sign-off does.

2. Changes
==========

* A 7 um ring around each SRAM is kept free of cells, and met1 and met2
  give up 0.12 and 0.10 of their tracks in place of 0.15 and 0.25
  (commit bafa73a). Global routing then ends with no overflow.
* The finish stage extracts the routed wires with the kit's maximum RC,
  lifts the case analysis on ``scan_en`` and ``test_mode``, repairs slew
  and capacitance with a 20% margin and reroutes the nets whose pins
  changed: 346 violations before, none after, 24 buffers inserted, 40
  cells resized and 108 nets rerouted, with no router violation (commit
  43e879a, which holds all of the layout's inputs).
* The drive-0 cells are kept out at both levels (DR-15).
* The solution beat's constant fields and the load beat's unread field are
  listed under ``[[allow]]``, and the unmatched shift-mode reset crossing
  entry is removed.

3. Results
==========

``make signoff-top`` ran the whole check set in 37 minutes, with verdict
``SIGNOFF OPEN``: 26 checks passed and every miss was on the pending list.

================================  ==================  ==================
Figure                            first pass          top-route-2
================================  ==================  ==================
Die                               3,798 x 2,539 um    3,651.24 x 2,440.80 um
Setup slack, func, ss             +0.629 ns           +0.854 ns
Hold slack, ff                    +0.103 ns           +0.105 ns
Slew over 0.5 ns                  253 pins            0
Antenna violations                1                   0
DRC markers                       7 (npc.2)           0
Placed cells                      63,879              63,431
Cell area                         524,001 um2         522,352 um2
Clock latency, skew (ss)          5.35, 0.47 ns       5.584, 0.343 ns
Power on the workload             not run             191.3 mW (136.1 in SRAMs)
Static IR drop                    not run             0.685%
================================  ==================  ==================

Flat timing with both levels' sign-off parasitics gave setup +0.378 ns at
ss_100C_1v60 and hold +0.102 ns at ff_n40C_1v95 in func, with no negative
slack in shift. The clock report measured 5.455 ns to 5.798 ns of insertion
over 28,282 sinks and 0.343 ns of skew, with the tile clock pins at
3.248 ns to 3.254 ns.

4. Open
=======

* mutants: 24 of 30 caught (80%, at least 85%).
* rtl: 352 registers differ from the RTL, all behind the valid pipelines
  of ``u_pivot.u_recip`` and ``u_pivot.u_sqrt``, and the din0 pins of every
  SRAM. Those pipelines are unpacked arrays. Read the way the check reads
  RTL, a four-element shift register of that form puts element 0 at bit 3,
  while synthesis names element i as [i], so the check pairs each valid
  register with its mirror. The pivot synthesized alone is proved equal to
  its RTL from reset (``make equiv-pivot``); the whole-top equivalence run
  ended without an answer in its 1,500 s budget (DR-17).
* levels: the tile's whole run had ended FAIL; its recorded rerun passed
  afterwards (record ipm_tile_route_3).
* goals: 23,896 cycles against 7,000.
* record: no row in runs/signoff.csv.

5. Packed-vector trial
======================

The valid pipelines were rewritten as packed vectors, which every reader
numbers alike. The bench passed 12 of 12, but the new synthesis placed the
clk-domain reset differently: the path from the reset synchronizer through
a chain of about 45 repeaters to the sequencer's synchronously reset delay
lines ended 0.509 ns short at ss after routing (flow report, trial
top-route-3). A second setup repair on the routed wires reached -0.594 ns,
and swapping the weak buffers on the failing paths for drive-8 buffers
-0.803 ns. A second trial added a fresh buffer plan of every net after
placement (``repair_design -pre_placement``). It routed with +0.203 ns of
setup in the flow, and a partial sign-off passed rtl (7 of 7) and slack
(+0.012 ns at ss), but found 369 pins of the scan enable's tree over the
slew limit (worst 0.694 ns), which the routed-wire repair did not see. Both
trials were dropped, and the RTL left at 294de09. The reset distribution
needs a buffer tree rather than a repeater chain, and the scan enable's
tree its own repair, before the fix can be taken.

6. Recorded whole run
=====================

With the bench's new checks (commit 77f788e) and the finish stage as it
produced this layout (commit 43e879a), ``make signoff-top
SIGNOFF_FLAGS=--record`` ran the whole check set again on the same layout
in 52 minutes. It ended ``SIGNOFF OPEN ipm_top: 28 passed; open: rtl,
goals``, and its figures are in runs/signoff.csv.

==============================  ====================
Figure                          Recorded run
==============================  ====================
Setup slack, func, ss           +0.854 ns
Hold slack, ff                  +0.105 ns
Clock latency, skew (ss)        5.584 ns, 0.343 ns
Lines and branches covered      98.46%, 97.75%
Mutants caught, all, control    27 of 30, 17 of 20
Power on the workload           191.3 mW
Static IR drop                  0.685%
==============================  ====================

The levels check passed on the tile's recorded run. The rtl row is marked
``tool:`` in the pending list, with ``make equiv-pivot`` standing in.
