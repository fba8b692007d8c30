..
   ============================================================================
   stage_margins.rst  Stage margins with the planned clock tree
   ============================================================================

=====================================
Run record: stage margins, M1 to M7
=====================================

From placement on, no stage may read a setup slack more than 35.3 ps (3% of
the period) above sign-off's on the worst 1,000 endpoints. On the slice of
run S18 the placement stage read up to 154.8 ps more, because its ideal
clocks put the clock gates and SRAMs on the registers' clock and left out
the derate on the tree. Floorplan and placement of both levels now read the
early and late latencies of the built tree for each group of sinks, as
derived in the MRL specification, section 10.5. The clock tree stage removes
them again, and sign-off never reads them. Runs M1 (slice, commit 597d9ae)
and M4 (top, commit 393720a) rebuilt the layout from the floorplan on with
this model. Runs M2 and M5 were trials of the slice's repair, and run M3 a
first top run whose slice pins had too little latency. Runs M6 and M7
repeated M1 and M4 once the fitted wire values were in the flow (commit
e88f049).

1 Runs
======

Each run kept the synthesized netlist of the build and rebuilt every later
stage in a build folder of its own, with four threads instead of the pinned
eight (slice) and six (top). Sign-off read each new layout with
``--only parasitics,slack -j 4``, and ``make check-stage-margins`` compared
the stages against that run. The commands are listed below.

===  =====  ==================================================================================
Run  Level  Commands
===  =====  ==================================================================================
M1   slice  ``make slice-final SLICE_THREADS=4``, ``signoff run signoff/mrl_slice.toml``
M2   slice  as M1, with ``SKIP_BUFFER_REMOVAL=1 SKIP_VT_SWAP=1 SKIP_PIN_SWAP=1`` for the make
M3   top    ``make top-place top-final top-gds TOP_THREADS=4``, with the slice views of S20,
            then ``signoff run signoff/mrl.toml``
M4   top    as M3
M5   slice  as M1, with ``POST_RESIZE_TCL`` naming a trial hook that runs the flow's setup
            repair after resizing
M6   slice  as M1, on the fitted wire values
M7   top    as M4, on the fitted wire values
===  =====  ==================================================================================

The floorplan logs show the model in place, and every SDC from the tree on
is free of it::

   pre tree: latencies on 123 clock pins of gates and macros          (M1, 2_1_floorplan.log)
   pre tree clear: no clock latency remains                           (M1, 4_1_cts.log)
   pre tree: latencies on 252 clock pins of gates and slices          (M4, 2_1_floorplan.log)
   pre tree clear: no clock latency remains                           (M4, 4_1_cts.log)

``3_place.sdc`` holds 248 ``set_clock_latency`` lines in M1 and 508 in M4.
``4_cts.sdc`` to ``6_final.sdc`` and the slice's hand-off SDC hold none.

2 Slice
=======

The slice's stages read the figures below, as largest optimism in ps and the
count of endpoints over 35.3 ps. S18 is the record of the flow figures. The
column "S18, model" times the placement of S18 with the model added, without
a rebuild, and so isolates the clock model.

=========  ===========  ===========  ===========  ===========  ===========
Stage      S18          S18, model   M1           M2           M5
=========  ===========  ===========  ===========  ===========  ===========
3_place    154.8 / 40   57.8 / 16    130.5 / 84   53.9 / 10    68.5 / 17
4_cts      21.1 / 0                  44.1 / 1     18.4 / 0     16.3 / 0
5_1_grt    19.2 / 0                  6.8 / 0      10.5 / 0     14.4 / 0
6_final    -0.7 / 0                  -1.1 / 0     0.7 / 0      -1.5 / 0
Sign-off   +219.5 ps                 +255.1 ps    +104.7 ps    +185.8 ps
=========  ===========  ===========  ===========  ===========  ===========

On the same placement the model takes the largest optimism from 154.8 to
57.8 ps, and the clock gate enables, which led the list in S18, fall to
45.4 ps. In M1 the slice was placed anew with the model, and the check
ends as follows::

   level     stage    endpoints  optimism ps      over  limit ps  verdict
   mrl_slice 3_place       1175        130.5        84      35.3  FAIL
   mrl_slice 4_cts         1050         44.1         1      35.3  FAIL
   mrl_slice 5_1_grt       1022          6.8         0      35.3  PASS
   mrl_slice 6_final       1011         -1.1         0      35.3  PASS

