..
   ============================================================================
   slice_clock_plan.rst  Slice clock plan and hold before the tree, R1 to R8
   ============================================================================

===============================================================
Run record: slice clock plan and hold before the tree, R1 to R8
===============================================================

Up to the clock tree the slice is timed with ideal clocks, and every group
of clock sinks carries a planned early and late latency. Release 1.2 read
hand values measured on run S18. They are now measured on a routed slice
by ``scripts/clock_plan.tcl`` from the group file
``flow/mrl_slice/clock_groups.tcl`` and written by ``make clock-plan-slice``
into ``constraints/mrl_slice_latency.sdc`` (slow corner) and
``constraints/mrl_slice_latency_fast.sdc`` (fast corner), which the
pre-tree constraints source. ``make check-clock-plan-slice`` compares both
files with the routed slice of a sign-off folder and fails on a group that
differs by more than 5 ps, on a missing or empty group and on a line it
cannot parse. The 5 ps are a seventh of the 35.3 ps stage margin, and the
flow's own extraction reads the same tree at most 2.2 ps later than
sign-off's (release 1.2 layout).

Release 1.2 misses the stage margin at placement only. Its figures were
read again on a copy of its build and sign-off folder and repeat those of
the release record::

   level     stage    endpoints  optimism ps      over  limit ps  verdict
   mrl_slice 3_place       1013         45.3         5      35.3  FAIL
   mrl_slice 4_cts         1010         20.1         0      35.3  PASS
   mrl_slice 5_1_grt       1004         19.4         0      35.3  PASS
   mrl_slice 6_final       1002          6.1         0      35.3  PASS

Every run below rebuilt the slice from the release 1.2 netlist with
``make slice-final SLICE_THREADS=8`` in ``/var/cache/plan-slice-build``,
then ran ``signoff run signoff/mrl_slice.toml --only slack,electrical
--out build/partial/RUN -j 4`` and ``make check-stage-margins
SLICE_SIGNOFF_DIR=build/partial/RUN``. A rebuild of the unchanged files
gave a DEF byte-equal to release 1.2, and a rebuild at commit 84d3720 one
byte-equal to R5. R8 was built from commit 810d7a3, and a rebuild at commit
8e85bee gave a DEF byte-equal to it.

1 Clock plan
============

The latencies of each group are listed below in ps at the slow corner, as
S18 gave them and as the layouts of release 1.2 and of R4 measure them.
The committed files hold the values of R4.

=============  =====  ===============  ===============  ===============
Group          Sinks  S18 early/late   1.2 early/late   R4 early/late
=============  =====  ===============  ===============  ===============
clock          1703   172.2 / 201.9    166.1 / 195.4    171.4 / 201.7
root_gates     21     92.5 / 108.6     83.5 / 98.6      89.0 / 104.6
context_gates  20     122.3 / 143.2    113.6 / 132.7    114.2 / 133.7
park_gates     16     129.5 / 152.0    122.3 / 142.8    126.1 / 147.9
gated          1639   176.8 / 208.3    167.9 / 198.4    174.5 / 205.6
parked         176    181.3 / 214.3    173.6 / 204.3    177.8 / 209.8
macro_clocks   9      180.3 / 207.0    173.1 / 199.9    176.8 / 203.9
=============  =====  ===============  ===============  ===============

The S18 values lie 6.1 to 10.5 ps late on every group, and ``make
check-cases`` fails them as a stale file::

   case clock_plan_s18: clock plan: 7 groups of clock_plan_s18.sdc against the routed tree, largest difference 10.5 ps, tolerance 5.0 ps

That case was read on the slice of release 1.2. On the slice of R8, whose
tree arrives about 10 ps later, the S18 values came within 5 ps and the
case passed in the first ``make signoff`` of release 1.3 (run S36). It was
replaced by the measured values with 30 ps added to every group
(``clock_plan_slice_late``), which fail by 28.1 ps on the release slice.

