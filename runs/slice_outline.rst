..
   ============================================================================
   slice_outline.rst  Slice outline at 54% utilization
   ============================================================================

==============================================
Run record: slice outline at 54% utilization
==============================================

The trial outline of the slice (130.356 x 127.44 um) was sized from the
estimate of 24,000 cells, and the routed slice of runs S17 and S18 uses 46.9%
of its core. The outline that gives 54% was derived from the routed slice of
S18 and tried once with the flow as it stands (run S19), to see whether it
routes and meets timing before the outline is changed. Run S21 applies it,
with the macro placement refitted (section 3).

1 Derivation
============

Utilization counts standard cells, taps and macros over the core, on the
final layout without fill. The areas of S18 are listed below.

===================================  ==============
Item                                 Area (um2)
===================================  ==============
Standard cells, 17,138               2,655.4
Tap cells, 2,246                     65.5
Macros, 4 x 16.72 x 42 + 5 x 8.36    4,564.6
x 42
Total                                7,285.5
Core at 54%                          13,491.7
===================================  ==============

The die of the top must be twice as wide as tall. With the strips and
channels of the trial die (west 30.24 um, east 7.02 um, north 10.26 um,
south 19.98 um, channels 11.772 and 11.880 um), a slice die of width w and
height h gives 4w + 72.576 = 2 (2h + 42.12), so w = h + 2.916 um. The core
height is kept a multiple of 2.16 um (rows and M4 tracks) and the width a
multiple of the 0.054 um site, inside the 2.16 um margin. This gives the
outline below.

=======================  ===================================  ==============
Item                     Value                                Utilization
=======================  ===================================  ==============
Slice core               117.828 x 114.48 um (13,488.9 um2)   54.0%
Slice die                122.148 x 118.8 um
Top die, same strips     561.168 x 279.72 um (ratio 2.006)
=======================  ===================================  ==============

The top's strips then need 1.728 um less width in all to give exactly 2:1,
which ``flow/mrl/write_outline.tcl`` works out from the slice's LEF.

2 Run S19
=========

The slice flow was run to the final layout in a build folder of its own,
with ``DIE_AREA`` and ``CORE_AREA`` given on the make command line and
nothing else changed (commit 7bc96e8, four threads).

