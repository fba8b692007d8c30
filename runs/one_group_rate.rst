..
   ============================================================================
   one_group_rate.rst  One-group rate, lane fix and bench ceiling
   ============================================================================

===========================
Run record: one-group rate
===========================

The MRL specification (section 8.3) requires one group asked for on all four
channels to reach 90% of its rate. Two loads were found short on the RTL of
commit 92f1cdf: a group of three chunks in three banks with the channels
started 2 to 4 cycles apart, and a group of eight chunks with two in every
bank. Both were added to the ``one_group`` run (commit 9841648), where they
failed as listed below, and stood in ``tb/pending`` until they passed.

::

   BENCH ERROR cycle 27058: group 288 served at 829 walks per 1000 cycles, below 90% of its ceiling of 1000
   BENCH ERROR cycle 35291: group 304 served at 348 walks per 1000 cycles, below 90% of its ceiling of 500

1 Where the slots were lost
===========================

A scratch copy of the top testbench printed, for slice 1 in every cycle, the
crossbar grants and free credits, the head and list bank grants, the state
of every walk context and the lane candidates. The traces were taken over
3,000 cycles of each load and counted by a script, both kept in the build
folder only. The counts for the three-chunk group, channels 2 cycles apart,
read as follows for bank 0 (banks 2 and 3 alike).

::

   bank0_walk                   2510 (83.7%)
   bank0_idle                   490 (16.3%)
   bank0_idle_wanted_hol        407 (13.6%)
   xbar_blocked_credit          489 (16.3%)
   busy                         12.65 avg
   waiting                      5.96 avg

Each bank stood idle in 16% of cycles, and in most of them a parked walk was
waiting for that bank without being its lane's candidate. In 6.3% of all
bank cycles the waiting walk's lane issued nothing at all, because the lane's
candidate had lost a different bank and a lane with a candidate took no
returned read. The walks therefore grew longer
than their 12-cycle credit loop, the credits ran out in 16% of cycles, and
the crossbar sent no request then. This is a slot that the unit could have
used, so the RTL was changed at that cause (commit aa9ad61): a lane whose
candidate wins no bank now issues the head word or chunk returned to it in
that cycle, which keeps one read a lane. The fresh pointer still passes only
the bank decode and the arbiter, but its request now also waits for the
candidate grants, which come from registered state through the retry
arbitration. Rotating a candidate that lost its bank to another parked walk
was tried first in a scratch build and gained nothing (800 to 859 walks per
1,000 cycles).

With the fix the same trace shows all three banks busy in every cycle, 12.0
busy contexts on average and a crossbar grant in every cycle.

2 Eight chunks, two a bank
==========================

For the eight-chunk group the fix raised the rate from 348 to 391 walks per
1,000 cycles, against a ceiling of 500. At that ceiling every lane and every
bank must take a read in every cycle. The traces after the fix show lanes
and banks busy in 78.5% of cycles, parked walks in 7.4 contexts on average,
no free credit in 61% of cycles, and a bank idle beside a waiting walk whose
lane was unused in 7.0% of bank cycles. The rest of the idle bank cycles had
their waiting walks on lanes that were busy. A walk that meets another at a
lane or a bank parks and keeps its context, so the contexts bind first. This
loss belongs to the one-candidate lane rule and the fixed two-cycle chase of
the architecture, not to a unit that idles.

The specification (section 8.3, commit 04df030) now estimates the rate of
lists over four chunks as that of a closed loop of the 16 contexts, by mean
value analysis of the head table and the four list banks. The bench computes
the same figure from the model's chunk banks and requires 90% of it. The
estimate is compared below with scratch measurements after the fix, one
group on all four channels, and with the bench for k = 8.

======  ======  ========  ===========  ========
k       m       Ceiling   Derived      Measured
======  ======  ========  ===========  ========
5       2       500       491          495
6       2       500       442          471
8       2       500       384          391
16      4       250       198          198
======  ======  ========  ===========  ========

Only k = 8 is checked by the bench. Note that 348, the rate before the fix,
is also above 90% of 384, so the eight-chunk check alone would not have
caught the lane fault, which the three-chunk checks catch.

3 Credit loop
=============

The bench took the credit term of the ceiling as 5 + 2k cycles, where the
specification (section 7.2) states 6 + 2k. Single walks of 1, 3 and 8 chunks
in the scratch bench were granted by the crossbar in cycle G and raised
``walk_done`` in G+7, G+11 and G+21, that is G+5+2k. The credit counter takes
the pulse in that cycle, so the credit is granted again in G+6+2k and each
walk holds it for 6 + 2k cycles, as the specification states. The bench now
uses 6 + 2k (commit 9841648). The term binds for no list built by joins.

4 Results
=========

