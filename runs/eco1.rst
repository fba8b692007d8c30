..
   ============================================================================
   eco1.rst  ECO 1 on the routed top, counters cleared on read
   ============================================================================

==================================================
Run record: ECO 1 on the routed top of release 1.3
==================================================

ECO 1 adds ``COUNTER_CTRL`` (0x018, bit 0 ``clear_on_read``) and changes
``ID`` to 0x4D524C02 (MRL interface, sections 5.2, 5.4 and 7.1). The frozen
design of release 1.3 is left as it is, and the change is made on its routed
top database. This record covers the first build of the ECO (run E1), the
second build that moved the clear off the counters' carry path (run E2), the
testbench of the ECO (run E3) and the release runs of the top with ECO 1
(section 5).

1 Method
========

The RTL change is ``eco/eco1_rtl.patch``, which make applies to a copy of the
sources in the build folder (``make eco1-source``). The patched copy is
synthesized with the frozen flow's synthesis script (``make eco1-synth``), and
that netlist is the reference of the equivalence check. The ECO is a series of
stages on ``6_final.odb`` of the rebuilt release 1.3 top (``eco/eco1_layout.mk``),
each saving its database in ``build/eco1/layout``.

==========  =====================================================================
Stage       Work
==========  =====================================================================
1_edit      cone copy and hand edit, sweep of the old cones
2_place     new cells legalized with every start cell locked
3_scan      new flops stitched into chains of their own clock
4_route     incremental global route, touched nets' wires destroyed, detailed route
5_repair    setup and hold repair on the extracted layout, touched nets rerouted
6_fill      fill cells
7_final     the frozen flow's final report and stream steps as a flow variant
==========  =====================================================================

Two edits are combined, each where it costs least. The 68 new registers and
the four changed ones (``csr_rdata[0]``, ``csr_rdata[1]``, ``csr_rresp[1]``,
``csr_bresp[1]``) take their fan-in cones from the synthesized patched
netlist, listed in ``eco/eco1_cones.txt``. Leaves are found by register and
port name in the routed database, and the 83 gates of the four old cones are
swept. The 256 counter bits get a hand edit instead, because copying their
cones would copy eight 32-bit adders (about 1,000 cells, the whole cell
budget).

In run E2 the hand edit works at the gate that already holds each counter
bit at zero during a core reset. The edit traces each input of that gate back
through buffers and inverters, and the input that reaches the core reset
register is given the reset or the clear of its counter quarter (an AND2 on
the reset's low-active side, an OR2 on its high-active side, shared by the
bits of a quarter on the same reset net). The bits that the restart value can
reach take that value in through an AO21 after the gate. The restart value is
a ripple sum of the two registered steps since the read and the step of the
clear's edge, built from XOR2, AND2 and MAJ cells, and the step bits are taken
from the D inputs of the new last-step registers so that the step registers'
own outputs get no new load. The clear decode (one AND4 and one inverter per
quarter, 32 in all) includes the core reset, so that a clear seen in the
first cycle of a core reset does not load the counter. The RTL patch is
unchanged, and equivalence proves the edited netlist equal to its
synthesis.

Run E1 had put a gate on each counter register's output ahead of the existing
adder instead. That placed the clear decode in series with the adder's carry
path, which cost the 87.6 ps of setup described in section 2.

The 68 new flops are stitched after the nearest chained flop of their own
clock, so chains 2, 7 and 9 (``clk``) and 24 (``reg_clk``) grow to at most
378 flops, with no clock mixed and no port added. The repair first sizes only
the ECO's own cells, then lets start cells change threshold voltage in place,
aiming 110 ps past setup.

2 Runs E1 and E2
================

Run E1 is the first build (commit 9d4122d), judged by a whole sign-off run on
commit 853a850. A clean clone of commit e0ffa90 rebuilt both levels with an
empty build folder (``make slice-final slice-views top-gds``): the top's DEF,
GDS and netlist are byte-equal to those of run T47 and the slice's DEF and GDS
to those of run S37, and the SPEF differs only in its date line. Run E2 is
the build of commit f3cd8ee, judged by a whole sign-off run of
``signoff/mrl_eco1.toml`` on commit cc5e68b (``-j 8``, 38 minutes, no
``--record``), with the slice's run S37 in its build folder for the levels
check. The figures of release 1.3 come from run T47.

