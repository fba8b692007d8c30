..
   ============================================================================
   slice_signoff.rst  Whole sign-off runs of the slice
   ============================================================================

=======================================
Run record: whole sign-off of the slice
=======================================

Every whole run used ``make -f flow/flow.mk slice-signoff``, which runs
``signoff run signoff/mrl_slice.toml -j 4 --out build/signoff/mrl_slice`` on
the final layout and views of the flow. Six whole runs have been made. The
first five judged a work tree in which the RTL or the testbench was being
edited, which caused the failure of run S11, and none of them signed off.
Run S18 judged commit 922fcc5, built from an empty build folder, and signed
off. Only the Makefile, the project checks' make include and the top's rows
of the pending list changed while it ran, and the slice's checks read none
of them.

The verdicts are listed below.

===  ==============================  =========  =======  ==================================================
Run  Layout and RTL                  Time       Verdict  Failed or open
===  ==============================  =========  =======  ==================================================
S7   9,070 cells, editor not yet     9 m 27 s   FAIL     bench 0 of 10, coverage, mutants, gatesim, and
     complete (7f1316f, work tree)                       stale pending rows
S9   14,747 cells, first editor      13 m 36 s  FAIL     bench 9 of 13, coverage, mutants, gatesim 0 of 20,
     (42bf8c3, work tree)                                stale pending rows, record
S11  14,871 cells, M5 at 2.7 um      20 m 43 s  FAIL     rtl, bench 11 of 15, coverage, mutants, power, ir,
     (c9af2bb, RTL changed mid-run)                      gatesim 4 of 20, record
S15  17,110 cells, 16 contexts,      17 m 11 s  FAIL     bench and gatesim on stale pending rows only,
     density 0.55 (998ce3f, work                         mutants, record
     tree)
S17  17,138 cells, density 0.50      24 m 36 s  FAIL     mutants 80%, gatesim 18 of 20, record
     (8020beb, work tree)
S18  17,138 cells, density 0.50      21 m 44 s  PASS     none
     (922fcc5, clean)
===  ==============================  =========  =======  ==================================================

The figures of the runs are compared below. Setup is at the slow corner and
hold at the fast corner, in ps.

============================  ========  ========  ======  ========  ========  ========
Figure                        S7        S9        S11     S15       S17       S18
============================  ========  ========  ======  ========  ========  ========
Setup slack                   +122.6    +206      +241.6  +154.1    +219.5    +219.5
Hold slack                    +9.996    +13.4     +10.03  +13.6     +9.6      +9.6
Clock latency                 194.7     n/r       n/r     188.0     190.2     190.2
Clock skew                    10.6      n/r       n/r     15.7      18.2      18.2
DRC (judged / stock markers)  0/11,782  0/13,131  0/n/r   0/21,746  0/21,168  0/21,168
Power (mW)                    n/r       53.0      n/r     53.31     53.29     53.31
IR drop (%)                   n/r       n/r       n/r     0.230     0.224     0.224
Bench walks per 1,000 cycles  fail      1,334     n/r     1,378     1,280     1,297
First chunk (cycles)          fail      11        n/r     11        11        11
Mutants all / control (%)     n/r       n/r       n/r     n/r       80 / n/r  90 / 85
============================  ========  ========  ======  ========  ========  ========

Run S7
======

Every layout, timing and equivalence check passed, and failed only on the
pending rows that still listed it (removed afterwards). The misses were all
upstream of the layout. The bench failed every run, with records left at
the intake (1,632 in ``workload``), the watchdog in ``latency``,
``one_group`` and the held-channel runs, ``csr`` on an empty group and
``resets`` on the lane assertion. Coverage and mutants could not run on a
failing bench, and gatesim stopped on a testbench fault
(``tb/mrl_tb.sv:407: Null pointer dereferenced``). The structure check
found the record port unread (28 inputs), because the editor did not yet
apply records. The RTL faults are listed in rtl_bugs.rst.

Run S9
======

Twenty checks passed. The report of this run was deleted by a run started
after it, so its figures come from the console log. The bench misses were
the following.

::

   fail run/test=one_group,seed=3: ... group 256 served at 888 walks per 1000 cycles, below 90% of its ceiling of 1000
   fail run/test=aging,seed=6: ... idle slice 0 reached epoch 132 after about 262 ticks
   fail run/test=csr,seed=9: ... injection RECORDS_ACCEPTED read 2 (0x00000002), expected 4 (0x00000004)
   fail run/test=resets,...: %Error: mrl_response_lane.sv:222: Assertion failed in ... lane_no_overflow: lane buffer overflow

Gatesim stopped on the testbench's null handle in all 20 runs.

Run S11
=======

The RTL changed while the run was going. Synthesis read it before commit
08a4d2c (``WALK_CONTEXTS`` 16) and 228b2b7, and the RTL check read it after.

::

   fail registers: 1053 of 3150 registers' next states differ from the RTL: ctx_done[0], ...

