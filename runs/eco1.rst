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
top database. This record covers the first build of the ECO (run E1) and its
whole sign-off run. Release 1.4 was not made: the ECO misses its setup target
and two of the runs that its test patch adds fail.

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
swept. The 256 counter bits get a hand edit instead, a gate on each register
output ahead of the existing adder that selects the sum of the last two steps
while the counter is cleared, because copying their cones would copy eight
32-bit adders (about 1,000 cells, the whole cell budget). The adder's loads are
found by tracing each load's forward cone; the read multiplexer and the scan
input stay on the register. Five counter outputs reach both through a shared
repair buffer or inverter pair, so the edit looks through those and gates their
outputs in the right polarity. The clear decode is copied for each quarter of a
counter: with one copy a clear net had 35 pins, and the incremental route left
1,288 to 2,192 violations, against none with four copies.

The 68 new flops are stitched after the nearest chained flop of their own
clock, so chains 2, 3, 7 and 9 (``clk``) and 24 (``reg_clk``) grow to at most
382 flops, with no clock mixed and no port added. The repair first sizes only
the ECO's own cells, then lets start cells change threshold voltage in place,
aiming 110 ps past setup. Letting them change size too reached +101.3 ps at
the flow but moved 16 start cells, so it was not kept.

2 Results
=========

Run E1 is the ECO built on the release 1.3 top by the stages above (commit
9d4122d). A clean clone of commit e0ffa90 rebuilt both levels with an empty
build folder (``make slice-final slice-views top-gds``): the top's DEF, GDS
and netlist are byte-equal to those of run T47 and the slice's DEF and GDS to
those of run S37, and the SPEF differs only in its date line. ``make
eco1-gds`` in the same clone then rebuilt the ECO's DEF, GDS and netlist
byte-equal to run E1's, in 3 minutes 20 seconds. The whole sign-off run of
``signoff/mrl_eco1.toml`` on run E1 (``-j 12``, no ``--record``) took 33
minutes and ended SIGNOFF FAIL with 23 checks passed. The figures below come
from that run, and those of release 1.3 from run T47.

==============================  =================  =================  =============
Figure                          Release 1.3 (T47)  ECO 1 (E1)         ECO target
==============================  =================  =================  =============
cells added / removed           n/a                661 / 83           at most 1,000
cells resized / moved           n/a                49 / 0             moved 0
nets rerouted                   n/a                1,798              at most 2,000
new flops                       n/a                68 (5 on reg_clk)
placed cells at the top         34,966             35,544
synthesized cells               25,429             25,837
setup, func, slow corner        +138.0 ps          +50.4 ps           at least +100
hold, func, fast corner         +8.2 ps            +8.1 ps            at least +5
setup, shift, slow corner       +1,023.9 ps        +1,023.9 ps
longest chain                   341                382                at most 400
router violations, DRC          0, clean           0, clean
equivalence with the synthesis  n/a                6 of 6 items pass
frozen                          n/a                7 of 7 items pass
==============================  =================  =================  =============

The 661 added cells are 68 flops, 535 gates of the cones, the gating and the
decode, and 58 repair buffers. The 49 resized cells are start cells that
changed threshold voltage in place. The worst setup path in the flow's final
report runs from ``u_counters.clear_seen`` through the clear decode and the new
gate into the adder of counter 5 (``counter_value[191]``). The clear leaves its
flop, passes an inverter, an AND2 with a fanout of 32, the AND4 of the quarter's
decode and an inverter, and reaches the gate at 816 ps, about 150 ps after a
counter's own output, and the gate then sits in series with the 32-bit adder,
whose path had +138 ps in release 1.3. The second path, counter to counter,
reads -18.5 ps before the threshold swaps, because the counter bit's output now
drives the gate through a weak repair inverter with 122 ps of slew. The lines
below are from the flow's report of stage 5_repair before the threshold swaps.

