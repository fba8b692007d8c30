..
   ==========================================================================
   interface.rst
   Ports, registers and ordering rules of the MRL
   ==========================================================================

=============
MRL interface
=============

----------
1 Overview
----------

The MRL keeps the outgoing-interface lists of 2,048 multicast groups. Join and
prune records arrive from the parser on an AXI4-Stream port on the north edge.
The egress replication engine asks for a group on one of four request channels
on the south edge and receives the group's list, in chunks of up to four
interface IDs, on the response channel of the same number. Software reaches the
configuration, status, counters and record injection through an AXI4-Lite port
on the west edge. The internal rules that the ports reflect (list editing,
aging and the word formats) are given in the MRL specification.

-----------
2 Top ports
-----------

Every output is driven from a register, and no ready depends combinationally
on a valid or data input of the same cycle. The budget of a port is the delay
outside the block. It is applied as the maximum input delay of an input and the
maximum output delay of an output, with a minimum of 0, counted from the mean
clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R`` driver and
5 fF of load. The ports of ``mrl`` are listed below.

================  ===  =====  ===========  =====  ========  ==========================================================
Port              Dir  Width  Clock        Edge   Budget    Description
================  ===  =====  ===========  =====  ========  ==========================================================
``clk``           in   1                   west             core clock, 850 MHz
``rst_n``         in   1      async        west             core reset, active low
``reg_clk``       in   1                   west             register clock, 425 MHz, ``clk`` divided by two
``reg_rst_n``     in   1      async        west             register reset, active low
``rec_tvalid``    in   1      ``clk``      north  530 ps    record valid
``rec_tready``    out  1      ``clk``      north  530 ps    record ready
``rec_tdata``     in   40     ``clk``      north  530 ps    record word
``req_valid``     in   4      ``clk``      south  470 ps    request valid, bit c for channel c
``req_ready``     out  4      ``clk``      south  470 ps    request ready
``req_group``     in   44     ``clk``      south  470 ps    group of channel c in [11c+10:11c]
``req_tag``       in   28     ``clk``      south  470 ps    tag of channel c in [7c+6:7c]
``rsp_valid``     out  4      ``clk``      south  470 ps    response chunk valid
``rsp_ready``     in   4      ``clk``      south  470 ps    response chunk ready
``rsp_data``      out  240    ``clk``      south  470 ps    chunk of channel c in [60c+59:60c]
``csr_awvalid``   in   1      ``reg_clk``  west   1,200 ps  AXI4-Lite write address valid
``csr_awready``   out  1      ``reg_clk``  west   1,200 ps  write address ready
``csr_awaddr``    in   12     ``reg_clk``  west   1,200 ps  write address, bits [1:0] ignored
``csr_wvalid``    in   1      ``reg_clk``  west   1,200 ps  write data valid
``csr_wready``    out  1      ``reg_clk``  west   1,200 ps  write data ready
``csr_wdata``     in   32     ``reg_clk``  west   1,200 ps  write data
``csr_wstrb``     in   4      ``reg_clk``  west   1,200 ps  write byte strobes
``csr_bvalid``    out  1      ``reg_clk``  west   1,200 ps  write response valid
``csr_bready``    in   1      ``reg_clk``  west   1,200 ps  write response ready
``csr_bresp``     out  2      ``reg_clk``  west   1,200 ps  write response, OKAY or SLVERR
``csr_arvalid``   in   1      ``reg_clk``  west   1,200 ps  read address valid
``csr_arready``   out  1      ``reg_clk``  west   1,200 ps  read address ready
``csr_araddr``    in   12     ``reg_clk``  west   1,200 ps  read address, bits [1:0] ignored
``csr_rvalid``    out  1      ``reg_clk``  west   1,200 ps  read data valid
``csr_rready``    in   1      ``reg_clk``  west   1,200 ps  read data ready
``csr_rdata``     out  32     ``reg_clk``  west   1,200 ps  read data
``csr_rresp``     out  2      ``reg_clk``  west   1,200 ps  read response, OKAY or SLVERR
``scan_en``       in   1      both         east   4,000 ps  scan shift enable, 0 in ``func`` mode
``scan_in``       in   108    both         east   4,000 ps  scan chain inputs
``scan_out``      out  108    both         east   4,000 ps  scan chain outputs
================  ===  =====  ===========  =====  ========  ==========================================================