=================================  =============  =============
Figure (flow's final report)       S18            S19
=================================  =============  =============
Cells                              17,138         17,142
Utilization                        46.9%          54.0%
Setup, slow corner (ps)            +205.5         +193.8
Hold, fast corner (ps)             +10.0          +14.1
Clock insertion / skew, slow (ps)  192.2 / 18.5   192.4 / 18.2
Global-route overflow (tracks)     1              3
Router violations                  0              0
=================================  =============  =============

The smaller slice routes clean and keeps its timing. The macro placement
script, however, does not yet fit the outline. The slice floorplan check
failed 9 of 32 items.

::

   FAIL  macro g_list[3].u_ram.u_macro placement      FIXED FS at (103.268, 44.232), inside True, flush False, clear True
   FAIL  macro g_list[3].u_ram.u_macro pins face logic pins on M4 at the west edge, rows cover 63% of the 5.0 um in front
   FAIL  macro u_head_ram.u_macro placement           FIXED N at (22.174, 74.640), inside True, flush False, clear True
   FAIL  macro u_head_ram.u_macro pins face logic     pins on M4 at the west edge, rows cover 63% of the 5.0 um in front

The north row of five macros and its two 18 um pin channels is 77.8 um
long and leaves 3.3 um at each end between the columns (84.4 um). It now
starts at 74.64 um, below the top of the columns (86.23 um), so the head
table's pins face the west column across 3.3 um, where the rows in front of
them are cut short. The core width is not a multiple of the M4 pitch, so
the east column is not flush with the core's edge. Both are fixed by the
placement script at the outline change: a width on the M4 grid, and a north
row that either clears the columns or has narrower pin channels.

Not run in S19: sign-off and the views, and the top with the smaller slice.

3 Run S21
=========

Run S21 builds the slice on the derived outline from the flow's own
settings (commit e9cbdf6 and its successor, eight threads, ``make
slice-place slice-floorplan-check slice-final slice-views``).

Two of the trial's failures were not in the layout. S19 gave the outline on
the make command line, while the floorplan check reads the core from the
flow's ``config.mk``, which still held the trial core. Every macro that
touched only the north or east edge of the new core was therefore judged
against the old one, and failed 'flush'. Run on the placed DEF of S19 with
the new core, the check keeps three failures, all 'pins face logic'. Their
rows covered 63% of the 5 um in front, above the 50% required. The strip in
front of the pins overlapped the neighbouring macro, since the end gaps of
the north row were only 3.294 um wide.

The core width was already a multiple of the 0.036 um M3 and M4 track
pitch in x, and M4 runs horizontally on a 0.048 um pitch, of which the core
height is a multiple. The east column moves 8.208 um (228 pitches) from its
trial position, so its M4 pins stand on the tracks as in S18.

The fix narrows the pin channels of the north row from 18.0 to 15.66 um
(``SLICE_TIMER_CHANNEL``). A channel still holds row pieces of 14.58 um
between the halos, over the 14 um that a tapped row needs, and the end gaps
become 5.616 um (west) and 5.652 um (east). The derivation is in the MRL
specification, section 9.3. The macro script now stops when an end gap is
under the 5 um kept in front of the pins (``SLICE_MACRO_FACING``). With the
old channel it stops as follows.

::

   Error: macro_place.tcl, 6 north row of macros is 77.8 um long and leaves 3.294 um
   at its ends, under the 5.0 um kept in front of the pins

The floorplan check then passed 32 of 32 items on the placed DEF, with
53.2% utilization on the placed slice.

The first routed build of S21 failed sign-off's electrical check. Timing
repair after the tree removed 68 of the 256 leaf buffers of the scan enable
tree, since the functional constraints hold the scan enable constant, and
one BUFx4 was left with 88 scan enable pins.

::

   FAIL  electrical   11 of 13 items passed, 50 s
         fail slew/func/SS: 98 pins over; worst g_list[3].u_arbiter.retry_later[2]$_SDFFE_PP1P_/SE 0.445 ns (at most 0.32)

S18 had lost more leaves but no load had grown past 55 pins. The scan tree
script now sets the leaves dont_touch, as the top's script does (commit
953caed). All 256 leaves then remain, with at most 14 pins each, and the
electrical check passes.

The flow's final reports of S19 and the committed build of S21 are compared
below. Utilization of the final layout is given without fill.

=================================  =============  =============
Figure (flow's final report)       S19            S21
=================================  =============  =============
Cells                              17,142         17,094
Utilization                        54.0%          53.94%
Setup, slow corner (ps)            +193.8         +199.8
Hold, fast corner (ps)             +14.1          +11.5
Clock insertion / skew, slow (ps)  192.4 / 18.2   195.3 / 15.9
Global-route overflow (tracks)     3              0
Router violations                  0              0
Floorplan check                    23 of 32       32 of 32
=================================  =============  =============

In S21 the global route left 30 tracks of overflow on 25 edges after its
first pass, and its first extra round cleared them. The partial sign-off
run ``signoff run signoff/mrl_slice.toml --only
placement,macros,grid,routing,antenna,slack,electrical,clocks,ir -j 8``
gave SIGNOFF PARTIAL with 8 checks passed and antenna not applicable, since
the kit has no antenna rules. Its figures are listed below.

==========================  ========================================
Figure (sign-off)           S21
==========================  ========================================
Die area                    14,511 um2 (goal at most 14,600)
Utilization                 53.94%
Setup, SS                   +207.6 ps
Hold, FF                    +11.0 ps
Clock arrival / skew, SS    193.9 ps / 15.1 ps
Static drop, VDD / VSS      0.222% / 0.224% (at most 0.5%)
Router violations           0
==========================  ========================================

Not run on S21: the whole sign-off run, and with it the bench, equivalence,
DRC, LVS, the power check and the goals check. The drop check ran the
workload and its power analysis for itself, and the macros' power rests on
their typical-only Liberty, so the drop is an estimate.