The workload therefore failed on the final netlist, power and IR had no
activity, and gatesim passed 4 of 20 runs. On the RTL the bench still failed
``one_group`` (705 walks per 1,000 cycles for four chunks against a ceiling
of 1,000) and ``aging``. Every layout check passed, drc included, with hold
+10.03 ps and setup +241.6 ps. The run decided nothing about the layout and
was repeated as S15.

Run S15
=======

Twenty-four checks passed, among them bench, coverage, rtl, gatesim 20 of
20, power and IR. Bench and gatesim failed only because ``signoff/pending``
still held rows under which nothing failed (removed in commit 500ee93).
Mutants could not run, because the workload failed on the RTL as Yosys reads
it (cycle 690, group 1024 returned two IDs that matched no version). The
editor wrote ID 0 in joins under that reading, and commit 46b1f20 fixed it.
The layout of this run still had one M4 edge over in global routing
(slice_density.rst).

Run S17
=======

Twenty-five checks passed, among them bench 13 of 13, coverage, rtl,
structure, drc, lvs, power and IR. The two misses are kept in
``signoff/pending`` (commits 576cb57 and ed869c0).

::

   FAIL  gatesim      18 of 20 items passed, 1115 s
         fail synth/test=aging,seed=6: ... BENCH ERROR cycle 160777: the late members were not seen both live and expired
   FAIL  mutants      1 of 3 items passed, 1471 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL mrl_slice (not signed off): 25 passed; failed: mutants, gatesim; open: record

The aging run fails on both netlists from all four start states and passes
on the RTL. The testbench was being edited during the run, so the cause is
not yet known. The six surviving mutants lie in the head arbiter's retry
pick and row, the take pick of lane 1, the head block of lane 3, the retire
mask and the clock of one clock gate. The flow's figures agree with
sign-off's, as listed below.

===========================  ====================  ===================
Figure                       Sign-off              Flow (final report)
===========================  ====================  ===================
Placed cells / utilization   17,138 / 46.9%        17,138 / 46.9%
Setup, slow / fast (ps)      +219.5 / +469.8       +205.5 / +468.4
Hold, slow / typical / fast  +33.4 / +18.7 / +9.6  +37.0 / n/r / +10.0
Clock latency / skew (ps)    190.2 / 18.2          192.2 / 18.5
Router / DRC violations      0 / 0                 0
Power / IR drop              53.29 mW / 0.224%     n/r
===========================  ====================  ===================

The flow reads the worst setup endpoint 14 ps worse than sign-off, inside
the 35 ps allowed.

Not run or unchecked: no whole run has been recorded with ``--record``, so
the record check stays open. The typical corner is timed only by sign-off
and the views. Hold at the fast corner is 9.6 ps (slice_hold_margin.rst).

Run S18
=======

The whole flow and the run were started from an empty build folder on
commit 922fcc5, with ``make slice-final slice-views
TOOL_THREADS=8`` (48 s to the views) and ``signoff run signoff/mrl_slice.toml
-j 4 --record --out build/signoff/mrl_slice``. The pending list held no slice
row. Every check passed, and the record check wrote the 17 main figures to
``runs/signoff.csv`` for later runs to be compared with.

::

   PASS  bench        13 of 13 items passed, 695 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  gatesim      20 of 20 items passed, 1073 s
   PASS  mutants      2 of 2 items passed, 1300 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrl_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The layout figures equal those of S17 to the last digit, since the RTL,
constraints and flow of the two runs are the same and the flow repeats
exactly. The mutation score reached 90% (27 of 30) and 85% on control
(17 of 20) with the slice's own extra bench (commit f0034ff), and gatesim
passed all 20 runs, so the aging failure of S17 on the netlists, whose cause
was not found then, did not recur on the finished testbench. Line and branch
coverage are 100% by the design's own bench. The three surviving mutants of
each score are listed below.

::

   survivor 0 (all): rtl/mrl_bank_arbiter.sv:104: '!retry_above[lower]' stuck at 1, in the logic of u_head_arbiter.retry_above_pick
   survivor 11 (all): rtl/mrl_clock_gate.sv:12: ... clk inverted at pin CLK of g_context[13].u_context.u_static_gate.u_icg
   survivor 28 (all): rtl/mrl_response_lane.sv:99: g_lane[1].u_lane.keep stuck at 0 in '!keep', in the logic of g_lane[1].u_lane.take_pick
   survivor 90 (control): rtl/mrl_slice.sv:334: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of head_tag2_valid
   survivor 95 (control): rtl/mrl_scanner.sv:98: '(timer_req & ~sc_gnt[7:4]) != 4'b0000' stuck at 0, in the logic of u_maint.u_scanner.chunk_pending
   survivor 101 (control): rtl/mrl_bank_arbiter.sv:59: g_list[1].u_arbiter.sc_wait[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 5)

Sign-off notes what it left out or estimated: the macros' power is only
what their Liberty states (typical views), so power and IR drop are
estimates; activity comes from a run without cell delays, so glitch power is
left out; the deck ran on 37 of the die's 182 windows; and the testbench runs
took 51 s, above the 40 s aimed at.
