..
   ============================================================================
   top_signoff.rst  Routed top and its whole sign-off runs
   ============================================================================

===========================================
Run record: routed top and whole sign-off
===========================================

The top was built to GDS from an empty build folder with ``make top-gds``
(six threads), on the slice views of run S18, and then judged by whole runs
of ``signoff run signoff/mrl.toml -j 4 --record``. Run T15 is the first
build on commit 922fcc5, and T16 its sign-off run. Run T17 is the build and
sign-off run of commit 2e44148, which changed only the top's M7 power
straps, and T18 those of commit 255bf77, which raised the clocks' insertion
aims. T17 and T18 judged clean checkouts, whose slice was built again and
given the GDS that run S18 had signed off (section 3).

1 Build
=======

The flow's final reports of the two builds are compared below. Setup is at
the slow corner and hold at the fast corner, in ps, and the clock arrivals
are slow-corner figures from each pin.

===============================  ====================  ====================
Figure                           T15 (922fcc5)         T17 (2e44148)
===============================  ====================  ====================
Cells synthesized                25,429                25,429
Cells placed / routed            33,840 / 47,531       33,817 / 48,034
Buffers routed                   22,097                22,604
Placed setup WNS / TNS           -89.4 / -144.5        -92.5 / -2,033.3
Routed setup WNS / TNS           +64.2 / 0             +65.5 / 0
Routed hold, fast / slow         +18.7 / +36.4         +18.7 / +43.0
Global-route overflow            2 tracks on 1 edge    7 tracks on 6 edges
Router violations                0                     0
``clk`` at slice pins            366.1 to 398.8        377.7 to 412.4
``clk`` at top registers         561.5 to 610.6        565.6 to 610.5
``reg_clk`` at its registers     713.4 to 716.8        705.9 to 708.8
``clk`` skew, top registers      49.1                  44.9
===============================  ====================  ====================

Placement reads setup with ideal clocks, and its worst paths run from the
slice outputs to the top's ports and registers. It misses the -59 ps aimed
at in both builds, and the clock tree's skew toward the slice pins closes
those paths by routing. From placement to the routed top the cell count
grows by 14,000: the clock tree, 6,675 buffers on 1,021 long nets repaired
at global routing, and 3,223 hold buffers. The top's own ceiling of 34,000
cells is therefore exceeded after layout. Sign-off's size check judges the
synthesized netlist and passes.

2 Run T16
=========

Run T16 judged the layout of T15. It was stopped after 54 minutes, during
its design-rule check, once its drop figure had shown the cause below. Every
check that had finished passed but one.

::

   PASS  slack        36 of 36 items passed, 234 s
   PASS  bench        14 of 14 items passed, 745 s
   PASS  power        4 of 4 items passed, 757 s
   FAIL  ir           0 of 2 items passed, 928 s
         fail drop/VDD: 2.6896 % (at most 2.5), 18.8 mV at u_slice3 (521.802, 221.757)
         fail drop/VSS: 2.6983 % (at most 2.5), 18.9 mV at u_slice4 (95.418, 82.053)
   PASS  gatesim      20 of 20 items passed, 1659 s

The drop analysis draws each slice's whole current (53.31 mW from run S18)
at the middle of each of its M6 supply pins, which lie on the vertical
centre line of the slice. The M7 straps alternated VDD and VSS every 5.4 um
from the core's edge, so their distance from that line changed from one
column of slices to the next. The drop by column follows that distance, as
the table below shows.

======  =================  ========  =================  ========
Column  Nearest VDD strap  VDD drop  Nearest VSS strap  VSS drop
======  =================  ========  =================  ========
0       0.16 um            0.67%     5.24 um            2.69%
1       1.57 um            2.07%     3.83 um            2.16%
2       3.29 um            2.05%     2.11 um            2.25%
3       5.02 um            2.69%     0.38 um            0.90%
======  =================  ========  =================  ========

Commit 2e44148 sets the M7 pitch to a fourteenth of the slice pitch (10.152
um) and runs the straps in VDD and VSS pairs 0.944 um apart, with one pair
over the middle of every slice. The script finds the slices' position and
pitch by query. Every slice then sees the same grid.

3 Run T17
=========

Run T17 judged the layout of commit 2e44148 on a clean checkout. Its first
attempt counted no power for the slices. The layout writer stamps the time
into the GDS, so the rebuilt slice's GDS differed from the one that run S18
had judged, and sign-off counts a slice's power only from a passing run on
the same GDS and RTL.

::

   PASS  power        4 of 4 items passed, 679 s
         note: the power of mrl_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The slice's DEF and every other input of S18 were equal to the rebuilt