==============================  =================  =================  =================  =============
Figure                          Release 1.3 (T47)  ECO 1 (E1)         ECO 1 (E2)         ECO target
==============================  =================  =================  =================  =============
cells added / removed           n/a                661 / 83           756 / 83           at most 1,000
cells resized / moved           n/a                49 / 0             13 / 0             moved 0
nets rerouted                   n/a                1,798              1,663              at most 2,000
new flops                       n/a                68 (5 on reg_clk)  68 (5 on reg_clk)
repair cells                    n/a                58                 60
placed cells at the top         34,966             35,544             35,639
synthesized cells               25,429             25,837             25,837
setup, func, slow corner        +138.0 ps          +50.4 ps           +104.2 ps          at least +100
hold, func, fast corner         +8.2 ps            +8.1 ps            +8.2 ps            at least +5
longest chain                   341                382                378                at most 400
power, workload                 433.2 mW           n/r                433.3 mW
IR drop                         1.739%             n/r                1.739%             at most 2.5%
router violations, DRC, LVS     0, clean, clean    0, clean, clean    0, clean, clean
equivalence with the synthesis  n/a                6 of 6 items pass  6 of 6 items pass
frozen                          n/a                7 of 7 items pass  7 of 7 items pass
==============================  =================  =================  =================  =============

The 756 added cells of run E2 are 68 flops, 205 gates of the copied cones,
119 reset-or-clear gates, 57 AO21 gates, 178 cells of the eight restart sums
and their input inverters, 69 cells of the clear decode and 60 repair cells. The 13
resized cells changed threshold voltage only.

The worst setup path of run E1 ran from ``u_counters.clear_seen`` through the
clear decode (an AND2 with a fanout of 32 and the AND4 of a quarter) into the
gate ahead of counter 5's adder. The clear reached the gate about 150 ps after
a counter's own output, in series with the 32-bit adder. The lines below are
from the flow's report of that stage.

::

    eco1_clear_now_and/Y (AND2x6_ASAP7_75t_SL)   fanout 32   714.7 ps
    eco1_clear_and_5_0/Y (AND4x2_ASAP7_75t_L)     fanout 9    795.8 ps
    eco1_counter_base_160/Y (AO22x1_ASAP7_75t_L)              870.4 ps

In run E2 the clear reaches only the reset input of the last gate and the
AO21 of the low bits, so the worst paths are the counters' own adders again,
as in release 1.3. Sign-off's worst path runs from ``counter_value[97]`` to
``counter_value[127]`` (counter 3) at +104.2 ps. The launching register's
clock-to-output is 134.0 ps, since its clock leaf now carries 16 registers
with 51.8 ps of slew, and the path's last gate is the start cell that takes
the reset, with no ECO cell in series. The next paths are counter 2 at
+111.5 ps and counter 7 at +114.0 ps. A first version of this edit, with an
AND2 after each counter's last gate, read +96.9 ps, because the AND2 added
30.6 ps to the carry path. Release 1.3's worst path, ``step[25]`` to
``counter_value[159]``, read +138.0 ps.

::

    u_counters.counter_value[97]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   0.1340   0.7699
    rebuffer15005/Y (INVx1_ASAP7_75t_SL)                              0.0386   0.8085
    ...
    _30241_/Y (OA211x2_ASAP7_75t_L)                                   0.0314   1.5726
                                        1.6768   data required time
                                        0.1042   slack (MET)

3 Project checks on the top with ECO 1
======================================

``make eco1-checks`` ran the top's own checks on run E2, with the ECO's final
folder, its sign-off folder and the ECO's own final database and parasitics
for the flow's side of the hold gap (4 minutes). All seven pass.

============================  ==========  ========================================================
Check                         Result      Figures
============================  ==========  ========================================================
scan shift                    pass        108 chains, 37,251 flops, 442 shift cycles, none failing
unknown outputs after reset   pass        four-state run of the final netlists
flat timing                   pass        both modes at both corners; setup across a slice boundary
                                          +128.4 ps (func, slow)
clock insertion and skew      pass        clk 564.2 to 622.6 ps, skew 58.5 ps; reg_clk 720.3 to
                                          743.5 ps, skew 23.2 ps (the latest is ``counter_clear``)
