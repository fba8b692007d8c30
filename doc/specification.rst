..
   ==========================================================================
   specification.rst
   Specification of the multicast replication-list manager
   ==========================================================================

=================
MRL specification
=================

--------
1 Design
--------

The MRL (multicast replication-list manager) holds the outgoing-interface
lists of 2,048 multicast groups for one packet pipe of a router ASIC. The
parser sends IGMPv3, MLDv2 and PIM join and prune records, already resolved to
a group index, and the block adds the interface to the group's list or removes
it. The egress replication engine asks for a group on one of four request
channels and receives the group's list on the matching response channel, as
chunks of up to four 12-bit interface IDs. A member that is not refreshed
expires on the aging tick, and the block prunes it itself.

The block is written in SystemVerilog and built on ASAP7 for 850 MHz at the
slow corner (SS, 0.63 V, 100 C). It has two levels, listed in the following
table.

=======  ===============  ========================  ============================================
Level    Module           Instances                 Content
=======  ===============  ========================  ============================================
top      ``mrl``          one                       record intake, record queues, request and
                                                    response crossbars, aging unit, register
                                                    block, reset synchronizers
slice    ``mrl_slice``    ``u_slice0`` to           256 groups, nine SRAM macros, walk contexts,
                          ``u_slice7``              editor, scanner, free lists, retire queue
=======  ===============  ========================  ============================================

Slice s owns groups 256s to 256s+255, so group bits [10:8] select the slice
and bits [7:0] the group within it. The slice is hardened once and placed
eight times. The planned sizes are given below, counted as placed (without
fill, decap and tap cells).

============================  ===========  ==========  ============
Item                          Slice        Top         Block
============================  ===========  ==========  ============
Cell instances                24,000       17,000      209,000
Specification's cell limit    48,000       34,000
SRAM macros                   9            none        72
Scan chains (provisional)     10           28          108
============================  ===========  ==========  ============

Cells are counted at the first synthesis and again after the first clock tree,
because placement, hold repair and the tree add cells. The slice parameter
``WALK_CONTEXTS`` (4 to 16) is set once, to the value that brings the placed
slice nearest 24,000 cells. It is 16, because no value in the range comes near
24,000 and 16 comes nearest (15,923 placed cells before the clock tree, run
S14 of the run table, and 17,138 on the routed slice of run S17). The top
takes the value from the package and instantiates the slices without an
override.

---------------------------
2 Clocks, modes and resets
---------------------------

2.1 Clocks
~~~~~~~~~~

The block has two clocks, which enter on their own pins on the west edge.

===========  =========  ==========  ==================================  ===================
Clock        Frequency  Period      Source                              Insertion delay
===========  =========  ==========  ==================================  ===================
``clk``      850 MHz    1,176.5 ps  core clock pin                      595 ps +- 50 ps
``reg_clk``  425 MHz    2,353 ps    ``clk`` divided by two outside      714 ps +- 50 ps
===========  =========  ==========  ==================================  ===================

The rising edges of ``reg_clk`` coincide with alternate rising edges of
``clk`` at the pins. The two clocks are timed as synchronous, and data crosses
between them without synchronizers. The insertion delay is measured from the
pin to every register, through the slices for ``clk``, at the slow corner. Note
that a path from ``clk`` to ``reg_clk`` sees the capture clock about 119 ps
later than the launch clock between the two targets, and the two clocks share
no clock path, so with the derates of section 10.2 the late capture stands
about 195 ps after the early launch at the slow corner (517.7 ps and 713.0 ps,
section 10.5). Hold repair pads these paths for that gap less their data
delay.

2.2 Modes
~~~~~~~~~

The block has two modes, selected by ``scan_en``.

=========  ===========  =======================================================
Mode       ``scan_en``  Clocks
=========  ===========  =======================================================
``func``   0            ``clk`` 850 MHz, ``reg_clk`` 425 MHz
``shift``  1            both clocks 100 MHz (10 ns), scan chains shift
=========  ===========  =======================================================

Clock gates are instances of one wrapper (``mrl_clock_gate``) around the ASAP7
cell ``ICGx1_ASAP7_75t_R``, with the test enable tied to ``scan_en``. Every
gated register therefore shifts in ``shift`` mode. Gates are used on wide
storage with an enable (lane buffers, walk-context registers, crossbar and
record buffers).

2.3 Reset distribution
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous at the pins. Each passes a two-stage
synchronizer (``mrl_sync2``) on its own clock. Every register then uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

The synchronized core reset is inverted to active high and distributed through
three register stages, which have no reset themselves. Stage A is one register
in the top. Stage B has one register for each slice and one for the top's own
logic. Stage C is one register inside each slice and one in the top for its
logic. Every core register behind the ports, in the top and in every slice,
therefore enters and leaves reset in the same cycle, 5 ``clk`` edges after the
synchronizer samples the pin. The register reset passes its synchronizer and
one more register, 3 ``reg_clk`` edges in all.

The registers at the ports take their reset one edge ahead of the rest of
their domain, so that no port accepts a transfer in the cycle in which the
logic behind it enters reset, and they leave reset no earlier than their
domain. The edges at which each group of registers is cleared first and last
are listed below. The first is counted from the edge at which the
synchronizer samples the pin low, the last from the edge at which it samples
the pin high again, and both count that edge as edge 0. A group runs again
from the edge after its last clearing edge.

=========================================  ===============================  ===============  ===============================
Registers                                  Reset taken from                 First cleared    Last cleared
=========================================  ===============================  ===============  ===============================
Core registers, top and slices             stage C                          5th ``clk``      4th ``clk``
Intake, request and response port buffers  stage B, held until every        4th ``clk``      the edge at which ``init_done``
                                           slice has initialized                             rises (section 2.7)
Register domain                            register after the synchronizer  3rd ``reg_clk``  2nd ``reg_clk``
Register port and ``counter_clear``        synchronizer output or the       2nd ``reg_clk``  2nd ``reg_clk``
                                           register after it
=========================================  ===============================  ===============  ===============================

The register port's registers are the AXI4-Lite handshake and response
registers and the clear request ``counter_clear``. Their reset is asserted
while either the synchronizer output or the register after it is, so they
are cleared one edge ahead of the register domain and leave reset on the
same edge as the domain. ``csr_awready``, ``csr_wready`` and ``csr_arready``
are cleared to 0 at the port's first clearing edge and stay 0 through its
last. They rise at the 3rd ``reg_clk`` edge after the pin is sampled high,
the first edge at which the register domain runs, so the first transfer is
accepted at the 4th edge and always reaches registers out of reset. A pin
that is sampled low again at the 1st edge starts a new reset, whose first
clearing edge is that 3rd edge, so the ready signals then stay 0.

A transfer is accepted at the edge that ends a cycle in which its valid and
ready signals are both high. Up to the port's first clearing edge (the 2nd
``reg_clk`` edge) the ready signals still hold their values from before the
reset, so a transfer can be accepted at that edge or earlier. The outcome at
the register port, by the edge at which the transfer is accepted, is listed
below.

==========================  ==========================================  ==========================================
Accepted at                 Effect                                      Response
==========================  ==========================================  ==========================================
1st ``reg_clk`` edge or     as without a reset, until the register      returned if taken at the 2nd edge or
earlier                     domain is cleared at the 3rd edge           earlier, else dropped
2nd edge                    a write acts on the register domain until   dropped
                            the 3rd edge, and a read clears no counter
3rd edge or later           none, because the ready signals are 0       none
==========================  ==========================================  ==========================================

Such a transfer can still act in the core domain, which a register reset
alone does not clear. A counter read with ``clear_on_read`` at 1 that is
accepted at the 1st edge or earlier clears its counter at the second ``clk``
edge after the read (at the 2nd ``reg_clk`` edge at the latest), even when its
data are dropped. The core has sampled every clear request that was loaded by
then, so the port's reset never cuts one short (MRL interface, section 7.1).
A ``TICK_PERIOD`` value written up to the 2nd edge is used by the core until
the 3rd edge and can give one early tick in that time (MRL interface, section
8). A send written to ``INJECT_CTRL`` up to the 2nd edge starts the record
injection, which is then applied once or not at all (section 2.6).

In the core domain a record or request accepted after the pin falls, up to
the 4th ``clk`` edge at which the port buffers are cleared, is lost with the
core state, which is cleared at the 5th. The ready signals of these ports
are 0 from the 4th edge until every slice has initialized. Each reset must be
held for at least the length of section 2.4.

2.4 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``reg_rst_n`` for
at least 4 ``reg_clk`` cycles (8 ``clk`` cycles), with both clocks running.
Each length is the sum of the stages below, so that the pin is still low when
the reset has cleared the last register that it must clear and, for the core,
when the register domain has sampled ``core_in_reset``.

===========================================================  ==========  ==============
Stage                                                        ``rst_n``   ``reg_rst_n``
===========================================================  ==========  ==============
Two-stage synchronizer                                       2 ``clk``   2 ``reg_clk``
Distribution registers                                       3 ``clk``   1 ``reg_clk``
Clearing cycle at every register                             1 ``clk``   1 ``reg_clk``
Register domain samples ``core_in_reset`` (one ``reg_clk``)  2 ``clk``
Minimum length                                               8 ``clk``   4 ``reg_clk``
===========================================================  ==========  ==============

One clearing cycle is enough for the whole response path. Its port buffer, the
output buffer that drives ``rsp_valid`` (section 7.3), is cleared at the 4th
``clk`` edge and the lanes and merges at the 5th. The output buffer's ready is
0 from the 4th edge, so no chunk enters it from the merges before they are
cleared. A pulse at the pin can lose one cycle in the synchronizer, because
either of its edges may be resolved one clock edge late, so a pulse of the
minimum length holds the synchronized core reset for at least 7 cycles, against
the 3 that clearing and sampling need. A shorter pulse is outside the
specification. One that falls and rises between two edges of its clock resets
nothing, and a core reset seen at only one ``clk`` edge clears the core but can
end before the register domain samples ``core_in_reset``.

2.5 Effect of each reset
~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives what each reset does, alone and together.

=====================  ======================================================  ======================================================
Reset                  Core domain                                             Register domain
=====================  ======================================================  ======================================================
``rst_n`` alone        Every list, free list, epoch, queue, crossbar buffer,   Configuration is kept. ``STATUS.core_in_reset`` reads
                       walk context and counter is cleared, then the slices    1 during the reset, and reads of core values return
                       initialize.                                             their reset values. A pending injection is dropped
                                                                               and ``STATUS.inject_lost`` is set.
``reg_rst_n`` alone    Keeps running, with the default tick period from the    Configuration returns to its defaults. AXI4-Lite
                       next cycle.                                             transactions in progress lose their responses
                                                                               (section 2.3).
both                   Cleared as for ``rst_n`` alone. The order in which the  Cleared as for ``reg_rst_n`` alone.
                       pins rise is free.
=====================  ======================================================  ======================================================

No port accepts a transfer while the logic behind it is in reset.
``rec_tready`` and ``req_ready`` are low during the core reset and until every
slice has initialized, and ``rsp_valid`` is low during the core reset.
``csr_awready``, ``csr_wready`` and ``csr_arready`` are low during the register
reset, from and to the edges given in section 2.3. After a reset of the
minimum length the behaviour does not depend on the state before it. The SRAM contents before the reset do not matter either,
because the initializer writes every head word and list word, and a timer slot
is only read for a valid ID, after the join that wrote it.

During a core reset alone the register port keeps running, because the
register domain is not in reset. It answers accesses to the addresses that
show core values as listed below, and every other register behaves as
without a reset.

==========================================  ==================================================================
Access during ``rst_n`` alone               Outcome
==========================================  ==================================================================
read of a counter, ``SLICE_FREE`` or        OKAY, with the value that the core register holds, its reset
``SLICE_EPOCH``                             value (0) from the 5th ``clk`` edge of the reset on
read of ``STATUS``                          OKAY, ``core_in_reset`` 1 from the core's first clearing edge on,
                                            ``init_done`` 0
