..
   ============================================================================
   stage_margin_causes.rst  Causes of the stage margins of release 1.1
   ============================================================================

=================================================
Run record: causes of the stage margins, rel. 1.1
=================================================

From placement on, no stage may read a setup slack more than 35.3 ps above
sign-off's on the worst 1,000 endpoints. On the layouts of release 1.1
(files of commit f929cf8, byte-equal to runs S25 and T40) the check reads
54.1 ps at the slice's placement and 719.9, 247.3 and 277.6 ps at the top's
placement, tree and global route. ``make report-margin-causes`` sorts every
endpoint over the margin by the cause of its optimism. The same record
traces the fall of the top's setup slack at sign-off from +146.4 ps
(release 1.0, T27) to +118.7 ps (release 1.1, T40).

1 Method
========

Sign-off slacks and extraction come from partial runs of the release 1.1
layouts, ``signoff run ... -j 4 --only slack,electrical``, called slice11
and top11 below. Their figures equal S25 and T40 (slice +208.9 ps, top
+118.7 ps). The report was run in a worktree whose build folder holds
copies of the release 1.1 stage databases::

   make report-margin-causes TOP_SIGNOFF_DIR=.../partial/top11 SLICE_SIGNOFF_DIR=.../partial/slice11

For each level the report takes the stage margins check's endpoints over
35.3 ps at every stage. Sign-off's worst path of each is timed again on
sign-off's own layout and extraction, by the open timer that sign-off runs,
and every slack matched sign-off's list (largest deviation 0.00 ps at both
levels). Each stage database then times the same path, through every pin of
it that the stage holds, and the optimism is split as follows.

==============  ================================================================
Part            Content
==============  ================================================================
clock           change of the capture clock less that of the launch clock,
                with the port budgets' reference arrival
cells           arcs that only one side times, or whose cell has another
                master, each given the stage that added the cell
wire            the other data arcs and the setup time, on the same cells
other           the stage's own worst path to the endpoint, where it is not
                sign-off's path (never positive)
==============  ================================================================

The dominant class is the largest of clock, cells and wire. Where cells
dominate, the class is the change that carries most of that delay. A path
whose start the stage does not reach from sign-off's start is counted as
chain order on a scan endpoint and as rewired elsewhere. The per-point
arrivals come from the timer's path report, which gives four digits, so
the cells and wire parts are good to about 1 ps. Cells named ``rebuffer``
and ``remap`` come from timing repair, ``load_slew`` from slew and load
repair, and ``hold`` from hold repair. Every such cell counts as a repair
cell in the tables, except hold buffers.

2 Slice
=======

The slice's 37 endpoints over the margin, all at placement, fall into the
classes below as count and worst optimism in ps.

==============================  ===========  =======  =======  =======
Class                           3_place      4_cts    5_1_grt  6_final
==============================  ===========  =======  =======  =======
Repair cells added at the tree  28 / 54.1    -        -        -
Hold buffers added at the tree  2 / 43.4     -        -        -
Wire estimate                   7 / 50.7     -        -        -
==============================  ===========  =======  =======  =======

The clock part averages -1.2 ps, cells +64.0 ps and wire +6.5 ps. The
endpoints are lane registers of lane 2 and the lane entry gates, not the
retire queue of runs M1 and M6. The repair after the tree remaps and
rebuffers the tag compare in front of them. The worst path, from
``list_tag2_lane[10]`` to ``g_lane[2].u_lane.lane_data[55]/D``, reads 54.1 ps
of optimism, of which 79.4 ps are cells that the tree stage added, against
-25.8 ps on another path at placement::

   list_tag2_lane[10]$_DFF_P_/QN      329.1  SDFHx1_ASAP7_75t_R
   remap1929/B                        385.2  NAND2x1_ASAP7_75t_R   4_cts
   remap1929/Y                        468.5  NAND2x1_ASAP7_75t_R   4_cts
   rebuffer1914/Y                     537.7  INVx3_ASAP7_75t_R     4_cts

3 Top
=====

The top's endpoints over the margin fall into the classes below as count
and worst optimism in ps. No endpoint is over the margin on the routed top.

================================  ===========  ===========  ===========
Class                             3_place      4_cts        5_1_grt
================================  ===========  ===========  ===========
Chain order                       10 / 719.9   -            -
Hold buffers added at the tree    84 / 205.6   -            -
Hold buffers added at global      30 / 192.3   38 / 126.5   -
routing
Hold buffers added after routing  11 / 146.3   27 / 247.3   30 / 277.6
Repair cells added at the tree    20 / 304.1   -            -
Resizing or threshold swap        47 / 286.8   25 / 82.9    29 / 97.1
Rewired, same ends                22 / 224.4   -            -
Wire estimate                     11 / 130.2   84 / 100.1   24 / 93.8
Total                             235          174          83
================================  ===========  ===========  ===========

The mean parts per endpoint, in ps, are listed below.

=========  =======  =======  =======  =======
Stage      clock    cells    wire     other
=========  =======  =======  =======  =======
3_place    -27.4    +156.0   +8.5     -9.2
4_cts      -13.2    +43.4    +26.8    -1.1
5_1_grt    -15.4    +47.3    +22.9    -0.1
=========  =======  =======  =======  =======

The clock estimate dominates no endpoint. The stages read the clocks of
these paths 13 to 27 ps less kindly than sign-off on average, and the
largest clock part is +38.0 ps (placement). The clock plan still adds hold
need, but that shows here as hold buffers. Netlist changes after the stage
dominate 373 of the 492 rows, and the stages' wire estimates the other 119.

