..
   ============================================================================
   top_clock_trunk.rst  Core clock trunk trials of the top
   ============================================================================

=====================================
Run record: top clock trunk trials
=====================================

The core clock must reach every register, through the slices, 595 ps after
its pin, within 50 ps at the slow corner. The slice views carry 180 to
200 ps of insertion from the slice pin to its flops, so the top must bring
the slice clock pins near 400 ps and its own registers near 595 ps.

Run T13 tried a trunk script on the placement of T11, outside the flow. It
built root, middle, two half and four column-tap buffers along the centre
channel, hung every sink on its column's tap, and gave the tree builder only
the tap nets and the clock-gate outputs. It is compared below with the tree
builder's own tree from the port. Times are slow-corner arrivals in ps.

=============================  ================  ===================  ======================
Tree                           Slice clk pins    Top registers        Skew incl. slice pins
=============================  ================  ===================  ======================
builder from the port          377 to 384        328 to 583           255
trunk, taps and gates listed   365 to 428        314 to 908           593
trunk, taps only               850 to 942        754 to 1,303         549
=============================  ================  ===================  ======================

The clock-gate branches were built after the trunk and not balanced against
it, so the gated skid buffers came 300 ps late.

Runs T14 repeated the trial in scratch builds on the placement of T12 and
later ones, with the slice built at 16 walk contexts. The variants are
listed below.

=================================================  ===============  ===============  ==================================
Variant                                            Top registers    Slice pins       Note
=================================================  ===============  ===============  ==================================
4 taps, taps and gate outputs in one call          540 to 786       357 to 399       gated branches unbalanced
4 taps, gate outputs first, then taps              553 to 667       365 to 421       gated and ungated within a tap
same, west-strip region removed before the tree    534 to 601       347 to 405       reg_clk 154 to 155 (was 179 to 245)
flow, 4 taps with tap balancing                    660 to 713       469 to 510       tap 0 reached the south strip
3 taps a column (north, centre, south strips)      596 to 640       393 to 427       kept
=================================================  ===============  ===============  ==================================

The region that guides the register block is closed to other cells, so the
tree builder put the ``reg_clk`` buffers east of it, with a slew of 92 ps.
The clock tree script now drops the regions before the tree is built. The
kept trunk has three taps for each column, one in each strip, and balances
them. It is in the flow since commit 2f8d463. The top registers of the kept
variant are given after balancing (406 to 616 ps before). With 190 ps in the
slice, the slice flops of this variant come near 583 to 617 ps.

Not checked: these are scratch runs on placement parasitics. The insertion
of the routed top against the 595 ps and 714 ps targets is measured only by
the clock insertion check on a routed top, which has not been recorded yet.
