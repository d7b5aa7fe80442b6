.. ===========================================================================
.. protocol_models.rst : Murphi models of the ordering and replay rules
.. ===========================================================================

=======================
Protocol models
=======================

The ordering and replay rules of the stash engine are checked in two Murphi
models before the tracker, retire and retry RTL is fixed. The message model
(``model/stash_messages.m``) follows each request and response through the
mesh between the block, two cores and one home slice. The pipeline model
(``model/stash_pipeline.m``) steps the block one clock edge at a time through
stages I to T, the tracker table, the retire and retry find-first units, the
completion record slots and the slot booking of ``tx_sched``. Both are
checked exhaustively by rumur 2025.02.02 with two threads, and ``make model``
builds and runs them outside CI (section 7).

1. Summary of runs
==================

The table below gives the size of each model and the figures printed by its
verifier in the ``make model`` run recorded here.

==================  =============================================  ==========  ============  ========
Model               Size                                           States      Rules fired   Time
==================  =============================================  ==========  ============  ========
``stash_messages``  2 entries, 1 generation bit, 2 line            2,206,408   10,932,278    105 s
                    addresses, 1 record, stash limit 1, 2
                    request link credits, 2 cores, 1 home slice
``stash_pipeline``  3 entries, 2 record slots with one record      645,457     6,018,160     106 s
                    waiting, stash limit 1, 2 request link
                    credits, stash credit return 2 edges after
                    the response check
==================  =============================================  ==========  ============  ========

Both runs end with ``No error found``. About two thirds of each run time is
rumur's liveness pass, which proves that every state can reach quiescence.

2. Message model
================

2.1 Contents
------------

The block holds the pending buffer entries with their generation bits, the
stash credit count of one core-table entry, one completion record, the
request link credit count and the quiet-time flag. The DMA offers lines to
either address and completion records at any time, but writes an address
again only after the record that covers its earlier write has left
(interface section 10). The mesh is unordered. Request flits reach a core,
which accepts or declines a stash, or the home slice, which completes a
write. Response flits come back in any order.

Every rule below is atomic. A line is accepted and its first request sent in
one step, because the fixed latency belongs to the pipeline model.

=============================  ==============================================
Rule                           Effect
=============================  ==============================================
line accepted                  entry assigned, generation flipped, STASH if
                               the count is below the limit, else WRITE
completion record accepted     record waits for every line accepted before it
core node changed              CORE entry 0 moves to the other core's node
error injection armed          next line has uncorrectable data or metadata
retry sent                     oldest declined entry re-sent as WRITE, or
                               finished without a write if its metadata is bad
entry retired                  oldest finished entry freed
completion record sent         record leaves once its wait count is zero
core reset                     block state cleared, flits in the mesh marked
                               stale, quiet time starts
link credits granted           request credits granted afresh after reset
quiet time ends                only once no stale flit is left in the mesh
stash reaches core             core accepts or declines
write reaches home slice       home slice takes the data
response reaches block         tracker checks generation, opcode and source
response duplicated            a copy of a response is added to the mesh
response misrouted             a copy with another source node is added
=============================  ==============================================

Resets and node changes are unbounded. Duplicated responses, misrouted
responses and injected errors share a budget of one per run (``FAULTS``).
The mesh delivers every response before its entry is assigned twice more,
which is the integration requirement of interface section 12, and quiet time
ends only after every flit sent before the reset has been delivered, which
stands for the 1000-cycle requirement against ``QUIET_CYCLES``.

2.2 Properties
--------------

The checks are listed below. Each is an assertion at the step named, or an
invariant over every state.

===============  =============================================================
Property         Check
===============  =============================================================
Ownership        a line is delivered (accepted by a core or written to the
                 home slice) at most once, and is retired only once delivered
                 or lost through a reported metadata error
Data             when quiescent, the place that owns each address holds the
                 last data written to it, unless that write was lost in a core
                 reset or through a reported metadata error
Order            a completion record is sent only when every line accepted
                 before it has been delivered
Responses        a response is applied if and only if it answers the request
                 its entry is waiting for, and every other response is
                 dropped without changing any state
Credits          stash credit count equals the stashes awaiting a response,
                 and no flit is sent without a request link credit
Poison           a write carries poison exactly when it is the retry of a line
                 with injected uncorrectable data