write to a counter, ``SLICE_FREE`` or       SLVERR and no effect, as at any time, because they are read-only
``SLICE_EPOCH``
write of 1 to ``INJECT_CTRL``               SLVERR and nothing sent while ``core_in_reset`` is 1 or
                                            ``init_done`` is 0 (MRL interface, section 6)
counter read with ``clear_on_read`` at 1,   OKAY with 0. The clear request reaches a core held in reset, which
accepted at edge R                          ignores it unless its last clearing edge is R or R + 1, and then
                                            clears the restarted counter at R + 2 or R + 3 (MRL interface,
                                            section 7.1)
==========================================  ==================================================================

2.6 Transfers between the clocks cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values that cross between the clocks (configuration, status and counters) are
sampled in every cycle, so a reset only changes the value that the next sample
sees. The clear of a counter read while ``clear_on_read`` is 1 spans three
``clk`` edges, and the outcome of a reset that meets it is given in the MRL
interface, section 7.1. The one transfer that spans more cycles is the record injection,
a four-phase handshake of ``inject_req`` (register domain) and ``inject_ack``
(core domain), described in the MRL interface, section 6. The outcome of a
reset that cuts it depends on its phase, as listed below.

======================================  ==============================================  ===================================================
Phase when the reset arrives            ``rst_n``                                       ``reg_rst_n``
======================================  ==============================================  ===================================================
request high, not yet taken             record dropped, ``inject_lost`` set             record applied once or not at all
request high, record taken (ack high)   record cleared with the core state,             record applied once
                                        ``inject_lost`` set
request low, ack still high             record cleared with the core state,             record applied once
                                        ``inject_lost`` set
======================================  ==============================================  ===================================================

The core takes the record if it samples ``inject_req`` high at or before the
edge that clears the request register, so under ``reg_rst_n`` the record is
applied once or not at all, and never twice. ``inject_lost`` is set whenever
the register domain sees ``core_in_reset`` while ``inject_busy`` is 1, and a
register reset clears it.

2.7 Initialization
~~~~~~~~~~~~~~~~~~

When the core reset ends, each slice initializes in 256 cycles. It writes every
head word as empty and links the 256 chunks of each list bank into that bank's
free list, all four banks in parallel (row r points to row r+1, and row 255
ends the list). Each slice then raises ``init_done``. ``rec_tready`` and
``req_ready`` rise no later than 300 ``clk`` cycles after ``rst_n`` rises. The
register port is ready no later than 4 ``reg_clk`` cycles after ``reg_rst_n``
rises. The first tick comes ``TICK_PERIOD`` cycles after the core reset ends,
which is after initialization because the period is at least 1,024 cycles.

--------------
3 Word formats
--------------

Reserved bits are written as zero and ignored on input. The record word
(``rec_tdata``, and ``INJECT_HI``/``INJECT_LO`` for injected records) has the
following fields.

========  ===============  ===========================================================
Bits      Field            Values
========  ===============  ===========================================================
[10:0]    group            0 to 2,047
[22:11]   interface ID     0 to 4,095
[30:23]   lifetime         aging ticks, used by joins (section 6.2)
[32:31]   opcode           0 join, 1 prune, 2 and 3 refused at intake and counted
[34:33]   source protocol  0 IGMPv3, 1 MLDv2, 2 PIM, 3 reserved, not used by the logic
[39:35]   reserved
========  ===============  ===========================================================

A response chunk has 60 bits, on ``rsp_data`` and on the slice's
``lane_data``.

========  ==========  ==============================================================
Bits      Field       Values
========  ==========  ==============================================================
[47:0]    IDs         ID k in [12k+11:12k]. IDs outside the valid mask are
                      undefined.
[51:48]   valid mask  0001, 0011, 0111 or 1111, and 0000 only for an empty group
[58:52]   tag         the tag of the request
[59]      last        1 on the last chunk of the walk
========  ==========  ==============================================================

A chunk pointer is {bank[1:0], row[7:0]}. The list banks hold 64-bit list
words in the following format.

========  ============  =======================================================
Bits      Field         Values
========  ============  =======================================================
[47:0]    IDs           ID k in [12k+11:12k]
[51:48]   valid mask    packed from slot 0, as in the response chunk
[61:52]   next pointer  next chunk of the list, or of the bank's free list
[62]      end           1 on the last chunk of a list or of a free list
[63]      reserved
========  ============  =======================================================

A free chunk uses only [61:52] and [62]. Its next pointer always names a chunk
of the same bank. Timer bank b, row r, holds the timer word of the chunk at
list bank b, row r, with the 8-bit expiry epoch of ID slot k in [8k+7:8k]. The
head table row g holds the head word of group g (group bits [7:0]), as follows.

========  ============  ================================================
Bits      Field         Values
========  ============  ================================================
[9:0]     head pointer  first chunk of the list
[10]      non-empty     0 for an empty list, whose word is all zero
[19:11]   members       0 to 256
[26:20]   chunks        0 to 64
[31:27]   reserved
========  ============  ================================================

-------
4 Slice
-------

4.1 Macros and units
~~~~~~~~~~~~~~~~~~~~

Each slice holds nine SRAM macros, listed below and numbered m = 0 to 8 in the
RTL. Both macro types have typical-corner views only, so their timing carries a
10% derate and every figure that rests on them is an estimate.

======  =========  ========================  ==========================================
m       Macro      Kit cell                  Content
======  =========  ========================  ==========================================
0 - 3   L0 to L3   ``fakeram_256x64``        list banks, 1,024 chunks
4 - 7   T0 to T3   ``fakeram7_256x32``       timer words of the chunks in L0 to L3
8       H          ``fakeram7_256x32``       head words of the 256 groups
======  =========  ========================  ==========================================

The macros are reached through the wrappers ``mrl_ram_256x64`` and
``mrl_ram_256x32``. The kit's simulation models OR each write into the stored
word and have no write mask. The project simulates the macros with its own
models, which overwrite the whole word and return the old word on a read of the
address being written. Every partial update, such as one timer slot, is a read,
a merge and a write of the whole word.

The units of the slice are listed below.

========================  =====================================================================
Unit                      Function
========================  =====================================================================
Request input             takes one request a cycle from the top and allocates a walk context
Walk contexts             ``WALK_CONTEXTS`` walks, each reading the head word, then one chunk
                          every two cycles
Bank arbiters             one per macro, one access a cycle
Response lanes            one per channel, a 4-entry buffer whose oldest entry is the output
                          register
Editor                    applies joins and prunes by copy on write and swaps the head word
Free lists, retire queue  one free list per list bank, and old chunk segments that wait for
                          walks to finish
Scanner                   walks every group after each accepted tick and queues expiry prunes
Initializer               clears the head table and builds the free lists after reset
========================  =====================================================================

4.2 Walk pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk reads the head word and then follows next pointers. The read data of
every macro is registered at the macro (the bank register). In the cycle after
a list read, the next pointer passes bank select and the arbiter of the
addressed bank to its address pins. This pointer chase is the slice's critical
path, planned at about 700 ps of logic and wire against about 985 ps available,
and it fixes each walk at one chunk every two cycles.

The latency of a walk is counted from the clock edge at which ``req_valid``
and ``req_ready`` are both high at the pins (the end of cycle 0) to the edge
that ends the first cycle in which ``rsp_valid`` is high. Without contention
it is 11 cycles as built. The register that holds the request or its data in
each cycle is listed below.

=====  ========================================================================
Cycle  Register or event
=====  ========================================================================
0      request handshake at the pins
1      main register of the channel skid buffer, crossbar grant
2      grant register of the top toward the slice
3      slice input register, context allocated, head read requested
4      head read at H
5      head word in the bank register, first chunk read requested
6      chunk read at its list bank
7      chunk in the bank register, next pointer to the next bank
8      slice lane register (``lane_valid``)
9      input register of the column merge
10     input register of the centre merge
11     output register, ``rsp_valid`` high
=====  ========================================================================

The architecture planned 10 cycles with one register between the crossbar
grant and the slice's input. The slice boundary is registered on both sides
(MRL interface, section 9.1), which adds cycle 2. The specification's limit
is 12 cycles, so 1 cycle remains for a stage that layout may need. A read
requested in cycle N is at the macro in cycle N+1 and in the bank register in
cycle N+2. For an empty group the context requests a null read in cycle 5,
which uses no bank but takes a lane slot and a lane grant, and delivers
{mask 0000, last 1, tag} to the lane in cycle 8.

4.3 Walk rules
~~~~~~~~~~~~~~

A walk follows the rules below, which keep every chunk that is read and stop a
held channel from taking the contexts of the others.

#. A walk has at most one read in flight, so it advances at most one chunk
   every two cycles.
#. A walk requests a chunk read only when its lane has room, that is when the
   lane's 4 entries exceed the chunks held plus the reads in flight to that
   lane.
#. The arbiters together grant at most one read for each lane in a cycle. Each
   lane first selects one candidate context, and each list bank then arbitrates
   among the lane candidates that address it. A read returned in that cycle to
   a lane whose candidate wins no bank may then take a bank that is left.
#. A new request takes the head table before the contexts that wait for a head
   read.
#. A context is freed in the cycle in which the chunk with the end bit reaches
   its bank register. That chunk goes out with ``last`` set.
#. A channel holds at most ``WALK_CONTEXTS``/2 contexts of a slice, and one
   context of each slice stays reserved for every other channel (section 7.2).

Because lane grants are limited to one a cycle, at most one walk of a channel
ends in a slice in one cycle.

4.4 Bank arbitration
~~~~~~~~~~~~~~~~~~~~

Each macro serves one access a cycle. Its clients are the walks (list banks and
H), the editor and the scanner, and the initializer uses the editor's port.
Walks never read the timer banks. The arbiters are work-conserving. A
maintenance client (editor or scanner) that has waited 15 cycles with a request
takes the next slot, so each of them is guaranteed one slot in 16 of every
macro while it has work. When both are due in the same cycle, the editor goes
first and the scanner takes the slot after it. Otherwise walks come first, then
the editor, then the scanner. Walks are served in round-robin order among
lanes, and no walk waits without bound while its lane has room.

4.5 Response lanes
~~~~~~~~~~~~~~~~~~

Each lane has 4 entries. The depth is set by the read loop. A chunk that leaves
the lane in cycle P frees room that a grant can use in cycle P+1, and the chunk
read by that grant enters the lane in cycle P+4. A loop of 4 cycles needs 4
entries to send one chunk every cycle. A lane that is one entry shorter, or a
loop that is one cycle longer, limits the lane to three chunks in four cycles.
No lane buffer can overflow, because room counts the reads in flight.

--------------
5 List editing
--------------

5.1 List layout
~~~~~~~~~~~~~~~

A list is a chain of chunks from the head chunk to the chunk with the end bit.
Every chunk but the head holds four IDs, and the IDs of a chunk are packed from
slot 0. The head chunk therefore holds members - 4 x (chunks - 1) IDs, and a
list of n members takes the fewest chunks, n/4 rounded up. The editor never
writes a list word that a walk can reach, so every walk sees one committed
version of the list. The only write in place is a timer word, which walks do
not read.

The editor applies the records of its slice one at a time in arrival order.
A held record stays in the editor, and no later record passes it. When a record and an expiry prune from the scanner both
wait, the editor takes them in turn, so two expiry prunes never follow each
other while a record waits. Each edit ends with the head swap of section 5.4.
The rules of sections 5.1 to 5.7 and 6.1 were fixed with the protocol models
(MRL protocol models, section 6).

5.2 Join
~~~~~~~~

A join (g, ID, L) reads the head word and searches the list for the ID, one
chunk at a time.