The scan budgets apply in ``shift`` mode, at 100 MHz. ``scan_en`` is held at 0
in ``func`` mode and is not timed there. The resets are asynchronous at the
pins and enter only their synchronizers. The scan width is the top's 28 chains
and ten chains for each slice (MRL specification, section 10.3).

---------------
3 Record stream
---------------

The record port is an AXI4-Stream slave with ``rec_tvalid``, ``rec_tready``
and ``rec_tdata`` only. Each transfer carries one record in the format of the
MRL specification, section 3. The block handles each record as follows.

* Every record that passes the intake is counted in ``RECORDS_ACCEPTED``.
* A record with opcode 2 or 3 is dropped and counted in ``REFUSED_OPCODE``.
* A join with lifetime 0 is dropped and counted in ``REFUSED_LIFETIME``.
* A lifetime above 127 is taken as 127. A prune ignores the lifetime.
* Records for one slice (group bits [10:8]) are applied in arrival order.
  Records for different slices are applied independently.

``rec_tready`` is high while the intake skid buffer has room. It falls when the
oldest record waits for a full record queue, and records for every slice then
wait. A queue stays full while its slice's editor holds a record (MRL
specification, section 5.7). No record is dropped other than the refused ones
above and those that a core reset clears.

------------------------------------
4 Replication requests and responses
------------------------------------

4.1 Requests
~~~~~~~~~~~~

Channel c takes a request when ``req_valid[c]`` and ``req_ready[c]`` are both
high. The request names a group (0 to 2,047) and a 7-bit tag. ``req_ready[c]``
is high while the channel's 2-entry skid buffer has room, and a request then
waits in the buffer until its slice has a walk context for the channel. The
four channels are independent, and no order holds between them.

4.2 Responses
~~~~~~~~~~~~~

Each request is answered on the response channel of the same number, as a walk
of the group's list. A chunk moves when ``rsp_valid[c]`` and ``rsp_ready[c]``
are both high. The rules below hold on each channel.

* The chunks of one walk come in list order, and the last one has ``last``
  set. Each chunk carries the request's tag.
* A group with no members is answered with one chunk with valid mask 0000 and
  ``last`` set.
* Every chunk but the first holds four IDs. The first holds 1 to 4 IDs, packed
  from slot 0.
* Chunks of different walks on one channel may interleave, and walks may end
  in another order than their requests. The block does not check tags, so the
  engine must keep the tags of its outstanding walks on one channel distinct.
* Every accepted request is answered once, provided that ``rsp_ready`` of its
  channel does not stay low for ever.

A channel whose ``rsp_ready`` is held low stops only its own walks. Each slice
keeps at least one walk context for every other channel (MRL specification,
section 7.2), so the other channels go on, at a lower rate when two channels
are held. A walk parked on a held channel keeps the old chunks of its group
from being freed after an edit of that group. If the retire queue fills, the
editor of that slice holds and ``rec_tready`` falls until the channel is
released. The engine therefore must not make ``rsp_ready`` wait for
``rec_tready``.

4.3 List content and versions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list of a group changes in steps, called versions, at the head swap of each
edit (MRL specification, section 5.4). The records and expiry prunes of a group
take effect in the order in which the editor applies them, and version j is the
list after the first j of them. A walk returns exactly one version, and never a
mix of two, under the following rules.

* The version is one that was current at some cycle between the request's
  acceptance and its first chunk.
* If walk A's first chunk leaves the block before walk B's request is
  accepted, B returns the same version as A or a later one.
* When no record has been accepted, no request offered and no tick taken for
  10,000 cycles, and no response channel has held a chunk with ``rsp_ready``
  low in that time, a walk returns the version after every accepted record and
  expiry prune.

The content of each version follows the join and prune rules of the MRL
specification, sections 5.2 and 5.3, so a reference model can predict the
chunks exactly. A member joined with lifetime L is in every version until the
epoch of its slice reaches e+L+1, where e is the epoch at which the join was
applied, and is absent from the versions current once the slice has taken the
tick after that (MRL specification, section 6.2).

---------------
5 Register port
---------------

5.1 Transactions
~~~~~~~~~~~~~~~~

The register port is an AXI4-Lite slave on ``reg_clk`` with a 12-bit address
and 32-bit data. It takes one write and one read at a time, as follows.

