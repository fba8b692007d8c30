..
   ============================================================================
   flow_figures.rst  Wire RC fit and stage margins of run S18
   ============================================================================

===========================
Run record: flow figures
===========================

Two figures are set on the flow itself. The per-layer wire resistance and
capacitance of its estimates must bring the estimated capacitance of 90% of
the nets over 20 um within 10% of extraction. From placement on, no stage
may read a setup slack more than 3% of the period (35.3 ps) above sign-off's
on the worst 1,000 endpoints. Both were measured on the slice of sign-off
run S18 (commit 922fcc5), whose stage databases lie in
``build/mrl_slice/back`` and whose sign-off extraction and timing lie in
``build/signoff/mrl_slice``. The fit holds for resistance but not for
capacitance, and the placement stage misses its margin.

1 Wire R and C per layer
========================

``scripts/rc_fit.tcl`` reads the routed wires of ``6_final.odb`` layer by
layer and sign-off's slow-corner extraction, which uses the same rules at
every ASAP7 corner. It fits a resistance and a capacitance per um on each
layer by least squares of the relative error, with every net over 20 um
weighing the same and the flow's via resistances held. ``make rc-fit``
writes the fit to ``flow/mrl_slice/layer_rc.tcl``, and ``make check-rc-fit``
judges that file. The fitted values are listed below beside the platform's,
which the flow uses now.

=====  ==========  =========  =========  ===============  ==============
Layer  R (ohm/um)  C (fF/um)  Nets used  Flow R (ohm/um)  Flow C (fF/um)
=====  ==========  =========  =========  ===============  ==============
M2     31.21       0.2086     1,858      46.23            0.1845
M3     31.89       0.1242     2,085      36.33            0.1540
M4     18.18       0.1191     2,073      20.31            0.1894
M5     19.12       0.1260     1,739      19.30            0.1716
M6     11.99       0.1450     1,016      11.86            0.1761
M7     unfitted    unfitted   0          12.53            0.1470
=====  ==========  =========  =========  ===============  ==============

M7 is routed only at the top. Its fit waits for the extraction of the top's
whole sign-off run, which had not finished, so the platform's M7 value
stands in the file.

The figures of the 2,085 nets over 20 um are compared below for the
platform's values and the fit. On routed wires the values are applied to
each net's routed length per layer. The global-route figure is the flow's
own estimate from the global route guides of the same database.

===============================================  ===============  ===============
Figure                                           Platform values  Fitted values
===============================================  ===============  ===============
Within 10% on routed wires (90% required)        26.9%            37.1%
Within 10% by global route (90% required)        29.0%            46.1%
Within 10% with pin capacitance on both sides    51.4%            61.4%
Estimate over extracted, median                  1.206            0.946
Estimate over extracted, 10th to 90th pct.       0.919 to 1.627   0.720 to 1.217
Estimate over extracted, all nets summed         1.198            0.921
Resistance within 10% on routed wires            76.6%            100.0%
===============================================  ===============  ===============

The check ends as follows on the committed file::

   rc fit: coupling share of extracted capacitance, 10th, 50th and 90th percentile: 0.20 0.44 0.62
   rc fit: routed wires, capacitance within 10% of extracted for 773 of 2085 nets over 20 um (37.1%, 90% required)
   rc fit: global route, capacitance within 10% of extracted for 961 of 2085 nets over 20 um (46.1%, 90% required)
   RC FIT FAIL

The extracted resistance follows the routed length on each layer and the
vias, so the fitted resistance holds for every net. The capacitance does
not. Coupling to neighbouring wires makes up 20% to 62% of a net's
extracted capacitance, so nets with the same lengths on the same layers can
differ by a factor of two, depending on whether they run alone or in a
bundle. A single value per layer can only centre the spread, which remains
0.72 to 1.22 around the fit. Meeting the figure needs an estimate that
counts a wire's neighbours, which ``set_layer_rc`` cannot express.

