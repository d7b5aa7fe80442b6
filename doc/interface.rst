.. ===========================================================================
.. interface.rst : ports, packets and rules seen at the boundary
.. ===========================================================================

==================================
Stash engine interface
==================================

The stash engine receives cache lines from the receive DMA on the west edge
and delivers each one to the mesh on the east edge, either as a stash request
to the core that owns the line's queue or as a plain full-line write to the
line's home LLC slice. Lines that a core declines are written to their home
slice from the block's pending buffer. Completion records from the DMA leave
on the same mesh channel once every line accepted before them is done.
This document gives everything that can be observed at the ports, which is
what the testbench and the reference model are written from.

1. Parameters
=============

The design parameters below are fixed for the delivered block. Their values
are part of the interface, because the reference model uses them.

=======================  =======  ===============================================
Parameter                Value    Meaning
=======================  =======  ===============================================
``QUEUES``               96       queue table entries (96 to 160 accepted)
``CORES``                64       core table entries
``ENTRIES``              256      pending buffer entries
``CPL_SLOTS``            64       completion record slots
``SLICES``               16       home slice table entries
``NODE_W``               7        mesh node ID width
``STASH_LATENCY``        6        edges from line acceptance to request sample
``CREDIT_RETURN_DELAY``  3        edges from a response to the credit's first use
``QUIET_CYCLES``         1024     clk cycles of quiet time after a core reset
``LINK_START_CYCLES``    16       clk cycles before the first response credit
``RSP_CREDITS``          16       response link credits granted by the block
``REQ_CREDITS_MAX``      31       most request link credits the block can hold
=======================  =======  ===============================================

2. Ports
========

Every port is listed below. All ports but those of the RAS event port are
timed by ``clk``. A transfer on a valid/ready stream takes place at the
rising ``clk`` edge at which both are sampled high. Once the sender raises
valid it holds valid and data steady until that edge.

=====================  =====  ======  =======  ====================================
Port                   Dir    Width   Clock    Description
=====================  =====  ======  =======  ====================================
``clk``                in     1                core clock, 875 MHz
``rst_n``              in     1                core reset, active low, asynchronous
``clk_ras``            in     1                RAS event clock, 200 MHz
``rst_ras_n``          in     1                RAS reset, active low, asynchronous
``dma_line_valid``     in     1       clk      line stream valid
``dma_line_ready``     out    1       clk      line stream ready (registered)
``dma_line_data``      in     512     clk      line data, byte 0 in bits 7:0
``dma_line_hdr``       in     64      clk      line header (section 3)
``dma_cpl_valid``      in     1       clk      completion stream valid
``dma_cpl_ready``      out    1       clk      completion stream ready (registered)
``dma_cpl_data``       in     256     clk      completion record, opaque
``mesh_req_valid``     out    1       clk      request flit valid (registered)
``mesh_req_flit``      out    664     clk      request flit (section 5)
``mesh_req_crd``       in     1       clk      one request link credit per pulse
``mesh_rsp_valid``     in     1       clk      response flit valid
``mesh_rsp_flit``      in     18      clk      response flit (section 6)
``mesh_rsp_crd``       out    1       clk      one response link credit per pulse
``ras_evt_valid``      out    1       clk_ras  event valid (registered)
``ras_evt_ready``      in     1       clk_ras  event ready
``ras_evt_data``       out    32      clk_ras  event record (section 8)
``scan_en``            in     1                scan shift enable
``test_mode``          in     1                static test mode
``scan_in``            in     16               scan chain inputs
``scan_out``           out    16               scan chain outputs
=====================  =====  ======  =======  ====================================

In functional operation ``scan_en`` and ``test_mode`` are held low. Chains 0
to 14 are clocked by ``clk`` and chain 15 by ``clk_ras``.

3. Line stream header
=====================

The header field ``kind`` tells a data line from a configuration packet. The
data line header is laid out as follows.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
63:62      ``kind``     0 data line, 1 configuration packet, 2 and 3 reserved
61:58      ``tag``      message tag, carried to the first request of the line
57:50      ``queue``    receive queue number
49:0       ``addr``     line address (host byte address bits 55:6)
=========  ===========  =========================================================