Deadlock         quiescence (no entry in use, no record, empty mesh, quiet
                 time over) can be reached from every state
===============  =============================================================

2.3 Left out
------------

The model leaves out the following, to stay within five minutes:

- a second fault in one run. With ``FAULTS`` at 2 the run passed 23 million
  states in 227 s without finishing the search, before its liveness pass;
- link credit counting beyond the zero-credit window after reset. A request
  credit returns when its flit is delivered, and response credits are always
  available once the link is up;
- a second core-table entry and queue, stash disable, and changes of the home
  table, so a retry always goes to the one home slice;
- cache contents. An accepted stash makes the core the owner of the line,
  and a later write is assumed to replace it;
- the poison bits of completion records after a lost metadata word, and the
  RAS events themselves. A drop is checked, its report is not.

3. Pipeline model
=================

3.1 Contents
------------

One rule is one rising ``clk`` edge. Its parameters are the inputs at that
edge: line valid, completion record valid, a request credit pulse, and at
most one response in the tracker's check register. A response names the
entry and whether a stash is accepted, or is a stray decline that fails the
check. Every register is loaded from the values before the edge, so each
rule first takes a copy of the old state.

The timing follows the plan's pipeline, with a line accepted at edge 0. The
table below gives what the model does at each edge, counted from the edge at
which a line is accepted or a bubble is booked.

====  ======================  ================================================
Edge  Line                    Retry bubble (booked at edge 0)
====  ======================  ================================================
0     accepted into I         ``dma_line_ready`` low, link credit reserved
1     S, credit check         bubble in I, takes the retry candidate
2     W, entry assigned,      retry in S, its entry masked in the search
      stash count updated
3     X1                      retry in W, buffer not written
4     X2                      read address taken while W holds the retry,
                              entry marked RETRYING in the tracker
5     T                       read data captured beside the macros
6     sampled by the mesh     data selected into T in the retry's slot
====  ======================  ================================================

The response in the check register was sampled from the mesh two edges
before the edge that applies it. For a response sampled at edge r, a stash
credit it returns reaches the count at edge r + 4, so that a line accepted
at edge a sees exactly the returns of responses sampled at or before a - 3
(interface section 5.1). A response can be applied at the edge after the
mesh samples its request, two edges sooner than the block allows.

An entry is booked for a retry when an open slot in I takes it, and its
state changes from DECLINED to RETRYING two edges later, as the slot leaves
W. The retry unit therefore loads a copy of the tracker's declined bits at
every edge with the entries booked at the last two edges masked. The entry
whose decline was applied at the last edge is added to the set searched,
because the copy does not hold it yet. At every edge the oldest entry from
the retire head is found both with and without the current candidate, and
the booking at that edge selects between them, so that a new candidate is
ready after every booking. The number of retries waiting is counted up to
three.

Slots are booked and filled as in ``tx_sched``. A slot in I that holds no
line takes a waiting retry, or else the oldest record once its tag has been
reached. A booked slot takes any work that is there. A slot that was not
booked takes work only if more link credits are held than ``dma_line_ready``
can claim, and only work beyond what the slot booked at the last edge will
take. A bubble is booked at an edge when more work waits than the slots
already taking work will take, which are the slot in I and the slot entering
I at that edge unless a line is accepted into it. One bubble can be booked
at every edge, so bookings follow back to back while work waits. The work
counted for booking includes a decline in the check register and the decline
applied at the last edge. The bubble for a decline sampled at edge r
therefore reaches I at r + 3, the edge at which its entry becomes a
candidate. A booked slot that finds no work, as after a stray decline, is
left empty and its link credit returns to the count.

A record is read from the record store while its slot is in S, and
``dma_cpl_ready`` is low for the edge whose record write would fall in that
read cycle. The retire find-first is started at every edge and applied one
edge later, as an absolute index.

3.2 Properties
--------------

The pipeline model checks the properties of section 2.2 at the tracker
(ownership, order, credits, deadlock) and the following:

================================  ============================================
Property                          Check
================================  ============================================
One sender per slot               a line is never accepted in a booked bubble,
                                  and retry data reaches T only in its own
                                  bubble, never beside a line or record
Retry booking                     an entry is booked for a retry only while
                                  it is declined, and never again while its
                                  retry is in the pipeline or waits for a
                                  response
