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
stages I to T, the track table, the release and retire heads, the retry
find-first unit, the completion record slots and the slot booking of
``tx_sched``. Both are checked exhaustively by rumur 2025.02.02 with two
threads, and ``make model`` builds and runs them outside CI (section 7).

Each buffer entry has two tracks, one per generation bit. A line holds its
entry only while its buffer copy may still be read, and holds its track
until it retires. Both models follow these rules of specification sections
3.3 and 3.4.

1. Summary of runs
==================

The table below gives the size of each model and the figures printed by its
verifier in the ``make model`` run recorded here.

==================  =============================================  ==========  ============  ========
Model               Size                                           States      Rules fired   Time
==================  =============================================  ==========  ============  ========
``stash_messages``  1 entry with 2 tracks, 1 generation bit, 2     574,008     2,826,374     27 s
                    line addresses, 1 record, stash limit 1, 2
                    request link credits, 2 cores, 1 home slice
``stash_pipeline``  2 entries with 4 tracks, at most 3 lines       280,865     1,952,256     65 s
                    unretired, 2 record slots with one record
                    waiting and no line offered meanwhile, stash
                    limit 1, 2 request link credits, stash credit
                    return 2 edges after the response check
==================  =============================================  ==========  ============  ========

Both runs end with ``No error found``. Most of each run time is rumur's
liveness pass, which proves that every state can reach quiescence.

2. Message model
================

2.1 Contents
------------

The block holds the pending buffer entry with its copy of the last line
written into it, the two tracks of that entry, the release and retire
counts, the stash credit count of one core-table entry, one completion
record, the request link credit count and the quiet-time flag. The DMA
offers lines to either address and completion records at any time, but
writes an address again only after the record that covers its earlier write
has left (interface section 10). The mesh is unordered. Request flits reach
a core, which accepts or declines a stash, or the home slice, which
completes a write. Response flits come back in any order.

Every rule below is atomic. A line is accepted and its first request sent in
one step, because the fixed latency belongs to the pipeline model.

=============================  ==============================================
Rule                           Effect
=============================  ==============================================
line accepted                  entry and track assigned, generation flipped,
                               buffer copy written, STASH if the count is
                               below the limit, else WRITE
completion record accepted     record waits for every line accepted before it
core node changed              CORE entry 0 moves to the other core's node
error injection armed          next line has uncorrectable data or metadata
retry sent                     oldest declined entry from the release head
                               re-sent as WRITE from the buffer copy, with
                               the generation of the line last assigned to
                               it, or finished without a write if its
                               metadata is bad
entry released                 release head passes the oldest line once it
                               no longer holds its entry
line retired                   oldest finished line frees its track
completion record sent         record leaves once its wait count is zero
core reset                     block state cleared, flits in the mesh marked
                               stale, quiet time starts
link credits granted           request credits granted afresh after reset
quiet time ends                only once no stale flit is left in the mesh
stash reaches core             core accepts or declines
write reaches home slice       home slice takes the data
response reaches block         track ``{g, e}`` checked for opcode and source
response duplicated            a copy of a response is added to the mesh
response misrouted             a copy with another source node is added
=============================  ==============================================

A line holds its entry while it waits for a stash response or is declined.
A first WRITE gives the entry up with its request, and a declined line with
its retry. Admission needs a free entry and a free track. A response is
taken only if the track it names expects its opcode from its source, so a
write complete for the line before the last one assigned to the entry is
taken while that line waits for it.

Resets and node changes are unbounded. Duplicated responses, misrouted
responses and injected errors share a budget of one per run (``FAULTS``).
The mesh delivers every response before its track is reused, which is
before its entry is assigned twice more (interface section 12), and quiet
time ends only after every flit sent before the reset has been delivered,
which stands for the 1000-cycle requirement against ``QUIET_CYCLES``.

2.2 Properties
--------------

The checks are listed below. Each is an assertion at the step named, or an
invariant over every state.

===============  =============================================================
Property         Check
===============  =============================================================
Ownership        a line is delivered (accepted by a core or written to the
                 home slice) at most once and only while its track holds it,
                 is retired only once delivered or lost through a reported
                 metadata error, and a track is assigned only when free.
                 Tracks in use are exactly those of the unretired lines
Data             when quiescent, the place that owns each address holds the
                 last data written to it, unless that write was lost in a core
                 reset or through a reported metadata error
