..
   ============================================================================
   top_clock_plan.rst  Top clock plan at placement and hold padding
   ============================================================================

==============================================================
Run record: the top's clock plan at placement and hold padding
==============================================================

Until the tree is built, the top is timed with planned clock latencies
(``constraints/mrl_pre_tree.sdc``). In release 1.2 these were one early and
one late value for every trunk register, one per gate group and one for the
slices, measured on the top of run T20. At placement 82 endpoints over the
stage margin (up to 238.6 ps) carried hold buffers that the tree added, and
43 more carried buffers of the global route. Runs V1 to V7 measured the
planned latencies again per trunk tap, padded the hold needs of the clock
plan at placement, split the later hold repairs from the setup
repairs, and kept those repairs from swapping thresholds. Each rebuilt the top from its floorplan with six threads, from the
synthesized netlist, the slice views and the slice layout of release 1.2
(runs S34 and T43), which stayed unchanged. Each layout was judged by
``signoff run signoff/mrl.toml --only slack,electrical -j 4``, by ``make
check-stage-margins`` against that run and the slice's sign-off of release
1.2, by ``make report-margin-causes`` and by ``make report-hold-buffers``.

1 Planned latencies
===================

``make clock-plan-top`` measures every group of ``flow/mrl/clock_groups.tcl``
on the sign-off layout of release 1.2 and writes
``constraints/mrl_latency.sdc``, which the pre-tree constraints read. Ungated
registers are grouped by the trunk tap that they hang on. Before the tree
they are sorted onto taps by location, with the rule of the trunk itself
(``flow/mrl/clock_taps.tcl``), after global placement and again after
legalization. The routed release top puts exactly as many registers on each
tap as the rule does on its placed top. The main changes against T20 are
listed below (mean arrival at the slow corner in ps, early / late).

===================================  ===============  ===============
Group                                T20              Release 1.2
===================================  ===============  ===============
``clk`` registers (port budgets)     517.7 / 594.1    531.3 / 614.8
``reg_clk`` registers                622.0 / 713.0    658.0 / 755.2
Taps, lowest and highest mean        517.7 / 594.1    510.2 / 586.2 to 542.3 / 621.4
Registers behind the gates           507.6 to 517.1   527.2 to 534.9 (early)
Slices, with the view's insertion    499.6 / 578.2    550.3 / 633.6
===================================  ===============  ===============

The slices were planned 51 ps early and ``reg_clk`` 36 ps early. The
generator measures a slice at its clock pin, so the pre-tree constraints add
the view's own insertion (154.3 / 179.4 ps), as the timer adds none for an
ideal latency at the pin. ``make check-clock-plan-top`` passes on the release
layout (largest difference 0.0 ps). On the layout of V2 it fails by up
to 22.5 ps (``tap0_south``, 20 registers), since each build balances its own
tree. The case ``clock_plan_top_stale`` in ``make check-cases`` gives the
values of T20 in today's groups, and the check fails on them by up to
59.7 ps on the release layout and 65.1 ps on that of V4.

2 Hold needs of the clock plan
==============================

The 1,145 hold buffers of the tree in release 1.2 sit in front of 509
endpoints. A session script (not kept) timed the worst hold path of each
on the tree database at the slow corner and sorted its launch and capture
registers by the tap or gate group that clocks them. The 467 endpoints
whose names it found fall into the classes below.

==========================================  =========
Launch to capture                           Endpoints
==========================================  =========
Input ports to ``clk`` registers            187
Input ports to ``reg_clk`` registers        47
``clk`` to ``reg_clk`` registers            27
Registers behind clock gates at both ends   178
Ungated registers of two different taps     1
Others (tap to gated, ``reg_clk`` to tap)   27
==========================================  =========

