.. ===========================================================================
.. protocol_models.rst : Murphi models of the ordering and replay rules
.. ===========================================================================

=======================
Protocol models
=======================

The ordering and replay rules of the stash engine are checked in two Murphi
models. The message model (``model/stash_messages.m``) follows each request
and response through the mesh between the block, two cores and one home
slice. The pipeline model (``model/stash_pipeline.m``) steps the block one
clock edge at a time through stages I to T, the tracker with its retry
table, the retire head, the retry find-first unit, the completion record
slots with the lines-done path of ``cpl_queue``, and the slot booking of
``tx_sched``. Both are checked exhaustively by rumur 2025.02.02 with one
thread, and ``make model`` builds and runs them outside CI (section 7).

Each buffer entry holds one line in one state, and entries retire in order.
A retry whose send finds a free place in the retry table waits there for
its write complete, and its entry finishes at once. The retry takes the
lowest free place, whatever the order of its line, so the places hold their
lines in no particular order. A line is done once its entry has retired and
any retry of it has completed, and a completion record leaves once the lines
done reach its tag. Both models follow these rules of specification sections
3.3 and 3.4.

1. Summary of runs
==================

The table below gives the size of each model and the figures printed by its
verifier in the ``make model`` run recorded here, with one thread.

==================  =============================================  ==========  ============  ========
Model               Size                                           States      Rules fired   Time
==================  =============================================  ==========  ============  ========
``stash_messages``  1 entry, 2 retry table places, 2 line          786,952     3,455,238     49 s
                    addresses, 1 record, stash limit 1, 2
                    request link credits, 2 cores, 1 home slice,
                    1 fault and 1 core reset per run
``stash_pipeline``  2 entries, 2 retry table places in 2 groups    174,577     1,076,416     56 s
                    of one, fewer than 2 lines not done when a
                    line is offered, 2 record slots with one
                    record waiting and no line offered meanwhile,
                    stash limit 1, 2 request link credits, stash
                    credit return 2 edges after the response
                    check
==================  =============================================  ==========  ============  ========

Both runs end with ``No error found``. Most of each run time is rumur's
liveness pass, which proves that every state can reach quiescence. No
process of the run held more than 160 MB of memory.

The ring head, tail and last line are gone from both models with the retry
table of ``d57a35d``. The table below compares the runs with those of the
ring, which used two threads.

==================  ======================  ======================
Model               Ring in line order      Lowest free place
==================  ======================  ======================
``stash_messages``  1,147,912 states, 48 s  786,952 states, 49 s
``stash_pipeline``  518,209 states, 116 s   174,577 states, 56 s
==================  ======================  ======================

Two larger sizes were run with the size constant changed. Their safety
search finished without error, but their liveness pass was too slow to
finish and was stopped. The figures below are from the verifier's last
progress line of the safety search.

==================  =============================================  ==================  ========
Model               Size                                           States              Time
==================  =============================================  ==================  ========
``stash_messages``  2 entries, otherwise as above                  about 5.75 million  268 s
``stash_pipeline``  fewer than 3 lines not done when a line is     about 840,000       123 s
                    offered, otherwise as above
==================  =============================================  ==================  ========

The liveness pass of the message model then had 5.65 million states left to
prove at about 4,000 a second, and that of the pipeline model 845,000 at no
more than 1,300 a second.

2. Message model
================

2.1 Contents
------------

The block holds the pending buffer entry with its copy of the last line
written into it, the places of the retry table, the accepted and retired
counts, the stash credit
count of one core-table entry, one completion record with its tag, the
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
line accepted                  entry assigned, generation flipped, buffer
                               copy written, STASH if the count is below the
                               limit, else WRITE
completion record accepted     record tagged with the accepted count
core node changed              CORE entry 0 moves to the other core's node
error injection armed          next line has uncorrectable data or metadata
retry sent                     any declined entry re-sent as WRITE from the
                               buffer copy, or finished without a write if
                               its metadata is bad. The retry takes the
                               lowest free place and its entry finishes. If
                               every place is taken, the entry waits for the
                               write complete
entry retired                  oldest finished entry freed
completion record sent         record leaves once the lines done reach its
                               tag
