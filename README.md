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

![Routed top, 594 x 297 um, with its eight slices](doc/images/mrl_routed.png)

![Routed slice, 130.356 x 127.44 um](doc/images/mrl_slice_routed.png)

Both pictures are drawn by `make images` from the routed slice of run S18
and the routed top of run T19, with the top's signal layers and the slice's
routing shown.

## 1 Status

Both levels are signed off: each passed a whole run of the sign-off command
(SIGNOFF PASS), the slice `mrl_slice` in run S18 on commit 922fcc5 and the
top `mrl` in run T19 on commit c798876, with the slice's views and GDS of
S18. The block is not yet accepted, because the two flow figures of the
requirements, the wire RC fit and the stage margins, do not hold, and the
slice outline is not yet shrunk to 54% utilization (section 3). RTL freeze
is declared. The RTL has not changed since commit c823d0a, line and branch
coverage is 100% at both levels, and the mutation scores pass at both
levels. The figures below come from runs S18 and T19 unless a row names
another run. `make signoff` rebuilt both levels from an empty build folder
on commit 2ddba31 to the same DEF files, byte for byte, and both passed again
with every main figure within 2% of `runs/signoff.csv` (runs S20 and T20 of
the run table). Its project checks all passed but the two flow
figures.

The work stands as follows.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | done |
| Reference model, RTL of both levels, top testbench (11 runs) | done, every run passes |
| Constraints, kit set-up, synthesis, floorplans and placement of both levels | done |
| Scan, clock trees, routing, views and GDS of both levels | done |
| Whole sign-off run of the slice | SIGNOFF PASS (S18) |
| Whole sign-off run of the top | SIGNOFF PASS (T19) |
| Flat timing across both levels, both modes, both corners | pass (T19, section 2) |
| Project checks: scan shift, unknown outputs, SLVT share, clock insertion, floorplans | pass (section 2) |
| RTL freeze | declared, with its figures in the run record of the freeze figures |
| Slice outline at 54% utilization | derived and tried (S19), not yet applied |
| Wire RC fit and stage margins | measured, both missed (section 3) |

## 2 Targets and results

The targets of the specification are compared below with the latest result
and the run that gave it. Runs are named as in the run table in `runs/`,
S for the slice and T for the top, each with its run record there. Setup slack is at the
slow corner and hold slack at the fast corner.

| Item | Target | Slice `mrl_slice` | Top `mrl` |
|---|---|---|---|
| Clock `clk`, setup slack at SS | 850 MHz (1,176.5 ps), slack at least 0 | +219.5 ps (S18) | +44.5 ps (T19) |
| Hold slack, fast corner | at least 0, about 10 ps kept in the slice | +9.6 ps (S18) | +18.3 ps (T19) |
| Placed worst / total setup slack at SS | worst no worse than -59 ps | +131.1 / 0 ps (S18 build) | -92.5 / -2,033.3 ps (T19 build), missed |
| Cells, first synthesis | | 14,875 (S18 build) | 25,429 (T19 build) |
| Cells, placed | 24,000 a slice, 17,000 top, 209,000 block | 16,184 (S18 build) | 33,817 (T19 build) |
| Cells, routed | ceiling 48,000 a slice, 34,000 top | 17,138 (S18) | 48,067 (T19), above the ceiling |
| Block cells, routed | 209,000 | | 185,171 (8 x 17,138 + 48,067) |
| `WALK_CONTEXTS` | 4 to 16, placed slice nearest 24,000 | 16 (runs S12 to S14) | |
| Slice utilization | 54% | 46.9% (S18), 54.0% in trial S19 | |
| Die | twice as wide as tall, channels at most 12 um | 130.356 x 127.44 um | 594 x 297 um, channels 11.772 and 11.880 um (T19) |
| `clk` insertion, pin to every register | 595 +- 50 ps at SS | 188.5 to 209.3 ps inside the slice | 561.5 to 620.2 ps through the slices (T19, project check) |
| `reg_clk` insertion | 714 +- 50 ps at SS | | 719.9 to 722.2 ps (T19, project check) |
| Clock skew | at most 100 ps | 18.2 ps (S18) | 47.5 ps at the top's registers, 58.7 ps through the slices (T19) |
| Static IR drop | 0.5% slice, 2.5% top, 3% block | 0.224% (S18) | 1.685% (T19) |
| Power, workload | | 53.3 mW (S18) | 433.7 mW, 426.5 mW of it in the slices (T19) |
| SLVT share | at most 28% at each level and in all | 0.12% (S18 build) | 5.31% top, 1.46% in all (T19) |
| Scan | chains of at most 400 flops, clocks never mixed | 10 chains of 350 to 352 flops | 108 chains flushed by the scan shift check (T19) |
| Walks per 1,000 cycles, workload | at least 1,000 | 1,297 (S18) | same bench |
| First chunk latency | at most 12 cycles | 11 cycles (S18) | same bench |
| One group alone | stated ceiling | 1,000 for 1 and 4 chunks, 500 for one bank (S18) | same bench |
| Line and branch coverage | 90% | 100% and 100% (S18) | 100% and 100% (T19) |
| Mutants caught, all and control | 85% and 70% | 90% and 85% (S18), 86.7% and 90% with the bench of commit c0d3a7e | 96.7% and 95% (T19 and commit c0d3a7e) |
| DRC and LVS | clean | clean (S18) | clean (T19) |
| Flat timing across the slice boundary | slack at least 0, both modes and corners | | setup +50.3 ps (slow), hold +13.9 ps (fast) (T19, project check) |
| Testbench run time | under 40 s | 51 s (S18), missed | 58 s (T19), missed |

