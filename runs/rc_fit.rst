..
   ============================================================================
   rc_fit.rst  Wire RC fit, three attempts at both levels
   ============================================================================

========================
Run record: wire RC fit
========================

The flow's resistance and capacitance per layer must bring the estimated
wire capacitance of 90% of the nets over 20 um within 10% of extraction.
The first fit, a least-squares fit on routed lengths (run record of the flow
figures, section 1), reached 37.1% on the slice. Two more attempts were made,
each aimed at a cause that a run had shown, and all three were judged by
``make check-rc-fit`` on the nets over 20 um of both levels. The slice is
that of run S20 (``build/mrl_slice/back``, extraction of its sign-off run)
and the top that of run T20 (``build/mrl/results``, extraction of its
sign-off run, from which M7 is fitted). Attempt three also needed routed
slices with a routing rule (runs S31 and S32), and the effect of the
fitted values was measured on rebuilt slices and tops (runs S33, T31 and
T32). The figure is missed by all three, and attempt two is the one that
the flow reads.

1 Method
========

``scripts/rc_fit.tcl`` reads a level's routed database and the slow-corner
SPEF of its sign-off extraction. For each net over 20 um of routed wire it
takes the extracted total capacitance, the routed length on each layer and
the length on each layer that the flow's own ``estimate_parasitics
-global_routing`` gives it. The latter is read by estimating once per layer
with 1 fF/um on that layer and none on the others. The check then confirms
that these lengths reproduce the estimate with the judged values to 0.1%.
Capacitance is fitted per layer by least squares of the relative error,
every net weighing the same, and resistance always on the routed lengths
and vias. Each level now has its own file: the slice fits M2 to M6
(``flow/mrl_slice/layer_rc.tcl``) and the top M2 to M7
(``flow/mrl/layer_rc.tcl``). ``make rc-fit`` writes both, and the check
judges two figures on each level:

- by global route, the flow's estimate with the file applied, which is where
  the flow uses these values;
- on routed wires, the routed length per layer times the file's values.

Both must reach 90%. The nets are also grouped by the layer that holds most
of their routed wire, and the share within 10% is given for each group.

2 Attempts
==========

Attempt one is the fit of the flow figures record, run again with the top
fitted on its own nets (``RC_LENGTHS=routed RC_FIT_BAND=0``). Its values are
applied by the flow to a different split of layers than the one they were
fitted on, as the check's lengths of the slice's long nets show (um)::

   Layer   Routed um  Global um
   M3          16876      23282
   M4          22119      20231
   M5          25661      18477

Attempt two fits capacitance on the global route's own lengths per layer,
so that the values suit the estimate that uses them. The fit is then
trimmed (``RC_FIT_BAND=0.15``): it is repeated on the nets within 15% of
the last fit until that set stops changing. A plain least-squares fit is
pulled by nets at 0.6 or 1.4 times the estimate, which no value per layer
can reach, while the figure counts nets within 10%. The trimmed fit kept
1,507 of 2,085 slice nets after 15 rounds and 7,562 of 10,965 top nets
after 18.

Attempt three aims at the spread of coupling itself, which is 20% to 62% of
a net's extracted capacitance on the slice (10th to 90th percentile).
``flow/mrl_slice/route_rule.tcl``, run before global routing, gives signal
nets whose pins span at least a set length a non-default rule of twice the
spacing on chosen layers. The slice was routed again from the clock-tree
database of S20 with the rule and four threads, and extracted by ``signoff
run signoff/mrl_slice.toml --only parasitics -j 2``. The same stages without
the rule gave a DEF equal to that of S20 to the byte, so the thread count
does not move the comparison. The first trial (S31) spaced M2 to M6 for the
2,259 nets spanning 15 um or more. The global router started 65,099 tracks
over and gave up the rule on 1,172 nets::

   [INFO GRT-9038] Overflow of the first routes: 65099 tracks on 15339 gcell edges, 5644 edges short of tracks.
   [INFO GRT-9039] 1172 nets give up their rules.

The second trial (S32) spaced M4 to M6 only, for the 1,598 nets spanning
20 um or more, and every net kept its rule. The fit of attempt two was then
made on S32. The top was not routed again, so attempt three keeps the top
figures of attempt two.

3 Results
=========

The figures of each attempt are listed below, from ``make check-rc-fit``
with the variables named above (attempt three with ``RC_SLICE_DB`` and
``RC_SLICE_SPEF`` set to S32 and its extraction). Shares count nets within
10% of extracted capacitance.

========================  =======  ===============  ===============  ===============
Attempt                   Level    Nets over 20 um  By global route  On routed wires
========================  =======  ===============  ===============  ===============
1, routed lengths         slice    2,085            46.1%            37.1%
1, routed lengths         top      10,965           48.6%            26.9%
1, routed lengths         both     13,050           48.2%            28.5%
2, global route, trimmed  slice    2,085            54.1%            35.8%
2, global route, trimmed  top      10,965           53.2%            24.6%
2, global route, trimmed  both     13,050           53.4%            26.4%
3, S31 rule, fit of 2     slice    2,214            49.8%            31.8%
3, S32 rule, fit of 2     slice    2,068            56.2%            29.4%
3, S32 rule, fit of 2     both     13,033           53.7%            25.4%
========================  =======  ===============  ===============  ===============