Retry read                        the buffer is read only in the cycle in
                                  which W holds the retry, two edges after
                                  its entry was booked
Latency                           every flit is sampled six edges after
                                  entering I
Retirement                        only finished and delivered entries are
                                  freed, and the entry assigned to a new line
                                  is free
Admission                         no line is accepted or bubble booked
                                  without a link credit, and lines in use
                                  never exceed the buffer
Record store                      never written and read in one cycle, and a
                                  record is released only after every earlier
                                  line has retired
================================  ============================================

The latency check cannot fail in this model, because no stage stalls. It is
kept so that any stall added later is caught. The check that a bubble is
booked only with a link credit repeats the credit term of the booking rule
of ``tx_sched`` and is kept for the same reason.

3.3 Left out
------------

The pipeline model is cut down as follows:

- three entries instead of four. At four entries the search passed 4.46
  million states in 281 s and was stopped by the 300-second limit, with its
  liveness pass still to come;
- one completion record waiting at a time. The DMA offers a record only
  while no other record waits for release. Without this bound the search
  explores 2,855,833 states in 238 s with the liveness property removed,
  which leaves no time for the liveness pass. A record can still be
  offered in the cycle in which the one before it is read, so the record
  store check is exercised;
- a third retry in flight. With two request link credits no more than two
  slots hold work at once. The retry count never reaches three in the run,
  so the third booked slot that ``tx_sched`` provides for is not used. Two
  retries waiting, booked in consecutive cycles and in flight together, are
  reached (section 4);
- unexpected responses other than the stray decline, which changes no
  entry but is counted for booking. Duplicates, late responses and resets
  are covered by the message model only;
- the ``record_candidate`` register of ``cpl_queue``. A record is taken as
  a candidate from the record store and the retired count directly, one
  edge before ``cpl_queue`` reports it;
- configuration bubbles, error injection and the retry holding register;
- data values. Data is checked in the message model.

4. Rules broken on purpose
==========================

Each model was run once on a scratch copy with one rule broken, to show that
its checks can fail. The copies and their logs are kept outside the
repository. The results are listed below.

==================  ==============================  =========================================
Model               Change                          Result
==================  ==============================  =========================================
``stash_messages``  quiet time ends while stale     invariant "last data at its owner when
                    flits remain (request bound     quiescent" failed after 46,468 states
                    raised to 4, one thread)
``stash_messages``  the same, request bound 2       "request network bound too small" after
                    (``make model`` run)            3,935 states
``stash_messages``  stash source compared with the  "response to the awaited request dropped"
                    core's current node             after 293 states
``stash_pipeline``  ``dma_line_ready`` not          "line accepted without a link credit"
                    withheld for a bubble           after 91 states
``stash_pipeline``  entry booked two edges before   "entry booked for retry twice" after
                    not masked in the copy of the   8,035 states
                    declined bits
==================  ==============================  =========================================

The quiet-time trace runs as follows. Address A is stashed to entry 0 and
address B written from entry 1, and a core reset follows. Quiet time ends
with both flits still in the mesh. The stale stash of A is declined and its
response dropped. A new line to B is accepted into entry 0, stashed and
accepted, and then the stale write of B reaches the home slice, which
replaces the newer data in the core.

The first pipeline trace runs as follows. Two link credits arrive and
``dma_line_ready`` rises. At the third edge a line is accepted while a stray
decline is in the check register, and a bubble is booked for the decline
with the second credit. ``dma_line_ready`` stays high, and the line offered
at the fourth edge is accepted with no credit left.

The second pipeline trace begins as follows:

::

   The following is the error trace for the error:

           Assertion failed: /var/cache/stash_engine/model_work/broken/mask/stash_pipeline.m:486.7-490.38: entry booked for retry twice

The stash of entry 0 is declined, a link credit returns, and entry 0 becomes
the candidate and is taken by a free slot at the next edge. Two edges later
the tracker marks it RETRYING, but the copy of the declined bits loaded at
that edge is taken from the state before it, and without the mask it holds
entry 0 again. Entry 0 becomes the candidate a second time while its first
retry is in X2, and the next free slot takes it.

Each situation below was made a failing check in a scratch copy of the
pipeline model, to show that the run reaches it. The state counts vary a
little from run to run, because two threads share the search.

