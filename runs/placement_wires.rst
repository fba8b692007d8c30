..
   ============================================================================
   placement_wires.rst  Slew repair of the top before global routing
   ============================================================================

=====================================================
Run record: placement wires and global-route repairs
=====================================================

Placement estimates signal wires with the platform's single value
(0.0323 kohm/um, 0.1733 fF/um), and global routing with the fitted layer
values on the layers that the router chose. In release 1.0 most top
endpoints over the stage margin at placement had slew buffers from global
routing on sign-off's path, so the placement value was suspected of reading
long wires too light. This record measures that on the build of release
1.1 (the layouts of run T40) and rebuilds the top in four runs, P1 to P4.
Every run rebuilt the top from the floorplan with ``make top-place
top-gds`` at the pinned six threads, on the synthesized netlist, slice
views and outline of that build. P2 to P4 were judged by ``signoff run
signoff/mrl.toml -j 4 --only slack,electrical`` and ``make
check-stage-margins`` against the slice's sign-off folder of release 1.1.

1 Repairs by stage in release 1.1
=================================

The cells that each stage added were listed with ``scripts/repair_cells.tcl``
on the stage databases, as ``make report-hold-buffers`` lists them. Slew and
load repair names its buffers ``load_slew``. They are counted below.

=====================  ==========  ======  =========================================
Stage                  Slew/load   Nets    Other cells added
                       buffers
=====================  ==========  ======  =========================================
Placement              286         213     7,594 rebuffers, port buffers and others
Clock tree             0           0       144 port buffers, 278 remapped gates,
                                           624 rebuffers, 789 hold buffers
Global routing         45          36      272 hold buffers
Routed, extracted      8           7       827 hold buffers
=====================  ==========  ======  =========================================

Of the 45 buffers of global routing, 13 sit on four nets of the scan enable
tree and 32 on 32 signal nets. Only 5 of these signal nets existed at
placement, and placement had already buffered each of them. The other 27
were made by the tree stage: 16 are the wires from a register or inverter
to an output port buffer that the tree stage places at the port, and 11 are
the nets of gates that the tree stage's timing repair remapped.

2 Placement against global route on the same nets
=================================================

