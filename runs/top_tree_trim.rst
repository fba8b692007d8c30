..
   ============================================================================
   top_tree_trim.rst  Trimmed delay runs of the top tree and its planned latencies
   ============================================================================

=====================================================================
Run record: trimmed delay runs of the top tree and its planned latencies
=====================================================================

1 Cause
=======

On release 1.7 the routed trees missed the planned latencies by up to
32.3 ps at the top (T57) and 55.2 ps in the 935 MHz grade (H10), the
grade's registers of slice 1 arrived at 646.6 ps against the window's
645 ps, and the placed top read -141.9 ps. The plan had been measured on
trial N2, whose wire values and M7 rule differ from the flow that built
the release, and the grade read the 850 MHz top's plan.

The flow's log of the tree stage and a probe of the routed trees of T57
and H10 showed a second cause, in the tree itself. After the trees below
the taps are built, ``flow/mrl/post_cts.tcl`` puts delay stages in front
of each tap until its register mean reaches the latest tap's, in front of
each slice tap until the slice's registers reach the mean of the top's,
and at each clock pin until the registers' mean reaches its aim. The
stages were ``BUFx2_ASAP7_75t_R``, and a stage that overshot was taken out
again. Timed on the routed tree of T57, such a stage took 43.6 ps right
behind a column buffer and 31.1 ps behind another stage, so each run ended
up to half a stage from its aim. On the estimates of the tree stage::

   T57   tap 0_south  508.0 ps after 0 stages, latest tap 523.3 ps
         tap 3_centre 528.2 ps after 2 stages
         slice taps 0 to 3 at 529.0 ps after 1 stage, top registers 518.2 ps
   H10   tap 0_south  539.3 ps after 1 stage, latest tap 523.4 ps
         slice taps 0 to 3 at 533.1 to 533.8 ps after 1 stage, top registers 520.5 ps
         clk register mean 616.2 ps after 4 stages, aim 615.0 ps

Which side of its aim a run ends on follows the build's estimates, so a
tap's group moved by up to a stage from one build to the next, and a plan
measured on one build missed the next by 22.8 to 44.5 ps (run record of the
top wire fit, section 3). In H10 the slices' runs ended 13 ps above the top's
registers, and the extraction then read the grade's core clock 21.4 ps later
than the estimate (637.6 against 616.2 ps), which took slice 1 over the
window.

2 Trim
======

Each run now comes from one procedure, ``top_delay_run``. The stages of
``BUFx2_ASAP7_75t_R`` go in as before. Then the last stage tries each of
22 buffers, ``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx4f``, ``BUFx5``,
``BUFx6f``, ``BUFx8``, ``BUFx10``, ``BUFx12``, ``BUFx12f`` and
``BUFx16f`` in R and L threshold (``TOP_CLOCK_TRIM_CELLS``), and so does one
stage more, and the choice that comes nearest the aim stays. On the routed
tree of T57 these cells took 28.3 to 55.0 ps right behind a column buffer
and 20.5 to 36.0 ps behind another stage, in steps of a few ps. A cell swap
needs no new wire estimate, so the trim adds little time to the tree stage.

On the estimates of the trial builds L3 and L5 below, every tap ended
within 6.6 ps of the latest tap, every slice tap within 8.1 ps of the top's
registers and each clock pin within 6.4 ps of its aim. A run whose gap is
below half the shortest stage, about 10 ps, keeps no stage.

The 935 MHz grade now reads planned latencies of its own,
``constraints/mrl_latency_935.sdc``, which ``make GRADE=935
clock-plan-top`` writes from the grade's signed-off top; ``flow/mrl/config.mk``
names the file that the pre-tree constraints read (``TOP_LATENCY_SDC``).

3 Trials
========

Each trial rebuilt the top, and the grade's top, from the floorplan, from
the slices of release 1.7 (S45, K10), in scratch build folders at six
threads, and was judged by ``signoff run signoff/mrl.toml --only
parasitics,slack`` (``signoff/mrl_935.toml --only
parasitics,slack,electrical`` for the grade), then by ``make top-report``,
``check-clock-plan-top``, ``check-stage-margins``, ``check-rc-fit`` and
``check-clock`` (with ``GRADE=935`` for the grade). The plan of each trial
was measured by ``make clock-plan-top`` on the build named. Stage margins
are placement / tree / global route; RC fit is for both levels; cells are
the top's routed cells; insertion is ``clk`` through the slices.

=====  =====  ====  =======  =======  =======================  ======  =======  ===============  ===============
Run    Plan   Trim  Plan     Placed   Stage margins (ps)       RC fit  Cells    Setup / hold     Insertion
                    (ps)     (ps)                                                (ps)             (ps)
