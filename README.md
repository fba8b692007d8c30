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
integration notes, all in `doc/`.

![Routed top, 559.44 x 279.72 um, with its eight slices](doc/images/mrl_routed.png)

The picture is drawn by `make images` from the routed top of run T27, with
its signal layers shown.

## 1 Status

Both levels pass a whole run of the sign-off command on the 54% slice
outline: the slice `mrl_slice` in run S23 and the top `mrl` in run T27, both
on the layouts built from commit 9940aa4, and both recorded with `--record`
into `runs/signoff.csv`. Both die-area goals are met. The layouts were then
built again in a fresh clone with an empty build folder to the same bytes,
and judged by whole runs with `--release` (runs S24 and T28). Both passed (SIGNOFF PASS, 29 and 30 checks, with every
main figure within 2% of the record). This is release 1.0, tagged `v1.0`.
The release runs and the project checks ran in a fresh clone of commit
ddeb0ed, whose design files equal those of `v1.0`, which adds only documents,
run records and the pending list.

The block is not signed off on two flow figures of the requirements, which
stay in `signoff/pending` with their figures after three attempts each: the
wire RC fit and the stage margins (section 3). The top's routed cell count
is also above the specification's ceiling. The RTL changed once under
freeze, in commit aa9ad61, for the one-group rate, with a failing test as its
reason. The figures below come from runs S23 and T27 unless a row names
another run.

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| Slice outline at 54% utilization | applied, 54.1% of the core on the final layout (S23) |
| Whole sign-off run of the slice | SIGNOFF PASS (S23, recorded) |
| Whole sign-off run of the top | SIGNOFF PASS (T27, recorded) |
| Flat timing across both levels, both modes, both corners | pass (T27 build, section 2) |
| Project checks: scan shift, unknown outputs, SLVT share, clock insertion, floorplans | pass (T27 build, and again in the clone of the release runs) |
| Hand-off views (`make handoff`) | built in the clone of the release runs, from the layouts of S24 and T28 |
| Wire RC fit and stage margins | missed after three attempts each, in `signoff/pending` (section 3) |

## 2 Targets and results

The targets of the specification are compared below with the latest result
and the run that gave it. Runs are named as in the run table in `runs/`,
S for the slice and T for the top, each with its run record there. Setup
slack is at the slow corner and hold slack at the fast corner. A row marked
"build" was read from the flow's reports or the project's checks on the
layouts that the run judged.