* If the ID is present, the editor reads its timer word, sets the slot to the
  current epoch plus L and writes the word back. The list is not changed and no
  head swap follows. The new expiry replaces the old one, even when it is
  earlier.
* If the list holds 256 members, the join is refused and counted.
* If the head chunk holds fewer than four IDs, a copy of it is written with the
  ID in the lowest free slot, and its timer word is copied with that slot set.
* If the head chunk is full or the list is empty, a new chunk is written with
  the ID in slot 0 (mask 0001), linked in front of the old head, or ending the
  list if it was empty. Its timer word is written with slot 0 set.

Every join that adds a member needs one free chunk and is subject to the
reserve of section 5.7.

5.3 Prune
~~~~~~~~~

A prune (g, ID) reads the head word and searches the list. Let the ID be in
slot j of chunk p (p = 0 for the head chunk), and let the head chunk hold n IDs.

* If the ID is absent, a prune from a record is counted as missed, and an
  expiry prune is dropped without a count.
* An expiry prune is conditional. The editor reads the member's timer again and
  drops the prune if the member is no longer expired (section 6.2).
* For p = 0, the head chunk is copied without the ID, and the ID in slot n-1
  moves with its timer into slot j.
* For p > 0, chunks 0 to p are copied. The head copy gives up its ID in slot
  n-1 (the donor). Chunks 1 to p-1 are copied unchanged. The copy of chunk p
  has the donor and its timer in slot j in place of the pruned ID.
* A head copy left empty is dropped. The new head is then the copy of chunk 1,
  or the old chunk 1 when p = 0, or the list becomes empty.
* The last copy links to the old successor of chunk p, or ends the list.

A prune needs p+1 new chunks, or p when the head copy is dropped. Prunes may
use the reserve. A prune that needs no chunk (p = 0 with one ID in the head
chunk) writes no copy and goes straight to the head swap. An editor that
waited there for a copy write would stall.

5.4 Head swap and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~

When every new chunk and its timer word are written, the editor writes the new
head word in one access (head pointer, non-empty, members and chunks). A walk
whose head read is granted before this write returns the old version, and one
granted after it returns the new one. Both are complete versions.

In the cycle in which the head write is granted, the editor takes a snapshot
of the walks that may still read the old chunks. The snapshot holds every busy
walk context on group g, less those whose ``ctx_done`` is in that cycle, and
the scanner when its walk is on group g. Walks on other groups are not
recorded, so a walk parked on a held channel pins only the old chunks of its
own group.

A walk context counts as on its group from the cycle in which it is allocated
and its head read is presented, not from the arrival of its head word. A
context allocated one cycle before the head swap would otherwise be left out
and read a freed chunk. It stays on the group until its ``ctx_done``. The
scanner counts as on a group from the grant of its head read until its walk of
that group ends or is abandoned. A ``ctx_done`` clears the context's bit in
every entry of the retire queue in the same cycle, and the bit is clear before
the context can be allocated again.

5.5 Retire queue
~~~~~~~~~~~~~~~~

The old segment of an edit goes to the retire queue with its snapshot. The
segment starts at the old head and is p+1 chunks long for a prune, and one
chunk (the old head) for a join that copied the head. A join that adds a new
chunk in front retires nothing. The queue has 8 entries. A freed context clears
its bit in every entry, and the scanner's bit is cleared when its walk of that
group ends or is abandoned. An entry whose snapshot is empty is freed by the
editor between records and while it holds, one chunk at a time. Any such entry
may be freed first. The RTL takes the oldest entry whose snapshot is empty,
so one walk held on its channel does not stop the others from retiring. Each
chunk is read for its old next pointer and then written as the new head of its
own bank's free list.

5.6 Free lists and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each list bank has its own free list, used last in first out, with a head
pointer and a count. The bank for a new chunk is chosen as follows.

* A new head chunk of a join is taken from the bank before its successor's,
  bank (b - 1) mod 4 when the old head is in bank b. For an empty list it is
  taken from the bank with the most free chunks, the lowest bank on a tie.
* Every copy (a head copy of a join, a prune copy) is taken from the bank of
  its original. The copy of chunk i+1 is allocated once the next pointer of
  chunk i is known.
* When the chosen bank's free list is empty, the next bank in the order b+1,
  b+2, b+3 (mod 4) that has a free chunk is used.

A list built by joins therefore runs through the banks in order, so a list of
up to four chunks has its chunks in distinct banks, and no bank holds more than
chunks/4, rounded up, of a longer list. Prunes keep this property, because
copies stay in their banks and the donor rule moves no chunk. Only the fallback
to another bank breaks it, which lowers the one-group ceiling of section 8.3.

5.7 List cap, reserve and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A list holds at most 256 members in 64 chunks. Each slice keeps 64 free chunks
in reserve so that a prune, which needs at most 64 copies, can always be
applied. The slice's lists therefore hold at most 960 of its 1,024 chunks. The
records that are refused, or held, are listed below.

=============================================  ====================  ==========================  =========================
Record                                         Free chunks           Retire queue                Outcome
=============================================  ====================  ==========================  =========================
join of a new member, list of 256 members      any                   any                         refused, ``JOINS_REFUSED``
join of a new member                           fewer than 65         empty                       refused, ``JOINS_REFUSED``
join of a new member                           fewer than 65         not empty                   held, then checked again
prune                                          fewer than copies     not empty                   held
any record that retires chunks                 any                   full                        held
=============================================  ====================  ==========================  =========================

A join is checked in this order: the cap, then the reserve, then a full
retire queue. A join that links a new chunk in front retires nothing, so it
does not wait for room in the retire queue. A record is held before anything
is allocated for it, and the editor goes on freeing retired chunks while it
holds.

A held record stays in the editor, so the slice's record queue fills and
``rec_tready`` falls. No record is dropped. When the retire queue is empty at
least 64 chunks are free, so a prune can always proceed once it has drained.

-------
6 Aging
-------

6.1 Epoch and tick
~~~~~~~~~~~~~~~~~~

Each slice keeps its own 8-bit epoch, cleared by the core reset. The aging unit
in the top sends a one-cycle ``tick`` to all slices with equal latency every
``TICK_PERIOD`` cycles. A slice takes a tick only when its previous sweep has
finished, its prune queue is empty and the editor is not applying an expiry
prune. It then increments its epoch and starts a sweep. Otherwise it ignores
the tick and counts it (``TICKS_SKIPPED``). The slices' epochs may therefore
differ, and each slice's timers count in its own epoch. Expiry is judged
against the epoch, which moves only at an accepted tick, so a member can
become expired only then.

6.2 Expiry rule and lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A join stores the expiry epoch e + L, where e is the slice's epoch when the
editor applies the join and L is the lifetime. A member is expired when
(epoch - expiry) mod 256 is in 1 to 128, and live when it is 0 or in 129 to
255. Lifetimes are therefore limited to 1 to 127 at intake. A join with a
lifetime of 0 is refused and counted (``REFUSED_LIFETIME``), a lifetime above
127 is taken as 127, and a prune ignores the field.

A member joined at epoch e is live at epochs e to e+L and expired from e+L+1.
Counted in accepted ticks, it lasts at least L and less than L+1 tick periods
after the join is applied, and the sweep that starts at epoch e+L+1 prunes it.
It is absent from every walk whose head read follows that prune, and in any
case before the slice takes its next tick. A member that stays in a list 128 ticks after it expired would read as
live again. The tick rule of section 6.1 prevents this, because no tick is
taken while the prunes of the previous sweep are unfinished, even when a held
response channel keeps the editor waiting for many tick periods.

6.3 Scanner
~~~~~~~~~~~

After each accepted tick the scanner walks groups 0 to 255 in order. For each
group it reads the head word, then each chunk and its timer word in list order,
and pushes a conditional prune (group, ID) into the 4-entry prune queue for
every valid ID that is expired. Its walk is recorded in snapshots like a walk
context. The sweep ends when the walk of group 255 ends.

The scanner never waits with a walk open. When it must push and the prune queue
is full, it ends the walk, which releases its snapshot bit. It starts that group
again from its head word once the prune queue is empty and the editor is not
applying an expiry prune. Members already pruned are then gone from the list,
and a repeated prune is harmless because prunes are conditional.

6.4 Sweep time and tick period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep is a chain of dependent reads, one for each head word and one for each
chunk (its list word and timer word are read together). With the lists full
there are 256 + 960 = 1,216 steps. A step takes 3 cycles without contention
(grant, read, bank register) and at most 19 cycles when walks hold every
macro, because the scanner is granted no later than 16 cycles after it asks.
The sweep times, without restarts after a full prune queue, are derived below.

=============================  =================  ===============
Case                           Cycles per step    Sweep
=============================  =================  ===============
without contention             3                  3,648 cycles
walks on every macro           19                 23,104 cycles
=============================  =================  ===============

``TICK_PERIOD`` resets to 850,000 cycles (1 ms), 36 times the worst-case
sweep. Values below 1,024 are taken as 1,024. A period below 23,104 cycles is
allowed, but a tick can then arrive while the sweep or its prunes are still
running. That tick is skipped and counted, and aging runs slower than the
period states, never faster. The prunes that a sweep queues are not included
above, since their number depends on the traffic.

-----
7 Top
-----

7.1 Record intake
~~~~~~~~~~~~~~~~~

Record intake takes ``rec_tdata`` into a 2-entry skid buffer, and
``rec_tready`` is high while the buffer is not full. At the merge point after
the buffer, a record injected through the register port goes ahead of the
parser record offered in the same cycle. Each record that passes the merge
point is counted (``RECORDS_ACCEPTED``), and then decoded. Refused records
(opcodes 2 and 3, joins with lifetime 0) are counted and dropped, lifetimes are
clamped, and the record is steered by group bits [10:8] to that slice's record
queue (4 entries). A record whose queue is full waits at the head of the
intake, which stops records for every slice.

7.2 Request crossbar and context credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a 2-entry skid buffer on its request port. In each cycle the
crossbar gives each slice at most one request, in round-robin order among the
channels whose oldest request is for that slice and passes the credit rule. The
grant is registered toward the slice.

The crossbar keeps, for each slice, the number of free walk contexts F and the
contexts in use by each channel U[c]. A request of channel c may go to slice s
only when both of the following hold, where R is the number of other channels
c' with U[c'] = 0:

* U[c] < ``WALK_CONTEXTS``/2,
* F - R >= 1.

One context of every slice thus stays free for each channel that has none, and
two held channels cannot take every context. The crossbar takes a credit in the
grant cycle. A ``walk_done`` pulse at the slice boundary in cycle t returns it
for a grant in cycle t+1. With the grant in cycle G, the slice input register
holds the request in cycle G+2, the last of k chunks reaches its bank register
in G+4+2k and ``walk_done`` is high in G+5+2k. A walk of k chunks therefore
holds its credit for 6 + 2k cycles from the grant. Single walks of 1, 3 and 8
chunks raised ``walk_done`` 7, 11 and 21 cycles after their grants in
simulation (run record of the one-group rate).

7.3 Response crossbar
~~~~~~~~~~~~~~~~~~~~~

For each channel the response crossbar merges the eight slices' lanes in two
registered stages. Column merge k takes slices k and k+4, and the centre merge
takes the four columns. Each stage has a 2-entry skid buffer on each input with
a registered ready and serves its inputs in round-robin order. An output skid
buffer drives ``rsp_valid`` and ``rsp_data`` from its main register. Chunks of
one walk leave in list order, and chunks of different walks on one channel may
interleave.

7.4 Aging unit and register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aging unit counts ``clk`` cycles. It sends a tick and restarts the count
when the count reaches ``TICK_PERIOD`` - 1 or more, so a lower period takes
effect at once. The tick reaches all slices through registers of equal depth.