The error is almost the same on every group, and a shift of the whole tree
moves every launch, every capture and the port reference together, so it
changes no slack before the tree. R1, with the release 1.2 values and
nothing else changed, read 47.8 ps at placement against 45.3 ps. The
groups of release 1.2 are kept.

The tree moves from build to build. The largest difference that
``check-clock-plan-slice`` finds between the file a run was built with and
its own routed tree is listed below, at the slow and the fast corner.

======  ====================  ==========  ==========
Run     Built with            Slow (ps)   Fast (ps)
======  ====================  ==========  ==========
R1      release 1.2 values    3.0         1.8
R2      release 1.2 values    11.5        5.4
R3      release 1.2 values    5.3         3.3
R4      release 1.2 values    7.2         4.1
R5      R4 values             10.7        3.7
R6      R5 values             9.5         5.0
R8      R4 values             10.7        3.6
======  ====================  ==========  ==========

In R2 and R4 the whole tree moved later. In R5 and R8 the context gates
moved by 10.7 ps against 2 to 5 ps for most other groups. R5 and R8 were built from
the values of R4, so the check fails against their own layouts.

2 Hold before the tree
======================

The tree's repair pads the hold needs that the built tree's skew makes
between registers, and two more. The input ports carry a minimum delay of
0 from the mean clock arrival, and the SRAMs a hold time of 50 ps, so these
two needs stand before any tree is built. Placement did
not repair hold, so every such buffer came in at the tree, on paths that
placement had timed without it. Removing the needs by clock design would
mean clocking the registers behind the input ports and the SRAMs well
ahead of the mean arrival, which the tree builder has no per-sink target
for and which would move the port budgets' reference. The needs are
therefore padded after resizing (``flow/mrl_slice/place_hold.tcl``), with
hold between registers taken out for that step, because the planned
latencies read every such path with the whole early-to-late spread of its
group as skew.

The hold buffers that each stage added are listed below, as ``make
report-hold-buffers-slice`` counts them. Port gives the buffers of the tree
on paths from an input port and SRAM the SRAM inputs driven by a hold
buffer after the tree, both traced through the stage databases in a
session of the router that is not kept.

========  =========  ====  ============  ======  =====  =====
Run       Placement  Tree  Global route  Total   Port   SRAM
========  =========  ====  ============  ======  =====  =====
1.2       0          911   51            962     117    59
R1        0          797   20            817     107    32
R5        333        776   29            1138    36     233
R8        333        783   37            1153    31     221
========  =========  ====  ============  ======  =====  =====

The trials are listed below.

===  ==========================================================================
Run  Change
===  ==========================================================================
R1   latencies measured on release 1.2, no hold repair at placement
R2   R1, hold of the input port paths repaired at placement at 15 ps, with the
     slow corner's latencies
R7   R2 with the SRAM inputs too (flow only, not signed off)
R3   R7, repaired against the fast corner's latencies
R4   R3 at a 25 ps margin
R5   R4, both latency files measured on R4 (commit 84d3720)
R6   R5, both latency files measured on R5
R8   R5, the tree's hold repairs apart from its setup repair, with a setup margin
     of the worst setup slack and 30 ps (commit 810d7a3)
===  ==========================================================================

R2 cleared the record skid, and the head SRAM's address came up instead
(51.7 ps), padded at the tree. R7 found 345 endpoints and added 436
buffers, because at the slow corner's latencies every path into an SRAM
reads 32 ps of spread at the fast corner. The fast corner's latencies (R3)
brought that to 217 buffers, but the record skid came back with 52.5 ps
over 6 endpoints. The built tree clocks ``u_record_skid.main_data[19]`` at
117.5 ps late, 7.6 ps after its group's mean. A 25 ps margin (R4) covers
that offset and left one endpoint 0.1 ps over. R5 meets the margin at
placement and at the tree. R6 shows how far the result moves with the
tree, with two head SRAM address pins padded at the tree again (48.2 ps).

