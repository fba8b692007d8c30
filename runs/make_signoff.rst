..
   ============================================================================
   make_signoff.rst  Whole rebuild and sign-off by make signoff
   ============================================================================

===================================================
Run record: rebuild and sign-off of commit 2ddba31
===================================================

``make signoff SIGNOFF_JOBS=8`` was run once on a clean checkout of commit
2ddba31 with an empty build folder. It built the slice to its GDS and views,
built the top to its GDS, ran a whole sign-off run of each level and then
every project check. It took 58 minutes. The slice of this rebuild (run S20)
is equal to that of run S18 to the byte in its DEF, and the top (run T20)
equal to that of T19, since each level's flow runs at its pinned thread
count. Both sign-off runs passed, and their record checks found every main
figure within 2% of ``runs/signoff.csv``.

::

   SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The steps and their results are listed below.

========================  =======  =========  ==========================================
Step                      Result   Time (s)   Note
========================  =======  =========  ==========================================
slice-final               PASS     43
slice-views               PASS     5
top-gds                   PASS     111
slice-signoff             PASS     732        record 19 of 19
top-signoff               PASS     2,409      record 20 of 20
slice-floorplan-check     PASS     2          placed slice, 32 items
check-top-floorplan       PASS     1
check-slvt                PASS     0
check-clock-slice         PASS     1
check-clock               PASS     17
check-flat-timing         PASS     149        both modes, both corners
check-scan-slice          PASS     2
check-scan-top            PASS     6
check-x-control           PASS     1
check-x-control-netlist   PASS     2
check-rc-fit              FAIL     6          flow figure missed (flow_figures.rst)
check-stage-margins       FAIL     7          flow figure missed (flow_figures.rst)
check-cases               PASS     8          every bad input failed
========================  =======  =========  ==========================================

The two failures are the flow figures of the requirements, which are the
next work. The testbench changes after this commit (172f4d1 to c0d3a7e) add
checks only and were judged by the bench, coverage and mutant checks at both
levels, not by a whole run.
