..
   ============================================================================
   closure.rst  Closure of both levels on the 54% outline
   ============================================================================

====================================================
Run record: closure of both levels on the 54% outline
====================================================

The slice outline at 54% utilization, the lane fix of the one-group rate,
the fitted wire values and the clock latencies before the tree were merged
at commit 9940aa4. Both levels were built from it with ``make slice-final
slice-views top-gds`` at the pinned thread counts (slice 8, top 6) and
judged by whole sign-off runs. The slice passed at once (run S23). The
top's first judgement failed on one scan enable wire (run T26), which was
fixed at its cause in the flow, and the top rebuilt from placement passed
(run T27). Both passing runs wrote their figures with ``--record``.

1 Slice, run S23
================

``make slice-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on the build of
commit 9940aa4 ended as follows.

::

   PASS  ir           2 of 2 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 994 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are compared below with those of run S18 on the trial
outline.

=============================  ===============  ===============
Figure                         S18              S23
=============================  ===============  ===============
Die                            130.356 x 127.44 122.148 x 118.8
Utilization, final, no fill    46.9%            54.1%
Cells, synthesis / routed      14,875 / 17,138  14,998 / 17,385
Setup slack, SS (ps)           +219.5           +208.9
Hold slack, FF (ps)            +9.6             +12.6
Static drop, VDD / VSS         0.224%           0.222% / 0.224%
Power, workload (mW)           53.31            53.35
Clock insertion, SS (ps)       188.5 to 209.3   199.7 to 216.9
Mutants, all / control         90% / 85%        93.3% / 90%
Line and branch coverage       100% / 100%      100% / 100%
=============================  ===============  ===============

The final layout uses 54.1% of the core without fill, a tenth of a point
over the 54% aimed at, because the repair after the tree added cells. The
slice floorplan check judges the placed slice at 53.2% and passes.

2 Top, run T26: one scan enable wire
====================================

``signoff run signoff/mrl.toml --only parasitics,electrical,slack`` on the
top built from commit 9940aa4 failed one pin.

::

   FAIL  electrical   11 of 13 items passed, 127 s
         fail slew/func/SS: 1 pins over; worst load_slew19566/A 0.3872 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 129 s

The pin is the input of a repair buffer on the scan enable. The scan enable
tree puts each buffer at the centre of its loads, so its root stands near
the middle of the die (x = 389.6 um), while the port is on the east edge
(x = 556.4 um). The port's own buffer (BUFx2) then drove the 167 um between
them. The tree script now ends with a trunk buffer (BUFx12f) beside the
port, which drives that wire (commit 647e70e). The flow's log shows it::

   scan tree: port driver BUFx12f_ASAP7_75t_L at (556.36, 99.804) for 2 loads

The top was rebuilt from placement with ``make top-place top-gds``.

3 Top, run T27
==============

``signoff run signoff/mrl.toml -j 12 --record`` on the rebuilt top (commit
647e70e, with the slice of S23) ended as follows after 24 minutes.

::

   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are compared below with those of run T19 on the trial
outline. The clock insertion and flat timing rows come from the project's
checks on the same layout (``make check-clock check-flat-timing``).

=================================  ==================  ==================
Figure                             T19                 T27
=================================  ==================  ==================
Die (um)                           594 x 297           559.44 x 279.72
Cells, routed                      48,067              43,164
Setup slack, SS (ps)               +44.5               +146.4
Hold slack, FF (ps)                +18.3               +18.4
Static drop, VDD / VSS             1.685% (worst)      1.610% / 1.740%
Power, workload (mW)               433.7               433.7
clk insertion, SS (ps)             561.5 to 620.2      573.3 to 636.5
reg_clk insertion, SS (ps)         719.9 to 722.2      717.1 to 720.0
Flat timing, setup / hold (ps)     +50.3 / +13.9       +148.6 / +13.8
Mutants, all / control             96.7% / 95%         96.7% / 95%
=================================  ==================  ==================

Setup gained 102 ps, most of it from the router's crosstalk cures being off
on nets into and over the slices (run record of the top on the 54% slice).
The worst drop is within the top's 2.5%, with 98 VDD pads on the smaller
die where T19 had 120. The DRC deck ran on 314 of the die's 1,568 windows, as sign-off
samples them.

4 Release runs
==============

A fresh clone was made with an empty build folder, and both levels were
built in it with ``make slice-final slice-views top-gds`` at the pinned
thread counts. Its slice DEF and GDS and its top DEF and GDS are equal to
those of S23 and T27, byte for byte (``cmp``). The clone was then moved
forward to the commits that hold the recorded figures, which change no
input of the flow, and each level was judged by a whole run with
``--release`` (``make slice-signoff`` and ``make top-signoff`` with
``SIGNOFF_FLAGS=--release``). Both passed, and the record check found every
main figure within 2% of ``runs/signoff.csv``.

::

   SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mrl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` was then run in the same clone with the two whole runs left
out of its step list, since they had just run with ``--release``, so that it
rebuilt nothing and ran every project check. Its result is below.

::

   PASS slice-final 0 s
   PASS slice-views 0 s
   PASS top-gds 0 s
   check_floorplan: 32 passed, 0 failed
   PASS slice-floorplan-check 2 s
   PASS check-top-floorplan 0 s
   PASS check-slvt 1 s
   PASS check-clock-slice 0 s
   PASS check-clock 13 s
   PASS check-flat-timing 119 s
   PASS check-scan-slice 1 s
   PASS check-scan-top 5 s
   PASS check-x-control 1 s
   PASS check-x-control-netlist 2 s
   FAIL check-rc-fit 9 s
   FAIL check-stage-margins 6 s
   PASS check-cases 7 s
   mrl_slice: PASS
   mrl: PASS
   14 passed, 2 failed

``make handoff`` built the hand-off views in the same clone. Not run: a
single uninterrupted ``make signoff`` from the empty build folder, which
would have repeated the two whole runs.


The two failing steps are the flow figures, which stay in the pending list.
The top's stage margins on this layout are listed in the MRL specification,
section 10.6.