core reset                     block state cleared, flits in the mesh marked
                               stale, quiet time starts
link credits granted           request credits granted afresh after reset
quiet time ends                only once no stale flit is left in the mesh
stash reaches core             core accepts or declines
write reaches home slice       home slice takes the data
response reaches block         checked against the place holding its
                               transaction ID, else against its entry for
                               generation, opcode and source
response duplicated            a copy of a response is added to the mesh
response misrouted             a copy with another source node is added
=============================  ==============================================

The retry search sees a decline some edges after its response, so a retry
may leave ahead of that of an older line. The model therefore lets any
declined entry send its retry first. A place is freed by a WRITE_COMPLETE
from its node, and the next retry can take it at once. A freed lower place
is thus taken by a newer line while a higher place still holds an older one
(section 4). The lines done are the retired count, or the oldest line over
every place taken where that is lower.

Node changes are unbounded. Duplicated responses, misrouted responses and
injected errors share a budget of one per run (``FAULTS``), and one core
reset is allowed per run (``RESETS``). The mesh delivers every response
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
                 home slice) at most once and only while its entry or its
                 place holds it. An entry retires only once its line is
                 delivered, lost through a reported metadata error, or
                 waiting in a place, and is assigned only when free. A place
                 is freed only after its write was delivered. Entries in use
                 are exactly those of the unretired lines, and no two places
                 hold the retry of one line
Data             when quiescent, the place that owns each address holds the
                 last data written to it, unless that write was lost in a core
                 reset or through a reported metadata error
Order            a completion record is sent only when every line accepted
                 before it has been delivered
Responses        a response is applied if and only if it answers the request
                 that its line waits for, whether that line is in its entry
                 or in a place, and every other response is dropped without
                 changing any state. A new line never takes a transaction ID
                 that a place still holds
Credits          stash credit count equals the stashes awaiting a response,
                 and no flit is sent without a request link credit
Poison           a write carries poison exactly when it is the retry of a line
                 with injected uncorrectable data
Buffer copy      a line is never written into an entry while the line before
                 it may still read its copy (it waits for a stash response or
                 is declined), and a retry reads the copy of its own line
Deadlock         quiescence (no entry in use, no place taken, no record,
                 empty mesh, quiet time over) can be reached from every state
===============  =============================================================

The retry reads its address, data and error from the buffer copy, so a
copy overwritten too early also shows as lost data or wrong poison. Because
a core reset leads to quiescence from any state, the deadlock check counts
only once the run's one reset has been used.

2.3 Left out
------------

The model leaves out the following, to stay within five minutes:

- a second entry. With two entries the safety search ends without error
  (section 1), but its liveness pass is too slow to finish. One entry sends
  its retries in line order, so a retry sent ahead of that of an older line
  is checked only by that safety search. Places holding their lines out of
  order are still reached with one entry, through a freed place taken again;
- a retry that finds the table full. With one entry, line ``n`` + 2 is
  accepted only after the write complete of line ``n`` has been delivered,
  which frees its place, so a retry always finds a place free. The capacity
  term is checked only in a broken copy of the pipeline model (section 4).
  A third address made the search too large in the earlier model with two
  tracks;
- a second fault or a second core reset in one run. In the earlier model
  of two entries, ``FAULTS`` at 2 passed 23 million states in 227 s without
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
most one response in the tracker's check register. A response names a
transaction ID and whether a stash is accepted, or is a stray decline that
fails the check. Every register is loaded from the values before the edge,
so each rule first takes a copy of the old state.

Line ``n`` takes entry ``n`` mod 2. The timing follows specification
section 3, with a line accepted at edge 0. The table below gives what the
model does at each edge, counted from the edge at which a line is accepted
or a bubble is booked.

====  ======================  ================================================
Edge  Line                    Retry bubble (booked at edge 0)
====  ======================  ================================================
0     accepted into I         ``dma_line_ready`` low, link credit reserved
1     S, credit check         bubble in I, takes the retry candidate
2     W, entry assigned,      retry in S, its entry masked in the search
      stash count updated