Order            a completion record is sent only when every line accepted
                 before it has been delivered
Responses        a response is applied if and only if it answers the request
                 that the line on its track is waiting for, whether that line
                 is the last one assigned to the entry or the one before it,
                 and every other response is dropped without changing any
                 state
Credits          stash credit count equals the stashes awaiting a response,
                 and no flit is sent without a request link credit
Poison           a write carries poison exactly when it is the retry of a line
                 with injected uncorrectable data
Buffer copy      a line is never written into an entry while the other line
                 of that entry may still read its copy (it waits for a stash
                 response or is declined), and a retry is sent only for a
                 declined line
Deadlock         quiescence (no track in use, no record, empty mesh, quiet
                 time over) can be reached from every state
===============  =============================================================

The retry reads its address, data and error from the buffer copy, so a
copy overwritten too early also shows as lost data or wrong poison.

2.3 Left out
------------

The model leaves out the following, to stay within five minutes:

- a second entry. With two entries and two line addresses, the write-order
  rule of the DMA admits a third line only after a record covering the first
  two has left, and so after both have retired. No entry is then ever
  assigned while its older line waits, and the new rules are not reached.
  With three addresses the search passed 1.8 million states in 83 s on one
  thread with 410,886 states still queued. One entry with two tracks reaches
  the reuse with two addresses. The release order over several entries and
  the retry search are checked in the pipeline model;
- admission with both tracks in use. The write-order rule keeps at most two
  lines unretired, so the track term of admission never decides. It is
  checked only by a broken copy of the pipeline model (section 4);
- a second fault in one run. In the earlier model of two entries and one
  track each, ``FAULTS`` at 2 passed 23 million states in 227 s without
  finishing the search;
- link credit counting beyond the zero-credit window after reset. A request
  credit returns when its flit is delivered, and response credits are always
  available once the link is up;
- a second core-table entry and queue, stash disable, and changes of the home
  table, so a retry always goes to the one home slice. The core that an
  entry stores for its stash is therefore not modeled. It is read while the
  line waits for a stash response, when the line still holds its entry;
- cache contents. An accepted stash makes the core the owner of the line,
  and a later write is assumed to replace it;
- the poison bits of completion records after a lost metadata word, the RAS
  events themselves and the reason reported with a dropped response. A drop
  is checked, its report is not.

3. Pipeline model
=================

3.1 Contents
------------

One rule is one rising ``clk`` edge. Its parameters are the inputs at that
edge: line valid, completion record valid, a request credit pulse, and at
most one response in the tracker's check register. A response names the
track and whether a stash is accepted, or is a stray decline that fails the
check. Every register is loaded from the values before the edge, so each
rule first takes a copy of the old state.

Line ``n`` takes entry ``n`` mod 2 and track ``n`` mod 4. The timing follows
specification section 3, with a line accepted at edge 0. The table below
gives what the model does at each edge, counted from the edge at which a
line is accepted or a bubble is booked.

====  ======================  ================================================
Edge  Line                    Retry bubble (booked at edge 0)
====  ======================  ================================================
0     accepted into I         ``dma_line_ready`` low, link credit reserved
1     S, credit check         bubble in I, takes the retry candidate and the
                              generation of the line last assigned to it
2     W, entry and track      retry in S, its entry masked in the search
      assigned, stash count
      updated
3     X1, buffer written      retry in W, buffer not written
4     X2                      read address taken while W holds the retry,
                              track marked RETRYING in the tracker
5     T                       read data captured beside the macros
6     sampled by the mesh     data selected into T in the retry's slot
7                             sampled by the mesh
8     track waits for its
      response
9                             track waits for the write complete
====  ======================  ================================================

A send is written into its track two edges after the mesh samples it, as in
the tracker's send stages. The response in the check register was sampled
from the mesh two edges before the edge that applies it, so the earliest
response to a request is applied at the edge after its track is written,
which is the earliest that the block allows. For a response sampled at edge
``r``, a stash credit it returns reaches the count at edge ``r`` + 4, so
that a line accepted at edge ``a`` sees exactly the returns of responses
sampled at or before ``a`` - 3 (interface section 5.1).

The release and retire heads each run a find-first over the table as it
stood before an edge, apply the result one edge later, and stop at the
newest line whose send has been written. The release head passes a line
that waits for a write complete or is finished, and the retire head a
finished line. Admission takes both counts at the next edge. Counted from
the edge at which a track is written, the steps are given below.