::

    eco1 repair: before slow setup -428.7 ps, hold -81.4 ps
    eco1 repair: after  slow setup -22.0 ps, hold 9.2 ps
    eco1_clear_now_and/Y (AND2x6_ASAP7_75t_SL)   fanout 32   714.7 ps
    eco1_clear_and_5_0/Y (AND4x2_ASAP7_75t_L)     fanout 9    795.8 ps
    eco1_counter_base_160/Y (AO22x1_ASAP7_75t_L)              870.4 ps

A clear registered for each counter in the core domain, loaded from the
request and its index one edge before the clear, would start the gate's select
at a flop and remove the decode from the path. That changes the RTL patch, and
it was not made in this run.

3 What failed or was not run
============================

The whole sign-off run failed the checks below.

===========  ==================================================================
Check        Cause
===========  ==================================================================
design       the design file holds 16 runs, the 11 of the frozen bench and the
             five of the ECO's test patch, against at most 12
bench        clear_sum fails its own check on its traffic (JOINS_REFUSED gets no
             event, because a group grown to 256 members stalls the intake, not
             traced) and clear_reset_edges fails with a register reset that
             reaches the register domain at R + 2: the counter keeps 5 events
             where the test expects the clear to leave 2
coverage,    each stops at the failing clear_sum run, so no mutant was run and
mutants      no survivor is known
gatesim      the same two runs, on the synthesized and the final netlist
goals        setup +50.4 ps against +100 ps
levels       the run's build folder held no whole run of the slice, since the
             slice's own run S37 was made in the release 1.3 build
record       no row of ``runs/signoff.csv`` for the ECO, since no run was made
             with ``--record``
===========  ==================================================================

In clear_reset_edges the test counts the register reset from the three
``reg_clk`` edges of the MRL specification, section 2.3, to the register
reset's register. The port registers, ``counter_clear`` among them, take the
reset one edge earlier, at R, which the interface's table then gives as "no
read, no clear". Section 2.3 does not say that the port registers are reset
one edge ahead, so either the specification or the test must change. Run E2
(section 5) took the specification's side.

The power and IR drop of this run (6.72 mW, 0.359%) leave out the slices,
whose power comes from the slice's own sign-off run, absent from this build
folder, so they are not comparable with run T47's 433.2 mW and 1.739%. The
top's own checks (scan shift, unknown outputs after reset, flat timing, clock
insertion and skew, SLVT share, floorplan and hold gap) are run on the ECO by
``make eco1-checks``, which ``make signoff`` calls; the results of the ones run
for this record are in section 4. Release 1.4, its ``make signoff`` and the
``--release`` runs were not made.

4 Project checks on the top with ECO 1
======================================

The top's own checks were run on run E1 with the ECO's final folder and
sign-off folder (``make CHECK ... TOP_FINAL_DIR=build/eco1/final
TOP_SIGNOFF_DIR=build/signoff/mrl_eco1``), each by hand and not through
``make eco1-checks``. The slice's side came from the sign-off folder of run
S37, since the run's build folder held no slice run. The results are listed
below.

============================  ==========  ========================================================
Check                         Result      Figures
============================  ==========  ========================================================
scan shift                    pass        108 chains, 37,251 flops, 446 shift cycles, none failing
unknown outputs after reset   pass        four-state run of the final netlists
flat timing                   pass        both modes at both corners; setup across a slice boundary
                                          +129.0 ps (func, slow)
clock insertion and skew      pass        clk 564.2 to 622.6 ps, skew 58.5 ps; reg_clk 720.3 to
                                          743.3 ps, skew 22.9 ps (the latest is ``counter_clear``)
SLVT share                    pass        3.65% at the top, 1.11% in all
floorplan                     pass        die 559.440 x 279.720 um, 697 of 697 pins on their edge
hold gap                      cannot run  the check takes the flow's side from the frozen top's
                                          database, which has no new pins (``step_last[2]/SI`` is
                                          timed on one side only), so it fails
============================  ==========  ========================================================

The hold gap check was not adapted to the ECO, so its figure is missing and
the item stays failed.

5 Testbench of the ECO, run E2
==============================

Run E2 is ``signoff run signoff/mrl_eco1.toml --only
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

The figures of run E2 are listed below.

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

Gate-level runs of the joined run, on the synthesized and the final netlist,
were not made.
