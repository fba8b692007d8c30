..
   ============================================================================
   releases.rst  Releases of the block and the runs that judged them
   ============================================================================

========
Releases
========

A release is named by the commit whose files it holds. Its layouts are
built from a clean checkout of that commit with an empty build folder, and
judged there by whole sign-off runs recorded with ``--record``, by runs with
``--release`` on the same layouts, and by the project's checks. Documents,
run records and the pending list may follow in later commits, which change
no design file.

1 Release 1.0
=============

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit 4254d8e
Design files equal to          commit ddeb0ed
Recorded whole runs            S23 (slice, layouts of commit 9940aa4) and T27
                               (top, layouts of commit 647e70e)
Release runs                   S24 and T28, in a fresh clone of ddeb0ed, layouts
                               rebuilt byte-equal, SIGNOFF PASS at both levels
Project checks                 ``make signoff`` in that clone with the two whole
                               runs left out of its steps: 14 steps pass,
                               ``check-rc-fit`` and ``check-stage-margins`` fail
Record                         closure.rst
=============================  ==================================================

It was the first release. Both levels pass on the 54% slice outline. The
wire RC fit, the stage margins and the top's cell count (43,164 routed) stay
open.

2 Release 1.1
=============

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit f929cf8
Recorded whole runs            S25 (slice) and T40 (top), made by one
                               uninterrupted ``make signoff SIGNOFF_JOBS=12
                               SIGNOFF_FLAGS=--record`` from a clean checkout of
                               f929cf8 with an empty build folder, 85 minutes,
                               SIGNOFF PASS at both levels (28 and 29 checks)
Release runs                   S26 and T41 on the same layouts, with
                               ``--release``: S26 SIGNOFF PASS (29 checks,
                               record 23 of 23), T41 SIGNOFF PASS (30
                               checks, record 24 of 24)
Project checks                 in that ``make signoff``: 16 steps pass,
                               ``check-rc-fit`` (52.8%) and
                               ``check-stage-margins`` fail, as the pending list
                               states
Record                         top_hold_causes.rst, top_hold_fixes.rst
=============================  ==================================================

The changes from release 1.0 are in the top's flow only. The RTL, the
testbench, the constraints and the slice's layout are unchanged.

* The top's chains are stitched again by clock leaf once the tree stands
  (MRL specification, section 10.3).
* Each slice has a clock tap of its own, balanced against the top's
  registers, and the core clock aims 20 ps above its target in place of 40
  (section 10.1).
* Hold is padded to a margin only on the extracted top, and the repair there
  also mends slew and load with 20% of the limit to spare (section 10.2).
* ``make top-equiv`` proves the routed top equal to its RTL with scan held
  off, and ``make report-hold-buffers`` lists the top's hold buffers by path
  class.

The layouts of the release are byte-equal to those of run T39 (top) and
run S23 (slice). The main figures of the two releases are compared below.
Setup is at the slow corner and hold at the fast corner, at sign-off.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Top cells, routed                      43,164              36,129
Top hold buffers                       8,798               1,888
Top setup / hold                       +146.4 / +18.4 ps   +118.7 / +14.6 ps
Slice setup / hold                     +208.9 / +12.6 ps   +208.9 / +12.6 ps
Top stage margins, placement           230.5 ps            719.9 ps
Top stage margins, tree                240.9 ps            247.3 ps
Top stage margins, global route        229.0 ps            277.6 ps
Top stage margins, routed              24.3 ps             35.0 ps
Block power, workload                  433.7 mW            433.3 mW
Top drop, worse rail                   1.740%              1.740%
``clk`` insertion through the slices   573.3 to 636.5 ps   558.2 to 627.4 ps
Flat timing, ``func``, setup / hold    +148.6 / +13.8 ps   +117.9 / +13.8 ps
=====================================  ==================  ==================

Setup at the top fell by 27.7 ps, and its cause was not traced. The stage
margins grew for the two causes that the run record of the fixes gives.
Every figure but the stage margins, the wire RC fit and the top's cell
count meets its limit.

3 Release 1.2
=============

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit b34cc86
Recorded whole runs            S34 (slice) and T43 (top), made by one
                               uninterrupted ``make signoff SIGNOFF_JOBS=12
                               SIGNOFF_FLAGS=--record`` from a clean checkout of
                               b34cc86 with an empty build folder, 42 minutes,
                               SIGNOFF PASS at both levels (28 and 29 checks)