A configuration packet uses only the fields below of its header. The other
bits are ignored.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
63:62      ``kind``     1
11:8       ``table``    table selected (section 4)
7:0        ``index``    entry within the table
=========  ===========  =========================================================

A packet of a reserved kind is accepted, has no other effect and is reported
as a ``BAD_PACKET`` event.

4. Configuration
================

Configuration packets write the tables below. The value is taken from the low
bits of ``dma_line_data``. A packet takes effect for every data line accepted
after it and for none accepted before it, with the exception of the NODE
table given below. A packet whose table is not listed,
or whose index is out of range, changes nothing and is reported as a
``BAD_PACKET`` event.

=====  ============  ===========  =====================================  ===============
Table  Name          Index        Value                                  Reset value
=====  ============  ===========  =====================================  ===============
0      QUEUE         0..QUEUES-1  [5:0] core, [8] stash enable           core 0, off
1      CORE          0..63        [6:0] node ID, [13:8] credit limit     node 0, limit 0
2      HOME          0..15        [6:0] node ID of home slice            node 0
3      NODE          0            [6:0] own node ID,                     0, 0
                                  [14:8] completion target node
4      RAS_MASK      0            [15:0] enable of event code n in       16'hffff
                                  bit n
5      INJECT        0..9         [63:0] XOR mask for buffer word index  0
6      INJECT_ARM    0            none                                   not armed
=====  ============  ===========  =====================================  ===============

Writing a core's entry changes its node ID and limit but not its credit
count. The NODE table is read when a request's slot is filled, so a NODE
packet applies to every request that the mesh samples 8 or more edges after
the packet's acceptance, and to none sampled before the packet's acceptance.
Requests in between may carry the old or the new value. A limit below the current count stops stashing to that core until the
count falls below the limit.

A RAS_MASK packet applies to the ``BAD_PACKET`` events of packets accepted
after it. It applies to the events of responses and retries sampled more than
two edges after its acceptance, and not to those sampled more than two edges
before it. In between, the old or the new mask may apply. A retry whose
metadata word is uncorrectable sends no write, and is counted as sampled at
the edge at which its slot would have been sampled.

The INJECT masks are for testing the error correction. Buffer word index 0 to
7 is data word 0 to 7, index 8 is the check word (byte k holds the check bits
of data word k, check bit j in bit j of the byte) and index 9 is the metadata
word (section 7). After an INJECT_ARM packet, the next data line accepted is
written to the pending buffer with every mask XORed into the words written.
The masks and the arm then clear. The request sent from the pipeline is never
altered, so the injected errors become visible only if the line is retried.

5. Request channel
==================

The block sends one flit at each edge at which it holds ``mesh_req_valid``
high. Each flit uses one request link credit. The credit count is zero after
a core reset, rises by one at each edge at which ``mesh_req_crd`` is sampled
high, and falls by one for each flit. The block never sends without a credit.
The flit's fields are listed below.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
2:0        ``opcode``   1 STASH, 2 WRITE, 3 COMPLETION
9:3        ``tgt``      target node
16:10      ``src``      source node (own node ID)
25:17      ``txn``      transaction ID
75:26      ``addr``     line address
79:76      ``tag``      message tag
87:80      ``poison``   bit k set: data word k is known to be bad
663:88     ``data``     eight 72-bit code words, word k in bits 72k+71:72k
=========  ===========  =========================================================

Code word k holds data word k (``dma_line_data[64k+63:64k]``) in bits 63:0
and its eight check bits in bits 71:64, check bit j in bit 64 + j
(section 7).

5.1 First request of a line
---------------------------

Every data line produces one request, sampled by the mesh exactly
``STASH_LATENCY`` (6) edges after the edge at which the line was accepted.
First requests therefore leave in acceptance order. The line is assigned the
pending buffer entry ``e`` that follows the previous line's, starting at 0
after a core reset and wrapping from 255 to 0. The entry's generation bit
``g`` flips at each assignment and is 0 after reset, so the first line after
reset uses entry 0 with ``g`` = 1. The transaction ID is ``{g, e}``.

