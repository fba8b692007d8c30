..
   ==========================================================================
   design_review.rst
   Faults found in the MRL plan and their fixes
   ==========================================================================

=================
MRL design review
=================

--------
1 Design
--------

The MRL keeps the replication lists of 2,048 multicast groups in eight slices,
edits them by copy on write while walks read them, and ages members on a
tick. Before design work its plan was reviewed against the requirements alone,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards. Only faults shown with a failing
case were kept. The plan was then fixed as each row below says, and no target
was relaxed. A second review of the revised plan found four more cases, S1 to
S4, and all four fixes were adopted. Rows M1 to M3 come from measurements of
the one-group rate after RTL freeze, not from a review. Rows C1 to C8 come
from a review of the changed clocking and scan sections (slice taps, hold
repair margins and chains stitched again by clock leaf) for release 1.1,
against the requirements and the changed plan alone. Rows D1 to D7 come
from the same kind of review of the sections changed for release 1.2 (wire
parasitics, clock trees, timing constraints and scan), against the
requirements and those sections alone. Rows E1 to E8 come from the same
kind of review of the sections changed for release 1.3 (the extraction of
routed levels, clock trees, timing constraints and the clock latencies
before the tree). Rows F1 to F8 come from a review of the sections changed
for ECO 1 (the register map, the counters with their clear on read, the
effect of resets and the register block), against the requirements, the
change and those sections alone. Rows G1 to G10 come from a review of the
935 MHz grade (specification, section 14) and of the reset edges of section
2.3, against the requirements and those sections alone. Row B1 is the
fault in the top's power feed that moved it to a flip-chip bump array, and
rows B2 to B7 come from a review of the changed sections (specification,
section 9.4, and integration notes, sections 4.1 and 4.2) against the
requirements and those sections alone. The MRL specification describes the
design as fixed.

-----------
2 Findings
-----------

A serious fault breaks the function or a target of the specification, and a
moderate one loses rate or margin or breaks a corner case. The column "covered
by" names the testbench run, sign-off check or script that covers the case.
The status gives the latest result and the run of the run table that made
it. Run S18 was the latest whole sign-off run of the slice when rows R1 to
S4 were closed, which runs the top testbench on the RTL with all eight slices
and on the slice's netlists, and run T19 that of the top. Rows C1 to C8 name
the runs of release 1.1, whose whole sign-off runs are S25 and T40. Rows G1
to G6 name the grade's sign-off runs, H3 and later for the top and K2 and
later for the slice, which had not been run when the rows were written. The
findings are listed below.

