..
   ============================================================================
   project_checks.rst  First runs of the project's own checks
   ============================================================================

=========================================
Run record: the project's own checks
=========================================

The project's checks beside sign-off (scan shift, unknown control outputs,
SLVT share, clock insertion, flat timing and the top floorplan) were run
once each on the layouts of that time, with two threads
(``make -f flow/flow.mk -f checks.mk TARGET``). The slice inputs were the
placed and routed slice of runs S3 and S7 and the netlist and parasitics of
sign-off run S7. The top inputs were the synthesized top with black-box
slices and the placed top of the runs in top_floorplan.rst. The checks are
in commits b10ea69, d153c8c, a2b1934, 895c29c, 4cefd7e, 3e318bd and ed6b942.

The results are listed below. Each check was also seen to fail on a bad
input, given in the last column.

=======================  ====================================  ============================================  =================================
Check                    Input                                 Result                                        Seen to fail on
=======================  ====================================  ============================================  =================================
Scan shift               routed slice, 10 chains, 2,078 flops  PASS, through tree and hold buffers           open scan enable, crossed chains,
                                                                                                             mixed clocks
Unknown control outputs  RTL, and top netlist with the         PASS, 0 unknown control outputs from cycle    checking from cycle 0 (28 unknown
                         routed slice                          13 (clk) and 14 (reg_clk)                     outputs in cycles 1 to 4)
SLVT share               routed slice                          1 of 9,070 cells (0.01%)                      a DEF with 30% SLVT
Clock insertion          routed slice with its SPEF            193.7 to 208.6 ps, spread 14.9 ps, PASS       a skew limit of 5 ps
Flat timing              slice alone, sign-off netlist,        setup +120.7 / +468.6 ps, hold +40.1 / +10.0  a 600 ps clock (setup -463.2 ps)
                         slow / fast                           ps, PASS in both modes
Top floorplan            placed top with the trial abstract    PASS, 697 of 697 pins, aspect 2.0000          a DEF with six faults
=======================  ====================================  ============================================  =================================

On the slice alone only the spread of the clock insertion is judged (at most
100 ps). The 595 ps and 714 ps targets are judged on the flat top. The slice
brings about 200 ps, so the top trunk must bring about 395 ps.

Not run: the top's scan shift, four-state run on the top netlist, SLVT share,
clock insertion and flat timing need a routed top, and each target failed
with "cannot run" for want of its input. The top floorplan check must be
run again on the die derived from the routed slice (run T11).

Runs on the signed-off slice and the routed top
===============================================

The checks were run again on the slice of run S18 and on the top of runs
T17 and T19, with the netlists and parasitics that sign-off wrote for each
level (``make check-TARGET`` in a clean checkout of each commit). The
results are listed below.

=======================  ======================================  =========================================================
Check                    Input                                   Result
=======================  ======================================  =========================================================
Scan shift               routed slice (S18), routed top (T19)    PASS, 10 slice chains of 350 to 352 flops, 108 chains in all
Unknown control outputs  RTL, top netlist with the slice (T19)   PASS, 0 unknown control outputs from cycles 13 and 14
SLVT share               routed slice (S18), routed top (T19)    PASS, 0.12% slice, 5.31% top, 1.46% in all
Clock insertion, slice   routed slice (S18)                      PASS, 188.5 to 209.3 ps, spread 20.8 ps
Clock insertion, top     sign-off netlists and SS parasitics     T17 FAIL, clk 538.2 to 599.4 ps and reg_clk 670.0 to
                                                                 672.9 ps. T19 PASS, clk 561.5 to 620.2 ps (skew 58.7 ps)
                                                                 and reg_clk 719.9 to 722.2 ps
Flat timing              both levels' sign-off netlists and      T17 and T19 PASS in both modes at both corners. T19:
                         parasitics, eight slice copies          setup +50.3 ps slow, hold +13.9 ps fast
Top floorplan            routed top (T19)                        PASS, die 594 x 297 um, channels 11.772 and 11.880 um,
                                                                 697 of 697 pins on their edge
Bad inputs               ``make check-cases``                    every case failed as intended (10 cases)
=======================  ======================================  =========================================================

The clock insertion miss of T17 was fixed in commit 255bf77 by raising the
aims of the top's clock delay stages (top_signoff.rst).