3     X1, buffer written      retry in W, buffer not written
4     X2                      read address taken while W holds the retry,
                              entry marked RETRYING in the tracker
5     T                       read data captured beside the macros
6     sampled by the mesh     data selected into T in the retry's slot
7                             sampled by the mesh
8     entry waits for its
      response
9                             place taken and entry ``FINISHED``, or entry
                              waits for the write complete
====  ======================  ================================================

A send is written into the tracker two edges after the mesh samples it, as in
the tracker's send stages. A retry takes the lowest place that was free
before the edge, whatever the order of its line, and waits in its entry for
its write complete only when both places are taken. Its line number is
worked out from the sent count and the distance of the entry to the sent
tail. The response in the check register was sampled from the mesh two edges
before the edge that applies it, so the earliest response to a request is
applied at the edge after its send is written, which is the earliest that
the block allows. A response whose transaction ID a place holds frees the
place, and any other is checked against its entry with the generation the
allocation count gives it. A write complete sampled at edge ``w`` thus frees
its place at ``w`` + 2, and a retry written at ``w`` + 3 can take it. For a
response sampled at edge ``r``, a stash credit it returns reaches the count
at edge ``r`` + 4, so that a line accepted at edge ``a`` sees exactly the
returns of responses sampled at or before ``a`` - 3 (interface section 5.1).

The retire head runs a find-first over the entries as they stood before an
edge, applies the result one edge later, and stops at the newest line whose
send has been written. The oldest line in the table passes the two stages
of the tracker's tree. At every edge each group of places registers its
oldest line from the table as it stood before the edge, and ``oldest_line``
is loaded from the groups one edge later. The model has two groups of one
place, so its comparisons are made in the second stage. Counted from the
edge at which a retry takes a place, the steps are given below.

=========  ====================================================================
Edge       Event
=========  ====================================================================
``x``      place taken, entry ``FINISHED``
``x`` + 1  find-first of the retire head on the entries of edge ``x``, oldest
           line of the place's group registered
``x`` + 2  retire head and retired count moved, ``oldest_line`` registered
           in the tracker
``x`` + 3  ``dma_line_ready`` loaded from the new count, retired count and
           oldest line registered in ``cpl_queue``
``x`` + 4  next line accepted on the entry, ``record_candidate`` loaded from
           both counts
=========  ====================================================================

The lines done in ``cpl_queue`` are its retired count, or its oldest line
where that is lower by the difference of the two. A place freed at edge
``f`` stops holding them back at ``f`` + 3. A record is a candidate
once the lines done reach its tag, and ``record_candidate`` is a register,
cleared at an edge that books a record. A retry sampled by the mesh at
``a`` + 15 + R lets the next line into its entry at ``a`` + 21 + R, as in the
table of specification section 5.3.

An entry is booked for a retry when an open slot in I takes it, and its
state changes from DECLINED to RETRYING two edges later, as the slot leaves
W. The retry unit therefore loads a copy of the declined bits at every
edge, with the entries booked at the last two edges masked. The entry whose
decline was applied at the last edge is added to the set searched, because
the copy does not hold it yet. At every edge the oldest entry is found both
with and without the current candidate, counted from the retire head of the
edge before, and the booking at that edge selects between them, so that a
new candidate is ready after every booking. The number of retries waiting is
counted up to three.

Slots are booked and filled as in ``tx_sched``. A slot in I that holds no
line takes a waiting retry, or else the oldest record once
``record_candidate`` is set. A booked slot takes any work that is there. A
slot that was not booked takes work only if more link credits are held than
``dma_line_ready`` can claim, and only work beyond what the slot booked at
the last edge will take. A bubble is booked at an edge when more work waits
than the slots already taking work will take, which are the slot in I and
the slot entering I at that edge unless a line is accepted into it. One
bubble can be booked at every edge, so bookings follow back to back while
work waits. The work counted for booking includes a decline in the check
register and the decline applied at the last edge. The bubble for a decline
sampled at edge r therefore reaches I at r + 3, the edge at which its entry
becomes a candidate. A booked slot that finds no work, as after a stray
decline, is left empty and its link credit returns to the count.