The two parts of attempt two are separated below. Global-route lengths alone
helped the slice and not the top, and trimming helped the top most.

========================================  ==============  ==============
Fit                                       Slice, global   Top, global
========================================  ==============  ==============
Routed lengths, least squares (1)         46.1%           48.6%
Global-route lengths, least squares       53.1%           45.6%
Global-route lengths, trimmed at 15% (2)  54.1%           53.2%
========================================  ==============  ==============

The fitted values of the slice are listed below, with the nets whose fit
used the layer and the share within 10% by global route of the nets that
run mostly on it. Resistance is the same in attempts one and two, since it
is always fitted on routed wires.

=====  ==========  =====  ==========  ===============  ==========  ===============  ==========  ===============
Layer  R (ohm/um)  Nets   Main-layer  C (fF/um) and    C (fF/um)   Share,           C (fF/um)   Share,
       1 and 2     used   nets        share, 1         2           2                3 (S32)     3 (S32)
=====  ==========  =====  ==========  ===============  ==========  ===============  ==========  ===============
M2     31.21       1,858  69          0.2086, 47.8%    0.1746      63.8%            0.1162      34.9% of 218
M3     31.89       2,085  461         0.1242, 55.3%    0.1339      62.0%            0.1353      55.5% of 706
M4     18.18       2,073  564         0.1191, 46.1%    0.1427      52.5%            0.1366      56.8% of 338
M5     19.12       1,739  613         0.1260, 37.8%    0.1484      46.0%            0.1799      51.4% of 436
M6     11.99       1,016  378         0.1450, 47.9%    0.1426      58.5%            0.1389      75.4% of 370
=====  ==========  =====  ==========  ===============  ==========  ===============  ==========  ===============

On S32 the fit used 1,947, 2,068, 2,038, 1,668 and 1,122 nets on M2 to M6,
and the fitted resistance stayed within 0.2 ohm/um of the values above.

The values of the top are listed below in the same way. Judged with the
slice's values on M2 to M6 and the platform's on M7, as the first fit left
it, the top had 34.1% of its nets within 10% by global route.

=====  ==========  ======  ==========  ===============  ==========  ==========
Layer  R (ohm/um)  Nets    Main-layer  C (fF/um) and    C (fF/um)   Share,
                   used    nets        share, 1         2           2
=====  ==========  ======  ==========  ===============  ==========  ==========
M2     29.93       10,632  2,049       0.1600, 42.1%    0.1630      49.7%
M3     31.63       10,862  401         0.0979, 52.9%    0.1176      45.1%
M4     18.24       10,494  4,113       0.1751, 55.8%    0.1637      61.3%
M5     19.10       8,759   321         0.1059, 34.6%    0.1482      45.8%
M6     12.04       6,268   2,574       0.1870, 48.4%    0.1669      47.4%
M7     12.54       3,008   1,507       0.1245, 40.2%    0.1314      49.8%
=====  ==========  ======  ==========  ===============  ==========  ==========

The check ends as follows on the committed files::

   rc fit: coupling share of extracted capacitance, 10th, 50th and 90th percentile: 0.20 0.44 0.62
   rc fit: global route, capacitance within 10% of extracted for 1129 of 2085 nets over 20 um (54.1%, 90% required)
   rc fit: coupling share of extracted capacitance, 10th, 50th and 90th percentile: 0.26 0.61 0.75
   rc fit: global route, capacitance within 10% of extracted for 5837 of 10965 nets over 20 um (53.2%, 90% required)
   rc fit: both levels, global route, 6966 of 13050 nets within 10% (53.4%)
   RC FIT FAIL

Resistance stays within 10% for every net of both levels.

4 Cost of the routing rule
==========================

The rule of S32 was applied after the clock tree, on the same placement and
outline as S20, so the area is unchanged. Its other costs are compared below
with S20, from the flow's logs and final report.

==================================  ==================  ==================  ==================
Figure                              S20                 S31 (M2 to M6)      S32 (M4 to M6)
==================================  ==================  ==================  ==================
Nets given the rule                 0                   2,259, 1,172 gave   1,598
                                                        it up
First global route overflow         4,992 tracks        65,099 tracks       7,522 tracks
Global route usage                  15.08%              26.47%              15.78%
Overflow after repair               1 track             78 tracks           1 track
Global route wire length            178,935 um          223,699 um          180,594 um
Routed wire length                  140,969 um          153,172 um          142,649 um
Vias                                186,947             196,768             199,872
Router violations                   0                   0                   0
Cells, cell area                    17,138, 2,655.4     17,203, 2,661.4     17,098, 2,652.2
                                    um2                 um2                 um2
