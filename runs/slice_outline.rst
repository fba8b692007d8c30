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
routes and meets timing before the outline is changed.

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

Not run: sign-off and the views of S19, and the top with the smaller slice.
