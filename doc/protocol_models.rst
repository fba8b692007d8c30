..
   ==========================================================================
   protocol_models.rst
   Murphi models of the slice's list update rules
   ==========================================================================

===================
MRL protocol models
===================

1. Design
=========

The list update rules of a slice are checked by two Murphi models before the
editor RTL is written. Both are built by ``make model`` with rumur, whose C
output is compiled with ``cc -O2 -mcx16 -pthread`` and run with two threads.
A model fails when rumur reports an error, when its pass line is missing, or
when it runs longer than five minutes. Build outputs and logs are written to
``build/formal/``.

Both models hold the list store of one slice at a reduced size, the head word
of one group, the per-bank free lists and the retire queue. The editor applies
joins and prunes by copy on write and swaps the head word in one write. At
that write it records which walks are on the group, and the old segment is
freed only when every recorded walk has ended. Idle fields are undefined so
that states that differ only in dead data are merged.

2. Message model
================

``formal/list_messages.m`` models the units as agents that exchange messages.
Two walk contexts send head and chunk reads to the memory port, the scanner
sends conditional prunes to the editor through the prune queue, and the editor
sends retire entries with their snapshot to the retire queue. A read or
message that arrives in a state that does not expect it is an error. Between
two messages any unit may wait for any time, so a walk held by its response
channel is a walk that does not move until it is scheduled again.

The sizes of the message model are listed below.

========================  ==========  ===================================
Item                      Model       Slice
========================  ==========  ===================================
Groups                    1           256
Interface IDs             3           4,096
IDs per chunk             2           4
Banks x chunks            2 x 2       4 x 256
List cap (chunks)         2           64
Reserve (chunks)          2           64
Walk contexts             2           16
Record queue              1           4
Prune queue               1           4
Retire queue              1           8
========================  ==========  ===================================

Timers are held as one expired flag per member. A tick is taken only when the
previous sweep has ended and no expiry prune is queued or being applied, and
at a tick every member of the group expires. The prune queue is then full
after one push, so the scanner must end its walk and start the group again.

3. Pipeline model
=================

``formal/slice_pipeline.m`` advances the slice one clock cycle per rule. Each
macro (two list banks and the head table) takes one access a cycle. A read
granted in cycle N has its data in the bank register in cycle N+2, and a walk
context that receives a chunk in that cycle requests its next chunk in the
same cycle. A new request takes the first idle context and presents its head
read in the cycle it is allocated. The editor writes its copies and then the
head word through the same arbiters, takes the snapshot in the cycle of the
head write, and frees each retired chunk with one write to its bank.

The inputs of a cycle are a walk request, the lane room of each context and
the arbiter order (editor first or walks first, and which context first).
With two contexts and one editor request a cycle, these choices give every
work-conserving grant. The model has one group, two contexts, 3 IDs, 2 IDs per
chunk, 2 banks of 2 chunks, a cap of 2 chunks, a reserve of 2 and one retire
entry.

4. Properties
=============

The same properties are checked in both models, as listed below.

=====================  =======================================================
Property               Check
=====================  =======================================================
Chunk ownership        Every chunk is free, live, retiring or an unlinked copy,
                       exactly once. No walk reads a free chunk or a chunk
                       freed after its head read.
Data                   Every walk returns exactly the members of the version
                       that its head read saw, with no ID twice. The live list
                       equals a reference set after every edit, the head chunk
                       holds 1 or 2 IDs and every other chunk is full.
Order                  Parser records are applied in arrival order (message
                       model, by sequence number).
Reserve                A prune always finds enough free chunks once nothing is
                       retiring.
Deadlock               From every reachable state a state can be reached in
                       which the editor is idle and every queue, walk and retire
                       entry is empty (rumur liveness). A state with no
                       transition is an error as well.
=====================  =======================================================

5. Results
==========

The figures below are from ``make model`` and ``make model-bad`` with rumur
2025.02.02 on two threads.

===============================  =======  ===========  ====  ================================
Run                              States   Rules fired  Time  Result
===============================  =======  ===========  ====  ================================
list_messages                    982,703  4,715,476    50 s  pass
slice_pipeline                   82,878   2,791,992    40 s  pass
list_messages, BROKEN_RETIRE     457      1,283        0 s   read of a free chunk
slice_pipeline, BROKEN_SNAPSHOT  77       1,338        0 s   read of a free or unlinked chunk
===============================  =======  ===========  ====  ================================

``make model-bad`` switches on one broken rule in each model and passes only
when rumur reports an error. With ``BROKEN_RETIRE`` the editor records an
empty snapshot, and a walk held before its chunk read reads the chunk after an
expiry prune has retired and freed it. With ``BROKEN_SNAPSHOT`` a context
counts as on its group only when its head word arrives. A head read in cycle N
followed by the head swap in cycle N+1 then leaves the context out of the
snapshot, the old chunk is freed in cycle N+2 and the context reads it in
cycle N+3. A scanner abort and an editor hold were confirmed reachable in the
message model by a temporary assertion in each.

6. Findings and decisions
=========================

No property fails on the rules as the specification states them. Building the
pipeline model showed one editor stall, found by the deadlock check: a prune
whose head copy becomes empty writes no copy, and an editor that waits for a
copy write before the swap never leaves that state. The editor must go
straight to the head swap when there is no copy to write.

The models fix the following rules, which the RTL must follow.

* A walk context is on its group from the cycle it is allocated, when its
  head read is presented, until its ``ctx_done``. The scanner is on a group
  from the grant of its head read until its walk of that group ends or aborts.
* The snapshot is taken in the cycle the head write is granted. It leaves out
  contexts whose ``ctx_done`` is in that cycle, and ``ctx_done`` clears the
  context's bit in every existing entry in the same cycle.
* The donor is the last valid slot of the head chunk and moves with its
  timer. When the pruned ID is in the head chunk, its slot is filled from the
  last valid slot so that IDs stay packed from slot 0.
* For a join the cap is checked first, then the reserve, then a full retire
  queue. A join that links a new chunk in front retires nothing and does not
  wait for the retire queue.
* With the retire queue full the editor holds its record before it allocates
  anything, and goes on freeing retired chunks while it holds.
* Any retire entry whose walks have ended may be freed, not only the oldest.
* A held record stays at the head of the record queue. Expiry prunes may be
  applied between parser records.

7. What the models leave out
============================

Both models have one group, so the rule that a snapshot records only walks on
the same group is not exercised. The cap is never reached with 3 IDs, while
the reserve is. The message model generates joins only, since parser prunes
take the copy path of the expiry prunes without the timer check, and the full
set of records made it run past five minutes. Parser prunes are covered by
the pipeline model. Timers are flags, so the expiry arithmetic is left to the
testbench. Free lists are sets per bank rather than linked lists, and the read
of a retired chunk's next pointer before it is freed is not modelled. The
pipeline model has no scanner, no timer banks, no editor reads, no lane
buffers and no request credits, and it does not count the one slot in 16
given to maintenance, which the free choice of arbiter order covers.
