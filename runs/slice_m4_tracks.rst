..
   ============================================================================
   slice_m4_tracks.rst  M4 track and spacing fix of flipped list banks
   ============================================================================

=====================================================
Run record: M4 pins of the flipped list banks
=====================================================

The first routing of the slice (run S6) stopped in pin access. The router
reported DRT-0073 (no access point) for 276 pins, all of them pins of
``g_list[2]`` (orientation R180) and ``g_list[3]`` (MX), which lay on no
track of their layer. The router's log of this run was not kept.

The fakeram pins lie on the M4 tracks only in R0. A bank flipped about the
x axis puts its M4 pins at y = 44.16 + 42 - 38.172 = 47.988 um, which is
half a pitch (0.024 um) off the M4 grid (offset 0.012 um, pitch 0.048 um).

The first fix moved both flipped banks up by 0.024 um onto a track. The
route then ran, with two violations left.

::

   Metal Spacing on M4 (2.16 44.16)-(18.88 44.18) srcs g_list[0] g_list[2]

The obstructions of the bank below and the bank above are both wide metal,
and the M4 spacing table asks 0.072 um for a width above 0.024 um. The
macro placement script now moves a flipped bank up to the next track that
also leaves this wide-metal spacing to the macro below. L2 and L3 now stand
at y = 44.232 um (commit e4e7eb7).

The results are compared below.

========================  ==============  ===============  ================
Figure                    As placed       Up 0.024 um      Up 0.072 um
========================  ==============  ===============  ================
L2 / L3 at y (um)         44.160          44.184           44.232
Pins without access       276             0                0
Router violations         route stopped   2 (M4 spacing)   0
Floorplan check           32 / 0          32 / 0           32 / 0
========================  ==============  ===============  ================

Not checked: the fix is found by query from the track grid and the layer's
spacing rule, and has been seen to work only for the two orientations that
the slice uses (R180 and MX).
