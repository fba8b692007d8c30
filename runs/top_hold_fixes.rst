..
   ============================================================================
   top_hold_fixes.rst  Top hold buffers and cell count, fixes
   ============================================================================

=============================================
Run record: the top's hold buffers, the fixes
=============================================

The routed top of release 1.0 holds 43,164 cells, 8,798 of them hold
buffers, against the specification's ceiling of 34,000 (run T27). The causes
were measured first on that build (run record of the top's hold buffers).
Runs T33 to T39 then built the top from its placement of release 1.0, each
adding one fix, and T35 rebuilt the placement. Every build kept the slice's
layout of run S23, the die, the uncertainty, the derates and the limits.

1 Causes that the fixes address
===============================

The measurements gave four causes, each with a fix.

* Scan links cross clock leaves at almost every flop, since the chains are
  stitched by place before the tree exists. A link whose clock paths part at
  the trunk loses 27.8 ps to the derate below that point, and one inside a
  leaf 0.3 ps. The chains are stitched again by leaf once the tree stands
  (T33).
* The slices' registers run about 35 ps ahead of the top's on the flow's
  estimates (slice pins at 416.4 ps mean plus 185.3 ps of view insertion,
  against 636.0 ps for the top's registers), because the slices hang on the
  row taps, which are balanced for the top's registers alone. Each slice
  gets a tap of its own, balanced against the top's registers (T34).
* Hold repair pads every path to 20 ps on the estimates of the tree and the
  global route. Of the 5,129 buffered paths only 766 fail without their
  buffers on extraction, and the paths from the slices fail nowhere, yet got
  1,403 buffers at global routing. The margin is kept only on the extracted
  top (T36, T37).
* Timing-driven placement spends 6,550 buffers and inverters over 2,929
  nets while the record queues' full flags read -0.78 ns before their wires
  are buffered. Placement without timing drive was tried (T35).

2 Builds
========

Each build is listed below with its fix. Cells are counted as the flow's
reports give them, and hold buffers as each stage's repair reports them
(tree, global route, routed). Setup is at the slow corner and hold at the
fast corner. The sign-off figures come from runs of ``signoff run --only
slack,electrical`` (and ``clocks`` from T34 on) on each build.

=====  ==============================================  ==================  ======  ===================  =================  =================
Run    Fix added                                       Hold buffers        Routed  Flow setup / hold    Sign-off setup /   Electrical
                                                                           cells   (ps)                 hold (ps)
=====  ==============================================  ==================  ======  ===================  =================  =================
T27    release 1.0                                     4,334 3,642 822     43,164  +111.5 / +18.7       +146.4 / +18.4     pass
T33    chains stitched again by clock leaf             1,599 2,630 633     39,132  +149.2 / +20.5       +157.5 / +19.6     pass
T34    slice taps balanced against the top             1,328 824 242       36,631  +125.0 / +20.1       +139.7 / +19.6     fail, 2 pins
T35    placement without timing drive                  1,828 1,511 344     36,933  +53.1 / +19.1        not run            not run
T36    hold margin 0 ps on the estimates               807 1,210 307       36,557  +129.9 / +15.2       not run            not run
T37    hold margin just under 0 on the estimates       751 349 806         36,142  +142.1 / +15.2       +153.2 / +15.1     fail, 1 pin
T38    slew repair with 20% margin on extraction       751 349 806         36,146  +142.1 / +15.2       +153.4 / +15.1     pass
T39    core clock aimed 20 ps above 595 ps, not 40     789 272 827         36,129  +106.6 / +14.7       +118.7 / +14.6     pass
=====  ==============================================  ==================  ======  ===================  =================  =================

In T33 each chain holds 314 to 342 flops from 19 to 41 leaves, and crosses
between leaves about 750 times in all, against 4,378 crossings in release
1.0. The routed netlist was proved equal to the RTL with scan held off
(``make top-equiv``), and the scan shift check passed, as it did on T34, T37
and T38. Sign-off's gate-level simulation and power checks passed on T33
(``--only gatesim,power``), so the workload runs on a netlist with the chains
stitched again. The build of run T24, whose workload failed on the final
netlist, came from a script that was never committed and cannot be rebuilt,
so its fault could not be traced. The restitch here moves only scan inputs
and chain ends, and the proof shows that it leaves the function alone.

In T34 the slice taps took one or two delay stages each and put the slices'
registers at 571.0 to 574.3 ps on the estimates, against 562.4 ps for the
top's registers after the taps were balanced. Hold buffers fell by half
again. Sign-off's electrical check failed on two pins at the end of long
wires, which the next builds mend.

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst remap14830/B2 0.3331 ns (at most 0.32), remap14692/B2 0.3325 ns (at most 0.32)

Each of these pins is fed by a BUFx2 that placement put in the centre
channel, 125 um from its load in the south strip.

T35 turned the timing drive of global placement off. Placement then ended
with 3,000 fewer cells (31,454 after the tree against 34,464), but the tree
stage read -1,995.6 ps of setup, its repair put 3,208 buffers and 1,822 hold
buffers, and the routed top came out with more cells (36,933) and less setup
(+53.1 ps) than T34. The timing drive was kept.

In T36 the hold margin on the estimates was 0 ps. The router's repair still
padded paths that met hold narrowly, and put 1,210 hold buffers at global
routing for 13 failing endpoints. Its guide states that a margin just under
0 ends that padding, so T37 sets -1 ps. The tree and the global route then
mend only what fails, and the repair on the extracted top pads to 12 ps as
before. Sign-off's hold fell from +19.6 to +15.1 ps, which stays above the
8 ps of uncertainty that sign-off already holds. The one remaining slew
miss (remap14798/B2, 0.3262 ns) lies on another 125 um wire that the flow's
extraction read more than 10% under the limit. T38 repairs slew and load on
the extracted top with 20% of the limit to spare, and sign-off's electrical
check passed.

T38 then failed the clock insertion check through the slices, as the design
review of the slice taps foresaw (finding C1). The slices' registers now
follow the top's, whose stages aimed 40 ps above 595 ps, and the latest
slice register came out 5 ps past the bound.

::

   clock    registers  macros    min ps   mean ps    max ps   skew ps    target
   clk          37016      72     580.4     629.0     650.1      69.7   595+-50
   clock insertion: clk: insertion 580.4 to 650.1 ps, target 595 +- 50 ps
   CLOCK INSERTION FAIL

T39 aims the core clock 20 ps above its target, one delay stage less at the
clock pin, and the check passed.

::

   clock    registers  macros    min ps   mean ps    max ps   skew ps    target
   clk          37016      72     558.2     606.9     627.4      69.2   595+-50
   reg_clk        167       0     717.4     718.7     720.0       2.5   714+-50
   CLOCK INSERTION PASS

3 Figures against release 1.0
=============================

The build of run T39 is the build of release 1.1. Its figures are compared
with those of release 1.0 below.

==========================================  ==============  ==============
Figure                                      Release 1.0     T39
==========================================  ==============  ==============
Cells, placed                               33,214          33,214
Cells after the tree, before repair         34,590          34,464
Hold buffers                                8,798           1,888
Cells, routed                               43,164          36,129
Setup / hold at sign-off (ps)               +146.4 / +18.4  +118.7 / +14.6
==========================================  ==============  ==============

The routed top stays above the ceiling of 34,000, since the placed top
already holds 33,214 cells and the tree adds 1,250. Of the 7,880 cells that
placement adds over synthesis, 3,928 repeat 1,811 long wires and 1,186 build
fanout trees, mostly on the skid buffers' valid bits (about 180 loads each)
and the core reset. Three fixes that reach the cause were tried: the restitch
and the slice taps, which keep their gain, and placement without timing
drive, which lost it again in the repair after the tree. The hold margin
change only stops padding that the estimates asked for. The figure stays in
the pending list with its best value.

4 Checks of T39
===============

On T39 the routed netlist was proved equal to the RTL with scan held off,
the scan shift check flushed all 108 chains, sign-off's slack and
electrical checks passed, and the clock insertion check passed with the
slice of run S23 (its partial sign-off run for the slice's parasitics gave
+208.9 ps and +12.6 ps, as S23).

The stage margin check ran on T39 against the partial sign-off run's timing
and failed at every stage before routing.

::

   level     stage    endpoints  optimism ps      over  limit ps  verdict
   mrl       3_place       1440        719.9       235      35.3  FAIL
   mrl       4_cts         1389        247.3       174      35.3  FAIL
   mrl       5_1_grt       1200        277.6        83      35.3  FAIL
   mrl       6_final       1077         35.0         0      35.3  PASS

This is worse than release 1.0 (230.5, 240.9 and 229.0 ps), for two causes
that the fixes bring. The worst endpoints at placement are scan inputs that
now begin a chain: at placement such a flop is fed by its neighbour, and at
sign-off by a scan port through its repeaters, with a budget of 25% of the
period (for example ``main_data[24]/SI`` of a column merge, 926.4 ps at
placement, 206.5 ps at sign-off from ``scan_in[16]``). The tree and the
global route no longer pad hold to a margin, so the buffers that the repair
on the extracted top adds lie on paths that those stages time without them
(for example ``u_csr.csr_rdata[22]/D``, 376.7 ps after the tree and
129.4 ps at sign-off). The figure stays in the pending list.

Not run on T33 to T39: whole sign-off runs, which run on the release build,
and the flat timing check.
