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
E14, with its signal layers shown.

## 1 Status

Release 1.6 is built from commit f1375f4, with the sign-off configuration
of ECO 1 from commit 0a32440. It feeds the top from the
router chip's flip-chip bumps, one square array of 150 um pitch with VDD and
VSS alternating and four bumps of each net (MRL specification, section 9.4,
and MRL integration notes, section 4.1), in place of 16 um pads on a 40 um
grid per rail, which no package builds. The top's M8 and M9 straps were
changed for it, to 0.48 um straps 0.04 um apart on M8 and 2 um straps, the
kit's widest, on M9. RTL, testbench, constraints, slices and ECO 1 are those
of release 1.5, and the frozen top, the top with ECO 1 and the grade's top
were built again with the new grid. On this feed the top does not meet its
2.5% share of the static IR drop. The top with ECO 1 drops 4.47% on VDD and
4.58% on VSS (run E14), and the block about 4.9% against 3%. Three grids
that keep the kit's rules were tried, the last with three times the M7
pairs at 4.04% (run record of the top IR drop on a flip-chip array), and
the miss stands in `signoff/pending`. The block is therefore not signed
off. `make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean
checkout of f1375f4 with an empty build folder (94 minutes, 24 of 31 steps
passed) gave SIGNOFF PASS for `mrl_slice` (S44) and `mrl_slice_935` (K9)
and SIGNOFF OPEN for `mrl` (T56), with the drop as the only open item. Its
run of `mrl_eco1` failed the frozen check (E13), because the repair buffers
that ECO 1 removes have other names in the rebuilt frozen top. Commit
0a32440 lists them again, and the repeated run on the same layouts gave
SIGNOFF OPEN with the drop as the only open item (E14). Its run of
`mrl_935` was refused by the guard against two whole runs at once, because
E14 had been started beside it. A run of its own on the same build (H9)
gave SIGNOFF FAIL: besides the open drop, one pin of the grade's top is 5%
over the slew limit, and its setup slack fell from +118.2 to +71.7 ps.
That pin is now listed in `signoff/pending`, no ECO was made for it, and
`mrl_935` was not run again. The grade's checks then passed 12 of 15, as in
release 1.5.
The commits after 0a32440 change documents, run records, the recorded
sign-off figures, the picture and the pending list. The IR drop that
releases 1.4 and 1.5 signed off (1.739% and 1.909% at the top) was judged
on the finer pad grid and does not hold on the chip's array.

Release 1.5 holds the files of commit 087e785. It adds a 935 MHz speed grade
of release 1.4 (`clk` 1.0695 ns, `reg_clk` 2.139 ns) with the same function,
`ID`, registers, outline, pins and power grid, built with `make GRADE=935`
from release 1.4's sources into a build folder of its own, with its own
constraints (`constraints/*_935.sdc`), flow settings by stage
(`flow/*/config_935.mk`) and sign-off configurations `mrl_slice_935` and
`mrl_935`. The RTL was not changed for the grade. One uninterrupted `make
signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean checkout of
087e785 with an empty build folder (138 minutes) rebuilt release 1.4
byte-equal to runs S39, T49 and E4 (DEF, GDS and netlist, ECO 1 included),
built the grade, and signed off all five configurations: SIGNOFF PASS for `mrl_slice` (run S41, 28 checks), `mrl` (T51, 29), `mrl_eco1` (E6, 30), `mrl_slice_935` (K6, 28) and `mrl_935` (H7, 29), recorded into `runs/signoff.csv`.
Of its 30 steps, 25 passed. `check-rc-fit`, `check-stage-margins`, `check-clock-plan-slice` and `check-clock-plan-top` failed on release 1.4 as before, and `grade-checks` failed 3 of its 15 checks (RC fit, stage margins and the top's clock plan), all listed in `signoff/pending`. The same layouts then passed whole runs with `--release`, one after the other: K7 (SIGNOFF PASS, 29 checks, record 23 of 23), H8 (30 checks, record 24 of 24), S42 (29 checks, record 23 of 23) and E7 (31 checks, record 24 of 24). The release run of the frozen top `mrl` (T52) did not fit into that session; it was made on the same build in the next session and passed (SIGNOFF PASS, 30 checks, record 24 of 24, 27 minutes). The grade's closure, its figures against release 1.4
and what failed are in the run record of the 935 MHz grade. The commits
after 087e785 change no RTL, testbench, constraint or flow script. They add
the formal proof of the register port's reset edges (`make
check-reset-edges`, formal/ and its bad inputs in tests/cases, run record of
the reset-edge proof), which `make signoff` and CI now run, make
`check-cases` count a case as caught only when its check fails for the bad
input's own reason, and otherwise change documents, run records, the
recorded sign-off figures and the pending list. The grade's stage-margin
causes were traced on the layouts of K7 and H8 (run record of the 935 MHz
grade, section 6).

Release 1.4 holds the files of commit 4c04d74. Its
product is the top with ECO 1 over the eight slices of release 1.3. ECO 1
adds the register `COUNTER_CTRL`, whose bit 0 makes a read of a counter
clear it, and changes `ID` to 0x4D524C02 (MRL interface, sections 5.2, 5.4
and 7.1). The frozen design of release 1.3 is rebuilt unchanged, and the ECO
is a series of scripted stages on its routed top database (run record of ECO
1). The layouts of release 1.4 were built from a clean checkout of 4c04d74
with an empty build folder by one uninterrupted `make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` (85 minutes), which rebuilt both
levels, built the ECO and signed off all three configurations, recorded into
`runs/signoff.csv`: the slice `mrl_slice` in run S39 (SIGNOFF PASS, 28
checks), the frozen top `mrl` in run T49 (29 checks) and the top with ECO 1
`mrl_eco1` in run E4 (30 checks). The same layouts then passed whole runs
with `--release`, one after the other: S40 (SIGNOFF PASS, 29 checks, record
23 of 23), T50 (30 checks, record 24 of 24) and E5 (31 checks, record 24 of
24). Of the 24 steps of that `make signoff`, 20 passed, and `check-rc-fit`,
`check-stage-margins`, `check-clock-plan-slice` and `check-clock-plan-top`
failed as in release 1.3 and as `signoff/pending` states. The commits after
4c04d74 change only documents, run records, the recorded sign-off figures,
the pictures and the pending list. Releases are listed by commit, with the
runs that judged them, in the run record of the releases in `runs/`. Release
1.3 (commit e92615c) was judged by runs S37, T47, S38 and T48, release 1.2
(commit b34cc86) by S34, T43, S35 and T45, release 1.1 (commit f929cf8) by
S25, T40, S26 and T41, and release 1.0 (commit 4254d8e) by S23, T27, S24 and
T28.

ECO 1 copies the fan-in cones of its 68 new and four changed registers from
the synthesized patched RTL, and edits the 256 counter bits by hand. The
clear of a counter joins the core reset at the gate that already holds each
counter bit at zero, and the value that a cleared counter restarts from
enters after that gate, so the clear stays off the counters' carry path. A
first build (run E1) that gated each counter ahead of its adder missed the
ECO's setup goal by 49.6 ps. The frozen slice and top rebuilt byte-equal to
runs S37 and T47 (DEF, GDS and netlist), so the slices and their views are
those of release 1.3. The ECO's own targets, its figures and those of
release 1.3 are compared below.

| Figure | Release 1.3 (T47) | Release 1.4, top with ECO 1 (E4) | ECO target |
|---|---|---|---|
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS (E4, 30 checks) | SIGNOFF PASS |
| Cells added / removed / resized / moved | | 756 / 83 / 13 / 0 | added at most 1,000, moved 0 |
| Nets rerouted | | 1,663 | at most 2,000 |
| Setup, functional mode, slow corner | +138.0 ps | +104.2 ps | at least +100 ps |
| Hold, fast corner | +8.2 ps | +8.2 ps | at least +5 ps |
| Worst setup path | `step[25]` to `counter_value[159]` | `counter_value[97]` to `counter_value[127]` | |
| Repair cells of the ECO | | 60 | |
| Routed cells at the top | 34,966 | 35,639 | |
| Scan | 108 chains, longest 341 | 68 new flops in chains of their own clock, longest 378, scan shift check passes | at most 400 |
| `clk` insertion and skew | 563.6 to 622.6 ps, 59.1 ps | 564.2 to 622.6 ps, 58.5 ps | 595 +- 50 ps, at most 100 ps |
| `reg_clk` insertion | 720.3 to 723.3 ps | 720.3 to 743.5 ps | 714 +- 50 ps |
| Power, workload / top drop | 433.2 mW / 1.739% | 433.3 mW / 1.739% | drop at most 2.5% |
| Testbench on the patched RTL | 11 runs | 12 runs (11 frozen, `clear_on_read`), mutants 96.7% and 95% | at most 12 runs |

Release 1.3 changed the flow of both levels at the causes of the stage
margins that release 1.2 left, and at the gap between the flow's and
sign-off's hold. Every routed level is extracted by the extractor that
sign-off runs, so the top's routed repair reads hold as sign-off does, and
it pads to 8 ps instead of 12 ps. The planned clock latencies before the
tree are measured on a routed layout into generated files, per trunk tap at
the top, and checked against the routed trees. The hold needs that the
clock plan sets before the tree are padded where placement times them, and
the repairs after the tree and the global route pad hold only where the
built tree misses the margin. Release 1.4 keeps all of it, since its slices
and its frozen top are those of release 1.3.

The block is not signed off. Its top misses the static IR drop on the
chip's bump array, and two flow figures of the requirements are missed, the
wire RC fit and the stage margins. All three stay in `signoff/pending` with
their figures and measured causes (section 3). The top's routed cell count
is still above the specification's ceiling, the placed top misses its
target of -59 ps, and the measured clock latencies move from build to build
by more than the check's 5 ps. The RTL changed once under freeze, in commit
aa9ad61, for the one-group rate, with a failing test as its reason, and
once after sign-off, by ECO 1. The figures in the table of release 1.4
above come from runs S37, T47 and E4 unless a row names another run.

The changes of release 1.3 from release 1.2 are listed below. Stage margins
are the largest optimism of a stage over sign-off on the worst 1,000
endpoints, against 35.3 ps. The hold gap is the flow's routed hold less
sign-off's on the top's worst 100 hold endpoints.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Slice stage margins, placement / tree / global route / routed | 45.3 / 20.1 / 19.4 / 6.1 ps (S34) | 18.7 / 9.8 / 35.8 / 0.2 ps (S37), global route over 35.3 ps |
| Top stage margins, placement / tree / global route / routed | 238.6 / 86.6 / 54.9 / 29.1 ps (T43) | 167.9 / 133.0 / 61.5 / 3.0 ps (T47), all but routed over 35.3 ps |
| Placed top, worst setup slack with the planned latencies | -50.8 ps (T43 build) | -117.0 ps (T47 build), target -59 ps missed |
| Hold gap, flow less sign-off, largest / mean | 10.9 / 1.3 ps (T43 build) | 0.2 / 0.0 ps (T47 build) |
| Top cells, routed | 35,505 (T43) | 34,966 (T47) |
| Top hold buffers, placement / tree / global route / routed | 0 / 1,145 / 352 / 35, 1,532 in all (T43 build) | 192 / 243 / 185 / 136, 756 in all (T47 build) |
| Slice hold buffers, placement / tree / global route | 0 / 911 / 51, 962 in all (S34 build) | 333 / 783 / 37, 1,153 in all (S37 build) |
| Slice cells, routed | 17,494 (S34) | 17,713 (S37) |
| Block power, workload, of it the top's own cells | 433.1 mW, 6.6 mW (T43) | 433.2 mW, 6.6 mW (T47) |
| Top setup / hold at sign-off | +146.2 / +6.2 ps (T43) | +138.0 / +8.2 ps (T47) |
| Slice setup / hold at sign-off | +178.9 / +13.1 ps (S34) | +182.7 / +13.8 ps (S37) |

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done, with ECO 1 in the interface's sections 5.2, 5.4 and 7.1 and the specification's sections 2.3, 2.6 and 7.4 |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| ECO 1 patches (RTL, model, testbench with the run `clear_on_read`) | done, 12 runs pass on the patched RTL and both netlists (bench and gatesim of E4) |
| Slice outline at 54% utilization | applied, 54.2% of the core on the final layout (S37, S39) |
| Whole sign-off run of the slice | SIGNOFF PASS (S44, recorded in release 1.6; S39 and, with `--release`, S40 in release 1.4) |
| Whole sign-off run of the frozen top | SIGNOFF OPEN with the static drop on the chip's bump array as the only open item (T56, recorded); release 1.4's SIGNOFF PASS (T49, T50) rested on a finer pad grid |
| Whole sign-off run of the top with ECO 1 | SIGNOFF OPEN with the static drop as the only open item (E14, after E13 failed its frozen check); release 1.4's SIGNOFF PASS (E4, E5) rested on a finer pad grid |
| Top power feed and grid (release 1.6) | one 150 um flip-chip bump array of both nets, four bumps of each net; M8 at its densest and M9 at the kit's widest straps; the top's drop is missed at 4.58% against 2.5% (E14) after three grids that keep the kit's rules, and stands in `signoff/pending` (run record of the top IR drop on a flip-chip array) |
| Flat timing across both levels, both modes, both corners | pass on the top with ECO 1 (E14, section 2) |
| `make signoff` from a clean checkout of commit 4c04d74 | 20 of 24 steps pass in 85 minutes, and all three configurations SIGNOFF PASS; `check-rc-fit`, `check-stage-margins`, `check-clock-plan-slice` and `check-clock-plan-top` fail, as `signoff/pending` lists them |
| Hand-off views (`make handoff`) | release 1.6's built in the clone of its `make signoff`, from the layouts of S44 and E14, and the grade's by `make GRADE=935 handoff` from those of K9 and H9 |
| Wire RC fit, stage margins, clock plan | missed, in `signoff/pending` with their measured causes (section 3) |
| 935 MHz grade, specification section 14 and its review (rows G1 to G10) | done; the register port and counter paths that the review estimated to miss met at sign-off |
| Whole sign-off runs of the grade's slice and top | release 1.6: SIGNOFF PASS for the slice (K9, recorded in `make signoff`) and SIGNOFF FAIL for the top (H9: one pin over the slew limit, drop open); release 1.5's SIGNOFF PASS (K6, H7, and with `--release` K7, H8) rested on a finer pad grid |
| `make signoff` from a clean checkout of commit 087e785 (release 1.5) | 25 of 30 steps pass in 138 minutes, and all five configurations SIGNOFF PASS (S41, T51, E6, K6, H7), with release 1.4's layouts byte-equal to S39, T49 and E4; then with `--release` on the same layouts, one after the other: K7, H8, S42, E7 and, in the next session, T52, all SIGNOFF PASS |
| `make signoff` from a clean checkout of commit f1375f4 (release 1.6) | 24 of 31 steps pass in 94 minutes: S44 and K9 SIGNOFF PASS, T56 SIGNOFF OPEN (drop), E13 failed its frozen check and was repeated as E14 (SIGNOFF OPEN, drop), the grade's top run was refused by the guard beside E14 and ran on its own as H9 (SIGNOFF FAIL, one pin over the slew limit, drop open); `check-rc-fit`, `check-stage-margins`, `check-clock-plan-slice` and `check-clock-plan-top` fail as `signoff/pending` lists them |
| Grade's project checks (`make grade-checks`) | 12 of 15 pass on the layouts of K9 and H9: scan shift, unknown outputs (RTL and netlist), flat timing in both modes and corners, clock insertion at both levels, SLVT share, floorplan with release 1.4's outline and pins, hold gap and the slice's clock plan; RC fit, stage margins and the top's clock plan fail as pending |
| CI with the grade's steps and the reset-edge proof | 18 of 18 steps pass in 521 s on a fresh clone of commit 319a214 with an empty HOME and no other run on the machine |

## 2 Targets and results

The targets of the specification are compared below with the latest result
and the run that gave it. Runs are named as in the run table in `runs/`,
S for the slice, T for the frozen top, E for the top with ECO 1, and K and
H for the slice and the top of the 935 MHz grade, each with its run record
there. The grade's column gives its own targets where they differ. Setup
slack is at the slow corner and hold slack at the fast corner. A row marked
"build" was read from the flow's reports or the project's checks on the
layouts that the run judged.

| Item | Target | Slice `mrl_slice` | Top `mrl`, release 1.6 | Top with ECO 1, release 1.6 | 935 MHz grade, slice and top, release 1.6 |
| --- | --- | --- | --- | --- | --- |
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +182.7 ps (S44) | +136.3 ps (T56) | +105.8 ps (E14) | 935 MHz (1,069.5 ps): +119.5 ps slice (K9), +71.7 ps top (H9) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +13.8 ps (S44) | +8.1 ps (T56) | +8.1 ps (E14) | +14.0 ps slice (K9), +8.3 ps top (H9) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +75.9 / 0 ps at global placement, +53.8 ps at the placement stage, with the planned clock latencies (S37 build) | -103.8 / -130.3 ps with the planned clock latencies (T56 build), missed | as the frozen top, since the ECO edits the routed top | top +20.2 / 0 ps at the placement stage with the planned clock latencies (H9 build), against -53.5 ps |
| Cells, first synthesis |  | 14,998 (S37 build) | 25,429 (T56 build) | 25,837 (patched RTL, E14 build) | 14,882 slice, 25,957 top (K4 and H5 builds) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,322 (S37 build) | 33,542 (T56 build) | 35,528 after the ECO's placement (E14 build) | 34,016 top (H9 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,713 (S37 build) | 34,855 (T56 build), above the ceiling | 35,528 (E14 build), above the ceiling | 17,417 slice, 35,666 top (K9 and H9 builds), top above the ceiling |
| Block cells, routed | 209,000 |  | 176,559 (8 x 17,713 + 34,855) | 177,232 (8 x 17,713 + 35,528) | 175,002 (8 x 17,417 + 35,666) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) |  |  | 16, as release 1.4 |
| Slice utilization | 54% | 54.2% final, 53.2% placed (S37 build) |  |  | 54.1% final, 53.2% placed (K4 build) |
| Die | twice as wide as tall, channels at most 12 um; at most 14,600 and 160,000 um2 | 122.148 x 118.8 um, 14,511 um2 (S37) | 559.44 x 279.72 um, 156,487 um2, channels 11.772 and 11.880 um (T56) | 559.44 x 279.72 um, unchanged (E14, frozen outline) | as release 1.4, and all 352 slice and 699 top pins at release 1.4's places (check-top-floorplan) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 183.9 to 201.7 ps inside the slice (S37 build) | 569.9 to 628.0 ps through the slices, mean 607.9 ps (T56, project check) | 569.9 to 628.0 ps through the slices, mean 607.9 ps (E14, project check) | 559.3 to 636.6 ps through the slices, mean 609.6 ps (H9, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS |  | 722.1 to 723.9 ps (T56, project check) | 722.2 to 742.8 ps (E14, project check) | 726.4 to 728.5 ps (H9, project check) |
| Clock skew | at most 100 ps | 17.8 ps (S37 build) | 62.2 ps at the top's registers (T56), 58.1 ps through the slices (T56, project check) | 58.1 ps through the slices, 20.6 ps on `reg_clk` (E14, project check) | 77.3 ps through the slices, 2.2 ps on `reg_clk` (H9, project check) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block, fed from one 150 um flip-chip bump array of both nets, four bumps of each net | 0.301% (S44) | 4.58% (T56), 4.88% for both levels, missed | 4.58% (E14), 4.88% for both levels, missed | 0.338% slice (K9), 5.03% top (H9), 5.37% for both levels, missed |
| Power, workload |  | 53.32 mW (S44) | 433.0 mW, 426.6 mW of it in the slices (T56) | 433.2 mW, 426.6 mW of it in the slices (E14) | 475.5 mW block, 58.53 mW a slice (H9, K9) |
| SLVT share | at most 28% at each level and in all | 0.47% (S37 build) | 3.44% top, 1.06% in all (T56, project check) | 3.44% top, 1.07% in all (E14, project check) | 2.11% slice, 3.94% top, 2.49% in all (project check) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains, the top's 28 chains of 167 (`reg_clk`) and 308 to 340 flops stitched by clock leaf with the flop at each port kept, flushed by the scan shift check (T56 build) | 108 chains, the top's 28 chains of 172 (`reg_clk`) and up to 373 flops, the 68 new flops in chains of their own clock, flushed by the scan shift check (E14 build) | 108 chains of at most 373 flops, 37,251 flops, flushed by the scan shift check (H9 build) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,295 (S44) | same bench | 1,295 (E14) | 1,295 (K9) |
| First chunk latency | at most 12 cycles | 11 cycles (S44) | same bench | 11 cycles (E14) | 11 cycles (K9) |
| One group alone | 90% to 100% of the stated or derived ceiling | 1,000 for 1 and 4 chunks, 977 to 1,000 for 3 chunks on staggered channels, 391 for 8 chunks (derived 384), 500 for one bank (S37) | same bench | same bench (E14) | as release 1.4 (K9) |
| Line and branch coverage | 90% | 100% and 100% (S44) | 100% and 100% (T56) | 100% and 100% (E14) | 100% and 100% (K9, H9) |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (S44) | 96.7% and 95% (T56) | 96.7% and 95% (E14) | 93.3% and 90% slice (K9), 96.7% and 95% top (H9) |
| DRC and LVS | clean | clean (S44) | clean (T56) | clean (E14) | clean (K9, H9); one pin of the top over the slew limit (H9, electrical check), missed |
| Flat timing across the slice boundary | slack at least 0, both modes and corners |  | setup +136.3 ps (slow), hold +8.1 ps (fast) in the functional mode, +1,017.4 and +8.1 ps in the shift mode (T56, project check) | setup +105.7 ps (slow), hold +8.1 ps (fast) in the functional mode, +1,017.6 and +8.1 ps in the shift mode (E14, project check) | setup +71.7 ps (slow), hold +8.3 ps (fast) in the functional mode, +907.3 and +8.3 ps in the shift mode (H9, project check) |
| Wire RC fit | 90% of nets over 20 um within 10% | 54.1% by the global route (S44 build, check-rc-fit), missed | 49.0% by the global route (T56 build, check-rc-fit), 49.9% for both levels, missed | as the frozen top | 50.1% by the global route (slice 53.2%, top 49.3%, check-rc-fit), missed |
| Stage margins | at most 35.3 ps from placement on | placement 18.7 ps, tree 9.8 ps, global route 35.8 ps, routed 0.2 ps (S44 build, check-stage-margins), missed at global route | placement 730.3 ps, tree 125.9 ps, global route 86.9 ps, routed 2.2 ps (T56 build, check-stage-margins), missed | as the frozen top | at most 32.1 ps: slice 48.1 / 24.0 / 36.7 / 3.4 ps (K9 build), missed; the top was not read on this build |
| Planned clock latencies against the routed tree | at most 5 ps a group (project check) | 10.7 ps at the slow corner, 3.6 ps at the fast (S44, check-clock-plan-slice), missed | 46.4 ps (T56, check-clock-plan-top), missed | as the frozen top | slice 4.0 ps slow, 3.2 ps fast (passes), top 55.4 ps (check-clock-plan-top), missed |
| Routed hold, flow less sign-off | under the routed repair's 8 ps margin on the worst 100 hold endpoints (project check) |  | largest 0.0 ps (T56, check-hold-gap) | largest 0.0 ps (E14, check-hold-gap) | largest 0.1 ps (H9, check-hold-gap) |
| Testbench run time | 40 s (sign-off's note) | 41 s (S44) | 44 s (T56) | 43 s (E14) | 41 s slice (K9), 42 s top (H9) |

## 3 Open items

The items below are open. Each names the run or check that shows it. The
flow figures stand in `signoff/pending` under the project's own keys.

| Item | State and cause |
|---|---|
| Static IR drop of the top | 4.47% on VDD and 4.58% on VSS at the top with ECO 1 (E14), the same on the frozen top (T56) and 4.92% and 5.03% on the grade's top (H9), against the top's 2.5%, so the block drops about 4.9% against 3%. The top is fed from the chip's flip-chip bumps, one 150 um array with four bumps of each net, and each bump's current spreads over M7 to M9, at 0.401 ohm per square in sign-off's analysis, to slices up to 150 um away. Three grids that keep the kit's rules were tried: M9 straps of 0.48 um dropped 4.66% (E11), 2 um M9 straps 4.58% (E12, taken), and three times the M7 pairs 4.04% (T55), which costs tracks on the top's only signal layer over the slices and left ECO 1 unbuildable (T54). Grids with 6 um M9 straps reached 3.42% to 4.36% but break the kit's maximum width of M9 (run record of the top IR drop on a flip-chip array). The current of each bump is not measured. |
| Wire RC fit | 49.9% of the nets over 20 um of both levels within 10% of extracted capacitance by the flow's global-route estimate, against 90% (S44 and T56 builds). The top fell from 54.3% (T47) to 49.0%, because the M8 straps of release 1.6, which cover 92% of the layer, raise the extracted capacitance of the M7 wires under them, so that the top's fitted M7 value is 20.8% low; it was not fitted again. Before that: 54.3% in release 1.3 (S37 and T47 builds, 54.6% in release 1.2). Four attempts were made: a least-squares fit on routed lengths, a trimmed fit on the global route's own lengths, which the flow reads, a spacing rule on long nets (56.2% on the slice, left off) and a fit for the most nets within 10% (53.5% at 689 more top cells, left off). The fit is limited by how full the tracks beside each wire are. Extracted capacitance per routed micron runs from 0.83 to 1.22 times the fitted value on the slice and from 0.89 to 1.40 on the top between the emptiest and the fullest quarter of the nets, which one value per layer cannot follow, while the global route's length error, vias and pins do not limit the fit (release 1.1 layouts, run record of the causes of the RC fit). Release 1.3 did not work on it. |
| Stage margins | on the layouts of release 1.6 the top's placement, tree and global route read up to 730.3, 125.9 and 86.9 ps more setup slack than sign-off on the worst 1,000 endpoints (T56 build), against 35.3 ps. At all three stages the worst is one scan input of the response crossbar, whose chain is stitched again by clock leaf after the tree, and the next endpoints read 179.8, 82.2 and 55.5 ps; these layouts were not traced further. The slice reads as in release 1.3. Release 1.3: the flow's stages read more setup slack than sign-off on the worst 1,000 endpoints: the slice's global route by 35.8 ps (3 endpoints, S37 build; placement 45.3 ps in release 1.2, now 18.7 ps), and the top's placement, tree and global route by 167.9, 133.0 and 61.5 ps (T47 build; 238.6, 86.6 and 54.9 ps in release 1.2), against 35.3 ps. The hold needs of the clock plan are now padded at placement, and the repairs after the tree pad only what the built tree adds (top hold buffers 1,532 to 756). Of the top's 143 endpoints over the margin at placement, hold buffers of the tree and the global route lead 28 (125 in release 1.2), the tree's repair buffers, resizing and rewiring 67 and wire estimates 48. At the tree, 17 carry hold buffers of the global route (up to 133.0 ps) and 35 are wire estimates, and at the global route all 5 are wire estimates, as are the slice's 3 (make report-margin-causes, run record of the releases). Of the wire estimates, the placement estimate reads a full-track net's capacitance 23% low in the median (release 1.2 layouts), and long M7 wires over the slices add to the global route's error (run records of the top's clock plan and of the wire-estimate causes). Timing the tree's repair on a global route raised the margins (runs W1 and W2). The builds are noisy: J2, built from latencies measured on J1, read 73.7 ps at the slice's placement and 262.1 ps at the top's (run record of the releases). |
| Placed top | -103.8 ps worst and -130.3 ps total setup slack at placement with the planned latencies (T56 build), against a target of -59 ps; the path was not traced again on this build. Release 1.3 (T47 build): -117.0 ps worst and -169.9 ps total setup slack at placement with the planned latencies (T47 build), against a target of -59 ps (release 1.2: -50.8 ps). The path from queue 6's to queue 7's full flag (+121.4 ps in release 1.2) is left over slice 2 by global placement, so the repair after it buffers two nets whose estimates lead round the slice, and the buffers stay beside the slice when legalization moves the logic into strips 121.8 um apart. Three slew buffers on the last net cost 139.5 ps and one buffer placed 50 um from its gate 121.3 ps (run record of the placed top's worst path). Release 1.4's top is frozen and keeps it. The grade's top legalizes its cells ahead of that repair and reads +18.5 ps at placement (run record of the 935 MHz grade). |
| ECO 1 testbench | the test patch's five cases run as one run, `clear_on_read`, and design, bench, coverage and mutants pass on the patched RTL (runs E3 and E4). Gatesim passes the joined run on the synthesized and the final netlist (E4). The twelve runs take 84 s against the 40 s aimed at (E4). A second draw of mutants (`--seed 2`, run E3) caught 83.3% of all, against 85%, and 70% in control logic; its 11 survivors all lie in logic of release 1.3 (bank arbiters, retire queue, request crossbar, a column merge, the editor) and were not worked on. The sign-off draw is the first one. CI runs the ECO's lock and design checks and its early check on the synthesized patched RTL, not its bench, which would need about as much time and as many threads as the top's testbench (CI took 978 s on commit 2afbfcd). |
| Planned clock latencies | the measured values miss the routed trees by up to 10.7 ps in the slice (context gates, S44) and 46.4 ps at the top (T56), against the check's 5 ps. Each build balances its own tree, and a rebuild from values measured one build earlier moved single groups by up to 10.7 ps in the slice and 38.7 ps at the top (runs R5, R8, J2). The values of release 1.2 (top) and run R4 (slice) are kept (MRL specification, section 10.5). |
| Top cell count | 34,855 routed cells against the specification's ceiling of 34,000 (T56 build), 35,528 with ECO 1 (E14), after 34,966 and 35,639 in release 1.4. Placement holds 33,542 cells (T56 build). |
| Slice hold buffers | 1,153 in the slice (S37 build) against 962 in release 1.2, because the placement padding of the SRAM inputs pads 185 inputs that the tree's repair alone padded at 32 (run record of the slice clock plan). |
| Top setup at sign-off | +105.8 ps on the top with ECO 1 (E14) against +136.3 ps on the frozen top (T56) and the ECO's goal of +100 ps. In release 1.4 the worst path was counter 3's own adder, whose launching register's clock leaf carries the ECO's new registers (run record of ECO 1); the path of E14 was not read. |
| Slice utilization | the final slice uses 54.2% of its core (S37), two tenths of a point over the 54% aimed at, because repair after the tree adds cells. The floorplan check judges the placed slice at 53.2% and passes. |
| Testbench run time | 41, 44 and 43 s against 40 s (S44, T56, E14), which sign-off notes as making gatesim and mutants slow. |
| Scan chains | 10 slice chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used, and top chains of up to 378 flops with ECO 1 (the limit of 400 still holds). The flow checks the top's chains after the restitch for length only, and the scan shift check of `make signoff` flushes every chain of the routed netlist (review row D5). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate of long lists | for lists over four chunks the design gives less than the bank ceiling, because parked walks hold their contexts. The MRL specification (section 8.3) derives the rate from a closed loop of the walk contexts, and the bench holds k = 8 to 90% of it (391 against 384). The derivation is an estimate that treats each SRAM as a queue, and only k = 8 is checked. |
| Surviving mutants | in the slice (S37), 2 of 30 and 2 of 20: a head-block term, which delays a retry by one cycle, and the context clock gate's edge and a reset of the head tag pipeline, which are equivalent by reasoning, and the scanner's pending-timer term, which no sequence tried reaches. At the top (T47), 1 of 30 (the initializer's count, equivalent there) and 1 of 20 (a lane's head-block term). The reasoning is in the run record of the one-group rate. |
| Sign-off's own notes | the DRC deck ran on a sample of windows (36 of 156 in S37, 314 of 1,568 in T47), ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and the SRAMs' timing views are typical only. |
| 935 MHz grade | on release 1.6's grid the grade's slice signs off (K9) and its top fails: the drop is 4.92% on VDD and 5.03% on VSS, and one pin (load_slew12274/Y) reads 336.4 ps against the slew limit of 320 ps at the slow corner (H9), both in `signoff/pending`. The top's setup slack fell from +118.2 ps (H7) to +71.7 ps, and neither that path nor the pin's net was traced. Its placed timing (+20.2 ps) meets its target. The flow figures stay missed: RC fit 50.1%, slice stage margins 48.1 ps at placement and 36.7 ps at global route against 32.1 ps, and the top's planned clock latencies miss its routed tree by 55.4 ps; the top's stage margins were not read on this build, and its routed cells (35,666) exceed 34,000 (`signoff/pending`, keys ending in `_935`). No timing-annotated simulation of the grade was run (run record of the 935 MHz grade). |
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
signoff` only. A fresh clone of commit 319a214 with an empty HOME ran the
18 steps in 521 s, all passing, with no other run on the machine (517 s
for the steps themselves), and commit f1375f4 in 814 s beside a `make
signoff`. Commit 2afbfcd ran its 17 steps in 978 s beside
a `make signoff`, and commit daf34cb 9 steps in 1,422 s. Its steps are
listed in `ci.mk`.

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