The register block runs on ``reg_clk`` and holds configuration, status, record
injection and the read side of the counters. The counters themselves are in the
core domain. The registers are specified in the MRL interface, section 5.

A read of a counter while ``COUNTER_CTRL.clear_on_read`` is 1 loads a clear
request and the counter's index into four ``reg_clk`` registers. These are the
only register-domain signals that ECO 1 takes into the core domain, and each
is registered once on ``clk`` (``clear_seen``, ``clear_slot``) before the
decode fans out to the 256 counter bits. They run from ``reg_clk`` to
``clk``, so the capture clock stands about 119 ps before the launch clock and
the paths lose that much of the 1,176.5 ps period for setup, with a few gates
of logic. The hold need of section 2.1 is on the paths from ``clk`` to
``reg_clk``, which are the counter, ``SLICE_FREE`` and ``SLICE_EPOCH`` bits
into ``csr_rdata``. ECO 1 keeps their number, since it replaces the read
logic of two ``csr_rdata`` bits instead of adding to it. A hold miss there
would now count an event twice, in the value read and after the clear, so
these paths stay under sign-off's hold check at both corners. Each counter
keeps its last step and the sum of its last two steps, which a clear loads,
with the step of the clear's own edge, in place of the counter's next value
(MRL interface, section 7.1).

-------------
8 Performance
-------------

8.1 Throughput
~~~~~~~~~~~~~~

The ``workload`` run first churns the lists with joins and prunes, then offers
a request on every channel in every cycle for groups of 1 to 16 members chosen
uniformly, and prints ``FIGURE walks_per_kcycle``, the completed walks per
1,000 cycles. The specification requires at least 1,000. The resources are
loaded as follows at one walk a cycle.

==========================================  ============================  ========
Resource                                    Capacity                      Load
==========================================  ============================  ========
Response channels, 2.5 chunks a walk        1.6 walks a cycle             62%
Request crossbar, 4 channels to 8 slices    3.3 distinct slices a cycle   30%
Walk contexts, 11 cycles a walk             128 contexts                  9%
List banks of one slice                     4 reads a cycle               8%
==========================================  ============================  ========

The groups of 1 to 16 members take 2.5 chunks on average, because every chunk
but the head is full. The response channels are the binding resource, with 60%
margin above the required rate for bank conflicts, head-of-line waits in the
request skid buffers and the slots taken by edits and sweeps.

8.2 Latency
~~~~~~~~~~~

The ``latency`` run prints ``FIGURE first_chunk_cycles``, the largest number of
cycles from the request handshake at the pins to the first cycle in which
``rsp_valid`` is high, without contention. The specification's limit is 12
cycles. The design gives 11 (section 4.2), and the testbench measures 11
(run S17).

8.3 One-group ceiling
~~~~~~~~~~~~~~~~~~~~~

All requests for one group go to one slice, which takes one request and one
head read a cycle. For a group of k chunks with at most m of them in one bank,
the ceiling in walks a cycle is the least of four terms:

* 1, the request input and the head table,
* 1/m, the busiest list bank,
* 4/k, the four response lanes and channels, one chunk a cycle each,
* ``WALK_CONTEXTS``/(6 + 2k), the credits of section 7.2.

While the editor or scanner has work, the first two terms can lose one slot in
16. For k of 4 or less the credit term never binds, and for longer lists the
bank term is the least.

Lists of up to four chunks come within 3% of the ceiling. Their walks read the
banks in list order and can follow each other one cycle apart, and a lane whose
candidate wins no bank issues the read returned to it instead (section 4.3), so
that a walk parked on a busy bank leaves no other bank idle. Longer lists read
every bank more than once a walk, and for k = 4m the lanes and the banks are
all full at the ceiling. Their walks meet at lanes and banks and park, and a
parked walk keeps its context, so the contexts bind before the banks do.

The rate that the design gives for k > 4 is estimated as that of a closed loop
of W = ``WALK_CONTEXTS`` walks. Each walk takes the head table H once and list
bank b once for each of its c_b chunks there, one cycle a visit, and spends the
other 5 + k cycles of its credit loop of 6 + 2k cycles outside the macros. Mean
value analysis treats each macro s as a queue with visits D_H = 1 and D_b =
c_b, and gives the rate X(W) by the steps below for n = 1 to W, starting from
queues Q_s(0) = 0::

    R_s(n) = D_s (1 + Q_s(n-1))
    X(n)   = n / (5 + k + R_H(n) + R_0(n) + R_1(n) + R_2(n) + R_3(n))
    Q_s(n) = X(n) R_s(n)

The design rate is the ceiling for k of 4 or less and the lesser of the
ceiling and X(W) for longer lists. The ``one_group`` run offers requests for
one group on all four channels in every cycle, with ``rsp_ready`` high, and
measures the rate over a window after a warm-up. The rate must be at least 90%
of the design rate and never above the ceiling. The
rates for ``WALK_CONTEXTS`` = 16 and lists built by joins are listed below.
The measured rates come from the bench run in the run record of the
one-group rate.

======  ======  ========  ===========  =================================
k       m       Ceiling   Design rate  Measured (walks per 1,000 cycles)
======  ======  ========  ===========  =================================
1       1       1.000     1.000        1,000
2       1       1.000     1.000
2       2       0.500     0.500        500 (``same_bank``)
3       1       1.000     1.000        977 to 1,000, channels started
                                       2 to 4 cycles apart
4       1       1.000     1.000        1,000
5       2       0.500     0.491
6       2       0.500     0.442
8       2       0.500     0.384        391
16      4       0.250     0.198
64      16      0.0625    0.0502
======  ======  ========  ===========  =================================

The testbench checks k = 1 and k = 4 in slice 1, and k = 3 with the channels
started 2, 3 and 4 cycles apart and k = 8 with two chunks in every bank in
slice 3.
The ``slices`` run checks k = 4 with m = 1 in every slice, with the four
channels started one cycle apart. In every one-group measurement each channel
must take at least 80% of an even share of the walks, because lanes and
channels are served in round-robin order.

A list built by joins after reset has m = k/4 rounded up (section 5.6). The
``same_bank`` run places two chunks of one group in one bank through the
fallback of section 5.6 and checks the ceiling for m = 2. While walks of that
group keep bank 1 and the head table busy, slice 2 is swept with a tick period
just above the sweep's bound of section 6.4, and the next tick must be taken.
The run then starts a new list while banks 1 and 3 hold the most free chunks,
so that the list must start in bank 1, fall back to bank 1 for its second
chunk and keep the ceiling of m = 2.

-----------
9 Floorplan
-----------

9.1 Sizes
~~~~~~~~~

The first outline is derived from the estimates below and is corrected at RTL
freeze from the area of the first routed slice. Utilization is the area of
standard cells, taps and macros over the slice core, on the final layout. The
growth of 20% covers repair, hold buffers and the clock tree. The die adds the
strips of section 9.2 and the 12 um channels to the slice array.

=============================================================  ==============================
Item                                                           Estimate
=============================================================  ==============================
Slice cell area, 24,000 cells                                  about 3,100 um2
Slice macro area, 4 x 16.72 x 42 + 5 x 8.36 x 42 um2           4,564.6 um2
Slice cell area after routing (scan flops, 20% growth)         about 3,800 um2
Slice core at 54% utilization                                  about 15,400 um2
Slice outline                                                  near 126 x 122 um (54.4%)
Die width, 22 + 4 x 126 + 3 x 12 + 7 um                        569 um
Die height, 10 + 2 x 122 + 12 + 20 um                          286 um
=============================================================  ==============================

The die is 569 x 286 um, a ratio of 1.99. Each macro input pin has room for
about five hold buffers, since hold repair adds about 2,500 buffers on the 506
macro inputs of a slice.

The slice as built is smaller than the estimate. Runs S1 to S20 and T1 to
T20 used a trial outline of 130.356 x 127.44 um, at which the routed slice
used 46.9% of its core, in a die of 594 x 297 um. At RTL freeze the routed
slice of run S18 held 7,285.5 um2 of cells, taps and macros, and 54%
utilization gives the outline below. The height of the core is a multiple of
2.16 um (rows and M4 tracks) and its width a multiple of the 0.054 um site
and of the 0.036 um M3 pitch. The die keeps the strips of section 9.2, with
1.728 um less on the west, and stays exactly twice as wide as tall.

=============================================================  ==============================
Item                                                           Outline at 54%
=============================================================  ==============================
Slice core                                                     117.828 x 114.48 um (13,489 um2)
Slice die, 2.16 um outside the core on every side              122.148 x 118.8 um (14,511 um2)
Slice utilization, run S21                                     53.94%
Die width, 28.512 + 4 x 122.148 + 3 x 11.772 + 7.02 um         559.440 um
Die height, 10.26 + 2 x 118.8 + 11.880 + 19.98 um              279.720 um
=============================================================  ==============================

The die is 559.44 x 279.72 um (156,486 um2). The top derives it from the
slice's abstract, so these figures follow the slice LEF of run S21.

9.2 Die arrangement
~~~~~~~~~~~~~~~~~~~

The die is a rectangle twice as wide as it is tall. The slices stand in two
rows of four, all in orientation R0, with channels of at most 12 um between
them. The north row holds ``u_slice0`` to ``u_slice3`` and the south row
``u_slice4`` to ``u_slice7``, both from west to east, so column k holds slices
k and k+4. The top logic stands in strips around the array, as follows.

=========  =======  ============  ==============================================================
Strip      Planned  Built (um)    Content
=========  =======  ============  ==============================================================
north      10 um    10.26         record intake and the record queues of the north row
centre     12 um    11.880        record queues of the south row, core clock trunk
south      20 um    19.98         request and response crossbars
west       22 um    28.512        register block, clock and reset pins, synchronizers, aging unit
east       7 um     7.02          scan pins
=========  =======  ============  ==============================================================

The column channels are 11.772 um wide. Only the
register block, the reset synchronizers and the aging unit are guided into
the west strip. The placer keeps the other units near their pins without
guides, because fences on them took rows from the units that needed them
(run T10).

The top's pins are on the following edges: parser north, replication south,
register port, clocks and resets west, and scan east. Each slice has its
record, tick, status, reset and scan pins on its north edge, and its request,
response and clock pins on its south edge, so data crosses every slice from
north to south as it crosses the die. Wires between a strip and the far row
pass over the near row on M7. The widest such bus, about 270 signals from a
north-row slice to the south strip, takes 14% of the 1,908 M7 tracks (64 nm
pitch) over the slice below it.

9.3 Slice arrangement
~~~~~~~~~~~~~~~~~~~~~

The macros have their pins on M4 along their west edge in R0. The list banks
form two facing columns at the west and east edges of the slice, with the walk
contexts, bank arbiters and response lanes between them. The west column is
flipped about the y axis so that its pins face east. The upper bank of each
column is also flipped about the x axis, so that the address and control pins
of both banks of a column meet at its middle. The list banks are placed as
follows.

=====  ============  ===========  ================================================
Bank   Position      Orientation  Pins
=====  ============  ===========  ================================================
L0     west, lower   MY           face east
L2     west, upper   R180         face east, address pins toward the middle
L1     east, lower   R0           face west
L3     east, upper   MX           face west, address pins toward the middle
=====  ============  ===========  ================================================

A bank flipped about the x axis brings its M4 pins half a track off the grid,
where the router finds no access to them. L2 and L3 are therefore moved up
onto the next M4 track that also leaves the wide-metal spacing of M4
(0.072 um) to the bank below, to y = 44.232 um (run S6).

The timer banks and the head table stand in a row along the north edge
between the columns, with the editor and scanner below them. From west to
east the head table faces west, then T0 (MY) faces T2 (R0) across a channel,
and T1 (MY) faces T3 (R0) across another. The row is centred between the
columns on the site grid. Every macro stands flush with the core edge with
its pins facing the logic, and a soft keep-out along its pin edge leaves room
for about five hold buffers per input pin.

