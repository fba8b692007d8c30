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
