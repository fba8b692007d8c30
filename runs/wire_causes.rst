..
   ============================================================================
   wire_causes.rst  Nets of the top's wire-estimate stage margins, runs W1, W2
   ============================================================================

======================================================
Run record: nets of the wire-estimate stage margins
======================================================

The top's tree stage repairs timing on the placement estimate, which gives
every signal wire the platform's single value (0.0323 kohm/um and
0.1733 fF/um on the Steiner length), while global routing estimates each
net from the layers and lengths of its route with the fitted layer values.
On the layouts of release 1.2 (runs S34 and T43) the causes of the stage
margins class 44 endpoints over 35.3 ps at the tree (up to 86.6 ps) and all
17 at global routing (up to 54.9 ps) as wire estimates (run record of the
stage margin fixes combined, section 4). The slice has no such endpoint.
This record lists the nets on those paths and tries, in runs W1 and W2, the
tree's setup repair on a global route. The trial is not taken.

1 Method
========

``make report-wire-causes`` runs ``make report-margin-causes`` first and
reads its classify reports and sign-off's paths, timed again on sign-off's
layout. ``scripts/wire_causes.tcl`` then loads the tree and global route
databases with their constraints and estimates as the stage margins check
does, times the stage's own path through sign-off's pins, and takes for
every net of the path the driving cell's delay, the wire delay and the wire
capacitance at both sides. The length behind each estimate is probed with
1 fF/um and no resistance (the Steiner length at the tree, the global route
length per layer after it) and checked against the estimate within 0.1%.
On the routed top with sign-off's extraction it reads each net's routed
length per layer, the length inside a slice outline, its fanout and its
ports. The router step of ``make report-rc-causes`` (``scripts/rc_causes.tcl``)
writes the routed top's shapes, and ``scripts/wire_causes.py`` measures the
occupancy of the two adjacent tracks with that report's own function, once
for all signal wires and once for clock wires alone, and writes
``build/checks/wire_causes.rpt``. A net's part of an endpoint's
optimism is sign-off's cell and wire delay over the stage's. The parts add
up to the wire part of the margin causes within 9 ps on 42 of the 44
endpoints at the tree and on all 17 at global routing. The slew that a net
leaves at the next cell's input counts to that cell's net.

Each net is put in the first of these classes that it meets: over a slice
(20 um or more inside a slice outline), port net, high fanout (8 loads or
more), clock beside (clock wires on 20% or more of the adjacent tracks),
full tracks (occupancy in the fullest quartile of the top's 9,091 nets over
20 um, 0.52 or more on release 1.2), other.

The release build was read where it stands, with these overrides and the
kit set up again in the build folder::

   make report-wire-causes TOP_RESULTS=/var/cache/rel12-build/mrl/results/asap7/mrl/base \
     SLICE_BACK_RESULTS=/var/cache/rel12-build/mrl_slice/back/results/asap7/mrl_slice/base \
     TOP_SIGNOFF_DIR=/var/cache/rel12-build/signoff/mrl SLICE_SIGNOFF_DIR=/var/cache/rel12-build/signoff/mrl_slice \
     SLICE_LIB_SLOW=/var/cache/rel12-build/mrl/views/mrl_slice_slow.lib

Its margin cause table is that of the run record of the stage margin fixes
combined, count for count.

2 Nets at the tree
==================

The 44 endpoints at the tree have 446 net arcs on their paths. The parts
are summed below by the class of the net, with medians over the 121 nets
that add 5 ps or more to an endpoint. Ends counts the endpoints whose
largest part is a net of the class.

=============  ====  ========  ====  =========  ===========  ===========  ===========  ==========
Class          Ends  Worst ps  Nets  Share of   C sign-off   C sign-off   Routed over  C per um
                                     the parts  over stage   over global  estimated    over stage
                                                             route        length
=============  ====  ========  ====  =========  ===========  ===========  ===========  ==========
Port net       1     63.6      2     2.8%       1.07         1.04         1.01         1.06
High fanout    0     n/a       6     6.7%       1.22         1.08         1.05         1.14
Full tracks    34    86.6      74    53.7%      1.31         1.07         1.03         1.25
Other          9     76.7      39    36.8%      1.19         1.03         1.03         1.11
=============  ====  ========  ====  =========  ===========  ===========  ===========  ==========

