..
   ============================================================================
   top_ir_bumps.rst  Top IR drop on a flip-chip bump array
   ============================================================================

=============================================
Run record: top IR drop on a flip-chip array
=============================================

1 Feed
======

The top's static drop had been judged with 98 VDD and 98 VSS pads of 16 um,
each rail on a 40 um grid and the VSS grid offset by half a pitch, so that
pads of opposite nets stood 28.3 um apart. That grid had been made finer
after the routed top failed its 2.5% on a 50 um grid per rail, and no
flip-chip or microbump array is built at that density.

The feed is now the one that a flip-chip package can give the router chip,
stated before any run (commit 80db6bf, MRL specification, section 9.4): one
square array of 150 um pitch carrying both nets, VDD and VSS alternating
along both axes, centred on the die. The die holds four columns and two rows,
four bumps of each net. Each bump is a 50 um landing pad that feeds the M9
straps of its net under it, at points on a 4 um lattice. The four bumps of a
net carry the block's whole current, about 0.62 A, or 0.16 A a bump on
average.

2 Drop on release 1.4's grid
============================

Run E8 rebuilt release 1.4 (slices, frozen top and ECO 1) on this machine
from commit 8359e7e and ran the power and IR checks of sign-off on the top
with ECO 1 (``signoff run signoff/mrl_eco1.toml --only power,ir``), with the
sources of the new array. The grid was release 1.4's, 1.6 um M8 and M9
straps every 8 um on each net. Sign-off reported the following.

::

   PASS  power        4 of 4 items passed, 249 s
   FAIL  ir           0 of 2 items passed, 480 s
           fail drop/VDD: 8.2763 % (at most 2.5), 57.9 mV at u_slice0 (89.586, 210.417)
           fail drop/VSS: 7.9499 % (at most 2.5), 55.6 mV at u_slice4 (89.586, 79.353)

The same top had dropped 1.739% on the 40 um pad grid (run E4). Sign-off
draws each slice's current (76 mA at 53.3 mW) at the middle of its M6 pins,
and the drop at those points is listed below by slice, for this run and the
attempts of section 3. The slices nearest a bump of their net drop 12 to 16
mV, the others 30 to 58 mV, so most of the drop is the lateral spread of
each bump's current over M7 to M9 to slices up to 150 um away. Sign-off
takes the kit's sheet resistance of 0.401 ohm per square for each of M7, M8
and M9, and the grid gave each net 20% of M8 and M9 and 5.7% of M7.

=====  ===========================================  ===========================================
Run    VDD drop by slice 0 to 7 (mV)                VSS drop by slice 0 to 7 (mV)
=====  ===========================================  ===========================================
E8     57.9 16.4 51.3 15.4 29.7 54.0 14.2 57.8      32.5 51.9 13.6 53.4 55.6 15.2 48.7 12.2
E9     29.4 10.3 28.1 8.7 15.0 27.4 7.9 29.7        17.1 28.6 8.7 30.2 30.5 8.5 26.4 7.8
E10    25.0 9.3 23.7 8.1 12.7 23.5 7.1 27.0         13.9 24.3 7.6 26.7 25.6 7.4 22.1 6.8
T54    22.6 7.8 21.7 6.9 11.6 21.3 6.2 24.0         12.7 22.0 6.4 23.7 23.1 6.1 19.8 5.6
E11    32.6 8.2 28.7 7.9 16.5 29.0 8.1 31.4         15.7 29.8 7.7 32.6 30.7 8.5 27.6 8.2
E12    31.3 8.8 27.2 7.7 15.8 27.8 8.2 30.8         13.9 27.7 7.5 32.1 29.3 8.1 25.9 8.6
=====  ===========================================  ===========================================

3 Attempts
==========

Each grid below was built in a build of its own from release 1.4's sources
with only ``flow/mrl/pdn.tcl`` changed, and judged by the same two checks.
The attempts were chosen with a rough estimate of the spreading on a
uniform sheet, which is not kept in the project. Every figure here is
sign-off's. The first three grids used M9 straps of 6 um, which break the
kit deck's maximum width of 2 um for M9 (rule M9.W.5, which sign-off
judges), so they show the trend but are not layouts that can be taken.

* Run E9 widened the M8 straps to 2 um and the M9 straps to 6 um, both at
  the 1 um spacing of wide wires (33% of M8 and 43% of M9 for each net).
  The top dropped 4.2427% on VDD and 4.3577% on VSS.
* Run E10 kept the 6 um M9 straps and made the M8 straps 0.48 um at 0.04 um
  spacing. Below a width of 0.5 um the spacing rule stays at its minimum,
  so each net gets 46% of M8. The top dropped 3.8511% on VDD and 3.8147% on
  VSS, and the frozen top of the same build the same (run T53).
* Run T54 added M7 to the grid of E10, with the VDD and VSS pairs every
  3.189 um, a 42nd of the slice pitch, in place of every 9.566 um (17% of M7
  for each net). The frozen top routed with 16.0% of M7 used against 11.2%
  and dropped 3.423% on VDD and 3.392% on VSS. ECO 1 could not be built on
  it, because its edit script found no pin of the core reset at bit 8 of one
  counter in the rebuilt netlist.

The grids that keep the kit's rules follow.

* Run E11 made the M9 straps like those of M8, 0.48 um at 0.04 um spacing,
  46% of M9 for each net. The top dropped 4.6519% on VDD and 4.6551% on VSS,
  more than with wide straps, and the drop check took 1,060 s against 472 s.
* Run E12 took the kit's widest M9 straps, 2 um at 1 um spacing (33% for
  each net), with the 0.48 um M8 straps of E10. The top dropped 4.4701% on
  VDD and 4.5823% on VSS.