The planned taps differ by at most 32 ps, and the gate groups by 8 ps, so a
clock design that cancels the offset between two taps would remove the need
of few endpoints. The port and ``clk`` to ``reg_clk`` needs come from the
port budgets (minimum delay 0 from the mean arrival) and the insertion
targets (595 and 714 ps), and no tap can take them away. Neither path
shares a clock path between launch and capture, so the planned early and
late latencies already give their sign-off need. These needs are therefore
padded where placement times them (``flow/mrl/place_hold.tcl``, after
legalization, with the repair of ``hold_plan.tcl`` and a 12 ps margin).
The one offset that did matter is handled by clock design. The output skid
buffer of response channel 0 held its skid gate in the centre channel on
tap ``1_centre`` and its main gate in the south strip on ``2_south``, and
its ``skid_data`` to ``main_data`` paths were sign-off's worst hold path in
V1 to V3 (+0.2 to +0.9 ps). From V4 on, a gate that placement leaves on
another tap than most of its registers is moved to the middle of those
registers (10 of 122 gates), and sign-off hold rose to +7.6 ps::

   place hold: u_response_xbar.g_channel\[0\].u_output.u_skid_gate.u_icg moved from tap 1_centre to 2_centre (50 registers)
   place hold: 10 clock gates moved onto their registers' tap

3 Runs
======

The changes of each run are listed below with the commit that holds them.

===  ==================================================================  =======
Run  Change                                                              Commit
===  ==================================================================  =======
V1   latencies per tap from release 1.2, ports and ``clk`` to            4bc1f12
     ``reg_clk`` padded at placement to 12 ps
V2   tree and global route repair setup alone, then hold on the ends     fd40705
     that miss the margin only, with a 20 ps setup margin
V3   hold repairs keep a 100 ps setup margin, placement pads to 30 ps    none
V4   as V3 with placement at 12 ps, clock gates moved onto the tap of    7023c57
     their registers
V5   as V4 with the hold repairs' setup margin at 20 ps                  776594a
V6   as V5 with placement at 30 ps                                       none
V7   as V5, the repairs of the tree and the global route swap no         edbcef5
     thresholds
===  ==================================================================  =======

The 30 ps placement margin of V3 and V6 was never committed (the 100 ps
setup margin of V3 is in 86ae12b). V5 built a tree database byte-equal to
that of V4 and the same routed top, so the hold repairs' setup margin
changed nothing, and the flow's own 20 ps is kept.

4 Figures
=========

The builds are compared below with release 1.2 (runs S34 and T43, build of
I4). Stage margins are the largest optimism and the endpoints over 35.3 ps.
The placed top was read with the planned latencies once, by ``make
top-report`` on the build of V1, and not on V2 to V7 (n/r). Sign-off
setup is at the slow corner and hold at the fast corner, from each build's
partial run. Hold buffers are counted by the stage that added them.

======================================  ============  ============  ============  ============  ============  ============  ============
Figure                                  1.2           V1            V2            V3            V4            V6            V7
======================================  ============  ============  ============  ============  ============  ============  ============
Stage margin, placement (ps / over)     238.6 / 209   242.7 / 299   246.6 / 281   273.0 / 395   474.3 / 401   636.7 / 357   167.1 / 191
Stage margin, tree (ps / over)          86.6 / 98     110.8 / 164   115.1 / 253   88.8 / 100    139.8 / 522   119.2 / 275   90.9 / 107
Stage margin, global route (ps / over)  54.9 / 17     50.2 / 9      62.8 / 7      52.1 / 19     66.0 / 16     79.9 / 21     67.1 / 39
Stage margin, routed (ps / over)        29.1 / 0      15.4 / 0      21.3 / 0      23.8 / 0      22.6 / 0      27.4 / 0      31.5 / 0
Placed top, worst setup (ps)            -50.8         +11.3         n/r           n/r           n/r           n/r           n/r
Sign-off setup (ps)                     +146.2        +136.2        +137.4        +103.8        +130.0        +94.1         +148.2
Sign-off hold (ps)                      +6.2          +0.2          +0.9          +0.7          +7.6          +6.8          +5.9
Routed cells                            35,505        35,419        35,142        35,334        35,290        35,417        35,055
Hold buffers, placement                 0             194           194           205           194           205           194
Hold buffers, tree                      1,145         513           388           360           349           302           355
Hold buffers, global route              352           399           117           83            308           234           219
Hold buffers, routed                    35            57            188           187           199           234           257
Hold buffers, all                       1,532         1,163         887           835           1,050         975           1,025
======================================  ============  ============  ============  ============  ============  ============  ============

