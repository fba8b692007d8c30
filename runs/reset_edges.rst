..
   ============================================================================
   reset_edges.rst  Proof of the register port's reset edges
   ============================================================================

====================================================
Run record: proof of the register port's reset edges
====================================================

The reset edges of the register port (MRL specification, sections 2.3 and
2.5) are proved by ``make check-reset-edges``, a k-induction over the top
``mrl`` of release 1.4, which is the copy of the sources that ``make
eco1-source`` writes. It covers the edges that no testbench run reaches
(MRL design review, rows G7, G8 and G9).
On commit ed23646 the check proved 22 assertions by k-induction of depth 24
steps and reached all 11 of its cases, in 17 s on 4 threads::

   reset edges: proof PASS, 22 assertions by k-induction of depth 24 steps
   reset edges: cover PASS, 11 of 11 cases reached
   reset edges: 2 tasks in 17 s on 4 threads

1 Harness
=========

The harness (``formal/reset_edges.sv``) drives the real top with its reset
distribution, register block, counters, aging counter and record intake.
The eight slices and the clock gate cell are cut, so their outputs are free
in every step. Every slice output that reaches the register block passes a
top register that the core reset clears, so the free outputs widen the
traffic and weaken no statement. A free ``init_done`` can rise in the first
cycle after a core reset instead of 256 cycles later, and no statement
depends on that time. ``scan_en`` is held at 0.

One step is a quarter of a ``reg_clk`` cycle. ``clk`` toggles in every step
and ``reg_clk`` in every second one, so every rising edge of ``reg_clk``
falls on a rising edge of ``clk``, as the divider outside the block gives
them (MRL specification, section 2.1). Both reset pins and every other
input are free in every step, and no reset length is assumed. Edge 0 is the
edge at which the synchronizer samples the pin, as section 2.3 counts it. A
synchronizer that resolves one edge late only moves edge 0, and
metastability itself is not modelled. The harness keeps a model of the
AXI4-Lite handshakes from the pins (MRL interface, section 5.1), which the
port must follow outside its reset.

2 Statements proved
===================

The assertions and the statements that they prove are listed below. Edges
are ``reg_clk`` edges unless marked ``clk``.

=========================  ============================================================  ==================
Assertion                  Statement                                                     Source
=========================  ============================================================  ==================
``port_cleared``           from the 2nd edge of the reset through the 2nd edge after     specification 2.3
                           it, ``csr_awready``, ``csr_wready``, ``csr_arready``,
                           ``csr_bvalid``, ``csr_rvalid`` and ``counter_clear`` are 0
``port_handshake``         at every other edge the port follows the handshake model, so  specification 2.3,
                           it runs as without a reset up to the 1st edge, accepts        interface 5.1
                           nothing from the 3rd edge of the reset through the 3rd
                           edge after it, and takes its first transfer at the 4th
``domain_cleared``         from the 3rd edge of the reset through the 2nd edge after     specification 2.3
                           it, ``TICK_PERIOD`` is 850,000 and the injection and
                           ``clear_on_read`` registers are 0
``tick_period_write``      a ``TICK_PERIOD`` write accepted at an edge where the         specification 2.3,
                           register domain is not cleared (the 2nd edge included)        interface 5.2
                           stores its value, raised to 1,024
``inject_send``            an allowed ``INJECT_CTRL`` send accepted at such an edge      specification 2.3,
                           raises the request with the staged record                     interface 6
``tick_period_used``       the aging counter uses the ``TICK_PERIOD`` of the previous    specification 2.3
                           ``clk`` edge
``inject_once``            the intake takes an injected record at most once a request    specification 2.6
``clear_request``          ``counter_clear`` is loaded only by a counter read with       specification 2.3,
                           ``clear_on_read`` at 1 accepted where the port is not         interface 7.1
                           cleared, so a read at the 2nd edge clears nothing
