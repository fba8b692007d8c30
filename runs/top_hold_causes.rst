..
   ============================================================================
   top_hold_causes.rst  Causes of the top's hold buffers
   ============================================================================

============================================
Run record: causes of the top's hold buffers
============================================

The routed top of the build of release 1.0 (commit 4254d8e, the layouts of
run T27) holds 8,798 hold buffers among its 43,164 cells. They were measured
on that build's databases with ``make report-hold-buffers``, with
``HOLD_RESULTS``, ``HOLD_VIEWS`` and ``KIT_DIR`` pointing at the build. The
target lists the cells of every stage and times each hold buffer's worst min
path in sessions of one corner. The fast-corner sessions read the FF cell
Liberty of the kit, the macros' typical Liberty and the slice's fast view,
with the functional constraints read after the parasitics and the tree taken
as built. The routed top is timed on the flow's own extraction
(``6_final.spef``), not on sign-off's. Its worst hold slack there is
+18.71 ps, against +18.7 ps in the flow's final report and +18.4 ps at
sign-off in run T27. All figures below come from this report unless another
source is named.

1 Hold buffers by stage
=======================

Every hold buffer is named ``hold`` with a count, and none was removed after
it was added. The buffers in each stage database are listed below.

==========================  ============  =====
Database                    Hold buffers  Added
==========================  ============  =====
``4_cts``, clock tree       4,334         4,334
``5_1_grt``, global route   7,976         3,642
``5_2_route``, routed       8,798         822
``6_final``                 8,798         0
==========================  ============  =====

The tree and the global route add their buffers by repair on the flow's
estimates with a margin of 20 ps (``HOLD_SLACK_MARGIN``), and the routed
stage adds its own on extraction with a margin of 12 ps.

2 Classes of path
=================

Each buffer is assigned the worst min path through it at the fast corner,
and the path its class. The classes are taken in the order of the table, the
first that fits, and the buffers are counted by the stage that added them
(tree, global route, routed). Skew is the nominal late arrival at the
capture clock pin less that at the launch clock pin, derate is the derate
and early and late slew spread on both clock paths less the CRPR credit, and
both are means over the paths. A path fails when its data delay without hold
buffers does not cover skew, derate, the 8 ps of hold uncertainty and the
library hold time, and it is short when that leaves less than the 20 ps of
the repair margin. The routed top at the fast corner gives the classes below.

=========================  =====  =======  =====  ======  ======  ==========  ==========  ======  ======  ====  ====  =====
Class                      Paths  Buffers  Tree   Global  Routed  Buffer      Need of     Skew    Derate  CRPR  Fail  Short
                                                  route           delay (ps)  fails (ps)
=========================  =====  =======  =====  ======  ======  ==========  ==========  ======  ======  ====  ====  =====
scan shift within the top  2,855  4,259    3,249  769     241     73,966.2    4,259.0     0.9     15.4    32.1  521   2,792
slice to top               836    1,645    26     1,403   216     23,841.0    0.0         10.2    19.7    28.9  0     70
top to slice               4      4        1      1       2       99.8        0.0         -112.2  41.1    0.0   0     2
port to register           214    756      569    175     12      11,409.1    5,245.3     0.5     47.0    0.0   184   197
register to port           61     67       0      8       59      871.1       0.0         -7.6    32.0    15.4  0     2
``clk`` to ``reg_clk``     65     234      96     111     27      3,433.4     7.5         -0.7    45.9    0.0   2     15
register block             1      2        0      0       2       52.3        0.0         0.0     0.0     47.6  0     0
other top register paths   1,093  1,831    393    1,175   263     27,334.5    139.5       7.2     22.4    25.5  59    468
total                      5,129  8,798    4,334  3,642   822     141,007.6   9,651.3                           766   3,546
=========================  =====  =======  =====  ======  ======  ==========  ==========  ======  ======  ====  ====  =====

Only 766 of the 5,129 paths fail without their buffers, and they lack
9,651 ps together, while the buffers give 141,008 ps. Skew is small in every
class of the top's own registers. What each check asks is mostly derate
beyond the common point of its clock paths, the uncertainty and, where a
slice launches, the slice's arc. The top-to-slice paths are four scan inputs
of ``u_slice7`` fed from ports, whose check is the view's hold constraint at
the pin (75 to 77 ps) against the pin's arrival. The paths between the clocks
are mostly the counters read into ``u_csr.csr_rdata`` (29) and the register
block's settings into the aging unit (31). The other top register
paths are data inputs of the response crossbar (centre merges 495, outputs
371, column merges 222) and five of the record stream.