The endpoints over the margin whose optimism comes from hold buffers are
counted below by the stage that added the buffers (count / worst ps, from
``make report-margin-causes``).

===================================  ============  ============  ============  ============  ============  ============  ============
Class and stage timed                1.2           V1            V2            V3            V4            V6            V7
===================================  ============  ============  ============  ============  ============  ============  ============
Tree hold buffers, at placement      82 / 238.6    51 / 132.3    48 / 101.2    8 / 130.6     40 / 93.5     2 / 72.7      58 / 120.3
Route hold buffers, at placement     43 / 126.1    12 / 130.6    1 / 58.8      3 / 85.8      8 / 166.4     6 / 141.8     1 / 57.5
Route hold buffers, at the tree      54 / 57.6     34 / 71.0     3 / 115.1     12 / 83.0     14 / 139.8    30 / 119.2    6 / 90.9
Resizing or Vt swap, at placement    27 / 210.2    103 / 242.7   112 / 246.6   280 / 273.0   257 / 474.3   171 / 262.4   31 / 167.1
Resizing or Vt swap, at the tree     0             16 / 50.1     140 / 56.2    0             338 / 134.0   153 / 105.8   0
===================================  ============  ============  ============  ============  ============  ============  ============

Padding at placement and the split repairs cut the hold buffers by 369 to
697, and the endpoints that tree hold buffers put over the placement
margin from 82 to between 2 and 58. A 30 ps placement margin left 8 and 2
of them (V3, V6) against 48 and 40 at 12 ps (V2, V4), but sign-off setup
then fell to +103.8 and +94.1 ps, so the flow keeps 12 ps.

Up to V6 the placement and tree margins did not fall, because the repairs
of the tree and the global route swapped thresholds of cells on paths that
met, which placement never sees. In V4 that slowed the counter paths of
``u_counters`` by up to 511.6 ps after placement::

   stage    optimism    clock    cells     wire    other  class                endpoint
   3_place     474.3    -28.5    511.6     -8.9      0.0  resizing or Vt swap  u_counters.counter_value[163]$_SDFF_PP0_/D

Which cells those repairs slowed changed from build to build (27 endpoints
in 1.2, 103 to 280 in V1 to V6) with every change before them. V7 keeps
them from swapping thresholds (``SKIP_VT_SWAP``), the tree's repair then
resizes 7,138 cells and swaps none, and the class falls to 31 endpoints
(167.1 ps) at placement and none at the tree.

5 Result
========

The flow of V7 is kept. Against release 1.2 it lowers the placement
margin from 238.6 to 167.1 ps, has 507 fewer hold buffers and 450 fewer
routed cells, and keeps sign-off setup (+148.2 ps against +146.2 ps).
Sign-off hold reads +5.9 ps against +6.2 ps, on the SI pin of
``main_data[14]`` in the output buffer of response channel 0. The global
route margin rose from 54.9 to 67.1 ps, and its 16 worst endpoints carry
hold buffers that the routed top's repair adds (up to 67.1 ps). ``make check-clock`` on the layout of V7
reads the clock insertion below (release 1.2: ``clk`` 553.0 to 622.0 ps)::

   clock    registers  macros    min ps   mean ps    max ps   skew ps    target
   clk          37016      72     563.3     606.9     627.4      64.1   595+-50
   reg_clk        167       0     718.5     719.2     720.4       1.9   714+-50
   CLOCK INSERTION PASS

6 Not run and open
==================

No whole sign-off, power, IR drop, flat timing or equivalence run was made
on V1 to V7. The routed stage's extraction and hold margin were left as in
release 1.2. No run meets the 35.3 ps stage margin at placement, the tree
or the global route, and no run keeps sign-off setup at the release's
+146.2 ps but V7, which reads hold 0.3 ps below the release.
``make check-clock`` ran on V4 and V7 alone (V4: ``clk`` 562.5 to
627.9 ps). The tree's hold buffers (58 endpoints, up to 120.3 ps) and its
setup repair buffers and rewiring now lead the placement margin, and wire
estimates the tree margin.