The Steiner length is right within 3%, and the error is the capacitance per
micron, which rises with the neighbours as in the run record of the RC fit
causes (section 3). By quartile of the occupancy, the fullest quarter of
the nets carries 57.5% of the parts and the third 30.2%, the two emptiest
quarters 12.3%::

   quartile      from    to  nets  added ps  share   C sign/st  per um
   1             0.00  0.14    42     144.6   5.6%        1.01    0.75
   2             0.14  0.37    50     175.4   6.7%        1.00    0.97
   3             0.37  0.52    65     785.7  30.2%        1.22    1.13
   4             0.52  1.00    92    1498.0  57.5%        1.31    1.25

Most paths are chains of inverters and buffers from placement's repair,
on nets of 50 to 80 um on M2, M4 and M6, each adding 10 to 30 ps, such as
the worst endpoint::

   u_counters.slice_free[42]$_SDFF_PP0_/D: optimism 86.6 ps, wire part 88.1 ps, nets on the path +85.1 ps (6 of 6 nets timed at both)
     net                            adds      cell      wire  C stage  C sign  C grt  L est  L rte layers        fo  slice   occ clock  class
     net5546                       +19.8   98/80     18/16      11.11   14.30  13.03     64     67 M2/M4/M6       1      0  0.69  0.00  full tracks
     net5547                       +17.0   77/63     22/19      13.18   16.56  15.99     76     77 M4/M2/M6       1      0  0.62  0.00  full tracks
     net5548                       +27.0  110/81     16/18      13.04   18.32  15.94     75     81 M6/M2/M4       1      0  0.65  0.00  full tracks

Extraction is 23% above the placement estimate of these nets in the
median, and 4% above the global route's estimate of the same nets (C grt).
The one port net that leads is ``scan_in[56]`` (63.6 ps at
``u_slice2/scan_in[8]``), 92 um from the port to a slew buffer of
placement, on full tracks (0.72). No net on these
paths has clock wires on more than 7% of its adjacent tracks, and none of
the top's wires over a slice leads: at the tree they read pessimistic
(``net2670``, 124 um on M7, -9.0 ps), since the placement value holds more
resistance than M7.

3 Nets at global routing
========================

The 17 endpoints at global routing have 160 net arcs. Their parts by class
are listed below, with medians over the 34 nets that add 5 ps or more.

=============  ====  ========  ====  =========  ===========  ===========  ==========
Class          Ends  Worst ps  Nets  Share of   C sign-off   Routed over  C per um
                                     the parts  over stage   estimated    over stage
                                                             length
=============  ====  ========  ====  =========  ===========  ===========  ==========
Over a slice   3     42.7      4     16.3%      1.42         1.22         1.18
Port net       0     n/a       0     1.2%       n/a          n/a          n/a
High fanout    0     n/a       0     2.1%       n/a          n/a          n/a
Full tracks    5     41.8      23    48.6%      1.12         0.83         1.31
Other          9     54.9      7     31.8%      1.09         0.93         1.18
=============  ====  ========  ====  =========  ===========  ===========  ==========

The global route is about 20% longer than the routed wires on the full
tracks, and the fitted values absorb that, so extraction is only 12% above
the estimate of these nets. The fullest quartile of the tracks still
carries 48.6% of the parts. The new class is the long M7 wire across a
slice, four nets with 119 um inside a slice outline. Their routed wires are
13 to 31% longer than the global route, and the two with M7 neighbours
(occupancy 0.48 and 0.50) extract 42% more per micron than the estimate::

   u_slice3/req_group[4]: optimism 54.9 ps, wire part 58.9 ps, nets on the path +55.6 ps (7 of 7 nets timed at both)
     net                            adds      cell      wire  C stage  C sign  C grt  L est  L rte layers        fo  slice   occ clock  class
     net2670                       +15.0   62/62     28/13      14.30   23.12      -    109    124 M7             1    119  0.48  0.00  over a slice
     _11570_                       +16.0   65/49      2/2        0.98    1.11      -      8     11 M3             1      0  0.00  0.00  other

The last line is the slice input net after it, whose driver takes the
slow slew of ``net2670``, so the worst endpoint at global routing, which
counts as led by an other net, comes from the M7 wire too. The other eight
endpoints led by other nets are queue paths of the record intake (up to
40.0 ps), whose ten nets each add 0 to 9 ps and whose clock part is 11 ps.

4 Repair on a global route
==========================