Flow's setup WNS, slow corner       +205.5 ps           +202.7 ps           +195.6 ps
==================================  ==================  ==================  ==================

S32 narrows the coupling share to 14% to 53% and gains 2.1 points on the
slice, at 1.2% more wire and 6.9% more vias. Its values hold only with the
rule, which would change the signed-off slice, and it was routed on the
46.9% outline, not on the 54% outline that the slice moves to. For these
reasons the rule is not enabled, and attempt two is taken for the flow.

5 Values read by the flow
=========================

The two generated files are sourced by each level's ``parasitics.tcl``
after the platform's ``setRC.tcl`` and before ``set_wire_rc -clock -layer
M5``, so they set the global-route estimate and the clock estimate up to
routing. The placement estimate of signal wires (``set_wire_rc -signal``)
and the flow's own extraction are not changed.

``make check-stage-margins`` was run on the slice with the stage-margin
check of commit 9449fc1, first on the stage databases of S20 with the
platform's values, then on the same databases with the fitted values
sourced, and then on a slice rebuilt from global placement with the fitted
values (run S33) against its own sign-off timing. S33 and T32 below ran on
commit 6edc862 with both ``parasitics.tcl`` files already sourcing the
layer files, as the commit after this record makes them do. Optimism is
the largest excess of a stage's setup slack over sign-off's, against
35.3 ps.

========  ==============  ===================  ===============
Stage     S20, platform   S20 databases,       S33, rebuilt
          values (ps)     fitted values (ps)   (ps)
========  ==============  ===================  ===============
3_place   154.8 FAIL      154.8 FAIL           173.4 FAIL
4_cts     21.1            19.8                 28.0
5_1_grt   19.2            33.3                 32.4
6_final   -0.7            -0.7                 1.2
========  ==============  ===================  ===============

The fitted values make the flow's timing worse. S33 was judged by
``signoff run signoff/mrl_slice.toml --only slack -j 2``, which passed, and
its setup slack at the slow corner is +176.4 ps against +219.5 ps in S20,
43.1 ps less. Hold at the fast corner rose from +9.6 ps to +13.8 ps. The
platform's values read the long nets about 20% heavy in sum (run record of
the flow figures, section 1), so the repair after global routing worked
against more load than extraction finds. With the fitted values it left
1,703 buffers against 1,745. The fitted M5 value also changes the clock estimate
before routing, so the tree of S33 differs from that of S20. The placement
stage, whose estimate is unchanged, now reads up to 173.4 ps above
sign-off, with 97 endpoints over the margin instead of 40. From the tree on
every stage stays within the margin, the global route at 32.4 ps. S33 has
17,136 cells, 141,066 um of routed wire and no router violations. Only its
extraction and timing were signed off, so adopting the values needs a new
whole sign-off run of the slice.

The top was rebuilt in the same way from its placement database, with four
threads, once with the platform's values (run T31) and once with the fitted
values (run T32). Each was judged by ``signoff run signoff/mrl.toml --only
slack -j 2`` against the slice views of S20, and both passed. T31 itself
differs from T20 (48,220 cells against 48,067, +43.9 ps against +44.5 ps),
from the thread count or from the placement database, which was written
again after T20 was routed. Against T31, the fitted values cost the top
9.1 ps of setup slack (+34.8 ps) and 2.6 ps of hold slack (+15.1 ps), and
the repair after global routing left 984 fewer buffers (47,207 cells and
6,962.0 um2 against 7,048.6 um2). The stage margins of the top are listed
below, in ps with the endpoints over 35.3 ps. They were run by
``scripts/stage_margins.tcl`` with the settings of ``check-stage-margins``,
since that target reads the top from its usual folders.

========  ==================  ==================
Stage     T31, platform       T32, fitted
          values              values
========  ==================  ==================
3_place   471.9, 623 over     381.9, 431 over
4_cts     226.4, 382 over     224.8, 764 over
5_1_grt   161.2, 26 over      249.5, 27 over
6_final   29.3, 0 over        28.0, 0 over
========  ==================  ==================

With either set of values the top misses the margin from placement to
global routing, so its stage margins stay open whatever the wire values.

6 Not run
=========

The top was not routed with the rule, and no rule was tried at the 54%
outline. The stage margins of T20 itself were not measured, because its
sign-off folder holds the extraction and timing but no finished report, so
T31 stands in as the top's reference. Neither T31 nor T32 had a whole
sign-off run. An estimate split by a net's
neighbourhood (dense or sparse regions) was not tried, because
``set_layer_rc`` holds one value per layer and the flow could not apply
it. The new self-check of the probed lengths was seen to fail once, with
M6 left out of the probed layers (``RC_LAYERS="M2 M3 M4 M5"``), and a
missing top extraction fails the check. The bad input ``layer_rc_units.tcl``
still fails in ``check-cases``. No input has yet shown the check passing.