The tree database was timed twice in one session, once with the placement
estimate and once after a global route run as the flow runs it (its own
repair then added 48 buffers on 35 nets, 32 of them the flow's). The means
per net are listed below, lengths in um, C in fF, R in kohm and the worst
slew at a load in ps against the limit of 320 ps.

===================  ====  =============  ===========  ===========  =============  ===========
Nets                 Nets  Length         Wire C       Wire R       Load slew      Over 320
                           place / route  place/route  place/route  place / route  place/route
===================  ====  =============  ===========  ===========  =============  ===========
Port buffer wires    16    196.4 / 246.1  34.0 / 40.4  6.35 / 4.82  324.7 / 307.8  5 / 4
Remapped gates       11    112.3 / 136.0  19.5 / 19.6  3.63 / 2.71  331.8 / 324.1  6 / 5
Nets from placement  5     111.4 / 127.5  19.3 / 20.0  3.60 / 2.16  340.8 / 341.4  2 / 3
Scan enable tree     4     0.0 / 665.9    0.0 / 102.0  0.00 / 12.5  0.0 / 633.5    0 / 3
===================  ====  =============  ===========  ===========  =============  ===========

The placement estimate reads these nets as slow as the global route does,
and 13 of the 32 signal nets are over the limit on it already. A
``repair_design`` on the tree database with the placement estimate buffers
76 nets, 26 of the 32 among them. The scan enable tree gets no placement
wire at all, since ``scan_en`` is held at 0 by case analysis.

Over every signal net longer than 20 um in the global route of release 1.1
(9,506 nets, ``make placement-rc``), the route is 13.9% longer than the
placement estimate, and the platform value reads their capacitance within
1% of the global route but their resistance 50% high. The layer split and
the value that matches both sums per placement micron are given below.

======  ==========  =====  ==========  ==========
Layer   Length um   Share  R kohm/um   C fF/um
======  ==========  =====  ==========  ==========
M2      124,557     20.6%  0.02993     0.1630
M3      37,597      6.2%   0.03163     0.1176
M4      168,112     27.8%  0.01824     0.1637
M5      16,313      2.7%   0.01910     0.1482
M6      110,970     18.3%  0.01204     0.1669
M7      147,491     24.4%  0.01255     0.1315
Route   605,039            0.01897     0.1530
Placed  531,191            0.02161     0.1743
======  ==========  =====  ==========  ==========

The placement value is therefore not light on these wires. The repairs of
global routing follow from the tree stage, which changes the netlist after
placement's repair and runs no slew and load repair of its own.

3 Runs
======

P1 rebuilt the unchanged flow and wrote a DEF identical to that of T40, so
the flow repeats and the figures of release 1.1 stand as its reference. P2
placed on the derived value (``set_wire_rc -signal -resistance 2.1612E-02
-capacitance 1.7427E-01``, sourced after ``layer_rc.tcl``). P3 ran a trial
hook, outside the repository, that ran the tree stage's script and then
``repair_design``, ``detailed_placement`` and a new placement estimate. P4
ran the same step from a hook of its own that wrapped the tree stage's
script, and its DEF is identical to that of P3. In release 1.2 the step
stands in the tree stage's script itself, right after its setup repair and
before the hold padding of the clock plan (run record of the combined
fixes). The figures are compared below.

===================================  ======================  =====================  ======================
Figure                               Release 1.1 (T40, P1)   P2, derived value      P3 and P4, tree repair
===================================  ======================  =====================  ======================
Slew/load buffers, placement         286                     185                    286
Slew/load buffers, clock tree        0                       0                      77 on 76 nets
Slew/load buffers, global routing    45 (32 signal)          59 (47 signal)         18 (4 signal)
Slew/load buffers, routed            8                       0                      0
Stage margin, placement (ps)         719.9, 235 over         724.9, 297 over        697.4, 242 over
Stage margin, tree (ps)              247.3, 174 over         142.2, 231 over        227.3, 164 over
Stage margin, global route (ps)      277.6, 83 over          77.1, 94 over          209.8, 77 over
Stage margin, routed (ps)            35.0, 0 over            34.1, 0 over           33.8, 0 over
Placed worst setup slack (ps)        -245.9                  -177.7                 -245.9
Routed cells                         36,129                  34,816                 36,129
Hold buffers                         1,888                   2,191                  1,846
Sign-off setup / hold (ps)           +118.7 / +14.6          +131.8 / +14.2         +141.8 / +15.1
Sign-off electrical                  pass                    FAIL, 1 pin            pass
Power of the top's own cells (mW)    6.5                     not run                6.47 (P4)
===================================  ======================  =====================  ======================

P2 fails sign-off on slew at one pin::

   fail slew/func/SS: 1 pins over; worst load_slew11739/Y 0.3456 ns (at most 0.32)

That buffer was placed by placement's repair in front of ``scan_out[16]``
and is then kept as the port's buffer, so no later repair may change it.
With the lighter resistance, placement added 101 fewer slew buffers and
global routing 14 more, and hold buffers rose by 303, so the derived value
is not used. With the fixes of the scan ports and the hold plan it was tried
again (runs I1 and I3, run record of the combined fixes) and again raised the
placement margin, and I3 failed hold at sign-off. Its generator stays as ``make placement-rc``, which writes the
value into the build folder. ``PLACEMENT_RC_LEVEL=mrl_slice`` reads the
slice's build (1,783 nets, route 2.1% longer than placement, 0.02197 kohm/um
and 0.1473 fF/um against the platform's 0.0323 and 0.1733).

The tree repair leaves four signal nets to global routing, moves 42 hold
buffers off the routed top and gains 23.1 ps of setup at sign-off. It cuts
the global route's margin by 67.8 ps, but no stage meets 35.3 ps. As in
release 1.1, the worst endpoints at placement are scan inputs
(``main_data[24]/SI`` of a column merge, 697.4 ps), and those of the tree
and the global route are read data inputs of the register block
(``u_csr.csr_rdata[17]/D``, 227.3 ps, and ``csr_rdata[0]/D``, 209.8 ps),
which the wire estimates do not decide.

4 Not run
=========

Power was judged on P4 alone (``--only power``, which passed on the
workload's activity without cell delays). IR drop, clock insertion and flat
timing were not run on P2 to P4, and none of them had a whole sign-off run.
The stage margins of P4 were measured on its own build. The tree repair
was judged on the flow of release 1.1 alone, without the scan port and hold
changes made beside it. The scan enable tree, which placement does not
estimate, still takes 14 buffers at global routing. The tree stage's own
report (``top_cts_tree.rpt``) is written before the repair, and
``top_cts.rpt`` after it. ``make placement-rc`` fails on a database
without a global route (``3_place.odb``) and was run on both levels. Its
value was tried at the top only (P2) and the slice's flow is unchanged.