A record is read from the record store while its slot is in S, and
``dma_cpl_ready`` is low for the edge whose record write would fall in that
read cycle. ``dma_line_ready`` is loaded high only if, after an accept at
the current edge, an entry and a link credit remain free.

3.2 Properties
--------------

The pipeline model checks the properties of section 2.2 at the tracker
(ownership, responses, credits, deadlock) and the following:

================================  ============================================
Property                          Check
================================  ============================================
One sender per slot               a line is never accepted in a booked bubble,
                                  and retry data reaches T only in its own
                                  bubble, never beside a line or record
Retry booking                     an entry is booked for a retry only while
                                  its line is declined, and never again while
                                  its retry is in the pipeline or waits for a
                                  response
Retry read                        the buffer is read only in the cycle in
                                  which W holds the retry, two edges after
                                  its entry was booked
Buffer copy                       a line is written into the buffer only
                                  once the line before it on the entry can no
                                  longer read its copy
Latency                           every flit is sampled six edges after
                                  entering I
Retirement                        only finished lines retire, and each was
                                  delivered or has its retry in a place. An
                                  entry is assigned only when free, and never
                                  with a transaction ID that a place holds
Retry table                       a place is taken only when free, and no two
                                  places hold one transaction ID
Admission                         no line is accepted or bubble booked
                                  without a link credit, and lines in use
                                  never exceed the entries
Record release                    the record store is never written and read
                                  in one cycle, and a record is booked only
                                  when every line it covers has retired and
                                  no retry of one waits in the table
================================  ============================================

The latency check cannot fail in this model, because no stage stalls. It is
kept so that any stall added later is caught. The check that a bubble is
booked only with a link credit repeats the credit term of the booking rule
of ``tx_sched`` and is kept for the same reason. The record release check
reads the retire head and the table at the edge of the booking, not the
copies in ``cpl_queue``, so it also covers the register path between them.

3.3 Left out
------------

The pipeline model is cut down as follows:

- two entries and two places, each place a group of its own. A line is
  offered only while fewer than two lines are not done. With fewer than
  three, the safety search ends without error (section 1), but its liveness
  pass is too slow to finish. The table is therefore never full when a
  retry is sent, and the capacity term is checked only by a broken copy at
  the larger bound (section 4). For the same reason an entry is never
  assigned again while the retry of its older line waits in a place, which
  the message model covers;
- line counts, line numbers and tags modulo 12. A run by hand at modulo 8
  also ends without error (116,417 states in 38 s). The larger modulus is
  kept as a margin, because a stale oldest line is still read in
  ``cpl_queue`` for three edges after its place is freed;
- retries sent out of line order. With a stash limit of 1 a line is
  stashed only after the decline of the line before it has been checked,
  so retries are always sent in line order. A freed place is still taken
  again while the other place holds an older line, but no record then
  waits with a tag between the two lines, because no line is offered while
  a record waits. A copy run by hand, in which the second tree stage keeps
  the first valid group instead of the older one, ends without error
  (173,641 states).
  The comparison of lines is therefore checked in the message model only
  (section 4);
- one completion record waiting at a time, and no line offered while it
  waits. A retry therefore never meets a record that is a candidate, and
  the priority of retries over records is not exercised. A record can still
  be offered in the cycle in which the one before it is read, and while a
  retry of a line it covers waits in the table;
- a third retry in flight. With two request link credits no more than two
  slots hold work at once, so the third booked slot that ``tx_sched``
  provides for is not used;
- unexpected responses other than the stray decline, which changes no
  entry but is counted for booking. Duplicates, late responses and resets
  are covered by the message model only;
- configuration bubbles, error injection and the retry holding register,
  so a retry always sends its write;
- the forwarding of the tracker's response read. The model applies a
  response to the table and entries as they stood before the edge, which
  is what the forwarding gives;
- data values. Data is checked in the message model.

4. Rules broken on purpose
==========================

Each model was run on copies with one rule broken, to show that its checks
can fail. ``make model-broken`` makes each copy from its model with a
``sed`` edit kept in ``model/model.mk``, and runs it with one thread at the
sizes of section 1 unless the table says otherwise. A copy passes only when
its verifier stops with the error that it names. The results are listed
below.