===============================================  =============================
Situation                                        Result
===============================================  =============================
two retries in the pipeline at once              reached after 22,827 states
retries booked in consecutive cycles             reached after 29,660 states
two retries waiting                              reached after 7,156 states
three retries waiting                            not reached (645,457 states)
bubble booked from a decline in the check alone  reached after 20 states
retry taken by the bubble booked from its check  reached after 1,726 states
booked bubble left empty after a stray decline   reached after 82 states
retry taken by a slot that was not booked        reached after 260 states
retry booked while a record is a candidate       reached after 506 states
record offered while the one before it is read   reached after 31 states
===============================================  =============================

5. Findings
===========

No counterexample was found against the rules of ``doc/interface.rst``. The
runs gave the three findings below.

5.1 Tracker must hold the destination node
------------------------------------------

Interface section 6 makes a response unexpected if its source differs from
the node that the entry's last request went to. The plan keeps only the
state, generation bit and target core of each entry in the tracker flops.
If the source is compared with the core table instead, a CORE packet that
moves a core to another node while its stash is outstanding makes the true
response unexpected. The entry then never finishes and the retire head stops
for good (section 4, third row). The tracker must therefore keep the node
ID of the last request of each entry (7 bits per entry), written when the
STASH, WRITE or retry is sent. This is directed test 1 of
``tests/cases/protocol_counterexamples.txt``.

5.2 Quiet time covers requests as well as responses
---------------------------------------------------

The quiet-time run shows that a stale write landing after a new write to the
same address loses data. Interface section 12 bounds only the responses to
requests sent before a core reset. The bound holds for the requests as well,
because a request must be delivered before its response exists. The text
would be clearer if it said that every request sent before the reset is
delivered or discarded within the 1000 cycles. This is directed test 2.

5.3 Record release compares counts with a window
------------------------------------------------

A retire can free several entries at one edge, so the retired count can pass
a record's tag without ever equalling it. The model keeps line counts and
tags modulo twice the number of entries and releases the oldest record once
the retired count is at most ``ENTRIES`` - 1 past its tag. A copy that
compares for equality reaches a retired count past a waiting record's tag,
yet ends with ``No error found`` (819,349 states in 143 s). The record is
released only once later lines bring the retired count round to its tag
again, which keeps quiescence reachable, so the liveness check cannot show
this stall. A copy with counts modulo ``ENTRIES`` released a record at the
edge after it was accepted, with its one earlier line still outstanding
("record released before every earlier line retired", after 48 states).

6. Decisions
============

``doc/interface.rst`` leaves the points below open. The models use the
choices given, and the RTL is expected to follow them.

=====================================  ====================================================
Point                                  Choice in the models
=====================================  ====================================================
Source checked for a response          node of the entry's last request, kept per entry
Width of line counts and record tags   modulo 2 x ``ENTRIES`` (9 bits at 256 entries)
Record release test                    retired count 0 to ``ENTRIES`` - 1 past the tag
Retry selection                        oldest declined entry not yet booked, counted from
                                       the retire head and found at every edge for both
                                       outcomes of that edge's booking, so that a retry
                                       can be booked in every cycle
Retry bubble booking                   one bubble for each retry waiting beyond the slots
                                       already taking work, counting a decline from its
                                       response check
Booking priority                       an open slot takes a retry before a record
Ready computation                      ``dma_line_ready`` and ``dma_cpl_ready`` assume a
                                       handshake at the current edge, and ignore credits
                                       and retirements arriving at it
Record store slot                      freed when the record is read into W
Record with no new line                accepted, and released as soon as it is oldest
Entry state while a retry is booked    declined until its slot leaves W, two edges after
                                       the booking, and masked in the search until then
=====================================  ====================================================

7. Running
==========

``make model`` builds each verifier from ``model/*.m`` into ``build/model/``
with ``rumur --threads 2`` and ``cc -O2 -mcx16``, runs it under a 300-second
limit and keeps its output as ``build/model/<name>.log``. The target fails
on an error trace, on a crash or time-out, or when the verifier does not
print ``No error found``. It needs the Debian package ``rumur``.
``MODEL_SOURCE`` and ``MODEL_BUILD`` point it at another directory, which is
how the broken copies of section 4 were run.