Chain order. Ten scan endpoints are timed at placement from a neighbouring
flop, while sign-off times them from a scan port through the restitch's
repeaters. On ``u_response_xbar.g_channel[1].g_column[0].u_column_merge.g_input[0].u_buffer.main_data[24]/SI``
the cells part is +740.8 ps and the clock part -23.9 ps::

   3_place  719.9  -23.9  740.8  3.0  0.0  chain order  other start  ...main_data[24]$_DFF_P_/SI
   scan_in[16]                  912.8  port
   load_slew13306/Y             969.8  BUFx5_ASAP7_75t_R     3_place
   rebuffer14083/Y             1019.0  INVx2_ASAP7_75t_SL    4_cts

Hold buffers. ``u_csr.csr_rdata[22]/D`` leads the tree and the global
route. Its path from ``csr_araddr[4]`` carries three hold buffers that the
repair after detailed routing added (270 ps at the global route)::

   5_1_grt  277.6  -21.6  270.0  29.2  0.0  hold buffers, 5_2_route  same pins
   hold16813/Y                 2630.0  HB3xp67_ASAP7_75t_R   5_2_route
   hold16990/Y                 2714.0  HB3xp67_ASAP7_75t_R   5_2_route
   hold17315/Y                 2821.0  HB4xp67_ASAP7_75t_R   5_2_route

Repair cells. ``u_response_xbar.g_channel[0].g_column[1].u_column_merge.g_input[0].u_buffer.main_data[28]/D``
reads 304.1 ps at placement, with +586.5 ps of cells added by the tree
stage's repair and -251.2 ps on another path at placement.

Resizing or threshold swap. ``u_record_intake.u_stream.skid_data[6]/D``
reads 97.1 ps at the global route, with +88 ps on cells that kept their
names but changed master after that stage, and +54.3 ps of wire.

Rewired. ``u_csr.csr_rdata[22]/D`` at placement follows another route
between the same ends (+254 ps of arcs that placement has no path
through), so its cells part is not given to one change.

Wire estimate. ``u_counters.slice_free[85]/D`` reads 93.8 ps at the global
route with no cell changed (wire +81.7 ps, clock +12.1 ps), and
``u_response_xbar.g_channel[3].u_centre_merge.g_input[0].u_buffer.main_data[44]/D``
reads 100.1 ps at the tree with wire +111.9 ps.

4 Setup at sign-off, release 1.0 to 1.1
=======================================

The top of release 1.0 was built again from commit 4254d8e in a worktree
of its own, with the slice and kit of the release 1.1 build (``make
top-gds``), and timed by ``signoff run signoff/mrl.toml -j 4 --only slack``
(run top10 below). It reads +146.4 ps setup and +18.4 ps hold, as T27. The
worst setup endpoints of both builds and their paths were timed again by
the sign-off step of the report, as listed below in ps.

==========================================  =============  =============
Endpoint                                    1.0 (top10)    1.1 (top11)
==========================================  =============  =============
Skid gate enable of response channel 3      146.4 (worst)  144.2
``g_slice[5].free_contexts[4]/D``           265.8          118.7 (worst)
``u_csr.csr_rdata[22]/D``                   294.3          129.4
==========================================  =============  =============

The worst endpoint of 1.0, the skid gate enable
``u_response_xbar.g_channel[3].u_output.u_skid_gate.u_icg/ENA`` fed from
``rsp_ready[3]``, is nearly unchanged in 1.1. The other two endpoints are
in ``u_request_xbar``. The 27.7 ps come from the path
``g_slice[5].in_use[4]`` to ``g_slice[5].free_contexts[4]``, which lost
147.1 ps and became the worst. Its 25 cells are the same instances in both
builds, but their thresholds are not, as listed below.

==================================  =============  =============
Figure                              1.0 (top10)    1.1 (top11)
==================================  =============  =============
Data path                           851.0 ps       1002.9 ps
Launch clock                        637.6 ps       598.9 ps
Capture, before setup time          1771.2 ps      1743.9 ps
Setup time                          16.8 ps        23.4 ps
Path cells on LVT / RVT / SLVT      13 / 4 / 8     6 / 15 / 4
Slack at the tree stage             258.8 ps       115.0 ps
==================================  =============  =============

The data path is 151.9 ps slower, the clocks give back 11.4 ps and the
setup time takes 6.6 ps. Both builds place the path with the same masters.
In release 1.0 the repair inside the tree stage (``4_1_cts``) moved the
path to faster thresholds (for example ``_28502_`` AND2x2 RVT to LVT,
``_31761_`` AO21x1 LVT to SLVT), while in release 1.1 it kept the
placement's masters, and the global route then moved ``_31761_`` and
``_31767_`` to larger RVT cells. So the fall comes from the tree stage's
threshold choices on one path, not from a changed cell count or the clock.
The path meets +118.7 ps, so nothing forbids it.

5 Not run
=========

Why the tree stage's repair of release 1.0 worked on this path was not
traced. Its slack before that repair was not recorded. The classes rest on
instance names, so a cell removed and added again under the same name
counts as unchanged. Rows that fall back to the same ends or another start
give their cells part to one class only. The slice's stages after
placement and the routed top have no endpoint over the margin and were not
sorted. No layout was changed, and no whole sign-off run was made. The
wire RC fit was not examined here. The check's case with sign-off paths that
name no endpoint fails as intended (``make check-cases``)::

   case margin_paths_empty: margin causes: 3_place, 37 of 37 endpoints not classified