==================  ==============================  =========================================
Model               Change                          Result
==================  ==============================  =========================================
``stash_messages``  record released on the retired  "completion record sent before an
                    count alone                     earlier line was delivered" after 1,239
                                                    states
``stash_messages``  lines done from the first       "completion record sent before an
                    place found that is behind the  earlier line was delivered" after
                    retired count, not the oldest   129,450 states
``stash_messages``  response for a waiting retry    "response to the awaited request dropped"
                    checked against its entry       after 857 states
``stash_messages``  the same, with the place term   liveness "quiescence reachable" violated
                    of the drop check removed       (548,628 states)
``stash_messages``  entry retired while declined    "entry retired before its line was
                                                    delivered" after 247 states
``stash_pipeline``  record released on the retired  "record released before every line it
                    count alone                     covers is done" after 9,679 states
``stash_pipeline``  one more register between       "record released before every line it
                    ``oldest_line`` and             covers is done" after 10,894 states
                    ``cpl_queue``, so the oldest
                    line arrives at ``x`` + 4
``stash_pipeline``  response for a waiting retry    "response to the awaited request dropped"
                    checked against its entry       after 4,040 states
``stash_pipeline``  place taken with the table      "retry table place taken twice" after
                    full (fewer than 3 lines not    79,187 states
                    done when a line is offered)
``stash_pipeline``  decline finishes the entry,     "line retired before it was delivered or
                    retry still booked              its retry placed" after 957 states
==================  ==============================  =========================================

No copy was made in which a buffer copy check fails first. In each copy
that frees an entry early, the retire check fails at the retire edge,
before a new line can reach the buffer.

The two runs of the message model on the response rule show why the drop
check looks for a waiting place itself. The tracker's own lookup decides
which rule applies, so a check written only against the entry passes the
broken copy, and the run ends only on liveness. The liveness property
fails here because the run's one core reset has been used, and the place
can then never be freed.

The first-place trace runs as follows. Line 0 (address A) is accepted and
a record follows it. Line 0 is declined, its retry takes place 0 and its
entry retires. Line 1 (address B) is declined and its retry takes place 1.
The write complete of line 0 frees place 0, and the first record leaves.
A second record is accepted, then line 2 (address A again). Line 2 is
declined and its retry takes place 0, the lowest free place, while place 1
still holds line 1. The lines done are taken from place 0 as line 2, and
the second record leaves while the retry of line 1 is still in the mesh.

The late oldest-line trace runs as follows, counted from the edge ``x`` at
which the retry of line 0 takes place 0. Its group registers line 0 at
``x`` + 1, and ``oldest_line`` holds it at ``x`` + 2, as the retire head
passes entry 0. At ``x`` + 3 the retired count reaches ``cpl_queue`` and a
record covering line 0 is accepted, while the oldest line is still in the
added register. ``record_candidate`` is loaded at ``x`` + 4 from the retired
count alone, and the record is booked at ``x`` + 5, the edge at which the
write complete of line 0 is applied.

Each situation below was made a failing invariant in a copy of the model
named, to show that the run reaches it. The first five are reach copies of
``make model-broken``. The last was run once by hand.

=================================================  ===================  =============================
Situation                                          Model                Result
=================================================  ===================  =============================
a higher place holds an older line than a lower    ``stash_messages``   reached after 67,375 states
place
record held by a place after the retired count     ``stash_messages``   reached after 816 states
has reached its tag
entry assigned while the retry of its older line   ``stash_messages``   reached after 853 states
waits in a place
a higher place holds an older line than a lower    ``stash_pipeline``   reached after 53,477 states
place
record held by the oldest line in ``cpl_queue``    ``stash_pipeline``   reached after 6,013 states
after the retired count has reached its tag
entry assigned while the retry of its older line   ``stash_pipeline``   not reached (174,577 states)
waits in a place
=================================================  ===================  =============================

5. Findings
===========

