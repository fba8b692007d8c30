..
   ============================================================================
   rc_causes.rst  Causes of the wire RC fit error, both levels
   ============================================================================

=================================
Run record: causes of the RC fit
=================================

The flow estimates a net's wire capacitance from the global route's length
on each layer times one fitted value per layer. On the release 1.1 builds
52.8% of the nets over 20 um of both levels come within 10% of extraction,
against 90% (54.9% of 1,935 slice nets, 52.3% of 9,100 top nets). This
record splits the error of every such net into its causes and gives the
share of nets that would be within 10% with each cause removed. The cause
that limits the fit is the occupancy of the tracks beside each wire, which
no value per layer can follow. A fourth attempt at the fit was made on the
top and is not adopted.

1 Method
========

``make report-rc-causes`` runs ``scripts/rc_causes.tcl`` in the router on
each level's routed database and slow-corner extraction, the inputs of
``make check-rc-fit``, and ``scripts/rc_causes.py`` makes the table
(``build/checks/rc_causes.rpt``). The databases are those of the slice of
S25 and the top of T40, and the extractions those of partial sign-off runs
on the same layouts (``signoff run ... --only electrical,slack``), which
``check-rc-fit`` scores at 54.9%, 52.3% and 52.8% as in the README.

For each net the script takes the flow's global-route estimate, the
global route's length per layer (probed as in ``rc_fit.tcl``), the routed
length per layer, the via and pin count, and from the extraction the total,
coupling and pin-node capacitance. Cell pin capacitance is left out on
both sides, as in the check, since the extraction is written with
``PIN_CAP NONE``. From the routed shapes it measures, along the net's wires
above M1, the share of the two adjacent tracks (one pitch away on the same
layer) that wires of other signal nets take, and separately the share that
power shapes take.

The error is taken as the logarithm of estimate over extraction and split
into the global route's length error (global-route estimate over the
routed-length estimate with the same values) and the rest, which is
capacitance per routed micron. The latter is regressed on the routed layer
split, the occupancy of the adjacent tracks by signal and by power, vias
per um, pins per um and the pin-node share of the extraction. A cause is
removed by taking its term out of each net's error. Coupling share is a
result of the extraction, not of the layout, so it is regressed on its own
with the layer split.

2 Length of the global route
============================

The global route's length per layer is compared below with the routed
wires of the same nets. The capacitance error is that of the length
difference times the value in use, over the nets' extracted total.

=====  ============  ============  ========  =========  ============  ============  ========  =========
Layer  Slice global  Slice routed  C error   Within if  Top global    Top routed    C error   Within if
       um            um                      fixed      um            um                      fixed
=====  ============  ============  ========  =========  ============  ============  ========  =========
M2     6,316         6,231         +0.1%     47.0%      125,045       57,452        +11.3%    29.2%
M3     20,551        15,489        +5.7%     36.0%      37,872        23,754        +1.7%     50.4%
M4     18,088        19,440        -1.6%     32.9%      167,181       151,269       +2.7%     24.2%
M5     17,693        22,742        -6.3%     37.6%      16,810        24,130        -1.1%     52.0%
M6     17,076        16,567        +0.6%     38.4%      109,605       124,431       -2.5%     31.1%
M7     n/a           n/a           n/a       n/a        149,466       171,079       -2.9%     49.6%
All    79,725        80,469        -1.5%     38.9%      605,979       552,116       +9.1%     24.6%
=====  ============  ============  ========  =========  ============  ============  ========  =========

The global route puts the top's long nets on M2 at more than twice their
routed length and the slice's on M3 a third over, yet correcting any one
layer's length makes the share worse. The fitted values were fitted to
these lengths and absorb their error, so the routed lengths with the same
values give only 38.9% and 24.6%.

3 Capacitance per routed micron
===============================

Extracted capacitance over the routed-length estimate is listed below by
quartile of the adjacent-track occupancy, with the share of each quartile
within 10% on routed lengths. The ratio rises steadily with the neighbours,
and only the middle quartiles come near the fitted value.

============  ===============  ==============  =======  ===============  ==============  =======
Quartile      Slice occupancy  Slice ratio     Within   Top occupancy    Top ratio       Within
              of the tracks    p50 (p10, p90)           of the tracks    p50 (p10, p90)
============  ===============  ==============  =======  ===============  ==============  =======
1, emptiest   0.00 to 0.05     0.825 (0.661,   12.8%    0.00 to 0.21     0.891 (0.751,   43.8%
                               0.920)                                    1.023)
2             0.05 to 0.17     0.935 (0.816,   60.7%    0.21 to 0.43     1.102 (0.980,   52.3%
                               1.033)                                    1.206)
3             0.17 to 0.29     1.046 (0.961,   75.6%    0.43 to 0.58     1.253 (1.163,   2.4%
                               1.153)                                    1.418)
4, fullest    0.29 to 0.73     1.219 (1.129,   6.4%     0.58 to 0.99     1.396 (1.299,   0.0%
                               1.376)                                    1.537)
============  ===============  ==============  =======  ===============  ==============  =======

The layer of a net mostly stands for its neighbours. On the top the nets
that run mostly on M4 and M6, the buses between the slices, have a median
occupancy of 0.48 and 0.58 and read 1.185 and 1.341 times the estimate,
while those on M7 have 0.01 and read 0.947. Coupling share follows the
same order (quartile medians 0.826 to 1.211 on the slice, 0.909 to 1.395 on
the top). Power shapes beside the wire weigh little.

4 Vias and pins
===============

Vias and pins explain little. The slice's nets have a median of 28 vias
and 7 pins, the top's 16 and 3, and the extraction holds a median 1.4%
(slice) and 0.2% (top) of a net's capacitance on its pin nodes. By
quartile of vias per um the ratio's median moves only from 0.890 to 1.051
on the slice. The extraction merges most vias into the wire resistors
beside them (a median 5 and 2 via resistors per net), so the via count is
taken from the routed database.