* ``csr_awready`` is high while no write address is held and ``csr_bvalid`` is
  low, and ``csr_wready`` likewise for the write data. The address and the data
  may come in either order or together.
* The write takes effect at the clock edge that ends the cycle in which the
  later of the two is accepted. ``csr_bvalid`` rises at the same edge.
* ``csr_arready`` is high while ``csr_rvalid`` is low. ``csr_rdata`` is loaded
  at the edge that ends the cycle in which the read address is accepted, from
  the register values in that cycle, and ``csr_rvalid`` rises at that edge.
* Bytes whose strobe is 0 are not written.

The responses are OKAY (0) and SLVERR (2). SLVERR is given, without any
effect, to a write to an unmapped address or a read-only register, to a send
(a write to ``INJECT_CTRL`` with bit 0 and strobe 0 high) that cannot start,
and to a write to ``INJECT_LO`` or ``INJECT_HI`` while ``inject_busy`` is 1.
A read of an unmapped address returns 0 with SLVERR. Every other access
answers OKAY.

5.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed below. Reserved bits read as 0 and ignore writes.

==================  ====================  ======  ==============  ============================================================
Offset              Name                  Access  Reset           Fields
==================  ====================  ======  ==============  ============================================================
0x000               ``ID``                RO      0x4D524C02      [31:0] block identifier, section 5.5
0x004               ``TICK_PERIOD``       RW      850,000         [31:0] aging tick period in ``clk`` cycles, a value
                                                                  below 1,024 is stored as 1,024
0x008               ``STATUS``            RO,     see 5.3         [3:0] status bits, section 5.3
                                          W1C
0x00C               ``INJECT_LO``         RW      0               [31:0] record bits [31:0]
0x010               ``INJECT_HI``         RW      0               [7:0] record bits [39:32]
0x014               ``INJECT_CTRL``       WO      0               [0] write 1 to send the record, reads return 0
0x018               ``COUNTER_CTRL``      RW      0               [0] ``clear_on_read``, section 7.1
0x020               ``RECORDS_ACCEPTED``  RO      0               [31:0] counter, section 7
0x024               ``REFUSED_OPCODE``    RO      0               [31:0] counter
0x028               ``REFUSED_LIFETIME``  RO      0               [31:0] counter
0x02C               ``JOINS_REFUSED``     RO      0               [31:0] counter
0x030               ``PRUNES_MISSED``     RO      0               [31:0] counter
0x034               ``EXPIRY_PRUNES``     RO      0               [31:0] counter
0x038               ``WALKS_COMPLETED``   RO      0               [31:0] counter
0x03C               ``TICKS_SKIPPED``     RO      0               [31:0] counter
0x040 + 4s          ``SLICE_FREE[s]``     RO      0               [10:0] free chunks of slice s, 1,024 after initialization
0x060 + 4s          ``SLICE_EPOCH[s]``    RO      0               [7:0] epoch of slice s
==================  ====================  ======  ==============  ============================================================

The slice index s runs from 0 to 7. ``TICK_PERIOD``, ``INJECT_LO``,
``INJECT_HI`` and ``COUNTER_CTRL`` are cleared by the register reset, and a
core reset leaves them unchanged. The counters,
``SLICE_FREE`` and ``SLICE_EPOCH`` are core values and show their reset values
during and after a core reset. ``SLICE_FREE`` reads 0 until its slice has
initialized. A write with some strobes low to ``TICK_PERIOD`` merges the
written bytes with the old value and then applies the lower bound. A write to
``INJECT_HI`` takes effect only with strobe 0 high. All 8 bits of
``INJECT_HI`` read back as written, but only bit 0 (record bit 32) reaches
the intake, because the source protocol and reserved fields are not used.
A write to ``COUNTER_CTRL`` answers OKAY and takes effect only with strobe 0
high. Its reserved bits read as 0. While ``clear_on_read`` is 1, a read of any
of the eight counters (0x020 to 0x03C) also clears that counter (section 7.1).

5.3 STATUS
~~~~~~~~~~

The fields of ``STATUS`` are listed below. A write to ``STATUS`` answers OKAY
and affects only bit 3, which it clears when bit 3 of the data and strobe 0
are high.