=========  ====================================================================
Edge       Event
=========  ====================================================================
``k``      track ``FINISHED`` (accept) or ``WAIT_WRITE`` (retry sent) written
``k`` + 1  find-first of both heads on the table of edge ``k``
``k`` + 2  heads moved, entry released or line retired
``k`` + 3  ``dma_line_ready`` loaded from the new counts
``k`` + 4  next line accepted on the entry or track
=========  ====================================================================

An accepted stash whose track is finished at ``a`` + 8 + R lets the next line into
its entry at ``a`` + 12 + R, and a declined line whose retry is sampled at
``a`` + 15 + R lets it in at ``a`` + 21 + R, as in the table of
specification section 5.3.

An entry is booked for a retry when an open slot in I takes it, and its
track changes from DECLINED to RETRYING two edges later, as the slot leaves
W. The retry unit therefore loads a copy of the declined bits of both tracks
of each entry at every edge, with the entries booked at the last two edges
masked. The entry whose decline was applied at the last edge is added to the
set searched, because the copy does not hold it yet. At every edge the
oldest entry is found both with and without the current candidate, counted
from the release head of the edge before, and the booking at that edge
selects between them, so that a new candidate is ready after every booking.
The number of retries waiting is counted up to three.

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
read cycle. ``dma_line_ready`` is loaded high only if, after an accept at
the current edge, an entry, a track and a link credit remain free.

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
                                  the line last assigned to it is declined,
                                  and never again while its retry is in the
                                  pipeline or waits for a response
Retry read                        the buffer is read only in the cycle in
                                  which W holds the retry, two edges after
                                  its entry was booked
Buffer copy                       a line is written into the buffer only
                                  while the other line of its entry can no
                                  longer read its copy
Latency                           every flit is sampled six edges after
                                  entering I
Retirement and release            only finished and delivered lines retire,
                                  an entry is released only when no line
                                  holds it, and the track assigned to a new
                                  line is free
Admission                         no line is accepted or bubble booked
                                  without a link credit, and lines in use
                                  never exceed the entries or the tracks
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

- two entries (four tracks) instead of three. At three entries, without the
  bounds below, the search passed 1.63 million states in 108 s with 185,619
  states still queued;
- at most three lines unretired. The DMA offers a line only while fewer
  than three lines have not retired. Without this bound the run took 239 s
  (799,681 states), too close to the limit. Admission with every track in
  use is therefore not reached, and the track term of ``dma_line_ready`` is
  checked only by a broken copy (section 4). An entry is still assigned
  while its older line waits for its retry's write complete;
- one completion record waiting at a time, and no line offered while it
  waits. With lines offered while a record waits and the bound above, the
  search passed 2.05 million states in 98 s before its liveness pass, which
  then proved fewer than a thousand states a second. A retry therefore
  never meets a record that is a candidate, and the priority of retries
  over records is not exercised. A record can still be offered in the cycle
  in which the one before it is read, so the record store check is
  exercised;
- a third retry in flight. With two request link credits no more than two
  slots hold work at once. The retry count never reaches three in the run,
  so the third booked slot that ``tx_sched`` provides for is not used. Two
  retries waiting, booked in consecutive cycles and in flight together, are
  reached (section 4);
- unexpected responses other than the stray decline, which changes no
  track but is counted for booking. Duplicates, late responses and resets
  are covered by the message model only;
- the ``record_candidate`` register of ``cpl_queue``. A record is taken as
  a candidate from the record store and the retired count directly, one
  edge before ``cpl_queue`` reports it;
- configuration bubbles, error injection and the retry holding register,
  so a retry always sends its write;
- data values. Data is checked in the message model.

4. Rules broken on purpose
==========================

Each model was run once on a scratch copy with one rule broken, to show that
its checks can fail. The copies were run with one thread and kept outside
the repository. The results are listed below.

==================  ==============================  =========================================
Model               Change                          Result
==================  ==============================  =========================================
``stash_messages``  entry released at the decline   "buffer copy overwritten while its line
                    instead of at the retry         may still read it" after 438 states
``stash_messages``  a response of the older         "response applied to a request it does
                    generation checked against the  not answer" after 1,001 states
                    entry's last line once its own
                    track is finished
``stash_messages``  every response dropped whose    "response to the awaited request dropped"
                    generation differs from the     after 1,560 states
                    entry's (single-track check)
