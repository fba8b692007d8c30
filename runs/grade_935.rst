..
   ============================================================================
   grade_935.rst  The 935 MHz speed grade of release 1.4
   ============================================================================

=================================================
Run record: the 935 MHz speed grade, release 1.5
=================================================

The grade is a second implementation of release 1.4 at 935 MHz (``clk``
1.0695 ns, ``reg_clk`` 2.139 ns) on the same outline, pins and power grid
(MRL specification, section 14). It is built with ``make GRADE=935`` from
the sources with ECO 1 that ``make eco1-source`` writes, into
``build/g935``, with the constraints ``constraints/*_935.sdc`` and the flow
settings ``flow/*/config_935.mk``. Its runs are named K for the slice
(``mrl_slice_935``) and H for the top (``mrl_935``). The RTL was not
changed for the grade. The grade's routed top (run H5, the layout that
``make signoff`` rebuilt byte-equal) is drawn below by ``make GRADE=935
images-grade``.

.. image:: ../doc/images/mrl_935_routed.png
   :width: 100%

1 Runs
======

The runs are listed below. Placed timing is the top's worst setup slack at
the end of placement with the planned clock latencies (``make GRADE=935
top-report``), and final timing is the flow's own final report.

====  =======  ===================================================  ===============================================
Run   Commit   Change                                               Result
====  =======  ===================================================  ===============================================
K1    ba70afb  first build of the slice at 935 MHz                  final +141.2 ps setup, +14.4 ps hold (fast)
K2    ba70afb  whole sign-off run of K1                             28 checks pass, ``record`` fails (no row yet)
K3    ba70afb  the same with ``--record``                           stopped after ``gatesim`` once the pins of K1
                                                                    were found off release 1.4's places
K4    c815e1b  pins at release 1.4's places                         final +119.0 ps setup
K5    c815e1b  whole sign-off run of K4, ``--record``               SIGNOFF PASS, 28 checks
H1    ba70afb  first build of the top at 935 MHz                    placed -52.4 ps, final +62.6 ps
H2    9216c12  cells legalized ahead of the slew repair             placed -16.5 ps, final +91.4 ps
H3    9216c12  whole sign-off run of H2                             ``electrical`` fails (slew 330.3 ps against
                                                                    320 ps), stopped when the pins were found moved
H4    4bd6ba5  moved clock gates onto the nearest scan enable leaf  placed -16.5 ps, final +59.9 ps, not signed off
H5    c815e1b  pins at release 1.4's places                         placed +18.5 ps, final +89.2 ps
H6    c815e1b  whole sign-off run of H5, ``--record``               23 groups pass, ``power`` and ``ir`` could not
                                                                    run, stopped before ``mutants`` and ``drc``
====  =======  ===================================================  ===============================================

The sign-off run H6 was started beside the slice's run K5 and read
``power`` and ``ir`` before K5 had written the slice's report, which the top
takes each slice copy's power from::

   ERROR power        0 of 1 items passed, 884 s
           error run: macro.report: there is no file build/g935/signoff/mrl_slice/report.json

It was then stopped, so that the top's run of ``make signoff`` would not
refuse to start beside it. Every group it reached before that passed,
``electrical``, ``slack``, ``equiv``, ``lvs``, ``bench`` and ``gatesim``
among them. The whole runs of both grade levels are those of ``make
signoff`` (section 5).

2 Closure by class
==================

2.1 Setup
~~~~~~~~~

The first builds met setup at both levels with the 850 MHz flow unchanged.
Synthesis at the grade's constraints gave the slice 14,882 cells against
14,998 at 850 MHz, and the top 25,957 against 25,837 (patched RTL), with
the SLVT share of the synthesized slice at 2.4% against 1.2%. The two
paths that the specification estimated to miss (review row G1) met at
sign-off (H6). The register port's read path (``csr_araddr[5]`` to
``csr_rdata[3]``) has +159.5 ps, where the estimate scaled from run E4 gave
-96.3 ps, because synthesis at the grade's ``reg_clk`` built a faster read
multiplexer. The worst counter path (``u_counters.clear_slot[2]`` to
``counter_value[95]``) has +120.5 ps against the estimate of -2.8 ps. No
RTL patch was needed.

