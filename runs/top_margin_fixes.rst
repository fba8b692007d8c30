..
   ============================================================================
   top_margin_fixes.rst  Top stage margins, scan ports and clock-plan hold
   ============================================================================

==========================================================
Run record: the top's stage margins, scan ports and hold
==========================================================

The top of release 1.1 (build of run T40) reads setup slacks up to 719.9 ps
above sign-off's at placement, 247.3 ps after the tree and 277.6 ps after
global routing, against 35.3 ps (3% of the period). Its placed worst setup
slack with the planned clock latencies is -245.9 ps. Runs U1 to U3 rebuilt
the top from its floorplan, each with one more fix, from the synthesized
netlist, the slice views and the slice layout of release 1.1. Each layout
was judged by ``signoff run signoff/mrl.toml -j 4 --only
slack,electrical`` and by ``make check-stage-margins`` against that run
and the slice's partial run of release 1.1. The placed top was read with
``make top-report``, the hold buffers with ``make report-hold-buffers`` and
the clock insertion with ``make check-clock``. The die, the slice, the
uncertainty, the derates, the scan rules and every limit stayed as they
were.

1 Causes
========

The worst endpoints of T40 at placement were scan inputs of flops that
begin a chain only after the restitch by clock leaf. Placement timed such a
flop as fed by its neighbour, and sign-off as fed by a scan port through
its wire, with a budget of 25% of the period (``main_data[24]/SI`` of a
column merge, 926.4 ps at placement and 206.5 ps at sign-off). The restitch
kept the ports but moved the flops next to them in all 28 top chains.

The placement constraints also timed both scan ports of the ``reg_clk``
chain on ``clk``. The functional constraints find a scan port's clock from
the registers behind it, and the floorplan writes them before any chain is
stitched. The flow copies that file to ``3_place.sdc``, so the later
``reg_clk`` launch (713.0 ps) met an early ``clk`` capture at
``scan_out[24]``.

After the tree and the global route, the worst endpoints carried hold
buffers that only the repair on the extracted top added. Part of that need
is set by the clock plan, since ``reg_clk`` registers are clocked about
119 ps after ``clk`` registers and the ports take a minimum delay of 0 from
the mean clock arrival. Run U2 showed that the larger part came from the
repair itself. On the routed top the router's hold repair to 12 ps found 70
ends under the margin and put in 1,054 buffers, because it also pads ends
that already meet the margin. In U2 the register block's
``csr_rdata[17]`` carried three of them (190 ps on its setup path at the
slow corner), although every hold path to it met hold by 46.5 ps without
them.

2 Fixes
=======

Each run added one fix, listed below with its commit.

===  ==========================================================  =======
Run  Fix                                                         Commit
===  ==========================================================  =======
U1   restitch keeps the flop at each port, constraints read      877a814
     again after the first stitch and written for placement
U2   hold padded to 12 ps after the tree's repair, only from     1b3cfcf
     ``clk`` to ``reg_clk`` registers and from the input ports
U3   the hold repairs to a margin pad only the ends under it     11cd3f9
===  ==========================================================  =======

In U1 the restitch takes the first flop after ``scan_in`` and the last flop
before ``scan_out`` of each chain out of the leaf groups and puts them back
at the chain's ends. The first and last flops of all 28 top chains are the
same in ``3_place`` and ``6_final``, against none in T40. The global
placement hook reads the functional and planned-latency constraints again
once the chains and port repeaters stand and writes ``3_3_place_gp.sdc``,
which ``make top-place`` copies over ``3_place.sdc``. The two files differ
from the floorplan's in four lines only.

::

   scan restitch: chain 24 reg_clk 167 flops from   8 leaves
   global place: constraints read again, 2 scan ports on reg_clk (scan_in[24] scan_out[24])