The same classes as each stage's repair saw them, and at the slow corner,
are compared below as failing and short paths (fail / short). The tree and the global route
are timed on their own databases with the flow's placement and global-route
estimates, and only the buffers that stood at that stage are counted. The
small classes (top to slice, register to port, register block) are left out.

=========================  ===========  ============  ===========  =========
Class                      Tree         Global route  Routed       Routed
                           fast         fast          fast         slow
=========================  ===========  ============  ===========  =========
scan shift within the top  560 / 2,582  668 / 2,739   521 / 2,792  23 / 327
slice to top               0 / 26       0 / 392       0 / 70       0 / 0
port to register           162 / 165    187 / 198     184 / 197    178 / 183
``clk`` to ``reg_clk``     0 / 26       18 / 32       2 / 15       14 / 23
other top register paths   30 / 318     134 / 513     59 / 468     0 / 4
paths of all classes       3,162        4,600         5,129        5,173
need of the fails (ps)     9,480.2      12,662.8      9,651.3      7,307.3
buffer delay (ps)          67,584.7     122,835.7     141,007.6    304,654.5
=========================  ===========  ============  ===========  =========

The fast corner decides the top's own registers and the slices. The ports
fail at both corners, and the paths between the clocks fail more often at
the slow corner (14 against 2). Nearly every scan path lay within the margin
at the tree (2,582 of 2,584), so each got buffers whether it failed or not.

3 Make-up of the checks
=======================

The worst path of each class is the one with the most hold-buffer delay, and
the typical one the median of its class by that delay. The small classes
show their worst path only, and the register block's one path is left out.
The routed top at the
fast corner gives the make-up below, in ps. Derate is taken before the CRPR
credit and after it. Data is the delay from the launch register's clock pin
(for a slice its registers) to the endpoint without the hold buffers' own
delay, and need is what the check asks beyond it.

==================  =======  ======  ======  ====  =====  ====  =====  =====  =======  =====  =====================
Class               Path     Skew    Derate  CRPR  After  Lib   Data   Need   Buffers  Slack  Common point
==================  =======  ======  ======  ====  =====  ====  =====  =====  =======  =====  =====================
scan shift          worst    20.3    49.5    15.4  34.1   5.9   48.1   20.2   100.4    80.2   ``clk_trunk_middle``
scan shift          typical  -10.5   49.3    15.4  33.9   6.2   57.2   -19.6  23.2     42.8   ``clk_trunk_middle``
slice to top        worst    35.5    49.3    24.2  25.1   1.7   96.6   -26.3  47.6     73.9   ``clk_trunk_column2``
slice to top        typical  14.1    47.0    28.1  18.9   1.4   65.1   -22.7  29.1     51.8   ``clk_tap1_centre``
top to slice        worst    -112.2  41.1    0.0   41.1   75.1  33.8   -21.9  29.6     51.4   none
port to register    worst    12.2    47.3    0.0   47.3   6.3   17.1   56.7   123.9    67.2   none
port to register    typical  -4.3    46.5    0.0   46.5   5.6   34.8   21.0   62.8     41.8   none
register to port    worst    5.7     46.8    15.4  31.4   0.0   67.0   -21.9  32.4     54.3   ``clk_trunk_middle``
between the clocks  worst    31.8    45.9    0.0   45.9   -5.6  124.6  -44.5  86.3     130.8  none
other               worst    20.8    49.6    15.4  34.1   0.9   58.9   4.9    73.9     69.0   ``clk_trunk_middle``
other               typical  9.6     46.7    29.1  17.6   7.3   61.8   -19.2  20.8     39.9   ``clk_tap2_centre``
==================  =======  ======  ======  ====  =====  ====  =====  =====  =======  =====  =====================

The worst scan path runs from a centre merge of channel 3 on the tree of
tap 1 south to the output buffer of channel 3 on the tree of tap 2 south, so
its clock paths part at the trunk's middle buffer and the credit is 15.4 ps
of 49.5 ps. It carries six buffers for a need of 20.2 ps. The report gives
it as follows (delay, time).

