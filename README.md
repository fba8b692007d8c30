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
E16, with its signal layers shown.

## 1 Status

Release 1.7 is built from commit abf7441. It keeps release 1.6's RTL,
testbench, slices, power grid and bump feed, and changes how the top is
routed and estimated. Under the dense M8 straps that the bump feed needs,
an M7 wire with a signal on the next track extracts about 1.5 times the
capacitance of one without, and the crossbar buses over the slices ran on
adjacent M7 tracks, so no single M7 value fitted and the flow's estimates,
repairs and clock tree read too little load there. Every top signal net
that a first global route takes onto M7 now gets double M7 spacing ahead
of the global route stage (`flow/mrl/route_rule.tcl`), and the top's wire
values and planned clock latencies were measured again on a top routed
that way (MRL specification, sections 9.5 and 10.5, and the run record of
the top wire fit, which also traces the grade's setup path and slew pin of
release 1.6 and the scan input that then led the top's stage margins).
ECO 1 now puts a new flop that lies far from its clock leaf beside it.

`make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean
checkout of ea94667 with an empty build folder (97 minutes, 24 of 31 steps
passed) gave SIGNOFF PASS for `mrl_slice` (S45) and `mrl_slice_935` (K10)
and SIGNOFF OPEN for `mrl` (T57), with the static IR drop as its only open
item. Its top with ECO 1 failed on the clock slew of one new flop (E15),
which commit abf7441 mends. The ECO was built again on the same frozen
top in a clone of abf7441 and gave SIGNOFF OPEN with the drop as its only
open item (E16). The grade's top run was refused by the make target's
guard beside E16 and ran on its own on the same build (H10, SIGNOFF OPEN,
drop only). Every pin of the grade's top now meets the slew limit, but the
grade's clock insertion check, which release 1.6 passed, fails by 1.6 ps.

The block is not signed off. On the chip's bump array the top drops 4.47%
on VDD and 4.58% on VSS with ECO 1 (E16), against its 2.5%, so the block
drops about 4.9% against 3% (MRL specification, section 9.4, run record of
the top IR drop on a flip-chip array). The requirements' two flow figures
are missed: the wire RC fit reaches 55.4% of the nets within 10% against
90%, and the stage margins of both levels exceed 3% of the period. The
planned clock latencies miss the routed trees by more than the project's
5 ps, the top's routed cell count is above the specification's ceiling of
34,000, and the placed top misses its target of -59 ps. All of these stand
in `signoff/pending` with their figures and causes (section 3). Against
release 1.5 the top's planned latencies (32.3 ps against 23.6 ps), the
grade's (55.2 ps against 38.2 ps), the placed top (-141.9 ps against
-117.0 ps), the grade's setup slack and its clock insertion are worse (run
record of the top wire fit, section 4).

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done, with ECO 1 in the interface's sections 5.2, 5.4 and 7.1 and the specification's sections 2.3, 2.6 and 7.4 |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| ECO 1 patches (RTL, model, testbench with the run `clear_on_read`) | done, 12 runs pass on the patched RTL and both netlists (bench and gatesim of E4) |
| Slice outline at 54% utilization | applied, 54.2% of the core on the final layout (S45) |
| Whole sign-off run of the slice | SIGNOFF PASS (S45, recorded) |
| Whole sign-off run of the frozen top | SIGNOFF OPEN with the static drop on the chip's bump array as the only open item (T57, recorded) |
| Whole sign-off run of the top with ECO 1 | SIGNOFF OPEN with the static drop as the only open item (E16, after E15 failed on the clock slew of one new flop, recorded) |
| Top power feed and grid | one 150 um flip-chip bump array of both nets, four bumps of each net; M8 at its densest and M9 at the kit's widest straps; the top's drop is missed at 4.582% against 2.5% (E16) and stands in `signoff/pending` (run record of the top IR drop on a flip-chip array) |
| Top routing and wire values | every top signal net that a first global route takes onto M7 keeps a free M7 track beside it; the top's wire values and planned latencies were measured on trial N2 (run record of the top wire fit) |
| Flat timing across both levels, both modes, both corners | pass on the top with ECO 1 (E16, section 2) |
| Hand-off views (`make handoff`) | release 1.7's built in the clone of its `make signoff`, from the layouts of S45 and E16, and the grade's by `make GRADE=935 handoff` from those of K10 and H10 |
| Wire RC fit, stage margins, clock plan | missed, in `signoff/pending` with their measured causes (section 3) |
| 935 MHz grade, specification section 14 and its review (rows G1 to G10) | done; the register port and counter paths that the review estimated to miss met at sign-off |
| Whole sign-off runs of the grade's slice and top | SIGNOFF PASS for the slice (K10) and SIGNOFF OPEN for the top with the static drop as its only open item (H10), both recorded |
| `make signoff` from a clean checkout of commit ea94667 (release 1.7) | 24 of 31 steps pass in 97 minutes: S45 and K10 SIGNOFF PASS, T57 SIGNOFF OPEN (drop); E15 SIGNOFF FAIL on the clock slew of one new flop of ECO 1, which commit abf7441 mends (E16, SIGNOFF OPEN, drop); the grade's top run was refused by the guard beside E16 and ran on its own as H10 (SIGNOFF OPEN, drop); `check-rc-fit`, `check-stage-margins`, `check-clock-plan-slice` and `check-clock-plan-top` fail as `signoff/pending` lists them, and `grade-checks` failed for want of H10 |
| Grade's project checks (`make grade-checks`) | 11 of 15 pass on the layouts of K10 and H10: scan shift, unknown outputs (RTL and netlist), flat timing in both modes and corners, the slice's clock insertion, SLVT share, floorplan with release 1.4's outline and pins, hold gap and the slice's clock plan; RC fit, stage margins and the top's clock plan fail as pending, and the top's clock insertion fails: the registers of slice 1 arrive at 646.6 ps against the window's 645 ps |
| CI with the grade's steps and the reset-edge proof | 18 of 18 steps pass in 653 s on a fresh clone of commit a5549fa with an empty HOME and no other run on the machine, and in 853 s on one of commit ea94667 beside a `make signoff` |

## 2 Targets and results

The targets of the specification are compared below with the latest result
and the run that gave it. Runs are named as in the run table in `runs/`,
S for the slice, T for the frozen top, E for the top with ECO 1, and K and
H for the slice and the top of the 935 MHz grade, each with its run record
there. The grade's column gives its own targets where they differ. Setup
slack is at the slow corner and hold slack at the fast corner. A row marked
"build" was read from the flow's reports or the project's checks on the
layouts that the run judged.

| Item | Target | Slice `mrl_slice` | Top `mrl`, release 1.7 | Top with ECO 1, release 1.7 | 935 MHz grade, slice and top, release 1.7 |
| --- | --- | --- | --- | --- | --- |
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +182.7 ps (S45) | +135.6 ps (T57) | +109.0 ps (E16) | 935 MHz (1,069.5 ps): +119.5 ps slice (K10), +88.1 ps top (H10) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +13.8 ps (S45) | +8.2 ps (T57) | +8.2 ps (E16) | +14.0 ps slice (K10), +5.1 ps top (H10) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +75.9 / 0 ps at global placement, +53.8 ps at the placement stage, with the planned clock latencies (S37 build) | -141.9 / -253.1 ps with the planned clock latencies (T57 build), missed | as the frozen top, since the ECO edits the routed top | top -18.9 / -53.7 ps at the placement stage with the planned clock latencies (H10 build), against -53.5 ps |
| Cells, first synthesis |  | 14,998 (S37 build) | 25,429 (T57 build) | 25,837 (patched RTL, E16 build) | 14,882 slice, 25,957 top (K4 and H5 builds) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,322 (S37 build) | 33,439 (T57 build) | 35,545 after the ECO's placement (E16 build) | 33,978 top (H10 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,713 (S45) | 34,938 (T57), above the ceiling | 35,614 (E16), above the ceiling | 17,417 slice, 35,377 top (K10 and H10), top above the ceiling |
| Block cells, routed | 209,000 |  | 176,642 (8 x 17,713 + 34,938) | 177,318 (8 x 17,713 + 35,614) | 174,713 (8 x 17,417 + 35,377) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) |  |  | 16, as release 1.4 |
| Slice utilization | 54% | 54.2% final, 53.2% placed (S37 build) |  |  | 54.1% final, 53.2% placed (K4 build) |
| Die | twice as wide as tall, channels at most 12 um; at most 14,600 and 160,000 um2 | 122.148 x 118.8 um, 14,511 um2 (S37) | 559.44 x 279.72 um, 156,487 um2, channels 11.772 and 11.880 um (T57) | 559.44 x 279.72 um, unchanged (E16, frozen outline) | as release 1.4, and all 352 slice and 699 top pins at release 1.4's places (check-top-floorplan) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 183.9 to 201.7 ps inside the slice (S37 build) | 573.3 to 635.3 ps through the slices, mean 612.5 ps (T57, project check) | 573.4 to 635.3 ps through the slices, mean 612.5 ps (E16, project check) | 578.0 to 646.6 ps through the slices, mean 622.3 ps, 1.6 ps over the window (H10, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS |  | 718.5 to 721.2 ps (T57, project check) | 718.6 to 734.4 ps (E16, project check) | 721.0 to 722.8 ps (H10, project check) |
| Clock skew | at most 100 ps | 17.8 ps (S37 build) | 62.0 ps at the top's registers (T57), 62.0 ps through the slices (T57, project check) | 62.0 ps through the slices, 15.8 ps on `reg_clk` (E16, project check) | 68.6 ps through the slices, 1.8 ps on `reg_clk` (H10, project check) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block, fed from one 150 um flip-chip bump array of both nets, four bumps of each net | 0.301% (S45) | 4.58% (T57), 4.88% for both levels, missed | 4.58% (E16), 4.88% for both levels, missed | 0.338% slice (K10), 5.03% top (H10), 5.37% for both levels, missed |
| Power, workload |  | 53.32 mW (S45) | 433.2 mW, 426.6 mW of it in the slices (T57) | 433.3 mW (E16) | 475.4 mW block, 58.53 mW a slice (H10, K10) |
| SLVT share | at most 28% at each level and in all | 0.47% (S45 build) | 3.53% top, 1.08% in all (T57, project check) | 3.48% top, 1.08% in all (E16, project check) | 2.11% slice, 4.52% top, 2.60% in all (project check) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains, the top's 28 chains of 167 (`reg_clk`) and 303 to 362 flops stitched by clock leaf with the flop at each port kept, flushed by the scan shift check (T57 build) | 108 chains, the top's 28 chains of 172 (`reg_clk`) and up to 368 flops, the 68 new flops in chains of their own clock, flushed by the scan shift check (E16 build) | 108 chains of at most 352 flops, 37,251 flops, flushed by the scan shift check (H10 build) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,295 (S45) | same bench | 1,295 (E16) | 1,295 (K10) |
| First chunk latency | at most 12 cycles | 11 cycles (S45) | same bench | 11 cycles (E16) | 11 cycles (K10) |
| One group alone | 90% to 100% of the stated or derived ceiling | 1,000 for 1 and 4 chunks, 977 to 1,000 for 3 chunks on staggered channels, 391 for 8 chunks (derived 384), 500 for one bank (S37) | same bench | same bench (E16) | as release 1.4 (K10) |
| Line and branch coverage | 90% | 100% and 100% (S45) | 100% and 100% (T57) | 100% and 100% (E16) | 100% and 100% (K10, H10) |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (S45) | 96.7% and 95% (T57) | 96.7% and 95% (E16) | 93.3% and 90% slice (K10), 96.7% and 95% top (H10) |
| DRC and LVS | clean | clean (S45) | clean (T57) | clean (E16) | clean (K10, H10) |
| Flat timing across the slice boundary | slack at least 0, both modes and corners |  | setup +134.8 ps (slow), hold +8.1 ps (fast) in the functional mode, +1,020.4 and +8.1 ps in the shift mode (T57, project check) | setup +108.5 ps (slow), hold +8.2 ps (fast) in the functional mode, +1,020.4 and +8.2 ps in the shift mode (E16, project check) | setup +73.1 ps (slow), hold +8.1 ps (fast) in the functional mode, +912.2 and +8.1 ps in the shift mode (H10, project check) |
| Wire RC fit | 90% of nets over 20 um within 10% | 54.1% by the global route (S45 build, check-rc-fit), missed | 55.7% by the global route (T57 build, check-rc-fit), 55.4% for both levels, missed | as the frozen top | 55.6% for both levels (slice 53.2%, top 56.2%) (check-rc-fit), missed |
| Stage margins | at most 35.3 ps from placement on | placement 18.7 ps, tree 9.8 ps, global route 35.8 ps, routed 0.2 ps (S45 build, check-stage-margins), missed at global route | placement 151.7 ps, tree 59.2 ps, global route 52.5 ps, routed 1.4 ps (T57 build, check-stage-margins), missed | as the frozen top | at most 32.1 ps: slice 48.1 / 24.0 / 36.7 / 3.4 ps (K10 build), top 195.6 / 99.1 / 63.5 / 3.2 (H10 build), missed |
| Planned clock latencies against the routed tree | at most 5 ps a group (project check) | 10.7 ps at the slow corner, 3.6 ps at the fast (S45, check-clock-plan-slice), missed | 32.3 ps (T57, check-clock-plan-top), missed | as the frozen top | slice 4.0 ps slow, 3.2 ps fast (passes), top 55.2 ps (check-clock-plan-top), missed |
| Routed hold, flow less sign-off | under the routed repair's 8 ps margin on the worst 100 hold endpoints (project check) |  | largest 0.6 ps (T57, check-hold-gap) | largest 0.1 ps (E16, check-hold-gap) | largest 0.0 ps (H10, check-hold-gap) |
| Testbench run time | 40 s (sign-off's note) | 47 s (S45) | 43 s (T57) | 69 s (E16) | 50 s slice (K10), 52 s top (H10) |

## 3 Open items

The items below are open. Each names the run or check that shows it. The
flow figures stand in `signoff/pending` under the project's own keys.

| Item | State and cause |
|---|---|
| Static IR drop of the top | 4.47% on VDD and 4.58% on VSS at the top with ECO 1 (E16), 4.47% and 4.58% on the frozen top (T57) and 4.92% and 5.03% on the grade's top (H10), against the top's 2.5%, so the block drops about 4.9% against 3%. The top is fed from the chip's flip-chip bumps, one 150 um array with four bumps of each net, and each bump's current spreads over M7 to M9, at 0.401 ohm per square in sign-off's analysis, to slices up to 150 um away. M8 is at its densest and M9 at the kit's widest straps. Three grids that keep the kit's rules were tried, and the one taken is the best of the grids that keep the top's M7 tracks and ECO 1 (run record of the top IR drop on a flip-chip array). The current of each bump is not measured. |
| Wire RC fit | 55.4% of the nets over 20 um of both levels within 10% of extracted capacitance by the flow's global-route estimate, against 90% (S45 and T57 builds), and 55.6% for the grade. Capacitance per routed micron follows how full the tracks beside each wire are, from 0.81 to 1.40 times the estimate between the emptiest and the fullest quarter of the top's nets, where the buses between the slices run on M4 and M6 with about half their neighbouring tracks taken. One value per layer cannot follow that. The top's M7 wires keep a free track beside them, which makes their capacitance uniform under the dense M8 straps (MRL specification, section 9.5, run records of the causes of the RC fit and of the top wire fit). |
| Stage margins | the slice's global route reads up to 35.8 ps more setup slack than sign-off on the worst 1,000 endpoints (S45 build), and the top's placement, tree and global route 151.7, 59.2 and 52.5 ps (T57 build), against 35.3 ps. Once any end fails after the tree, the repair there sizes every cell together, so placement's timing of paths that met no longer holds, and the later stages are led by wire estimates. The grade reads 195.6 / 99.1 / 63.5 / 3.2 ps at its top against 32.1 ps (make report-margin-causes, run record of the top wire fit). |
| Placed top | -141.9 ps worst and -253.1 ps total setup slack at placement with the planned latencies (T57 build), against a target of -59 ps. The worst path ends at queue 4's full flag, and the repair after global placement strings six slew buffers along its nets round the slices, as in the run record of the placed top's worst path. The grade's top reads -18.9 ps at placement and meets its target. |
| ECO 1 testbench | the test patch's five cases run as one run, `clear_on_read`, and design, bench, coverage and mutants pass on the patched RTL (runs E3 and E4). Gatesim passes the joined run on the synthesized and the final netlist (E4). The twelve runs take 84 s against the 40 s aimed at (E4). A second draw of mutants (`--seed 2`, run E3) caught 83.3% of all, against 85%, and 70% in control logic; its 11 survivors all lie in logic of release 1.3 (bank arbiters, retire queue, request crossbar, a column merge, the editor) and were not worked on. The sign-off draw is the first one. CI runs the ECO's lock and design checks and its early check on the synthesized patched RTL, not its bench, which would need about as much time and as many threads as the top's testbench (CI took 978 s on commit 2afbfcd). |
| Planned clock latencies | the measured values miss the routed trees by up to 10.7 ps in the slice (context gates, S45), 32.3 ps at the top (T57) and 55.2 ps at the grade's top (H10), against the check's 5 ps. Each build balances its own tree, and rebuilds from values measured one build earlier moved single groups by up to 10.7 ps in the slice and 22.8 to 44.5 ps at the top. The top's values were measured on trial N2, whose wire values differ from the fitted ones, so the routed tree runs later than planned in most groups (MRL specification, section 10.5, run record of the top wire fit). |
| Top cell count | 34,938 routed cells against the specification's ceiling of 34,000 (T57), 35,614 with ECO 1 (E16) and 35,377 at the grade's top (H10). Placement holds 33,439 cells (T57 build). |
| Slice hold buffers | 1,153 in the slice (S37 build) against 962 in release 1.2, because the placement padding of the SRAM inputs pads 185 inputs that the tree's repair alone padded at 32 (run record of the slice clock plan). |
| Top setup at sign-off | +109.0 ps on the top with ECO 1 (E16) against +135.6 ps on the frozen top (T57) and the ECO's goal of +100 ps. A trial frozen top of this release's flow with other planned latencies gave the ECO +98.9 ps (run record of the top wire fit). |
| Slice utilization | the final slice uses 54.2% of its core (S45), two tenths of a point over the 54% aimed at, because repair after the tree adds cells. The floorplan check judges the placed slice at 53.2% and passes. |
| Testbench run time | 47, 43 and 69 s against 40 s (S45, T57, E16), which sign-off notes as making gatesim and mutants slow. |
| Scan chains | 10 slice chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used, and top chains of up to 368 flops with ECO 1 (the limit of 400 still holds). The stitch by clock leaf after the tree keeps the flop at each chain port, but not short hops between the leaf groups of a chain: a trial top had 57 hops over 80 um, the longest 522.6 um, whose setup misses start the tree stage's repair of every cell (run record of the top wire fit). The scan shift check of `make signoff` flushes every chain of the routed netlist (review row D5). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate of long lists | for lists over four chunks the design gives less than the bank ceiling, because parked walks hold their contexts. The MRL specification (section 8.3) derives the rate from a closed loop of the walk contexts, and the bench holds k = 8 to 90% of it (391 against 384). The derivation is an estimate that treats each SRAM as a queue, and only k = 8 is checked. |
| Surviving mutants | in the slice (S37), 2 of 30 and 2 of 20: a head-block term, which delays a retry by one cycle, and the context clock gate's edge and a reset of the head tag pipeline, which are equivalent by reasoning, and the scanner's pending-timer term, which no sequence tried reaches. At the top (T47), 1 of 30 (the initializer's count, equivalent there) and 1 of 20 (a lane's head-block term). The reasoning is in the run record of the one-group rate. |
| Sign-off's own notes | the DRC deck ran on a sample of windows, ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and the SRAMs' timing views are typical only. |
| 935 MHz grade | the grade's slice signs off (K10) and its top is open only for the drop (4.92% on VDD and 5.03% on VSS, H10). Every pin now meets the slew limit. The top's setup slack is +88.1 ps (H10) against +118.2 ps on the pad grid of release 1.5 (H7), because the grid moves the cells at global placement and the repairs then size the counter paths otherwise (run record of the top wire fit, section 5.1). Its placed timing (-18.9 ps) meets its target. Its clock insertion reaches 646.6 ps at slice 1, 1.6 ps over the window of 595 +- 50 ps, since its tree runs later than the planned latencies that it shares with the 850 MHz top. The flow figures stay missed: RC fit 55.6%, slice stage margins 48.1 ps at placement and 36.7 ps at global route and top stage margins 195.6 / 99.1 / 63.5 / 3.2 ps against 32.1 ps, and the top's planned clock latencies miss its routed tree by 55.2 ps; its routed cells (35,377) exceed 34,000 (`signoff/pending`, keys ending in `_935`). No timing-annotated simulation of the grade was run (run record of the 935 MHz grade). |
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
signoff` only. A fresh clone of commit a5549fa with an empty HOME ran the
18 steps in 653 s, all passing, with no other run on the machine (649 s
for the steps themselves), and commit ea94667 in 853 s beside a `make
signoff`. Its steps are listed in `ci.mk`.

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