Release runs                   S35 and T45 on the same layouts, with
                               ``--release``: S35 SIGNOFF PASS (29 checks,
                               record 23 of 23), T45 SIGNOFF PASS (30
                               checks, record 24 of 24); T44 failed,
                               see below
Project checks                 in that ``make signoff``: 16 steps pass,
                               ``check-rc-fit`` (54.6%) and
                               ``check-stage-margins`` fail, as the pending list
                               states; ``make top-equiv`` then proved the routed
                               top equal to its RTL with scan held off
Record                         stage_margin_causes.rst, rc_causes.rst,
                               top_margin_fixes.rst, placement_wires.rst,
                               slice_margin_fixes.rst, combined_fixes.rst
=============================  ==================================================

The whole runs and the project checks of that ``make signoff`` ended as
follows::

   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL check-rc-fit 9 s
   FAIL check-stage-margins 8 s
   16 passed, 2 failed

The release runs ended as follows::

   SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 changes the flow of both levels at the causes of the stage
margins that the run record of the stage margin causes measured on release
1.1. The RTL, the testbench, the constraints and every limit are unchanged.

* The top's chains keep the flop at each scan port through the restitch by
  clock leaf, and placement reads the constraints again once the chains
  stand, so that every scan port has its own chain's clock (MRL
  specification, section 10.3).
* The top's hold need that the clock plan sets, on the input ports and from
  ``clk`` to ``reg_clk`` registers, is padded to 12 ps right after the
  tree's setup repair, and both hold repairs to a margin pad only the ends
  that miss it (section 10.2).
* The top's slew and load are repaired after the tree's setup repair.
* The slice's clock gates are put on their registers after placement, and
  cells on paths more than 100 ps above the worst slack keep their size
  through the repairs of the tree and the global route (sections 10.1 and
  10.2).
* ``make report-margin-causes``, ``make report-rc-causes`` and ``make
  placement-rc`` report the causes of the two flow figures.

The first release run of the top, T44, ran beside S35 and failed two
checks, because S35 had emptied the slice's sign-off folder, which the top's
run reads for the slice's own verdict and power::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mrl_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       23 of 24 items passed, 0 s
           fail power_mw: 6.6047, recorded as 433.12 (within 8.66)

T45 repeated it on the same layouts once S35 had finished. A top run must
not start before the slice's run that it reads has ended.

The layouts of the release are byte-equal to those of runs I4 (top) and Q6
(slice). The main figures of the two releases are compared below. Setup is
at the slow corner and hold at the fast corner, at sign-off.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
Top cells, routed                      36,129              35,505
Top hold buffers                       1,888               1,532
Slice cells, routed                    17,385              17,494
Top setup / hold                       +118.7 / +14.6 ps   +146.2 / +6.2 ps
Slice setup / hold                     +208.9 / +12.6 ps   +178.9 / +13.1 ps
Slice stage margins, placement         54.1 ps             45.3 ps
Slice stage margins, tree              28.1 ps             20.1 ps
Slice stage margins, global route      13.9 ps             19.4 ps
Slice stage margins, routed            1.4 ps              6.1 ps
Top stage margins, placement           719.9 ps            238.6 ps
Top stage margins, tree                247.3 ps            86.6 ps
Top stage margins, global route        277.6 ps            54.9 ps
Top stage margins, routed              35.0 ps             29.1 ps
Placed top, worst setup                -245.9 ps           -50.8 ps
Wire RC fit, both levels               52.8%               54.6%
Block power, workload                  433.3 mW            433.1 mW
Top drop, worse rail                   1.740%              1.738%
Slice drop, worse rail                 0.224%              0.302%
``clk`` insertion through the slices   558.2 to 627.4 ps   553.0 to 622.0 ps
Flat timing, ``func``, setup / hold    +117.9 / +13.8 ps   +131.4 / +9.3 ps
=====================================  ==================  ==================