In U2 the paths whose hold the clock plan decides are padded right after
the tree's setup repair (``hold_plan.tcl``). Every other hold path is held
out by false paths on the hold side (``clk`` registers and slices to
``clk``, ``reg_clk`` registers to both clocks, and in turn the input ports
or the paths between the clocks), the repair runs with a margin of 12 ps,
and the false paths are taken back. The session's constraints are then
written and compared with those before the repair, and the flow stops if
they differ. A first trial of the script on the tree database of T40
took the reset ports' own false path back as well, and the comparison
caught it, so the resets are left out of the input ports. The log of
U2 gives the buffers of each class.

::

   hold plan: clk to reg_clk hold 40.3 to 40.3 ps, 0 buffers for a margin of 12 ps
   hold plan: input ports    hold 9.4 to 12.2 ps, 50 buffers for a margin of 12 ps

The repair at -1 ps just before had put 94 buffers on the paths between
the clocks, and the tree's estimates read those paths at +40.3 ps or more,
so only the ports took buffers. In U3 both repairs to a margin, after
the tree and on the routed top, pad only the ends under it. The routed
repair then found 41 ends and put in 35 buffers.

3 Figures
=========

The builds are compared below. Stage margins are the largest optimism and
the endpoints over 35.3 ps, hold buffers are counted in the databases of
the tree, the global route and the routed top, and sign-off figures come
from each build's partial run. T40 is the build of release 1.1, whose
clock figures are those of run T39 on the same layout.

=====================================  ================  ================  ================  ================
Figure                                 T40               U1                U2                U3
=====================================  ================  ================  ================  ================
Stage margin, placement (ps / over)    719.9 / 235       247.7 / 328       236.0 / 296       191.5 / 270
Stage margin, tree (ps / over)         247.3 / 174       215.8 / 404       201.8 / 443       105.9 / 323
Stage margin, global route (ps / over) 277.6 / 83        214.8 / 144       206.7 / 96        72.4 / 22
Stage margin, routed (ps / over)       35.0 / 0          26.5 / 0          20.5 / 0          25.7 / 0
Placed top, worst setup (ps)           -245.9            -103.3            -103.3            -103.3
Hold buffers, tree / route / routed    789 / 272 / 827   792 / 167 / 1113  842 / 142 / 1054  835 / 294 / 35
Hold buffers, all                      1,888             2,072             2,038             1,164
Routed cells                           36,129            36,178            36,145            35,272
Sign-off setup / hold (ps)             +118.7 / +14.6    +140.6 / +15.5    +136.8 / +15.6    +147.2 / +6.2
Insertion ``clk``, min to max (ps)     558.2 to 627.4    545.3 to 617.2    555.2 to 625.0    557.2 to 625.4
Insertion ``reg_clk`` (ps)             717.4 to 720.0    717.5 to 721.2    717.4 to 720.2    717.0 to 719.6
Skew ``clk`` (ps)                      69.2              71.9              69.8              68.2
=====================================  ================  ================  ================  ================

Every sign-off run passed ``slack`` and ``electrical``, and every clock
insertion check passed. On U1 and U3 the routed netlist was proved equal to
its RTL (``make top-equiv``) and the scan shift check flushed all 108
chains, the longest top chain holding 345 flops. On U3 the flat timing
check passed in both modes at both corners, with a hold WNS of +6.2 ps at
the fast corner. Against U2, U3 gives up 9.4 ps of sign-off hold, which was
padding of ends that met the margin, for 874 hold buffers and 873 routed
cells. Its flow read +12.1 ps of hold on the routed top and sign-off
+6.2 ps, the gap that the margin of 12 ps was chosen for.

The rise of hold buffers in U1 comes from the routed repair (1,113 against
827). The paths between the clocks took 135 of them against 10 in T40. The
routed top's ``clk`` registers sit 9 ps earlier than in T40 (mean 592.6 ps
against 601.5 ps in the flow's final report), although the tree stage
balanced them to the same figures, and the cause of that shift was not
traced.

4 What the remaining margins are
================================

