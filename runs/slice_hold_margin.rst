..
   ============================================================================
   slice_hold_margin.rst  Hold repair margin of the slice
   ============================================================================

================================
Run record: slice hold margin
================================

The slice must close with about 10 ps of hold slack, because flat timing
reads hold inside a block a few picoseconds worse than the block alone. The
flow repairs hold after the clock tree to ``HOLD_SLACK_MARGIN`` at the slow
and fast corners, on estimated parasitics.

The first routed slice (run S7, RTL of about 7,200 synthesized cells,
margin 12 ps) ended with the stage figures below, in ps.

=====================  ======  =====  ==========  =========  =========  ===============
Stage                  Cells   Util.  Setup slow  Hold slow  Hold fast  Insertion slow
=====================  ======  =====  ==========  =========  =========  ===============
tree, before repair    8,591   38.7   112.9       -29.0      -26.7      212.8
tree, after repair     8,878   38.8   116.6       36.9       12.0       212.8
global route           9,070   38.9   108.7       38.6       12.0       209.6
final, extracted       9,070   38.9   113.3       39.4       10.3       196.2
=====================  ======  =====  ==========  =========  =========  ===============

Sign-off of that layout read hold at the fast corner as +9.996 ps. Run S8
built the larger slice of the RTL then in progress (14,206 cells at margin
12, a scratch build). There, hold at the fast corner fell from 12.1 ps at
global route to 7.0 ps after extraction. Extraction reads the clock about
13 ps faster at the slow corner than the M5 estimate, and the early and late
skew moves with it. The repair margin was all that kept hold above 10 ps.

The same build was repeated at three margins, as listed below.

==================  ======  =======  =====================  ==================
HOLD_SLACK_MARGIN   Cells   Buffers  Hold fast, global      Hold fast,
(ps)                                 route estimate (ps)    extracted (ps)
==================  ======  =======  =====================  ==================
12                  14,206  1,343    12.1                   7.0
15                  14,447  1,584    15.0                   11.8
17                  14,627  1,764    17.0                   14.1
==================  ======  =======  =====================  ==================

The margin is 15 ps (commit 283d5dc), which costs about 240 cells against
12 ps. The later builds ended at +13.2 ps (S9), +14.1 ps (S15) and +10.0 ps
(S17) in the flow, and sign-off of S17 read +9.6 ps at the fast corner.

Open: 9.6 ps is just under the 10 ps aimed at. A margin of 16 or 17 ps is
the next step if flat timing needs more. The typical corner is repaired by
neither run and is timed only by sign-off and the views.
