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

The picture is drawn by `make images` from the routed top of run T40, with
its signal layers shown.

## 1 Status

The current release is 1.1, which holds the files of commit f929cf8. Its
layouts were built from a clean checkout of that commit with an empty build
folder by one uninterrupted `make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`, whose whole sign-off runs passed at both levels and
were recorded into `runs/signoff.csv`: the slice `mrl_slice` in run S25 and
the top `mrl` in run T40. The same layouts then passed whole runs with
`--release` (runs S26 and T41, SIGNOFF PASS with 29 and 30 checks, every
main figure within 2% of the record). Releases are listed by commit, with the runs
that judged them, in the run record of the releases in `runs/`. Of the 18
steps of that `make signoff`, 16 passed, and `check-rc-fit` and
`check-stage-margins` failed as `signoff/pending` states. The commits after
f929cf8 change only documents, run records, the picture and the pending
list. Release 1.0 (commit 4254d8e) was judged by runs S23, T27, S24 and
T28.

Release 1.1 changes only the top's flow. The top's chains are stitched
again by clock leaf once the tree stands, each slice has a clock tap of its
own that is balanced against the top's registers, and hold is padded to a
margin only on the extracted top. The routed top fell from 43,164 to 36,129
cells and its hold buffers from 8,798 to 1,888. The RTL, the testbench, the
constraints and the slice's layout are those of release 1.0.

The block is not signed off on two flow figures of the requirements, which
stay in `signoff/pending` with their figures after three attempts each: the
wire RC fit and the stage margins (section 3). The top's routed cell count
is also above the specification's ceiling after three attempts. The RTL
changed once under freeze, in commit aa9ad61, for the one-group rate, with a
failing test as its reason. The figures below come from runs S25 and T40
unless a row names another run.

