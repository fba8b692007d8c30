..
   ============================================================================
   rtl_bugs.rst  RTL faults found by the testbench and their fixes
   ============================================================================

======================================
Run record: RTL faults and their fixes
======================================

The top testbench and sign-off's bench, gatesim and mutation checks found
the RTL faults below. The bench runs were built with Verilator 5.046 on the
project's macro models. The runs named S are the slice sign-off runs of
slice_signoff.rst. The faults are listed below with the run that showed
them, the cause and the commit that fixed them.

====  ======================================  =======================  ==========================================  ========
No.   Failing run and symptom                 Seen in                  Cause and fix                               Fix
====  ======================================  =======================  ==========================================  ========
F1    ``latency``: the first join is taken,   bench on the RTL of      The editor did not yet apply records. The   698f950
      but ``SLICE_FREE[0]`` stays 1,024 and   b690251, S7              edit sequence (search, copy, head swap,
      ``rec_tready`` stays low for 29,700                              retire) was added.
      cycles
F2    ``csr``: ``RECORDS_ACCEPTED`` reads 2   bench, S9                Refused records were not counted. Every     003e488
      after four injected records, two of                              record that enters intake decode is now
      them refused                                                     counted.
F3    ``one_group``: 888, 727 and 420 walks   bench, S9 (888), S11     A returned credit was granted two cycles    9ef85e3,
      per 1,000 cycles for 1, 2 and 4         (705 at 16 contexts)     late, and two walks on one lane met at      a853cad
      chunks, against ceilings of 1,000,                               every chunk. ``walk_done`` now goes
      889 and 615                                                      straight into the context counters, and a
                                                                       read that finds its lane taken retries a
                                                                       cycle later.
F4    ``aging``: idle slice 0 reached epoch   bench, S9, S11           An empty group took four sweep cycles       228b2b7
      132 after about 262 ticks at a period                            instead of three, so an idle sweep took
      of 1,024                                                         1,036 cycles. The scanner now asks for the
                                                                       next head in the cycle the last read of a
                                                                       group returns (780 cycles).
F5    ``resets``: ``SLICE_FREE[0]`` reads     bench                    The slice status registers kept their       6b2d70f
      1,024 during a core reset                                        values. They are now cleared by the core
                                                                       reset, and the free count reads 0 until
                                                                       initialization.
F6    ``csr``: writes to ``INJECT_LO`` and    bench                    The staging registers took writes while     6fe24d4
      ``INJECT_HI`` answer OKAY while                                  the core could still read them. Such
      ``inject_busy`` is 1                                             writes now answer SLVERR, and the record
                                                                       is sent from them directly.
F7    ``resets`` from a random start:         bench, S7, S9            The assertion judged register values from   e76038b
      ``lane_no_overflow`` fires at the                                before the first reset. The slice
      first edge                                                       assertions now start once the reset has
                                                                       reached them.
F8    mutants: the workload fails with no     S15                      A part-select write at a computed offset    46b1f20
      mutant on (group 1024 returned two                               read differently in Yosys, so joins wrote
      IDs that matched no version)                                     ID 0. The slot is now chosen by comparing
                                                                       a loop index.
====  ======================================  =======================  ==========================================  ========

The symptoms quoted from the runs read as follows.

::

   BENCH ERROR cycle 12271: group 256 served at 888 walks per 1000 cycles, below 90% of its ceiling of 1000
   BENCH ERROR cycle 286189: idle slice 0 reached epoch 132 after about 262 ticks
   BENCH ERROR cycle 1333: injection RECORDS_ACCEPTED read 2 (0x00000002), expected 4 (0x00000004)
   %Error: mrl_response_lane.sv:222: Assertion failed in mrl_tb.dut.u_slice0.g_lane[3].u_lane.lane_no_overflow: lane buffer overflow

The bench results before and after the fixes are compared below.

===================================  ==================  ==================
Run or figure                        S9                  S17
===================================  ==================  ==================
Bench runs passed                    9 of 13             13 of 13
one_group, 1 chunk / 4 chunks        888 / n/r           1,000 / 1,000
same_bank (ceiling 500)              500                 500
First chunk (cycles, limit 12)       11                  11
Gatesim runs passed                  0 of 20             18 of 20
===================================  ==================  ==================

Two faults of the testbench itself stopped the gate-level runs of S7 and S9
with a null handle (``tb/mrl_tb.sv:407`` and ``:412``). The testbench now
judges no response before the first reset has acted and tests handles before
use (commits 09d1086 and 17fd2ab).

The first chunk returns in 11 cycles, not the 10 that the plan gave. This is
no fault. The plan counted one register between the crossbar grant and the
slice's input register, but the slice boundary needs one on each side. The
MRL specification, section 4.2, now gives the cycles as built.

Open: ``aging`` (seed 6) fails on both netlists in S17 and passes on the
RTL, with no known cause yet. The one-group band has been measured only for
lists of one and four chunks and for two chunks in one bank. Longer lists
are not yet tested.