The core is 114.48 um tall, and the columns (84.072 um) and the row (42 um)
together are 11.6 um taller, so the row overlaps the columns. In the overlap
the head table faces the west column and the east column faces T3, across
the gaps at the ends of the row. Rows shorter than 14 um get no taps, so no
rows stand in these gaps. Every pin channel must therefore hold rows, and
each end gap must keep the 5 um in front of the pins on both of its sides
free of macros. The pin channel is derived as follows.

===============================================================  ================
Item                                                             Width (um)
===============================================================  ================
Space between the columns, 117.828 - 2 x 16.72                   84.388
Five macros of the row, 5 x 8.36                                 41.8
Smallest channel, a 14 um row piece and two 0.54 um halos        15.08
Largest channel, (84.388 - 41.8 - 2 x 5.0) / 2                   16.294
Channel (``SLICE_TIMER_CHANNEL``), 290 sites                     15.66
Row pieces in each channel                                       14.58
End gaps, west and east, on the site grid                        5.616 and 5.652
===============================================================  ================

In the overlap only read data pins face the gaps: ``rd_out[0]`` to
``rd_out[22]`` of the head table and ``rd_out[0]`` to ``rd_out[41]`` of L2
and L3. Every input pin of every macro therefore faces rows, and the rows
cover 63% of the 5 um in front of the head table, L2 and L3 and 88% to 89%
in front of the other macros (run S21).

The keep-out along a pin edge is deep enough for five hold buffers
(``BUFx2_ASAP7_75t_R``, 0.0729 um2) per input pin at half density, over the
42 um height of the macro, rounded up to the site. It depends on the pin
count alone, so the outline leaves it unchanged.

======================  ======  ===========
Macro                   Inputs  Keep-out
======================  ======  ===========
``fakeram_256x64``      74      1.296 um
``fakeram7_256x32``     42      0.756 um
======================  ======  ===========

9.4 Layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The slices route on M1 to M6, with pins on M4 to M6. The top routes signals on
M1 to M7, and M8 and M9 carry power only. The slice grid has M1 and M2 rails
and M5 and M6 straps, which also cross the macros and reach their M4 supply
pins. Its M6 straps are brought out as pins. The M5 straps are 2.7 um apart,
so that at least three straps of each net cross every timer bank. At 5.4 um
the slice dropped 0.494% against its 0.5%, and at 2.7 um 0.224% (runs S10, S17
and S21), or 0.301% with the specification's SRAM power (run S46). The top
grid has M7, M8 and M9 straps and joins the slices' M6 straps from M7. Its M7
straps run in VDD and VSS pairs every 9.566 um, a fourteenth of the slice
pitch, with one pair over the middle of every slice, so that every slice sees
the same grid. M8 and M9 spread the current of the bumps over the die, so they
hold as much metal as the rules allow. The M8 straps are 0.48 um wide at 0.04
um spacing, below the width of 0.5 um from which the spacing rule rises to 0.5
um, so each net has 46% of the layer. The M9 straps are 2 um wide, the kit's
maximum, at the 1 um spacing of wide wires, 33% for each net. Under the dense
M8 straps an M7 signal wire with another on the next track extracts about 1.5
times the capacitance of one without, so the top's M7 signal wires keep a free
track beside them (section 9.5).

The static IR drop limit of 3% per rail is shared out between the levels,
since their drops add. The specification's limits are 0.5% within a slice and
2.5% at the top, with 4 mW for each 256x64 macro and 2.5 mW for each 256x32
macro. The macros of a slice draw 28.5 mW, about 2.1 W/mm2 over its core, so
the top's share is the harder one.

At the top the supplies are fed at the router chip's flip-chip bumps. They lie
on one square array of 150 um pitch, within the range at which production
solder and copper-pillar bumps are built on organic flip-chip substrates
(about 130 to 200 um), and VDD and VSS alternate along both axes, so that the
four nearest bumps of each bump carry the other net. The array is centred on
the die, which then holds four columns and two rows, four bumps of each net.
The chip places every copy of the block on the same array positions (MRL
integration notes, section 4.1). Only a 50 um landing pad at each bump is
taken to feed the grid, less than the bump itself, so that the drop does not
count on spreading in the chip's pad layer above M9. Sign-off feeds the M9
straps of the pad's net under each pad, at points on a 4 um lattice. The four
bumps of a net carry the block's whole current, about 0.62 A at the workload's
power, or 0.16 A a bump on average.

The top does not meet its share on this feed. Sign-off takes 0.401 ohm per
square for each of M7, M8 and M9, and most of the drop is the spread of each
bump's current to slices up to 150 um away. The routed top with ECO 1 drops
4.47% on VDD and 4.58% on VSS (run E17), so the block drops about 4.9% against
3%. The miss stands in the pending list of sign-off. M8 is at its densest and
M9 at its widest straps. Three times the M7 pairs gave 4.04% on the frozen top
(run T55), at the cost of M7 tracks on the top's only signal layer over the
slices, and ECO 1 could not be built on that layout (run T54), so that grid
was not taken.

9.5 Wire parasitics
~~~~~~~~~~~~~~~~~~~

Before routing, the flow estimates each wire from its global route with a
resistance and capacitance per layer. Each level reads values fitted by
``make rc-fit`` to its own sign-off extraction on its nets over 20 um, with
capacitance fitted on the global route's lengths per layer and resistance on
the routed wires and vias. The estimate must bring the wire capacitance of
90% of these nets within 10% of extraction. The slice's values are fitted on
run S20 and the top's on a top routed with the M7 rule below (run N2 of the
run record of the top wire fit). They are listed below beside the
platform's.

=====  ==========  =========  ==========  =========  ==========  =========
Layer  Slice R     Slice C    Top R       Top C      Platform R  Platform C
       (ohm/um)    (fF/um)    (ohm/um)    (fF/um)    (ohm/um)    (fF/um)
=====  ==========  =========  ==========  =========  ==========  =========
M2     31.21       0.1746     30.11       0.1583     46.23       0.1845
M3     31.89       0.1339     32.16       0.1230     36.33       0.1540
M4     18.18       0.1427     18.21       0.1591     20.31       0.1894
M5     19.12       0.1484     19.08       0.1733     19.30       0.1716
M6     11.99       0.1426     12.01       0.1565     11.86       0.1761
M7     none        none       12.55       0.1664     12.53       0.1470
=====  ==========  =========  ==========  =========  ==========  =========

Under the dense M8 straps of section 9.4 an M7 wire with a signal on the
next track extracts about 1.5 times the capacitance of one without (0.137,
0.204 and 0.258 fF/um with no, one and two neighbours), and the crossbar
buses over the slices would fill adjacent M7 tracks. The top therefore
gives every signal net that a first global route takes onto M7 a rule of
double M7 spacing (``flow/mrl/route_rule.tcl``), ahead of the global route
stage, whose route, estimates and repair then see it. That route drops the
rule from a net where tracks run short, about one net in ten. The nets
that run mostly on M7 then extract 0.130 to 0.145 fF/um (10th to 90th
percentile). The top's M7 value per global-route micron is higher than per
routed micron, since the global route takes a third less M7 length than
the router lays (run T57).

Resistance is within 10% for every net. Capacitance is within 10% by global
route for 54.1% of the slice's 1,962 nets and 54.9% of the top's 9,130,
54.8% together (runs S46 and T58), so the figure is not met. Coupling to
neighbouring wires makes up 23% to 61% of a net's extracted capacitance in
the slice and 17% to 75% at the top (10th to 90th percentile). What sets it
is how full the tracks beside each wire are. Between the emptiest and the
fullest quarter of the nets, extracted capacitance per routed micron runs
from 0.83 to 1.22 times the fitted value in the slice and from 0.81 to 1.40
at the top, where the buses between the slices run on M4 and M6 with about
half their neighbouring tracks taken. One value per layer cannot follow
that. The global route's length error, vias and pins do not limit the fit,
since the fitted values absorb the length error and removing it alone
lowers the share (run record of the causes of the RC fit). The earlier
attempts on the slice and the top are in the run record of the wire RC fit.

Placement estimates signal wires with one value for every layer, the
platform's 32.3 ohm/um and 0.1733 fF/um, since it has no route. On the long
nets of release 1.1 that value read capacitance within 1% of the global
route but resistance half again as high. A value taken from the global
route per placed micron (21.6 ohm/um, 0.1743 fF/um) was tried. It cut the
routed top to 34,053 cells, but placement then read up to 293.4 ps more
setup slack than sign-off, against 213.8 ps without it, and sign-off hold
fell to +4.2 ps, so the platform's value stays (runs I1 and I2, run record
of the combined fixes).

Routed levels are extracted by the extractor that sign-off runs, with the
kit's rules file and the cut resistances of the platform (17.2 ohms a cut on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8), from a DEF of
the layout. That file serves the top's repair on the routed layout, the
final reports of both levels, the slice's timing views and the hand-off
SPEF. The slice has no repair on routed parasitics, so its routed stage is
timed only in the final report. The fitted values above and the slice's
hold margin of section 10.2 were measured against sign-off's own
extraction. The router's own
extractor read other ground capacitance on many nets (6.48 against 4.74 fF
on one input port net), which put the flow's routed hold of the top up to
10.9 ps above sign-off's in release 1.2 (run record of the routed hold
against sign-off).

--------------------------------
10 Clocking, timing and test
--------------------------------

10.1 Clock trees
~~~~~~~~~~~~~~~~

The core clock enters on the west edge at the height of the centre channel. A
trunk runs east along the centre channel and branches, with matched delay, to
every slice clock pin and to each group of top registers. The branches to the
south row cross it on M7 to reach the clock pins on its south edge. The
register clock has its own tree in the west strip. The insertion targets are
those of section 2.1, which bound the skew to 100 ps.

Inside a slice the tree builder balances the SRAM clock pins with the
registers. It also moves each clock gate onto the mean place of its
registers, so the flow puts every gate there right after global placement,
and resizing and placement time the enable wire that the tree leaves
(about 20 to 25 um for the lane entry gates, run record of the slice's
placement margin). Taking them off the tree and hanging them on its leaves left them
up to 47 ps late (run S4). The flow stops when a macro clock pin is more than
20 ps from the mean register arrival. The slice brings about 190 ps from its
clock pin to its flops at the slow corner (190.2 ps in run S17), so the top's
trunk must bring the slice clock pins near 405 ps. The trunk in the flow has
three taps for each column, one in each of the north, centre and south
strips, and balances them. On placement parasitics it put the slice clock pins
at 393 to 427 ps and the top registers at 596 to 640 ps (run T14).

A clock gate of the top hangs on the tap of its own place, and the
registers behind it are clocked through it. After legalization, a gate that stands on
another tap than most of its registers is moved to the middle of those
registers (10 of 122 gates in run V4), so that the gates of one skid buffer
share a tap. In run I3, whose hold failed at sign-off, the two gates of
the output skid buffer of response channel 0 were clocked 82 ps apart.
With the move, the worst hold path of that buffer rose from +0.7 to
+7.6 ps (run V4).

