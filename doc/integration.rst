..
   ==========================================================================
   integration.rst
   Notes for placing the MRL in the chip
   ==========================================================================

=======================
MRL integration notes
=======================

--------
1 Design
--------

The MRL is the multicast replication-list manager of one packet pipe. The chip
holds one block for each pipe, 16 in all. Each block takes join and prune
records from its parser, answers list requests from its egress replication
engine, and is configured through an AXI4-Lite port. It is delivered as a hard
block on ASAP7, built from the top level ``mrl`` and eight placed copies of
the slice ``mrl_slice``. Its outline is 594 x 297 um, derived from the
routed slice (130.356 x 127.44 um). At RTL freeze, 54% slice utilization
gives 559.44 x 279.72 um, which replaces it once the slice's macro placement
has been refitted (MRL specification, section 9.1). The behaviour at its ports is given
in the MRL interface and its design in the MRL specification.

---------------
2 Instantiation
---------------

The block is instantiated as module ``mrl`` with no parameters. The number of
walk contexts and the scan width are fixed in the block's package. Every input
must be driven, ``scan_en`` included. The ports are listed in the MRL
interface, section 2.

A response channel that is held low can, through the block's retire queue,
stop the record stream (MRL interface, section 4.2). The egress engine must not
make ``rsp_ready`` wait for ``rec_tready``, and the parser must tolerate
``rec_tready`` staying low for as long as a response channel is held.

-----------------------
3 Clocks and resets
-----------------------

The clocks and resets at the pins must meet the following requirements.

=================  ==================================================================
Pin                Requirement
=================  ==================================================================
``clk``            850 MHz, the packet pipeline clock
``reg_clk``        ``clk`` divided by two, made outside the block, with its rising
                   edges on alternate rising edges of ``clk`` at the pins
``rst_n``          asynchronous, active low, at least 8 ``clk`` cycles
``reg_rst_n``      asynchronous, active low, at least 4 ``reg_clk`` cycles
=================  ==================================================================

Both clocks must run during either reset. The SDC names the clocks ``clk`` and
``reg_clk`` in every mode and times them as synchronous. The insertion delay
from each pin to the block's registers is 595 ps for ``clk`` and 714 ps for
``reg_clk``, each within 50 ps, to match the parser and the replication engine.
The resets may be applied and released in any order. ``rec_tready`` and
``req_ready`` rise no later than 300 ``clk`` cycles after ``rst_n`` rises, and
the register port is ready 4 ``reg_clk`` cycles after ``reg_rst_n`` rises. In
``shift`` mode both clocks run at 100 MHz.

The core clock insertion is shared between the levels as listed below, at the
slow corner. The slice figure is measured on the routed slice, and the trunk
figure is a trial on placement parasitics. The insertion of the routed block
is not yet measured.

=========================================  ============  ==========================
Part of the ``clk`` path                   Delay (ps)    Source
=========================================  ============  ==========================
Slice clock pin to slice flops             about 190     run S17 (190.2 ps)
Block pin to slice clock pins, top trunk   about 405     trial 393 to 427 (run T14)
Block pin to top registers                 595           trial 596 to 640 (run T14)
=========================================  ============  ==========================

The top trunk runs along the centre channel with three taps for each column
of slices, one in each of the north, centre and south strips. The register
clock has its own tree in the west strip.

--------------
4 Port budgets
--------------

Each port is budgeted for the delay outside the block, counted from the mean
clock arrival at the block's port registers, with a minimum of 0, a
``BUFx2_ASAP7_75t_R`` driver and 5 fF of load. Every output leaves from a
register. The budgets by interface are listed below.

==============================  ============  ===========  ===========
Interface                       Ports         Clock        Budget
==============================  ============  ===========  ===========
Record stream                   ``rec_*``     ``clk``      530 ps
Replication requests            ``req_*``     ``clk``      470 ps
Replication responses           ``rsp_*``     ``clk``      470 ps
Register port                   ``csr_*``     ``reg_clk``  1,200 ps
Scan, ``shift`` mode only       ``scan_*``    both         4,000 ps
==============================  ============  ===========  ===========

-------
5 Scan
-------

The block has 108 scan chains of at most 400 flops each, shifted at 100 MHz
with ``scan_en`` high. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Bits [27:0] are the top's chains, and bits [28+10s+9:28+10s] are the chains of
slice s. No chain mixes the two clocks, and the chains on ``reg_clk`` are the
highest of the top's chains (bit 27 while the top has one). The chain count is
fixed at RTL freeze. Clock gates pass the clock while ``scan_en`` is
high, so every register shifts.

--------
6 Power
--------

The block has one supply pair, ``VDD`` and ``VSS``. It routes signals on M1 to
M7 and uses M8 and M9 for power only, so chip signals must not cross it. Its
supply straps on M9 are fed at bumps, each a 16 um pad with the block's source
points on the M9 straps under it, 4 um apart along each strap. Each rail has
its pads on a 40 um grid, and the VSS grid is offset from the VDD grid by half
a pitch in x and y, which gives 120 VDD and 98 VSS pads on the trial outline.
A 50 um grid left the routed top above its share of the drop. The static IR
drop budget of 3% per rail, measured from the bumps, is shared as 0.5% within
each slice and 2.5% in the top's grid. Drop above the bumps is outside this
budget.

The 72 SRAM macros are budgeted at 4 mW for each 256x64 and 2.5 mW for each
256x32 macro, 228 mW in all. The measured figures are listed below.

======================================  ===============  ==================
Figure                                  Value            Run
======================================  ===============  ==================
Slice power, ``workload``, typical      53.29 mW         S17
Of which macros, as sign-off models     50.27 mW         S10
Slice IR drop, VDD / VSS                0.224%, 1.57 mV  S17
Top IR drop                             not yet run
======================================  ===============  ==================

The macro power in sign-off is about 50 mW a slice against the 28.5 mW of the
budget, so the block draws more than the budget assumed. Both figures rest on
the macros' typical-only views and are estimates.

-----------------
7 Hand-off views
-----------------

The Makefile builds the views below from the block's checkout and the installed
tools. The slice's own views (LEF, and Liberty at the slow, typical and fast
corners) are written by the slice flow and copied into the top build, which
never rebuilds the slice.

=========  ==========================================================================  =====================
View       Content                                                                     State
=========  ==========================================================================  =====================
LEF        abstract of the block, with pins and obstructions on M1 to M9               not yet built
Liberty    timing model of the block, one file for each corner (slow corner SS,        not yet built
           0.63 V, 100 C, and the kit's fast corner)
GDS        full layout, merged with the kit's cells, the macros and the slice GDS      built by the top flow
Netlist    routed netlist with scan, in Verilog                                        built by the top flow
SPEF       extracted parasitics of the routed block                                    built by the top flow
SDC        constraints of the ``func`` and ``shift`` modes, with the port budgets      built by the top flow
           above
=========  ==========================================================================  =====================

No view of the block has yet passed a whole sign-off run.

-------------
8 Estimates
-------------

The SRAM macros (``fakeram_256x64`` and ``fakeram7_256x32``) have typical-corner
views only. Their timing carries a 10% derate at every corner, and every figure
that rests on them is an estimate. These are the block's timing at both corners,
the Liberty views, the macro powers above, and the IR drop. RTL freeze is
declared, so the chain count and the number of walk contexts (16) are fixed,
and the outline is expected to shrink as section 1 states.