Of the 84 endpoints over the margin at placement, 74 are registers of the
retire queue (``u_maint.u_retire_queue``), one a lane entry gate and three
context park gates, and the other six lane and record registers. Only three
have hold buffers on sign-off's path. The clock model is not what is left.
Over these endpoints the capture clock and the setup time read 5.0 and
17.0 ps worse at placement than at sign-off, but launch clock and data
together arrive 84 ps later at sign-off on average. The worst path, from
``g_context[0].u_context.head_wait`` to ``u_retire_queue.older[43]``, is
launched at 201.9 ps at placement and 203.3 ps at sign-off, and its data
take 597 and 745 ps. The repair after the tree sizes all cells together for
slack and area, also on paths that met (1,850 cells, 226 of them smaller
and 388 to another threshold, with 283 buffers removed and 204 added). On
this path it moves five cells to a slower threshold or a smaller size and
rebuilds the buffer tree of the net that fans out to the queue's registers,
which adds a stage. The path had 340 ps of slack, so nothing forbids this,
but the placement stage cannot see it.
The one endpoint over the margin at the tree, ``u_free_lists.total[10]``,
reads its capture clock 23 ps later on the tree's estimate than extracted.

Run M2 took buffer removal, threshold swaps and pin swaps away from the
repair. The placement stage then came within 53.9 ps, but the routed slice
lost 150 ps of setup slack (+104.7 against +255.1 ps at sign-off). Run M5
instead ran the flow's setup repair once more after resizing, so that
placement already sees the sized logic. Placement then came within 68.5 ps
with 17 endpoints over, all but two of them clock gate enables. In M5 the
tree clocks the lane entry gates about 12 ps later and the registers about
19 ps later than in S18. The tree stage also moves the gates toward their
registers. It moved ``g_lane[0].u_lane.g_entry[1].u_entry_gate`` 32 um away
from the cell that drives its enable, which added 37 ps to that cell and
18 ps to the gate's setup time. The routed slice lost 70 ps against M1 (+185.8 ps). Neither trial
is taken into the flow.

3 Top
=====

The top had not been compared. Its stage databases of build T20 were timed
against the slacks of T20's sign-off timing. That folder has no report.json,
and its placement database was written after its clock tree stage, so
``make check-stage-margins`` now refuses it. The script was run directly, as
the check runs it, to give the "before" column. The placement was taken for
the routed one, because 28,065 of its 37,619 cells stand where they stand
after the tree (75%, against 90% for the slice, whose tree stage moves
fewer cells).

M3 gave the slice clock pins their own arrival in T20 (344.3 ps early,
394.5 ps late). The timer, however, takes the insertion that the slice view
states (155.3 and 183.7 ps) off an ideal latency at such a pin, so M3 timed
the slices 155 to 184 ps early. M4 gives the pins the slice registers'
arrival, the sum of the two, as the MRL specification, section 10.5, lists.

=========  ============  ============  ============  ============
Stage      T20           T20, model    M3            M4
=========  ============  ============  ============  ============
3_place    438.6 / 508   362.2 / 334   304.8 / 467   283.8 / 267
4_cts      231.1 / 399                 254.1 / 532   242.2 / 415
5_1_grt    233.1 / 12                  246.9 / 4     253.5 / 12
6_final    21.2 / 0                    14.9 / 0      16.8 / 0
Sign-off   +43.0 ps                    +48.9 ps      +31.5 ps
=========  ============  ============  ============  ============

The check ends as follows on M4::

   mrl 3_place       1297        283.8       267      35.3  FAIL
   mrl 4_cts         1304        242.2       415      35.3  FAIL
   mrl 5_1_grt       1142        253.5        12      35.3  FAIL
   mrl 6_final       1069         16.8         0      35.3  PASS

The clock model is not the main cause at the top either. On the routed top
of T20 with the model in place of its tree, the largest optimism is
52.6 ps, at one centre merge gate that the tree clocks 54 ps ahead of its
group. The gaps of the stages come from cells that the flow adds after each
of them. Every endpoint over the margin in M4, at placement and at the
tree, has hold buffers or slew repair buffers on sign-off's path, as listed
below.

- Hold buffers, on 121 of the 267 placement endpoints and 66 of the 415 at
  the tree. In T20 the path from ``rsp_ready[0]`` to
  ``u_response_xbar.g_channel[0].u_output.in_ready`` carries 12 of them
  (410 ps).
- Slew repair at global routing (``load_slew`` buffers), on 246 of the 267
  and 396 of the 415. In M3 the core reset from ``u_reset_dist.core_rst`` to
  the write index of record queue 3 gains 230 ps of them, with new
  buffering, after the tree.