``stash_messages``  retry sent with the generation  "retry for a line that is not declined"
                    of the other track              after 220 states
``stash_messages``  track not freed when its line   invariant "free tracks outside the
                    retires                         unretired window" failed after 437 states
``stash_messages``  admission without the track     ``No error found`` (574,008 states in
                    term                            40 s)
``stash_messages``  quiet time ends while stale     invariant "last data at its owner when
                    flits remain (request bound 2,  quiescent" failed after 39,428 states
                    and again with 4)
``stash_messages``  stash source compared with the  "response to the awaited request dropped"
                    core's current node             after 202 states
``stash_pipeline``  entry released at the decline   "buffer copy overwritten while its line
                    instead of at the retry send    may still read it" after 3,929 states
``stash_pipeline``  release head not stopped at     "buffer copy overwritten while its line
                    the newest written send         may still read it" after 2,790 states
``stash_pipeline``  entry released at the retry's   "entry released while a line holds it"
                    booking (RETRYING not held)     after 2,767 states
``stash_pipeline``  ``dma_line_ready`` without the  "line accepted without a free track"
                    track term, no bound on         after 24,301 states
                    unretired lines
``stash_pipeline``  retry booked with the           "retry slot for an entry not declined"
                    generation of the other track   after 1,069 states
``stash_pipeline``  track not freed when its line   invariant "tracks in use match the
                    retires                         counts" failed after 1,077 states
``stash_pipeline``  ``dma_line_ready`` not          "line accepted without a link credit"
                    withheld for a bubble           after 43 states
``stash_pipeline``  entry booked two edges before   "entry booked for retry twice" after
                    not masked in the copy of the   2,765 states
                    declined bits
``stash_pipeline``  retry age counted from the      ``No error found`` (310,529 states in
                    retire head                     91 s)
==================  ==============================  =========================================

Two runs end without an error. In the message model the write-order rule
keeps at most two lines unretired, so the track term of admission never
decides there (section 2.3). In the pipeline model the order in which
declined lines are retried is not checked, because the interface allows a
retry to leave ahead of an older one. Only the safety of each retry is
checked.

The first message trace runs as follows. A line is stashed to entry 0 and
declined. The broken release head passes the entry at once, and a second
line is accepted into it while the first line still waits for its retry.
Its copy would overwrite the one the retry is about to read.

The second message trace runs as follows. A line is stashed to entry 0 and
accepted, and its response is duplicated. The first copy finishes the line,
the entry is released, and a second line is stashed from the same entry to
the same core. The late copy names the finished older line, and the broken
check takes it as the accept of the second line.

The quiet-time trace runs as follows. Address A is stashed and accepted,
and a stash of address B follows from the same entry. A core reset follows,
and quiet time ends with the stash of B still in the mesh. A new line to B
is stashed and accepted, and then the stale stash of B reaches the core,
which replaces the newer data.

The first pipeline trace runs as follows. Line 0 is accepted at edge 3 and
its stash is declined at edge 12. The broken release head passes entry 0,
and line 2 is accepted into it at edge 16 while the retry of line 0 still
waits for a link credit. The check fails as line 2 is written from W at
edge 19.

Each situation below was made a failing check in a scratch copy of the
model named, with its liveness property removed, to show that the run
reaches it.

=================================================  ===================  =============================
Situation                                          Model                Result
=================================================  ===================  =============================
entry assigned while its older line waits for      ``stash_messages``   reached after 647 states
its retry's write complete
write complete taken for the older line of an      ``stash_messages``   reached after 1,560 states
entry
response for a finished older line dropped         ``stash_messages``   reached after 1,001 states
entry assigned while its older line waits for      ``stash_pipeline``   reached after 14,285 states
its retry's write complete
retry's write complete applied after its entry     ``stash_pipeline``   reached after 17,048 states
was assigned again
retry booked while the other track of its entry    ``stash_pipeline``   reached after 45,179 states
waits for a retry
next line on an entry 6 edges after the mesh       ``stash_pipeline``   reached after 10,004 states
samples the entry's retry
next line on an entry 4 edges after its stash      ``stash_pipeline``   reached after 2,062 states
accept is checked
two retries in the pipeline at once                ``stash_pipeline``   reached after 7,988 states
retries booked in consecutive cycles               ``stash_pipeline``   reached after 7,988 states
two retries waiting                                ``stash_pipeline``   reached after 6,265 states
three retries waiting                              ``stash_pipeline``   not reached (280,865 states)
bubble booked from a decline in the check alone    ``stash_pipeline``   reached after 20 states
retry taken by the bubble booked from its check    ``stash_pipeline``   reached after 1,167 states
booked bubble left empty after a stray decline     ``stash_pipeline``   reached after 71 states
retry taken by a slot that was not booked          ``stash_pipeline``   reached after 1,069 states
retry booked while a record is a candidate         ``stash_pipeline``   not reached (280,865 states)
record offered while the one before it is read     ``stash_pipeline``   reached after 28 states
=================================================  ===================  =============================

