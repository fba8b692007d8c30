..
   ============================================================================
   top_wire_fit.rst  Top wire RC fit on the flip-chip grid
   ============================================================================

======================================================
Run record: top wire RC fit on the flip-chip grid
======================================================

1 Cause
=======

Release 1.6 changed the top's grid for the chip's bump array, with M8
straps 0.48 um wide at 0.04 um spacing over 92% of the layer and 2 um M9
straps (run record of the top IR drop on a flip-chip array). The flow kept
the wire values fitted on the layouts of run T20. On release 1.6 the RC fit
fell from 54.3% to 49.9% for both levels (49.0% at the top), the top's
stage margins read 730.3 / 125.9 / 86.9 ps at placement, tree and global
route, its planned latencies missed the routed tree by 46.4 ps (55.4 ps in
the grade), and the grade's top failed the slew limit on one pin (H9).

``make rc-fit`` on the frozen top of run T53, whose signal routing equals
that of T56 (same cells, +136.3 ps), raised the top's M7 value from 0.1314
to 0.1660 fF/um, but the fit on the same layout reached only 52.7%, and
53.3% with each layer set for the most nets within 10%. ``make
report-rc-causes`` on the top rebuilt with those values (N1) showed why.
The 1,311 nets that run mostly on M7 split into two groups by their
extracted capacitance per routed micron::

   M7 neighbours along the net      Nets   fF/um
   none                              868   0.137
   one, most of the length           314   0.204
   two                               118   0.258

Under the dense M8 an M7 wire with a signal on the next track has about
1.5 times the capacitance of one without. The crossbar buses over the
slices run on adjacent M7 tracks, and one value per layer, which fell
between the two groups, brought 38.5% of these nets within 10%. The same
holds for the grade's slew pin (section 5.2).

2 M7 spacing rule
=================

``flow/mrl/route_rule.tcl`` gives signal nets a rule of double spacing on
M7, so that the next M7 track beside them stays free. It was tried in the
forms below, on the placement and tree of N1 unless a row names another.

===========================================  ======  ====================================================
Form                                         Runs    Result
===========================================  ======  ====================================================
Nets spanning 20 um or more (8,261), before  N3      first routes 152,401 tracks over (79,756 without),
the stage's global route                             569 rules dropped, 567 cells added at the global
                                                     route against 138, 35,159 routed cells
The same nets, after the stage's global      N2, N8  routed clean on N1 and on release 1.6's values;
route, for the detailed router alone                 958 M7 shorts left on N5 (run stopped)
Nets on M7 in the guides where each gcell    N5, N6  clean on N5 to N7; 3,980 and 4,750 M7 shorts on
has a free track for the rule                        N10 and N11 (stopped)
As above, to three quarters of the tracks    N10,    clean on N10; 7,306 M7 shorts on N11; with a second
                                             N11     global route before the detailed router clean, but
                                                     the global route stage margin rose to 111.5 ps
Every net on M7, then a second global        N12     clean, stage margins 213.4 / 91.1 / 45.2 ps
route before the detailed router
Every net that a first global route takes    N13     clean in all eight builds of both grades that used
onto M7, ahead of the stage's own global     to N20  it, no cell added at the global route
route and its repair (taken)
===========================================  ======  ====================================================

The detailed router mends a conflict within a small window, so a rule that
the global route did not know left long parallel M7 wires over the slices
shorted along their whole length. The taken form runs a first global route
only to find the nets on M7, and the stage's global route, its estimates
and its repair then see the rule, and drop it from a net where tracks run
short (209 of 2,163 nets in N13). On the top of N19 the nets that run
mostly on M7 extract 0.1299, 0.1327 and 0.1447 fF/um at the 10th, 50th and
90th percentile, against 0.1312, 0.1404 and 0.2095 on N1.

3 Fit, plan and rebuilds
========================

Each trial rebuilt the top, and most also the grade's top, from placement,
from the slices of release 1.6 (S44, K9), in scratch build folders at six
threads. Each was judged by ``signoff run signoff/mrl.toml --only
parasitics,slack`` (and ``signoff/mrl_935.toml --only
parasitics,slack,electrical``), then by ``make check-rc-fit``,
``check-stage-margins`` and ``check-clock-plan-top`` (with ``GRADE=935``
for the grade). The wire values are those of T53 (LS), of N2 (V2) or of
N13 (V5), all fitted by ``make rc-fit``. The planned latencies are release
1.6's (P0) or measured by ``make clock-plan-top`` on the run named. Stage
margins are placement / tree / global route, and RC fit is for both levels.

=====  ======  =====  =========  ======  =======================  =======  =======  ================
Run    Values  Plan   Rule       RC fit  Stage margins (ps)       Plan     Cells    Setup / hold
                                                                  (ps)              (ps)
