..
   ============================================================================
   slice_ir_drop.rst  Slice IR drop and the M5 strap pitch
   ============================================================================

=========================================
Run record: slice IR drop and M5 pitch
=========================================

The static IR drop limit of a slice is 0.5% of the supply. Run S10 ran the
power and IR checks of sign-off alone on the routed slice of run S9
(``signoff run signoff/mrl_slice.toml --only power,ir``). It read 53.03 mW, of
which the macros drew 50.27 mW, and an IR drop of 0.494% (3.455 mV), just
inside the limit.

The worst nodes were the VSS pins of the head table (3.455 mV), timer banks
1 (3.363 mV) and 3 (2.662 mV), and the list banks (2.40 mV). With M5 straps
at a pitch of 5.4 um, only one or two straps of each net crossed an
8.36 um wide timer bank.

The core M5 pitch was halved to 2.7 um, with the M6 pins unchanged (commit
c9af2bb). The slice was rebuilt to the final layout on the RTL of commit
e76038b, with the floorplan check at 32 passes, no router violation,
14,871 cells, setup +231.4 ps at the slow corner and hold +11.3 ps at the
fast corner. The two grids are compared below.

============  =============  ============  ==========
M5 pitch      IR drop (%)    IR drop (mV)  Power (mW)
============  =============  ============  ==========
5.4 um        0.494          3.455         53.03
2.7 um        0.224          1.569         53.04
============  =============  ============  ==========

The power and IR checks on the rebuilt slice reported the following.

::

   power total pass 53.04 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD pass 0.22357 % (at most 0.5), 1.56 mV at g_list[3].u_ram.u_macro (119.836, 65.064)
   ir drop/VSS pass 0.22414 % (at most 0.5), 1.57 mV at g_list[3].u_ram.u_macro (119.836, 65.448)

The finer pitch costs 4% of the M3 and M4 routing capacity, because of the
M2 to M5 via stacks (M4 from 309,843 to 297,460 tracks). This showed in the
global route of run S15 (slice_density.rst). Sign-off of S17 read 0.224%
(1.57 mV) and 53.29 mW.

Not checked: power and drop rest on the typical-only macro views and on
activity from a run without cell delays, so both are estimates.
