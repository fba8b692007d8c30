..
   ============================================================================
   top_outline.rst  Top rebuilt on the 54% slice
   ============================================================================

==============================================
Run record: top rebuilt on the 54% slice
==============================================

The top was rebuilt to GDS with ``make top-gds`` (six threads) on the slice
views of run S21, and each build was judged by the project's checks and by
``signoff run signoff/mrl.toml --only
placement,macros,grid,routing,antenna,slack,electrical,clocks,ir -j 8``.
Run T21 is the first build with the flow as it stood, T22 the same build
with the router's crosstalk cures off, and T23 the build of commit 3ead66b,
which mends what T22 lost.

1 Outline
=========

The top derives its die from the slice's abstract, and nothing in the
outline scripts had to change. The smaller slice gives the die below, which
the top floorplan check passed in T21 and T23, with 697 of 697 pins on their
edges.

==================================  ============================  =============================
Item                                T19 (um)                      T21 to T23 (um)
==================================  ============================  =============================
Slice                               130.356 x 127.44              122.148 x 118.8
Die                                 594.000 x 297.000             559.440 x 279.720
Die area                            176,418 um2                   156,487 um2
Column channels / row channel       11.772 / 11.880               11.772 / 11.880
Strips north / south / west / east  10.26 / 19.98 / 30.24 / 7.02  10.26 / 19.98 / 28.512 / 7.02
M7 strap pairs                      every 10.152                  every 9.566
Bump pads VDD / VSS                 120 / 98                      98 / 98
==================================  ============================  =============================

The die is exactly twice as wide as tall, and its area is within the goal
of 160,000 um2. The M7 pitch is a fourteenth of the slice pitch of 133.92
um, which the grid script reads from the placed slices, with one pair over
the middle of each slice. The bump list (``flow/mrl/bump_sources.toml``) was
written again from the new grid. VDD lost a row and a column of pads to the
smaller die.

2 Cells
=======

Run T21 routed clean with +59.7 ps of setup and +18.1 ps of hold in the
flow's final report, and every check of the partial sign-off run passed.
Its 49,028 cells are 961 more than in T19. The repair after global routing
put 7,043 buffers on 6,307 nets, and its log names the cause.

::

   [INFO RSZ-0037] Found 1123 long wires.
   [INFO RSZ-9972] Found 7612 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 7043 buffers in 6307 nets.

Most of these buffers sharpen edges on nets into and over the slices
against crosstalk, which no limit of the project asks for. Run T22 turned
these cures off (commits 41b9581 and 2d4d56c). The repair at global routing
then put 42 buffers, and setup rose to +136.8 ps. Two things that the cures
had done by the way were then missing, and the electrical check failed.

::

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 21 pins over; worst load_slew18468/A 0.3874 ns (at most 0.32), u_slice6/scan_en 0.3391 ns (at most 0.2978)
         fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_out[100], scan_out[101], ...

The scan enable is held constant in the functional mode, so repair leaves
its nets alone and sizes its buffers down. The tree script grouped loads by
the instance centre, and a slice's centre lies 60 um from its scan enable
pin, so a leaf took flops of the south strip and of the centre channel and
drove 123 um across a slice. Commit dfea1c0 places a slice by its pin, keeps
each leaf within one row area, builds the levels above the leaves with
BUFx12f and keeps every buffer of the tree. Seventeen scan outputs were
driven straight by a slice pin. Commit 3ead66b gives such an output a
buffer at its port after the clock tree. A first try placed it at the slice
pin, where a BUFx2 drove up to 340 um to the east edge (0.483 ns).

The builds are compared below. Setup is at the slow corner and hold at the
fast corner, in ps.

=================================  =============  ===============  ===============
Figure                             T21            T22              T23
=================================  =============  ===============  ===============
Cells after the clock tree         35,147         35,136           35,150
Buffers of repair at global route  7,043          42               75
Hold buffers                       8,223          8,397            7,165
Cells routed                       49,028         42,734           41,913
Setup, final report / sign-off     +59.7 / +55.5  +136.8 / +134.9  +128.9 / +132.6
Hold, final report / sign-off      +18.1 / +13.6  +19.4 / +18.8    +19.3 / +16.3
Global-route overflow (tracks)     102            109              68
Router violations                  0              0                0
Partial sign-off                   PARTIAL        FAIL             PARTIAL
=================================  =============  ===============  ===============

The top still has 41,913 cells against the specification's ceiling of
34,000. Hold repair is now the largest addition, and half of its buffers
(3,553 of 7,165) lie on the scan shift paths of the response crossbar. Of
the 2,402 scan inputs there that got hold buffers, 2,367 are fed by a flop
about 2 um away that hangs on another leaf of the clock tree. The chains
are stitched by place before the tree is built, so a chain crosses from
one leaf to the next at almost every flop, and the skew between leaves
(up to 54 ps) must be padded. A further 2,220 hold buffers lie on data
inputs of the response crossbar.