=====  ======  =====  =========  ======  =======================  =======  =======  ================
N1     LS      P0     none       52.9%   180.8 / 75.1 / 58.4      30.0     34,752   +137.0 / +8.2
N2     LS      P0     router     59.0%   162.3 / 51.0 / 44.4      26.6     34,765   +137.4 / +7.2
N4     LS      N1     none       52.8%   224.4 / 117.4 / 62.2     22.8     34,796   +121.4 / +2.5
N5     V2      P0     gcells     58.1%   240.6 / 79.6 / 55.9      18.5     34,816   +142.0 / +3.6
N6     V2      N2     gcells     55.2%   159.6 / 106.1 / 65.7     28.9     34,860   +129.4 / +8.3
N7     V2      N5     gcells     54.3%   684.1 / 130.9 / 79.3     25.6     34,833   +115.1 / +7.4
N8     1.6     P0     router     52.6%   645.3 / 80.8 / 34.5      48.3     34,859   +137.3 / +8.1
N10    V2      N6     3/4        53.7%   653.2 / 101.1 / 79.2     43.3     34,722   +158.0 / +8.1
N11    LS      N2     3/4, GR    55.2%   188.7 / 118.6 / 111.5    22.4     34,902   +151.3 / +8.1
N12    LS      P0     all, GR    58.0%   213.4 / 91.1 / 45.2      33.0     34,805   +129.6 / +7.0
N13    LS      P0     taken      56.7%   149.7 / 63.8 / 76.5      34.0     34,794   +137.0 / +8.0
N14    V5      N13    taken      57.4%   240.8 / 80.3 / 47.1      28.5     34,688   +108.1 / +3.9
N15    LS      N13    taken      55.9%   233.6 / 106.5 / 50.5     44.5     34,673   +126.6 / +7.9
N18    V2      P0     taken      56.4%   241.6 / 77.2 / 55.8      27.8     34,807   +143.9 / +6.6
N19    V2      N2     taken      55.4%   151.7 / 59.2 / 52.5      32.3     34,938   +135.7 / +8.2
=====  ======  =====  =========  ======  =======================  =======  =======  ================

N16 (LS, N15) and N17 (LS, N1) routed 34,817 and 34,881 cells and read
+64.2 and +112.3 ps at sign-off, and N20 (V2, N19) 34,963 cells with +110.6
ps in the flow, so they were not judged further. N9 built N5's placement
with the setup repair after the tree limited to the cells of failing paths
(section 6), which left -78.5 ps and 35,284 cells after the tree. The
grade's tops of the same trials are listed below.

=====  =======  =======================  =======  ================
Run    Cells    Stage margins (ps)       Plan     Setup / hold
                                         (ps)     (ps)
=====  =======  =======================  =======  ================
N1     35,677                                     +112.9 / +4.5
N5     35,500
N7     35,275
N10    35,593
N11    35,716
N13    35,668
N14    35,568   307.0 / 109.6 / 42.4     26.2     +84.5 / +5.7
N15    35,415   279.8 / 132.8 / 46.7     24.4     +60.9 / +7.0
N16    35,540                                     +107.5 / +7.6
N17    35,760                                     +70.2 / +7.7
N18    35,505   601.9 / 112.2 / 76.2     25.2     +88.3 / +2.1
N19    35,377   195.6 / 99.1 / 63.5      55.2     +88.1 / +5.1
=====  =======  =======================  =======  ================

ECO 1 on the frozen top of N13 read +98.9 ps at sign-off, below its goal of
+100 ps, and on that of N19 +110.9 ps (hold +8.2 ps). N19 was taken: of
the trials that keep the ECO's goal, it is the only one whose stage
margins are all within release 1.5's at both speeds, and its grade's top
is below release 1.5's cell count. Its wire values are fitted on N2 and its
planned latencies measured there (commit 971bd81).

