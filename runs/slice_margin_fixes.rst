..
   ============================================================================
   slice_margin_fixes.rst  Placement stage margin of the slice, Q1 to Q9
   ============================================================================

=============================================
Run record: slice placement margin, Q1 to Q9
=============================================

From placement on, no stage of the slice may read a setup slack more than
35.3 ps above sign-off's on the worst 1,000 endpoints. Release 1.1 misses
this at placement only. Its slice (build of run S25, sign-off slacks of a
partial run ``--only slack,electrical`` on the same layout) reads as
follows in ``make check-stage-margins``::

   level     stage    endpoints  optimism ps      over  limit ps  verdict
   mrl_slice 3_place       1047         54.1        37      35.3  FAIL
   mrl_slice 4_cts         1044         28.1         0      35.3  PASS
   mrl_slice 5_1_grt       1014         13.9         0      35.3  PASS
   mrl_slice 6_final       1012          1.4         0      35.3  PASS

Runs Q1 to Q9 rebuilt the slice from its synthesized netlist with the
pinned eight threads (``make slice-final slice-views``), ran ``signoff run
signoff/mrl_slice.toml -j 4 --only slack,electrical`` into a folder of
their own, and then ``make check-stage-margins`` against it. None of them
meets the margin at placement. Run Q6 comes closest and is the one that the
flow now holds.

1 Causes at release 1.1
=======================

Each endpoint over the margin at placement was timed on ``3_place`` with
the placement estimate and on ``6_final`` with its extraction, and the two
worst paths were compared cell by cell. None of the 37 is a register of the
retire queue, which led the list in run M1. They fall into the three
classes below, with optimism in ps.

=============================================  =========  =====  ==========================================
Class                                          Endpoints  Worst  Worst endpoint
=============================================  =========  =====  ==========================================
Select logic rebuilt by the tree's repair      28         54.1   ``g_lane[2].u_lane.lane_data[55]``
Clock gate moved by the tree builder           7          50.7   ``g_lane[2].u_lane.g_entry[0]`` gate enable
Hold buffers on input port paths               2          43.4   ``u_record_skid.skid_data[1]``
=============================================  =========  =====  ==========================================

The select class is the lane data and entry data registers of lane 2. At
placement the select net ``_05185_`` is driven by an AND2x4 with 22 loads
(75 ps). The repair after the tree sizes all cells together for slack and
area, also on paths that meet, and rebuilt that gate as a NAND2x1 driving
an INVx3 (``remap1929``, ``rebuffer1914``, 158 ps). The path of sign-off
then starts at ``list_tag2_lane[10]`` instead of ``list_tag2_lane[2]``, and
its data take 829 ps against 751 ps at placement. Clock arrival and setup
time differ by under 10 ps.

The gate class is the entry gates of lanes 1 to 3. The tree builder moves
every clock gate onto the mean place of its registers, and moved
``g_lane[2].u_lane.g_entry[0].u_entry_gate.u_icg`` from (49.6, 4.6) to
(72.1, 10.3) um, away from the AND3x1 that drives its enable. That wire
grew from 0.9 to 4.7 fF, the AND3x1 from 44.5 to 71.7 ps, and the gate's
setup time from 61.6 to 76.5 ps.

The hold class is the record skid. Its input ``rec_lifetime[3]`` has a
minimum delay of 0, and the repair after the tree and the repair on the
global route pad the register's D pin with a BUFx4 and a BUFx2 (72 ps),
which also lie on its setup path from ``rec_valid``.

2 Trials
========

The changes of each run are listed below. The gate move is a step after
the last global placement that puts every clock gate onto the mean place of
its registers, so that resizing and placement time the enable wire that
the tree will leave. Cells are held with the database's do-not-touch mark
and freed again after the stated step.

===  ============================================================================
Run  Change against release 1.1
===  ============================================================================
Q1   gate move, and drivers of nets with 16 loads or more held through the
     tree's repair (345 cells)
Q2   gate move, setup margin of the repairs -1 ps instead of 20 ps
Q3   gate move, the tree's setup repair limited by a router option to cells
     of failing paths (trial only, not in the flow)
Q4   gate move, every cell held through the tree's repair where no endpoint
     misses the setup margin (18,279 cells)
Q5   as Q4, held through the global route's repair too, and hold repaired
     once more at the tree on a trial global route
Q6   as Q5, but cells within 100 ps of the worst slack stay free for both
     repairs (16,788 cells held)
Q7   as Q6, with input port paths padded for hold after resizing, at a
     margin of 0 ps by mistake (the placement step clears the flow's hold
     margin)
Q8   as Q7 at the 15 ps margin, with every cell held through the global
     route's repair
Q9   as Q6, with every cell held through the global route's repair
===  ============================================================================

The figures are listed below. Stage columns give the largest optimism in
ps and the count over 35.3 ps. Setup and hold are sign-off's worst slack at
the slow and fast corner.