=====  =====  ====  =======  =======  =======================  ======  =======  ===============  ===============
L1     T57    no    26.0     -103.4   730.1 / 159.3 / 89.2     53.1%   34,963   +111.4 / +8.3    n/r
L2     T57    yes   14.8     -103.4   634.9 / 154.9 / 82.6     54.4%   35,068   +133.8 / +5.4    581.5 to 629.1
L3     L2     yes   12.3     +5.9     627.3 / 118.3 / 76.5     54.8%   34,748   +135.7 / +8.1    577.1 to 628.9
L4     L3     yes   13.5     -159.7   251.3 / 140.2 / 58.3     54.6%   35,277   +139.0 / +8.0    572.9 to 631.5
L5     L4     yes   15.7     -57.6    608.0 / 82.1 / 62.4      55.9%   34,746   +116.7 / +4.4    570.5 to 622.6
=====  =====  ====  =======  =======  =======================  ======  =======  ===============  ===============

The grade's tops of the same trials:

=====  =====  ====  =======  =======  =======================  ======  =======  ===============  ===============
Run    Plan   Trim  Plan     Placed   Stage margins (ps)       RC fit  Cells    Setup / hold     Insertion
                    (ps)     (ps)                                                (ps)             (ps)
=====  =====  ====  =======  =======  =======================  ======  =======  ===============  ===============
L1     H10    no    21.4     -9.4     300.7 / 90.9 / 80.6      56.5%   35,426   +84.8 / +7.8     594.4 to 646.3,
                                                                                                   fail
L2     H10    yes   34.0     -9.4     164.1 / 120.6 / 101.2    55.9%   35,496   +87.9 / +8.2     585.1 to 636.2
L3     L2     yes   15.6     +2.8     349.5 / 122.2 / 68.1     55.4%   35,692   +88.2 / +8.2     580.9 to 632.7
L4     L3     yes   18.1     +32.3    242.5 / 111.2 / 64.5     56.1%   35,712   +95.3 / +5.8     571.6 to 631.2
L5     L4     yes   18.1     -64.6    174.4 / 101.1 / 55.4     55.6%   35,515   +86.8 / +8.2     580.5 to 635.9
=====  =====  ====  =======  =======  =======================  ======  =======  ===============  ===============

L1 and L2 share their placement, since the trim acts after it. Measuring
the plan on the release's own build (L1) cut the top's miss to 26.0 ps but
left the grade's clock insertion failing by 1.3 ps. The trim alone (L2) brought the
insertion inside the window at both speeds, and with plans measured on
trimmed builds (L3 to L5) the routed trees missed the plan by 12.3 to
15.7 ps at the top and 15.6 to 18.1 ps in the grade.

The other figures move from one build to the next with the placement that
each plan gives, as in the trials of the top wire fit. The placement stage
margin of the 850 MHz top is led in L1 to L3 and L5 by one scan input that
the restitch by clock leaf after the tree joins to a flop about 500 um
away, while placement timed it from its neighbour of the first stitch
(``make report-margin-causes``: class "chain order"). In L3 that input,
``skid_data[35]`` of column merge 3 of response channel 3 at (530.0,
147.4) um, is fed from ``slice_free[39]`` of the counters at (148.2,
273.2) um. Without it the placement margin of L3 reads 212.3 ps, led by
the buffers of the repair after the tree. In every trial that repair found
ends under its 20 ps margin and sized every cell together (RSZ-9969), and
its buffer count swung the grade's routed cells by 300 (1,528 buffers added
in H10, 2,332 in L3).

4 Choice
========