## 3 Open items

The items below are open. Each names the run or check that shows it.

| Item | State and cause |
|---|---|
| Top cell count | 48,067 routed cells against the specification's ceiling of 34,000 (T19). The flow adds about 14,000 buffers after placement: the clock tree, long-wire repair at global routing (6,675 buffers on 1,021 nets in T15) and hold repair. |
| Placed top timing | worst setup slack at placement -92.5 ps against -59 ps (T19 build), with ideal clocks. The routed top meets setup by +62.5 ps in the flow. |
| Slice utilization | 46.9% against 54% (S18). The outline that gives 54% (117.828 x 114.48 um core) routes clean with +193.8 ps in trial S19, but the macro placement script must be refitted first (run record of the slice outline). The top's die then shrinks with it. |
| Wire RC fit | 53.4% of nets over 20 um within 10% of extracted capacitance by global route (54.1% slice, 53.2% top), against 90%, after three attempts (run record of the wire RC fit). Coupling is 20% to 62% of a net's capacitance in the slice and 26% to 75% at the top, which a single value per layer cannot follow. |
| Stage margins | the placement stage reads up to 154.8 ps more setup slack than sign-off on the slice, against 35.3 ps, because its ideal clocks miss the lane clock gates' early clock (run record of the flow figures). Later stages are within 21.1 ps. The top is not yet compared. |
| Testbench run time | 51 to 64 s against 40 s, which sign-off notes as making gatesim and mutants slow. |
| Slice scan chains | 10 chains of up to 352 flops, so the quarter kept in reserve at synthesis has been used (the limit of 400 still holds). |
| Latency | 11 cycles to the first chunk, one more than the plan's 10, within the limit of 12 (MRL specification, section 4.2). |
| Power estimates | the SRAMs' power is what their typical-only Liberty states, so power and IR drop are estimates, as sign-off notes. |
| One-group rate | a group of three chunks in distinct banks, asked for on all four channels started 2 to 4 cycles apart, gets 826 to 847 walks per 1,000 cycles, below 90% of its ceiling of 1,000, and a group of eight chunks gets 349 against 500. The bench measures one and four chunks (1,000) and one bank (500), which pass. Found by probing with the bench's one-group measurement and not yet fixed. |
| Bench ceiling | the bench computes the credit term of the one-group ceiling as 5 + 2k cycles, where the MRL specification (section 7.2) states 6 + 2k. It does not bind for four chunks or fewer. |
| Surviving mutants | at the top, 1 of 30 (the initializer's count, equivalent there, since nothing else uses the macros during initialization) and 1 of 20 in control logic (a lane's head-block term, which delays a retry by one cycle and stays within the rate band). In the slice, with the bench of commit c0d3a7e, 4 of 30 and 2 of 20: the context clock gate's edge, a head-block term and a lane's candidate swap, which change only the order or the cycle within what the specification leaves free, the head arbiter's retry pick above client 8, which no stress sequence tried has reached, and two terms (a reset of the head tag pipeline and the scanner's timer lag) that are equivalent by reasoning, since nothing can observe them. |
| Sign-off's own notes | the DRC deck ran on a sample of windows (37 of 182 in S18, 360 of 1,800 in T19), ASAP7 has no LVS deck so the GDS's metal and vias were traced to the cells' pins, and equivalence rests on random cycles for 5 of 27,927 compare points at the top (T19). |
| Slice GDS | the layout writer stamps the time into the GDS, so a rebuilt slice differs from the one that signed off, and the top's levels check does not count it until the slice is judged again. Runs T17 to T19 took the GDS of run S18, whose other inputs were equal to the rebuilt ones. |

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
| `make signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each, then every project check |
| `make bench` | the top testbench through sign-off |
| `make model` | the two protocol models (needs the Murphi model checker, Debian package rumur) |
| `make slice-final slice-views` | the routed slice, its GDS and its timing views |
| `make top-gds` | the routed top and its merged GDS, from the slice's views |
| `make images` | the layout pictures above, from the routed levels |
| `make check-*` | the project's own checks (`checks.mk`), among them `check-rc-fit` and `check-stage-margins` for the flow figures |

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