=====  =================  ======  ================================================================
Bit    Name               Access  Meaning
=====  =================  ======  ================================================================
0      ``init_done``      RO      every slice has initialized after the last core reset
1      ``core_in_reset``  RO      the core domain is in reset
2      ``inject_busy``    RO      an injection is in progress (section 6)
3      ``inject_lost``    W1C     a core reset dropped an injection, cleared by writing 1 or by
                                  the register reset
=====  =================  ======  ================================================================

A read returns ``init_done`` and ``core_in_reset`` as they stand in the
``clk`` cycle that ends at the edge at which its address is accepted.
From the 5th ``clk`` edge after the synchronizer samples ``rst_n`` low,
``core_in_reset`` is 1 in every cycle that follows a clearing edge of the core
registers, up to the 5th edge after it samples the pin high, and ``init_done``
is 0 until it rises at the last clearing edge of the port buffers (MRL
specification, section 2.3).

When a core reset sets ``inject_lost`` in the same cycle as a write of 1
clears it, the bit stays set.

5.4 Register revisions
~~~~~~~~~~~~~~~~~~~~~~

``ID`` identifies the register map. Its revisions are listed below.

==============  ===========================  ==========================================================
``ID``          Releases                     Register map
==============  ===========================  ==========================================================
0x4D524C01      1.0 to 1.3                   as above, without ``COUNTER_CTRL``, whose offset answered
                                             SLVERR, and with counters that only wrap
0x4D524C02      1.4 (ECO 1)                  ``COUNTER_CTRL`` added, counters cleared on read
==============  ===========================  ==========================================================

------------------
6 Record injection
------------------

Software injects a record by writing ``INJECT_LO`` and ``INJECT_HI`` and then
``INJECT_CTRL`` with bit 0 set. The write answers SLVERR and sends nothing when
``inject_busy`` is 1, when ``core_in_reset`` is 1 or when ``init_done`` is 0.
Otherwise it answers OKAY, ``inject_busy`` rises and the record is sent once. A
write with bit 0 clear, or with strobe 0 low, has no effect and answers OKAY.
The injected record then goes through intake like a parser record, with the
same refusals and counters.

The register domain and the core domain pass the record with the four-phase
handshake below. ``core_in_reset`` also crosses to the register domain.

======  ======================================================================
Phase   Event
======  ======================================================================
1       The register domain raises ``inject_req``, with the record held in
        ``INJECT_HI`` and ``INJECT_LO``.
2       The core, once initialized and when the intake can take the record,
        takes it at the merge point and raises ``inject_ack``.
3       The register domain sees ``inject_ack`` and lowers ``inject_req``.
4       The core sees ``inject_req`` low and lowers ``inject_ack``. The
        register domain sees it low and clears ``inject_busy``.
======  ======================================================================

An injected record goes ahead of a parser record that reaches the merge point
in the same cycle. The outcome of a reset that cuts the handshake is given in
the MRL specification, section 2.6.

----------
7 Counters
----------

The counters are 32 bits wide, wrap, and sit in the core domain, which clears
them. Several events in one cycle add together. An event is counted no later
than 8 ``clk`` cycles after it happens, and a read returns the value that the
counter held in the cycle in which the read address was accepted. The events
are listed below.

======================  ========================================================================
Counter                 Event
======================  ========================================================================
``RECORDS_ACCEPTED``    a record from the parser or the injection passes the intake merge point,
                        refused ones included
``REFUSED_OPCODE``      a record with opcode 2 or 3
``REFUSED_LIFETIME``    a join with lifetime 0
``JOINS_REFUSED``       a join of a new member refused for the list cap or the reserve
``PRUNES_MISSED``       a prune from a record whose member is absent
``EXPIRY_PRUNES``       an expiry prune that removed a member
``WALKS_COMPLETED``     a walk freed its context, in any slice
``TICKS_SKIPPED``       a slice ignored a tick, each slice counted separately
======================  ========================================================================

A join that refreshes a present member and a conditional prune that is dropped
are not counted.

7.1 Clear on read
~~~~~~~~~~~~~~~~~

Each counter takes the events of one cycle as one increment, equal to their
number, at one ``clk`` edge, its increment edge. ``csr_rdata`` is loaded
straight from the counter registers through the read multiplexer, with no
register between, so a read whose address is accepted in the ``reg_clk``
cycle that ends at edge R returns the counter with the increments of every
edge before R. The register domain never forces a counter read, so a read
during a core reset returns 0 because the counter holds 0. Counters wrap at
2^32 whatever the value of ``clear_on_read``, so with clearing the counts are
exact as long as fewer than 2^32 events fall between two reads of a counter.

