..
   ============================================================================
   placed_top_trace.rst  Worst setup path of the placed top, runs T43, T47
   ============================================================================

=================================================
Run record: worst setup path of the placed top
=================================================

The placed top of release 1.3 (build of run T47) reads -117.0 ps worst
setup slack with the planned latencies, against the target of -59 ps and
-50.8 ps in release 1.2 (build of run T43). The path runs from the full
flag of record queue 6 to the full flag of record queue 7. The same
endpoint met with +121.4 ps in release 1.2, so the path lost 238.4 ps.

1 Cause
=======

Global placement leaves the logic of record queues 6 and 7 over the
outline of slice 2 (x 296.4 to 418.5 um, y 150.7 to 269.5 um), where no
rows exist. The placement estimate leads wires round the closed layers over
a slice, so nets whose pins lie a few um apart inside the outline read
tens of fF. The repair after global placement buffers those nets for slew,
and the buffers are placed along that detour, in the strips and the
channels beside the slice. Legalization then moves the logic to the
centre channel (y 149 um) and to the north strip (y 271 um), 121.8 um
apart, and leaves the buffers where they were put.

Release 1.2 had the same split and the same three crossings of slice 2.
There two nets of the cone read less wire at global placement (section 4)
and were left unbuffered. In release 1.3 they were buffered:

* ``_27271_`` (``_43511_`` to the D pin of queue 7's full flag) took three
  slew buffers (``load_slew13626`` to ``load_slew13628``) on 234.4 um of
  wire, the last 30.6 um west of the flag in the channel beside the slice,
  where release 1.2 drove 142.1 um unbuffered. This costs 139.5 ps.
* ``_26200_`` (``_42481_`` to ``_43511_/A2``) took ``load_slew13621``,
  placed in the channel east of the slice at x 421.7 um, about 50 um from
  both its driver and its load. The detour makes the ``A2`` branch the worst,
  121.3 ps below the ``B2`` branch of the same build, which takes
  release 1.2's route and reads +4.3 ps.

The planned latency of the queues' gated clocks widened from 507.6 / 586.2
ps to 534.1 / 618.5 ps (early / late), which takes another 5.8 ps. The
constraints of the two builds differ in their latencies only. Both
flags hang on gated clocks of the queues, so no trunk tap's latency applies.
The rest of the path, with its first two crossings of slice 2, is 28.4 ps
faster than in release 1.2. No hold buffer of the placement's hold padding
is on the path, none of the seven clock gates moved there is a queue's
gate, and the path's slew buffers moved less than 2 um between resizing and
the end of placement. The path ends at the functional D pin with scan enable
held at 0, so the scan chains do not take part.

The following table gives the parts of the change, as slack in ps.

=======================================  =========
Part                                     Change
=======================================  =========
Slew buffers on ``_27271_``                 -139.5
``load_slew13621`` off its logic            -121.3
Planned latency, queues' gated clocks         -5.8
Rest of the path                             +28.4
Total                                       -238.2
=======================================  =========

The total differs from the reports' -238.4 ps by rounding.

2 Method
========

The timing part of ``flow/mrl/report_place.tcl`` was run by the router on
copies of ``3_5_place_dp.odb``, ``3_4_place_resized.odb`` and
``3_3_place_gp.odb`` of each build, with ``3_place.sdc``, the slow libraries
and the slice view of that build, as the ``top_report`` macro sets them,
with at most 6 threads. It reproduces both figures::

   release 1.2  setup WNS -50.8 ps, TNS -77.8 ps
   release 1.3  setup WNS -117.0 ps, TNS -169.9 ps

The path was then reported with ``report_checks -from -to -format
full_clock_expanded`` and ``-through _43511_/A2`` or ``-through
_43511_/B2``, the nets with ``report_net``, and the instance locations and
net bounding boxes were read from the database.

3 Path
======

The following table lists the worst path of release 1.3 by stage. Cap is
the load of the stage's output net, length its bounding box and wire the
delay from the output to the next input.

==================  ====================  =============  ===  ====  ======  ====  ====
Instance            Cell                  Location (um)   FO   Cap  Length  Cell  Wire
                                                                fF      um    ps    ps
==================  ====================  =============  ===  ====  ======  ====  ====
queue 6 full flag   SDFHx1_ASAP7_75t_R    324.1, 149.0     1   0.5     0.1  71.1   0.0
``load_slew13495``  BUFx2_ASAP7_75t_R     323.7, 149.0     1   2.2     0.1  40.0   0.1
``load_slew13496``  BUFx12f_ASAP7_75t_R   322.8, 149.0     2  27.0   150.1  32.9  19.0
``load_slew13497``  BUFx2_ASAP7_75t_R     294.2, 149.3     1   5.9    30.3  62.7   3.4
``rebuffer7368``    BUFx3_ASAP7_75t_SL    324.6, 149.3     2   3.0     0.4  27.4   0.1
``rebuffer7369``    INVx4_ASAP7_75t_SL    324.3, 149.3     1   2.9     0.2   8.9   0.1
``rebuffer11916``   INVx5_ASAP7_75t_SL    323.9, 149.3     1  25.6   121.3  14.0  48.1
``rebuffer7367``    INVx8_ASAP7_75t_SL    323.5, 270.5     1   1.2     0.3  16.9   0.0
``rebuffer11915``   INVx2_ASAP7_75t_SL    323.3, 270.5     1   0.6     0.4   6.2   0.0
``_28743_``         OA22x2_ASAP7_75t_SL   322.6, 270.5     1   0.9     1.9  25.2   0.1
``_28744_``         OA332x2_ASAP7_75t_SL  320.7, 270.5     1   1.1     0.3  28.1   0.0
``_28745_``         AND2x4_ASAP7_75t_SL   321.4, 270.5     3   7.0    14.1  28.2   2.3
``rebuffer9851``    INVx6_ASAP7_75t_SL    335.5, 270.5     1   3.8     1.8   9.7   0.3
``rebuffer9849``    INVx6_ASAP7_75t_SL    337.6, 270.5     1   1.7     2.8   5.5   0.2
``rebuffer9850``    BUFx6f_ASAP7_75t_SL   340.5, 270.5     2   2.0     1.6  15.2   0.1
``rebuffer12219``   BUFx6f_ASAP7_75t_SL   342.5, 270.5     1  25.8   143.6  24.6  49.3
``_34099_``         AND3x4_ASAP7_75t_SL   364.8, 149.3     5   6.6     1.9  67.3   0.4
``_42470_``         AND2x4_ASAP7_75t_SL   366.7, 149.3     1   0.7     0.6  23.2   0.0
``rebuffer12241``   BUFx3_ASAP7_75t_SL    367.6, 149.3     1   1.2     0.1  17.9   0.0
``rebuffer12242``   BUFx6f_ASAP7_75t_SL   368.0, 149.3     3   2.6     1.0  16.3   0.1
``rebuffer12244``   BUFx3_ASAP7_75t_SL    369.0, 149.0     1   0.6     0.3  15.9   0.0
``_42481_``         AND3x1_ASAP7_75t_SL   369.3, 149.0     1   0.7     1.2  15.7   0.0
``load_slew13617``  BUFx2_ASAP7_75t_R     370.5, 148.8     1   2.3     0.7  33.5   0.1
``load_slew13618``  BUFx12f_ASAP7_75t_R   371.1, 148.5     3  10.4    51.1  31.0   8.7
``load_slew13621``  BUFx2_ASAP7_75t_R     421.7, 149.0     1   9.1    50.0  58.2   7.9
``_43511_``         AO33x2_ASAP7_75t_SL   371.5, 149.0     1   0.7     0.7  45.1   0.0
``load_slew13626``  BUFx3_ASAP7_75t_R     370.9, 148.8     1  21.8   122.4  60.3  39.7
``load_slew13627``  BUFx3_ASAP7_75t_R     370.3, 270.8     1  14.8    79.0  83.2  19.2
``load_slew13628``  BUFx6f_ASAP7_75t_R    293.1, 273.0     1   6.2    33.0  52.5   3.8
queue 7 full flag   SDFHx1_ASAP7_75t_R    323.7, 270.8                      34.2
==================  ====================  =============  ===  ====  ======  ====  ====

The last row gives the setup time. The report ends as follows::

                       534.1 1710.6   clock network delay (ideal)
                       -35.0 1675.6   clock uncertainty
                         0.0 1675.6   clock reconvergence pessimism
                             1675.6 ^ u_record_intake.g_queue[7].u_queue.u_fifo.full$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                       -34.2 1641.4   library setup time
                             1641.4   data required time
                             -1758.4   data arrival time
                             -117.0   slack (VIOLATED)

4 Before and after
==================

The following table compares the path to the same endpoint in both
releases, as delays in ps along the path. Release 1.2's worst branch enters
``_43511_`` at ``B2``, release 1.3's at ``A2``. In release 1.3 the ``B2``
branch reads +4.3 ps, and in release 1.2 the ``A2`` branch +182.1 ps.

=========================================  ============  ============  ========
Segment                                    Release 1.2   Release 1.3   Slack
=========================================  ============  ============  ========
Launch latency, late                       586.2         618.5
Capture latency, early                     507.6         534.1
Latency spread                             78.6          84.4          -5.8
Clock to output, queue 6 full flag         71.0          71.1          -0.1
Up to ``_28743_``, first crossing          286.9         279.9         +7.0
Up to ``_34099_``, second crossing         216.4         188.8         +27.6
Up to ``_43511_``                          169.4         296.4         -127.0
``_43511_`` to D pin, third crossing       123.8         303.7         -179.9
Setup time                                 74.1          34.2          +39.9
Slack                                      +121.4        -117.0        -238.4
=========================================  ============  ============  ========

The two nets that were buffered in release 1.3 read as follows at global
placement, where the repair decides on them.

====================  ===================  ===================
Net                   Release 1.2          Release 1.3
====================  ===================  ===================
``_27271_``           23.4 fF, 157.4 ps    35.5 fF, 228.5 ps
``_26200_``           14.4 fF, 182.0 ps    24.5 fF, 291.4 ps
``_43511_`` location  356.9, 191.2 um      371.5, 201.5 um
Flag 7 location       336.8, 225.0 um      324.1, 235.8 um
====================  ===================  ===================

After legalization release 1.2's ``_27271_`` spans 142.1 um with 25.1 fF
unbuffered and leaves 209.1 ps of slew at the flag, which explains its
higher setup time.

5 Not checked
=============

Why global placement puts the queues' logic over slice 2, and why release
1.3 put it further east, was not traced, and the inputs of the two global
placements were not compared. The slew limit that the repair applied was
not read out. No fix was tried, so the effect of a placement blockage over
the slices or of a second slew repair after legalization is unknown. The
other two failing endpoints of release 1.3 (count bit 2 of queue 7 at
-39.9 ps, from the same flag, and ``scan_out[68]`` at -12.9 ps, from slice
4) were not traced. Only the slow corner on the placement estimate was
read, and the path was not compared with the routed top or sign-off.
