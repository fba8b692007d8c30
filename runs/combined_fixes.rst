..
   ============================================================================
   combined_fixes.rst  Stage margin fixes combined, runs I1 to I4
   ============================================================================

==========================================
Run record: stage margin fixes combined
==========================================

The fixes of the top's scan ports and hold plan (run U3), the slew and load
repair after the tree (run P4), the placement wire value taken from the
global route (run P2) and the slice's placement margin fix (run Q6) were
each judged alone on the layouts of release 1.1. Runs I1 to I4 combined
them to choose the flow of release 1.2. Each rebuilt the top from its
floorplan with the pinned six threads, from the synthesized netlist of
release 1.1, and I3 and I4 on the slice of Q6 with its new views. Every
layout was judged by ``signoff run signoff/mrl.toml -j 5 --only
slack,electrical`` (and the slice of Q6 by ``signoff/mrl_slice.toml``), by
``make check-stage-margins`` against those runs, and by ``make top-report``
for the placed top with the planned clock latencies.

1 Runs
======

The fixes of each run are listed below.

===  ==========================================================  ===========
Run  Fixes                                                       Slice
===  ==========================================================  ===========
I1   U3, slew and load repair after the tree, placement value    release 1.1
I2   U3, slew and load repair after the tree                     release 1.1
I3   U3, slew and load repair after the tree, placement value    Q6
I4   U3, slew and load repair after the tree                     Q6
===  ==========================================================  ===========

2 Figures
=========

The top's figures are compared below with those of release 1.1 (build of
run T40) and of U3. Stage margins are the largest optimism in ps and the
endpoints over 35.3 ps. Sign-off setup is at the slow corner and hold at
the fast corner, from each run's partial sign-off.

================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                            T40          U3           I1           I2           I3           I4
================================  ===========  ===========  ===========  ===========  ===========  ===========
Placement (ps / over)             719.9 / 235  191.5 / 270  293.4 / 246  213.8 / 318  230.0 / 433  238.6 / 209
Tree (ps / over)                  247.3 / 174  105.9 / 323  137.3 / 295  111.4 / 147  143.8 / 151  86.6 / 98
Global route (ps / over)          277.6 / 83   72.4 / 22    62.5 / 19    57.6 / 19    129.4 / 8    54.9 / 17
Routed (ps / over)                35.0 / 0     25.7 / 0     22.8 / 0     15.7 / 0     20.2 / 0     29.1 / 0
Placed top, worst setup (ps)      -245.9       -103.3       -34.8        -103.3       -19.6        -50.8
Routed cells                      36,129       35,272       34,053       35,168       33,859       35,505
Sign-off setup (ps)               +118.7       +147.2       +105.9       +144.6       +93.4        +146.2
Sign-off hold (ps)                +14.6        +6.2         +4.2         +7.6         -6.5         +6.2
================================  ===========  ===========  ===========  ===========  ===========  ===========

The placement value cut the routed top by 1,100 to 1,650 cells and
improved the placed top, but placement then read more setup slack than
sign-off, and in I3 hold failed at sign-off. I4 has the lowest margins
after the tree and at global routing, meets the placed top's target of
-59 ps, and keeps setup, so its flow is that of release 1.2. Its top holds
1,532 hold buffers (``make report-hold-buffers``), 1,145 of them added at
the tree, against 1,888 in release 1.1.

3 Hold in I3
============

I3 failed hold at sign-off on the output skid buffer of response channel
0, from ``skid_data[42]`` to ``main_data[42]``, whose gates hang on the
taps of the centre and the south strip of column 1 (82 ps apart)::

   Startpoint: u_response_xbar.g_channel[0].u_output.skid_data[42]$_DFF_P_
   Endpoint: u_response_xbar.g_channel[0].u_output.main_data[42]$_DFF_P_
     0.0571    0.2812 ^ clk_tap1_south/Y (BUFx12f_ASAP7_75t_L)
                        -0.0270    0.3808   clock reconvergence pessimism
                                   -0.0065   slack (VIOLATED)

The flow's final report read this path at +12.1 ps, the margin of the
repair on the extracted top, with the capture clock 24.1 ps earlier
(``clk_tap1_south`` 46.7 ps against 57.1 ps) and the launch clock 6.0 ps
earlier than sign-off. Both extractions use the same rules and via
resistances, and the cause of the difference was not traced. In the other
runs sign-off read the top's hold 4 to 8 ps below the flow's 12 ps, so the
margin was left at 12 ps, and a layout with a larger gap fails sign-off
rather than passing unseen.

4 Causes on the release layout
==============================

``make report-margin-causes`` was run on the build of I4, whose layouts
are byte-equal to those of release 1.2 (runs S34 and T43), against the
partial sign-off runs of I4 and Q6. The endpoints over 35.3 ps are counted
below by the dominant cause of their optimism, with the worst optimism in
ps. The slice has none over after placement::

   class                                  3_place           4_cts         5_1_grt
   slice: hold buffers, 4_cts            4 / 45.3               -               -
   slice: rewired                        1 / 39.2               -               -
   top:   clock estimate                 1 / 60.4               -               -
   top:   hold buffers, 4_cts           82 / 238.6              -               -
   top:   hold buffers, 5_1_grt         43 / 126.1      54 / 57.6               -
   top:   repair buffers, 4_cts         32 / 194.3              -               -
   top:   resizing or Vt swap           27 / 210.2              -               -
   top:   rewired                       11 / 148.1              -               -
   top:   wire estimate                 13 / 128.9      44 / 86.6       17 / 54.9

Chain order, which led release 1.1 at placement with 719.9 ps, is gone. At
placement the top's endpoints over the margin now carry hold buffers that
the tree adds for the clock plan and the global route adds after it, and
cells that the tree's repair adds or resizes. After the tree the worst are
wire estimates, and every endpoint over the margin at global routing is
one. The slice's five are input port paths padded for hold at the tree and
an SRAM address input rewired there.

5 Not run
=========

Power, clock insertion, flat timing, IR drop and whole sign-off runs were
not run on I1 to I4. The flow of I4 was built again from a clean checkout
for release 1.2, and its whole runs are in the run record of the releases.