While ``clear_on_read`` is 1 at the read, the same read clears the counter
that it returns. The clear acts at the second ``clk`` edge after R (R + 2), at
which the counter is loaded with the increments of edges R, R + 1 and R + 2
only. The value read and the counter after the clear therefore hold every
increment exactly once, and an event whose increment edge is R or later counts
toward the next read. A read of an unmapped address, or of any other register,
clears nothing. The next read is accepted at edge R + 4 at the earliest,
because ``csr_arready`` is low while ``csr_rvalid`` is high, so two clears
never overlap.

The request passes from the register domain to the core domain as follows.
``counter_clear`` and the counter's index are loaded at edge R and held for
one ``reg_clk`` cycle. The core domain samples them at every ``clk`` edge into
``clear_seen`` and ``clear_slot``, and ``clear_seen_last`` holds the previous
sample of ``clear_seen``. The clear acts at the edge after the cycle in which
``clear_seen`` is 1 and ``clear_seen_last`` is 0, so exactly once, at R + 2.
The core reset clears ``clear_seen`` and ``clear_seen_last``, and the register
reset clears ``counter_clear``. Each counter keeps its last increment and the
sum of its last two, which the clear loads in place of the counter, together
with the increment of the clear's own edge.

The register reset in the table below is counted from the edge at which it
clears the register port, ``csr_arready`` and ``counter_clear`` among its
registers. That is the second ``reg_clk`` edge after the synchronizer samples
``reg_rst_n`` low, one edge ahead of the configuration (MRL specification,
section 2.3). The table gives the outcome wherever the clear meets another
event.

=======================================================  ====================================================================
Case                                                     Outcome
=======================================================  ====================================================================
event whose increment edge is R - 1                      counted in the value read
event whose increment edge is R, R + 1 or R + 2          counted in the counter after the clear, so in the next read
write of ``COUNTER_CTRL`` that takes effect at R - 2     the read uses the new bit
write of ``COUNTER_CTRL`` that takes effect at edge R    the read uses the bit as it was before the write
write of ``COUNTER_CTRL`` that takes effect at R + 2     the clear requested at R still acts at R + 2
write of ``COUNTER_CTRL`` with strobe 0 low              no effect on the bit or on any clear
core reset whose clearing edges include R + 2            the counter is cleared by the reset, reads 0 and then counts the
                                                         events after the reset
core reset whose last clearing edge is R + 1             ``clear_seen`` rises at R + 2 and the clear acts at R + 3 on the
                                                         counter that restarted from 0, loading the increments of R + 1 to
                                                         R + 3, so no event after the reset is lost or counted twice
core reset whose last clearing edge is R or earlier      as without a reset, on the counter that restarted from 0
read during a core reset                                 returns 0 with OKAY, and the clear follows the three rows above,
                                                         so it never removes an increment made after the reset
register reset from R or earlier                         no read, no clear
register reset after edge R                              the clear acts at R + 2, but the read data are lost if the reset
                                                         ends the transaction before ``csr_rready``, so the counts of the
                                                         value read are lost, the one exception to exact counting
=======================================================  ====================================================================

--------------------
8 Requests that meet
--------------------

The table below gives the outcome wherever requests can meet on one address or
resource, or says that their order is free.

================================================  ==============================================================================
Case                                              Outcome
================================================  ==============================================================================
record and request for one group                  The walk returns the version committed at its head read, never a mix
                                                  (section 4.3).
two records for one group                         Applied in arrival order at the intake merge point.
records for different slices                      Applied independently, and their relative order is free.
same member joined twice                          The second join finds the member and sets its expiry from its own lifetime,
                                                  even if earlier. The list does not change.
prune of an absent member                         No change. A record prune is counted in ``PRUNES_MISSED``.
scanner prune and join of one member              The editor checks the timer again when it applies the prune. If the join
                                                  came first and refreshed the member, the prune is dropped. If the prune came
                                                  first, the join adds the member again. The member is present after both.
scanner prune and record prune of one member      The first applied removes the member. The record prune, if second, is
                                                  counted as missed, and the scanner prune, if second, is dropped.