| Item | Target | Slice `mrl_slice` | Top `mrl` |
|---|---|---|---|
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +208.9 ps (S23) | +146.4 ps (T27) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +12.6 ps (S23) | +18.4 ps (T27) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +105.9 / 0 ps with the planned clock latencies (S24 build) | -245.9 / -532.1 ps with the planned clock latencies (T27 build), missed |
| Cells, first synthesis | | 14,998 (S23 build) | 25,429 (T27 build) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,317 (S24 build) | 33,214 (T27 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,385 (S23 build) | 43,164 (T27 build), above the ceiling |
| Block cells, routed | 209,000 | | 182,244 (8 x 17,385 + 43,164) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) | |
| Slice utilization | 54% | 54.1% final, 53.2% placed (S23 build) | |
| Die | twice as wide as tall, channels at most 12 um; at most 14,600 and 160,000 um2 | 122.148 x 118.8 um, 14,511 um2 (S23) | 559.44 x 279.72 um, 156,487 um2, channels 11.772 and 11.880 um (T27) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 199.7 to 216.9 ps inside the slice (S23 build) | 573.3 to 636.5 ps through the slices (T27, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS | | 717.1 to 720.0 ps (T27, project check) |
| Clock skew | at most 100 ps | 17.2 ps (S23 build) | 48.5 ps at the top's registers (T27 build), 63.2 ps through the slices (T27, project check) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block | 0.224% (S23) | 1.740% (T27) |
| Power, workload | | 53.35 mW (S23) | 433.7 mW, 426.8 mW of it in the slices (T27) |
| SLVT share | at most 28% at each level and in all | 0.72% (S23 build) | 3.86% top, 1.47% in all (T27 build) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains, 37,183 flops, flushed by the scan shift check (T27 build) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,295 (S23) | same bench |
| First chunk latency | at most 12 cycles | 11 cycles (S23) | same bench |
| One group alone | 90% to 100% of the stated or derived ceiling | 1,000 for 1 and 4 chunks, 977 to 1,000 for 3 chunks on staggered channels, 391 for 8 chunks (derived 384), 500 for one bank (S23) | same bench |
| Line and branch coverage | 90% | 100% and 100% (S23) | 100% and 100% (T27) |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (S23) | 96.7% and 95% (T27) |
| DRC and LVS | clean | clean (S23) | clean (T27) |
| Flat timing across the slice boundary | slack at least 0, both modes and corners | | setup +148.6 ps (slow), hold +13.8 ps (fast) (T27, project check) |
| Wire RC fit | 90% of nets over 20 um within 10% | 54.9% by the global route (S23 build, check-rc-fit), missed | 53.4% by the global route (T27 build, check-rc-fit), missed |
| Stage margins | at most 35.3 ps from placement on | placement 54.1 ps, later stages at most 28.1 ps (S23 build, check-stage-margins), missed | placement 230.5 ps, tree 240.9 ps, global route 229.0 ps, routed 24.3 ps (T28 build, check-stage-margins), missed |
| Testbench run time | under 40 s | 49 s (S23), missed | 55 s (T27), missed |

## 3 Open items

The items below are open. Each names the run or check that shows it. The
flow figures stand in `signoff/pending` under the project's own keys.

| Item | State and cause |
|---|---|
| Wire RC fit | 53.6% of the nets over 20 um of both levels within 10% of extracted capacitance by the flow's global-route estimate, against 90% (S23 and T27 builds). Three attempts were made: a least-squares fit on routed lengths, a trimmed fit on the global route's own lengths, which the flow now reads, and a spacing rule on long nets, which reached 56.2% on the slice and is left off (run record of the wire RC fit). Coupling is 27% to 75% of a net's capacitance at the top, which a single value per layer cannot follow. |
| Stage margins | the flow's stages read more setup slack than sign-off on the worst 1,000 endpoints: in the slice the placement stage by 54.1 ps (S23 build), down from 154.8 ps once placement reads the planned clock latencies, and at the top placement, the tree and global routing by 230.5, 240.9 and 229.0 ps (T28 build), against 35.3 ps. The rest is delay that repair and hold buffering add after placement, which the earlier stages cannot see (run record of the stage margins, MRL specification, section 10.6). |
| Top cell count | 43,164 routed cells against the specification's ceiling of 34,000 (T27 build). The router's crosstalk cures on nets into and over the slices, which no limit asks for, are off at the top and saved about 7,000 buffers (run record of the top on the 54% slice). Hold buffers are most of the rest (about 7,000), half of them on scan paths in the response crossbar whose neighbouring flops hang on different clock leaves. A trial that reordered the chains by clock leaf (T24) cut the count to 40,389 but failed the workload on its final netlist, cause not traced, and was dropped. |
| Placed top timing | worst setup slack at placement -245.9 ps against -59 ps (T27 build). Placement now reads the planned clock latencies, and its worst endpoints are scan ports timed before the chains are stitched. The routed top meets setup by +146.4 ps at sign-off. |
| Slice utilization | the final slice uses 54.1% of its core, a tenth of a point over the 54% aimed at, because repair after the tree adds cells. The floorplan check judges the placed slice at 53.2% and passes. |
| Testbench run time | 49 to 55 s against 40 s, which sign-off notes as making gatesim and mutants slow. |
| Slice scan chains | 10 chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used (the limit of 400 still holds). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate of long lists | for lists over four chunks the design gives less than the bank ceiling, because parked walks hold their contexts. The MRL specification (section 8.3) derives the rate from a closed loop of the walk contexts, and the bench holds k = 8 to 90% of it (391 against 384). The derivation is an estimate that treats each SRAM as a queue, and only k = 8 is checked. |
| Surviving mutants | in the slice (S23), 2 of 30 and 2 of 20: a head-block term, which delays a retry by one cycle, and the context clock gate's edge and a reset of the head tag pipeline, which are equivalent by reasoning, and the scanner's pending-timer term, which no sequence tried reaches. At the top (T27), 1 of 30 (the initializer's count, equivalent there) and 1 of 20 (a lane's head-block term). The reasoning is in the run record of the one-group rate. |
| Sign-off's own notes | the DRC deck ran on a sample of windows (36 of 156 in S23, 314 of 1,568 in T27), ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and the SRAMs' timing views are typical only. |
| Clock latencies before the tree | the values in the flow-only constraints were measured on the routed slice of S18 and the top of T20, before the 54% outline, and were not measured again on S23 and T27. |

## 4 Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
system packages that it uses. It runs the testbench, coverage and mutants at
both levels through sign-off, the slice's flow through global placement with
its equivalence check and floorplan check, the top's synthesis, and the early
sign-off check of both levels. Its steps are listed in `ci.mk`.

The main targets are listed below. Results go to `build/`, which can be a
link to a scratch folder.

| Target | Result |
|---|---|
| `make ci` | the checks run on every landing |
| `make signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each, then every project check; `SIGNOFF_FLAGS=--release` or `--record` is passed to both whole runs |
| `make bench` | the top testbench through sign-off |
| `make model` | the two protocol models (needs the Murphi model checker, Debian package rumur) |
| `make slice-final slice-views` | the routed slice, its GDS and its timing views |
| `make top-gds` | the routed top and its merged GDS, from the slice's views |
| `make images` | the layout picture above, from the routed levels |
| `make handoff` | the top's hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) in `build/handoff` |
| `make port-map` | the generated pin map in `doc/port_map.rst`, from the routed top |
| `make check-*` | the project's own checks (`checks.mk`), among them `check-rc-fit` and `check-stage-margins` for the flow figures |
| `make report-hold-buffers` | the top's hold buffers by path class and the cells that each stage added, in `build/checks/hold_buffers.rpt` (run record of the top's hold buffers) |

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level against the
  specification's locked limits in `signoff/`. Only its verdict SIGNOFF PASS
  counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  the tools' notes in `tools/`, with their versions. Every reference to them stays in
  `tools/`.
- OpenROAD with its flow scripts (at `$FLOW_HOME`), the ASAP7 kit that comes
  with them, KLayout, Verilator and Python 3.

## 5 Repository

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, package `mrl_pkg.sv` |
| `model/` | reference model and the project's SRAM models |
| `tb/` | top testbench and slice benches |
| `formal/` | protocol models in Murphi |
| `constraints/` | SDC by level and mode |
| `flow/` | kit set-up and the layout scripts of both levels |
| `tools/` | tool commands, synthesis and equivalence scripts, versions |
| `scripts/` | project checks (scan shift, unknown outputs, SLVT share, clock insertion, flat timing, floorplans) |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review table, protocol models, integration notes |
