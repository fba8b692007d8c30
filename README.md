<!--
============================================================================
README.md  Multicast replication-list manager, build and status
============================================================================
-->

# MRL, multicast replication-list manager

The MRL holds the outgoing-interface lists of 2,048 multicast groups for one
packet pipe of a router ASIC. Join and prune records from the parser add an
interface to a group's list or remove it, the egress replication engine asks
for a group on one of four request channels and receives its list on the
matching response channel, and members that are not refreshed expire on an
aging tick. Lists are edited by copy on write while walks read them, so a
walk always returns one committed version of its list.

The block is written in SystemVerilog and built on ASAP7 for 850 MHz at the
slow corner (SS, 0.63 V, 100 C). It has two levels: the top `mrl` (record
intake and queues, request and response crossbars, aging unit, AXI4-Lite
register block, reset distribution) and eight placed copies `u_slice0` to
`u_slice7` of the hardened slice `mrl_slice`, each holding 256 groups in nine
SRAM macros. The design is described in the MRL specification, its ports
and registers in the MRL interface, and its placement in a chip in the MRL
integration notes, all in `doc/`. A second speed grade of release 1.4, built
for 935 MHz from the same sources on the same outline and pins, drops into
the chip in place of the 850 MHz block (MRL specification, section 14, and
the run record of the 935 MHz grade, which shows its routed top).

![Routed top with ECO 1, 559.44 x 279.72 um, with its eight slices](doc/images/mrl_routed.png)

The picture is drawn by `make images` from the routed top with ECO 1 of run
E17, with its signal layers shown.

## 1 Status

Release 1.8 is built from commit 11fea00. It keeps release 1.7's RTL,
testbench, slices, power grid, bump feed, M7 rule and wire values, and
changes how the top's clock tree is evened out and which planned clock
latencies each grade reads. After the trees below the taps are built, runs
of delay stages bring each tap to the latest tap, each slice tap to the
top's registers and each clock pin to its aim. Their stages took 25 to
45 ps each, so a run ended up to half a stage from its aim, on whichever
side a build's estimates put it: the routed groups moved by up to 44.5 ps
from one build to the next, and in the 935 MHz grade the slices' runs ended
13 ps late, which took the registers of slice 1 over the insertion window.
The last stage of each run now takes the one of 22 buffers that comes
nearest its aim (`flow/mrl/post_cts.tcl`), the grade reads planned
latencies of its own (`constraints/mrl_latency_935.sdc`), and both plans
were measured on trial builds of this flow one step before the release's
(MRL specification, sections 10.1 and 10.5, run record of the top tree
trim). ECO 1 no longer puts a new flop after the last flop of a scan chain,
where it stopped on the new frozen top.