The trials show how far these figures move from one build to the next at
the same flow. The stage margin at placement ranges from 149.7 to 241.6 ps
without a scan outlier, and the planned latencies from 18.5 to 44.5 ps,
since each build balances its own tree. A plan measured on a build with
other wire values misses by more (N6 against N2, N19's grade), because the
clock estimate reads M5's value and the tree builder then buffers
otherwise. Replanning on the build that a plan was measured on moved single
groups by 22.8 to 44.5 ps (N4, N7, N15).

4 Sign-off of release 1.7
=========================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of ea94667 with an empty build folder in 97 minutes, and
24 of 31 steps passed. The frozen top and the grade's top equal
N19 and its grade in cells and slack. The top with ECO 1 failed sign-off's
clocks check (E15)::

   fail slew/func/TT: 95.832 ps (at most 60), u_csr.counter_clear$_SDFF_PP0_/CLK; 5 of 9107 pins over

ECO 1 hangs each new flop on the leaf of its nearest flop of the same
clock. The new ``reg_clk`` flop ``counter_clear`` stood among the counters,
98 um from its leaf's buffer in the west strip, and the four other new
``reg_clk`` flops on that leaf read over the limit with it. A new flop that
lies more than 60 um from that flop now starts beside it (commit abf7441),
which moved three of the 68 new flops and no start cell (40 um moved four,
and the repair then moved one start cell). The ECO was built again on the
same frozen top in a clone of abf7441 and signed off there (E16). Every
configuration then ends with the static drop as its only open item::

   SIGNOFF PASS mrl_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrl (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL mrl_eco1 (not signed off): 27 passed; failed: clocks; open: ir; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mrl_slice_935: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrl_935 (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN mrl_eco1 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The figures of release 1.7 are compared below with releases 1.5 and 1.6.
Stage margins are placement / tree / global route.

======================================  ==================  ==================  =======================
Figure                                  Release 1.5         Release 1.6         Release 1.7
======================================  ==================  ==================  =======================
RC fit, both levels                     54.3%               49.9%               55.4% (T57 build)
RC fit, grade, both levels              52.7%               50.1%               55.6% (H10 build)
Top stage margins (ps)                  167.9 / 133.0 /     730.3 / 125.9 /     151.7 / 59.2 / 52.5
                                        61.5                86.9
Grade's top stage margins (ps)          256.0 / 149.0 /     not read            195.6 / 99.1 / 63.5
                                        102.5
Top clock plan, largest difference      23.6 ps             46.4 ps             32.3 ps (T57)
Grade's clock plan, largest difference  38.2 ps             55.4 ps             55.2 ps (H10)
Grade's top, routed cells               35,480              35,666              35,377 (H10)
Grade's top, electrical check           pass                fail (336.4 ps)     pass (H10)
Grade's top, clock insertion            pass                pass, up to         fail, up to 646.6 ps
                                                            636.6 ps            against 645 ps
Grade's top, setup / hold               +118.2 / +8.1 ps    +71.7 / +8.3 ps     +88.1 / +5.1 ps (H10)
Frozen top, setup / hold                +138.0 / +8.2 ps    +136.3 / +8.1 ps    +135.6 / +8.2 ps (T57)
Frozen top, routed cells                34,966              34,855              34,938 (T57)
Top with ECO 1, setup / hold            +104.2 / +8.2 ps    +105.8 / +8.1 ps    +109.0 / +8.2 ps (E16)
Top with ECO 1, routed cells            35,639              35,528              35,614 (E16)
Placed top, worst setup                 -117.0 ps           -103.8 ps           -141.9 ps (T57 build)
Top with ECO 1, drop, worse rail        1.739% (pads)       4.582%              4.582% (E16)
======================================  ==================  ==================  =======================

The RC fit and every stage margin are back within release 1.5's, at both
speeds, and the grade's top meets the slew limit with fewer cells than in
release 1.5. Five figures are worse than release 1.5's, and they are faults
of this change. The planned latencies miss the routed tree of the top by
32.3 ps and of the grade by 55.2 ps, since the plan was measured on N2,
whose wire values differ from the fitted ones that the rebuild reads, and
the trials of section 3 show no build at these values whose plan met
23.6 ps together with the stage margins and the ECO's goal. The same late
tree takes the grade's slice 1 to 646.6 ps of insertion, 1.6 ps over the
window of 595 +- 50 ps, so the grade's clock insertion check, which passed
on H9, fails. The placed top's worst path (queue 4's full flag, strung
with six slew buffers round the slices) reads -141.9 ps. The grade's setup
slack stays below H7's. The frozen top routes 83 cells more than T56, and
fewer than T47.

5 Traces of release 1.6
=======================

The frozen top of T56 and the grade's top of H9 were built again from
commit d1fbd0a in a scratch folder. Both DEFs equal those of release 1.6
to the byte, and sign-off's extraction and timing on them gave the figures
of T56 (+136.3 / +8.1 ps) and H9 (+71.7 / +8.3 ps, and the slew line below).
The paths were read from sign-off's timing and the flow's stage databases.

::

   fail slew/func/SS: 1 pins over; worst load_slew12274/Y 0.3364 ns (at most 0.32)
   figures: period_ns=1.0695 setup_slack_ns=0.071701 hold_slack_ns=0.008262

5.1 Worst setup path of H9
--------------------------

The path runs from ``u_counters.clear_slot[2]`` to the D pin of
``u_counters.counter_value[95]``, 36 cells and 70.7 um of wire on M2 to M5,
none on M7. Its launch clock arrives at 617.0 ps and its capture clock at
537.5 ps, with 65.9 ps of reconvergence credit, as planned within 2 ps.
Extraction gives its wires 11.99 fF against 10.95 fF from the flow's values.
The path does not lose its slack in wires or in the clock, but in the sizes
that the repairs after the tree chose. The grade's top was also built with
release 1.5's ``flow/mrl/pdn.tcl`` and nothing else changed. That build
has 35,480 routed cells, as H7 had, and the same path reads +120.5 ps. The
slack by stage is listed below.

==========  ===============  ===============
Stage       H7 grid (ps)     H9 (ps)
==========  ===============  ===============
Placement   +39.4            +37.2
Tree        +57.4            +47.7
Global      +116.2           +64.3
route
Routed      +120.5           +71.7
==========  ===============  ===============

The other grid already moves 32,171 of the 37,117 cells at global placement
(median 0.01 um) and 31,447 after legalization (median 0.38 um). From there
the repairs diverge. After the tree, H9 has two small inverters where the
H7 grid's build has one INVx3 (9.9 ps). At the global route the repair that
sizes every cell together upsized 14 cells of the path in that build and
left them at x1 and x2 in H9 (49.5 ps). H7's own worst path (``rsp_ready[1]``
to the output skid gate of channel 1) reads +131.5 ps in H9.

5.2 The slew pin of H9
----------------------

``load_slew12274/Y`` is a BUFx2 beside its flop in the south-east corner,
and drives one load, the port ``scan_out[15]``, over 150.1 um, 129.7 um of it
on M7 at x = 559.12 um. That run lies east of the last M8 strap (x = 558.12
um), so the M8 straps do not reach it. It lies in a bundle of port wires on
adjacent M7 tracks, with another net on each neighbouring track for 109.5
and 91.2 um. Extraction gives the net 35.19 fF, of which 24.7 fF is coupling
to those two neighbours and 5.0 fF to ground, against 20.34 fF from the
flow's values. In the build with H7's grid the same net has no neighbour on
either track and extracts 20.53 fF. The cause is therefore sidewall coupling
on M7, not the M8 straps. The flow's last repair read 335.8 ps against its
target of 256 ps and changed nothing, since ``flow/mrl/post_cts.tcl`` keeps
every buffer that drives an output port from the tree stage on::

   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 4 driver(s) or their loads, such as load_slew12250/Y.

5.3 The scan input that led the top's stage margins in T56
----------------------------------------------------------

The SI pin of ``main_data[35]`` of input 0, column 0, channel 3 of the
response crossbar read +913.5 ps at placement and +183.2 ps at sign-off.
The first stitch after global placement feeds it from ``main_data[23]`` of
the same buffer, 1.2 um away. The stitch by clock leaf after the tree makes
``skid_data[43]`` of input 0, column 3, channel 2 its predecessor, at
(537.6, 17.0) um on another gated leaf, 548.7 um of wire away (mostly M6 and
M7). The hop then failed setup by 414.7 ps, and the tree stage's repair put
ten buffers on it (``rebuffer15163`` to ``rebuffer15173``). Its extraction
reads 119.4 fF against 86.1 fF estimated, which is what the tree and global
route stages read (125.9 and 86.9 ps). The restitch keeps the flop at each
chain port near its port, but not the hops between the leaf groups inside a
chain, and trial N7 had 57 hops over 80 um after the
tree, the longest 522.6 um. The margin causes of the checks read::

   3_place     730.3    -70.4    807.8     -7.1      0.0  chain order              other start ...main_data[35]$_DFF_P_/SI
   4_cts       125.9     -1.5      0.0    127.4      0.0  wire estimate            same pins   ...main_data[35]$_DFF_P_/SI
   5_1_grt      86.9    -10.4      0.0     97.3      0.0  wire estimate            same pins   ...main_data[35]$_DFF_P_/SI

Such a hop also starts the tree stage's setup repair with a failing end,
which then sizes every cell of the top for slack and area together
(RSZ-9969), most of them on paths that met. The next endpoint at placement
in T56 (179.8 ps, ``main_data[10]`` of the centre merge's input 3) is of that
kind: the tree stage rebuffered its select nets (``rebuffer15405`` with 24
loads and ``rebuffer15406`` with 21).

6 Not checked
=============

The trials were judged by sign-off's extraction and timing only, with their
own project checks. Only the build of section 4 ran every check. The wire
values of N2 were fitted on a top whose rule was given to the router alone
(section 2), not on a top of the taken form, whose fit (V5, N14) gave a
slower top. The grade's tops of N5 to N13 were not signed off, and N20's
slack is the flow's. A trial that set the tree stage's setup repair to
change only the cells of failing paths (N9) is not kept: it left -78.5 ps
and 35,284 cells after the tree.