The steering decision is made in acceptance order. Let ``q`` be the line's
queue, ``c`` the core in queue entry ``q``, and ``count[c]`` the core's stash
credit count. The line is stashed if ``q`` < QUEUES, queue ``q`` has stash
enabled and ``count[c]`` < ``limit[c]``. The count then rises by one. A
stashed line leaves as STASH to the core's node ID. Any other line leaves as
WRITE to its home node, which is HOME entry ``s``, where ``s`` is the XOR of
the thirteen 4-bit groups of ``addr`` (bits 49:48 form the last group, padded
with zeros).

The count seen by a line accepted at edge ``a`` includes every credit taken
by lines accepted before ``a`` and every credit returned by responses sampled
at or before edge ``a - CREDIT_RETURN_DELAY``, and no other return. A credit
returned by a response sampled at the same edge as a take, or later, is
therefore not seen by that take.

A first request carries the tag of its header, ``poison`` zero, and each data
word with its check bits as coded from the line. ``src`` is the own node ID.

5.2 Retry of a declined line
----------------------------

A stashed line that is declined is sent again as WRITE, with the same
transaction ID, to the home node stored for it. The data and metadata are read
from the pending buffer and corrected. Each code word is sent as corrected,
check bits included. A data word with an uncorrectable error is sent as read,
with its poison bit set. ``tag`` is zero in a retry. Each declined entry is
retried exactly once. The retry search takes the oldest declined entry
(nearest the retire head) that it has seen, and it sees a decline three edges
after the response, so a retry may leave ahead of the retry of an older line
whose decline is sampled later. Retries can leave in consecutive cycles. The
time between the decline and the retry is not fixed.

If the metadata word is uncorrectable, no write is sent. The entry is
finished, a ``RETRY_ECC`` event reports it, and every completion record that
leaves after the slot of that retry reaches the output register, until the
next core reset, carries all poison bits set. A record released before the
retry's slot is not poisoned. Because a record leaves only after every
earlier line is done, a record that covers the failed line is always
poisoned.

5.3 Completion record
---------------------

A completion record leaves as COMPLETION to the completion target node, with
``txn`` holding its slot number (0 to 63, rising in acceptance order and
wrapping), ``addr`` and ``tag`` zero, the record in ``data`` bits 255:0 and
the rest of ``data`` zero. ``poison`` is all ones after an uncorrectable
metadata word (section 5.2), else zero.

6. Response channel
===================

The mesh sends a response flit at each edge at which ``mesh_rsp_valid`` is
high, and only while it holds a response link credit. The block grants
``RSP_CREDITS`` (16) credits, one ``mesh_rsp_crd`` pulse each, starting
``LINK_START_CYCLES`` after its release from core reset, and then one pulse for
each response it takes in. The block takes in one response every cycle with
no back-pressure. The response flit's fields are listed below.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
8:0        ``txn``      transaction ID ``{g, e}``
15:9       ``src``      node that responds
17:16      ``opcode``   1 STASH_ACCEPT, 2 STASH_DECLINE, 3 WRITE_COMPLETE
=========  ===========  =========================================================

An entry expects a response as follows. After a STASH it expects
STASH_ACCEPT or STASH_DECLINE from the node the STASH went to. After a WRITE
(first or retry) it expects WRITE_COMPLETE from the node the WRITE went to.
Between a decline and its retry, and once finished, it expects nothing.

==================  ================================================================
Response            Effect on the entry
==================  ================================================================
STASH_ACCEPT        finished, and one credit returned to the entry's core
STASH_DECLINE       marked for retry, and one credit returned to the entry's core
WRITE_COMPLETE      finished
unexpected          dropped and reported as an ``UNEXPECTED_RESPONSE`` event
==================  ================================================================