The changes from release 1.0 are listed below.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Top cells, routed | 43,164 (T27) | 36,129 (T40) |
| Top hold buffers | 8,798 (T27 build) | 1,888 (T40 build) |
| Top stage margins, placement / tree / global route / routed | 230.5 / 240.9 / 229.0 / 24.3 ps (T28) | 719.9 / 247.3 / 277.6 / 35.0 ps (T40), all but routed over 35.3 ps |
| Block power, workload, of it the top's own cells | 433.7 mW, 6.9 mW (T27) | 433.3 mW, 6.5 mW (T40) |
| Top setup / hold at sign-off | +146.4 / +18.4 ps (T27) | +118.7 / +14.6 ps (T40) |
| Slice setup / hold at sign-off | +208.9 / +12.6 ps (S23) | +208.9 / +12.6 ps (S25), layout unchanged |

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| Slice outline at 54% utilization | applied, 54.1% of the core on the final layout (S25) |
| Whole sign-off run of the slice | SIGNOFF PASS (S25, recorded), and with `--release` (S26) |
| Whole sign-off run of the top | SIGNOFF PASS (T40, recorded), and with `--release` (T41) |
| Flat timing across both levels, both modes, both corners | pass (T40 build, section 2) |
| `make signoff` from a clean checkout of commit f929cf8 | 16 steps pass in 85 minutes; `check-rc-fit` and `check-stage-margins` fail, as `signoff/pending` lists them |
| Hand-off views (`make handoff`) | built in the clone of that `make signoff`, from the layouts of S25 and T40 |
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
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +208.9 ps (S25) | +118.7 ps (T40) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +12.6 ps (S25) | +14.6 ps (T40) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +105.9 / 0 ps with the planned clock latencies (S25 build) | -245.9 / -532.1 ps with the planned clock latencies (T40 build, placement as in release 1.0), missed |
| Cells, first synthesis | | 14,998 (S25 build) | 25,429 (T40 build) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,317 (S25 build) | 33,214 (T40 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,385 (S25 build) | 36,129 (T40 build), above the ceiling |
| Block cells, routed | 209,000 | | 182,244 (8 x 17,385 + 43,164) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) | |
| Slice utilization | 54% | 54.1% final, 53.2% placed (S25 build) | |
| Die | twice as wide as tall, channels at most 12 um; at most 14,600 and 160,000 um2 | 122.148 x 118.8 um, 14,511 um2 (S25) | 559.44 x 279.72 um, 156,487 um2, channels 11.772 and 11.880 um (T40) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 199.7 to 216.9 ps inside the slice (S25 build) | 558.2 to 627.4 ps through the slices (T40, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS | | 717.4 to 720.0 ps (T40, project check) |
| Clock skew | at most 100 ps | 17.2 ps (S25 build) | 53.2 ps at the top's registers (T40 build), 69.2 ps through the slices (T40, project check) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block | 0.224% (S25) | 1.740% (T40) |
| Power, workload | | 53.35 mW (S25) | 433.3 mW, 426.8 mW of it in the slices (T40) |
| SLVT share | at most 28% at each level and in all | 0.72% (S25 build) | 4.55% top, 1.51% in all (T40 build) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains, 37,183 flops, the top's 28 chains of 167 to 341 flops stitched by clock leaf, flushed by the scan shift check (T40 build) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,295 (S25) | same bench |
| First chunk latency | at most 12 cycles | 11 cycles (S25) | same bench |
| One group alone | 90% to 100% of the stated or derived ceiling | 1,000 for 1 and 4 chunks, 977 to 1,000 for 3 chunks on staggered channels, 391 for 8 chunks (derived 384), 500 for one bank (S25) | same bench |
| Line and branch coverage | 90% | 100% and 100% (S25) | 100% and 100% (T40) |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (S25) | 96.7% and 95% (T40) |
| DRC and LVS | clean | clean (S25) | clean (T40) |
| Flat timing across the slice boundary | slack at least 0, both modes and corners | | setup +117.9 ps (slow), hold +13.8 ps (fast) (T40, project check) |
| Wire RC fit | 90% of nets over 20 um within 10% | 54.9% by the global route (S25 build, check-rc-fit), missed | 52.3% by the global route (T40 build, check-rc-fit), missed |
| Stage margins | at most 35.3 ps from placement on | placement 54.1 ps, later stages at most 28.1 ps (S25 build, check-stage-margins), missed | placement 719.9 ps, tree 247.3 ps, global route 277.6 ps, routed 35.0 ps (T40 build, check-stage-margins), missed |
| Testbench run time | under 40 s | 97 s (S25), missed | 100 s (T40), missed; both taken while other runs shared the machine, 49 and 55 s in release 1.0 (S23, T27) |

## 3 Open items

The items below are open. Each names the run or check that shows it. The
flow figures stand in `signoff/pending` under the project's own keys.

| Item | State and cause |
|---|---|
| Wire RC fit | 52.8% of the nets over 20 um of both levels within 10% of extracted capacitance by the flow's global-route estimate, against 90% (S25 and T40 builds, 53.6% in release 1.0). Three attempts were made: a least-squares fit on routed lengths, a trimmed fit on the global route's own lengths, which the flow now reads, and a spacing rule on long nets, which reached 56.2% on the slice and is left off (run record of the wire RC fit). Coupling is 27% to 75% of a net's capacitance at the top, which a single value per layer cannot follow. |
| Stage margins | the flow's stages read more setup slack than sign-off on the worst 1,000 endpoints: in the slice the placement stage by 54.1 ps (S25 build), and at the top placement, the tree and global routing by 719.9, 247.3 and 277.6 ps (T40 build), against 35.3 ps; release 1.0 read 230.5, 240.9 and 229.0 ps. At placement the worst top endpoints are scan inputs that begin a chain once the chains are stitched again by clock leaf, and fed from a scan port at sign-off. Before routing, the paths that hold repair pads on the extracted top are timed without those buffers (run record of the top's hold buffers, the fixes, and MRL specification, section 10.6). |
| Top cell count | 36,129 routed cells against the specification's ceiling of 34,000 (T40 build), from 43,164 in release 1.0, after three attempts: chains stitched again by clock leaf and slice clock taps, which are kept, and placement without timing drive, which lost its gain in the repair after the tree. Hold buffers fell from 8,798 to 1,888. Placement already holds 33,214 cells, of which 3,928 repeat 1,811 long wires and 1,186 build fanout trees, and the tree adds 1,250 (run records of the top's hold buffers). |
| Placed top timing | worst setup slack at placement -245.9 ps against -59 ps (T40 build, the placement of release 1.0). Placement reads the planned clock latencies, and its worst endpoints are scan ports timed before the chains are stitched. The routed top meets setup by +118.7 ps at sign-off. |
| Slice utilization | the final slice uses 54.1% of its core, a tenth of a point over the 54% aimed at, because repair after the tree adds cells. The floorplan check judges the placed slice at 53.2% and passes. |
| Testbench run time | 49 to 55 s against 40 s, which sign-off notes as making gatesim and mutants slow. |
| Slice scan chains | 10 chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used (the limit of 400 still holds). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate of long lists | for lists over four chunks the design gives less than the bank ceiling, because parked walks hold their contexts. The MRL specification (section 8.3) derives the rate from a closed loop of the walk contexts, and the bench holds k = 8 to 90% of it (391 against 384). The derivation is an estimate that treats each SRAM as a queue, and only k = 8 is checked. |
| Surviving mutants | in the slice (S25), 2 of 30 and 2 of 20: a head-block term, which delays a retry by one cycle, and the context clock gate's edge and a reset of the head tag pipeline, which are equivalent by reasoning, and the scanner's pending-timer term, which no sequence tried reaches. At the top (T40), 1 of 30 (the initializer's count, equivalent there) and 1 of 20 (a lane's head-block term). The reasoning is in the run record of the one-group rate. |
| Sign-off's own notes | the DRC deck ran on a sample of windows (36 of 156 in S25, 314 of 1,568 in T40), ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and the SRAMs' timing views are typical only. |
| Clock latencies before the tree | the values in the flow-only constraints were measured on the routed slice of S18 and the top of T20, before the 54% outline and before the slices had taps of their own, and were not measured again, so placement reads the paths across the slice boundary against a slice about 16 ps earlier than built (review row C4). |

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
| `make top-equiv` | the routed top proved equal to its RTL with scan held off and the slices boxed |
| `make report-hold-buffers` | the top's hold buffers by path class and the cells that each stage added, in `build/checks/hold_buffers.rpt` (run record of the top's hold buffers) |
| `make report-margin-causes` | every endpoint over the stage margin at both levels, by the cause of its optimism with its split in ps, in `build/checks/margin_causes.rpt` (run record of the stage margin causes) |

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