+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| No.  | Severity | Failing case                               | Fix                                    | Covered by                 | Status                       |
+======+==========+============================================+========================================+============================+==============================+
| R1   | serious  | Lists fragmented under churn. A prune left | A prune fills its hole with the last   | workload (after churn),    | pass, run S18 (workload      |
|      |          | its hole and a join filled only the head,  | ID of the head copy and drops a head   | edits (compaction)         | 1,297 walks per 1,000        |
|      |          | so groups of 1 to 16 members settled near  | copy left empty. Every chunk but the   |                            | cycles, edits)               |
|      |          | 4 chunks a walk instead of 2.5. Four lanes | head stays full.                       |                            |                              |
|      |          | then carried less than one walk a cycle,   |                                        |                            |                              |
|      |          | and a slice needed more chunks than its    |                                        |                            |                              |
|      |          | 1,024.                                     |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R2   | serious  | A full store could not shrink. With one    | Lists are capped at 256 members (64    | edits (cap, reserve)       | pass, run S18 (edits)        |
|      |          | free chunk, a prune that needed two copies | chunks) and 64 free chunks are kept    |                            |                              |
|      |          | was dropped, and the scanner's prune of    | for prunes. A join that would need the |                            |                              |
|      |          | the same member was dropped at every sweep | reserve is refused and counted.        |                            |                              |
|      |          | until the member read as live again.       |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R3   | serious  | One held response channel stopped all      | A channel holds at most half of a      | held_channel               | pass, run S18 (held_channel) |
|      |          | four. Its parked walks filled a slice's    | slice's contexts and the top tracks    |                            |                              |
|      |          | contexts, the other channels waited for    | credits per channel. A snapshot        |                            |                              |
|      |          | that slice, every head swap recorded the   | records only walks on the edited       |                            |                              |
|      |          | parked walks, nothing retired and records  | group. A record that finds free chunks |                            |                              |
|      |          | were dropped.                              | short while chunks retire is held, not |                            |                              |
|      |          |                                            | dropped.                               |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R4   | serious  | The scanner waited for the editor while    | The scanner never waits with a walk    | aging (large group         | pass on the RTL and on both  |
|      |          | its open walk pinned the chunks that its   | open. With its prune queue full it     | expiring at one tick)      | netlists, run S18 (aging,    |
|      |          | own prunes had retired, for example when   | ends the walk and restarts the group   |                            | gatesim 20 of 20)            |
|      |          | 160 members of one group expired at one    | later.                                 |                            |                              |
|      |          | tick, and the editor waited for the        |                                        |                            |                              |
|      |          | scanner.                                   |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R5   | serious  | The kit's macro models OR each write into  | The project's macro models overwrite   | every run on the project's | pass, run S18 (resets, and   |
|      |          | the stored word and have no write mask. An | the whole word. Every partial update   | models, resets (random     | 20 of 20 gate-level runs     |
|      |          | empty head written over an unknown word    | is a read, a merge and a write of the  | start, netlist runs from   | from random macro contents)  |
|      |          | stayed unknown, and a head swap from 0x005 | whole word.                            | random macro contents)     |                              |
|      |          | to 0x10A stored 0x10F.                     |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R6   | serious  | The IR split left the top too little. The  | The split is 0.5% in the slice and     | signoff ir at both levels  | slice pass, 0.301%, run S46. |
|      |          | macros draw about 1.9 W/mm2 over a slice,  | 2.5% at the top. The top is fed from   |                            | Top missed on the 150 um     |
|      |          | and with point sources for the bumps the   | the chip's flip-chip bumps, one 150 um |                            | array, 4.58% (run E17),      |
|      |          | top's drop alone exceeded its share.       | array of both nets (row B1).           |                            | pending. The 16 um pads on a |
|      |          |                                            |                                        |                            | 40 um grid per rail that     |
|      |          |                                            |                                        |                            | gave 1.739% (E4) are finer   |
|      |          |                                            |                                        |                            | than a package builds.       |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R7   | serious  | Cell count and outline were sized at       | Cells are counted after the first      | cell counts at synthesis   | counts recorded in the run   |
|      |          | synthesis but are judged after layout.     | clock tree as well, WALK_CONTEXTS is   | and after the first clock  | table (runs S1, S7, S17,     |
|      |          | Hold buffers on 506 macro inputs and on    | set from the placed count, and the     | tree in runs/, utilization | T15, T19). The routed top    |
|      |          | flops put a slice of 24,000 synthesized    | outline is sized from the expected     | script                     | has 48,067 cells, above its  |
|      |          | cells near 27,000 placed, with utilization | routed area (about 15,400 um2 a slice, |                            | ceiling of 34,000 (T19).     |
|      |          | of 57 to 61%.                              | 569 x 286 um die).                     |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R8   | serious  | The top left reset cycles before the       | Every core register leaves reset at    | resets                     | pass, run S18 (resets)       |
|      |          | slices. Its readies rose while slices were | the same depth, readies wait for every |                            |                              |
|      |          | still in reset, and after a short reset    | slice's init_done, and the minimum     |                            |                              |
|      |          | old walks pushed chunks into the cleared   | reset length covers the synchronizer,  |                            |                              |
|      |          | top, so the engine got a list without      | the depth and the clearing.            |                            |                              |
|      |          | last.                                      |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R9   | moderate | Two walks of one channel each saw room in  | The arbiters grant at most one read    | slice assertion that no    | pass, run S18 (assertion and |
|      |          | their lane and won different banks in one  | per lane per cycle, and lane room      | lane buffer overflows,     | workload)                    |
|      |          | cycle, so two chunks reached a lane        | counts reads in flight.                | workload                   |                              |
|      |          | register that takes one.                   |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R10  | moderate | Hold is read differently at the two        | The slice closes with about 10 ps of   | flat timing script at both | pass. Flat timing of T19 in  |
|      |          | levels. Flat timing read hold inside a     | hold margin, its views are written one | corners                    | both modes at both corners,  |
|      |          | block a few ps worse than the block alone, | corner a session without               |                            | setup +50.3 ps, hold +13.9   |
|      |          | and a view written with a driving cell on  | set_driving_cell, and flat timing      |                            | ps at the fast corner.       |
|      |          | the clock port read it about 23 ps better. | judges the boundary paths.             |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R11  | moderate | One busy group could not reach one walk a  | The arbiters are work-conserving, the  | one_group                  | pass, run S18 (1,000 of      |
|      |          | cycle. A slice takes one request and one   | guaranteed share is one slot in 16     |                            | 1,000 for one and four       |
|      |          | head read a cycle, and a guaranteed share  | while the editor or scanner has work,  |                            | chunks)                      |
|      |          | of one slot in four for the editor and     | and the ceiling is stated.             |                            |                              |
|      |          | scanner left 0.75.                         |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| R12  | moderate | Lifetimes of 0 and of 128 to 255 expired   | Lifetimes above 127 are taken as 127,  | aging (lifetimes 0, 1,     | pass, run S18 (aging)        |
|      |          | at once. A join at epoch e with lifetime   | and 0 is refused and counted.          | 127, 128, 255)             |                              |
|      |          | 130 gave (e - expiry) mod 256 = 126, which |                                        |                            |                              |
|      |          | read as expired.                           |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| S1   | serious  | Two held response channels, each holding   | One context of each slice is reserved  | two_held                   | pass, run S18 (two_held)     |
|      |          | half of a slice's contexts, took every     | for every channel. A channel takes a   |                            |                              |
|      |          | context and stopped the other two          | further one only while the other       |                            |                              |
|      |          | channels.                                  | channels' reserved contexts remain.    |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| S2   | moderate | A busy group whose chunks share a bank was | Each list bank has its own free list.  | same_bank, one_group       | pass, run S18 (same_bank 500 |
|      |          | served at half the packet rate or less,    | A new head comes from the bank before  |                            | of 500, one_group)           |
|      |          | because each walk read that bank twice.    | its successor's, a copy from its       |                            |                              |
|      |          |                                            | original's bank, and any bank when     |                            |                              |
|      |          |                                            | that one is empty. The ceiling is      |                            |                              |
|      |          |                                            | stated by list length and bank spread. |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| S3   | moderate | Members expired up to one tick early,      | A member is expired when (epoch -      | aging (lifetimes 1 and     | pass, run S18 (aging)        |
|      |          | because a member counted as expired        | expiry) mod 256 is 1 to 128.           | 127)                       |                              |
|      |          | already at the epoch equal to its expiry.  |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| S4   | serious  | Expired members became live again when a   | Each slice keeps its own epoch and     | aging, held_channel        | pass, run S18 (aging,        |
|      |          | held response blocked the editor for 128   | ignores a tick while its previous      |                            | held_channel)                |
|      |          | ticks. The sweep's prunes waited while the | sweep or any of its expiry prunes is   |                            |                              |
|      |          | epoch moved past expiry + 128.             | unfinished. Skipped ticks are counted. |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| M1   | moderate | A group of three chunks in three banks,    | Changed in the RTL. A lane whose       | one_group (three chunks,   | pass, 1,000, 985 and 977     |
|      |          | asked for on all four channels started 2   | candidate wins no bank issues its      | channels 2, 3 and 4 cycles | (bench run of the run record |
|      |          | to 4 cycles apart, got 829 to 840 walks    | returned read in that cycle, still one | apart)                     | of the one-group rate)       |
|      |          | per 1,000 cycles against its ceiling of    | read a lane (MRL specification,        |                            |                              |
|      |          | 1,000. A lane whose candidate had lost its | section 4.3).                          |                            |                              |
|      |          | bank kept the read returned to that lane   |                                        |                            |                              |
|      |          | from a free bank, so each bank stood idle  |                                        |                            |                              |
|      |          | in 16% of cycles while a parked walk       |                                        |                            |                              |
|      |          | waited for it.                             |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| M2   | moderate | A group of eight chunks, two in each bank, | None in the RTL, since the loss        | one_group (eight chunks)   | pass, 391 against 384 (bench |
|      |          | got 348 walks per 1,000 cycles against its | belongs to the architecture. The rate  |                            | run of the run record of the |
|      |          | ceiling of 500, and 391 after the fix of   | of lists over four chunks is derived   |                            | one-group rate)              |
|      |          | M1. At that ceiling the lanes and the      | from a closed loop of the contexts     |                            |                              |
|      |          | banks are all full, walks that meet park   | (0.384 for this group), and the bench  |                            |                              |
|      |          | and keep their contexts, and the contexts  | holds it to 90% of that (MRL           |                            |                              |
|      |          | bind first.                                | specification, section 8.3).           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| M3   | moderate | The bench took the credit term of the      | The bench takes 6 + 2k, as the RTL and | one_group, same_bank,      | pass (bench run of the run   |
|      |          | one-group ceiling as 5 + 2k cycles. A walk | the MRL specification (section 7.2)    | slices                     | record of the one-group      |
|      |          | of k chunks holds its credit for 6 + 2k    | do.                                    |                            | rate)                        |
|      |          | cycles, as simulated single walks of 1, 3  |                                        |                            |                              |
|      |          | and 8 chunks showed, so the bench's        |                                        |                            |                              |
|      |          | ceiling was one cycle of the credit loop   |                                        |                            |                              |
|      |          | too high. The term never binds for lists   |                                        |                            |                              |
|      |          | built by joins.                            |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C1   | moderate | The slice taps are balanced on the         | Seen in run T38: the clock insertion   | check-clock (clock         | pass, run T39 (558.2 to      |
|      |          | midpoint of the view's shortest and        | check read 580.4 to 650.1 ps. The core | insertion through the      | 627.4 ps); failed in T38     |
|      |          | longest tree path, which is not the mean   | clock's aim was lowered from 40 to 20  | slices)                    | (650.1 ps)                   |
|      |          | arrival of the slice's registers, and the  | ps above 595 ps, and the check judges  |                            |                              |
|      |          | stages come in steps of about 20 ps. The   | every build.                           |                            |                              |
|      |          | slices can then end late enough to break   |                                        |                            |                              |
|      |          | the 595 +- 50 ps insertion through the     |                                        |                            |                              |
|      |          | slices.                                    |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C2   | moderate | The slices are balanced against the mean   | None in the flow. The boundary is      | check-flat-timing, make    | pass, run T40 (flat timing:  |
|      |          | of all top registers, not against the      | judged where it binds, by flat timing  | report-hold-buffers        | hold +13.8 ps fast, setup    |
|      |          | registers that exchange data with them,    | across both levels in both modes at    |                            | +117.9 ps slow)              |
|      |          | and at the slow corner only, while hold    | both corners, and by the hold buffer   |                            |                              |
|      |          | binds at the fast corner.                  | report by class.                       |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C3   | minor    | A slice and the top registers of its row   | None. The paths from the slices needed | make report-hold-buffers,  | pass, run T39 (sign-off hold |
|      |          | now share the clock path only down to the  | no hold buffers on extraction in       | sign-off slack             | +14.6 ps)                    |
|      |          | column buffer, so the slice tap and its    | release 1.0, and the cost is a few ps  |                            |                              |
|      |          | stages carry derate on the boundary paths  | of derate.                             |                            |                              |
|      |          | that pessimism removal does not take back. |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C4   | moderate | The planned slice latencies before the     | Not fixed in release 1.1. The          | check-stage-margins        | open, in the README's open   |
|      |          | tree (section 10.5) date from run T20,     | latencies before the tree are to be    |                            | items                        |
|      |          | when the slices hung on the row taps, so   | measured again on the release build,   |                            |                              |
|      |          | placement reads the boundary paths against | and the stage margins stay in the      |                            |                              |
|      |          | a slice about 16 ps earlier than built.    | pending list.                          |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C5   | moderate | With the hold margin kept only on the      | The repair on the extracted top        | sign-off slack, check-     | hold passes in run T40       |
|      |          | extracted top, the stages before routing   | extracts and times again after routing | stage-margins              | (+14.6 ps); stage margins    |
|      |          | see no hold buffers that routing later     | (route_eco.tcl), and sign-off judges   |                            | missed, in the pending list  |
|      |          | adds, which the stage margins count, and   | both modes at both corners. The stage  |                            |                              |
|      |          | buffers added after routing change         | margins are measured on the release    |                            |                              |
|      |          | coupling against a small hold margin.      | build.                                 |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C6   | moderate | Halving the leaf set cannot give 27 chains | The text now states the cut: a set for | scan_restitch.tcl (stops   | pass, run T39 (311 to 341    |
|      |          | of at most 400 flops: 16 groups hold 554.5 | n chains is cut into sets for n/2      | on a chain over 400),      | flops a clk chain)           |
|      |          | flops each.                                | (rounded down) and n - n/2 chains,     | check-scan-top             |                              |
|      |          |                                            | with the flops shared in that ratio,   |                            |                              |
|      |          |                                            | as the script does. Chains of the      |                            |                              |
|      |          |                                            | release build hold 314 to 342 flops.   |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C7   | minor    | If the tree stage's repair ran before the  | The restitch runs right after the tree | check-scan-top, make top-  | pass, run T39 (108 chains    |
|      |          | restitch, buffers on the old scan inputs   | is balanced and before any repair of   | equiv                      | flushed)                     |
|      |          | would be left driving nothing or end in    | that stage, removes scan buffers left  |                            |                              |
|      |          | the wrong chain, and the equivalence proof | without loads, and the scan shift      |                            |                              |
|      |          | with scan held off does not cover the      | check flushes every chain of the       |                            |                              |
|      |          | chains.                                    | routed netlist.                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| C8   | moderate | The plan gave the hold gap from clk to     | Section 2.1 now gives both figures.    | sign-off slack, make       | pass, run T39 (sign-off hold |
|      |          | reg_clk as 119 ps. With the derates and no | Hold repair pads these paths (65 paths | report-hold-buffers        | +14.6 ps)                    |
|      |          | shared clock path the late capture stands  | and 234 buffers in release 1.0).       |                            |                              |
|      |          | about 195 ps after the early launch at the |                                        |                            |                              |
|      |          | slow corner.                               |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D1   | serious  | The slice taps are balanced against the    | None in release 1.2. The core clock    | check-clock (clock         | pass, run T43 (553.0 to      |
|      |          | mean of the top's registers, not against   | aims 20 ps above 595 ps since release  | insertion through the      | 622.0 ps through the slices, |
|      |          | 595 ps. With the figures of release 1.0    | 1.1 (row C1), which put the mean at    | slices)                    | skew 69.0 ps)                |
|      |          | (slice pins at 416.4 ps, view midpoint     | 600.6 ps in run T43, and the clock     |                            |                              |
|      |          | 185.3 ps, top registers at 636.0 ps) the   | insertion check judges every register  |                            |                              |
|      |          | stages stop at 641.7 ps, and the longest   | through the slices against 595 +- 50   |                            |                              |
|      |          | slice register lands near 656 ps, past 645 | ps on each build.                      |                            |                              |
|      |          | ps.                                        |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D2   | serious  | Port budgets count from the mean arrival   | None in the flow. The budgets follow   | check-clock, sign-off      | pass, run T43 (mean 600.6 ps |
|      |          | of the block's registers, not from the 595 | sign-off's own rule that port budgets  | slack                      | for clk, 719.3 ps for        |
|      |          | and 714 ps at which the parser and the     | count from the registers' mean         |                            | reg_clk); offset stated in   |
|      |          | replication engine are clocked. With the   | arrival, and the insertion check holds |                            | the integration notes        |
|      |          | top's mean at 636.0 ps (release 1.0) an    | that mean within the limit of 595 +-   |                            |                              |
|      |          | input arrives 41 ps earlier than modelled, | 50 ps. The offset of the mean from 595 |                            |                              |
|      |          | which the 12 ps hold margin does not       | and 714 ps is given in the integration |                            |                              |
|      |          | cover.                                     | notes for the chip's budget.           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D3   | moderate | The bound of 100 ps over the worst slack   | The text now states that the set is    | check-stage-margins        | pass after the tree, run S34 |
|      |          | that keeps slice cells as placed is not    | taken once, right after the tree on    |                            | (tree 20.1 ps, global route  |
|      |          | tied to the stage margin. A path at the    | its clocks, and freed after the global |                            | 19.4 ps); placement 45.3 ps, |
|      |          | worst slack plus 95 ps stays free, the     | route's repair. The bound is not tied  |                            | in the pending list          |
|      |          | global route's repair can rebuild its      | to the margin, and the stage margin    |                            |                              |
|      |          | logic for area (77 ps in the plan's own    | check judges each build.               |                            |                              |
|      |          | example), and the tree stage then reads it |                                        |                            |                              |
|      |          | 77 ps optimistic.                          |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D4   | moderate | The planned latencies before the tree date | Not fixed in release 1.2, as row C4.   | check-stage-margins, make  | open (row C4); the cause     |
|      |          | from run T20 and no longer match the tree  | The latencies are to be measured again | report-margin-causes       | report finds the clock       |
|      |          | with slice taps: slice registers are       | on the release build, with a flow stop |                            | estimate the main cause of   |
|      |          | modelled 16 to 18 ps ahead of the trunk    | on a group whose model differs from    |                            | no endpoint over the margin  |
|      |          | registers, which the taps now put level,   | the built tree's mean by more than     |                            | (release 1.1 build)          |
|      |          | so placement reads the slice-to-crossbar   | about 10 ps.                           |                            |                              |
|      |          | paths about 16 ps optimistic.              |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D5   | moderate | A restitch that left a flop twice in a     | Not fixed in the flow in release 1.2.  | check-scan-top (make       | pass, run T43 (108 chains    |
|      |          | chain, a chain over 400 flops or a scan    | The restitch stops on a chain over 400 | signoff)                   | flushed, top chains of 167   |
|      |          | input on its old neighbour passes the      | flops or an end without a driver, and  |                            | to 353 flops, slice chains   |
|      |          | flow, since the equivalence check runs     | the scan shift check flushes all 108   |                            | of 350 to 352)               |
|      |          | with scan held off and the CI check reads  | chains of the routed netlist in make   |                            |                              |
|      |          | the placed design before the restitch.     | signoff. A trace of every chain right  |                            |                              |
|      |          |                                            | after the restitch is left open.       |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D6   | minor    | The chain counts rest on the flop          | The text now says that the reserve is  | check-scan-slice, check-   | pass, run T43 (108 chains    |
|      |          | estimates, so the stated reserve of a      | used and gives the chain lengths. The  | scan-top                   | flushed, top chains of 167   |
|      |          | quarter is not there: 3,518 slice          | limit of 400 holds.                    |                            | to 353 flops, slice chains   |
|      |          | registers on 10 chains make 352 a chain.   |                                        |                            | of 350 to 352)               |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| D7   | minor    | The order of the top's hold padding of the | The text now gives the order: setup    | make report-hold-buffers,  | pass, run T43 (electrical);  |
|      |          | clock plan and its slew and load repair is | repair, slew and load repair, then the | sign-off electrical        | one long-wire buffer added   |
|      |          | not stated. Padding first lets the repair  | hold padding. The global route's       |                            | at global routing (run I4    |
|      |          | speed up the pads, and repair first leaves | repair added one long-wire buffer in   |                            | build)                       |
|      |          | the pads to global routing.                | run I4.                                |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E1   | serious  | The stage margins cannot be shown to hold  | The text now says the model is         | check-stage-margins (make  | miss at the top's placement, |
|      |          | with the latency model: on the top of T20  | pessimistic on average but not at      | signoff)                   | tree and global route and at |
|      |          | the model alone read one endpoint 52.6 ps  | every endpoint, and that the           |                            | the slice's global route     |
|      |          | optimistic, over the 35.3 ps limit before  | comparison was not repeated with the   |                            | (runs S37, T47), in the      |
|      |          | any wire error, and the text called the    | values per tap. Each build is judged   |                            | pending list                 |
|      |          | model pessimistic.                         | by the stage margin check, and the     |                            |                              |
|      |          |                                            | misses stay in the pending list.       |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E2   | serious  | Port budgets count from the registers'     | Not changed: the port budgets are held | check-clock (make signoff) | pass, run T47; offset in the |
|      |          | mean arrival, not from 595 ps. With the    | for this release. The clock insertion  |                            | integration notes            |
|      |          | mean away from 595 ps a chip-level output  | check keeps the mean within 595 +- 50  |                            |                              |
|      |          | budget shrinks and an input with minimum   | ps, and the integration notes give the |                            |                              |
|      |          | delay 0 needs hold that the block does not | offset of the mean for the chip's      |                            |                              |
|      |          | pad.                                       | budget (as row D2).                    |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E3   | moderate | The clock plan check allows 5 ps per       | The text now gives the procedure       | check-clock-plan-slice,    | fail on the release build    |
|      |          | group, but a rebuild moves single groups   | (measure on a signed-off build,        | check-clock-plan-top (make | (runs S37, T47), in the      |
|      |          | by up to 10.7 ps in the slice and 23.6 ps  | rebuild, check) and states that the    | signoff)                   | pending list; a rebuild from |
|      |          | at the top, so values measured on one      | check can fail one build later. The    |                            | values measured on J1 moved  |
|      |          | build can fail on the next, and the text   | stale figures are now stated as an     |                            | further (run J2)             |
|      |          | gave no procedure. Two sets of stale-value | offset and as the check's largest      |                            |                              |
|      |          | figures read as a contradiction.           | difference. The tolerance stays at 5   |                            |                              |
|      |          |                                            | ps, and the miss is listed. Rows C4    |                            |                              |
|      |          |                                            | and D4 are answered by the measured    |                            |                              |
|      |          |                                            | values and the check.                  |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E4   | moderate | The hold gap check passes a gap just under | The text now names the worst 100 hold  | check-hold-gap, check-     | pass, run T47                |
|      |          | the 8 ps margin, leaving little hold, and  | endpoints of either side and states    | flat-timing (make signoff) |                              |
|      |          | paths across the slice boundary are padded | that flat timing of both levels at     |                            |                              |
|      |          | against the slice view's midpoint tree,    | both corners judges the boundary       |                            |                              |
|      |          | which only flat timing sees. The set of    | paths. The measured gap is at most 1.7 |                            |                              |
|      |          | endpoints compared was not named.          | ps.                                    |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E5   | moderate | A slice SRAM clock pin may sit 20 ps from  | The placement padding covers the need  | sign-off hold of the slice | pass, run S37                |
|      |          | the mean arrival, more than the 10 ps that | known before the tree, and the tree's  |                            |                              |
|      |          | the placement padding adds, and the tree's | hold repair pads what the built tree   |                            |                              |
|      |          | hold repair skips endpoints within 30 ps   | adds. The text now states that the     |                            |                              |
|      |          | of the worst setup slack, so an SRAM input | global route's repair pads what the    |                            |                              |
|      |          | could keep too little hold.                | tree's repair leaves.                  |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E6   | moderate | The text did not say which extractor the   | The text now says that the slice's     | check-stage-margins        | slice routed stage within    |
|      |          | slice's routed stage, the RC fit and the   | final file and views come from sign-   | (routed stage), check-rc-  | the margin (run S37); RC fit |
|      |          | slice's hold margin rest on. The router's  | off's extractor, that the slice has no | fit                        | in the pending list          |
|      |          | extractor read 37% more capacitance on one | repair on routed parasitics, and that  |                            |                              |
|      |          | net.                                       | the fit and the hold margin were       |                            |                              |
|      |          |                                            | measured against sign-off's own        |                            |                              |
|      |          |                                            | extraction.                            |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E7   | minor    | The pre-tree model said no uncertainty is  | The wording now keeps the constraints' | check-stage-margins, sign- | hold pass, run T47; output-  |
|      |          | added, the top pads hold before the tree   | uncertainty. The text states that the  | off hold                   | path offset open             |
|      |          | at the slow corner only, and an ideal      | top's padding at placement times the   |                            |                              |
|      |          | clock reads register-to-output paths about | slow corner and the repeat after the   |                            |                              |
|      |          | 15 ps fast.                                | tree both corners. The output-path     |                            |                              |
|      |          |                                            | offset is not corrected and is left    |                            |                              |
|      |          |                                            | open.                                  |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| E8   | minor    | The text gave four cut resistances for     | The cut resistances are now given per  | none (text)                | text fixed                   |
|      |          | eight via layers, tap means within 25 ps   | via layer, the 82 ps are the two       |                            |                              |
|      |          | beside gates 82 ps apart, registers behind | gates' clock arrivals in run I3,       |                            |                              |
|      |          | a gate hung on taps, and the margin as 35  | registers behind a gate are clocked    |                            |                              |
|      |          | and 35.3 ps.                               | through it, and the margin reads 35.3  |                            |                              |
|      |          |                                            | ps.                                    |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F1   | moderate | The text named the four clear-request      | Section 7.4 of the specification now   | sign-off hold of the ECO's | hold +8.2 ps at both         |
|      |          | paths as carrying the hold need, but they  | gives the direction of both groups of  | configuration at both      | corners in runs E4 and E5;   |
|      |          | run from reg_clk to clk and lose about 119 | paths, that ECO 1 keeps the number of  | corners, clear_edges       | no annotated simulation,     |
|      |          | ps of setup instead. The hold need is on   | clk to reg_clk paths, and that a hold  |                            | open                         |
|      |          | the counter bits into csr_rdata, where a   | miss there counts an event twice. No   |                            |                              |
|      |          | miss would now count an event twice, in    | netlist simulation with timing         |                            |                              |
|      |          | the value read and after the clear.        | annotation was added.                  |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F2   | moderate | The text did not say how the clear acts    | Interface 7.1 now names                | clear_sum,                 | pass, run clear_on_read in   |
|      |          | only once while the request is seen at two | clear_seen_last and the reset of each  | clear_reset_edges          | E4 and E5 (ECO run record)   |
|      |          | clk edges, and a core reset whose last     | register, and its table has the R + 3  |                            |                              |
|      |          | clearing edge is R + 1 moves the clear to  | row.                                   |                            |                              |
|      |          | R + 3.                                     |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F3   | moderate | Whether a counter read passes a sampling   | Interface 7.1 now states that          | clear_edges                | pass, run clear_on_read in   |
|      |          | register was ambiguous. With one, the      | csr_rdata is loaded straight from the  |                            | E4 and E5 (ECO run record)   |
|      |          | clear would lose the increments of edges R | counter registers through the read     |                            |                              |
|      |          | - 2 and R - 1.                             | multiplexer.                           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F4   | moderate | Measured from the pin, a register reset    | The register reset is now counted from | clear_resets               | pass, run clear_on_read in   |
|      |          | may begin after a read was accepted, so    | the first reg_clk edge at which it     |                            | E4 and E5 (ECO run record)   |
|      |          | the row for a reset before the read gave   | holds csr_arready low, and the lost    |                            |                              |
|      |          | the wrong outcome, and the counts of a     | read data are named as the one         |                            |                              |
|      |          | lost read went unstated.                   | exception to exact counting.           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F5   | minor    | Writes of COUNTER_CTRL at R - 2, at R + 2  | Interface 7.1 has a row for each.      | counter_ctrl               | pass, run clear_on_read in   |
|      |          | and with strobe 0 low were not covered.    |                                        |                            | E4 and E5 (ECO run record)   |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F6   | minor    | A read during a core reset did not say     | Interface 7.1 now says that no counter | clear_resets,              | pass, run clear_on_read in   |
|      |          | whether the register domain forces the     | read is forced and the clear is never  | clear_reset_edges          | E4 and E5 (ECO run record)   |
|      |          | value to 0 or gates the clear.             | gated, so the value read is the        |                            |                              |
|      |          |                                            | counter's own.                         |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F7   | minor    | Wrap with clear_on_read at 1 was not       | Interface 7.1 now says that counters   | none (text)                | text fixed                   |
|      |          | specified.                                 | wrap at 2^32 either way, so counts are |                            |                              |
|      |          |                                            | exact below 2^32 events between two    |                            |                              |
|      |          |                                            | reads.                                 |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| F8   | minor    | Section 7 said events of one cycle add     | 7.1 now says one increment equal to    | none (text)                | text fixed                   |
|      |          | together and 7.1 that they give one        | their number, and section 5.2 names    |                            |                              |
|      |          | increment, and only one counter row of the | the clear once for all eight counters. |                            |                              |
|      |          | map named the clear.                       |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G1   | serious  | At the grade the register port's read path | Kept as estimates. The grade keeps the | sign-off of mrl_935 and    | met at sign-off: register    |
|      |          | (csr_araddr[4] to csr_rdata[1]) has 904.0  | port's cycle behaviour, so no read     | mrl_slice_935 (runs H3, K2 | port read path +159.5 ps,    |
|      |          | ps against the 1,000.3 ps that it takes in | cycle is added. Section 14.2 now says  | and later)                 | counter path +120.5 ps (H6,  |
|      |          | run E4, so -96.3 ps, and the adder of      | that the grade's own synthesis and     |                            | H7); no RTL patch            |
|      |          | counter 3 moves from +104.2 to -2.8 ps.    | layout decide both paths, that a miss  |                            |                              |
|      |          | The text kept the RTL and gave no step     | is listed in signoff/pending with its  |                            |                              |
|      |          | beyond recovering the time.                | slack, and that an RTL change would be |                            |                              |
|      |          |                                            | a patch after ECO 1's with the path    |                            |                              |
|      |          |                                            | report as its reason.                  |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G2   | serious  | At the grade the stage margin limit is     | Kept as an estimate. No refit is made  | make GRADE=935             | missed, pending: slice 48.1  |
|      |          | 32.1 ps. The slice's global route read     | before the grade's own layouts show    | grade-checks, sign-off of  | and 36.7 ps, top 256.0,      |
|      |          | 35.8 ps in release 1.4 (3.7 ps over) and   | their margins. Section 14.7 now says   | mrl_935 and mrl_slice_935  | 149.0 and 102.5 ps (K6, H7   |
|      |          | the top's stages before routing miss too,  | that those layouts decide the figure   | (runs H3, K2 and later)    | builds)                      |
|      |          | and the text only noted it, though both    | and that each miss stands in           |                            |                              |
|      |          | flow figures are needed for acceptance.    | signoff/pending with its figure, as in |                            |                              |
|      |          |                                            | release 1.4.                           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G3   | moderate | The hold needs between the clocks were     | Section 14.5 now lists the needs at    | sign-off of mrl_935 and    | text fixed; hold met at both |
|      |          | given at the targets only. At the limits   | the targets and the limits, with and   | mrl_slice_935 (runs H3, K2 | corners, slice +14.0 ps, top |
|      |          | with 5% derate clk to reg_clk needs 292.5  | without derate, and at both corners of | and later), hold at both   | +8.1 ps, flat timing passes  |
|      |          | ps, not 192.5 ps, and reg_clk to clk 54.5  | run E4 (208.8 and 70.8 ps, none and    | corners                    | (K6, H7)                     |
|      |          | ps, not none. A path padded to 192.5 ps    | 16.2 ps). It states that hold is       |                            |                              |
|      |          | misses by 16.3 ps at the slow corner of    | signed off at both corners and that    |                            |                              |
|      |          | run E4, and the text judged hold at the    | repair pads both directions from the   |                            |                              |
|      |          | fast corner only.                          | measured slack.                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G4   | moderate | The setup windows between the clocks were  | Section 14.5 now lists the windows at  | sign-off of mrl_935 and    | text fixed; setup met at     |
|      |          | given at the targets only. At the limits   | the limits. The worst reg_clk to clk   | mrl_slice_935 (runs H3, K2 | both levels and in flat      |
|      |          | with derate they are 988.1 ps (clk to      | path of run E4 keeps about +261 ps     | and later)                 | timing (K6, H7)              |
|      |          | reg_clk) and 750.1 ps (reg_clk to clk),    | there. The records of run E4 give no   |                            |                              |
|      |          | 100 ps less, and no worst clk to reg_clk   | worst clk to reg_clk setup path, so    |                            |                              |
|      |          | setup path was given.                      | the grade's top layout gives it first. |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G5   | moderate | The slice total of run S39 (53.323 mW)     | Section 14.6 now says that sign-off    | sign-off of mrl_935 and    | text fixed; block 475.5 mW,  |
|      |          | holds both the specification's SRAM        | adds the specification's figure to     | mrl_slice_935 (runs H3, K2 | drop 0.338% slice and 1.909% |
|      |          | figures (28.500 mW) and the Liberty views  | each macro's view for the IR drop, and | and later), power and IR   | top (K6, H7)                 |
|      |          | of the same nine macros (21.767 mW), so    | lists the power without it (24.823 mW  | drop                       |                              |
|      |          | the block total overstates the power by    | a slice and 205.302 mW for the block,  |                            |                              |
|      |          | 228.0 mW (250.8 mW at the grade).          | 27.189 and 224.894 mW at the grade).   |                            |                              |
|      |          |                                            | The drops still scale by sign-off's    |                            |                              |
|      |          |                                            | totals (1.098), because sign-off draws |                            |                              |
|      |          |                                            | that current. The 1.100 of the figures |                            |                              |
|      |          |                                            | alone moves no drop by more than 0.005 |                            |                              |
|      |          |                                            | points.                                |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G6   | minor    | The pointer-chase slacks of release 1.4    | The column is marked, and the opening  | none (text)                | text fixed                   |
|      |          | (+200.1, +213.6 and +182.7 ps) end at SRAM | of section 14 now says so for every    |                            |                              |
|      |          | address pins timed with the typical-only   | figure of release 1.4 that rests on    |                            |                              |
|      |          | views, but were not marked as estimates.   | those views.                           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G7   | moderate | Section 2.3 said that a transfer completed | Section 2.3 now gives the outcome by   | clear_on_read              | pass, runs resets and        |
|      |          | after the pin falls is lost with its       | the edge at which the transfer is      | (clear_reset_edges, port   | clear_on_read in E4 and E5;  |
|      |          | domain's state, and that the port's reset  | accepted. At the 1st edge or earlier   | reset at R - 4 to R + 2,   | proved by check-reset-edges  |
|      |          | loses a clear request not yet in the core. | it acts as without a reset, and its    | data taken or left),       | on commit ed23646 (run       |
|      |          | A counter read with clear_on_read at 1     | response is returned if taken by the   | resets (register reset in  | record of the reset-edge     |
|      |          | that is accepted at the 1st reg_clk edge   | 2nd edge. At the 2nd edge a write acts | each cycle of the          | proof)                       |
|      |          | or earlier clears its counter at the       | until the 3rd edge, a read clears      | injection), check-reset-   |                              |
|      |          | second clk edge after the read, in a core  | nothing, and no response is sent.      | edges (tick_period_write,  |                              |
|      |          | that a register reset alone keeps. The     | Later transfers are not accepted. It   | inject_send and            |                              |
|      |          | core has sampled every request by the 2nd  | names the effects that stay in the     | clear_request, with a      |                              |
|      |          | edge, so none is cut short. The finding's  | core: the counter clear, a TICK_PERIOD | TICK_PERIOD write, a send  |                              |
|      |          | write to counter_clear is such a read,     | value used until the 3rd edge, and an  | and a clearing read each   |                              |
|      |          | because counter_clear is the request that  | injection applied once or not at all.  | reached at the 2nd edge).  |                              |
|      |          | a counter read loads.                      | The RTL is unchanged.                  | No testbench run writes    |                              |
|      |          |                                            |                                        | TICK_PERIOD or INJECT_CTRL |                              |
|      |          |                                            |                                        | exactly at the 2nd edge.   |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G8   | moderate | With rst_n alone the register port keeps   | Section 2.5 now lists the outcome.     | resets (STATUS,            | pass, runs resets and        |
|      |          | accepting accesses, and section 2.3 did    | Reads of the counters, SLICE_FREE and  | RECORDS_ACCEPTED,          | clear_on_read in E4 and E5;  |
|      |          | not say what it does with the addresses of | SLICE_EPOCH answer OKAY with the reset | SLICE_FREE[0] and          | proved by check-reset-edges  |
|      |          | core values while the core is in reset.    | value, STATUS shows core_in_reset,     | INJECT_CTRL during a       | on commit ed23646            |
|      |          | Writes to these addresses answer SLVERR,   | writes to them answer SLVERR,          | 60-cycle core reset),      |                              |
|      |          | because they are read-only, and no         | INJECT_CTRL answers SLVERR, and the    | clear_on_read              |                              |
|      |          | register named counter_clear can be        | core ignores a clear request unless    | (clear_reset_edges, core   |                              |
|      |          | written.                                   | its last clearing edge is the read's   | reset at R - 2 to R + 3),  |                              |
|      |          |                                            | edge R or R + 1. The port stays open   | check-reset-edges          |                              |
|      |          |                                            | because the register block behind it   | (read_only_refused,        |                              |
|      |          |                                            | is not in reset. SLVERR on core        | read_only_no_effect,       |                              |
|      |          |                                            | addresses was not adopted, because the | inject_refused,            |                              |
|      |          |                                            | grade keeps the register behaviour of  | inject_not_sent,           |                              |
|      |          |                                            | release 1.4.                           | core_value_read,           |                              |
|      |          |                                            |                                        | status_read and            |                              |
|      |          |                                            |                                        | clear_taken_late). No      |                              |
|      |          |                                            |                                        | testbench run writes a     |                              |
|      |          |                                            |                                        | read-only address during a |                              |
|      |          |                                            |                                        | core reset.                |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G9   | minor    | Section 2.3 gave the entry edges only and  | Section 2.3 now gives the first and    | resets, clear_on_read      | pass, runs resets and        |
|      |          | no ready values. The finding's case, a     | last clearing edge of each group, and  | (ready signals low from    | clear_on_read in E4 and E5;  |
|      |          | write accepted at the 2nd edge after the   | states that the ready signals are 0    | the 4th edge of a register | entry and exit edges proved  |
|      |          | pin is sampled high into registers still   | from the port's first clearing edge    | reset until the pin is     | by check-reset-edges on      |
|      |          | in reset, does not occur. The port's reset | through its last. The RTL is           | sampled high, an access in | commit ed23646               |
|      |          | is asserted while the synchronizer output  | unchanged.                             | the first cycle after the  |                              |
|      |          | or the register after it is, so the port   |                                        | reset), check-reset-edges  |                              |
|      |          | and the register domain are both cleared   |                                        | (port_cleared,             |                              |
|      |          | last at the 2nd edge. The ready signals    |                                        | port_handshake and         |                              |
|      |          | rise at the 3rd, and the first transfer is |                                        | domain_cleared, from the   |                              |
|      |          | accepted at the 4th.                       |                                        | entry edges through the    |                              |
|      |          |                                            |                                        | exit edges).               |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| G10  | minor    | Section 2.3 gave no minimum reset length,  | The lengths stand in section 2.4 (8    | resets (each reset at its  | pass, runs resets and        |
|      |          | and a reg_rst_n pulse of 1.5 ns between    | clk cycles for rst_n and 4 reg_clk     | minimum length, alone,     | clear_on_read in E4 and E5   |
|      |          | two reg_clk edges resets nothing.          | cycles for reg_rst_n). Section 2.3 now | together, in traffic and   |                              |
|      |          |                                            | refers to it, 2.4 says what a shorter  | in each cycle of the       |                              |
|      |          |                                            | pulse does, and section 14.1 gives     | injection), clear_on_read  |                              |
|      |          |                                            | 8,556 ps for each at the grade.        | (clear_reset_edges)        |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B1   | serious  | The top's drop was judged on 16 um pads on | One 150 um array of both nets, VDD and | signoff ir of the three    | missed, 4.58% (run E17),     |
|      |          | a 40 um grid per rail, with pads of        | VSS alternating, centred on the die,   | top configurations         | pending; 8.28% on release    |
|      |          | opposite nets 28.3 um apart, which no      | fixed before any run (specification,   |                            | 1.4's grid (E8)              |
|      |          | flip-chip or microbump array builds, and   | section 9.4; integration notes,        |                            |                              |
|      |          | the grid had been made finer after a run   | section 4.1). M8 and M9 take as much   |                            |                              |
|      |          | failed.                                    | metal as the kit's rules allow.        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B2   | serious  | The M9 straps of 6 um break the kit deck's | The M9 straps are 2 um at 1 um         | signoff drc of the three   | pass with 2 um M9 straps,    |
|      |          | maximum width of 2 um for M9 (rule         | spacing. Straps of 0.48 um at 0.04 um  | top configurations         | drc in runs T58, E17 and H11 |
|      |          | M9.W.5), which sign-off judges.            | dropped more (run E11).                |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B3   | moderate | The current of each bump is given as an    | The integration notes (section 4.1)    | none                       | open, the current of each    |
|      |          | average of 0.16 A, while the inner bumps   | say that the inner bumps carry more    |                            | bump is not measured         |
|      |          | carry more, up to about 0.18 A in the      | and that sign-off gives no current for |                            |                              |
|      |          | review's estimate, and the chip's bump     | each bump, so the chip sets the rating |                            |                              |
|      |          | rating must cover the worst bump.          | from its own analysis.                 |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B4   | moderate | The array is centred on the die, while the | None. The array is the package's and   | signoff ir                 | not changed                  |
|      |          | slices' load is centred 10.75 um east and  | was fixed before any drop was known,   |                            |                              |
|      |          | 4.86 um north of it. Centring the array on | and the estimated gain does not close  |                            |                              |
|      |          | the load lowered the worse rail by 6% to   | the miss.                              |                            |                              |
|      |          | 7% in the review's estimate.               |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B5   | serious  | The top misses its 2.5% on this feed, and  | None. The pad is taken at 50 um so     | signoff ir                 | missed, pending (row B1)     |
|      |          | the 50 um landing pad is the largest       | that the drop does not rest on the     |                            |                              |
|      |          | single term of the drop in the review's    | chip's pad layer above M9, and the     |                            |                              |
|      |          | estimate (an 80 um pad cut it by 27%).     | split of the 3% stays the              |                            |                              |
|      |          |                                            | specification's. The miss is listed.   |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B6   | minor    | A copy of the block mirrored about either  | The integration notes (section 4.1)    | none (document)            | done                         |
|      |          | axis swaps the nets of its bump positions, | say that the copies are placed         |                            |                              |
|      |          | and the integration notes did not say how  | unmirrored.                            |                            |                              |
|      |          | copies may be placed.                      |                                        |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+
| B7   | minor    | The M7 pair pitch of 9.566 um is not a     | None. The pairs follow the slice       | signoff routing, drc       | not changed                  |
|      |          | whole number of M7 tracks (149.47), so     | middles, and the routing and DRC       |                            |                              |
|      |          | each pair can block one more signal track. | checks pass.                           |                            |                              |
+------+----------+--------------------------------------------+----------------------------------------+----------------------------+------------------------------+



-------------------
3 Figures rechecked
-------------------

The die width with 12 um channels and the first strips came to 578 um, so
the strips were restated to give 569 um. The following budgets were
recomputed and found sound: the pointer chase (about 700 ps of logic and wire
against about 985 ps), the SRAM read to the bank register (about 240 ps), the
port paths, the latency of 10 cycles against 12, the macro fit in the slice,
the M7 crossings over the near row, and the scan chain count. The expiry
arithmetic was also checked then, and finding S3 later moved the expiry by one
tick. The latency as built is 11 cycles (MRL specification, section 4.2),
because the slice boundary is registered on both sides, which the plan had
not counted.