A retry can wait for its write complete after its entry has retired
(section 7). A response whose transaction ID is that of such a retry applies
to the retry alone: a WRITE_COMPLETE from the node the retry went to
completes it, and any other response is unexpected with reason 2 (opcode) or
3 (source). Every other response applies to its entry. It is unexpected if
its generation bit differs from the entry's (reason 1), if the entry does not
expect its opcode now (reason 2), or if its source node differs from the node
the entry's last request went to (reason 3). The first reason that applies is
reported. A response is checked against
its entry as it stood before any line accepted or request sampled at the same
edge. The core credited is the one recorded when the STASH was sent, whatever
the configuration says since.

7. Pending buffer and retirement
================================

Each entry holds the coded line in ten SRAM words: data words 0 to 7, the
check word, and the metadata word. The metadata word holds ``addr`` in bits
49:0, the home node in bits 56:50 and seven check bits in bits 63:57 (check
bit ``j`` in bit 57 + ``j``).

The data words use a (72,64) Hsiao code. The check bits ``c[7:0]`` of a data
word ``d[63:0]`` are defined by the columns ``h[i]`` of data bit ``i``: the
56 eight-bit values of weight three in rising order (``h[0]`` = 8'h07), then
the first eight values of weight five in rising order (8'h1f, 8'h2f, 8'h37,
8'h3b, 8'h3d, 8'h3e, 8'h4f, 8'h57). Check bit ``j`` is the XOR of every
``d[i]`` whose ``h[i]`` has bit ``j`` set. Check bit ``j`` itself has the
column with only bit ``j`` set. The metadata word uses a (64,57) code built
the same way from seven-bit columns: the 35 values of weight three in rising
order, the 21 of weight five in rising order, then 7'h7f.

On a read, a zero syndrome means no error. A syndrome equal to one column
means a single-bit error in that bit, which is corrected. Any other syndrome
is uncorrectable.

An entry is finished by a STASH_ACCEPT, a WRITE_COMPLETE, or an uncorrectable
metadata word. It is also finished when its retry is sent, if one of the 24
places of the retry table is free, whatever the order of the lines retried
(specification section 3.3). The retry then waits in that place until its
WRITE_COMPLETE. Entries retire in assignment
order: the oldest entry retires once it is finished. Every retired entry frees
its place for a new line. A line is done once its entry has retired and any
retry of it has completed, and the lines done count in order, up to the first
line that is not.

8. RAS event port
=================

Events are recorded in the ``clk`` domain, pass through an event FIFO to
``clk_ras``, and are offered on a valid/ready stream timed by ``clk_ras``.
An event is offered until ``ras_evt_ready`` is sampled high with it. An
event whose code is disabled in RAS_MASK is discarded, and a discarded
``EVENTS_LOST`` record takes its count with it. Each event record
holds a code in bits 31:28 and details in bits 27:0, as listed below.

====  =======================  ==================================================
Code  Name                     Details
====  =======================  ==================================================
1     ``RETRY_ECC``            [7:0] entry, [15:8] bit k: data word k
                               corrected, [23:16] bit k: data word k
                               uncorrectable, [24] metadata corrected,
                               [25] metadata uncorrectable
2     ``UNEXPECTED_RESPONSE``  [17:0] the response flit, [19:18] reason
3     ``BAD_PACKET``           [13:12] kind, [11:8] table, [7:0] index
                               (for every kind, header bits 11:8 and 7:0)
15    ``EVENTS_LOST``          [15:0] events lost since the last such record,
                               saturating at 16'hffff
====  =======================  ==================================================

A retry reports one ``RETRY_ECC`` event if any of its words had an error. A
check word bit in error counts as a corrected error of its data word.
Events are delivered in the order they were detected, or lost. An event is
lost when the FIFO is full or not running, and lost events are counted and
reported by the next ``EVENTS_LOST`` record, which is sent as soon as the
FIFO has room. While code 15 is enabled, every event detected whose code is
enabled is either delivered or counted. When a
reset of ``clk_ras`` alone clears the FIFO, the events in it are counted as
lost as the ``clk`` side sees them, which can include up to three already
delivered.

9. Completion records
=====================

A completion record accepted at edge ``k`` is tagged with the number of data
lines accepted at or before edge ``k``. It leaves once that many lines are
done (section 7), and after every record accepted before it. The DMA must not offer a
record before the cycle in which the last line of its message is accepted. It
may offer it in that same cycle, and the record then covers that line.

10. Ordering and shared resources
=================================

The cases in which two requests meet on one address or resource are settled
as follows.

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
Line and completion record accepted on one edge     the record covers the line (section 9)
Configuration packet and a line of the same         stream order: the packet applies to lines
queue or core                                       accepted after it only
Credit return and credit take for one core in       the take sees returns from responses sampled at
one cycle                                           least CREDIT_RETURN_DELAY edges before its
                                                    acceptance only, and both change the count
Two responses for one entry                         the first that the entry expects applies, the
                                                    second is unexpected
A response for an entry between its decline and     unexpected
its retry
Retry and new lines                                 order on the channel is free
Two writes to one line address in flight            order at the home slice is free. The DMA must
                                                    not write a line address again until the
                                                    completion record covering the earlier write
                                                    has left the block
Completion records                                  leave in acceptance order
First requests                                      leave in acceptance order, at fixed latency
==================================================  ================================================

A duplicate response that arrives after its entry has been assigned twice
more carries the same generation bit again and is taken as a valid response.
The mesh must therefore deliver every response before its entry has been
reused twice, which at most 510 lines after its request guarantees.

11. Resets
==========

Each reset is synchronized into its own domain, assertion and release alike,
and each is also synchronized into the other domain to clear that side of
the event FIFO. Each reset must be held low for at least 30 ns (six
``clk_ras`` periods) with both clocks running. ``test_mode`` bypasses the
synchronizers.

A core reset (``rst_n``) alone clears every ``clk`` domain register: the
tables return to their reset values, every entry, credit count, completion
record and event in flight is dropped, and the event FIFO is cleared. An
event already offered on the RAS port stays there until it is taken. While
in reset and within three ``clk`` cycles after ``rst_n`` falls, the block
holds ``dma_line_ready``, ``dma_cpl_ready``, ``mesh_req_valid`` and
``mesh_rsp_crd`` low, ignores ``mesh_req_crd`` and drops response flits.

After release, a quiet time of ``QUIET_CYCLES`` (1024) cycles follows, in
which ``dma_line_ready`` and ``dma_cpl_ready`` stay low and every response
is dropped without an event. Its response link credit is still returned.
The block counts request credits from its release, and grants its first
response credit ``LINK_START_CYCLES`` (16) cycles after it. Counting the
first rising ``clk`` edge after ``rst_n`` rises as edge 1, the first
transfer on either DMA stream can take place at edge 1028 and the block's
first ``mesh_rsp_crd`` pulse is sampled at edge 20. Each is one edge later
if the synchronizer misses an edge.

A RAS reset (``rst_ras_n``) alone clears the RAS port (``ras_evt_valid``
low) and the event FIFO. Events in the FIFO and events detected while it is
not running are counted as lost. The ``clk`` domain runs on undisturbed.

Both resets together act as both of the above.

12. Integration requirements
============================

The block relies on its neighbours for the rules below.

- The mesh stop's link layer is reset with ``rst_n``. The two may leave reset
  up to four cycles apart. The mesh sends no ``mesh_req_crd`` pulse until 16
  cycles after its own release.
- The mesh grants at least 15 request credits and returns each within five
  cycles of sampling a flit, and never holds more than 31 ungranted.
- Every response to a request reaches the block within 130 cycles at 400 Gb/s
  (section 5.3 of the specification gives the budget), and always before its
  entry has been reused twice. Every request sent before a core reset, and
  every response to one, is delivered or discarded by the mesh within 1000
  cycles after ``rst_n`` is released. A request delivered later could
  overwrite a newer write of the same line at its home slice.
- The DMA keeps the completion and write-order rules of sections 9 and 10.
