..
   ============================================================================
   README.rst  Table of the flow runs
   ============================================================================

=========
Flow runs
=========

Each run that decided something is listed here, failed ones too, with a
record of its cause and fix. Runs are named by level and order, S for the
slice ``mrl_slice`` and T for the top ``mrl``, E for the top with ECO 1, and K
and H for the slice and the top of the 935 MHz grade. The stage margin runs M1 to
M7, the margin trials Q1 to Q9, the clock plan trials R1 to R8, the wire
fit trials N1 to N20 and the tree trim trials L1 to L5 stand with the level
that they rebuilt.
Setup WNS is at the slow corner. Hold is at the fast corner from the clock
tree on, and at the slow corner with ideal clocks before it. Overflow is the
global-route overflow after its repair rounds, DRC the router's violations
(sign-off rows give judged violations). A commit marked "wt" carried uncommitted edits of
others, and "n/r" marks a figure that the run did not report. New runs are
added at the end of their level.

1 Run table
===========

The runs are listed below.

===  =====  ===============================  ========  ========  =========  =========  =========  ==============  ==========  =========================
Run  Level  Stage reached                    WNS (ps)  TNS (ps)  Hold (ps)  Overflow   DRC        Cells / util.   Commit      Record
===  =====  ===============================  ========  ========  =========  =========  =========  ==============  ==========  =========================
S1   slice  global placement                 +124.8    0         +16.3      n/r        n/r        8,347 / 38.5%   f54b415 wt  slice_first_placement.rst
S2   slice  floorplan check, 7 fails to 0    n/r       n/r       n/r        n/r        n/r        8,347 / 38.5%   6fe4a3b     slice_first_placement.rst
S3   slice  global placement, clean build    +108.4    0         +16.4      n/r        n/r        8,399 / 38.5%   6fe4a3b     slice_first_placement.rst
S4   slice  clock tree, SRAM clocks hung     n/r       n/r       TNS -373   n/r        n/r        n/r             4661220 wt  slice_sram_clocks.rst
S5   slice  clock tree, SRAM clocks on tree  n/r       n/r       TNS -283   n/r        n/r        n/r             7f1316f     slice_sram_clocks.rst
S6   slice  detailed route, pin access       n/r       n/r       n/r        0          276 pins,  n/r             e4e7eb7     slice_m4_tracks.rst
                                                                                       then 0
