..
   ============================================================================
   walk_contexts.rst  Choice of the walk context count
   ============================================================================

==============================
Run record: walk context count
==============================

The slice parameter ``WALK_CONTEXTS`` is set once, to the value in the
range 4 to 16 that brings the placed slice nearest its planned 24,000
cells. The slice was synthesized and placed three times from commit
365498b, each in a scratch work tree with only the package value changed,
with the project's flow (``make slice-place``, three threads).

The counts of the three runs are given below. Placed cells are the
placement report's ``placed_cells`` (no taps or fill), at the slow corner
with ideal clocks.

================  ===============  ============  ===========  ==========  =========
WALK_CONTEXTS     Synthesized      Placed        Scan flops   Util. (%)   WNS (ps)
================  ===============  ============  ===========  ==========  =========
4                 11,323           12,418        2,982        42.8        +106.3
8                 12,566           13,867        3,168        44.1        +163.8
16                14,619           15,923        3,518        46.1        +135.7
================  ===============  ============  ===========  ==========  =========

No value in the range comes near 24,000. The largest value, 16, comes
nearest and was set in commit 08a4d2c. The design was neither padded nor
cut to reach the planned size. Each context adds about 260 placed cells,
so the slice's logic is smaller than the plan estimated, mainly because
the editor, the scanner and the free lists share one access engine and the
lane buffers are four entries deep.

The count after the first clock tree is recorded with the slice's routed
runs in the run table.