* Run T55 added the M7 pairs of T54 to the grid of E12 on the frozen top.
  It dropped 4.035% on VDD and 4.0314% on VSS, 0.55 points less than
  E12. Its routed top equals that of T54 in cells (35,121) and setup slack
  (+139.2 ps), since the M9 straps do not reach the flow's stages, and ECO 1
  was not tried on it.

The drop falls by less at each step, while the cause stays the same: four
bumps of each net and a sheet resistance of 0.401 ohm per square on every
layer above the slices. M8 is at its densest, and M9 at its widest straps.
Only M7 is left, and it is the top's only signal layer over the slices. The
grid of E12 was taken (commit f1375f4), since it keeps the kit's rules,
uses only the power layers, leaves the top's routing resources alone and
keeps ECO 1. The miss stands in ``signoff/pending`` for each top
configuration, with the slice's 0.5% share and the top's 2.5% unchanged.

4 Sign-off of release 1.6
=========================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of f1375f4 with an empty build folder in 94 minutes, and 24 of its
31 steps passed. It rebuilt the slices with the figures of release 1.3
(S44, K9: SIGNOFF PASS) and built the frozen top, the top
with ECO 1 and the grade's top with the grid of E12. The frozen top gave
SIGNOFF OPEN with the static drop as its only open item (T56). The run of
the top with ECO 1 failed its frozen check (E13), because 24 of the repair
buffers that ECO 1 removes had other names in the rebuilt frozen top; the
list in its configuration was written again from the frozen check's start
and final layouts (commit 0a32440), and the run was repeated on the same
layouts (E14). The grade's top run was refused by the make target's guard
against two whole runs at once, because E14 had been started beside it, so
it was run on its own afterwards (H9), followed by the grade's checks.
The sign-off lines of the drop follow.

::

   T56  OPEN  ir  fail drop/VDD: 4.4674 % (at most 2.5), 31.3 mV at u_slice0 (89.586, 210.417)
                  fail drop/VSS: 4.5823 % (at most 2.5), 32.1 mV at u_slice3 (491.346, 210.033)
   E14  OPEN  ir  fail drop/VDD: 4.4701 % (at most 2.5), 31.3 mV at u_slice0 (89.586, 210.417)
                  fail drop/VSS: 4.5823 % (at most 2.5), 32.1 mV at u_slice3 (491.346, 210.033)
   H9   FAIL  ir  fail drop/VDD: 4.9179 % (at most 2.5), 34.4 mV at u_slice0 (89.586, 210.417)
                  fail drop/VSS: 5.0299 % (at most 2.5), 35.2 mV at u_slice3 (491.346, 210.033)

The figures of release 1.6 against release 1.5 are listed below.

=======================================  =================  =================
Figure                                   Release 1.5        Release 1.6
=======================================  =================  =================
Top with ECO 1, drop, worse rail         1.739% (E4)        4.582% (E14)
Top with ECO 1, setup / hold             +104.2 / +8.2 ps   +105.8 / +8.1 ps
Frozen top, setup / hold                 +138.0 / +8.2 ps   +136.3 / +8.1 ps
Frozen top, routed cells                 34,966 (T47)       34,855 (T56)
Top with ECO 1, routed cells             35,639 (E4)        35,528 (E14)
Grade's top, drop, worse rail            1.909% (H7)        5.030% (H9)
Grade's top, setup / hold                +118.2 / +8.1 ps   +71.7 / +8.3 ps
Block power, workload                    433.3 mW (E4)      433.2 mW (E14)
RC fit, both levels                      54.3%              49.9%
Top stage margins, place / tree / GR     167.9 / 133.0 /    730.3 / 125.9 /
                                         61.5 ps            86.9 ps
Top clock plan, largest difference       23.6 ps            46.4 ps
=======================================  =================  =================

The grid changed three flow figures. The top's RC fit fell from 54.3% to
49.0%, because the M8 straps, which now cover 92% of the layer, raise the
extracted capacitance of the M7 wires under them, and the fitted M7 value
of release 1.3 is now 20.8% low (check-rc-fit). It was not fitted again.
The top's stage margins are led at all three stages by one scan input of
the response crossbar (main_data[35] of input 0 of column 0 of channel 3,
+183.2 ps at sign-off), whose chain is stitched again by clock leaf after
the tree, and the next endpoints read 179.8, 82.2 and 55.5 ps. The routed
top's setup slack at sign-off moved by -1.7 ps. These figures were already
missed and stay in ``signoff/pending`` with the new values.

The grade's top fared worse. H9 failed the electrical check on one pin at
the slow corner in both modes, and its setup slack fell from +118.2 to
+71.7 ps, as sign-off reported.

::

   FAIL  electrical   slew/func/SS 1 pins over; worst load_slew12274/Y 0.3364 ns (at most 0.32)
                      slew/shift/SS 1 pins over; worst load_slew12274/Y 0.3364 ns (at most 0.32)

The pin drives a net of the grade's top whose extracted load the flow's
estimates read low, the same cause as the fall of the RC fit, and the
flow's repair on extracted wires left it 5% over the limit. Neither the
net nor the setup path of H9 was traced, and no ECO was made for them.
Both stand in ``signoff/pending``, so a new run of ``mrl_935`` would read
open, but none was made.

5 Not checked
=============

The drop on release 1.4's grid with the new feed was measured on the top
with ECO 1 only (E8), not on the frozen top or the grade's top. The drops
on the old pad grid were 1.739% on the frozen top and the top with ECO 1
(T51, E6) and 1.909% on the grade's top (H7). The power and the drop rest on the typical-only macro views and on activity
from a run without cell delays, so both are estimates. The current of each
bump was not judged against a bump rating, and current density is not
judged by sign-off.