=====  ===========  ===========  ===========  ==========  ========  =======  ===============
Run    3_place      4_cts        5_1_grt      6_final     Setup     Hold     Cells / util.
=====  ===========  ===========  ===========  ==========  ========  =======  ===============
1.1    54.1 / 37    28.1 / 0     13.9 / 0     1.4 / 0     +208.9    +12.6    17,385 / 54.1%
Q1     67.4 / 13    47.4 / 2     17.2 / 0     2.9 / 0     +213.6    +13.5    17,341 / 54.1%
Q2     63.8 / 36    29.4 / 0     14.9 / 0     4.3 / 0     +88.8     +13.1    17,415 / 54.0%
Q3     42.4 / 3     47.7 / 2     18.0 / 0     2.9 / 0     +143.3    +13.2    17,449 / 54.0%
Q4     46.1 / 7     49.2 / 2     27.5 / 0     3.4 / 0     +144.5    +13.3    n/r
Q5     47.4 / 6     30.8 / 0     18.3 / 0     3.9 / 0     +94.3     +13.2    17,501 / 54.1%
Q6     45.3 / 5     20.1 / 0     19.4 / 0     6.1 / 0     +178.9    +13.1    17,494 / 54.1%
Q7     46.7 / 2     97.1 / 349   16.1 / 0     -0.5 / 0    +143.1    +13.5    17,492 / 54.1%
Q8     62.0 / 13    34.3 / 0     21.9 / 0     1.7 / 0     +113.1    +13.4    17,657 / 54.2%
Q9     51.6 / 10    19.9 / 0     13.0 / 0     5.2 / 0     +110.8    +13.3    17,505 / 54.1%
=====  ===========  ===========  ===========  ==========  ========  =======  ===============

The gate move removed the gate class in every run. Holding only the wide
select drivers (Q1) left the repair free to merge the loads of a removed
buffer onto ``_22004_`` (2 to 13 loads) ahead of ``u_maint.u_editor.first_copy``,
which then read 67.4 ps. A setup margin under 0 (Q2) did not stop the
repair from sizing and rebuilding cones (472 cells, 55 cones) and cost
120 ps at sign-off. Holding every cell (Q4, Q5) leaves the critical lane
candidate paths as placed, so sign-off fell to +94.3 ps when the global
route's repair was held too. Freeing the cells within 100 ps of the worst
slack (Q6) lets the repair speed those paths up, and sign-off keeps
+178.9 ps. In Q7, cells left free at the tree went from LVT back to RVT in
the global route's repair, 15 ps slower each, on 349 retire queue paths.
Holding every cell there as well (Q8, Q9) cured that, but cost 68 ps of
sign-off setup and more endpoints at placement. Padding the input ports
after resizing (Q7, Q8) added 73 and 106 hold buffers there, and did not
remove the hold class.

3 Result
========

The flow holds the changes of Q6 (commit d8c2bfa): the gate move
(``scan_tree.tcl``), the cells held through the repairs of the tree and the
global route outside the 100 ps nearest the worst slack
(``SLICE_FREE_SLACK``, ``post_cts.tcl``, freed in ``global_route.tcl``), and
the hold repair on a trial global route at the tree. The placement stage comes from 54.1 ps with 37 endpoints over
to 45.3 ps with 5, and the tree stage from 28.1 to 20.1 ps. Every one of
the five is padded for hold after placement::

   3_place      281.5     326.8      45.3  u_record_skid.skid_data[4]$_DFFE_PP_/D
   3_place      281.8     325.4      43.5  u_record_skid.skid_data[2]$_DFFE_PP_/D
   3_place      297.4     337.1      39.6  g_lane[2].u_lane.buffer_count[0]$_SDFF_PP0_/D
   3_place      186.7     225.8      39.2  g_list[1].u_ram.u_macro/addr_in[5]
   3_place      300.5     337.7      37.2  g_lane[1].u_lane.buffer_count[0]$_SDFF_PP0_/D

Their worst hold paths start at input ports at minimum delay 0
(``rec_lifetime[3]``, ``lane_ready[2]``). Placement does not repair hold,
so the stage misses the margin by 10.0 ps on the hold class alone.

The built tree also changed. With the gates already beside their registers
the tree is one level shallower (184 leaf buffers against 231), and the
mean insertion at the slow corner fell from 206.5 to 184.2 ps, at the fast
corner from 117.2 to 104.4 ps. Skew reads 16.3 and 11.9 ps against 17.2 and
9.7 ps (flow report of the final stage, Q6 build, which a second build of
the same files repeated exactly). The planned latencies of the stages before the tree were derived from the
1.1 tree and were not derived again. Sign-off setup falls from +208.9 to
+178.9 ps, and hold stays at +13.1 ps.

4 Not run
=========

Only slack and electrical were judged on Q1 to Q9, so the slice's routing,
DRC, LVS, power, IR drop and the project's other checks are unjudged, and
no whole sign-off run was made. Power was not measured. No top was built on
these slices, so the effect of the shorter slice insertion on the top's
clock plan, its flat timing and its stage margins is unknown. The hold
class needs the input port paths padded before placement is timed, which
the two trials here did not achieve.