In R5 five of the 111 endpoints within 30 ps of sign-off's worst setup
slack are SRAM address pins behind a hold buffer, three from placement and
two from the tree, against none of 22 in R1. The tree's hold repair could
take an endpoint's setup slack down to the flow's 20 ps margin. R8 runs it
apart from the setup repair, with a setup margin of the worst setup slack
and 30 ps (``SLICE_HOLD_SETUP_GAP``), so that the tree pads no endpoint near
the worst. R8 has three such endpoints of 78, all padded at placement.

3 Figures
=========

The figures of every run are listed below. Stage columns give the largest
optimism in ps and the endpoints over 35.3 ps, setup and hold are
sign-off's worst slack at the slow and fast corner, and cells are the
flow's final count.

=====  ===========  ===========  ===========  ==========  ========  =======  ===============
Run    3_place      4_cts        5_1_grt      6_final     Setup     Hold     Cells / util.
=====  ===========  ===========  ===========  ==========  ========  =======  ===============
1.2    45.3 / 5     20.1 / 0     19.4 / 0     6.1 / 0     +178.9    +13.1    17,494 / 54.1%
R1     47.8 / 4     19.0 / 0     27.2 / 0     -0.6 / 0    +143.5    +13.6    17,359 / 54.0%
R2     51.7 / 1     16.4 / 0     37.1 / 4     1.7 / 0     +126.4    +14.1    17,645 / 54.1%
R3     52.5 / 6     24.0 / 0     33.8 / 0     1.1 / 0     +180.2    +13.5    17,651 / 54.2%
R4     35.4 / 1     15.9 / 0     31.3 / 0     3.0 / 0     +134.5    +14.4    17,797 / 54.2%
R5     15.7 / 0     10.1 / 0     40.8 / 4     -2.7 / 0    +182.0    +13.8    17,698 / 54.2%
R6     48.2 / 2     23.8 / 0     39.9 / 10    1.3 / 0     +188.4    +13.3    17,740 / 54.2%
R8     18.7 / 0     9.8 / 0      35.8 / 3     -1.4 / 0    +182.7    +13.8    17,713 / 54.2%
=====  ===========  ===========  ===========  ==========  ========  =======  ===============

The worst setup paths of sign-off carry no hold buffer in any run. They
are lane candidate and editor paths, and their slack follows the
placement, from +126.4 to +188.4 ps over these eight builds. The flow
holds R8, which reads as follows in ``make check-stage-margins``::

   mrl_slice 3_place       1053         18.7         0      35.3  PASS
   mrl_slice 4_cts         1041          9.8         0      35.3  PASS
   mrl_slice 5_1_grt       1034         35.8         3      35.3  FAIL
   mrl_slice 6_final       1013         -1.4         0      35.3  PASS

``make report-margin-causes`` finds the three endpoints over the margin at
global routing with the wire estimate as their dominant cause, as in R5.
There the four were address bit 0 of the four timer SRAMs, each driven by
an AO32x1, with 38 ps of optimism in the global route's wire estimate::

   5_1_grt      40.8      2.8      0.0     37.9      0.0  wire estimate   same pins   g_timer[3].u_ram.u_macro/addr_in[0]

4 Open and not run
==================

Only slack and electrical were judged, so the slice's routing, DRC, LVS,
power, IR drop and the project's other checks are unjudged on R1 to R8,
and no whole sign-off was run. No top was built on these slices. The
global route stage misses the margin in R8 by 0.5 ps (35.8 ps, wire
estimate), and two builds of the same method (R5, R6) differ by 32 ps at
placement, so one build meeting the margin does not show that the next
will. The placement repair pads far more than the tree needs: 185 SRAM
inputs carry a placement hold buffer in R8, where the tree of R1 padded
32, and the slice holds 1,153 hold buffers against 962 at release 1.2. The
setup margin of 30 ps over the worst slack was tried once (R8), and the
flow's own repair on the global route keeps the 20 ps margin.
``check-clock-plan-slice`` fails against R8 (10.7 ps, context gates) and
against release 1.2 (7.2 ps), because the tree moves with every build.