The endpoints over 35.3 ps in U3 are sorted by their place in the design
below, with the largest optimism of each group in ps.

==========================================  =============  =============  =============
Group                                       Placement      Tree           Global route
==========================================  =============  =============  =============
register block read data (``u_csr``)        23, 191.5      3, 52.5        1, 35.6
near the ports (stream, request, output)    143, 189.2     106, 105.9     7, 43.3
record queue storage, counters, other       104, 157.1     214, 99.3      14, 72.4
==========================================  =============  =============  =============

At placement, the worst endpoints are the register block's read data, and
the cause is hold buffers that the tree adds. Sign-off's path to
``u_csr.csr_rdata[28]/D`` starts at ``csr_araddr[4]``, with 1,200 ps of
input delay, and ends in five hold buffers that the repair after the tree
put in for the counters read across the clocks (231.9 ps at sign-off,
423.5 ps at placement).

::

   40.4  2579.2 ^ _29599_/Y (AO32x1_ASAP7_75t_R)
   29.6  2608.8 ^ hold15393/Y (BUFx2_ASAP7_75t_R)
   24.7  2633.4 ^ hold15394/Y (BUFx2_ASAP7_75t_R)
   24.5  2657.9 ^ hold15395/Y (BUFx2_ASAP7_75t_R)
   32.5  2690.4 ^ hold15396/Y (BUFx4_ASAP7_75t_R)
   33.6  2724.0 ^ hold15397/Y (BUFx4_ASAP7_75t_R)

The buffers sit after the read multiplexer, where the port path and the
counter paths join, so the port's setup path pays for hold between the
clocks. The endpoints near the ports carry the port hold buffers of the
tree (484 of 556 port buffers) in the same way. Placement cannot time
buffers that the tree adds, so these stay until the repair puts such
buffers on the branch that needs them or placement allows for them.

The placed top's worst setup slack of -103.3 ps is the full flag of record
queue 4, which feeds its own input. The planned latencies launch it at
586.2 ps and capture it at 507.6 ps, and ideal latencies get no
reconvergence credit, so 78.6 ps of the miss is the latency spread of one
register. The scan ports are no longer among the failing endpoints.

After the tree the worst endpoints are output skid data of the response
crossbar (``u_output.skid_data[53]/D``, 298.3 ps after the tree, 192.4 ps
at sign-off). Routed, its worst path takes another branch of the select
logic, through ``rebuffer9975`` with 37 loads (112.4 ps), the wires on the
shared part are heavier than the tree's estimate (``rebuffer14368`` 95.8 ps
after the tree, 123.1 ps routed, the final ``OA332x2`` 98.7 and 126.1 ps),
and a hold buffer of the global route adds 44.7 ps. This is the wire
estimate and the hold repair after global routing, which the fixes here do
not reach. The 134 record queue storage
registers over the margin after the tree (up to 62.5 ps) were not traced.

At global routing the worst endpoint is ``u_counters.slice_epoch[56]/D``
(363.8 ps at global routing, 317.2 ps on the flow's extraction, 291.4 ps at
sign-off) from ``u_slice7``. Its data arrive within 3 ps of the same time
at both stages, since the earlier launch on extraction (slice pin at
426.0 ps against 466.3 ps) is taken up by heavier wires and the slice's
arc. The global route's estimate puts the capturing register's clock at
570.0 ps against 523.3 ps extracted, so the estimate of the built tree is
the cause. The flow
reads the ``clk`` registers' mean 652.3 ps at global routing against
600.6 ps routed in U3.

5 Not run
=========

Whole sign-off runs, the slice and its stage margins (the slice was not
changed), the wire RC fit and the placement's wire estimate were not part
of these runs. The scan shift and equivalence checks were not run on U2,
and the flat timing check ran on U3 only. The specification's sections on
the timing constraints and on scan still describe the flow of release 1.1
(hold padded only on the extracted top, chains that keep only their ports
and repeaters), and their change has not been reviewed.
