..
   ============================================================================
   slice_density.rst  Placement density and global-route overflow
   ============================================================================

==================================================
Run record: placement density and route overflow
==================================================

With ``WALK_CONTEXTS`` at 16 the slice grew to about 17,100 cells (run S15,
HEAD 998ce3f with uncommitted edits of the slice and the response lane,
placement density 0.55). Global routing did not close. The first pass left
4,968 tracks over on 954 gcell edges, the repair rounds left 81, 21, 10, 4,
4 and 1, and the final report kept one M4 edge over.

::

   M4 edge (63.84, 51.30)-(64.41, 51.87): capacity 12, usage 13

The nets on that edge belong to the walk contexts. Detailed routing cleared
it with no violation, but a layout is taken as routed only when global
routing ends without overflow. Part of the cause is the grid of run S10.
The M5 straps at 2.7 um take 4% of the M3 and M4 capacity through their via
stacks (M4 from 309,843 to 297,460 tracks).

Run S16 repeated the build at lower densities in scratch builds on the same
RTL. The results are listed below.

==============  =======================  ==============  ================  ======  ===================
PLACE_DENSITY   First pass over          Last rounds     Final overflow    Cells   Setup slow at
                (tracks / edges)                                                   global route (ps)
==============  =======================  ==============  ================  ======  ===================
0.55            4,968 / 954              4, 4, 1         1                 17,110  +112.9
0.50            4,867 / 841              21, 1           0                 17,134  +205.3
0.45            4,576 / 728              15, 2           0                 17,384  +219.4
==============  =======================  ==============  ================  ======  ===================

The density is 0.50 (commit 8020beb), which closes with 250 fewer cells than
0.45. Run S17 confirmed it in the main build (HEAD 3b569d6 with an
uncommitted edit of the editor). The first pass left 4,992 tracks over on
942 edges, the rounds 94, 32, 7, 3 and 1, and the final report 0, with
usage of M2 8.4%, M3 19.7%, M4 19.7%, M5 12.3% and M6 14.4%. Detailed
routing gave no violation over 140,969 um of wire and 186,947 vias.

The stage figures of S17 are given below, in ps.

=====================  ======  =======  =====  ==========  =========  =========  ===============
Stage                  Cells   Buffers  Util.  Setup slow  Hold slow  Hold fast  Insertion slow
=====================  ======  =======  =====  ==========  =========  =========  ===============
tree, before repair    16,396  1,072    46.5   124.8       -33.1      -31.6      207.6
tree, after repair     16,991  1,598    46.9   209.3       44.5       15.0       207.5
global route           17,138  1,745    46.9   191.0       43.0       15.0       207.6
final, extracted       17,138  1,745    46.9   205.5       37.0       10.0       192.2
=====================  ======  =======  =====  ==========  =========  =========  ===============

Open: global routing needs six rounds at 0.50, so 10 to 20% more logic may
need 0.45. No congestion map was written for S17.