The top's setup fell by 27.7 ps from release 1.0 to 1.1 on one path whose
cells kept slower thresholds after the tree (run record of the stage margin
causes), and release 1.2 gains 27.5 ps of it back. The slice's setup falls
by 30.0 ps with the held cells and the moved clock gates, and the slice's
tree is one level shallower (184 leaf buffers against 231, run record of
the slice's placement margin); which of the two costs the setup was not traced. The top's hold at
sign-off falls to +6.2 ps, since the hold repairs no longer pad ends that
meet their margin. The stage margins and the wire RC fit stay in the pending
list with their causes, and every other figure meets its limit.

4 Release 1.3
=============

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit e92615c
Recorded whole runs            S37 (slice) and T47 (top), made by one
                               uninterrupted ``make signoff SIGNOFF_JOBS=12
                               SIGNOFF_FLAGS=--record`` from a clean checkout of
                               e92615c with an empty build folder, 46 minutes,
                               SIGNOFF PASS at both levels (28 and 29 checks)
Release runs                   S38 and T48 on the same layouts, with
                               ``--release``, T48 started after S38 had ended:
                               S38 SIGNOFF PASS (29 checks, record 23 of 23),
                               T48 SIGNOFF PASS (30 checks, record 24 of 24)
Project checks                 in that ``make signoff``: 17 of 21 steps pass,
                               ``check-rc-fit`` (54.3%),
                               ``check-stage-margins``,
                               ``check-clock-plan-slice`` and
                               ``check-clock-plan-top`` fail, as the pending
                               list states; ``make top-equiv`` then proved the
                               routed top equal to its RTL with scan held off
Record                         top_hold_gap.rst, slice_clock_plan.rst,
                               top_clock_plan.rst, wire_causes.rst
=============================  ==================================================

The whole runs and the project checks of that ``make signoff`` ended as
follows::

   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL check-rc-fit 9 s
   FAIL check-stage-margins 7 s
   PASS check-hold-gap 7 s
   FAIL check-clock-plan-slice 44 s
   FAIL check-clock-plan-top 35 s
   PASS check-cases 76 s
   17 passed, 4 failed

The release runs ended as follows::

   SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 removes the causes of the stage margins that release 1.2 left,
and the gap between the flow's and sign-off's hold at the top. The RTL, the
testbench, the port budgets, the uncertainty, the derates and every limit
are unchanged.

* Every routed level is extracted by the extractor that sign-off runs, from
  a DEF of the layout, for the top's routed repair, the final reports, the
  slice's views and the hand-off SPEF. The router's own extractor read
  other capacitance and put the flow's routed hold of the top up to 10.9 ps
  above sign-off's. The routed repair keeps the drivers of wires over 50 um
  at their size while it pads hold, and pads to 8 ps instead of 12 ps (MRL
  specification, sections 9.5 and 10.2, run record of the routed hold
  against sign-off).
* The planned clock latencies are measured on a routed layout by ``make
  clock-plan-slice`` and ``make clock-plan-top`` into generated files that
  the pre-tree constraints read, per trunk tap at the top, and
  ``check-clock-plan-slice`` and ``check-clock-plan-top`` compare them with
  the routed trees (section 10.5).
* The hold needs that the clock plan sets before any tree are padded where
  placement times them: the top's ports and ``clk`` to ``reg_clk`` paths
  after legalization, the slice's input ports and SRAM inputs after
  resizing. The repairs after the tree and the global route repair setup
  first and then hold only on the ends that miss the margin, the top's swap
  no thresholds, and a top clock gate is moved onto its registers' tap
  (sections 10.1 and 10.2).
* ``make report-wire-causes`` lists the nets behind the wire-estimate
  margins (run record of the wire-estimate causes). Timing the tree's
  repair on a global route was tried and not taken (runs W1 and W2).

Two builds of the merged flow came before the release. J1 was built from
commit 4fac8a8 with the latencies of release 1.2 (top) and R4 (slice). J2
was built with latencies measured on J1, and its trees moved again by up to
10.0 ps in the slice and 38.7 ps at the top, with higher margins, so the
values of J1 are kept (commit 6afd6ce). Both were judged by partial
sign-off runs (``--only slack,electrical``) and the project's checks.

=====================================  ==================  ==================
Figure                                 J1                  J2
=====================================  ==================  ==================
Slice stage margins, place / tree /    18.7 / 9.8 /        73.7 / 11.5 /
global route / routed                  35.8 / 0.2 ps       13.8 / 0.1 ps
Top stage margins, place / tree /      167.9 / 133.0 /     262.1 / 142.5 /
global route / routed                  61.5 / 3.0 ps       68.8 / 4.7 ps
Slice setup / hold                     +182.7 / +13.8 ps   +141.7 / +14.2 ps
Top setup / hold                       +138.0 / +8.2 ps    +122.7 / +8.4 ps
Top cells, routed                      34,966              34,824
Clock plan, slice / top, largest       10.7 / 23.6 ps      10.0 / 38.7 ps
difference
=====================================  ==================  ==================

The first ``make signoff`` of the release, from a clean checkout of commit
6afd6ce, passed both whole runs (S36 and T46, SIGNOFF PASS with 28 and 29
checks) and failed ``check-cases``: two bad inputs passed on the new
layouts. The values of run S18 lie within 5 ps of the rebuilt slice's tree,
which arrives about 10 ps later than that of release 1.2, and the empty
path list of the margin causes found nothing to classify, since the slice
has no placement endpoint over the margin. Commit e92615c replaces them
with the slice's measured values plus 30 ps and runs the empty list on the
top's placement. The release's layouts were built again from e92615c, and
their DEF and GDS are byte-equal at both levels to those of S36 and T46.
Those match J1 in cell counts and the flow's routed slacks, and J1's
layouts were not kept to be compared byte for byte.

``make report-margin-causes`` sorts the endpoints over 35.3 ps on the
release layouts by the dominant cause of their optimism, with the worst
optimism in ps (release 1.2 in the run record of the combined fixes,
section 4)::

   class                                  3_place           4_cts         5_1_grt
   slice: wire estimate                         -               -        3 / 35.8
   top:   hold buffers, 4_cts            13 / 104.8               -               -
   top:   hold buffers, 5_1_grt          15 / 102.6      17 / 133.0               -
   top:   repair buffers, 4_cts          27 / 122.0               -               -
   top:   repair buffers, 5_1_grt          1 / 74.6               -               -
   top:   resizing or Vt swap            16 / 167.9               -               -
   top:   rewired                        23 / 163.4               -               -
   top:   wire estimate                  48 / 120.8       35 / 71.8        5 / 61.5

Hold buffers lead 28 endpoints at the top's placement, against 125 in
release 1.2, and the clock estimate leads none. The tree stage's worst
endpoints carry hold buffers that the global route adds, the rest of the
tree and every endpoint at the global route are wire estimates, and so are
the slice's three.

The main figures of the two releases are compared below. Setup is at the
slow corner and hold at the fast corner, at sign-off.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 1.3
=====================================  ==================  ==================
Top cells, routed                      35,505              34,966
Top hold buffers                       1,532               756
Slice cells, routed                    17,494              17,713
Slice hold buffers                     962                 1,153
Top setup / hold                       +146.2 / +6.2 ps    +138.0 / +8.2 ps
Slice setup / hold                     +178.9 / +13.1 ps   +182.7 / +13.8 ps
Slice stage margins, placement         45.3 ps             18.7 ps
Slice stage margins, tree              20.1 ps             9.8 ps
Slice stage margins, global route      19.4 ps             35.8 ps
Slice stage margins, routed            6.1 ps              0.2 ps
Top stage margins, placement           238.6 ps            167.9 ps
Top stage margins, tree                86.6 ps             133.0 ps
Top stage margins, global route        54.9 ps             61.5 ps
Top stage margins, routed              29.1 ps             3.0 ps
Hold gap, flow less sign-off, largest  10.9 ps             0.2 ps
Placed top, worst setup                -50.8 ps            -117.0 ps
Wire RC fit, both levels               54.6%               54.3%
Block power, workload                  433.1 mW            433.2 mW
Top drop, worse rail                   1.738%              1.739%
Slice drop, worse rail                 0.302%              0.301%
``clk`` insertion through the slices   553.0 to 622.0 ps   563.6 to 622.6 ps
Flat timing, ``func``, setup / hold    +131.4 / +9.3 ps    +130.2 / +8.2 ps
=====================================  ==================  ==================

The top's setup falls by 8.2 ps and the placed top by 66.2 ps, and the
slice's global route misses the margin by 0.5 ps. The slice holds 191 more
hold buffers, which its placement padding puts on SRAM inputs that the
tree's repair alone padded less often. These are the trades of the release,
and each stands in the pending list or the README's open items. The
placed top was read by ``make top-report`` on a clone of commit 6afd6ce
whose final layouts are byte-equal to the release's.

5 Release 1.4
=============

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit 4c04d74
Product                        the top with ECO 1 over the slices of release 1.3
Recorded whole runs            S39 (slice), T49 (frozen top) and E4 (top with
                               ECO 1), made by one uninterrupted ``make signoff
                               SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a
                               clean checkout of 4c04d74 with an empty build
                               folder, 85 minutes, SIGNOFF PASS in all three
                               (28, 29 and 30 checks)
Release runs                   S40, T50 and E5 on the same layouts, with
                               ``--release``, one after the other: S40
                               SIGNOFF PASS (29 checks, record 23 of 23), T50
                               SIGNOFF PASS (30 checks, record 24 of 24), E5
                               SIGNOFF PASS (31 checks, record 24 of 24)
Project checks                 in that ``make signoff``: 20 of 24 steps pass,
                               ``check-rc-fit``,
                               ``check-stage-margins``,
                               ``check-clock-plan-slice`` and
                               ``check-clock-plan-top`` fail as in release
                               1.3 and as the pending list states;
                               ``make eco1-checks`` passes all seven of the
                               top's checks on the top with ECO 1
Hand-off                       ``make handoff`` in that clone, from S39 and E4,
                               and ``make handoff HANDOFF_RELEASE=1.3``
Record                         eco1.rst, placed_top_trace.rst
=============================  ==================================================

The whole runs and the project checks of that ``make signoff`` ended as
follows::

   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL check-rc-fit 17 s
   FAIL check-stage-margins 13 s
   PASS check-hold-gap 10 s
   FAIL check-clock-plan-slice 53 s
   FAIL check-clock-plan-top 40 s
   PASS check-cases 110 s
   PASS eco1-gds 106 s
   SIGNOFF PASS mrl_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS eco1-signoff 1720 s
   PASS eco1-checks 206 s
   20 passed, 4 failed

The release runs ended as follows::

   SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrl_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4 is the first functional ECO of the block. Its RTL, model and
testbench changes are patches in ``eco/`` that make applies to a copy, and
its layout is a series of scripted stages on the routed top of release 1.3
(run record of ECO 1). The frozen slice and top of that ``make signoff`` are
byte-equal to those of runs S37 and T47 (DEF, GDS and netlist), and the top
with ECO 1 is byte-equal to that of run E2. The slice's and the frozen top's
configurations, limits and scripts are those of release 1.3.

=====================================  ==================  ==================
Figure                                 Release 1.3 (T47)   Release 1.4 (E4)
=====================================  ==================  ==================
Top setup / hold                       +138.0 / +8.2 ps    +104.2 / +8.2 ps
Cells added / removed / resized        n/a                 756 / 83 / 13
Cells moved / nets rerouted            n/a                 0 / 1,663
Routed top cells                       34,966              35,639
Top flops on chains, longest chain     37,183, 341         37,251, 378
``clk`` insertion through the slices   563.6 to 622.6 ps   564.2 to 622.6 ps
``reg_clk`` insertion                  720.3 to 723.3 ps   720.3 to 743.5 ps
Flat timing, ``func``, setup / hold    +130.2 / +8.2 ps    +128.4 / +8.2 ps
Hold gap, flow less sign-off, largest  0.2 ps              0.1 ps
Block power, workload                  433.2 mW            433.3 mW
Top drop, worse rail                   1.739%              1.739%
Testbench runs                         11                  12
=====================================  ==================  ==================

The placed top's worst path of release 1.3 was traced for this release and
left as it was (run record of the placed top's worst path): global placement
leaves queue 6's and queue 7's full-flag logic over slice 2, the slew repair
after it buffers two nets whose estimates lead round the slice, and
legalization moves the logic into strips 121.8 um apart while the buffers
stay, so three slew buffers on the last net cost 139.5 ps and one buffer
placed 50 um from its gate 121.3 ps.

6 Release 1.5
=============

Release 1.5 adds the 935 MHz speed grade of release 1.4 (MRL specification,
section 14, run record of the 935 MHz grade) beside the 850 MHz block of
release 1.4, whose files and layouts it keeps.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit 087e785
Product                        release 1.4 (the top with ECO 1 over the slices
                               of release 1.3) and its 935 MHz grade
Recorded whole runs            S41 (slice), T51 (frozen top), E6 (top with ECO
                               1), K6 (grade's slice) and H7 (grade's top),
                               made by one uninterrupted ``make signoff
                               SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a
                               clean checkout of 087e785 with an empty build
                               folder, 138 minutes
Release runs                   K7, H8, S42 and E7 on the same layouts, with
                               ``--release``, one after the other in that clone:
                               K7 SIGNOFF PASS (29 checks, record 23 of 23), H8
                               SIGNOFF PASS (30 checks, record 24 of 24), S42
                               SIGNOFF PASS (29 checks, record 23 of 23), E7
                               SIGNOFF PASS (31 checks, record 24 of 24); the
                               release run of the frozen top ``mrl``, T52, did
                               not fit into that session and was made in the
                               next on the same build: SIGNOFF PASS (30 checks,
                               record 24 of 24, 27 minutes)
Project checks                 in that ``make signoff``: 25 of 30 steps pass,
                               ``check-rc-fit``, ``check-stage-margins``,
                               ``check-clock-plan-slice`` and
                               ``check-clock-plan-top`` fail on release 1.4 as
                               before, and ``grade-checks`` fails 3 of its 15
                               checks (RC fit, stage margins, the top's clock
                               plan), as the pending list states
Layouts                        release 1.4's slice, frozen top and top with
                               ECO 1 byte-equal to S39, T49 and E4 (DEF, GDS
                               and netlist); the grade's slice and top
                               byte-equal to K4 and H5
Record                         grade_935.rst
=============================  ==================================================

The whole runs of that ``make signoff`` ended as follows::

   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrl_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mrl_slice_935: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrl_935: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   25 passed, 5 failed

The release runs ended as follows::

   SIGNOFF PASS mrl_slice_935: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrl_935: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrl_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mrl: 30 passed; not applicable: frozen, antenna, rebuilt, faults


The grade's figures are compared with release 1.4 in the run record of the
935 MHz grade, section 3.

7 Release 1.6
=============

Release 1.6 feeds the top from the chip's flip-chip bump array and changes
the top's M8 and M9 straps for it (run record of the top IR drop on a
flip-chip array).

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit f1375f4, with the frozen list of ECO 1
                               from commit 0a32440
Recorded whole runs            S44 (slice), T56 (frozen top), E13 and E14 (top
                               with ECO 1) and K9 (grade's slice), from one
                               ``make signoff SIGNOFF_JOBS=12
                               SIGNOFF_FLAGS=--record`` from a clean checkout
                               of f1375f4 with an empty build folder, 94
                               minutes; H9 (grade's top) on the same build
Verdicts                       S44 and K9 SIGNOFF PASS; T56 and E14 SIGNOFF
                               OPEN (static drop); E13 failed its frozen
                               check; H9 SIGNOFF FAIL (one pin over the slew
                               limit, drop open)
Project checks                 24 of 31 steps pass
Record                         top_ir_bumps.rst
=============================  ==================================================

8 Release 1.7
=============

Release 1.7 routes the top's M7 signal wires with a free track beside them
and measures the top's wire values and planned latencies again (run record
of the top wire fit).

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit abf7441 (ECO 1 as amended there), with the
                               frozen top, slices and grade of commit ea94667
Recorded whole runs            S45 (slice), T57 (frozen top), E15 (top with ECO
                               1), K10 (grade's slice) from one ``make signoff
                               SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a
                               clean checkout of ea94667 with an empty build
                               folder; H10 (grade's top) on the same build, run
                               on its own after the make target's guard refused
                               it beside E16; E16 (top with ECO 1 of abf7441) in
                               a clone of abf7441 on the frozen top of T57
Verdicts                       S45 and K10 SIGNOFF PASS; T57, E16 and H10
                               SIGNOFF OPEN (static drop); E15 SIGNOFF FAIL
                               (clock slew of a new flop of ECO 1)
Project checks                 24 of 31 steps of that ``make
                               signoff`` pass; ``grade-checks`` ran before H10 and failed, and passes 11 of its 15 checks after it (the top's clock insertion, 646.6 ps against 645 ps, fails besides the three listed misses)
Record                         top_wire_fit.rst
=============================  ==================================================

9 Release 1.8
=============

Release 1.8 trims the delay runs of the top's clock tree to a few ps, gives
the 935 MHz grade planned latencies of its own and measures both plans on
builds of this flow (run record of the top tree trim).

=============================  ==================================================
Item                           Value
=============================  ==================================================
Files                          commit 11fea00
Recorded whole runs            S46 (slice), T58 (frozen top), E17 (top with ECO
                               1), K11 (grade's slice) and H11 (grade's top),
                               all from one ``make signoff SIGNOFF_JOBS=12
                               SIGNOFF_FLAGS=--record`` from a clean checkout of
                               11fea00 with an empty build folder
Verdicts                       S46 and K11 SIGNOFF PASS; T58, E17 and H11
                               SIGNOFF OPEN (static drop)
Project checks                 26 of 31 steps of that ``make signoff`` pass, in
                               125 minutes; ``check-rc-fit``,
                               ``check-stage-margins``,
                               ``check-clock-plan-slice``,
                               ``check-clock-plan-top`` and ``grade-checks``
                               (12 of 15) fail as ``signoff/pending`` lists
                               them
Record                         top_tree_trim.rst
=============================  ==================================================