2.2 Placed top
~~~~~~~~~~~~~~

The placed top of H1 read -52.4 ps, from ``u_slice3/walk_done[0]`` to
``u_request_xbar.g_slice[3].free_contexts[4]``. The path carried two slew
buffers of the repair after global placement, ``load_slew12966`` (58.6 ps)
and ``load_slew12967`` (107.8 ps, 40.2 ps of wire ahead of it), the same
cause that release 1.4 traced (run record of the placed top's worst path).
Global placement leaves logic over the slices' outlines, where no rows
exist, the repair buffers those nets along the estimate's detour round the
slice, and legalization then moves the logic and leaves the buffers.

The grade's top legalizes every cell ahead of that repair
(``flow/mrl/pre_resize.tcl``, ``PRE_RESIZE_TCL`` in ``config_935.mk``), so
the repair buffers each net where its cells stay. The placed top went from
-52.4 to -16.5 ps (H2), whose worst path is a clock gate's enable with no
slew buffer of that kind, and to +18.5 ps with release 1.4's pins (H5),
against the target of -53.5 ps.

2.3 Slew of the scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of H2 (run H3) failed ``electrical`` on one pin in both modes::

   fail slew/func/SS: 2 pins over; worst u_response_xbar.g_channel[3].g_column[2].
        u_column_merge.g_input[0].u_buffer.u_main_gate.u_icg/SE 0.3303 ns (at most 0.32)

The scan enable tree is built on the global placement, and its buffers are
kept as built. After legalization ``place_hold.tcl`` moves a clock gate
onto the tap of most of its registers, and this gate went from the centre
channel to the south strip (y 15.1 um), 125 um from its leaf buffer at y
141.2 um. The grade's placement hook ``flow/mrl/place_gates.tcl`` notes
every clock gate's place before that move, and puts each gate that moved
more than 40 um onto the nearest leaf of the tree (5 gates in H4 and H5,
each then within 4.6 um of its leaf). ``electrical`` passed in H6.

2.4 Pin places
~~~~~~~~~~~~~~

The grade's floorplan check with release 1.4 as reference (``make GRADE=935
check-top-floorplan``) found that the outline, the die and the slice places
matched, but 347 of 352 slice pins and 542 of 699 top pins stood elsewhere.
Both flows place pins by region from the cells that they connect to, so a
new netlist moves them. ``make pin-places`` writes the pin places of release
1.4's routed slice and top with ECO 1 as ``place_pin`` lines
(``flow/mrl_slice/pin_places.tcl``, ``flow/mrl/pin_places.tcl``, generated
by ``flow/write_pin_places.tcl``), and the grade's flows place every pin from
them (``pins_fixed.tcl``). The top pins of release 1.4's build of run E4
and of the build in ``/work/main`` gave the same file. From K4 and H5 on
the check reads::

   slice outline (um)       122.148 x 118.800, reference 122.148 x 118.800
   slice pins as reference  352 of 352
   die vs reference         equal
   slices as reference      8 of 8
   top pins as reference    699 of 699

Fixing the pins cost the slice 22 ps of setup in the flow's final report
(K1 +141.2 ps, K4 +119.0 ps) and gained the placed top 35 ps.

2.5 Hold
~~~~~~~~

No hold setting was changed. The slice ends at +14.0 ps at the fast corner
(K5) with 979 hold buffers (1,153 in release 1.4), and the top at +8.1 ps
(H6, the routed repair's margin of 8 ps) with 679 (756 in release 1.3's
top, 763 with ECO 1). The buffers were counted by their names in the routed
netlists. The hold needs between ``clk`` and ``reg_clk`` do not depend on
the period, and flat timing across both levels passes in both modes at both
corners (section 3).

3 Figures
=========

The grade is compared below with release 1.4 (S39 for the slice, E4 for the
top with ECO 1). The grade's project checks ran with ``make GRADE=935`` in
``/work/main`` on the layouts of K4 and H5, with the sign-off folders of K5
and H6. Stage margins and RC fit are the requirements' flow figures, which
stay missed in both grades.