`make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean
checkout of 11fea00 with an empty build folder (125 minutes, 26 of 31 steps
passed) gave SIGNOFF PASS for `mrl_slice` (S46) and `mrl_slice_935` (K11)
and SIGNOFF OPEN for `mrl` (T58), the top with ECO 1 (E17) and the grade's
top (H11), each with the static IR drop as its only open item. The grade's
clock insertion check passes again (571.6 to 631.2 ps), and every pin of
the grade's top meets the slew limit. The hand-off views, the pictures and
the port map were rebuilt from these layouts.

The block is not signed off. On the chip's bump array the top drops 4.47%
on VDD and 4.58% on VSS with ECO 1 (E17), against its 2.5%, so the block
drops about 4.9% against 3% (MRL specification, section 9.4, run record of
the top IR drop on a flip-chip array). The requirements' two flow figures
are missed: the wire RC fit reaches 54.8% of the nets within 10% against
90%, and the stage margins of both levels exceed 3% of the period. The
planned clock latencies miss the routed trees by 12.3 ps at the top and
18.1 ps in the grade, against the project's 5 ps, and the top's routed
cell count is above the specification's ceiling of 34,000. All of these
stand in `signoff/pending` with their figures and causes (section 3).
Against release 1.5, three figures are worse: the top's stage margins at
placement (627.3 ps against 167.9 ps, led by one scan input that the
restitch by clock leaf joins to a flop about 500 um away) and at global
route (76.5 ps against 61.5 ps), and the grade's routed cells (35,712
against 35,480) (run record of the top tree trim, sections 3 and 4).

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done, with ECO 1 in the interface's sections 5.2, 5.4 and 7.1 and the specification's sections 2.3, 2.6 and 7.4 |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| ECO 1 patches (RTL, model, testbench with the run `clear_on_read`) | done, 12 runs pass on the patched RTL and both netlists (bench and gatesim of E4) |
| Slice outline at 54% utilization | applied, 54.2% of the core on the final layout (S46) |
| Whole sign-off run of the slice | SIGNOFF PASS (S46, recorded) |
| Whole sign-off run of the frozen top | SIGNOFF OPEN with the static drop on the chip's bump array as the only open item (T58, recorded) |
| Whole sign-off run of the top with ECO 1 | SIGNOFF OPEN with the static drop as the only open item (E17, recorded) |
| Top power feed and grid | one 150 um flip-chip bump array of both nets, four bumps of each net; M8 at its densest and M9 at the kit's widest straps; the top's drop is missed at 4.582% against 2.5% (E17) and stands in `signoff/pending` (run record of the top IR drop on a flip-chip array) |
| Top routing, wire values and clock tree | every top signal net that a first global route takes onto M7 keeps a free M7 track beside it, and the top's wire values were fitted on trial N2 (run record of the top wire fit); the tree's delay runs end within 8.1 ps of their aims on the estimates, and the planned latencies were measured on trial L2, the grade's on trial L3 (run record of the top tree trim) |
| Flat timing across both levels, both modes, both corners | pass on the top with ECO 1 (E17, section 2) |
| Hand-off views (`make handoff`) | release 1.8's built in the clone of its `make signoff`, from the layouts of S46 and E17, and the grade's from those of K11 and H11 |
| Wire RC fit, stage margins, clock plan | missed, in `signoff/pending` with their measured causes (section 3) |
| 935 MHz grade, specification section 14 and its review (rows G1 to G10) | done; the register port and counter paths that the review estimated to miss met at sign-off |
| Whole sign-off runs of the grade's slice and top | SIGNOFF PASS for the slice (K11) and SIGNOFF OPEN for the top with the static drop as its only open item (H11), both recorded |
| `make signoff` from a clean checkout of commit 11fea00 (release 1.8) | 26 of 31 steps pass in 125 minutes: S46 and K11 SIGNOFF PASS, T58, E17 and H11 SIGNOFF OPEN with the static drop as the only open item; `check-rc-fit`, `check-stage-margins`, `check-clock-plan-slice`, `check-clock-plan-top` and `grade-checks` fail as `signoff/pending` lists them |
| Grade's project checks (`make grade-checks`) | 12 of 15 pass on the layouts of K11 and H11: scan shift, unknown outputs (RTL and netlist), flat timing in both modes and corners, the clock insertion of the slice and of the top through the slices, SLVT share, floorplan with release 1.4's outline and pins, hold gap and the slice's clock plan; RC fit, stage margins and the top's clock plan fail as pending |
| CI with the grade's steps and the reset-edge proof | 18 of 18 steps pass in 635 s on a fresh clone of commit ef21f1d with an empty HOME and no other run on the machine, and in 867 s on one of commit 11fea00 beside a `make signoff` |

## 2 Targets and results

The targets of the specification are compared below with the latest result
and the run that gave it. Runs are named as in the run table in `runs/`,
S for the slice, T for the frozen top, E for the top with ECO 1, and K and
H for the slice and the top of the 935 MHz grade, each with its run record
there. The grade's column gives its own targets where they differ. Setup
slack is at the slow corner and hold slack at the fast corner. A row marked
"build" was read from the flow's reports or the project's checks on the
layouts that the run judged.

| Item | Target | Slice `mrl_slice` | Top `mrl`, release 1.8 | Top with ECO 1, release 1.8 | 935 MHz grade, slice and top, release 1.8 |
| --- | --- | --- | --- | --- | --- |
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +182.7 ps (S46) | +135.7 ps (T58) | +111.3 ps (E17) | 935 MHz (1,069.5 ps): +119.5 ps slice (K11), +95.3 ps top (H11) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +13.8 ps (S46) | +8.1 ps (T58) | +8.0 ps (E17) | +14.0 ps slice (K11), +5.8 ps top (H11) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +75.9 / 0 ps at global placement, +53.8 ps at the placement stage, with the planned clock latencies (S37 build) | +5.9 / 0 ps with the planned clock latencies (T58 build) | as the frozen top, since the ECO edits the routed top | top +32.3 / 0 ps at the placement stage with the planned clock latencies (H11 build), against -53.5 ps |
| Cells, first synthesis |  | 14,998 (S37 build) | 25,429 (T58 build) | 25,837 (patched RTL, E17 build) | 14,882 slice, 25,957 top (K4 and H5 builds) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,322 (S37 build) | 33,394 (T58 build) | 35,369 after the ECO's placement (E17 build) | 34,018 top (H11 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,713 (S46) | 34,748 (T58), above the ceiling | 35,433 (E17), above the ceiling | 17,417 slice, 35,712 top (K11 and H11), top above the ceiling |
| Block cells, routed | 209,000 |  | 176,452 (8 x 17,713 + 34,748) | 177,137 (8 x 17,713 + 35,433) | 175,048 (8 x 17,417 + 35,712) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) |  |  | 16, as release 1.4 |
| Slice utilization | 54% | 54.2% final, 53.2% placed (S37 build) |  |  | 54.1% final, 53.2% placed (K4 build) |
| Die | twice as wide as tall, channels at most 12 um; at most 14,600 and 160,000 um2 | 122.148 x 118.8 um, 14,511 um2 (S37) | 559.44 x 279.72 um, 156,487 um2, channels 11.772 and 11.880 um (T58) | 559.44 x 279.72 um, unchanged (E17, frozen outline) | as release 1.4, and all 352 slice and 699 top pins at release 1.4's places (check-top-floorplan) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 183.9 to 201.7 ps inside the slice (S37 build) | 577.1 to 628.9 ps through the slices, mean 606.3 ps (T58, project check) | 577.1 to 628.9 ps through the slices, mean 606.3 ps (E17, project check) | 571.6 to 631.2 ps through the slices, mean 608.5 ps (H11, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS |  | 720.1 to 721.6 ps (T58, project check) | 720.2 to 734.1 ps (E17, project check) | 709.5 to 711.8 ps (H11, project check) |
| Clock skew | at most 100 ps | 17.8 ps (S37 build) | 51.7 ps through the slices, 1.5 ps on `reg_clk` (T58, project check) | 51.8 ps through the slices, 13.9 ps on `reg_clk` (E17, project check) | 59.5 ps through the slices, 2.3 ps on `reg_clk` (H11, project check) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block, fed from one 150 um flip-chip bump array of both nets, four bumps of each net | 0.301% (S46) | 4.58% (T58), 4.88% for both levels, missed | 4.58% (E17), 4.88% for both levels, missed | 0.338% slice (K11), 5.03% top (H11), 5.37% for both levels, missed |
| Power, workload |  | 53.32 mW (S46) | 433.2 mW, 426.6 mW of it in the slices (T58) | 433.3 mW (E17) | 475.5 mW block, 58.53 mW a slice (H11, K11) |
| SLVT share | at most 28% at each level and in all | 0.47% (S46 build) | 3.78% top, 1.12% in all (T58, project check) | 3.75% top, 1.13% in all (E17, project check) | 2.11% slice, 4.19% top, 2.54% in all (project check) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains, the top's 28 chains of 167 (`reg_clk`) and 315 to 340 flops stitched by clock leaf with the flop at each port kept, flushed by the scan shift check (T58 build) | 108 chains, the top's 28 chains of 172 (`reg_clk`) and up to 356 flops, the 68 new flops in chains of their own clock, flushed by the scan shift check (E17 build) | 108 chains of at most 352 flops, the top's 28 chains of 172 (`reg_clk`) and 307 to 350 flops, 37,251 flops, flushed by the scan shift check (H11 build) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,295 (S46) | same bench | 1,295 (E17) | 1,295 (K11) |
| First chunk latency | at most 12 cycles | 11 cycles (S46) | same bench | 11 cycles (E17) | 11 cycles (K11) |
| One group alone | 90% to 100% of the stated or derived ceiling | 1,000 for 1 and 4 chunks, 977 to 1,000 for 3 chunks on staggered channels, 391 for 8 chunks (derived 384), 500 for one bank (S37) | same bench | same bench (E17) | as release 1.4 (K11) |
| Line and branch coverage | 90% | 100% and 100% (S46) | 100% and 100% (T58) | 100% and 100% (E17) | 100% and 100% (K11, H11) |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (S46) | 96.7% and 95% (T58) | 96.7% and 95% (E17) | 93.3% and 90% slice (K11), 96.7% and 95% top (H11) |
| DRC and LVS | clean | clean (S46) | clean (T58) | clean (E17) | clean (K11, H11) |
| Flat timing across the slice boundary | slack at least 0, both modes and corners |  | setup +134.9 ps (slow), hold +7.7 ps (fast) in the functional mode, +1,015.5 and +7.7 ps in the shift mode (T58, project check) | setup +111.2 ps (slow), hold +8.2 ps (fast) in the functional mode, +1,015.6 and +8.2 ps in the shift mode (E17, project check) | setup +95.2 ps (slow), hold +8.2 ps (fast) in the functional mode, +914.4 and +8.2 ps in the shift mode (H11, project check) |
| Wire RC fit | 90% of nets over 20 um within 10% | 54.1% by the global route (S46 build, check-rc-fit), missed | 54.9% by the global route (T58 build, check-rc-fit), 54.8% for both levels, missed | as the frozen top | 56.1% for both levels (slice 53.2%, top 56.8%) (check-rc-fit), missed |
| Stage margins | at most 35.3 ps from placement on | placement 18.7 ps, tree 9.8 ps, global route 35.8 ps, routed 0.2 ps (S46 build, check-stage-margins), missed at global route | placement 627.3 ps, tree 118.3 ps, global route 76.5 ps, routed 0.4 ps (T58 build, check-stage-margins), missed | as the frozen top | at most 32.1 ps: slice 48.1 / 24.0 / 36.7 / 3.4 ps (K11 build), top 242.5 / 111.2 / 64.5 / 0.4 (H11 build), missed |
| Planned clock latencies against the routed tree | at most 5 ps a group (project check) | 10.7 ps at the slow corner, 3.6 ps at the fast (S46, check-clock-plan-slice), missed | 12.3 ps (T58, check-clock-plan-top), missed | as the frozen top | slice 4.0 ps slow, 3.2 ps fast (passes), top 18.1 ps (check-clock-plan-top), missed |
| Routed hold, flow less sign-off | under the routed repair's 8 ps margin on the worst 100 hold endpoints (project check) |  | largest 0.0 ps (T58, check-hold-gap) | largest 0.5 ps (E17, check-hold-gap) | largest 0.5 ps (H11, check-hold-gap) |
| Testbench run time | 40 s (sign-off's note) | 51 s (S46) | 59 s (T58) | 59 s (E17) | 47 s slice (K11), 61 s top (H11) |

## 3 Open items

The items below are open. Each names the run or check that shows it. The
flow figures stand in `signoff/pending` under the project's own keys.

| Item | State and cause |
|---|---|
| Static IR drop of the top | 4.47% on VDD and 4.58% on VSS at the top with ECO 1 (E17) and on the frozen top (T58), and 4.92% on VDD and 5.03% on VSS on the grade's top (H11), against the top's 2.5%, so the block drops about 4.9% against 3%. The top is fed from the chip's flip-chip bumps, one 150 um array with four bumps of each net, and each bump's current spreads over M7 to M9, at 0.401 ohm per square in sign-off's analysis, to slices up to 150 um away. M8 is at its densest and M9 at the kit's widest straps. Three grids that keep the kit's rules were tried, and the one taken is the best of the grids that keep the top's M7 tracks and ECO 1 (run record of the top IR drop on a flip-chip array). The current of each bump is not measured. |
| Wire RC fit | 54.8% of the nets over 20 um of both levels within 10% of extracted capacitance by the flow's global-route estimate, against 90% (S46 and T58 builds), and 56.1% for the grade. Capacitance per routed micron follows how full the tracks beside each wire are, from 0.81 to 1.40 times the estimate between the emptiest and the fullest quarter of the top's nets, where the buses between the slices run on M4 and M6 with about half their neighbouring tracks taken. One value per layer cannot follow that. The top's M7 wires keep a free track beside them, which makes their capacitance uniform under the dense M8 straps (MRL specification, section 9.5, run records of the causes of the RC fit and of the top wire fit). |
| Stage margins | the slice's global route reads up to 35.8 ps more setup slack than sign-off on the worst 1,000 endpoints (S46 build), and the top's placement, tree and global route 627.3, 118.3 and 76.5 ps (T58 build), against 35.3 ps. At placement one scan input leads, which the restitch by clock leaf after the tree joins to a flop about 500 um away while placement timed it from its neighbour; without it placement reads 212.3 ps. Once any end fails after the tree, the repair there sizes every cell together, so placement's timing of paths that met no longer holds, and the later stages are led by wire estimates. The placement and global route figures are worse than release 1.5's 167.9 and 61.5 ps. The grade reads 242.5 / 111.2 / 64.5 / 0.4 ps at its top against 32.1 ps, within release 1.5's (make report-margin-causes, run record of the top tree trim). |
| ECO 1 testbench | the test patch's five cases run as one run, `clear_on_read`, and design, bench, coverage and mutants pass on the patched RTL (runs E3 and E4). Gatesim passes the joined run on the synthesized and the final netlist (E4). The twelve runs take 84 s against the 40 s aimed at (E4). A second draw of mutants (`--seed 2`, run E3) caught 83.3% of all, against 85%, and 70% in control logic; its 11 survivors all lie in logic of release 1.3 (bank arbiters, retire queue, request crossbar, a column merge, the editor) and were not worked on. The sign-off draw is the first one. CI runs the ECO's lock and design checks and its early check on the synthesized patched RTL, not its bench, which would need about as much time and as many threads as the top's testbench (CI took 978 s on commit 2afbfcd). |
| Planned clock latencies | the measured values miss the routed trees by up to 10.7 ps in the slice (context gates, S46), 12.3 ps at the top (T58) and 18.1 ps at the grade's top (H11), against the check's 5 ps. Each build balances its own tree below the taps, and the values are measured on the build one step before the release's (trials L2 and L3); the tree's delay runs end within 8.1 ps of their aims on the flow's estimates, but the extraction moves each group by its own amount (MRL specification, section 10.5, run record of the top tree trim). |
| Top cell count | 34,748 routed cells against the specification's ceiling of 34,000 (T58), 35,433 with ECO 1 (E17) and 35,712 at the grade's top (H11), the grade's above release 1.5's 35,480. Placement holds 33,394 cells (T58 build); the repair after the tree sizes every cell together and adds 1,500 to 2,300 buffers, the grade's most of all (run record of the top tree trim). |
| Slice hold buffers | 1,153 in the slice (S37 build) against 962 in release 1.2, because the placement padding of the SRAM inputs pads 185 inputs that the tree's repair alone padded at 32 (run record of the slice clock plan). |
| Top setup at sign-off | +111.3 ps on the top with ECO 1 (E17) against +135.7 ps on the frozen top (T58) and the ECO's goal of +100 ps. A trial frozen top of this release's flow with other planned latencies (L5) read +116.7 ps, too little for the ECO's goal (run record of the top tree trim). |
| Slice utilization | the final slice uses 54.2% of its core (S46), two tenths of a point over the 54% aimed at, because repair after the tree adds cells. The floorplan check judges the placed slice at 53.2% and passes. |
| Testbench run time | 51, 59 and 59 s against 40 s (S46, T58, E17), which sign-off notes as making gatesim and mutants slow. |
| Scan chains | 10 slice chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used, and top chains of up to 356 flops with ECO 1 (the limit of 400 still holds). The stitch by clock leaf after the tree keeps the flop at each chain port, but not long hops between the leaf groups of a chain: on T58 one hop runs about 500 um, from the counters to a column merge at the east edge, and it leads the placement stage margin; a trial top had 57 hops over 80 um, the longest 522.6 um (run records of the top wire fit and the top tree trim). The scan shift check of `make signoff` flushes every chain of the routed netlist (review row D5). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate of long lists | for lists over four chunks the design gives less than the bank ceiling, because parked walks hold their contexts. The MRL specification (section 8.3) derives the rate from a closed loop of the walk contexts, and the bench holds k = 8 to 90% of it (391 against 384). The derivation is an estimate that treats each SRAM as a queue, and only k = 8 is checked. |
| Surviving mutants | in the slice (S37), 2 of 30 and 2 of 20: a head-block term, which delays a retry by one cycle, and the context clock gate's edge and a reset of the head tag pipeline, which are equivalent by reasoning, and the scanner's pending-timer term, which no sequence tried reaches. At the top (T47), 1 of 30 (the initializer's count, equivalent there) and 1 of 20 (a lane's head-block term). The reasoning is in the run record of the one-group rate. |
| Sign-off's own notes | the DRC deck ran on a sample of windows, ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and the SRAMs' timing views are typical only. |
| 935 MHz grade | the grade's slice signs off (K11) and its top is open only for the drop (4.92% on VDD and 5.03% on VSS, H11). Every pin meets the slew limit, and the clock insertion lies inside its window (571.6 to 631.2 ps). The top's setup slack is +95.3 ps (H11) against +118.2 ps on the pad grid of release 1.5 (H7). Its placed timing (+32.3 ps) meets its target. The flow figures stay missed: RC fit 56.1%, slice stage margins 48.1 ps at placement and 36.7 ps at global route and top stage margins 242.5 / 111.2 / 64.5 / 0.4 ps against 32.1 ps, and the top's planned clock latencies miss its routed tree by 18.1 ps; its routed cells (35,712) exceed 34,000 and release 1.5's 35,480 (`signoff/pending`, keys ending in `_935`). No timing-annotated simulation of the grade was run (run record of the 935 MHz grade). |
| Reset edges of specification 2.3 | reviewed (rows G7 to G10). During a core reset alone the register port answers reads of core values with their reset values (row G8), which may be read as a port accepting a transfer while the logic behind it is in reset. No testbench run reaches the reset exit edges (G9), a write at the 2nd edge of a register reset (G7) or a write to a read-only address during a core reset (G8); `make check-reset-edges` proves these edges on the RTL of release 1.4 (22 assertions by k-induction, commit ed23646), with the slices cut and in the functional mode only, and no netlist is proved (run record of the reset-edge proof). |
| Review rows | E2 (port budgets counted from the registers' mean arrival, not from 595 ps) and E7 (register-to-output paths read about 15 ps fast with an ideal clock) are answered in text only, and the model comparison of section 10.5 was not repeated with the values per tap (MRL design review). |

## 4 Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
system packages that it uses. It runs the testbench, coverage and mutants at
both levels through sign-off, the slice's flow through global placement with
its equivalence check and floorplan check, the top's synthesis, and the early
sign-off check of both levels. For ECO 1 it applies the patches, runs the
lock and design checks of `signoff/mrl_eco1.toml`, synthesizes the patched
RTL and runs the early check on that netlist. For the 935 MHz grade it runs
the lock and design checks of both grade configurations, the grade's slice
through global placement with its equivalence and floorplan checks, the
grade's top synthesis, and the early check of both grade levels. It also
runs the formal proof of the register port's reset edges, whose bad inputs
run in `make signoff`. The top's testbench runs on 7 threads beside the
other steps, which run in turn on 8 threads, and each step's log is printed
when it ends. The ECO's testbench, coverage and mutants run in `make
signoff` only. A fresh clone of commit ef21f1d with an empty HOME ran the
18 steps in 635 s, all passing, with no other run on the machine (632 s
for the steps themselves), and one of commit 11fea00 in 867 s beside a
`make signoff`. Its steps are listed in `ci.mk`.

The main targets are listed below. Results go to `build/`, which can be a
link to a scratch folder.

| Target | Result |
|---|---|
| `make ci` | the checks run on every landing |
| `make signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each, every project check, then ECO 1 on the routed top, its whole sign-off run and the top's checks on it, then both levels of the 935 MHz grade, their whole sign-off runs and the grade's checks; `SIGNOFF_FLAGS=--release` or `--record` is passed to all five whole runs |
| `make GRADE=935 ...` | any build, sign-off or check target for the 935 MHz grade, in `build/g935`, with `constraints/*_935.sdc`, `flow/*/config_935.mk` and `signoff/*_935.toml` |
| `make grade-checks` | the project's checks on each grade (`GRADE=935` for one) |
| `make grade-sdc`, `make pin-places` | the grade's constraints written from the 850 MHz files, and release 1.4's pin places written from its routed slice and top (generated files) |
| `make GRADE=935 images-grade` | the picture of the grade's routed top, `doc/images/mrl_935_routed.png` |
| `make bench` | the top testbench through sign-off |
| `make model` | the two protocol models (needs the Murphi model checker, Debian package rumur) |
| `make slice-final slice-views` | the routed slice, its GDS and its timing views |
| `make top-gds` | the routed top and its merged GDS, from the slice's views |
| `make images` | the layout pictures, of the routed slice and of the top with ECO 1 |
| `make handoff` | the hand-off views of the top with ECO 1 (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) in `build/handoff` and those of each grade in `build/g935/handoff`; with `HANDOFF_RELEASE=1.3` those of the frozen top in `build/handoff_1.3` |
| `make port-map` | the generated pin map in `doc/port_map.rst`, from the routed top with ECO 1 |
| `make check-*` | the project's own checks (`checks.mk`), among them `check-rc-fit` and `check-stage-margins` for the flow figures |
| `make check-reset-edges` | the formal proof of the register port's reset edges on release 1.4's RTL (`formal/reset_edges.*`, needs SymbiYosys and Yices); its bad inputs run in `make check-cases` |
| `make top-equiv` | the routed top proved equal to its RTL with scan held off and the slices boxed |
| `make eco1-source`, `make eco1-synth` | the ECO 1 patches in `eco/` applied to a copy of the sources in `build/eco1/src`, its design file, and its synthesis |
| `make eco1-gds` | ECO 1 on the routed top, stage by stage (`eco/eco1_layout.mk`), to `build/eco1/final` |
| `make eco1-signoff`, `make eco1-checks` | the whole sign-off run of `signoff/mrl_eco1.toml` and the top's checks on the top with ECO 1; `make signoff` runs both after the two levels |
| `make report-hold-buffers` | the top's hold buffers by path class and the cells that each stage added, in `build/checks/hold_buffers.rpt` (run record of the top's hold buffers) |
| `make report-margin-causes` | every endpoint over the stage margin at both levels, by the cause of its optimism with its split in ps, in `build/checks/margin_causes.rpt` (run record of the stage margin causes) |
| `make report-rc-causes` | the wire capacitance error of every net over 20 um at both levels, split into the global route's length, the value per layer, the neighbouring tracks, vias and pins, in `build/checks/rc_causes.rpt` (run record of the causes of the RC fit) |
| `make placement-rc` | the placement wire value that the global route's R and C per placed micron give, written into the build folder (run record of the placement wires) |
| `make clock-plan-slice`, `make clock-plan-top` | the planned clock latencies before the tree, measured on the routed layout of a sign-off folder into `constraints/mrl_slice_latency.sdc`, `constraints/mrl_slice_latency_fast.sdc` and `constraints/mrl_latency.sdc` (generated files); `check-clock-plan-slice` and `check-clock-plan-top` compare them with the routed trees |
| `make report-hold-buffers-slice` | the slice's hold buffers and cells by the stage that added them, in `build/checks/hold_buffers_slice.rpt` (run record of the slice clock plan) |
| `make check-hold-gap` | the flow's routed hold of the top against sign-off's on the worst 100 hold endpoints (run record of the routed hold against sign-off) |
| `make report-wire-causes` | the nets behind the wire-estimate stage margins, each with its estimate against extraction, layers, length, length over a slice and adjacent-track occupancy, in `build/checks/wire_causes.rpt` (run record of the wire-estimate causes) |

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level against the
  specification's locked limits in `signoff/`. Only its verdict SIGNOFF PASS
  counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  the tools' notes in `tools/`, with their versions. Every reference to them stays in
  `tools/`.
- OpenROAD with its flow scripts (at `$FLOW_HOME`), the ASAP7 kit that comes
  with them, KLayout, Verilator and Python 3. OpenROAD's extractor gives the
  parasitics of every routed level.
- SymbiYosys with Yosys and the Yices solver, for the proof of the reset
  edges, and the Murphi model checker rumur for the protocol models.

## 5 Repository

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, package `mrl_pkg.sv` |
| `model/` | reference model and the project's SRAM models |
| `tb/` | top testbench and slice benches |
| `formal/` | protocol models in Murphi |
| `constraints/` | SDC by level and mode, and the generated planned clock latencies |
| `flow/` | kit set-up and the layout scripts of both levels |
| `tools/` | tool commands, synthesis and equivalence scripts, versions |
| `scripts/` | project checks (scan shift, unknown outputs, SLVT share, clock insertion, flat timing, floorplans) |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `eco/` | ECO 1: the RTL, model and testbench patches, the list of copied cones and the stages on the routed top |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review table, protocol models, integration notes |
