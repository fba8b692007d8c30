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

The picture is drawn by `make images` from the routed top of run T43, with
its signal layers shown.

## 1 Status

The current release is 1.2, which holds the files of commit b34cc86. Its
layouts were built from a clean checkout of that commit with an empty build
folder by one uninterrupted `make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record` (42 minutes), whose whole sign-off runs passed at
both levels and were recorded into `runs/signoff.csv`: the slice
`mrl_slice` in run S34 (28 checks) and the top `mrl` in run T43 (29
checks). The same layouts then passed whole runs with `--release` (runs S35
and T45, SIGNOFF PASS with 29 and 30 checks, record 23 of 23 and 24 of 24; the top's first release run T44 failed, as the run record of the releases explains). Of the 18 steps
of that `make signoff`, 16 passed, and `check-rc-fit` and
`check-stage-margins` failed as `signoff/pending` states. The commits after
b34cc86 change only documents, run records, the picture, the pin map and
the pending list. Releases are listed by commit, with the runs that judged
them, in the run record of the releases in `runs/`. Release 1.1 (commit
f929cf8) was judged by runs S25, T40, S26 and T41, and release 1.0 (commit
4254d8e) by S23, T27, S24 and T28.

Release 1.2 changes the flow of both levels to remove causes of the stage
margins that the run records measured (run records of the stage margin
causes and of the combined fixes). At the top, the chains keep the flop at
each scan port when they are stitched again by clock leaf, placement times
every scan port on its own chain's clock, the hold need that the clock plan
sets is padded right after the tree, the hold repairs pad only the ends that
miss their margin, and slew and load are repaired after the tree's setup
repair. In the slice, clock gates are put on their registers after
placement, and cells on paths with ample slack keep their size through the
repairs of the tree and the global route. The RTL, the testbench, the
constraints, the uncertainty, the derates and every limit are those of
release 1.1.

The block is not signed off on two flow figures of the requirements, which
stay in `signoff/pending` with their figures and measured causes: the wire
RC fit, after four attempts, and the stage margins (section 3). The top's
routed cell count is also above the specification's ceiling after four
attempts. The RTL changed once under freeze, in commit aa9ad61, for the
one-group rate, with a failing test as its reason. The figures below come
from runs S34 and T43 unless a row names another run.

The changes from release 1.1 are listed below. Stage margins are the
largest optimism of a stage over sign-off on the worst 1,000 endpoints,
against 35.3 ps.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Slice stage margins, placement / tree / global route / routed | 54.1 / 28.1 / 13.9 / 1.4 ps (S25) | 45.3 / 20.1 / 19.4 / 6.1 ps (S34), placement over 35.3 ps |
| Top stage margins, placement / tree / global route / routed | 719.9 / 247.3 / 277.6 / 35.0 ps (T40) | 238.6 / 86.6 / 54.9 / 29.1 ps (T43), all but routed over 35.3 ps |
| Wire RC fit, nets within 10% by global route, both levels | 52.8% (S25, T40) | 54.6% (S34, T43) |
| Placed top, worst setup slack with the planned latencies | -245.9 ps (T40 build) | -50.8 ps (T43 build) |
| Top cells, routed | 36,129 (T40) | 35,505 (T43) |
| Top hold buffers | 1,888 (T40 build) | 1,532 (T43 build) |
| Slice cells, routed | 17,385 (S25) | 17,494 (S34) |
| Block power, workload, of it the top's own cells | 433.3 mW, 6.5 mW (T40) | 433.1 mW, 6.6 mW (T43) |
| Top setup / hold at sign-off | +118.7 / +14.6 ps (T40) | +146.2 / +6.2 ps (T43) |
| Slice setup / hold at sign-off | +208.9 / +12.6 ps (S25) | +178.9 / +13.1 ps (S34) |

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| Slice outline at 54% utilization | applied, 54.1% of the core on the final layout (S34) |
| Whole sign-off run of the slice | SIGNOFF PASS (S34, recorded), and with `--release` (S35) |
| Whole sign-off run of the top | SIGNOFF PASS (T43, recorded), and with `--release` (T45) |
| Flat timing across both levels, both modes, both corners | pass (T43 build, section 2) |
| `make signoff` from a clean checkout of commit b34cc86 | 16 steps pass in 42 minutes; `check-rc-fit` and `check-stage-margins` fail, as `signoff/pending` lists them |
| Hand-off views (`make handoff`) | built in the clone of that `make signoff`, from the layouts of S34 and T43 |
| Wire RC fit and stage margins | missed, in `signoff/pending` with their measured causes (section 3) |

## 2 Targets and results

The targets of the specification are compared below with the latest result
and the run that gave it. Runs are named as in the run table in `runs/`,
S for the slice and T for the top, each with its run record there. Setup
slack is at the slow corner and hold slack at the fast corner. A row marked
"build" was read from the flow's reports or the project's checks on the
layouts that the run judged.

| Item | Target | Slice `mrl_slice` | Top `mrl` |
|---|---|---|---|
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +178.9 ps (S34) | +146.2 ps (T43) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +13.1 ps (S34) | +6.2 ps (T43) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +105.9 / 0 ps at global placement, +81.0 ps at the placement stage, with the planned clock latencies (S34 build) | -50.8 / -77.8 ps with the planned clock latencies (T43 build) |
| Cells, first synthesis | | 14,998 (S34 build) | 25,429 (T43 build) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,317 (S34 build) | 33,165 (T43 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,494 (S34 build) | 35,505 (T43 build), above the ceiling |
| Block cells, routed | 209,000 | | 175,457 (8 x 17,494 + 35,505) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) | |
| Slice utilization | 54% | 54.1% final, 53.2% placed (S34 build) | |
| Die | twice as wide as tall, channels at most 12 um; at most 14,600 and 160,000 um2 | 122.148 x 118.8 um, 14,511 um2 (S34) | 559.44 x 279.72 um, 156,487 um2, channels 11.772 and 11.880 um (T43) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 180.9 to 198.7 ps inside the slice (S34 build) | 553.0 to 622.0 ps through the slices, mean 600.6 ps (T43, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS | | 718.4 to 720.3 ps (T43, project check) |
| Clock skew | at most 100 ps | 17.9 ps (S34 build) | 62.6 ps at the top's registers (T43 build), 69.0 ps through the slices (T43, project check) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block | 0.302% (S34) | 1.738% (T43), 2.04% for both levels |
| Power, workload | | 53.31 mW (S34) | 433.1 mW, 426.5 mW of it in the slices (T43) |
| SLVT share | at most 28% at each level and in all | 0.54% (S34 build) | 4.11% top, 1.27% in all (T43 build) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains, the top's 28 chains of 167 to 353 flops stitched by clock leaf with the flop at each port kept, flushed by the scan shift check (T43 build) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,295 (S34) | same bench |
| First chunk latency | at most 12 cycles | 11 cycles (S34) | same bench |
| One group alone | 90% to 100% of the stated or derived ceiling | 1,000 for 1 and 4 chunks, 977 to 1,000 for 3 chunks on staggered channels, 391 for 8 chunks (derived 384), 500 for one bank (S34) | same bench |
| Line and branch coverage | 90% | 100% and 100% (S34) | 100% and 100% (T43) |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (S34) | 96.7% and 95% (T43) |
| DRC and LVS | clean | clean (S34) | clean (T43) |
| Flat timing across the slice boundary | slack at least 0, both modes and corners | | setup +131.4 ps (slow), hold +9.3 ps (fast) in the functional mode, +983.6 and +9.3 ps in the shift mode (T43, project check) |
| Wire RC fit | 90% of nets over 20 um within 10% | 54.2% by the global route (S34 build, check-rc-fit), missed | 54.7% by the global route (T43 build, check-rc-fit), missed |
| Stage margins | at most 35.3 ps from placement on | placement 45.3 ps, later stages at most 20.1 ps (S34 build, check-stage-margins), missed | placement 238.6 ps, tree 86.6 ps, global route 54.9 ps, routed 29.1 ps (T43 build, check-stage-margins), missed |
| Testbench run time | 53 and 59 s against 40 s (S34, T43), which sign-off notes as making gatesim and mutants slow. |

## 3 Open items

The items below are open. Each names the run or check that shows it. The
flow figures stand in `signoff/pending` under the project's own keys.

| Item | State and cause |
|---|---|
| Wire RC fit | 54.6% of the nets over 20 um of both levels within 10% of extracted capacitance by the flow's global-route estimate, against 90% (S34 and T43 builds, 52.8% in release 1.1). Four attempts were made: a least-squares fit on routed lengths, a trimmed fit on the global route's own lengths, which the flow reads, a spacing rule on long nets (56.2% on the slice, left off) and a fit for the most nets within 10% (53.5% at 689 more top cells, left off). The fit is limited by how full the tracks beside each wire are. Extracted capacitance per routed micron runs from 0.83 to 1.22 times the fitted value on the slice and from 0.89 to 1.40 on the top between the emptiest and the fullest quarter of the nets, which one value per layer cannot follow, while the global route's length error, vias and pins do not limit the fit (release 1.1 layouts, run record of the causes of the RC fit). |
| Stage margins | the flow's stages read more setup slack than sign-off on the worst 1,000 endpoints: in the slice the placement stage by 45.3 ps (S34 build, 54.1 ps in release 1.1), and at the top placement, the tree and global routing by 238.6, 86.6 and 54.9 ps (T43 build, 719.9, 247.3 and 277.6 ps in release 1.1), against 35.3 ps. On release 1.1 the endpoints over the margin came mostly from cells added or changed after the stage, and the planned clock latencies were the main cause at none (run record of the stage margin causes). On the release layout, the top's endpoints over the margin at placement carry hold buffers of the tree and the global route and cells that the tree's repair adds or resizes, which placement cannot time, and after the tree the worst are wire estimates (86.6 ps at the tree, all 17 at global routing), while chain order is gone; the slice's five are input port paths padded for hold at the tree and an SRAM address input (make report-margin-causes, run record of the combined fixes, MRL specification, section 10.6). |
| Top cell count | 35,505 routed cells against the specification's ceiling of 34,000 (T43 build), from 36,129 in release 1.1 and 43,164 in release 1.0, after four attempts: chains stitched again by clock leaf and slice clock taps, placement without timing drive, the fixes of release 1.2, and a placement wire value taken from the global route, which reached 33,859 cells but failed hold at sign-off (run I3) and is left off. Hold buffers fell from 1,888 to 1,532. Placement already holds 33,165 cells. |
| Flow and sign-off hold at the top | sign-off reads the top's hold 4 to 8 ps below the flow's final report, and on one trial layout 18.6 ps below it, where it failed (run I3, run record of the combined fixes). The cause was not traced, and the release layout passes at +6.2 ps. |
| Slice utilization | the final slice uses 54.1% of its core (S34), a tenth of a point over the 54% aimed at, because repair after the tree adds cells. The floorplan check judges the placed slice at 53.2% and passes. |
| Testbench run time | 49 to 55 s against 40 s, which sign-off notes as making gatesim and mutants slow. |
| Scan chains | 10 slice chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used, and top chains of up to 353 flops (the limit of 400 still holds). The flow checks the top's chains after the restitch for length only, and the scan shift check of `make signoff` flushes every chain of the routed netlist (review row D5). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate of long lists | for lists over four chunks the design gives less than the bank ceiling, because parked walks hold their contexts. The MRL specification (section 8.3) derives the rate from a closed loop of the walk contexts, and the bench holds k = 8 to 90% of it (391 against 384). The derivation is an estimate that treats each SRAM as a queue, and only k = 8 is checked. |
| Surviving mutants | in the slice (S34), 2 of 30 and 2 of 20: a head-block term, which delays a retry by one cycle, and the context clock gate's edge and a reset of the head tag pipeline, which are equivalent by reasoning, and the scanner's pending-timer term, which no sequence tried reaches. At the top (T43), 1 of 30 (the initializer's count, equivalent there) and 1 of 20 (a lane's head-block term). The reasoning is in the run record of the one-group rate. |
| Sign-off's own notes | the DRC deck ran on a sample of windows (36 of 156 in S34, 314 of 1,568 in T43), ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and the SRAMs' timing views are typical only. |
| Clock latencies before the tree | the values in the flow-only constraints were measured on the routed slice of S18 and the top of T20, before the 54% outline, the slice taps and the slice's clock gates placed on their registers, and were not measured again, so placement reads the paths across the slice boundary against a slice about 16 ps earlier than built (review rows C4 and D4). |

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
| `make report-rc-causes` | the wire capacitance error of every net over 20 um at both levels, split into the global route's length, the value per layer, the neighbouring tracks, vias and pins, in `build/checks/rc_causes.rpt` (run record of the causes of the RC fit) |
| `make placement-rc` | the placement wire value that the global route's R and C per placed micron give, written into the build folder (run record of the placement wires) |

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