======================================  ================================  ================================
Figure                                  850 MHz, release 1.4              935 MHz grade
======================================  ================================  ================================
Slice setup / hold at sign-off          +182.7 / +13.8 ps (S39)           +119.5 / +14.0 ps (K5)
Slice worst setup path                  ``g_lane[2]`` ``candidate_null``  ``g_lane[3]`` ``candidate_context``
                                        to ``g_lane[0]`` ``reserved``     to ``candidate_pointer``
Top setup / hold at sign-off            +104.2 / +8.2 ps (E4)             +118.2 / +8.1 ps (H6)
Top worst setup path                    ``counter_value[97]`` to          ``rsp_ready[1]`` to the output
                                        ``counter_value[127]``            skid gate of channel 1
Placed top                              -117.0 ps (T47 build)             +18.5 ps (H5)
Slice cells, routed                     17,713                            17,417
Top cells, routed                       35,639                            35,480
Hold buffers, slice / top               1,153 / 763                       979 / 679
SLVT share, slice / top / all           0.47% / 3.47% / 1.08%             2.11% / 4.30% / 2.56%
``clk`` insertion, skew                 564.2 to 622.6 ps, 58.5 ps        564.4 to 623.0 ps, 58.6 ps
``reg_clk`` insertion                   720.3 to 743.5 ps                 722.0 to 724.0 ps
Flat timing, ``func``, slow / fast      +128.4 / +8.2 ps                  +107.9 / +8.1 ps
Slice power, drop                       53.32 mW, 0.301%                  58.53 mW, 0.338%
Slice stage margins                     18.7 / 9.8 / 35.8 / 0.2 ps        48.1 / 24.0 / 36.7 / 3.4 ps
(placement, tree, global route,         against 35.3 ps                   against 32.1 ps
routed)
Top stage margins                       167.9 / 133.0 / 61.5 / 3.0 ps     256.0 / 149.0 / 102.5 / 2.9 ps
                                        (T47 build)                       (H7 build)
Block power, top drop                   433.3 mW, 1.739%                  475.5 mW, 1.909% (H7)
Hold gap, flow less sign-off            largest 0.1 ps                    largest 0.6 ps (H7)
RC fit, both levels, global route       54.3%                             52.7% (slice 53.2%, top 52.6%)
Mutants, slice, all / control           90.0% / 90%                       93.3% / 90%
======================================  ================================  ================================

The worst paths were read from each sign-off run's setup report. The top's
power and drop, its stage margins and its hold gap need a finished
sign-off run of the top, and come from run H7 of ``make signoff``
(section 5), whose layouts are byte-equal to K4 and H5.

4 What failed or was not run
============================

* The top's stage margins miss at placement, tree and global route (256.0,
  149.0 and 102.5 ps against 32.1 ps, H7 build), more than in release 1.4
  at placement (167.9 ps). Their causes were traced after release 1.5 was
  recorded (section 6) and not worked on.
* ``check-clock-plan-top`` fails on H5 by 38.2 ps (the group of the slices'
  taps, planned 396.1 / 454.2 ps against 385.0 / 440.7 ps routed), as in
  release 1.4 (23.6 ps). The grade reads release 1.4's planned latencies.
  ``check-clock-plan-slice`` passes (4.0 ps slow, 3.2 ps fast).
* The slice's placement and global route read more setup slack than
  sign-off by 48.1 and 36.7 ps against 32.1 ps, and the RC fit stays near
  53%. Neither was worked on, as for release 1.4.
* The top's routed cells (35,480) stay above the specification's ceiling of
  34,000.
* No timing-annotated simulation of the grade was run.

5 Release 1.5
=============

One uninterrupted ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 087e785 with an empty build folder took 138
minutes. It rebuilt release 1.4 byte-equal to runs S39, T49 and E4 (DEF,
GDS and netlist of the slice, the frozen top and the top with ECO 1), built
the grade byte-equal to K4 and H5, and signed off all five configurations::

   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrl_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mrl_slice_935: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl_935: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS g935-top-signoff 1699 s
   FAIL grade-checks 305 s
   25 passed, 5 failed