S7   slice  sign-off, FAIL                   +122.6    0         +9.996     0          0          9,070 / 38.9%   7f1316f wt  slice_signoff.rst
S8   slice  final, hold margin trials        +264      0         +11.8      0          0          14,447 / n/r    283d5dc     slice_hold_margin.rst
S9   slice  sign-off, FAIL                   +206      0         +13.4      0          0          14,747 / 44.7%  42bf8c3 wt  slice_signoff.rst
S10  slice  power and IR, M5 pitch halved    +231.4    0         +11.3      0          0          14,871 / n/r    c9af2bb     slice_ir_drop.rst
S11  slice  sign-off, FAIL (RTL moved)       +241.6    0         +10.03     0          0          14,871 / n/r    c9af2bb wt  slice_signoff.rst
S12  slice  global placement, 4 contexts     +106.3    n/r       n/r        n/r        n/r        12,418 / 42.8%  365498b     walk_contexts.rst
S13  slice  global placement, 8 contexts     +163.8    n/r       n/r        n/r        n/r        13,867 / 44.1%  365498b     walk_contexts.rst
S14  slice  global placement, 16 contexts    +135.7    n/r       n/r        n/r        n/r        15,923 / 46.1%  365498b     walk_contexts.rst
S15  slice  sign-off, FAIL                   +154.1    0         +13.6      1          0          17,110 / 46.9%  998ce3f wt  slice_density.rst
S16  slice  global route, density trials     +205.3    n/r       n/r        0          n/r        17,134 / n/r    8020beb     slice_density.rst
S17  slice  sign-off, FAIL                   +219.5    0         +9.6       0          0          17,138 / 46.9%  8020beb wt  slice_signoff.rst
S18  slice  sign-off, PASS                   +219.5    0         +9.6       0          0          17,138 / 46.9%  922fcc5     slice_signoff.rst
S19  slice  final, 54% outline trial         +193.8    0         +14.1      3 tracks   0          17,142 / 54.0%  7bc96e8     slice_outline.rst
S20  slice  make signoff, PASS               +219.5    0         +9.6       1 track    0          17,138 / 46.9%  2ddba31     make_signoff.rst
S21  slice  partial sign-off, PARTIAL        +207.6    0         +11.0      0          0          17,094 / 53.9%  953caed     slice_outline.rst
S22  slice  partial sign-off, PARTIAL        +184.2    0         +13.7      n/r        0          17,308 / 54.0%  b7ca4fe     top_outline.rst
S23  slice  sign-off, PASS, recorded         +208.9    0         +12.6      n/r        0          17,385 / 54.1%  9940aa4     closure.rst
S24  slice  release sign-off, PASS           +208.9    0         +12.6      n/r        0          17,385 / 54.1%  7586fb1     closure.rst
S31  slice  final, spacing rule M2 to M6     +202.7    0         +13.3      78 tracks  0          17,203 / 47.0%  0176d34     rc_fit.rst
S32  slice  final, spacing rule M4 to M6     +195.6    0         +11.0      1 track    0          17,098 / 46.9%  0176d34     rc_fit.rst
S33  slice  sign-off slack, fitted RC        +176.4    0         +13.8      8 tracks   0          17,136 / 46.9%  6edc862 wt  rc_fit.rst
S25  slice  make signoff, PASS, recorded     +208.9    0         +12.6      n/r        0          17,385 / 54.1%  f929cf8     releases.rst
S26  slice  release sign-off, PASS           +208.9    0         +12.6      n/r        0          17,385 / 54.1%  f929cf8     releases.rst
M1   slice  final, slack only, PARTIAL       +255.1    0         +14.3      n/r        0          17,214 / 47.0%  597d9ae     stage_margins.rst
M2   slice  final, repair trial, PARTIAL     +104.7    0         +13.6      n/r        0          17,320 / 47.0%  597d9ae     stage_margins.rst
M5   slice  final, repair trial, PARTIAL     +185.8    0         +13.3      n/r        0          17,383 / 47.1%  597d9ae     stage_margins.rst
M6   slice  final, slack only, PARTIAL       +220.1    0         +13.9      n/r        0          17,277 / 47.0%  e88f049     stage_margins.rst
Q1   slice  final, margin trial, PARTIAL     +213.6    0         +13.5      n/r        n/r        17,341 / 54.1%  none        slice_margin_fixes.rst
Q2   slice  final, margin trial, PARTIAL     +88.8     0         +13.1      n/r        n/r        17,415 / 54.0%  none        slice_margin_fixes.rst
Q3   slice  final, margin trial, PARTIAL     +143.3    0         +13.2      n/r        n/r        17,449 / 54.0%  none        slice_margin_fixes.rst
Q4   slice  final, margin trial, PARTIAL     +144.5    0         +13.3      n/r        n/r        n/r             none        slice_margin_fixes.rst
Q5   slice  final, margin trial, PARTIAL     +94.3     0         +13.2      n/r        n/r        17,501 / 54.1%  none        slice_margin_fixes.rst
Q6   slice  final, margin trial, PARTIAL     +178.9    0         +13.1      n/r        0          17,494 / 54.1%  d8c2bfa     slice_margin_fixes.rst
Q7   slice  final, margin trial, PARTIAL     +143.1    0         +13.5      n/r        n/r        17,492 / 54.1%  none        slice_margin_fixes.rst
Q8   slice  final, margin trial, PARTIAL     +113.1    0         +13.4      n/r        n/r        17,657 / 54.2%  none        slice_margin_fixes.rst
Q9   slice  final, margin trial, PARTIAL     +110.8    0         +13.3      n/r        n/r        17,505 / 54.1%  none        slice_margin_fixes.rst
S34  slice  make signoff, PASS, recorded     +178.9    0         +13.1      n/r        0          17,494 / 54.1%  b34cc86     releases.rst
S35  slice  release sign-off, PASS           +178.9    0         +13.1      n/r        0          17,494 / 54.1%  b34cc86     releases.rst
R1   slice  partial sign-off, PARTIAL        +143.5    0         +13.6      n/r        0          17,359 / 54.0%  d1f48d1     slice_clock_plan.rst
R2   slice  partial sign-off, PARTIAL        +126.4    0         +14.1      n/r        0          17,645 / 54.1%  none        slice_clock_plan.rst
R3   slice  partial sign-off, PARTIAL        +180.2    0         +13.5      n/r        0          17,651 / 54.2%  none        slice_clock_plan.rst
R4   slice  partial sign-off, PARTIAL        +134.5    0         +14.4      n/r        0          17,797 / 54.2%  none        slice_clock_plan.rst
R5   slice  partial sign-off, PARTIAL        +182.0    0         +13.8      n/r        0          17,698 / 54.2%  84d3720     slice_clock_plan.rst
R6   slice  partial sign-off, PARTIAL        +188.4    0         +13.3      n/r        0          17,740 / 54.2%  none        slice_clock_plan.rst
R7   slice  final, placement hold trial      +112.5    0         +14.1      n/r        n/r        n/r             none        slice_clock_plan.rst
R8   slice  partial sign-off, PARTIAL        +182.7    0         +13.8      n/r        0          17,713 / 54.2%  810d7a3     slice_clock_plan.rst
S36  slice  make signoff, PASS               +182.7    0         +13.8      n/r        0          17,713 / 54.2%  6afd6ce     releases.rst
S37  slice  make signoff, PASS, recorded     +182.7    0         +13.8      n/r        0          17,713 / 54.2%  e92615c     releases.rst
S38  slice  release sign-off, PASS           +182.7    0         +13.8      n/r        0          17,713 / 54.2%  e92615c     releases.rst
S39  slice  make signoff, PASS, recorded     +182.7    0         +13.8      n/r        0          17,713 / 54.2%  4c04d74     releases.rst
S40  slice  release sign-off, PASS           +182.7    0         +13.8      n/r        0          17,713 / 54.2%  4c04d74     releases.rst
K1   slice  final, 935 MHz                   +141.2    0         +14.4      n/r        0          17,449 / 54.1%  ba70afb     grade_935.rst
K2   slice  sign-off, FAIL (record)          +141.6    0         +14.4      n/r        0          17,449 / 54.1%  ba70afb     grade_935.rst
K3   slice  sign-off, stopped                n/r       n/r       n/r        n/r        n/r        17,449 / 54.1%  ba70afb     grade_935.rst
K4   slice  final, release 1.4 pins          +119.0    0         +11.9      n/r        0          17,417 / 54.1%  c815e1b     grade_935.rst
K5   slice  sign-off, PASS, recorded         +119.5    0         +14.0      n/r        0          17,417 / 54.1%  c815e1b     grade_935.rst
S41  slice  make signoff, PASS, recorded     +182.7    0         +13.8      n/r        0          17,713 / 54.2%  087e785     releases.rst
K6   slice  make signoff, PASS, recorded     +119.5    0         +14.0      n/r        0          17,417 / 54.1%  087e785     grade_935.rst
K7   slice  release sign-off, PASS           +119.5    0         +14.0      n/r        0          17,417 / 54.1%  087e785     grade_935.rst
S42  slice  release sign-off, PASS           +182.7    0         +13.8      n/r        0          17,713 / 54.2%  087e785     releases.rst
S43  slice  sign-off, PASS                   +182.7    0         +13.8      n/r        0          17,713 / 54.2%  8359e7e     top_ir_bumps.rst
K8   slice  sign-off, PASS                   +119.5    0         +14.0      n/r        0          17,417 / 54.1%  8359e7e     top_ir_bumps.rst
S44  slice  make signoff, PASS, recorded     +182.7    0         +13.8      n/r        0          17,713 / 54.2%  f1375f4     top_ir_bumps.rst
K9   slice  make signoff, PASS, recorded     +119.5    0         +14.0      n/r        0          17,417 / 54.1%  f1375f4     top_ir_bumps.rst
S45  slice  make signoff, PASS, recorded     +182.7    0         +13.8      n/r        0          17,713 / 54.2%  ea94667     top_wire_fit.rst
K10  slice  make signoff, PASS, recorded     +119.5    0         +14.0      n/r        0          17,417 / 54.1%  ea94667     top_wire_fit.rst
S46  slice  make signoff, PASS, recorded     +182.7    0         +13.8      n/r        0          17,713 / 54.2%  11fea00     top_tree_trim.rst
K11  slice  make signoff, PASS, recorded     +119.5    0         +14.0      n/r        0          17,417 / 54.1%  11fea00     top_tree_trim.rst
T1   top    detailed placement               n/r       n/r       n/r        20% over   n/r        46,314 / n/r    none        top_floorplan.rst
T2   top    detailed placement               n/r       n/r       n/r        32% over   n/r        52,228 / n/r    none        top_floorplan.rst
T3   top    detailed placement               n/r       n/r       n/r        49% over   n/r        64,174 / n/r    none        top_floorplan.rst
T4   top    detailed placement failed        n/r       n/r       n/r        n/r        n/r        n/r             none        top_floorplan.rst
T5   top    detailed placement               +48.9     0         n/r        1% over    n/r        40,478 / n/r    none        top_floorplan.rst
T6   top    detailed placement               n/r       n/r       n/r        n/r        n/r        49,489 / n/r    none        top_floorplan.rst
T7   top    detailed placement failed        n/r       n/r       n/r        n/r        n/r        n/r             none        top_floorplan.rst
T8   top    detailed placement               -279.5    -13,751   n/r        n/r        n/r        41,840 / n/r    none        top_floorplan.rst
T9   top    detailed placement               -460.0    n/r       n/r        n/r        n/r        46,627 / n/r    none        top_floorplan.rst
T10  top    detailed placement               -4.1      -4.1      n/r        17 gcells  n/r        41,193 / n/r    fb64aa4     top_floorplan.rst
T11  top    detailed placement               -42.7     -311.4    +33.0      6 gcells   n/r        41,387 / 13.5%  fb64aa4     top_floorplan.rst
T12  top    early sign-off, PARTIAL          -40.2     -220.1    -1.7       6 gcells   n/r        32,627 / 11.3%  74977fb     top_floorplan.rst
T13  top    clock tree trial                 n/r       n/r       n/r        n/r        n/r        n/r             none        top_clock_trunk.rst
T14  top    clock trunk trials               n/r       n/r       n/r        n/r        n/r        n/r             2f8d463     top_clock_trunk.rst
T15  top    final and GDS                    +64.2     0         +18.7      2 tracks   0          47,531 / n/r    922fcc5     top_signoff.rst
T16  top    sign-off, stopped, IR 2.70%      pass      pass      pass       n/r        not run    47,531 / n/r    922fcc5     top_signoff.rst
T17  top    sign-off, stopped, clock check   pass      pass      pass       7 tracks   not run    48,034 / n/r    2e44148     top_signoff.rst
T18  top    sign-off, stopped in DRC         pass      pass      pass       7 tracks   not run    48,067 / n/r    255bf77     top_signoff.rst
T19  top    sign-off, PASS                   +44.5     0         +18.3      7 tracks   0          48,067 / n/r    c798876     top_signoff.rst
T20  top    make signoff, PASS               +44.5     0         +18.3      7 tracks   0          48,067 / n/r    2ddba31     make_signoff.rst
T31  top    sign-off slack, platform RC      +43.9     0         +17.7      3 tracks   0          48,220 / n/r    6edc862     rc_fit.rst
T32  top    sign-off slack, fitted RC        +34.8     0         +15.1      2 tracks   0          47,207 / n/r    6edc862 wt  rc_fit.rst
M3   top    final, slack only, PARTIAL       +48.9     0         +18.6      n/r        0          47,938 / n/r    597d9ae     stage_margins.rst
M4   top    final, slack only, PARTIAL       +31.5     0         +17.7      n/r        0          48,280 / n/r    393720a     stage_margins.rst
M7   top    final, slack only, PARTIAL       +39.7     0         +19.2      n/r        0          48,248 / n/r    e88f049     stage_margins.rst
T21  top    partial sign-off, PARTIAL        +55.5     0         +13.6      102        0          49,028 / n/r    b886a55 wt  top_outline.rst
T22  top    partial sign-off, FAIL           +134.9    0         +18.8      109        0          42,734 / n/r    2d4d56c wt  top_outline.rst
T23  top    partial sign-off, PARTIAL        +132.6    0         +16.3      68         0          41,913 / n/r    3ead66b     top_outline.rst
T24  top    partial sign-off, FAIL (bench)   +99.9     0         +8.9       173        0          40,389 / n/r    e2ef2e0 wt  top_outline.rst
T25  top    partial sign-off, FAIL           +123.3    0         +19.1      n/r        0          42,455 / n/r    b7ca4fe     top_outline.rst
T26  top    electrical and slack, FAIL       +129.9    0         +18.8      n/r        0          n/r             9940aa4     closure.rst
T27  top    sign-off, PASS, recorded         +146.4    0         +18.4      n/r        0          43,164 / n/r    647e70e     closure.rst
T28  top    release sign-off, PASS           +146.4    0         +18.4      n/r        0          43,164 / n/r    ddeb0ed     closure.rst
T33  top    slack and electrical, PARTIAL    +157.5    0         +19.6      n/r        0          39,132 / n/r    9360dc8     top_hold_fixes.rst
T34  top    slack and electrical, FAIL       +139.7    0         +19.6      n/r        0          36,631 / n/r    c1af371     top_hold_fixes.rst
T35  top    final, placement not timed       +53.1     0         +19.1      n/r        0          36,933 / n/r    c1af371 wt  top_hold_fixes.rst
T36  top    final, hold margin 0             +129.9    0         +15.2      n/r        0          36,557 / n/r    c1af371 wt  top_hold_fixes.rst
T37  top    slack and electrical, FAIL       +153.2    0         +15.1      n/r        0          36,142 / n/r    c1af371 wt  top_hold_fixes.rst
T38  top    clock insertion, FAIL            +153.4    0         +15.1      n/r        0          36,146 / n/r    c1af371 wt  top_hold_fixes.rst
T39  top    slack, electrical, clocks, PASS  +118.7    0         +14.6      n/r        0          36,129 / n/r    c1af371 wt  top_hold_fixes.rst
T40  top    make signoff, PASS, recorded     +118.7    0         +14.6      n/r        0          36,129 / n/r    f929cf8     releases.rst
T41  top    release sign-off, PASS           +118.7    0         +14.6      n/r        0          36,129 / n/r    f929cf8     releases.rst
T42  top    slack, RC fit by share, PARTIAL  +138.3    0         +13.9      n/r        0          36,818 / n/r    fb167a4 wt  rc_causes.rst
U1   top    slack and electrical, PARTIAL    +140.6    0         +15.5      n/r        0          36,178 / n/r    877a814     top_margin_fixes.rst
U2   top    slack and electrical, PARTIAL    +136.8    0         +15.6      n/r        0          36,145 / n/r    1b3cfcf     top_margin_fixes.rst
U3   top    slack and electrical, PARTIAL    +147.2    0         +6.2       n/r        0          35,272 / n/r    11cd3f9     top_margin_fixes.rst
P1   top    final, repeat of T40             +106.6    0         +14.7      n/r        0          36,129 / n/r    1b2f67c     placement_wires.rst
P2   top    slack and electrical, FAIL       +131.8    0         +14.2      n/r        0          34,816 / n/r    944bbca wt  placement_wires.rst
P3   top    slack and electrical, PARTIAL    +141.8    0         +15.1      n/r        0          36,129 / n/r    1b2f67c wt  placement_wires.rst
P4   top    slack and electrical, PARTIAL    +141.8    0         +15.1      n/r        0          36,129 / n/r    196db84     placement_wires.rst
I1   top    slack and electrical, PARTIAL    +105.9    0         +4.2       n/r        0          34,053 / n/r    a0d014d     combined_fixes.rst
I2   top    slack and electrical, PARTIAL    +144.6    0         +7.6       n/r        0          35,168 / n/r    af5398a wt  combined_fixes.rst
I3   top    slack and electrical, FAIL       +93.4     0         -6.5       n/r        0          33,859 / n/r    ba64dfd     combined_fixes.rst
I4   top    slack and electrical, PARTIAL    +146.2    0         +6.2       n/r        0          35,505 / n/r    f651d56     combined_fixes.rst
T43  top    make signoff, PASS, recorded     +146.2    0         +6.2       n/r        0          35,505 / n/r    b34cc86     releases.rst
T44  top    release sign-off, FAIL           +146.2    0         +6.2       n/r        0          35,505 / n/r    b34cc86     releases.rst
T45  top    release sign-off, PASS           +146.2    0         +6.2       n/r        0          35,505 / n/r    b34cc86     releases.rst
W1   top    slack and electrical, PARTIAL    +150.5    0         +10.7      n/r        0          36,236 / n/r    none        wire_causes.rst
W2   top    slack and electrical, PARTIAL    +115.3    0         +1.9       n/r        0          36,381 / n/r    d11f740     wire_causes.rst
V1   top    slack and electrical, PARTIAL    +136.2    0         +0.2       n/r        0          35,419 / n/r    4bc1f12     top_clock_plan.rst
V2   top    slack and electrical, PARTIAL    +137.4    0         +0.9       n/r        0          35,142 / n/r    fd40705     top_clock_plan.rst
V3   top    slack and electrical, PARTIAL    +103.8    0         +0.7       n/r        0          35,334 / n/r    none        top_clock_plan.rst
V4   top    slack and electrical, PARTIAL    +130.0    0         +7.6       n/r        0          35,290 / n/r    7023c57     top_clock_plan.rst
V5   top    final, equal to V4               +130.0    0         +7.6       n/r        0          35,290 / n/r    776594a     top_clock_plan.rst
V6   top    slack and electrical, PARTIAL    +94.1     0         +6.8       n/r        0          35,417 / n/r    none        top_clock_plan.rst
V7   top    slack and electrical, PARTIAL    +148.2    0         +5.9       n/r        0          35,055 / n/r    edbcef5     top_clock_plan.rst
X1   top    slack and electrical, FAIL       +137.3    0         +11.9      n/r        0          35,606 / n/r    a69bff1     top_hold_gap.rst
X2   top    slack and electrical, PARTIAL    +137.3    0         +11.9      n/r        0          35,606 / n/r    e8443e8     top_hold_gap.rst
X3   top    slack and electrical, PARTIAL    +134.9    0         +8.2       n/r        0          35,499 / n/r    cdea08c     top_hold_gap.rst
J1   both   slack and electrical, PARTIAL    +138.0    0         +8.2       n/r        0          34,966 / n/r    4fac8a8     releases.rst
J2   both   slack and electrical, PARTIAL    +122.7    0         +8.4       n/r        0          34,824 / n/r    8b8e4b9     releases.rst
T46  top    make signoff, PASS, cases FAIL   +138.0    0         +8.2       n/r        0          34,966 / n/r    6afd6ce     releases.rst
T47  top    make signoff, PASS, recorded     +138.0    0         +8.2       n/r        0          34,966 / n/r    e92615c     releases.rst
T48  top    release sign-off, PASS           +138.0    0         +8.2       n/r        0          34,966 / n/r    e92615c     releases.rst
E1   top    ECO 1 sign-off, FAIL             +50.4     n/r       +8.1       n/r        0          35,544 / 79.0%  853a850     eco1.rst
E2   top    ECO 1 sign-off, FAIL, bench old  +104.2    0         +8.2       n/r        0          35,639 / n/r    cc5e68b     eco1.rst
E3   top    ECO 1 function, PARTIAL, pass    n/r       n/r       n/r        n/r        n/r        n/r             cccbe56     eco1.rst
T49  top    make signoff, PASS, recorded     +138.0    0         +8.2       n/r        0          34,966 / n/r    4c04d74     releases.rst
E4   top    ECO 1 make signoff, PASS, rec.   +104.2    0         +8.2       n/r        0          35,639 / n/r    4c04d74     eco1.rst
T50  top    release sign-off, PASS           +138.0    0         +8.2       n/r        0          34,966 / n/r    4c04d74     releases.rst
E5   top    ECO 1 release sign-off, PASS     +104.2    0         +8.2       n/r        0          35,639 / n/r    4c04d74     eco1.rst
H1   top    final, 935 MHz                   +62.6     0         +8.1       n/r        0          35,852 / n/r    ba70afb     grade_935.rst
H2   top    final, legal before repair       +91.4     0         +8.1       n/r        0          35,595 / n/r    9216c12     grade_935.rst
H3   top    sign-off, FAIL, stopped          n/r       n/r       n/r        n/r        n/r        35,595 / n/r    9216c12     grade_935.rst
H4   top    final, scan enable leaves        +59.9     0         +8.2       n/r        0          35,557 / n/r    4bd6ba5     grade_935.rst
H5   top    final, release 1.4 pins          +89.2     0         +8.1       n/r        0          35,480 / n/r    c815e1b     grade_935.rst
H6   top    sign-off, stopped, 23 pass       +118.2    0         +8.1       n/r        0          35,480 / n/r    c815e1b     grade_935.rst
T51  top    make signoff, PASS, recorded     +138.0    0         +8.2       n/r        0          34,966 / n/r    087e785     releases.rst
E6   top    ECO 1 make signoff, PASS, rec.   +104.2    0         +8.2       n/r        0          35,639 / n/r    087e785     releases.rst
H7   top    make signoff, PASS, recorded     +118.2    0         +8.1       n/r        0          35,480 / n/r    087e785     grade_935.rst
H8   top    release sign-off, PASS           +118.2    0         +8.1       n/r        0          35,480 / n/r    087e785     grade_935.rst
E7   top    ECO 1 release sign-off, PASS     +104.2    0         +8.2       n/r        0          35,639 / n/r    087e785     releases.rst
T52  top    release sign-off, PASS           +138.0    0         +8.2       n/r        0          34,966 / n/r    087e785     releases.rst
E8   top    IR, 150 um bumps, 8.28%          n/r       n/r       n/r        n/r        n/r        35,639 / n/r    80db6bf     top_ir_bumps.rst
E9   top    IR, M8 2 um, M9 6 um, 4.36%      n/r       n/r       n/r        n/r        n/r        n/r             80db6bf wt  top_ir_bumps.rst
E10  top    IR, M8 0.48 um, M9 6 um, 3.85%   n/r       n/r       n/r        n/r        n/r        n/r             20a8516     top_ir_bumps.rst
T53  top    IR, grid of E10, 3.85%           +136.3    0         n/r        n/r        n/r        34,855 / n/r    20a8516     top_ir_bumps.rst
T54  top    IR, E10 and M7 x3, 3.42%         +139.2    0         n/r        n/r        n/r        35,121 / n/r    80db6bf wt  top_ir_bumps.rst
E11  top    IR, M9 0.48 um, 4.66%            n/r       n/r       n/r        n/r        n/r        n/r             30a0b46 wt  top_ir_bumps.rst
E12  top    IR, M9 2 um, 4.58%               n/r       n/r       n/r        n/r        n/r        n/r             f1375f4     top_ir_bumps.rst
T55  top    IR, E12 and M7 x3, 4.04%         +139.2    0         n/r        n/r        n/r        35,121 / n/r    f1375f4 wt  top_ir_bumps.rst
T56  top    make signoff, OPEN (IR), rec.    +136.3    0         +8.1       n/r        0          34,855 / n/r    f1375f4     top_ir_bumps.rst
E13  top    ECO 1 make signoff, FAIL         +105.8    0         +8.1       n/r        0          35,528 / n/r    f1375f4     top_ir_bumps.rst
E14  top    ECO 1 sign-off, OPEN (IR)        +105.8    0         +8.1       n/r        0          35,528 / n/r    0a32440     top_ir_bumps.rst
H9   top    sign-off, FAIL (slew), IR open   +71.7     0         +8.3       n/r        0          35,666 / n/r    f1375f4     top_ir_bumps.rst
N1   top    final, values of T53             +137.0    0         +8.2       n/r        0          34,752 / n/r    d1fbd0a wt  top_wire_fit.rst
N2   top    N1, M7 rule at the router        +137.4    0         +7.2       n/r        0          34,765 / n/r    d1fbd0a wt  top_wire_fit.rst
N3   top    N1, M7 rule by span, GR          n/r       n/r       n/r        n/r        0          35,159 / n/r    d1fbd0a wt  top_wire_fit.rst
N4   top    final, plan of N1                +121.4    0         +2.5       n/r        0          34,796 / n/r    d1fbd0a wt  top_wire_fit.rst
N5   top    final, values of N2              +142.0    0         +3.6       n/r        0          34,816 / n/r    d1fbd0a wt  top_wire_fit.rst
N6   top    final, values and plan of N2     +129.4    0         +8.3       n/r        0          34,860 / n/r    d1fbd0a wt  top_wire_fit.rst
N7   top    final, plan of N5                +115.1    0         +7.4       n/r        0          34,833 / n/r    d1fbd0a wt  top_wire_fit.rst
N8   top    final, values of release 1.6     +137.3    0         +8.1       n/r        0          34,859 / n/r    d1fbd0a wt  top_wire_fit.rst
N9   top    tree, few-cell repair, stopped   -78.5     n/r       n/r        n/r        n/r        35,284 / n/r    d1fbd0a wt  top_wire_fit.rst
N10  top    final, plan of N6                +158.0    0         +8.1       n/r        0          34,722 / n/r    d1fbd0a wt  top_wire_fit.rst
N11  top    final, plan of N2, second GR     +151.3    0         +8.1       n/r        0          34,902 / n/r    d1fbd0a wt  top_wire_fit.rst
N12  top    N1, rule on M7 nets, second GR   +129.6    0         +7.0       n/r        0          34,805 / n/r    d1fbd0a wt  top_wire_fit.rst
N13  top    N1, rule ahead of the GR stage   +137.0    0         +8.0       n/r        0          34,794 / n/r    d1fbd0a wt  top_wire_fit.rst
N14  top    final, values and plan of N13    +108.1    0         +3.9       n/r        0          34,688 / n/r    d1fbd0a wt  top_wire_fit.rst
N15  top    final, plan of N13               +126.6    0         +7.9       n/r        0          34,673 / n/r    d1fbd0a wt  top_wire_fit.rst
N16  top    final, plan of N15               +64.2     0         +8.1       n/r        0          34,817 / n/r    d1fbd0a wt  top_wire_fit.rst
N17  top    final, plan of N1                +112.3    0         +3.8       n/r        0          34,881 / n/r    d1fbd0a wt  top_wire_fit.rst
N18  top    final, values of N2              +143.9    0         +6.6       n/r        0          34,807 / n/r    d1fbd0a wt  top_wire_fit.rst
N19  top    final, values and plan of N2     +135.7    0         +8.2       n/r        0          34,938 / n/r    ea94667     top_wire_fit.rst
N20  top    final, plan of N19               +110.6    0         n/r        n/r        0          34,963 / n/r    d1fbd0a wt  top_wire_fit.rst
T57  top    make signoff, OPEN (IR), rec.    +135.6    0         +8.2       n/r        0          34,938 / n/r    ea94667     top_wire_fit.rst
E15  top    ECO 1 make signoff, FAIL, clock  +110.9    0         +8.2       n/r        0          35,609 / n/r    ea94667     top_wire_fit.rst
E16  top    ECO 1 sign-off, OPEN (IR), rec.  +109.0    0         +8.2       n/r        0          35,614 / n/r    abf7441     top_wire_fit.rst
H10  top    sign-off, OPEN (IR), recorded    +88.1     0         +5.1       n/r        0          35,377 / n/r    ea94667     top_wire_fit.rst
L1   top    final, plan of T57, no trim      +111.4    0         +8.3       n/r        0          34,963 / n/r    c8b366d wt  top_tree_trim.rst
L2   top    final, plan of T57, trim         +133.8    0         +5.4       n/r        0          35,068 / n/r    c8b366d wt  top_tree_trim.rst
L3   top    final, plan of L2, trim          +135.7    0         +8.1       n/r        0          34,748 / n/r    c8b366d wt  top_tree_trim.rst
L4   top    final, plan of L3, trim          +139.0    0         +8.0       n/r        0          35,277 / n/r    c8b366d wt  top_tree_trim.rst
L5   top    final, plan of L4, trim          +116.7    0         +4.4       n/r        0          34,746 / n/r    c8b366d wt  top_tree_trim.rst
T58  top    make signoff, OPEN (IR), rec.    +135.7    0         +8.1       n/r        0          34,748 / n/r    11fea00     top_tree_trim.rst
E17  top    ECO 1 make signoff, OPEN (IR)    +111.3    0         +8.0       n/r        0          35,433 / n/r    11fea00     top_tree_trim.rst
H11  top    make signoff, OPEN (IR), rec.    +95.3     0         +5.8       n/r        0          35,712 / n/r    11fea00     top_tree_trim.rst
===  =====  ===============================  ========  ========  =========  =========  =========  ==============  ==========  =========================