5 Error budget
==============

The share of the nets over 20 um within 10% with one cause removed is
listed below, from ``make report-rc-causes`` on the builds above. Spread is
the standard deviation of the cause's term in the logarithm of the error.

=====================================  ============  ============  ============  ============
Cause removed                          Slice spread  Slice within  Top spread    Top within
=====================================  ============  ============  ============  ============
None (the flow's estimate)             13.3%         54.9%         17.7%         52.3%
Global route length, all layers        10.7%         38.9%         16.0%         24.6%
Value per layer on the routed split    3.9%          50.6%         6.9%          43.0%
Signal tracks beside                   15.6%         73.4%         20.6%         45.5%
Power tracks beside                    2.1%          54.4%         2.9%          50.1%
Vias per um                            8.3%          49.3%         6.9%          44.9%
Pins per um                            4.0%          51.7%         3.5%          53.0%
Pin-node share of the extraction       1.8%          55.8%         0.0%          52.3%
Coupling share, regressed alone        15.9%         69.2%         19.1%         49.8%
Length and layer value                 12.0%         37.6%         20.0%         34.0%
Length and signal tracks beside        13.6%         81.7%         17.4%         34.5%
Length, layer value and tracks         14.0%         82.3%         18.7%         86.9%
Every cause above                      13.7%         88.4%         18.0%         90.7%
=====================================  ============  ============  ============  ============

Occupancy is the largest term at both levels. Taken out alone it brings
the slice from 54.9% to 73.4%. At the top it is partly offset by the
global route's length error, with which it is correlated, so it needs the
length and the value per layer taken out with it, and then reaches 86.9%.
The remaining causes together leave 11.6% of the slice's nets and 9.3% of
the top's outside 10%. Matching the global route's layer split to the
routed one, or fitting on routed lengths, does not help: with length and
layer value removed together the shares fall to 37.6% and 34.0%.

6 Cause
=======

The fit is limited by how full the tracks beside each wire are. Extracted
capacitance per routed micron runs from 0.83 to 1.22 times the fitted value
on the slice and from 0.89 to 1.40 on the top between the emptiest and the
fullest quarter of the nets, and the flow's estimate holds one value per
layer with no knowledge of the neighbours. Neither the global route's
length error per layer nor vias and pins limit the fit. A spacing rule
(attempt three) lowers the occupancy only at the cost of the layout, and
the flow has no estimate that reads it.

7 Fourth attempt
================

The one cause that a fit can still reach is the fit's own aim. Least
squares and its trimmed form minimize the relative error, while the figure
counts nets within 10%. ``scripts/rc_fit.tcl`` now offers
``RC_FIT_METHOD=share`` (``RC_SLICE_METHOD`` and ``RC_TOP_METHOD`` in
``checks.mk``): after the trimmed fit, each layer's capacitance is moved to
the value that puts the most nets within 10%. Along one layer each net is
within 10% for one interval of the value, so the best value is found
exactly by a sweep, and the layers are taken in turn until none gains::

   rc fit: capacitance set layer by layer for the most nets within 10%, 1080 of 1935 after 3 rounds
   rc fit: capacitance set layer by layer for the most nets within 10%, 4944 of 9100 after 3 rounds

On the same global routes the share rises from 54.9% to 55.8% on the slice
and from 52.3% to 54.3% on the top. The slice's gain does not justify a new
slice layout, so only the top was rebuilt (run T42). ``make rc-fit
RC_TOP_METHOD=share`` wrote the top's file on T40 and its extraction, with
the slice's file sent to the build folder, ``make top-gds`` ran from the
placement of release 1.1, and ``signoff run signoff/mrl.toml --only
parasitics,slack -j 4`` passed. A
rebuild with the release's values from the same placement gave a DEF equal
to release 1.1 to the byte, so the differences below come from the values.

===================================  ====================  ====================
Figure                               Release 1.1 (T40)     Fourth attempt (T42)
===================================  ====================  ====================
Top nets within 10%, global route    52.3% of 9,100        53.2% of 9,111
Both levels                          52.8% of 11,035       53.5% of 11,046
Top setup at sign-off, slow          +118.7 ps             +138.3 ps
Top hold at sign-off, fast           +14.6 ps              +13.9 ps
Top routed cells                     36,129                36,818
Top buffers                          6,602                 7,444
Hold buffers (tree, global, route)   789, 272, 827         1,247, 323, 1,140
Clock tree repair buffers            634                   908
Skew of clk registers (flow)         53.2 ps               68.0 ps
Slice                                S25, +208.9 ps,       unchanged
                                     +12.6 ps, 17,385
===================================  ====================  ====================

The new values lower M5 by 4%, and the clock estimate before routing takes
M5's value, so the tree changes and hold repair grows from 1,888 to 2,710
buffers. The fit gains 0.9 points at the top, far from 90%, and costs 689
cells over release 1.1's 36,129 for too small a gain, so the
committed files keep the values of release 1.1 and both levels keep
``least_squares``. The figure stays in ``signoff/pending``, now with the
cause of section 6.

8 Not run
=========

No whole sign-off run was made on T42, and its power, clocks, electrical
checks and stage margins were not measured. The share fit was not tried
with M5 held at its old value, which would keep the tree. The slice was
not rebuilt. The occupancy counts only shapes in the level's own database,
so top wires over a slice do not see the slice's own wires, which the top's
extraction does not see either. The new check was seen to fail on a
resistor written with a unit suffix (``tests/cases/rc_causes_unparsed.spef``
in ``check-cases``) and on a missing input.