::

   19.80  109.68 ^ clk_trunk_middle/Y (BUFx12f_ASAP7_75t_L)
   11.66  217.29 ^ clk_tap1_south/Y (BUFx12f_ASAP7_75t_L)
    0.30  323.91 ^ u_response_xbar.g_channel[3].u_centre_merge.g_input[1].u_buffer.main_data[37]$_DFF_P_/CLK
   46.30  370.21 v u_response_xbar.g_channel[3].u_centre_merge.g_input[1].u_buffer.main_data[37]$_DFF_P_/QN
   24.17  394.38 v hold21430/Y (BUFx2_ASAP7_75t_R)
   13.45  472.25 v hold22301/Y (BUFx2_ASAP7_75t_R)
    0.16  472.41 v u_response_xbar.g_channel[3].u_output.skid_data[5]$_DFF_P_/SI
   37.13  235.62 ^ clk_tap2_south/Y (BUFx12f_ASAP7_75t_L)      (capture)
    0.35  393.73 ^ u_response_xbar.g_channel[3].u_output.skid_data[5]$_DFF_P_/CLK
    8.00  401.73   clock uncertainty
  -15.42  386.31   clock reconvergence pessimism
    5.85  392.17   library hold time
           80.24   slack (MET)

The worst slice path launches from ``u_slice2`` on tap 2 centre and is
captured in a column merge of channel 2 on tap 2 south.

::

    2.27  209.86 ^ u_slice2/clk (mrl_slice)
  158.59  368.46 v u_slice2/lane_data[151] (mrl_slice)
   11.55  453.08 v hold22168/Y (BUFx2_ASAP7_75t_R)
    0.59  393.73 ^ u_response_xbar.g_channel[2].g_column[2].u_column_merge.g_input[0].u_buffer.skid_data[31]$_DFF_P_/CLK
  -24.20  377.53   clock reconvergence pessimism
    1.70  379.22   library hold time
           73.89   slack (MET)

4 Scan shift paths
==================