``clear_source``,          the core clears exactly the counter read, at ``clk`` edge     interface 7.1,
``clear_taken``,           R + 2, or R + 3 when a core reset's last clearing edge is     specification 2.5
``clear_taken_late``       R + 1, and at no other edge
``core_reset_edges``       ``STATUS.core_in_reset`` is 1 from the 5th ``clk`` edge of    specification 2.3,
                           the core reset through the 4th after it                       2.5
``read_only_refused``,     a write to ``ID``, a counter, ``SLICE_FREE``,                 specification 2.5,
``read_only_no_effect``    ``SLICE_EPOCH`` or an unmapped address answers SLVERR and     interface 5.1
                           changes nothing, at any time and during a core reset
``inject_refused``,        a send while ``core_in_reset`` is 1 or ``init_done`` is 0     specification 2.5,
``inject_not_sent``        answers SLVERR and raises no request                          interface 6
``core_value_read``,       after a core clearing edge, reads of the counters,            specification 2.5
``status_read``            ``SLICE_FREE`` and ``SLICE_EPOCH`` answer OKAY with 0, and
                           ``STATUS`` reads ``init_done`` 0 and ``core_in_reset`` 1
=========================  ============================================================  ==================

Four more assertions (``model_address_match``, ``model_data_match``,
``request_copy_match`` and ``record_taken_match``) tie the harness's model
to the design, so that the induction closes. The induction passes from a
depth of 20 steps and runs at 24. The 11 cases that the cover task reaches
include a response taken at the 2nd edge of a register reset, a
``TICK_PERIOD`` write, a send and a clearing read each accepted at that
edge, the send taken by the core after its request was cleared, a
read-only write and a send during a core reset, the first transfer at the
4th edge after the reset and the late clear at R + 3, so no assertion
holds only because its case cannot occur.

The proof found that the ready signals stay 0 at the 3rd edge after the
reset when the pin is sampled low again at the 1st edge, since that edge
starts a new reset. Section 2.3 now says so. It also found that the
refusal of a send during a core reset tests ``core_in_reset`` and
``init_done``, which always change together, so each term alone
would refuse it.

3 Bad inputs
============

Each bad input is a patch in ``tests/cases`` that ``check-cases`` applies to
a copy of the release 1.4 sources, then runs as a bounded check of 48 steps.
A case counts as caught only when every assertion named for it fails. On
the build of release 1.5 (commit 8e8c674), ``make check-cases`` caught all
32 of its cases in 254 s, among them the 14 below, so each of the 22
assertions was seen to fail.

=============================  ===================================================
Patch                          Assertions that failed
=============================  ===================================================
``port_late``                  ``port_cleared``
``port_long``                  ``port_handshake``
``domain_late``                ``domain_cleared``
``domain_early``               ``tick_period_write``, ``inject_send``
``read_only_okay``             ``read_only_refused``, ``read_only_no_effect``
``send_in_core_reset``         ``inject_refused``, ``inject_not_sent``
``core_values_kept``           ``core_value_read``
``status_late``                ``core_reset_edges``, ``status_read``
``clear_kept``                 ``clear_request``
``clear_late``                 ``clear_source``, ``clear_taken``, ``clear_taken_late``
``held_lost``                  ``model_address_match``, ``model_data_match``
``period_at_tick``             ``tick_period_used``
``ack_missing``                ``inject_once``, ``record_taken_match``
``request_kept``               ``request_copy_match``
=============================  ===================================================

The check fails with a line that gives the reason on a failed proof, an
undecided induction, a crash, a time-out past 300 s, a missing tool or a
missing file, and each of these was tried once.

``check-cases`` itself now counts a case as caught only when its check
fails for the bad input's own reason, which a pattern of the check's result
line names. Before, a check that failed because an input was missing
counted as caught. Run on a fresh clone with an empty build folder, the
target failed, with 9 cases reported as failed for another reason than
the bad input (for example ``flat timing: cannot run: no slice netlist``).

4 Not proved
============

The proof leaves out the slices' own reset and initialization, the shift
mode, the edges of the core ports (records, requests and responses), the
early tick that section 2.3 allows after a ``TICK_PERIOD`` write, and the
read data outside a reset. The proof reads the RTL, not a netlist.
