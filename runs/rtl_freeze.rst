..
   ============================================================================
   rtl_freeze.rst  Figures at RTL freeze
   ============================================================================

==============================
Run record: RTL freeze figures
==============================

RTL freeze was declared at commit 01603eb, on the RTL of commit c823d0a,
once both levels had had a whole sign-off run (S18 and T19), line and branch
coverage had reached 100% at both levels and the mutation scores passed at
both levels. From then on CI also runs coverage, and every change of the RTL
names its reason: a report, a review finding or a failing test.

1 Cell counts
=============

The counts are those of the builds of the two runs, placed without taps and
fill, and routed.

=====  ========  =================  =======  =======  =========================
Level  Planned   First synthesis    Placed   Routed   Build
=====  ========  =================  =======  =======  =========================
slice  24,000    14,875             16,184   17,138   S18, commit 922fcc5
top    17,000    25,429             33,817   48,067   T19, commit c798876
block  209,000                      163,289  185,171  eight slices and the top
=====  ========  =================  =======  =======  =========================

2 Routed slice area
===================

The routed slice of S18 uses the areas below, counted from its final DEF
without fill.

=================================  ==========
Item                               Area (um2)
=================================  ==========
Standard cells, 17,138             2,655.4
Tap cells, 2,246                   65.5
Macros, 4 x 16.72 x 42 and         4,564.6
5 x 8.36 x 42
Cells, taps and macros             7,285.5
Core of the trial outline          15,517.6
Utilization                        46.9%
=================================  ==========

3 Outline at 54% utilization
============================

The outline that gives 54% and keeps the top's die twice as wide as tall,
with channels of at most 12 um, is derived in slice_outline.rst and listed
below.

=========================  ===================================
Item                       Value
=========================  ===================================
Slice core                 117.828 x 114.48 um, 54.0%
Slice die                  122.148 x 118.8 um
Top die                    559.44 x 279.72 um
Top strips                 west 28.512, east 7.020, north 10.260,
                           south 19.980 um
Channels                   11.772 um between columns, 11.880 um
                           between rows
=========================  ===================================

The west strip gives up the 1.728 um that make the die exactly 2:1. Trial
S19 routed the slice at this outline clean with +193.8 ps of setup slack.
The macro placement script must place the east column flush and keep the
north row's pin channels clear before the outline is changed (slice_outline.rst).

Changes under freeze
====================

The RTL has changed once since freeze, in commit aa9ad61, with a failing
test as its reason. The ``one_group`` run measured a group of three chunks in
three banks, asked for on four channels started 2 to 4 cycles apart, at 829
to 840 walks per 1,000 cycles against the ceiling of 1,000. A lane whose
parked candidate won no bank took no returned read in that cycle, so a bank
stood idle in 16% of the cycles while a walk waited for it. The lane now
issues the read returned to it in that case, and the run reads 977 to 1,000
(run record of the one-group rate). Both levels were built again on it and
signed off in runs S23 and T27.