SLVT share                    pass        3.47% at the top, 1.08% in all
floorplan                     pass        die 559.440 x 279.720 um, every pin on its edge
hold gap                      pass        largest 0.1 ps on 103 endpoints against the 8 ps margin
============================  ==========  ========================================================

In run E1 the hold gap check could not run, because it took the flow's side
from the frozen top's database, which has no pins of the new flops. It now
takes the ECO's own final database.

4 Testbench of the ECO, run E3
==============================

Run E3 is ``signoff run signoff/mrl_eco1.toml --only
design,bench,coverage,mutants -j 6`` on commit cccbe56, after ``make
eco1-source``. The RTL patch is that of run E1. Design, bench, coverage and
mutants pass (SIGNOFF PARTIAL, since the other checks were left out).

The five runs of the test patch are now one run, ``+test=clear_on_read``,
which takes the cases clear_sum, clear_edges, counter_ctrl, clear_resets and
clear_reset_edges in turn. Each case ends with a quiet block, and both resets
at their minimum length then put the block and the model back into the state
after power-up, so that ``clear_on_read``, ``TICK_PERIOD`` and the counters
left by one case do not reach the next. The run takes 69,033 ``clk`` cycles
and 9.5 s.

clear_sum had two faults of its own. Its traffic joins only groups of fewer
than 12 members, so no join met the cap or the reserve and
``JOINS_REFUSED`` stayed at 0. A join of a new member searches the whole list
before it is refused at the cap, and growing a group to 256 members takes
about 39,000 cycles, during which that slice's record queue is full and holds
the intake for every slice (MRL specification, sections 5.2 and 7.1). The
group is therefore grown and settled before the traffic, and during it a join
of a new member is sent to it every 250 to 400 cycles, which the editor
refuses without filling the queue. The model also counted none of the 15
expiry prunes, because the first walk of an expiring group came after the
expiry and matched the empty version before the joins. Each expiring group
is now walked before its members expire and again until they are gone.
``TICKS_SKIPPED``, which the model does not predict, is checked against the
epochs: with ticks stopped, the epochs of the eight slices and the skipped
ticks add up to eight times the ticks sent. The counts of the case are listed
below, each returned exactly by its clearing reads.

==================  ======  ==============
Counter             Events  Clearing reads
==================  ======  ==============
RECORDS_ACCEPTED    634     59
REFUSED_OPCODE      21      59
REFUSED_LIFETIME    27      59
JOINS_REFUSED       15      59
PRUNES_MISSED       26      59
EXPIRY_PRUNES       15      59
WALKS_COMPLETED     8,776   59
TICKS_SKIPPED       2       59, with 38 ticks taken by the slices
==================  ======  ==============

clear_reset_edges now counts each register reset from the edge at which the
port registers take it, which section 2.3 of the MRL specification gives as
the second ``reg_clk`` edge after the synchronizer samples the pin, one edge
ahead of the configuration. The stimulus is unchanged. The case also kept
the timed read's response in a variable that the next register reads
overwrote, so a read whose data the reset lost was never taken out of the
model's count. The outcomes are listed below, with the register reset at R +
offset and the port registers at R + offset - 2.

==========  ============  ======================  ======================
Offset      Port reset    Expected before (E1)    Expected now, and seen
==========  ============  ======================  ======================
-2          R - 4         no read, no clear       no read, no clear
0           R - 2         either                  no read, no clear
+2, held    R             clear, data lost        no read, no clear
+2, taken   R             clear, data returned    no read, no clear
+4, held    R + 2         clear, data lost        clear, data lost
==========  ============  ======================  ======================

Before, the two trials at +2 failed with 5 events left where a clear was
expected to leave 2. The first read of ``COUNTER_CTRL`` after every reset
returns 0, and every other case passes as before.

The run was seen to fail once on a bad input, the frozen RTL of release 1.3
without the RTL patch: ``ID`` reads 0x4D524C01, the write of
``COUNTER_CTRL`` answers SLVERR and the counters read under traffic exceed
the events not yet returned (25 errors).

The figures of run E3 are listed below.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
design                      pass, 12 runs
bench                       16 of 16 items, the 12 runs took 73 s against 40 s aimed at
coverage                    pass, 3 of 3 items
mutants, all                96.7%, 29 of 30 caught, 2 proved equivalent, 2 set aside
mutants, control            95%, 19 of 20 caught, 2 proved equivalent
==========================  ==========================================================