The runs below were made on the branch with ``signoff run
signoff/mrl.toml --only lock,design,bench -j 2 --out build/rtl/top_bench``
(after) and on the RTL of commit 92f1cdf with the same command (before).
The three- and eight-chunk figures before the fix come from the bench of
commit 9841648 run directly in the simulator on that RTL, with the groups in
slice 1. They stand in slice 3 since the last bench change, with equal rates.

====================================  ====================  ====================
Figure                                Before                After
====================================  ====================  ====================
one_group, 1 and 4 chunks             1,000 and 1,000       1,000 and 1,000
one_group, 3 chunks, 2 / 3 / 4 apart  829 / 840 / 830       1,000 / 985 / 977
one_group, 8 chunks                   348 (ceiling 500)     391 (derived 384)
same_bank                             500                   500
workload (walks per 1,000 cycles)     1,297                 1,295
First chunk latency (cycles)          11                    11
Bench runs passed                     11 of 11              11 of 11
Bench run time, all runs              53 s                  49 s and 58 s
``one_group`` run alone               4.7 s                 5.5 s
====================================  ====================  ====================

The bench time, as sign-off reports it, varies by several seconds between
runs of the same bench on this machine. The ``one_group`` times come from
running each run's command once, the old and new benches side by side, which
took 61.5 s and 65.6 s for all eleven runs. The four added measurements take
about 10,400 cycles of the ``one_group`` run.

5 Slice mutants
===============

The head arbiter's retry pick for context 14 with the term for context 8
stuck (survivor 0) needs contexts 8 and 14 to retry head reads together
while 9 to 13 do not. The slice port bench now has two phases (commit
f826046). In the first, requests on every channel keep the head table busy
while edits and a sweep want it, and up to 11 contexts retry at once. In the
second, contexts 9 to 13 stay parked on a held lane, so that context 14 is
taken while they are busy. A scratch copy of the bench counted three cycles
in which the pick of context 8 met a retry of context 14, and a hand-made
copy of the mutant left a walk open there.

The slice's mutants were run with ``signoff run signoff/mrl_slice.toml
--only lock,design,bench,mutants -j 2 --out build/rtl/slice_mutants``.

The scores are listed below against the slice's last mutant run before
these changes, with the bench of commit c0d3a7e.

::

   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=========================  ====================  ====================
Score                      Bench of c0d3a7e      This branch
=========================  ====================  ====================
All, both benches          86.7% (26 of 30)      93.3% (28 of 30)
Control, both benches      90% (18 of 20)        90% (18 of 20)
All, top bench alone       86.7%                 90.0%
Control, top bench alone   85%                   90.0%
=========================  ====================  ====================

Survivor 0 is now caught by the second new phase, and survivor 28 (a lane
that swaps its candidate while the candidate still waits) by the top bench.
With the groups of three and eight chunks first grown in slice 1, the
contention phase of ``one_group`` no longer caught mutant 96 (a list-bank
arbiter that grants the scanner only when overdue). Moving them to slice 3
(commit 6a640d5) restored that catch. The four survivors and what they
change are listed below.

* 5, ``g_lane[3].head_blocked`` without its ``head_tag2_valid`` term. A head
  word returned to lane 3 while the lane is taken is then not offered to the
  candidate register at once. Its context parks and is picked from the next
  cycle on, so the retry comes one cycle later. The order of walks is free
  (MRL specification, section 4.3), and no run measures that cycle.
* 11, the clock of context 13's request-field gate inverted. The fields then
  load half a cycle earlier from the same registered request, and nothing
  reads them before the next edge, so the cycle-level behaviour is
  unchanged. It is held equivalent by this reasoning, not by proof.
* 90, no reset on ``head_tag2_valid``. It copies ``head_tag1_valid``, which
  the reset clears, so it is clear from the second cycle of a reset, and
  every reset lasts at least 7 cycles (section 2.4). It is held equivalent
  by this reasoning.
* 95, the scanner's chunk wait without its pending timer read. The scanner
  asks for a chunk's list and timer words in one cycle. The term matters only
  when the timer read is still waiting after the list word has arrived, that
  is when the editor takes that timer bank in two cycles in a row just then.
  No sequence tried reaches it, and it is not held equivalent.

6 Not run or unchecked
======================

The changed lane path has not been synthesized, placed or timed. Its
request to the list banks now waits for the retry grants of all four banks,
which adds logic ahead of the fresh pointer's arbiter on the slice's
critical path, so the slice's closure runs must time it. Coverage was run
at both levels (``--only lock,design,coverage``) and passed, with 100% of the
slice's lines and branches. Gate-level runs and the top's mutants were not
run on the changed RTL. The derived rate
is an estimate that treats each macro as a queue, and only k = 8 is held to
it by the bench.