ones, so the GDS of S18 was put in its place, the top's GDS was merged
again, and the run was started anew. The drop then passed, with the slices
drawing 53.31 mW each.

::

   PASS  power        4 of 4 items passed, 928 s
         note: each mrl_slice counts with the 53.31 mW of its own run
   PASS  ir           2 of 2 items passed, 1113 s

========  ==========================  ==========================
Row       VDD drop (columns 0 to 3)   VSS drop (columns 0 to 3)
========  ==========================  ==========================
North     0.98%, 1.65%, 1.11%, 1.63%  1.60%, 1.05%, 1.66%, 1.01%
South     0.97%, 1.63%, 1.10%, 1.61%  1.62%, 1.08%, 1.68%, 1.04%
========  ==========================  ==========================

The differences left come from the bumps, whose 40 um grid does not repeat
with the slices. Every check that finished passed, 28 in all, among them
slack, clocks, bench, coverage, power, ir, routing, lvs and gatesim 20 of
20. The project's flat timing passed in both modes at both corners on its
netlist and parasitics, but its clock insertion check failed.

::

   clock    registers  macros    min ps   mean ps    max ps   skew ps    target
   clk          37016      72     538.2     569.2     599.4      61.1   595+-50
   reg_clk        167       0     670.0     671.6     672.9       2.8   714+-50
   CLOCK INSERTION FAIL

Extraction reads both clocks faster than the placement estimate on which
the top's delay stages aim, by about 25 ps for ``clk`` and 36 ps for
``reg_clk``. Commit 255bf77 raised the aims above the targets from 15 to 40
ps for ``clk`` and from 0 to 35 ps for ``reg_clk``. T17 was then stopped in
its design-rule check, at window 94 of 360, to leave the machine to T18.

4 Run T18
=========

Run T18 judged the layout of commit 255bf77 on a clean checkout, again
with the slice's GDS of S18. The clocks' insertion aims moved the core
clock's delay stages from one to two at the pin, and the register clock's
from 21 to 23, since its short tree needs a chain of stages to reach its
target. The
project's clock insertion check then passed on sign-off's netlist and
parasitics of the top.

::

   clock    registers  macros    min ps   mean ps    max ps   skew ps    target
   clk          37016      72     561.5     590.0     620.2      58.7   595+-50
   reg_clk        167       0     719.9     721.2     722.2       2.4   714+-50
   CLOCK INSERTION PASS

Every check that finished passed, 28 in all, with the drop at 1.65% and
1.69% as in T17. T18 was stopped in its design-rule check, at window 65 of
360, once the top's testbench with its new ``slices`` run (commit c798876)
had caught 29 of 30 mutants. Run T19 judges that commit instead, whose top
layout is equal to T18's to the byte.

5 Run T19
=========

Run T19 judged commit c798876 on a clean checkout with ``-j 8``, on the
same top layout as T18 and the slice's GDS, views and report of S18. Every
check passed, and the record check wrote the top's 18 main figures to
``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed, 579 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  gatesim      22 of 22 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures are listed below, with setup and hold in ps.

================================  =========================================
Figure                            T19
================================  =========================================
Setup slack, SS / TT / FF         +44.5 / +295.0 / +389.9
Hold slack, SS / TT / FF          +24.9 / +25.1 / +18.3
Clock arrival at top registers    585.5 ps ``clk``, 709.4 ps ``reg_clk`` (SS)
Clock skew / slew                 47.5 ps / 35.5 ps
Power, workload                   433.7 mW, 426.5 mW of it in the slices
IR drop                           1.685% (11.8 mV)
DRC                               0 judged, on 360 of the die's 1,800 windows
Coverage, lines / branches        100% / 100%
Mutants, all / control            96.7% (29 of 30) / 95% (19 of 20)
Walks per 1,000 cycles            1,297
First chunk latency               11 cycles
================================  =========================================

Sign-off notes what it left out or estimated. The top is timed with the
slice's Liberty views, not flat, which the project's flat timing covers
(project_checks.rst). The DRC deck ran on a fifth of the die's windows, and
306,285 markers in 14 rules that stock blocks also break are not judged.
There is no LVS deck for ASAP7, so the GDS's metal and vias were traced to
the cells' pins. Equivalence rests on random cycles for 5 of 27,927 compare
points (the aging counter's step bits). The macros' power is what their
typical-only Liberty states, so power and drop are estimates. The bench runs
took 58 s, above the 40 s aimed at. The surviving mutants are the
initializer's count, which cannot be seen at the top since nothing else uses
the macros during initialization, and one lane's head-block term, which
delays a retry by one cycle within the rate band.
