..
   ============================================================================
   top_hold_gap.rst  Routed hold of the flow against sign-off, runs X1 to X3
   ============================================================================

====================================================
Run record: routed hold of the flow against sign-off
====================================================

In release 1.2 sign-off read the top's hold 4 to 8 ps below the flow's
final report, and on the trial layout of run I3 18.6 ps below it, where it
failed. The routed repair kept a hold margin of 12 ps for that gap. The
gap was traced to the extraction, fixed there, and the margin of the
routed repair was then set from the gap that remains.

1 Cause
=======

The routed top of release 1.2 (layouts of run T43) was timed at the fast
corner in four sessions, by hand in a scratch folder, with sign-off's
libraries, the slice's fast view and the functional constraints. Only the
parasitics and the number of corners loaded were changed. The scripts of
these four sessions are not committed. The committed check of section 3
repeats the first and the last row.

===========================================  ======================  ==========
Session                                      Parasitics              Worst hold
===========================================  ======================  ==========
fast corner alone, as sign-off times it      sign-off's extraction   +6.2 ps
fast corner alone                            the flow's extraction   +12.1 ps
slow and fast corner, as the flow times it   the flow's extraction   +12.1 ps
slow and fast corner                         sign-off's extraction   +6.0 ps
===========================================  ======================  ==========

The corners loaded, and with them the reference registers of the port
budgets, move hold by at most 0.2 ps. The parasitics move it by 6 ps. The
flow's extraction came from the place-and-route tool's own extractor, and
sign-off's from OpenROAD's, with the same rules file and the same cut
resistances (17.2, 11.8, 8.2 and 6.3 ohms a cut, which both sessions
hold). Their resistances agree within 1%, but the tool's extractor reads
other ground and coupling capacitance on many nets. Total capacitance of
three nets of the worst hold paths, from the two files:

========================  ===============  ===============
Net                       Flow (fF)        Sign-off (fF)
========================  ===============  ===============
``rec_tdata[7]``          6.476            4.739
``clk_tap1_south_net``    13.024           13.299
``clk_trunk_middle_net``  21.556           22.583
========================  ===============  ===============

The tool's extractor kept the same capacitance with a coupling threshold of
0.1 fF, a coupling reach of 10 tracks, a context of 5 layers, resistance
from the LEF or couplings listed by pairs. OpenROAD's extractor run on a
DEF of the same layout gave sign-off's capacitance on every net compared.
So the flow's routed repair, its final report and the slice's timing views
read parasitics that sign-off never reads. The 10.4 ps earlier capture
clock of run I3 at ``clk_tap1_south`` is of the same kind, on the clock
nets at the fast corner. I3 itself was not rebuilt.

2 Fix
=====

Every extracted file of the flow now comes from OpenROAD's extractor, run
on a DEF of the layout with the rules and cut resistances of the flow's
session (``flow/extraction.tcl``, ``flow/rcx.tcl``): the two extractions of
the top's routed repair, the top's and the slice's final files, and with
them the slice's timing views and the hand-off SPEF. The slice's layout is
unchanged by it (its DEF is byte-equal to that of run S34), and its views
changed.

The first layout built so (run X1) failed sign-off's slew limit on four
pins, up to 0.4216 ns against 0.32 ns. With extraction equal to
sign-off's, the routed repair found hold at +0.8 ps instead of +6.1 ps and
mended more. Among its moves it put the smallest hold buffer in place of a
buffer that drives a 127 um wire, and slew and load repair did not mend
that again. The routed repair now keeps every driver of a wire over 50 um
at its size while hold is repaired (3,313 drivers), and X2 passed.

With a gap of at most 1.7 ps left, the routed repair's hold margin went
from 12 to 8 ps, so that hold at sign-off stays above the 6.2 ps of release
1.2 (run X3).

3 Gap before and after
======================

``make check-hold-gap`` times the flow's routed top with the flow's own
extracted file as sign-off times it, and compares it with sign-off's hold
on the worst 100 endpoints of either side. It fails when any gap reaches
the routed repair's hold margin, so that no layout can pass or fail
sign-off by chance of the gap. Its bad-input case
``hold_gap_slow_data`` reads every early path 30% slow, and the check
fails on it (192 endpoints over the margin).

================================  ====================  ====================  ====================  ====================
Figure                            Release 1.2 (T43)     T43, sign-off SPEF    X3                    Release 1.3 (T47)
================================  ====================  ====================  ====================  ====================
Endpoints compared                118                   101                   103                   102
Largest gap (ps)                  10.9                  0.0                   1.7                   0.2
Mean gap (ps)                     1.3                   -0.1                  0.1                   0.0
Smallest gap (ps)                 -2.0                  -0.6                  -0.4                  -0.4
Routed repair's hold margin       12 ps                 12 ps                 8 ps                  8 ps
Hold at sign-off (ps)             +6.2                  +6.2                  +8.2                  +8.2
================================  ====================  ====================  ====================  ====================

The release column is ``check-hold-gap`` in the ``make signoff`` of release
1.3, whose top also carries the clock plan fixes. The second column is the
layout of T43 timed with sign-off's own file in
place of the flow's (``GAP_SPEF``), which leaves the timer alone as the
difference. The largest gaps before the fix were the input ports of the
record stream and an output skid buffer::

    sign-off      flow       gap  endpoint
        15.3      26.1      10.9  u_response_xbar.g_channel[0].u_output.main_data[4]$_DFF_P_/D
         6.2      16.8      10.6  u_record_intake.u_stream.main_data[7]$_DFF_P_/D

After it, the two largest are a slice scan input and one input port path,
where the timer picks its reference register of the port budgets a little
differently::

    sign-off      flow       gap  endpoint
        14.1      15.8       1.7  u_slice7/scan_in[6]
        13.5      15.0       1.5  u_record_intake.u_stream.main_data[32]$_DFF_P_/D

4 Runs
======

Each run rebuilt the top from its floorplan with the pinned six threads,
on the slice of release 1.2 with its views written from the new
extraction, and was judged by ``signoff run signoff/mrl.toml --only
slack,electrical``.

===  ====================================  ==========  =========  ========  ==========
Run  Change                                Setup (ps)  Hold (ps)  Cells     Verdict
===  ====================================  ==========  =========  ========  ==========
X1   sign-off's extractor, margin 12 ps    +137.3      +11.9      35,606    FAIL, slew
X2   X1, long-wire drivers kept            +137.3      +11.9      35,606    PARTIAL
X3   X2, margin 8 ps                       +134.9      +8.2       35,499    PARTIAL
===  ====================================  ==========  =========  ========  ==========

Setup at sign-off fell from +146.2 to +134.9 ps. The worst setup path of
X3 runs inside the top's counters, and the top's repairs took other
choices with the slice's new views and the new routed parasitics. The
trade is stated: hold rises from +6.2 to +8.2 ps at a smaller margin, and
the flow's routed timing is now sign-off's.

5 Not run
=========

Power, clock insertion, flat timing, IR drop and whole sign-off runs were
not run on X1 to X3. The slice's own flow has no repair on extracted
parasitics, so its gap was not measured.