injected and parser record in the same cycle      The injected record goes first.
head read and head write in one cycle             One access a cycle. The arbiter order decides which version the walk sees,
                                                  and both are committed versions.
walks on one bank or one lane                     Arbitrated, one access or one lane grant a cycle. No chunk is lost and each
                                                  walk keeps list order.
requests of several channels for one slice        One a cycle, in round-robin order among the channels that have credit.
edit and a walk on the old list                   The old chunks stay unchanged until every walk recorded at the head swap has
                                                  ended.
reset and a transfer at a port                    A transfer accepted up to the edge at which the reset clears the port's
                                                  registers has the outcome given in the MRL specification, section 2.3. No
                                                  transfer is accepted after that edge until the ready signals rise again.
reset and the injection handshake                 MRL specification, section 2.6.
CSR write and read of one register, same cycle    The read returns the value before the write.
W1C write and ``inject_lost`` set, same cycle     The bit stays set.
``TICK_PERIOD`` written while counting            The new period applies at once. If the count has passed it, the tick comes in
                                                  the next cycle.
counter read while events occur                   The value of the cycle in which the read address was accepted.
================================================  ==============================================================================

----------------
9 Slice boundary
----------------

9.1 Ports
~~~~~~~~~

Every port of ``mrl_slice`` is registered on both sides of the boundary, and
every port is on ``clk``. The slice budget is 40% of the period (470 ps) as
input and output delay from the mean clock arrival, which leaves the top 60%
for its wires and registers. The ports are listed below, with the width for
ten scan chains. No width depends on ``WALK_CONTEXTS``.

=========================  ===  =====  =====  ===================================================================
Port                       Dir  Width  Edge   Description
=========================  ===  =====  =====  ===================================================================
``clk``                    in   1      south  core clock
``core_rst``               in   1      north  active-high synchronous reset from distribution stage B
``scan_en``                in   1      north  scan shift enable
``scan_in``                in   10     north  scan chain inputs
``scan_out``               out  10     north  scan chain outputs, tied to 0 in the RTL
``rec_valid``              in   1      north  record valid
``rec_ready``              out  1      north  record ready, from a register (2-entry skid buffer in the slice)
``rec_group``              in   8      north  group bits [7:0]
``rec_id``                 in   12     north  interface ID
``rec_lifetime``           in   7      north  lifetime, 1 to 127 for a join, ignored for a prune
``rec_prune``              in   1      north  1 for a prune, 0 for a join
``tick``                   in   1      north  one-cycle aging tick
``init_done``              out  1      north  initialization has finished
``free_chunks``            out  11     north  free chunks of the slice
``epoch``                  out  8      north  epoch of the slice
``evt_join_applied``       out  1      north  a join added or refreshed a member
``evt_join_refused``       out  1      north  a join was refused for the cap or the reserve
``evt_prune_applied``      out  1      north  a record prune removed a member
``evt_prune_missed``       out  1      north  a record prune found no member
``evt_expiry_pruned``      out  1      north  an expiry prune removed a member
``evt_tick_skipped``       out  1      north  a tick was ignored
``req_valid``              in   1      south  walk request valid, sent only with a credit
``req_channel``            in   2      south  channel of the request
``req_group``              in   8      south  group bits [7:0]
``req_tag``                in   7      south  tag
``walk_done``              out  4      south  one-cycle pulse on bit c when a walk of channel c frees its context
``lane_valid``             out  4      south  lane c holds a chunk
``lane_data``              out  240    south  chunk of lane c in [60c+59:60c]
``lane_ready``             in   4      south  lane c may send, from a register in the top
=========================  ===  =====  =====  ===================================================================

9.2 Boundary rules
~~~~~~~~~~~~~~~~~~

A record moves when ``rec_valid`` and ``rec_ready`` are both high, and a chunk
on lane c when ``lane_valid[c]`` and ``lane_ready[c]`` are both high. The event
outputs are one-cycle pulses from registers. A walk request has no ready. The
top sends it only when the slice has a free context under the credit rule of
the MRL specification, section 7.2, and a request without one is an error that
the slice testbench asserts against. ``walk_done[c]`` is high in the cycle
after the context is freed. At most one walk of a channel ends in a slice in
one cycle (MRL specification, section 4.3). The top can grant the returned context in the cycle after the pulse.