The top's chains have 9,011 links between top flops, and 4,378 of them join
flops on different clock leaves (the clock net at the flop's CLK pin). Of the
2,855 buffered scan paths, 2,833 cross leaves and 22 stay on one leaf. They
are listed below by the common point of their clock paths, routed and at the
fast corner. Bare is the mean slack without the paths' hold buffers.

==========================  =====  =======  ==========  ====  ======  ========
Common point                Paths  Buffers  Delay (ps)  Skew  Derate  Bare
==========================  =====  =======  ==========  ====  ======  ========
same leaf                   22     22       333.8       0.3   0.3     +16.9
tree below a tap            1,850  2,258    38,808.9    0.8   11.8    +10.3
tap                         540    870      15,894.3    1.5   18.4    +5.0
trunk                       443    1,109    18,929.2    0.9   27.8    -1.7
==========================  =====  =======  ==========  ====  ======  ========

The leaves differ little in arrival. The scan paths across leaves launch at
328.3 ps and capture at 376.8 ps on average with derates, and their nominal
skew is 0.9 ps. What a link costs is the derate below the point where its
clock paths part, 0.3 ps on one leaf and 27.8 ps from the trunk. Only the
links that part at the trunk fail on average. The rest were padded for the
margin alone.

5 Slices against the top's registers
====================================

A slice launches from its registers, one view insertion after its clock pin.
The fast view gives that insertion as 103.5 ps (min) and 118.1 ps (max) at
the mean clock slew of 10.8 ps. The slice to top paths end in the column
merges (825) and in ``u_counters`` (11). They are listed below by slice, with
the early arrival at the slice's registers (launch) and the late arrival at
the capturing register, both with derates, in ps.

========  =====  =======  ======  =======  ====  ======  =====
Slice     Paths  Buffers  Launch  Capture  Skew  Derate  Bare
========  =====  =======  ======  =======  ====  ======  =====
u_slice0  4      8        312.9   388.5    26.2  19.6    +29.4
u_slice1  133    279      301.3   364.1    15.7  19.4    +23.4
u_slice2  127    240      308.9   369.4    12.3  19.7    +29.6
u_slice3  8      14       313.6   369.6    7.5   19.3    +32.9
u_slice4  106    186      316.0   371.2    6.9   20.3    +27.5
u_slice5  139    270      317.0   372.2    6.6   18.6    +29.5
u_slice6  182    386      322.2   384.4    12.6  20.9    +21.1
u_slice7  137    262      323.8   378.7    5.5   18.9    +28.7
========  =====  =======  ======  =======  ====  ======  =====

No slice path fails, routed or as the global route saw it. At the global
route the column merges captured at 413.8 ps against a launch at 344.7 ps,
with 16.5 ps of skew and a bare slack of +19.6 ps. Of the 757 slice paths
then, 392 lay within the margin, and the repair there gave the class 1,450
buffers. On extraction the same merges capture at 374.2 ps against 315.5 ps,
with 10.0 ps of skew and a bare slack of +26.4 ps. The estimate reads the
deep trees of the south strip later than the slice pins on the taps.

The slices' arcs also carry a derate twice. The views are written in a
session that reads the slice's functional constraints with their derates,
and the top derates the arcs again, so the arc from a slice's clk pin to its
launching pin reads 162.7 ps early against 171.3 ps without the top's
derates.

6 Port ``rsp_ready[0]``
=======================

In run T20 the path from ``rsp_ready[0]`` to
``u_response_xbar.g_channel[0].u_output.in_ready`` carried 12 hold buffers,
410 ps on sign-off's slow-corner setup path. In this build it carries none.
The port's minimum input delay of 0 counts from the reference pin that
``at_mean_arrival`` picks, the register nearest the mean clock arrival. On
the extracted top at the fast corner that is
``u_response_xbar.g_channel[2].g_column[1].u_column_merge.g_input[0].u_buffer.main_data[58]/CLK``,
whose early arrival is 326.7 ps (late 373.4 ps). The constraints that the
flow wrote at the tree (``4_cts.sdc``) name another register,
``main_data[30]`` of a centre merge of channel 2, picked on placement
estimates at both corners. The endpoints of the port are listed below in ps.

============================================  ======  =======  =====  ====  ======  =======  =====
Endpoint in ``u_response_xbar.g_channel[0]``  Launch  Capture  Lib    Data  Need    Buffers  Slack
============================================  ======  =======  =====  ====  ======  =======  =====
``u_output.in_ready`` D                       326.7   368.4    5.7    93.3  -37.8   0.0      37.8
``u_output.main_valid`` D                     326.7   374.9    4.8    61.0  0.1     51.0     50.9
``u_output.skid_valid`` D                     326.7   368.3    3.7    96.8  -43.4   0.0      43.4
``u_output.u_main_gate`` enable               326.7   310.5    -9.7   27.7  -45.6   0.0      45.6
``u_output.u_skid_gate`` enable               326.7   321.9    -13.4  97.7  -107.9  0.0      107.9
============================================  ======  =======  =====  ====  ======  =======  =====

The timer gives a port launch no CRPR credit, so the check pays the derate
on both whole clock paths. For ``in_ready`` it asks the capture's late
arrival less the reference's early arrival (41.7 ps), 8 ps and the library
hold time of 5.7 ps, in all 55.5 ps of data delay. The path has 93.3 ps,
63.0 ps of it in four repair cells and their wires, three from the
timing-driven placement (``rebuffer11126``, ``rebuffer7386``,
``rebuffer11128``) and one from the repair after the tree
(``rebuffer14479``), and it meets hold by 37.8 ps without padding. A port
path of this make-up that lacks such cells is padded by what it lacks, since
the check counts the whole derate of both clock paths. The twelve buffers of
T20 are far more than this make-up asks on this build, and the T20 databases
are not kept, so the size of that padding stays unexplained. The four
buffers of ``main_valid`` (51.0 ps) meet a need of 0.1 ps.

7 Repair cells at placement and global routing
==============================================

The synthesized netlist as the flow read it (``1_synth``) has 25,429 cells
besides the slices, and the placed top (``3_place``) 33,214. Placement added
7,880 cells and removed 95. Each added cell is traced back through the cells
added with it to the net of the stage before, and the net is typed by its
source and its loads below the added cells. A net with 16 loads or more
counts as fanout, and one whose farthest load is 100 um or more from its
driver as a long wire. These bounds are the report's, not the repair's own
reasons. The cells added at placement are listed below.

==================================  =====  =====  ==================================================
Net type                            Cells  Nets   Step (name prefix and cells)
==================================  =====  =====  ==================================================
long wire                           3,928  1,811  timing-driven placement 3,708, repair 220
fanout                              1,186  258    timing-driven placement 1,167, repair 19
short net (slew, load or timing)    1,562  919    timing-driven placement 1,526, repair 36
reset distribution                  160    11     timing-driven placement 149, repair 11
port buffers                        522    512    input 216, output 294, scan port repeaters 12
scan enable tree                    499    1      the flow's own tree (``scan_enable_l``)
tie cells                           23     0      one tie for each load
total                               7,880
==================================  =====  =====  ==================================================

The timing-driven placement's cells (``rebuffer``, 6,550 of them) are most
of the growth. The repair after placement (``load_slew``) added 286. The
largest nets are the scan enable (499 cells, 9,169 loads, 730.6 um), the
``skid_valid`` registers of the response crossbar's skid buffers, each with
about 180 loads (up to 78 cells on one net), and the core reset
from ``u_reset_dist.core_rst`` through two inverters of synthesis, with 71
cells on 500 loads reaching 543.8 um and 68 cells on 570 loads reaching
285.7 um.

Global routing added 3,676 cells to the tree's database, all but 34 of them
hold buffers. The repair after global routing put 21 buffers on long wires,
such as those from slice pins to the port buffers of slice-driven outputs
(about 200 to 250 um), and 13 on three nets of the scan enable tree (270.9
to 379.5 um). With the router's crosstalk cures off it added no others.

8 Causes and fixes
==================

The margin on estimates is the largest cause. The tree and the global route
pad every path to 20 ps of slack on estimates. Without their buffers, 3,546
of the 5,129 routed paths would have less than that margin, but only 766
would fail. A lower margin at those stages, with the repair on extraction
after routing taking the remainder at its own 12 ps, would leave most of the
141,008 ps out. On these paths the extraction reads the bare slack better
than the global route does (slice paths +26.4 against +19.6 ps, scan links
parting at the trunk -1.7 against -4.5 ps), so the reason that the flow
settings give for the 20 ps was not seen in this build.

Scan order against the tree comes next. Half the chain links join different
leaves, and a link pays the derate below the point where its clock paths
part. Chains ordered by leaf, or at least kept within one tap's tree, would
take most scan links to a common point in the tree or on one leaf, where they
meet hold bare. Run T24 tried a reorder by leaf, which cut the hold buffers
to 5,479 but failed the workload on its final netlist for a cause not traced.

The common clock path and its derate set the size of every check. The top's
clock paths are 300 to 400 ps long at the fast corner, so their 5% derate is
about 47 ps, of which the credit returns the shared part. Ports get no credit
at all, and they are the class that fails at both corners (184 paths at the
fast corner, 178 at the slow). Port budgets whose minimum allows for the
shared part of the clock path would remove most of this padding, but they
are a change of the constraints and need their own written reason.

Slice-to-top balance costs the margin only. The column merges capture about
58 ps after the slices' registers launch, 10 ps of it skew and the rest
derate, of which the credit returns 29 ps, and no slice path fails. The
global route reads the merges' trees later than the slice taps and placed
1,450 buffers within the margin. The twice-derated view arcs take a further
8.6 ps from every slice path, which views written without the slice's
derates would give back.

The long-wire repair at placement is the largest addition after hold, with
3,928 long-wire and 1,186 fanout cells of the 7,880 placed. The scan enable
tree shows the remedy, repeaters planned by the flow in place of repair. The
core reset and the ``skid_valid`` nets are the first candidates, and planned
repeaters on the long nets between the strips would take most of the rest.

9 Not measured
==============

The following were not run or not measured.

* Sign-off's own extraction. The routed top was timed on the flow's
  extraction, and sign-off's hold figure of T27 differs from it by 0.3 ps.
* The shift mode.
* Slack without buffers is the data delay less the buffers' own cell delay,
  with every other wire and load as routed. Taking the buffers out would
  change the driver's load and the wires, and no buffer was removed.
* The tree and the global route at the slow corner, and sign-off's
  judgement of any change. No fix was tried.
* The T20 path of ``rsp_ready[0]``, since its databases are not kept.
* The flow's reason for each buffer. The net types of section 7 rest on the
  report's bounds of 16 loads and 100 um.
* The whole ``make check-cases``. Its new case (a slow-corner library given
  to the hold report) was run alone and fails as it must with
  ``hold buffers: cannot run: asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz is no
  fast-corner library``.

The report fails rather than print figures when an input is missing. Run
with a results folder that does not exist it ends with
``repair cells: cannot run: no database of 1_synth (...)`` and
``REPAIR CELLS FAIL``, and with a missing slice view with
``hold buffers: cannot run: no Liberty file (.../mrl_slice_fast.lib)``.