No counterexample was found against the rules of ``doc/interface.rst`` and
``doc/spec.rst``. The RTL of ``tracker``, ``retire``, ``cpl_queue`` and
``ingress`` was read against the pipeline model and follows its edges,
with one difference. For this revision the retry table and oldest-line
tree of ``tracker`` and the release of ``cpl_queue`` were read again, and
their edges are those of section 3.1. ``ingress`` loads ``dma_line_ready`` from the outcome
of the actual handshake, while the model assumes a handshake whenever
``dma_line_ready`` was high, so the model withholds a line in some cycles
in which the RTL takes one.

5.1 Tracker must hold the destination node
------------------------------------------

Interface section 6 makes a response unexpected if its source differs from
the node that the line's last request went to. If the source is compared
with the core table instead, a CORE packet that moves a core to another
node while its stash is outstanding makes the true response unexpected. The
line then never finishes and the retire head stops for good. The tracker
must therefore keep the node ID of the last request of each entry (7 bits),
written when the STASH, WRITE or retry is sent, and each place keeps the
node of its retry, because the entry can be assigned to the next line
while the retry waits. This is directed test 1 of
``tests/cases/protocol_counterexamples.txt``.

5.2 Quiet time covers requests as well as responses
---------------------------------------------------

The quiet-time run of the earlier model showed that a stale write landing
after a new write to the same address loses data. Interface section 12
bounds every request sent before a core reset, and every response to one,
by the 1000 cycles. This is directed test 2.

5.3 The oldest line has no edge to spare
----------------------------------------

A line taken into the table at edge ``x`` reaches ``cpl_queue`` at ``x`` + 3
through the two stages of the tree, which is the edge at which the retired
count that passes it arrives there. ``record_candidate`` is then loaded
from both at ``x`` + 4, and the model passes. With one more register on the
path from the table, the oldest line arrives at ``x`` + 4 and a record
leaves before the write complete of a line it covers (section 4). The ring
of the earlier design had one edge to spare here, and the tree has used it.
A register added to the oldest-line path, for example in a timing repair,
must therefore be matched by one on the retire count's path to
``cpl_queue``.

5.4 The deadlock check of the earlier models could not fail
-----------------------------------------------------------

The earlier message model allowed a core reset in every state, and a reset
leads to quiescence from anywhere, so its liveness property held whatever
the block did. The model now allows one reset per run. A stuck place is
then reported as a liveness failure (section 4).

6. Decisions
============

``doc/interface.rst`` leaves the points below open. The models use the
choices given, and the RTL is expected to follow them.

=====================================  ====================================================
Point                                  Choice in the models
=====================================  ====================================================
Source checked for a response          node of the line's last request, kept per entry,
                                       and per place for a waiting retry
Width of line counts and record tags   12 bits, compared by their difference
Record release test                    lines done minus the tag not negative, where the
                                       lines done are the retired count or the oldest
                                       line over all places taken, whichever is lower
Oldest line timing                     a line placed at ``x`` holds the lines done in
                                       ``cpl_queue`` from ``x`` + 3, with the retired
                                       count that passes it, and a place freed at ``f``
                                       stops holding them at ``f`` + 3
Entry finish for a retry               when its send is written into the tracker and it
                                       takes a place, else at its write complete
Retry table order                      a retry takes the lowest free place, whatever
                                       the order of its line, and waits in its entry
                                       only when every place is taken
Retry selection                        oldest declined entry not yet booked, counted from
                                       the retire head one edge old and found at every
                                       edge for both outcomes of that edge's booking,
                                       so that a retry can be booked in every cycle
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
with ``rumur --threads 1`` and ``cc -O2 -mcx16``, runs it under a 300-second
limit and keeps its output as ``build/model/<name>.log``. The target fails
on an error trace, on a crash or time-out, or when the verifier does not
print ``No error found``. It needs the Debian package ``rumur``.
``MODEL_SOURCE`` and ``MODEL_BUILD`` point it at another directory, and
``MODEL_THREADS`` sets the threads.

``make model-broken`` builds the copies of section 4 into
``build/model/broken/`` and keeps each verifier's output as
``<copy>.log``. A copy fails the target if its edit leaves the model
unchanged, or if its verifier ends without error, times out, crashes or
stops on an error other than the one it names. The run recorded in section
4 took 181 s for the 15 copies.