The recorded runs are S41, T51 and E6 for release 1.4 and K6 and H7 for the
grade. Of the 30 steps, ``check-rc-fit``, ``check-stage-margins``,
``check-clock-plan-slice`` and ``check-clock-plan-top`` failed on release
1.4 as in release 1.4's own ``make signoff``, and ``grade-checks`` failed 3
of its 15 checks (``check-rc-fit``, ``check-stage-margins`` and
``check-clock-plan-top``), each listed in ``signoff/pending``. The
floorplan check with release 1.4 as reference, the scan shift, unknown
outputs, flat timing, clock insertion, SLVT and hold gap checks passed on
the grade, and ``check-cases`` passed with the new bad-input case
``top_floorplan_pin_moved`` (a slice LEF with ``clk`` moved by 8.064 um).

The same layouts then passed whole runs with ``--release`` in that clone,
one after the other: K7 (``mrl_slice_935``, SIGNOFF PASS, 29 checks,
record 23 of 23), H8 (``mrl_935``, 30 checks, record 24 of 24), S42
(``mrl_slice``, 29 checks) and E7 (``mrl_eco1``, 31 checks). The release
run of the frozen top ``mrl`` (T52) did not fit into that session; it was
made in the next session on the same build and clone, and passed (SIGNOFF
PASS, 30 checks, record 24 of 24). ``make GRADE=935 handoff`` wrote the
grade's views from the layouts of K4 and H5 in the main checkout, with
``mrl_func.sdc`` at 1,069.5 and 2,139 ps.

6 Causes of the stage margins
=============================

``make GRADE=935 report-margin-causes`` was run on the layouts and sign-off
folders of K7 and H8 (byte-equal to K4 and H5) after release 1.5 was
recorded, in 172 s. It times sign-off's worst path of every endpoint over
32.1 ps again on sign-off's layout and extraction (283 top and 3 slice
paths, largest slack deviation 0.00 ps) and then on each stage database,
and sorts the endpoints by the dominant part of the optimism, as the run
record of the stage margin causes describes. The counts and the worst
optimism of each class are listed below.

==============================  =============  =============  =============
Class, top                      Placement      Tree           Global route
==============================  =============  =============  =============
Repair buffers of the tree      115 / 256.0    0              0
Wire estimate                   26 / 104.1     154 / 149.0    59 / 77.9
Resizing or Vt swap             15 / 143.9     0              0
Hold buffers of the tree        13 / 80.9      0              0
Hold buffers of global routing  0              11 / 113.8     0
Hold buffers of detailed route  0              0              1 / 102.5
Clock estimate                  0              0              11 / 46.0
Rewired                         1 / 69.0       0              0
==============================  =============  =============  =============

At placement the grade's top differs from release 1.4 mainly in the repair
buffers that the tree stage adds: 115 endpoints against 67 for all repair,
resizing and rewiring in release 1.4. They lie on the record queues (56),
the response crossbar (24) and the record stream's skid buffer (15), and
the worst is slice 7's ``req_group[7]`` input, where 290.2 ps of cells that
the tree's repair added are missing from the placed path. The tree and the
global route are led by wire estimates, as in release 1.4. In the slice,
the endpoint over at placement is led by a hold buffer of the tree (48.1
ps) and the two at the global route by wire estimates (36.7 ps). The report
excerpt is::

   class                                  3_place           4_cts         5_1_grt         6_final
   clock estimate                               -               -       11 / 46.0               -
   hold buffers, 4_cts                  13 / 80.9               -               -               -
   hold buffers, 5_1_grt                        -      11 / 113.8               -               -
   hold buffers, 5_2_route                      -               -       1 / 102.5               -
   repair buffers, 4_cts              115 / 256.0               -               -               -
   resizing or Vt swap                 15 / 143.9               -               -               -
   rewired                               1 / 69.0               -               -               -
   wire estimate                       26 / 104.1     154 / 149.0       59 / 77.9               -
