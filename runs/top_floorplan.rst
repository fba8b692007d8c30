..
   ============================================================================
   top_floorplan.rst  Top floorplan and placement guides
   ============================================================================

===============================================
Run record: top floorplan and placement guides
===============================================

The top was placed around the slice array with different placement guides
(fences) for its units, to find how much guidance the strips need. Every run
used four threads, the slow corner, the functional SDC and ideal clocks, and
``make -f Makefile -f flow/top.mk top-picture`` with development views of
the slice. Timing and congestion come from the top's placement report
(placement parasitics, and a global route with congestion allowed on M2 to
M7). Runs T1 to T10 read the synthesized top of 31,606 cells with black-box
slices and an outline-and-pins abstract of the slice (126.036 x 122.04 um).

The runs are listed below. Cells are counted after global and detailed
placement, slacks are in ps.

===  ===========================================  ===============  ===============  ==================  ================================
Run  Guides                                       Cells GP / DP    WNS GP / DP      TNS GP / DP         Congestion
===  ===========================================  ===============  ===============  ==================  ================================
T1   tight fence per unit                         43,428 / 46,314  -580 / n/r       n/r                 20% of die over, peak 1196%
T2   one fence for all crossbar registers         49,504 / 52,228  n/r              n/r                 32% of die over, peak 1223%
T3   T1 without rows in the column channels       48,847 / 64,174  n/r              n/r                 49% of die over, peak 3933%
T4   column fences with the centre-merge inputs   failed (DPL)     n/r              n/r                 placement area grew 165%
T5   no fences                                    40,205 / 40,478  -36.8 / +48.9    -85.6 / 0           1% over, peak 343% (north strip)
T6   every unit fenced with its unnamed gates     n/r / 49,489     1,117 failing    n/r                 top 1% at 12x
T7   north-row lane buffers in centre channel     failed (DPL)     n/r              n/r                 top 1% at 7x
T8   queue boxes over slice pins, register block  40,148 / 41,840  -645.2 / -279.5  -37,860 / -13,751   top 1% at 1.7x
T9   whole-strip fences for queues and registers  41,649 / 46,627  -5,307.8 / -460  n/r                 top 1% at 2.3x
T10  register block, synchronizers, aging only    40,965 / 41,193  -157.1 / -4.1    -2,111.5 / -4.1     17 gcells over
T11  T10 with the routed slice's views            41,178 / 41,387  -210.7 / -42.7   -1,095.3 / -311.4   6 gcells over, top 1% at 1.18x
T12  T11 on the RTL of commit 17fd2ab             32,580 / 32,627  -330.9 / -40.2   -87,027.4 / -220.1  6 gcells over, top 1% at 1.21x
===  ===========================================  ===============  ===============  ==================  ================================

The fences of T1 to T3 held only the named registers. Synthesis gives the
gates made-up names, so the multiplexers of the crossbar skid buffers
floated away from their registers, and timing-driven global placement
buffered the long nets (up to 32,000 buffers in T3). The placer also closes
every region to all other cells (GPL-9040), so each fence took rows from
the units that needed them. The south strip (20 um) cannot hold the whole
response crossbar. Its wires span about 1.15 M um horizontally against about
0.36 M um of track in the strip (T3).

Without fences (T5) the placer keeps the column merges mostly in the south
strip (median y of 17 um), puts part of the north-row lane buffers in the
centre channel and the queues in the north strip and the centre channel,
and places the output buffers over the replication pins. The committed
guides (T10, commit fb64aa4) fence only the register block, the reset
synchronizers and the aging unit in the west strip, each with its own gates.
They cost about 50 ps at detailed placement against T5, mostly noise in the
queue paths.

The outline is derived from the slice abstract (commit d192dd7). With the
routed slice (130.356 x 127.44 um) run T11 gave the die below, which the top
floorplan check passed with 697 of 697 pins on their edges.

==================================  ============================
Item                                T11 (um)
==================================  ============================
Die                                 594.000 x 297.000
Column channels                     11.772
Row channel                         11.880
Strips north / south / west / east  10.26 / 19.98 / 30.24 / 7.02
==================================  ============================

In T11 the strips were 13.5% used (5,883 um2 of cells in 43,518 um2) and
hold read +33.0 ps. The misses at detailed placement were seven ``scan_in``
ports on the east edge that feed the far slices (-42.7 ps, a budget of 40%
with a 560 um wire). The column-merge enable nets (-210.7 ps at global
placement) were repaired by resizing. The power grid joined each slice with
276 V6 via arrays per net, and the bump list gave 72 VDD and 72 VSS pads
with 576 source points each.

Run T12 took the RTL with gated skid data registers (commits a889a78 and
17fd2ab), which brought synthesis to 25,087 cells. Its early sign-off
(``signoff run signoff/mrl.toml --early``) gave SIGNOFF PARTIAL, with lock,
placement, exceptions, constrained and sdc passed. The misses at global
placement were the record queues' full flag back to the intake (-330.9 ps,
524 endpoints). At detailed placement six ``scan_out`` ports fed by the
slices' ``scan_out`` pins (-40.1 ps) and two aging counter bits (-40.2 ps)
remained, and hold read -1.7 ps with ideal clocks.

A scratch estimate of the static drop on T12's grid (40 mW per slice, top
cells at default activity, typical libraries, VDD only) gave 4.0 mV (0.57%)
against the top's 2.5%. It is not a sign-off figure.

Not run: no clock tree, routing or whole sign-off was part of these runs,
and VSS was not analysed in the drop estimate. The first attempt of T12
named the slice views as make prerequisites, so the slice's own rules
rebuilt the slice from changed RTL. The top now copies the slice views and
never builds them (commit 74977fb).
