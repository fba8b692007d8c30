..
   ============================================================================
   slice_first_placement.rst  First placed slice and floorplan correction
   ============================================================================

=========================================================
Run record: first placed slice and floorplan correction
=========================================================

Runs S1 to S3 took the first real slice through synthesis and global
placement, and corrected the floorplan that the floorplan check rejected.
Every run used six threads and the project's flow (``make -f flow/flow.mk
slice-synth slice-place``). Timing is at the slow corner with ideal clocks
and placement parasitics.

Run S1 placed the RTL of commit f54b415 with uncommitted edits of the walk
engine. Synthesis gave 7,117 cells with 9 macros and 2,075 registers, 12
of them SLVT. The placement report read as follows.

::

   placed_cells 8,347   scan flops 2,075 in 10 chains of 203 to 208
   utilization 38.5%    WNS +124.8 ps   TNS 0   hold WNS +16.3 ps

Run S2 was the first run of the floorplan check on that placement. It gave
25 passes and 7 fails. The pin strip of L3 (5 um) touched T3, because the
north row of macros stood 10 um from the west column and only 4.8 um from
the east one. The list-bank keep-out read 30.6 against 30.6 um2 and failed on
rounding, and the abutting timer banks T1 and T2 were reported as
overlapping for the same reason. The north row is now centred between the
columns on the site grid, keep-out depths are rounded up to whole sites, and
the check compares areas and edges with a tolerance of 1e-6 um. The check
then gave 32 passes and no fail.

The figures before and after the correction are given below.

==========================================  =============  ==============
Figure                                      Before (S1)    After (S2)
==========================================  =============  ==============
West / east gap of the north row (um)       10.0 / 4.796   7.398 / 7.398
List-bank keep-out depth (um)               1.28           1.30
Floorplan check fails                       7              0
==========================================  =============  ==============

Run S3 rebuilt the slice from an empty build folder (kit, synthesis,
placement, checks, equivalence and floorplan check) in 13.2 s. It gave
8,399 placed cells, WNS +108.4 ps, TNS 0 and hold +16.4 ps, the same
figures as the run before it in the shared build, so the flow repeats. The
netlist was proved equivalent to the RTL, and the floorplan check gave 32
passes. The flow and the check are in commit 6fe4a3b.

The check was seen to fail on a bad input. With ``max_chain_length`` set to
100 it failed the scan chains (10 chains of 202 to 208 flops). The placement
checks failed, with exit code 1, on a spoiled database in which the head
macro overlapped timer bank 0 and was not fixed, one flop had no VDD and the
SDC named a missing port.

Not checked in these runs: there was no clock tree and no routing, the room
for hold buffers was judged only as keep-out area, and the flow SDC held
``scan_en`` at 0, so shift paths were not timed.