- Hold repair after detailed routing. The 12 endpoints over the margin at
  global routing are ``u_csr.csr_rdata`` registers, whose hold buffers come
  from the repair on extracted wires (three of about 240 ps on
  ``csr_rdata[31]`` in T20).

None of these was fixed here. Hold buffers and the route repair cannot be
seen by an earlier stage. The slew repair would need a placement estimate of
long wires closer to global routing, which the wire RC fit takes up.

The placed top (``3_5_place_dp``, as the placement report reads it) reads as
listed below. The ideal figures are those of the placement report of build
T20 (-92.5 ps in the T19 build).

==========================  ==============  ==============  ==============
Figure                      T20, ideal      M3, model       M4, model
==========================  ==============  ==============  ==============
Worst setup slack           -89.4 ps        -285.6 ps       -282.2 ps
Total setup slack           -144.5 ps       -3,857.3 ps     -14,277.4 ps
Failing endpoints           5               23              269
Worst without scan ports    +53.7 ps        +34.3 ps        -124.5 ps
==========================  ==============  ==============  ==============

In M4, 29 of the failing endpoints are scan ports. The worst, ``scan_out[26]``,
is driven by a register of the ``reg_clk`` chain, but the floorplan writes
its SDC before the chains are stitched and times every scan port on
``clk``, so the later ``reg_clk`` launch (713.0 ps) meets an early ``clk``
capture. The other 240 are top registers, mostly of the record queues and
the response crossbar, such as ``u_record_intake.g_queue[7].u_queue.u_fifo.full``,
which captures its own data. Its launch reads 586.2 ps and its capture
507.6 ps, and sign-off gives back most of that 78.6 ps, since both run on
one leaf of the tree. The placed top with the model therefore reads far
below the -59 ps aimed at, while sign-off's timing of the same layout reads
+31.5 ps.

4 Fitted wire values
====================

The fitted layer values change the estimates of global routing and the
tree's wires, but not the placement's, which come from the flow's signal
wire setting. The placed databases of M6 and M7 are byte for byte those of
M1 and M4, so the model does not depend on the layer values. The later
stages and the sign-off layouts differ, and the check then reads as listed
below.

=========  ============  ============  ============  ============
Stage      M1            M6            M4            M7
=========  ============  ============  ============  ============
3_place    130.5 / 84    132.2 / 256   283.8 / 267   349.6 / 300
4_cts      44.1 / 1      31.4 / 0      242.2 / 415   292.6 / 741
5_1_grt    6.8 / 0       34.8 / 0      253.5 / 12    181.6 / 25
6_final    -1.1 / 0      3.1 / 0       16.8 / 0      38.7 / 1
Sign-off   +255.1 ps     +220.1 ps     +31.5 ps      +39.7 ps
=========  ============  ============  ============  ============

The slice's tree and global route stages now pass, the latter with 0.5 ps
to spare. Its placement misses on the same retire queue paths as in M1 (237
of the 256). At the top every endpoint over the margin at placement, at the
tree and at global routing again has hold or slew repair buffers on
sign-off's path (300 of 300, 741 of 741 and 25 of 25). The routed top's own
extraction reads one scan input of slice 0 (``u_slice0/scan_in[2]``) 38.7 ps
kinder than sign-off, which was not looked into.

5 Checks of the model
=====================

The floorplan stage stops when a clock gate, SRAM or slice has no early and
late latency. With the park gates' output pattern misspelt, the hook
stopped on the placement of S18 with::

   pre tree: 16 clock pins without an early and a late latency, g_context[0].u_context.u_park_gate.u_icg/GCLK first

The stage margins check now refuses stage databases out of build order and a
layout newer than its sign-off run. It failed on both as intended::

   stage margins: mrl: cannot run: 3_place.odb is newer than 4_cts.odb in .../mrl_t20/results/asap7/mrl/base, so they are not one build
   stage margins: mrl_slice: cannot run: 6_final.odb is newer than the sign-off run in .../mrl_slice/back/results/asap7/mrl_slice/base, so they are not one build

6 Not run
=========

No whole sign-off run was made of M1 to M7, only parasitics and slack, so
their hold, skew, clocks, DRC and the project checks other than this one are
unjudged. All seven used four threads, so a plain make with the pinned
counts gives other layouts. M3, M4 and M7 used the slice views of S20, not
views of M1 or M6. The model's values were not derived for the 54% outline, and hold before
the tree, which the flow does not repair, was not judged. The bad inputs
above were run by hand and are not in ``check-cases``.