One of the 56 mutants drawn lies in the logic of the ECO (17,
``clear_seen`` inverted), and the joined run catches it. Both survivors are
those of run T47. Survivor 19 holds the initializer's
``remaining != 0`` at 0, so a row advances without waiting for its grants.
During initialization the ports are held in reset and no tick can come, so
the initializer is the only client of each macro and is granted at once,
and the mutant changes nothing that a test can reach. Survivor 109 takes the
head-block term out of slice 6's lane 3, so a head word that finds its lane
taken retries one cycle later. The order of walks is free (MRL
specification, section 4.3). A trial run with the mutant on lane 3 of every
slice served 1,612 walks of mixed lists in 3,000 cycles on channel 3 alone
against 1,582 without it, and the same 3,000 for lists of one chunk, so no
rate that the specification states tells them apart. It stays a survivor.

A second draw of the same design (``--only mutants --seed 2``) caught 25 of
30 (83.3%, against 85%, 3 proved equivalent) and 14 of 20 in control logic
(70%, 2 proved equivalent). Its four mutants in the ECO's registers and
counters were caught. Its 11 survivors all lie in logic of release 1.3: the
maintenance wait counters and the retry term of the bank arbiters (six), the
retire queue's age order, the request crossbar's per-channel credit bound, a
column merge's arbiter, and two donor terms of the editor. They were not
worked on. The sign-off draw is the first one.

Run E3 made no gate-level run of the joined run. Gatesim of run E4 ran it
on the synthesized and the final netlist, and it passed (section 5).

5 Release runs
==============

Release 1.4 (commit 4c04d74) was built from a clean checkout with an empty
build folder by one uninterrupted ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` (85 minutes). It rebuilt the slice and the frozen
top byte-equal to runs S37 and T47 (DEF, GDS and netlist), built the ECO
byte-equal to run E2, and recorded the whole runs S39, T49 and E4. Run E4,
the whole run of ``signoff/mrl_eco1.toml`` on the top with ECO 1, ended
SIGNOFF PASS with 30 checks (29 minutes), and its figures are those of run
E2 in section 2. The bench and gatesim of E4 ran the joined
``clear_on_read`` run on the patched RTL, the synthesized netlist and the
final netlist, and its mutants caught 96.7% of all and 95% in control logic.
``make eco1-checks`` then passed all seven of the top's checks on it, with
the figures of section 3. The release run E5 judged the same layouts with
``--release`` after S40 and T50, and passed with 31 checks, record 24 of 24
(29 minutes).

::

    SIGNOFF PASS mrl_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mrl_eco1: 31 passed; not applicable: antenna, rebuilt, faults

6 What failed or was not run
============================

Every check of the ECO's configuration passed in runs E4 and E5. No netlist
simulation with annotated timing was run on the clear's transfer between the
clocks (review row F1), the second draw of mutants in run E3 fell short of
85%, and CI runs the ECO's lock and design checks and its early check but
not its bench (section 4 and the README). The testbench's twelve runs took
84 s in run E4, against the 40 s that sign-off aims at. The table of reset
edges added to section 2.3 of the specification after the review of ECO 1
describes release 1.3's reset distribution and was not reviewed with the
ECO. It was reviewed later with the 935 MHz grade, in rows G7 to G10 of the
design review.

The whole run of E2 failed bench, coverage, mutants and gatesim, and record.
Its build folder held a copy of the sources with only the RTL patch applied,
so the bench
ran the frozen testbench on the patched RTL and both netlists, and the
``csr`` and ``resets`` runs failed on the new ``ID`` alone. The other nine
runs passed on the patched RTL, the synthesized netlist and the final
netlist, with ``clear_on_read`` at 0. The test patch's run was judged in
run E3 (section 4) and in the release runs (section 5). Record failed
because no run of the ECO had been made with ``--record``.

The whole run of E1 failed design (16 runs against at most 12), bench and
gatesim (two of the five added runs failed, section 4), coverage and mutants (which stop at a failing run), goals (setup
+50.4 ps against +100 ps), levels (no slice run in its build folder) and
record.