Two further attempts, a fit on the global route's own lengths and a
spacing rule on long nets, and the fit of the top are recorded in the run
record of the wire RC fit. The values above are those of the first attempt.

2 Effect of the fitted values
=============================

The fitted file is not yet read by the flow. It would be sourced in
``flow/mrl_slice/parasitics.tcl`` and ``flow/mrl/parasitics.tcl`` after the
platform's ``setRC.tcl`` and before ``set_wire_rc -clock -layer M5``. The
global-route estimate of M3 to M6 would then fall by 18% to 37% and that
of M2 rise by 13%, the clock estimate before routing would take M5's fitted
0.1260 fF/um, and the signal estimate of placement, which comes from
``set_wire_rc -signal``, would stay as it is. The flow's own extraction of
the routed slice and sign-off are not affected.

Since the fit reads long nets 8% light in sum, it makes the global-route
stage kinder. The slice's ``5_1_grt.odb`` was timed once more with the
fitted file sourced after the flow's settings, without a rebuild. The
largest optimism rose from 19.2 ps to 40.3 ps, with two endpoints over the
margin, both on the record skid buffer's inputs. For this reason the file is
not wired in until the margin is checked on a rebuild.

3 Stage margins
===============

``scripts/stage_margins.tcl`` times one stage database at the slow corner
with its own constraints and the flow's estimate for that stage, and
compares each setup endpoint with sign-off's slack from its timing folder
(functional mode, slow corner). The endpoints compared are the worst 1,000
of the stage together with the worst 1,000 of sign-off, so that an endpoint
that the stage reads too kindly is caught even where it looks safe there.
``make check-stage-margins`` runs the four stages listed below.

========  ========================  =========  =================  ============  =======
Stage     Parasitics                Endpoints  Largest optimism   Over 35.3 ps  Verdict
                                               (ps)
========  ========================  =========  =================  ============  =======
3_place   placement, ideal clock    1,082      154.8              40            FAIL
4_cts     placement                 1,016      21.1               0             PASS
5_1_grt   global route              1,020      19.2               0             PASS
6_final   the flow's extraction     1,005      -0.7               0             PASS
========  ========================  =========  =================  ============  =======

The most optimistic endpoint of the placement stage is listed below, in ps::

   stage     sign-off     stage  optimism  endpoint
   3_place      292.5     447.3     154.8  g_lane[0].u_lane.g_entry[0].u_entry_gate.u_icg/ENA

Before the tree the clocks are ideal. Of the 40 endpoints over the margin,
14 are enables of the lane clock gates and 15 are lane and record registers
fed from ``lane_ready`` and ``rec_valid``. The clock gates sit near the
root and are clocked about 95 ps ahead of the registers' mean arrival
(207.6 ps, extracted), which the port budgets count from. The 5% late and
early derates on a tree of about 200 ps take up to another 20 ps from every
path. Ideal clocks see neither. The remaining 11 are paths inside the slice,
mostly to the initializer's row counter and the lane data registers. A placement-stage clock latency on the clock
gates' clock pins and a larger setup uncertainty before the tree would
close most of the gap. Neither was tried.

From the tree on, the flow reads slacks within 21.1 ps of sign-off, and its
extraction of the routed slice is slightly pessimistic.

4 Not run
=========

The top was not compared. Its whole sign-off run was still writing
``build/signoff/mrl``, so neither its extraction (for the M7 fit) nor its
slacks could be read, and ``check-stage-margins`` fails for the top until
that run has finished. Its placement database had also been rebuilt after
its later stages, so its placement row would not compare the placement that
was routed. No flow stage was rebuilt with the fitted values. The bad inputs
of both checks (``layer_rc_units.tcl``, with capacitance written in pF/um,
and ``stage_fast_cells.sdc``, with late cell delays cut to 80%) fail in
``check-cases`` as intended. Because the committed RC file fails as well,
that case shows only that the check fails, not that it can tell good values
from bad.
