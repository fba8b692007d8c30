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
second build that moved the clear off the counters' carry path (run E2) and
the release runs of the top with ECO 1 (section 4).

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

4 Release runs
==============

The release runs of the top with ECO 1 are listed in the run record of the
releases (release 1.4).

5 What failed or was not run
============================

The whole run of E2 failed bench, coverage, mutants and gatesim, and record.
Its build folder held a patched copy made before the test patch, so the bench
ran the frozen testbench on the patched RTL and both netlists, and the
``csr`` and ``resets`` runs failed on the new ``ID`` alone. The other nine
runs passed on the patched RTL, the synthesized netlist and the final
netlist, with ``clear_on_read`` at 0. The bench of the test patch was run in
the release runs (section 4). Record failed because no run of the ECO had
been made with ``--record``.

The whole run of E1 failed design (16 runs against at most 12), bench and
gatesim (two of the five added runs failed, see the run record of the
releases), coverage and mutants (which stop at a failing run), goals (setup
+50.4 ps against +100 ps), levels (no slice run in its build folder) and
record.