The two timing runs also check that no line is accepted on the entry sooner,
and that check did not fail before the situation was reached. These edges
are those of the table of specification section 5.3.

5. Findings
===========

No counterexample was found against the rules of ``doc/interface.rst`` and
``doc/spec.rst``. The RTL of ``tracker``, ``retire``, ``head_search``,
``retry`` and ``ingress`` was read against the pipeline model and follows
its edges, with one difference that is older than the tracks. ``ingress``
loads ``dma_line_ready`` from the outcome of the actual handshake, while the
model assumes a handshake whenever ``dma_line_ready`` was high. The model
therefore withholds a line in some cycles in which the RTL takes one. The
runs gave the findings below.

5.1 Tracker must hold the destination node
------------------------------------------

Interface section 6 makes a response unexpected if its source differs from
the node that the line's last request went to. If the source is compared
with the core table instead, a CORE packet that moves a core to another
node while its stash is outstanding makes the true response unexpected. The
line then never finishes and the retire head stops for good (section 4).
The tracker must therefore keep the node ID of the last request of each
track (7 bits per track), written when the STASH, WRITE or retry is sent.
The node is kept per track, not per entry, because a retry's write can
complete after its entry has been assigned to the next line. This is
directed test 1 of ``tests/cases/protocol_counterexamples.txt``.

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

A retire can free several tracks at one edge, so the retired count can pass
a record's tag without ever equalling it. The model keeps line counts and
tags modulo twice the number of tracks and releases the oldest record once
the retired count is at most ``TRACKS`` - 1 past its tag. In the earlier
model of three entries with one track each, a copy that compared for
equality reached a retired count past a waiting record's tag, yet ended
with ``No error found`` (819,349 states in 143 s), because the record was
released once later lines brought the retired count round to its tag
again. The liveness check cannot show this stall. A copy of that model with
counts modulo ``ENTRIES`` released a record at the edge after it was
accepted, with its one earlier line still outstanding ("record released
before every earlier line retired", after 48 states).

5.4 A single generation check drops the retry's write complete
--------------------------------------------------------------

With entries released at the retry send, a write complete can arrive for
the line before the last one assigned to its entry. A copy of the message
model that also drops every response whose generation differs from the
entry's, as the single-track tracker did, drops that write complete
("response to the awaited request dropped"). The line never finishes and
the retire head stops for good. The tracker must read the track named by
the response and drop a response of the older generation only when that
track is finished, as specification section 3.3 states.

6. Decisions
============

``doc/interface.rst`` leaves the points below open. The models use the
choices given, and the RTL is expected to follow them.

=====================================  ====================================================
Point                                  Choice in the models
=====================================  ====================================================
Source checked for a response          node of the line's last request, kept per track
Width of line counts and record tags   modulo 2 x ``TRACKS`` (10 bits at 512 tracks)
Record release test                    retired count 0 to ``TRACKS`` - 1 past the tag
Entry release                          at a stash accept, or once the send of a first
                                       WRITE or of the retry is written into the track,
                                       in assignment order, and never past the newest
                                       line whose send has been written
Retry selection                        oldest declined entry not yet booked, counted from
                                       the release head one edge old and found at every
                                       edge for both outcomes of that edge's booking,
                                       so that a retry can be booked in every cycle
Retry generation                       that of the line last assigned to the entry,
                                       taken at the booking
Retry bubble booking                   one bubble for each retry waiting beyond the slots
                                       already taking work, counting a decline from its
                                       response check
Booking priority                       an open slot takes a retry before a record
Ready computation                      ``dma_line_ready`` and ``dma_cpl_ready`` assume a
                                       handshake at the current edge, and ignore credits,
                                       releases and retirements arriving at it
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