The list says that the tree's repair would see these nets' load far closer
to extraction on a global route, so the tree's setup repair was moved onto
a trial global route in ``flow/mrl/post_cts.tcl``
(``global_route -congestion_iterations 30`` and ``estimate_parasitics
-global_routing`` before ``repair_timing_helper``, the placement estimate
again after it). W1 ran the whole repair there, setup and hold. W2, the
commit, repairs only setup there and hold on the placement estimate as
before. Each rebuilt the top from the placement of release 1.2 with ``make
top-final TOP_THREADS=6`` on a copy of the release build, and was judged by
``signoff run signoff/mrl.toml --only slack,electrical -j 4 --out
build/partial/W1`` (and W2) and by ``make check-stage-margins
TOP_SIGNOFF_DIR=build/partial/W1 SLICE_SIGNOFF_DIR=build/signoff/mrl_slice``
against the slice's sign-off folder of release 1.2. The figures are
compared below with those of release 1.2. Stage margins are the largest
optimism in ps and the endpoints over 35.3 ps.

=====================================  ============  ============  ============
Figure                                 T43           W1            W2
=====================================  ============  ============  ============
Setup ends that the tree's repair saw  187           7             7
Buffers of the tree's setup repair     983           196           196
Hold buffers of the tree's repair      1,098         1,487         1,128
Placement (ps / over)                  238.6 / 209   309.3 / 142   247.4 / 208
Tree (ps / over)                       86.6 / 98     117.6 / 63    135.4 / 163
Global route (ps / over)               54.9 / 17     119.7 / 10    143.3 / 22
Routed (ps / over)                     29.1 / 0      28.7 / 0      23.6 / 0
Wire estimates over, tree              44 / 86.6     59 / 112.8    43 / 84.8
Wire estimates over, global route      17 / 54.9     6 / 53.7      16 / 93.0
Sign-off setup (ps)                    +146.2        +150.5        +115.3
Sign-off hold (ps)                     +6.2          +10.7         +1.9
Routed cells                           35,505        36,236        36,381
=====================================  ============  ============  ============

On the whole top the global route reads setup far more favourably than the
placement value, so the tree's repair found 7 endpoints under its margin
where it had repaired 187. The placement value's resistance is 1.7 to 2.7
times the fitted values of M4 to M7, but resistance and capacitance were
not separated here.
The paths that it left are the free-chunk counters of ``u_counters``. Their
slowest stage kept a weak cell (``HB1xp67``), whose output failed slew on
the routed top, and the routed repair put a buffer there
(``load_slew15994``, 112 ps on ``u_counters.slice_free[78]``). Those two
endpoints now lead the tree and the global route (class "repair buffers,
5_2_route", 117.6 and 119.7 ps in W1, 135.4 and 143.3 ps in W2). The wire
estimates alone fell only at global routing in W1 (6 over against 17), and
W2 lost 30.9 ps of sign-off setup. Both runs raise both margins, so the flow
of release 1.2 stays. The change stands alone in its commit and is not
merged.

Timed on its own trial global route rather than on the placement estimate
that the check uses, the tree database of W2 reads 133.5 ps with 151
endpoints over, so the check's choice of estimate does not hide a gain.

5 Answers
=========

The tree's repair should not simply time on a global route. Extraction
is 23% above the placement value on the nets behind its margin (31% on
full tracks) and 3 to 8% above the global route, but the global route also
reads the rest of the top faster, so the tree repairs far less and the
margins of W1 and W2 rise to 117.6 to 143.3 ps at the tree and the global
route.

The nets are mostly the full-track nets that the RC fit's cause names,
measured the same way: 57.5% of the parts at the tree and 48.6% at global
routing lie in the fullest quarter of the adjacent-track occupancy, and
most of the rest in the third. Their length is estimated well and their
capacitance per micron is not. After global routing the long M7 wires over
the slices add 16.3%, as a short global route and M7 neighbours. Port nets
(2.8% and 1.2%), high fanout nets (6.7% and 2.1%) and clock wires beside
the nets (7% of the tracks at most) do not lead.

6 Not run
=========

No whole sign-off ran on W1 or W2, and their power, clocks, hold repair
counts after the tree, IR drop and flat timing were not measured. The slice
was not rebuilt and has no wire-estimate endpoint. W1's flow edit was not
committed. A repair on the global route with the placement value kept for
the resistance, or with occupancy in the estimate, was not tried. The
occupancy counts only the top's own shapes, so the slice's wires under an
M7 net are not seen. The report was seen to fail on a margin cause row
that has lost a column (``tests/cases/wire_classes_unparsed.rpt`` in
``make check-cases``), and it fails on a missing database, extraction or
report.