L3 was taken for the 850 MHz top: it meets the plan (12.3 ps), the placed
top (+5.9 ps, against the specification's -59 ps), the insertion window,
the RC fit and the tree stage margin, and ECO 1 on its frozen top met its
goals (+111.3 / +8.0 ps, below). L4 misses the placed top and two stage
margins, and L5 loses 19 ps of setup on the frozen top, which ECO 1 needs
for its goal of +100 ps. L4 was taken for the grade: every stage margin is
within release 1.5's, its placed top (+32.3 ps) meets the grade's target of
-53.5 ps, and only its cell count (35,712) is above release 1.5's 35,480.
L5 came nearer that count (35,515) but read -64.6 ps at placement, past
the target that release 1.7 met. The committed plans are those measured on
L2 (850 MHz) and on L3 (the grade).

ECO 1 stopped on the frozen top of L3 at its scan step (ODB-0372): the new
flop nearest chain 24 was its last flop, and the edit tried to move the
chain's port net, which the tree stage keeps untouched with its repeaters.
``eco/eco1_scan.tcl`` now passes over the last flop of each chain. The edit
then put its 68 new flops on chains 7, 22, 24 and 26 (longest 356 flops),
and the repair read +111.3 ps setup and +8.0 ps hold at sign-off's
extraction, with 758 cells added. The frozen list was written again by
``scripts/frozen_except.py`` from the layouts of L3 (73 cells besides the
five patterns).

5 Sign-off of release 1.8
=========================

A first ``make signoff`` of commit 6a4d6ca, which gave the grade the plan
measured on L4 (so that the grade's top would equal L5), was stopped in the
grade's top once L5's placed timing was read against the grade's target.
Its slice and 850 MHz tops had signed off as below, on the same layouts.
Commit 11fea00 gives the grade the plan measured on L3, and ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a clean checkout of it
with an empty build folder in 125 minutes, beside a CI run for 14 of them.
26 of its 31 steps passed. The DEFs of the frozen top and of the top with
ECO 1 equal those of L3 and of the ECO built on it (``cmp``), and the
grade's top has the cells and slacks of L4::

   SIGNOFF PASS mrl_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrl (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN mrl_eco1 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mrl_slice_935: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrl_935 (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The steps that failed are ``check-rc-fit``, ``check-stage-margins``,
``check-clock-plan-slice``, ``check-clock-plan-top`` and ``grade-checks``
(the grade's RC fit, stage margins and top clock plan), each as
``signoff/pending`` lists it. The runs are S46, T58, E17, K11 and H11.

The figures are compared below with releases 1.5 and 1.7. Stage margins are
placement / tree / global route.

======================================  ==================  ==================  =======================
Figure                                  Release 1.5         Release 1.7         Release 1.8
======================================  ==================  ==================  =======================
Top clock plan, largest difference      23.6 ps             32.3 ps (T57)       12.3 ps (T58)
Grade's clock plan, largest difference  38.2 ps             55.2 ps (H10)       18.1 ps (H11)
Placed top, worst setup                 -117.0 ps           -141.9 ps           +5.9 ps (T58 build)
Grade's placed top, worst setup                             -18.9 ps            +32.3 ps (H11 build)
Grade's top, clock insertion            pass                fail, up to         pass, 571.6 to 631.2 ps
                                                            646.6 ps            (H11)
Top, clock insertion                                        573.3 to 635.3 ps   577.1 to 628.9 ps (T58)
RC fit, both levels                     54.3%               55.4%               54.8% (T58 build)
RC fit, grade, both levels              52.7%               55.6%               56.1% (H11 build)
Top stage margins (ps)                  167.9 / 133.0 /     151.7 / 59.2 /      627.3 / 118.3 / 76.5
                                        61.5                52.5
Grade's top stage margins (ps)          256.0 / 149.0 /     195.6 / 99.1 /      242.5 / 111.2 / 64.5
                                        102.5               63.5
Grade's top, routed cells               35,480              35,377              35,712 (H11)
Grade's top, electrical check           pass                pass                pass (H11)
Grade's top, setup / hold               +118.2 / +8.1 ps    +88.1 / +5.1 ps     +95.3 / +5.8 ps (H11)
Frozen top, setup / hold                +138.0 / +8.2 ps    +135.6 / +8.2 ps    +135.7 / +8.1 ps (T58)
Frozen top, routed cells                34,966              34,938              34,748 (T58)
Top with ECO 1, setup / hold            +104.2 / +8.2 ps    +109.0 / +8.2 ps    +111.3 / +8.0 ps (E17)
Top with ECO 1, routed cells            35,639              35,614              35,433 (E17)
Top with ECO 1, drop, worse rail        1.739% (pads)       4.582%              4.582% (E17)
======================================  ==================  ==================  =======================

The plans, the clock insertion at both speeds, the placed tops, the RC fit
and the grade's stage margins meet release 1.5's figures, and ECO 1 keeps
its goals (758 cells added, 1,694 nets rerouted, no cell moved). Three
figures are worse than release 1.5's and are faults of this change: the
frozen top's stage margin at placement, led by the scan hop of section 3
(212.3 ps without it), and at global route, led by wire estimates of the
crossbar's data into the centre merges, and the grade's routed cells, 232
over, from the 2,167 buffers that the repair after the tree added there.
At the grade's top the placement margin is led by the buffers of that
repair (245 endpoints), and the tree and global route by wire estimates
(216 and 39) and the hold buffers of detailed routing (35 and 17) (``make
GRADE=935 report-margin-causes``).

The hand-off views of both speeds, the pictures and the port map were
rebuilt in the clone of that run. CI passed its 18 steps in 867 s on a
fresh clone of 11fea00 with an empty HOME, beside the run.