The slice's top-level utilization is that of its core (15,518 um2) and the
top's that of its strips. The top runs T1 to T12 have no routing, so their
overflow is the congestion of a global route that was allowed to overflow.
RTL faults found along the way are listed in rtl_bugs.rst, the first runs
of the project's own checks in project_checks.rst, and the wire RC fit and
stage margins measured on S18 in flow_figures.rst. The rows of S31 and S32
give the flow's own final figures, and S33, T31 and T32 give sign-off's
slacks. Rows J1 and J2 give the top's slacks, and the slice's stand in
releases.rst. The stage margins with the planned clock tree (runs M1 to M7) are
recorded in stage_margins.rst, whose rows give sign-off's slacks. T42 is
the top rebuilt from the placement of release 1.1 with the fourth RC fit,
and its row gives sign-off's slacks (rc_causes.rst). Runs U1 to U3 rebuilt
the top for its stage margins, with sign-off's slacks in their rows
(top_margin_fixes.rst). The
placement wire runs P1 to P4 are recorded in placement_wires.rst. P1 gives
the flow's own final figures, since its DEF is that of T40, and P2 to P4
give sign-off's slacks. Runs I1 to I4 combined the fixes and
give sign-off's slacks (combined_fixes.rst). Runs W1 and W2 repaired the
tree's setup on a trial global route and give sign-off's slacks
(wire_causes.rst). The trials N1 to N20 rebuilt the top
from placement for its wire values, planned latencies and M7 rule, and
give sign-off's slacks, but for N3 (not timed), N9 (the flow's slack after
the tree) and N20 (the flow's routed slack) (top_wire_fit.rst).

2 Cell counts
=============

The plan estimates 24,000 cells for a slice and 17,000 for the top, counted
as placed without taps and fill. The counts at the first synthesis and after
the first clock tree are compared with it below.

=====  =======  =====================================  ===========================================  ======
Level  Planned  First synthesis                        After the first clock tree and hold repair   Runs
=====  =======  =====================================  ===========================================  ======
slice  24,000   7,117 (8 contexts, editor incomplete)  8,878 (8,591 before repair)                  S1, S7
slice  24,000   14,884 (16 contexts)                   16,991 (16,396 before repair), final 17,138  S17
top    17,000   31,606 (slices as black boxes)         not recorded yet                             T1
top    17,000   25,087 (gated skid data registers)     not recorded yet                             T12
top    17,000   25,429 (commit 922fcc5)                37,982 (12,548 buffers), final 47,531        T15
=====  =======  =====================================  ===========================================  ======

No value of ``WALK_CONTEXTS`` brings the slice near 24,000 cells
(walk_contexts.rst). The top is above its estimate at every stage recorded.
Its placed count in T15 is 33,840 (8,417 buffers), and the clock tree, the
repair of long wires at global routing (6,675 buffers on 1,021 long nets)
and hold repair (3,223 buffers) bring it to 47,531, above the
specification's ceiling of 34,000. Sign-off's size check judges the
synthesized netlist (25,429 cells) and passes. On the 54% slice the top
routes with 41,913 cells (T23), since the router's crosstalk cures, which
put 7,043 buffers on nets into and over the slices in T21, are turned off.
Hold repair (7,165 buffers) is then the largest addition
(top_outline.rst).