Each slice has a tap of its own beside the tap of its row, fed from the same
column buffer, and no top register hangs on it. A slice's registers are
clocked at its pin's arrival plus the insertion that its view states, taken
midway between the view's shortest and longest tree path (185.3 ps at the
slow corner for the slice of run S23). After the tree is built, a run of
delay stages goes in front of each slice tap that brings that sum to the
mean arrival of the top's registers. With the slices on the row taps, their
registers ran about 35 ps ahead of the top's registers on the flow's
estimates of the routed top of release 1.0 (416.4 ps mean at the slice pins
plus 185.3 ps, against 636.0 ps),
and hold repair padded the 836 paths from the slices into the response
crossbar with 1,645 buffers (run record of the top's hold buffers). Data
between the levels is now launched and taken within a few ps of each other
on the estimates (section 10.5). The view's midpoint is not the mean of
the slice's registers, and the top registers that take a slice's data need
not sit at the top's mean, so the result is judged by the clock insertion
check through the slices and by flat timing across the boundary at both
corners, not by the balance itself.

10.2 Timing constraints
~~~~~~~~~~~~~~~~~~~~~~~

Every mode takes 35 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells
and nets, and 10% on the typical-only macros. The port budgets are given in the
MRL interface, sections 2 and 9. The slice closes with about 10 ps of hold
margin, since flat timing reads hold inside a block a few picoseconds worse than
the block alone. Its hold is repaired to 15 ps on estimated parasitics, because
extraction takes about 5 ps of it at the fast corner (run S8). The top's
hold is padded to a margin of 8 ps on the routed, extracted top. With the
extraction of section 9.5, sign-off reads the top's hold at most 1.7 ps
below the flow on the worst 100 hold endpoints of either side (run X3, and
0.2 ps in run T47), and ``check-hold-gap`` fails when that gap reaches the
margin. Paths
across the slice boundary are judged once more by flat timing of both
levels at both corners (``check-flat-timing``).

Two hold needs stand before any tree is built. The input ports carry a
minimum delay of 0 from the registers' mean clock arrival, and ``clk``
registers feed ``reg_clk`` registers that are clocked about 119 ps later.
In the slice the SRAMs add a hold time of 50 ps. These needs are padded
where placement times them. At the top, after legalization, every register
takes the planned latency of its trunk tap (section 10.5), and the port and
``clk`` to ``reg_clk`` paths are repaired to 12 ps with every other hold path
held out by false paths on the hold side. The flow stops unless the
constraints read exactly as before once they are taken back. In the slice,
after resizing, the input port paths and the SRAM inputs are repaired to
25 ps against the fast corner's planned latencies, the repair's 15 ps and
10 ps more, because the built tree clocks a register up to about 8 ps after
its group's mean at the fast corner. The top repeats the padding of these
paths right after the tree's setup repair, to the routed repair's margin.
The top's padding at placement times the slow corner's planned latencies
only, and the repeat after the tree times both corners.

After the tree and after global routing, setup is repaired first and hold
then only on the ends that miss the margin, so that the hold buffers pad
what the built tree adds. At the top these repairs swap no thresholds.
Swaps on paths that met setup slowed the counters by up to 511.6 ps after
placement, which placement never saw (run V4). The slice's hold repairs at
the tree leave every endpoint within 30 ps of the worst setup slack alone,
and the global route's repair pads what they leave.
The remaining hold need of the top is padded on the routed, extracted top.
Every repair to a margin pads only the ends that miss it. The router's
repair otherwise pads ends that already meet the margin, and on the routed
top it put in 1,054 buffers for 70 ends under 12 ps (run U2 in the run
record of the top's stage margin fixes). Padded to 20 ps on the estimates
of the tree and the global route, as in release 1.0, 2,792 scan paths that
met hold got buffers (run record of the top's hold buffers).

The slice's timing views are written one corner a session, from an SDC
without ``set_driving_cell``, and flat timing across both levels judges
every path that crosses the slice boundary. From placement on, no stage's
setup slack on the worst 1,000 endpoints may exceed the sign-off slack by
more than 35.3 ps (3% of the period).

The repairs after the tree change cells that placement has timed. At the
top, slew and load are repaired right after the tree's setup repair and
before the hold padding of the clock plan, since
the output port buffers and the gates that the setup repair remaps come
after placement's own repair, and global routing repaired 27 of its 32
signal nets for that reason in release 1.1 (run record of the placement
wires). The hold buffers of the clock plan are left to the global route's
repair, which added one long-wire buffer in run I4. In the slice, every
cell whose paths meet by more than 100 ps over the worst slack keeps its
size and logic through the repairs of the tree and the global route, which
then work on the worst paths and pad hold. The set is taken once, right
after the tree is built and on its clocks, before the tree's setup repair,
and is freed after the global route's repair. The
repair had rebuilt the 22-load select of the lane data registers for area
on paths that met by 320 ps, which added 77 ps that placement could not
see. Hold is repaired once more at the tree stage on a trial global route,
to the same margin, because global routing read hold a few ps worse than
the placement estimate and padded paths whose setup the tree had timed
without that padding (run record of the slice's placement margin).

10.3 Scan
~~~~~~~~~

Every register is scanned, in chains of at most 400 flops that never mix the
two clocks. The chain count of a level is set at the first synthesis with a
quarter in reserve, which fills each chain to about 300 flops. The provisional
counts rest on the flop estimates below.

=====================  ==============  =========  =======
Level and clock        Flops           Per chain  Chains
=====================  ==============  =========  =======
slice, ``clk``         about 3,000     300        10
top, ``clk``           about 7,900     300        27
top, ``reg_clk``       about 250       300        1
=====================  ==============  =========  =======

The first synthesis gave more flops than these estimates, so the reserve
is used: the slice's chains hold 350 to 352 flops and the top's ``clk``
chains up to 345 (run U3). Every chain stays within 400 flops, which the
scan shift check confirms on each routed level.

The block has 28 + 8 x 10 = 108 chains. Chains are stitched by location after
global placement, and ``scan_en`` gets a buffer tree. The functional
constraints find a scan port's clock from the registers behind it, so the
top reads them again, with the planned latencies of section 10.5, once its
chains stand, and placement times the ports of the ``reg_clk`` chain on
``reg_clk``. In the RTL the slices'
``scan_out`` and the top's own chain outputs are tied to 0, and scan insertion
connects them.

Once the top's tree is built, its chains are stitched again by clock leaf,
the clock net at a flop's clock pin. The restitch runs right after the
tree is built and balanced, before any repair of that stage. The leaves of
each clock are cut into as many compact groups as that clock has chains: a
set for n chains is cut across its longer side into sets for n/2 and n - n/2
chains (n/2 rounded down), with the flops shared in that ratio and whole
leaves on each side, and each group is matched by height to a chain's ports. A chain runs through its leaves in a loop that
starts and ends near its port wiring, in the direction whose steps to a later
leaf add up to less, and takes every flop of a leaf before it moves to the
next. A chain then crosses between leaves about 25 times instead of at nearly
every flop, and every shift path inside a leaf shares its clock path down to
the leaf buffer. Chains keep their ports, their clock, the repeaters at
their ports and the flop at each port: the first flop after ``scan_in`` and
the last before ``scan_out`` are taken out of the leaf groups and put back
at the chain's ends, so that placement and sign-off time the same port
paths. Chains hold at most 400 flops (302 to 353 on the ``clk`` chains of
the build of run T43, release 1.2). Only scan inputs and chain ends move,
so the functional netlist is unchanged, which the equivalence check of the
routed top with scan held off confirms (``make top-equiv``).

10.4 Cell mix
~~~~~~~~~~~~~

SLVT cells are at most 28% of the cells of each level.

10.5 Clock latencies before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the clock tree is built, floorplan, placement and resizing time the
design with ideal clocks that carry the latencies of the tree to come. Each
group of clock sinks gets the mean early and the mean late arrival that
sign-off timing reads at its pins on a routed layout, with the 5% derate of
the tree's cells and nets in it. Setup is then checked from a late launch
to an early capture, as in sign-off, with the uncertainty of the
constraints and no more. A latency on a clock gate's output holds for every register behind the gate, and the
clock's own latency holds for the port budgets, which count from the
registers' mean arrival once the tree stands.

The values are measured, not written by hand. ``make clock-plan-slice`` and
``make clock-plan-top`` time the routed layout of a sign-off run with the
groups of ``flow/mrl_slice/clock_groups.tcl`` and ``flow/mrl/clock_groups.tcl``
and write ``constraints/mrl_slice_latency.sdc`` (slow corner),
``constraints/mrl_slice_latency_fast.sdc`` (fast corner) and
``constraints/mrl_latency.sdc``. The pre-tree constraints of each level read
them, and sign-off never does. The slice has seven groups: its root
registers, three groups of clock gates, the registers behind the gates, the
registers behind the park gates and the SRAM clock pins. The top has its
two clocks, the registers of each of the twelve trunk taps, five groups of
clock gates, the registers behind each gate group and the slices. A slice
is measured at its clock pin, and the pre-tree constraints add the
insertion that its view states (``min_clock_tree_path`` and
``max_clock_tree_path``), because the timer takes that insertion off an
ideal latency at the pin.

Before the tree, each register of the top is put on the tap that the trunk
will hang it on, by the trunk's own rule of column and row
(``flow/mrl/clock_taps.tcl``), after global placement and again after
legalization, and takes that tap's latency. The taps' means differ by up
to 19 ps at the slow corner (532.1 to 551.0 ps early, 615.3 to 631.9 ps
late). The committed values were measured on run R4 for the slice and, for
the top, on the build one step before the release's (run L2 of the run
record of the top tree trim). The 935 MHz grade reads values of its own,
``constraints/mrl_latency_935.sdc``, written by ``make GRADE=935
clock-plan-top`` and measured on the grade's build one step before its
release (run L3).

The trees below the taps are built one tap at a time and differ by their
load and their wire, so after the tree a run of delay stages goes in front
of every tap but the latest, of every slice tap and of each clock pin
(``flow/mrl/post_cts.tcl``). Stages of ``BUFx2_ASAP7_75t_R`` go in while
each brings the measured arrival nearer its aim; such a stage takes 25 to
45 ps at the slow corner. The last stage, or one stage more, then takes
the one of 22 buffers (``BUFx2`` to ``BUFx16f`` in R and L threshold,
about 20 to 55 ps a stage) that comes nearest the aim, so that each run
ends within a few ps of it on the flow's estimates (up to 8.1 ps in the
trial builds, run record of the top tree trim). Without the trim a run
ended up to half a stage from its aim, on whichever side the build's
estimates put it, and a rebuild from measured values moved single groups
by 22.8 to 44.5 ps.

``make check-clock-plan-slice`` and ``make check-clock-plan-top`` compare the
committed files with the routed layout of a sign-off run and fail when any
group differs by more than 5 ps, when a group is missing or empty, or when
a line cannot be read. 5 ps is a seventh of the stage margin. The values
are measured on one build and read by the next, so a change of the
floorplan, the tree or the flow is followed by a measurement on its
signed-off build, a rebuild, and the check on the rebuilt layout. Each
build balances its own tree, and a rebuild from measured values moved
single groups by up to 10.7 ps in the slice and 22.8 to 44.5 ps at the top
(runs R5, R8, N4, N7 and N15, run records of the clock plans and of the top
wire fit), so the check can fail on a build whose values were measured one
build earlier. With the trimmed delay runs, values measured one build
earlier missed the rebuilt top by 12.3 to 15.7 ps and the grade's by 15.6
to 18.1 ps (runs L3 to L5). Values measured on a build with other wire
values miss by more, since the clock estimate reads M5's value and the
tree builder then buffers otherwise. On the release
layouts the values of T20 fail it by 72.4 ps, and the slice's measured
values with 30 ps added by 28.1 ps (``make check-cases``). The values of
S18 failed it by 10.5 ps on the slice of release 1.2 but pass on the
release slice, whose tree arrives about 10 ps later.

An ideal latency gets no credit for the part of the tree that launch and
capture share, which sign-off gives back, so the model reads setup
pessimistic on average, but not at every endpoint. On the routed slice of
S18 and top of T20, timed with the model of that time in place of their
trees, setup was 8.8 ps and 36.5 ps below sign-off on average over the
worst endpoints, and the largest optimism was 11.4 and 52.6 ps, the latter
at the enable of a gate that the tree clocked 54 ps ahead of its group.
This comparison was not repeated with the values per tap. An ideal clock
also has no slew at the register, which makes clock-to-output about 15 ps faster and setup about 20 ps slower than on the
built tree. The two nearly cancel, and no clock transition is set. The
flow stops when a clock gate, SRAM or slice has no early and late latency
at the floorplan, and when any latency is left at the tree.

10.6 Stage margins
~~~~~~~~~~~~~~~~~~

From placement on, no stage of the flow may read more setup slack than
sign-off by over 3% of the period (35.3 ps) on the worst 1,000 endpoints.
``make check-stage-margins`` compares each stage database with sign-off's
timing of the routed level. The figures of the signed-off layouts are
listed below.

=======  ====================  ==========  ===============  ========  =======
Level    Stage                 Endpoints   Optimism (ps)    Over      Verdict
=======  ====================  ==========  ===============  ========  =======
Slice    Placement             1,053       18.7             0         pass
Slice    Clock tree            1,041       9.8              0         pass
Slice    Global route          1,034       35.8             3         miss
Slice    Routed                1,005       0.2              0         pass
Top      Placement             1,305       167.9            143       miss
Top      Clock tree            1,216       133.0            52        miss
Top      Global route          1,216       61.5             5         miss
Top      Routed                1,014       3.0              0         pass
=======  ====================  ==========  ===============  ========  =======

The figures were measured on the layouts of release 1.3, the slice of run
S37 and the top of run T47. Neither level meets the figure at every stage,
so both stand in the pending list with these figures. Release 1.2 read
45.3 ps at the slice's placement and 238.6, 86.6 and 54.9 ps at the top
before routing, where the endpoints over the margin carried hold buffers
that the tree and the global route added for needs that the clock plan set
before any tree, and cells that the tree's repair added or resized. Release
1.3 pads those hold needs at placement (section 10.2) and extracts the
routed levels as sign-off does (section 9.5), which brings the routed
stages to within 3 ps. At the top's placement the 143 endpoints over the
margin are led by wire estimates (48), by the buffers, resizing and
rewiring of the tree's setup repair (67) and by hold buffers of the tree
and the global route (28, against 125 in release 1.2). At the tree, 17
endpoints carry the global route's hold buffers and 35 are wire estimates,
and the global route's 5 are wire estimates.
Placement reads a full-track net's capacitance 23% low in the median, and
long M7 wires over the slices add to the global route's error (run record
of the wire-estimate causes). Timing the tree's repair on a global route
raised the margins and is not used (runs W1 and W2). In the slice three
wire estimates remain at the global route. The figures move from build to
build by tens of ps (build J2 in the run record of the releases).

--------------------------
11 Protocol model results
--------------------------

Two Murphi models check the list update rules of one slice at a reduced size,
one at the level of messages and one cycle by cycle (MRL protocol models,
sections 2 and 3). Both pass ownership, data, order, reserve and deadlock
checks, and each catches a broken rule when one is switched on (MRL protocol
models, section 5). No property failed on the rules as stated here. Building
the cycle model found one editor stall, a prune that needs no copy, which
section 5.3 now covers. The decisions that the models fixed are stated in
sections 5.1 to 5.7 and 6.1. The models hold one group, so the rule that a
snapshot records only walks on its own group is checked by the testbench
alone (MRL protocol models, section 7).

--------------
12 Kit set-up
--------------

The flow runs on a copy of the ASAP7 platform of the installed
OpenROAD-flow-scripts, which the kit set-up writes into the build folder
before synthesis.
The copy links every file of the installed platform unchanged (Liberty, LEF,
GDS, extraction rules, KLayout technology) and replaces only its settings
file. The new settings file includes the stock one and then narrows it in
the five groups below, so the set-up changes nothing else. Every cell and
pattern that it names is looked up in the installed slow-corner Liberty,
and the set-up stops if one is missing. Settings that belong to one level,
such as the slice's top routing layer of M6, are made in that level's flow
settings, not here.

The stock and project values are compared below. A stock value written
with a threshold suffix follows the first threshold named in the flow
settings, which is LVT at both levels.

====================  ==================================  ===============================  ===========================================
Item                  Stock platform                      Project kit set-up               Reason
====================  ==================================  ===============================  ===========================================
Lowest signal layer   M2, a level may change it           M2, a level may change it        M1 holds the cell pins and rails.
Lowest clock layer    M4, a level may change it           M4, a level may change it        M4 and above have under half the
                                                                                           resistance of M2 (section 9.4).
Highest signal layer  M7, a level may set M8 or M9        M7, and the flow stops if a      M8 and M9 carry power only.
                                                          level sets M8 or M9
Don't-use cells       ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``,  the stock list                   Synthesis and repair may not use the scan
                      ``SDF*``, ``ICG*``                                                   flops and clock gates, which the flow swaps
                                                                                           in and the RTL instantiates.
                                                          ``DFFHQx4_ASAP7_75t_*``,         Q-output flops with no scan twin, which
                                                          ``DFFLQx4_ASAP7_75t_*``          the scan swap could not replace.
                                                          ``DFFASRHQNx1_ASAP7_75t_*``      Asynchronous set and reset, which no scan
                                                                                           flop has.
                                                          ``DHLx*_ASAP7_75t_*``,           Latches. The design has none, so none may
                                                          ``DLLx*_ASAP7_75t_*``            be inferred or added by repair.
Clock-tree buffers    none, the tree builder chooses      ``BUFx4_ASAP7_75t_L``,           One threshold through the tree, so that its
                      from the whole library              ``BUFx8_ASAP7_75t_L``,           delay moves alike across corners, and drive
                                                          ``BUFx12_ASAP7_75t_L``           enough to hold the clock slew limit.
Hold buffer           ``BUFx2_ASAP7_75t_`` and the        ``BUFx2_ASAP7_75t_R``            The RVT buffer is slower than the LVT one,
                      first threshold (LVT)                                                so each buffer mends more hold.
Tie cells             ``TIEHIx1_ASAP7_75t_`` and          ``TIEHIx1_ASAP7_75t_L`` (H) and  Named in full, so that they do not change
                      ``TIELOx1_ASAP7_75t_`` with the     ``TIELOx1_ASAP7_75t_L`` (L)      with the order of the thresholds.
                      first threshold (LVT)
====================  ==================================  ===============================  ===========================================

The set-up also writes the same values into a make include that synthesis
reads, so that synthesis bars the same cells and ties to the same cells as
the layout flow.

---------
13 Status
---------

RTL freeze is declared. The RTL changed once under freeze, in commit
aa9ad61, for the one-group rate of section 8.3, with the failing
``one_group`` measurement as its reason. Line and branch coverage is 100% at
both levels and the mutation scores pass at both levels. From freeze on, CI
also runs coverage, and every change of the RTL names its reason: a report,
a review finding or a failing test. ``WALK_CONTEXTS`` is 16 and the scan
chain counts are 10 a slice and 28 at the top. The outline at 54%
utilization of section 9.1 is applied, and both levels were signed off on
it in runs S23 and T27 (release 1.0), S25 and T40 (release 1.1), S34
and T43 (release 1.2), and S37 and T47 (release 1.3).
The status of the 935 MHz grade of section 14 is given in the README.

-----------------------
14 935 MHz speed grade
-----------------------

The 935 MHz grade is a second implementation of release 1.4 from the same
sources, and keeps its function, ``ID``, registers, outline, pins and grid.
It is built with ``make GRADE=935`` into a build folder of its own, with the
constraints ``constraints/*_935.sdc`` and the sign-off configurations
``signoff/mrl_slice_935.toml`` and ``signoff/mrl_935.toml``. The limits below
are the specification's for the grade. Every figure at 935 MHz that rests on
a layout is an estimate from the layouts of release 1.4 (the slice of run
S39 and the top with ECO 1 of run E4) and the typical-only SRAM views. The
figures of release 1.4 that rest on those SRAM views are estimates too
(section 4.1). The grade's own layouts decide every estimate, and a miss
stands in ``signoff/pending`` with its figure until it holds.

14.1 Clocks
~~~~~~~~~~~

The clocks of the grade are listed below beside those of release 1.4, at
the same slow corner (SS, 0.63 V, 100 C).

=================  ===========  ===========  ===========  ===========  ===========
Clock              Release 1.4  Period       Grade        Period       Change
=================  ===========  ===========  ===========  ===========  ===========
``clk``            850 MHz      1,176.5 ps   935 MHz      1,069.5 ps   -107.0 ps
``reg_clk``        425 MHz      2,353.0 ps   467.5 MHz    2,139.0 ps   -214.0 ps
``shift`` mode     100 MHz      10,000 ps    100 MHz      10,000 ps    none
=================  ===========  ===========  ===========  ===========  ===========

``reg_clk`` is still ``clk`` divided by two outside the block and timed as
synchronous. Uncertainty stays at 35 ps for setup and 8 ps for hold, with 5%
OCV on cells and nets and 10% on the macros (section 10.2). The insertion
targets stay at 595 ps on ``clk`` and 714 ps on ``reg_clk``, each within
50 ps, with skew at most 100 ps, because the trees of the parser and the
replication engine do not change. The minimum reset lengths of section 2.4
are counted in cycles and stay as they are, 8 ``clk`` cycles for ``rst_n``
and 4 ``reg_clk`` cycles for ``reg_rst_n``, which is 8,556 ps for each at the
grade.

14.2 Port budgets
~~~~~~~~~~~~~~~~~

The port budgets of the MRL interface, section 2, stay in time, because the
parser and the replication engine keep their own delays. A budget is the
delay outside the block from the mean clock arrival at the port registers,
and the block keeps the rest of the period (its inner share) less 35 ps, so
the inner share shrinks by 107.0 ps on ``clk`` and 214.0 ps on ``reg_clk``.

=============  ===========  ========  ===================  ===================  ==========
Interface      Clock        Budget    Inner share,         Inner share,         Grade,
                                      release 1.4          grade                less 35 ps
=============  ===========  ========  ===================  ===================  ==========
Record stream  ``clk``      530 ps    646.5 ps (55.0%)     539.5 ps (50.4%)     504.5 ps
Replication    ``clk``      470 ps    706.5 ps (60.1%)     599.5 ps (56.1%)     564.5 ps
Register port  ``reg_clk``  1,200 ps  1,153.0 ps (49.0%)   939.0 ps (43.9%)     904.0 ps
=============  ===========  ========  ===================  ===================  ==========

The scan ports keep 25% of the period of their chain's clock in ``func``
mode (267.4 ps on ``clk``, 534.8 ps on ``reg_clk``) and 4,000 ps in
``shift`` mode. A layout's delays do not depend on the period, so each port
path of run E4 would lose the same amount. The worst slacks of its inputs
and outputs are listed below with the estimates at the grade.

=============  =====================================  ===================  ===================
Interface      Worst input path (E4)                  Release 1.4,         Grade (estimate),
                                                      input / output       input / output
=============  =====================================  ===================  ===================
Record stream  ``rec_tvalid`` to a clock gate          +223.2 / +355.2 ps   +116.2 / +248.2 ps
Replication    ``rsp_ready[3]`` to a clock gate        +178.8 / +359.5 ps   +71.8 / +252.5 ps
Register port  ``csr_araddr[4]`` to ``csr_rdata[1]``  +117.7 / +824.4 ps   -96.3 / +610.4 ps
=============  =====================================  ===================  ===================

The register port's read path, from the read address through the read data
select to ``u_csr.csr_rdata``, would miss by 96.3 ps, 9.6% of the path. The
top's worst internal path, the adder of counter 3 (``counter_value[97]`` to
``counter_value[127]``, +104.2 ps in run E4), would read -2.8 ps. Both
estimates take the cells and wires of run E4, which was synthesized and
placed for 850 MHz. The grade keeps the RTL and the port's cycle behaviour,
so a read still returns its data one ``reg_clk`` cycle after its address is
taken, and the grade's own synthesis and layout at 935 MHz decide both
paths. A path that still misses is listed in ``signoff/pending`` with its
slack. An RTL change for it would be a patch after that of ECO 1, with the
path's report as its reason.

14.3 Slice boundary
~~~~~~~~~~~~~~~~~~~

Every slice port is registered on both sides, and the slice's constraints
give each port 40% of the period as its delay outside the slice (MRL
interface, section 9.1). A path between a slice register and a top register
has one period less 35 ps. The slice may take its own share of that, and the
wire and top logic between the slice pin and the top register keep the rest.

==================================================  ===========  ===========
Item                                                Release 1.4  Grade
==================================================  ===========  ===========
Path between registers, period less 35 ps           1,141.5 ps   1,034.5 ps
Slice port budget, 40% of the period                470.6 ps     427.8 ps
Slice's own share, path less budget                 670.9 ps     606.7 ps
Left for the wire and top logic (the budget)        470.6 ps     427.8 ps
==================================================  ===========  ===========

A slice port path loses 64.2 ps at the grade (107.0 ps of period less
42.8 ps of budget), and a path timed across the boundary loses 107.0 ps.
The slacks of release 1.4 and the estimates at the grade are listed below.

=====================================================  =====  ==========  ==========
Path                                                   Run    Release     Grade
                                                              1.4         (estimate)
=====================================================  =====  ==========  ==========
Slice outputs, worst (``epoch[0]``)                    S39    +416.6 ps   +352.4 ps
Slice inputs, worst (``lane_ready[3]``)                S39    +250.5 ps   +186.3 ps
Slice pin to top register (``u_slice3/walk_done[0]``)  E4     +158.4 ps   +51.4 ps
Top register to slice pin (``u_slice3/tick``)          E4     +239.1 ps   +132.1 ps
Flat timing across the boundary, ``func`` mode         E4     +128.4 ps   +21.4 ps
=====================================================  =====  ==========  ==========

14.4 Pointer chase
~~~~~~~~~~~~~~~~~~

The requirements name the pointer chase as a known risk. In the cycle after
a list read, the next pointer leaves the bank register and passes bank
select and the arbiter of the addressed bank to its address pins (section
4.2). Since commit aa9ad61 the fresh pointer's request also waits for the
candidate grants, so the worst paths to the list banks' address pins in run
S39 start at a lane's ``room`` register and pass the candidate selection and
the arbiter. A path from a bank register ends at the same pins, so its slack
is at least theirs. Each slack at the grade is that of run S39 less 107.0 ps.

=============================================================  ===========  ===========
Item (ps)                                                      Release 1.4  Grade
                                                               (estimate)   (estimate)
=============================================================  ===========  ===========
Planned allowance for logic and wire (section 4.2)             about 985    about 878
Planned logic and wire                                         about 700    about 700
Planned margin                                                 about 285    about 178
List bank address pins, worst (``g_list[1]``, ``addr_in[3]``)  +200.1       +93.1
Head table address pins, worst                                 +213.6       +106.6
Slice, worst path (lane candidate, lane 2 to lane 0)           +182.7       +75.7
=============================================================  ===========  ===========

The loop keeps one chunk every two cycles. The slacks of both columns end at
SRAM address pins, whose setup comes from the typical-only SRAM views with a
10% derate, so both are estimates. The grade's column also assumes the cells
and wires of release 1.4.

14.5 Clock crossings
~~~~~~~~~~~~~~~~~~~~

At the insertion targets a ``clk`` to ``reg_clk`` path is captured 119 ps
after its launch (714 ps less 595 ps), and a ``reg_clk`` to ``clk`` path
119 ps before it. Both are checked for hold against the coincident edge of
the other clock, so the hold needs do not depend on the period and are those
of release 1.4. A need is the least data delay beyond the capture register's
hold time, the capture clock's delay less the launch clock's, plus 8 ps. The
derated need takes 95% of the launch clock's delay and 105% of the capture
clock's, since the two clocks share no clock path. The needs are listed
below for clocks at the targets, at the limits of +-50 ps (the early launch
and the late capture), and at the mean arrivals of the top's registers in
run E4.

=========================================  =======  ======================  ======================
Clock arrivals, ``clk`` / ``reg_clk``      Derate   ``clk`` to ``reg_clk``  ``reg_clk`` to ``clk``
=========================================  =======  ======================  ======================
Targets, 595 / 714 ps                      none     127 ps                  none
Limits, 545 / 764 ps and 645 / 664 ps      none     227 ps                  none
Targets, 595 / 714 ps                      5%       192.5 ps                none
Limits, 545 / 764 ps and 645 / 664 ps      5%       292.5 ps                54.5 ps
Run E4, slow corner, 573.6 / 710.2 ps      5%       208.8 ps                none
Run E4, fast corner, 341.0 / 368.3 ps      5%       70.8 ps                 16.2 ps
=========================================  =======  ======================  ======================

Sign-off checks hold at both corners, and the hold repair of section 10.2
pads every path of either direction that misses its margin, from its
measured slack, so the padding follows the trees as built and no single row
of the table. A path padded to the 192.5 ps of the targets alone would miss
by 16.3 ps at the slow corner of run E4. Run E4 passed hold at both corners,
with +32.2 ps on the ``clk`` to ``reg_clk`` transfers and +30.0 ps on the
``reg_clk`` to ``clk`` transfers at the fast corner.

The setup side follows the period. A ``clk`` register that launches on the
``clk`` edge between two ``reg_clk`` edges is captured by the next
``reg_clk`` edge, and a ``reg_clk`` register by the next ``clk`` edge, each
one ``clk`` period later. The window is that period plus the capture clock's
delay less the launch clock's, less 35 ps, and the derated window takes 105%
of the launch clock's delay and 95% of the capture clock's. At the limits
the late launch and the early capture are 645 and 664 ps for ``clk`` to
``reg_clk``, and 764 and 545 ps for ``reg_clk`` to ``clk``.

========================  =========  ===========  ===========  ==============  ==============
Transfer                  Offset     Window,      Window,      Grade, 5%       Grade, 5%
                                     release 1.4  grade        derate,         derate,
                                                               targets         limits
========================  =========  ===========  ===========  ==============  ==============
``clk`` to ``reg_clk``    +119 ps    1,260.5 ps   1,153.5 ps   1,088.1 ps      988.1 ps
``reg_clk`` to ``clk``    -119 ps    1,022.5 ps   915.5 ps     850.1 ps        750.1 ps
========================  =========  ===========  ===========  ==============  ==============

Paths within one clock have 1,034.5 ps on ``clk`` and 2,104.0 ps on
``reg_clk``. A ``clk`` to ``reg_clk`` path padded to its largest hold need
(292.5 ps) keeps 695.6 ps of its narrowest window. The worst ``reg_clk`` to
``clk`` setup path of run E4 (``u_csr.inject_low[1]`` to
``u_record_intake.inject_seen_record[1]``) has +468.4 ps, and would have
+361.4 ps at the grade, or about +261 ps with both trees at the limits. The
records of run E4 give no worst ``clk`` to ``reg_clk`` setup path, so that
figure comes first from the grade's own top layout.

14.6 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Power is judged at the typical corner on the ``workload`` run at the
signed-off period. Sign-off adds the specification's figure for each SRAM
macro to the power of the macro's Liberty view, so that the IR drop is
computed with at least the specified SRAM current. Its totals for runs S39
and E4 therefore count each macro twice, and they are the input to the IR
drop, not the block's power. The SRAMs are accessed at the clock rate, so
the specification's SRAM figures for the grade are those of 850 MHz times
935/850, 4.4 mW per 256x64 and 2.75 mW per 256x32 macro. The dynamic power
of the cells and of the macros' Liberty views scales with the frequency,
and leakage does not. The power of release 1.4 scaled in this way is listed
below in mW, first without and then with the specification's figures. All
figures rest on the typical-only SRAM views, and the grade's on scaling too,
so all are estimates.

=====================================================  ========  ========  ==========
Item                                                   Release   Scale     Grade
                                                       1.4                 (estimate)
=====================================================  ========  ========  ==========
SRAMs, Liberty views, dynamic (9 macros)               20.607    935/850   22.668
SRAMs, Liberty views, leakage                          1.160     1         1.160
Slice cells, dynamic                                   3.051     935/850   3.356
Slice cells, leakage                                   0.005     1         0.005
Slice, power                                           24.823              27.189
Top's own cells, dynamic                               6.640     935/850   7.304
Top's own cells, leakage                               0.078     1         0.078
Block, power (eight slices and the top's cells)        205.302             224.894
SRAMs, the specification's figures (4 x 4 + 5 x 2.5)   28.500    935/850   31.350
Slice, sign-off's total (run S39)                      53.323              58.539
Block, sign-off's total (run E4)                       433.303             475.693
=====================================================  ========  ========  ==========

The static drop follows the current that sign-off draws, which the grade
raises by 58.532/53.323 in the slice and 475.503/433.282 at the top (both
1.098). The drops measured on the layouts of release 1.8, with the top fed
from the bump array of section 9.4, are listed below.

==============  ========  ====================  ====================
Level           Limit     Release 1.8           Grade
==============  ========  ====================  ====================
Slice           0.5%      0.301% (run S46)      0.338% (run K11)
Top             2.5%      4.582% (run E17)      5.030% (run H11)
Both levels     3%        4.883%                5.368%
==============  ========  ====================  ====================

The top misses its share at both frequencies, as section 9.4 explains.

14.7 Performance and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walk rate and the first-chunk latency are counted in cycles on the RTL
of release 1.4, so the testbench's figures hold at the grade, as below.

========================  ======================  =====================  =====================
Figure                    Limit or value          Release 1.4 (E4)       Grade
========================  ======================  =====================  =====================
Walks per 1,000 cycles    at least 1,000          1,295                  1,295
First chunk               at most 12 cycles       11 cycles, 12.94 ns    11 cycles, 11.76 ns
Stage margin              3% of the period        35.3 ps                32.1 ps
``TICK_PERIOD`` at reset  850,000 cycles          1 ms                   0.909 ms
========================  ======================  =====================  =====================

Software that wants a 1 ms tick at the grade writes 935,000 to
``TICK_PERIOD``. The stage margins of section 10.6 are not expected to
follow the period. Against 32.1 ps the slice's global route of release 1.4
(35.8 ps on the worst 1,000 endpoints) would miss by 3.7 ps, and the top's
stages before routing would miss as they do at 850 MHz. The grade's own
layouts decide both figures, and until they hold each miss stands in
``signoff/pending`` with its figure, as those of release 1.4 do.

14.8 What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade shares and changes the items below.

========================  =======  ========================================================
Item                      Grade    Value
========================  =======  ========================================================
Function and registers    same     those of release 1.4, ``ID`` 0x4D524C02
Outline                   same     slice 122.148 x 118.8 um at 54%, top 559.44 x 279.72 um
Slice placement           same     two rows of four in R0, channels 11.772 and 11.880 um
Pins and power grid       same     sections 9.2 and 9.4, pins placed from release 1.4's layouts
Layers                    same     slice M1 to M6, top M7, M8 and M9 power only
SLVT share                same     at most 28% of the cells of each level
Scan                      same     108 chains of at most 400 flops
Clock insertion           same     595 and 714 ps, each within 50 ps, skew 100 ps
Port budgets, IR shares   same     530, 470 and 1,200 ps, 0.5% slice and 2.5% top
Constraints               changed  ``constraints/*_935.sdc``, periods and budgets above
Flow settings             changed  ``flow/*/config_935.mk``, by stage
Planned clock latencies   changed  ``constraints/mrl_latency_935.sdc`` (section 10.5)
SRAM power figures        changed  4.4 mW per 256x64, 2.75 mW per 256x32 macro
Sign-off                  changed  ``signoff/mrl_slice_935.toml``, ``signoff/mrl_935.toml``
Build folder              changed  its own, made by ``make GRADE=935``
========================  =======  ========================================================
