..
   ============================================================================
   slice_sram_clocks.rst  SRAM clock pins on the slice clock tree
   ============================================================================

=========================================
Run record: SRAM clock pins on the tree
=========================================

The first clock tree of the slice (run S4, RTL of commit 4661220 with
uncommitted edits) took the clock pins of the nine SRAM macros off the
clock net before the tree was built. After the tree, each macro got a buffer
of the leaf type, driven from the parent net of the nearest ungated leaf.
This is the usual way to keep a stock tree builder from building the
macros a separate, unbalanced tree.

The result was poor. Five of the nine macro buffers landed on one parent
(``clkbuf_4_20__f_clk``, a BUFx4, which then drove 6 loads with 53 ps of
delay). The macros arrived 20 to 47 ps late (``g_timer[1]`` +47.2 ps), and
the registers on the same leaf (``free_chunks[*]``, ``evt_*``,
``u_free_lists.total[*]``, every north-edge port register) arrived at
242 ps against a mean of 208 ps. The list banks had no ungated leaf nearer
than 56 um.

Run S5 built the same tree with the SRAM clock pins left on the clock net,
in a scratch build. The tree builder gave each macro a buffer of its own and
balanced the macros with the registers. The slow-corner figures before hold
repair are compared below (times in ps).

=====================================  ===================  ===================
Figure                                 S4, hung on a leaf   S5, on the tree
=====================================  ===================  ===================
Register insertion, mean               207.7                196.7
Register insertion, range              203.4 to 241.4       191.1 to 204.2
Register skew                          38.0                 13.1
Worst macro offset from the mean       +45.7 (g_timer[1])   +9.4 (g_list[3])
Hold TNS, slow / fast                  -348.5 / -373.9      -201.6 / -283.1
Hold buffers added by repair           320                  192
=====================================  ===================  ===================

The SRAM clocks stay on the tree (commit 7f1316f). The tree script adds only
the builder's options. After the tree, the flow stops when any macro clock
pin is more than ``SLICE_MACRO_CLOCK_OFFSET`` (20 ps) from the mean register
arrival. The later runs passed it with offsets of 1.7 to 10.4 ps.

Not checked: S5 was a scratch build, and the comparison was made before
hold repair at one placement only.