Run T24 tried a script, not committed, that reordered each of the 28 top
chains after the tree so that the flops of one leaf follow each other. The
chains then changed leaf 2,532 times instead of 4,396, since a leaf holds
only about 3.6 flops of a chain on average. Hold repair put 5,479 buffers
and the top routed with 40,389 cells, +91.6 ps of setup and +19.5 ps of
hold, and the scan shift check passed. The workload of the partial sign-off
run then failed on the final netlist, on channel 0 of the response path,
and the drop check could not run.

::

   ERROR ir           0 of 1 items passed, 216 s
         error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL, after: BENCH ERROR cycle 2993: channel 0 tag 101 accepted at 2974: group 788: 1 interfaces returned (first 1533)

With the scan enable held low the chain order cannot change the function,
so the fault more likely lies in the repair that followed, which rebuilds
logic. It was not traced, since no equivalence check of the top's final
netlist was run. The reorder was dropped, and the build of T23 was made
again from the committed scripts, with a DEF equal to T23's to the byte.

The global route of the smaller die overflows more than T19's (7 tracks),
and the router cleared every overflow in all three builds.

3 Checks of T23
===============

The project's checks were run on the netlists and parasitics of the two
partial sign-off runs (S21 and T23), with ``TOP_SIGNOFF_DIR`` and
``SLICE_SIGNOFF_DIR`` pointing at them. All passed.

::

   clock    registers  macros    min ps   mean ps    max ps   skew ps    target
   clk          37016      72     562.7     588.3     616.5      53.8   595+-50
   reg_clk        167       0     712.0     715.3     716.5       4.6   714+-50
   CLOCK INSERTION PASS

The flat timing across both levels is listed below in ps. The worst hold
across a slice boundary is 14.9 ps, from the top into ``u_slice7`` at the
fast corner.

======  ======  =========  =========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  =========
func    slow    +134.1     +32.7
func    fast    +372.9     +12.8
shift   slow    +1,079.3   +32.7
shift   fast    +1,129.1   +12.8
======  ======  =========  =========

The scan shift check first failed 23 of T23's 108 chains (6 in T22). Timing
repair had put clock inverters (CKINVDCx16) on these scan paths, which the
check did not follow.

::

   34      0  -             true       FAIL after scan_in[34] the scan path reaches nothing
   23 chains fail, 8092 flops off the chains

The check now takes them for inverters (commit 1eee32c) and passes on T23,
with 108 chains and 37,183 flops shifted through in 416 cycles. It passes on
T22 too, and still fails its three bad cases.

The partial sign-off run of T23 gave SIGNOFF PARTIAL, with placement,
macros, grid, routing, slack, electrical, clocks and ir passed and antenna
not applicable, since the kit has no antenna rules. The clocks reached the
top's registers at 576.6 ps (``clk``) and 703.1 ps (``reg_clk``) on
average at the slow corner, with 52.3 ps of skew and 35.0 ps of slew at the
typical corner.

The drop of 0.426% (VDD) and 0.449% (VSS) counts no power in the slices.
Sign-off takes a slice's power only from a passing whole run of the slice
on the same GDS, and S21 had a partial run only, so each slice was read at
0 mW. T19 drew 53.31 mW a slice and dropped 1.69% on a 98-pad rail. The
drop of the new die with the slices' power has not been measured.

Not run: an equivalence check of the top's final netlist in T23 and T24,
whole sign-off runs of the slice and the top, and with them the
bench, gate-level simulation, equivalence, power, DRC, LVS, the goals and
the record. The check of unknown control outputs on the netlist and the
stage margins were not run on T23.

4 Runs S22 and T25, after the merge of main
===========================================

After main (fitted wire values, clock latencies before the tree) was merged
into this branch (commit b7ca4fe), the slice and the top were built again
and judged by the same partial sign-off runs. The slice (S22) passed its
floorplan check 32 of 32 and all 8 checks, with 17,308 cells, +184.2 ps of
setup and +13.7 ps of hold in the flow's final report. Its final layout
uses 54.035% of the core without fill, just over the 54% aimed at, while the
check judges the placed slice at 53.2%. The top (T25) routed with 42,455
cells, +123.3 ps of setup and +19.1 ps of hold and no router violation, and
its electrical check failed on one input net.

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew18127/A 0.4035 ns (at most 0.32), port_buffer12586/Y 0.3293 ns (at most 0.32)

The port buffer (BUFx2) of an input on the east edge drives 178 um of wire
to the first repair buffer. It is not mended yet. The clock insertion, flat
timing and scan shift checks were not run on T25.
