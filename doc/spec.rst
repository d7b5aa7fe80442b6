.. ===========================================================================
.. spec.rst : implementation specification of the stash engine
.. ===========================================================================

==========================
Stash engine specification
==========================

1. Design
=========

The stash engine is one flat block, ``stash_engine``, built in ASAP7 for
875 MHz. Each line from the receive DMA is coded with SEC-DED, written into a
256-entry pending buffer and sent in the same pass to the mesh, either as a
stash request to the core that owns its queue or as a plain write to its home
LLC slice. The buffer copy is read only when a core declines a stash, and the
line is then written to its home slice from there. Entries retire in order.
A retry waits for its write complete in a small table, so that its entry can
retire once the retry has been sent. Each completion record waits in a store
until the lines accepted before it have retired and their retries have
completed. What is seen at the ports is given in the interface
specification, and this document specifies the implementation behind it.

Lines enter at the west edge and requests leave at the east edge. The ten
buffer SRAMs and the completion store stand in one row along the north edge.
The coded line is written into the row on its way east, and a retry reads it
back in a slot that admission leaves free at the input. Responses enter at the
east edge and update the tracker under the row, which sends stash credits
back west to the steering tables and lets the retire head free entries.

The block is a single level because its long paths (the 576-bit coded
payload bus, the stash credit return and the fixed request latency) all run
the length of the strip, and a partition boundary would cut each of them. The
chip carries two instances, one per port, and the block is therefore delivered
as a hard macro.

1.1 Sizing parameter
--------------------

``QUEUES`` sets the number of queue table entries. It was planned at 128
and is set to 96, the lowest value that the interface specification
(section 1) accepts, because the trial synthesis placed 79,447 cells at 128
(run P4 in runs/), far above the planned 50,000. The smallest table brings
the design nearest that figure, but no value in the range reaches it.

Each queue entry holds seven bits in flops (target core and stash enable)
with its share of the write decode and the read multiplexer, which is about 23
cells or 4.5 um2. The accepted range therefore moves the count by about 740
cells either way, under 2% of the total. ``QUEUES`` can trim the count, but it
cannot absorb a large error in the estimates of section 2.

2. Units
========

Each unit is one module, in a file of the same name under ``rtl/``. The
units and their functions are listed below.

================  ==============================================================
Module            Function
================  ==============================================================
``ingress``       line and completion input registers (stage I), header and
                  configuration decode, admission, ``dma_line_ready``,
                  ``dma_cpl_ready``, quiet-time counter
``steer``         queue, core and home tables, node registers, credit
                  check-and-update, home-slice hash
``secded_enc72``  (72,64) Hsiao encoder, eight instances in ``issue``
``secded_enc64``  (64,57) encoder for the metadata word
``issue``         entry and generation assignment, the line register of stage
                  S, stages W, X1 and X2
``pend_buf``      ten ``sram_256x64`` wrappers, inject masks, write staging,
                  read capture registers (RC)
``tracker``       256 entries (state, node, core), retry table of 24 places,
                  response decode and checks, stash credit return, response
                  link credits, oldest waiting retry
``retire``        retire head, two-cycle find-first of the first unfinished
                  entry, started in every cycle, retired-line count
``retry``         copy of the declined bits, find-first of the oldest declined
                  entry and count of waiting retries, buffer read request,
                  poison and ``RETRY_ECC`` records
``secded_dec72``  (72,64) decoder with its own encoder for the syndrome,
                  single-bit correction and double-bit detection, eight
                  instances in ``retry``
``secded_dec64``  (64,57) decoder for the metadata word
``cpl_queue``     ``sram_64x256`` wrapper, release tags, in-order release held
                  at the oldest waiting retry, poison flag
``tx_sched``      slot booking, link credit count, flit select, stage T
``ras_events``    event records, mask, lost-event count, RAS port register
``ras_fifo``      event FIFO from ``clk`` to ``clk_ras``
``stash_engine``  top level, core reset synchronizer
================  ==============================================================

2.1 Unit sizes
--------------

The sizes were estimated before the first synthesis and are compared below
with a trial synthesis of the RTL of run R12 (036e8b0). That synthesis uses
the flow's settings (Yosys with ``read_slang``, the ASAP7 SS Liberty of the
LVT, RVT and SLVT cells, the flow's don't-use list and the abc speed script at
the ``clk`` period) but keeps the hierarchy, so that every module is mapped
on its own and counted with ``stat``. ``make unit-sizes`` runs it
(scripts/unit_sizes.tcl and scripts/unit_sizes.py). Cells include flops and
clock gates but not the SRAM macros. Each instance of a wrapper is counted in
the unit that holds it, and each encoder inside a decoder in that decoder.
The planned size is the measured count rounded, and replaces the estimate.

================  =========  =========  =========  =========  =========
Module            Flops      Flops      Cells      Cells      Planned
                  estimate   measured   estimate   measured   cells
================  =========  =========  =========  =========  =========
``ingress``       860        670        2,500      1,758      1,800
``steer``         2,830      2,086      5,600      13,464     13,500
``secded_enc72``  0          0          1,650      1,088      1,100
``secded_enc64``  0          0          150        126        130
``issue``         1,400      2,640      2,000      6,459      6,500
``pend_buf``      1,300      1,282      2,800      3,529      3,500
``tracker``       4,400      4,252      9,400      18,026     18,000
``retire``        40         189        2,500      2,621      2,600
``retry``         40         199        2,500      2,272      2,300
``secded_dec72``  0          0          3,600      3,472      3,500
``secded_dec64``  0          0          350        390        390
``cpl_queue``     660        840        2,000      4,773      4,800
``tx_sched``      1,340      702        3,000      3,162      3,200
``ras_events``    150        212        500        2,338      2,300
``ras_fifo``      300        411        400        2,397      2,400
``stash_engine``  0          2          0          30         30
total             13,320     13,485     38,950     65,905     66,000
================  =========  =========  =========  =========  =========

The flow synthesizes the design flat, and the counts differ a little. The
flat synthesis of run R12 gave 61,660 cells and 13,472 flops, 4,245 cells
(6.4%) fewer than the hierarchical one. Across module boundaries flat
synthesis merges registers that hold equal values, absorbs inverters into
the logic on either side and needs fewer buffers (4,087 against 6,039), so
the planned sizes above are about 6% high for the flow.

The estimate missed by 27,000 cells, for the reasons below.

- Every flop maps to ``DFFHQNx1``, which has only an inverted output (the
  flow bars ``DFFHQx4`` so that each flop has a scan twin). Most registers
  therefore have an inverter behind them (``issue`` holds 2,640 flops and
  2,635 inverters). The design carries 9,451 inverters and 6,039 buffers,
  which the estimate did not count.
- ``steer`` checks and updates the credit of all 64 cores at once (a 6-bit
  compare and an up-down counter for each core), so that the current core
  only selects the result. The estimate assumed one read, compare and update.
  Its 1,616 table flops (queue, home, core node and limit) are loaded
  through load enables under one clock gate a table, and the three table
  reads are selects of 96, 64 and 16 ways.
- ``tracker`` writes the 768 state bits from three sources (response, send
  and booking), each through its own 256-way decoder, and decodes the
  ``FINISHED`` and ``DECLINED`` vectors for every entry. The 13-bit write
  data of the target fields fans out to 256 entries, the entry reads are
  256-way selects, and the unit carries 2,058 buffers.
- ``issue`` holds stage X2 (670 flops), which the estimate gave to
  ``tx_sched``, and the line register of stage S (512 data bits with the
  address and tag), which it did not count. ``tx_sched`` is lighter by
  stage X2.
- ``cpl_queue`` holds 64 release tags of 12 bits (768 flops, the estimate
  took 10 bits) under one clock gate with load enables, a 64-way read of the
  head tag and the slot decode.
- ``ras_events`` and ``ras_fifo`` count lost events exactly across resets.
  Every record carries a weight (an ``EVENTS_LOST`` record stands for the
  events it counts), 16- and 20-bit weight sums are kept on both sides of the
  FIFO, the pending queue takes up to four events in a cycle, and the FIFO
  reads its 8 x 32-bit storage through a second port for the released
  weight. The estimate counted a plain eight-word FIFO.
- ``retire`` and ``retry`` register the group results between the two cycles
  of their find-first (189 and 199 flops against 40 each). The (72,64)
  encoder maps to 136 cells rather than about 206.

The placed count of run R12 is given below. The floorplan stage removes the
4,088 buffers and tie cells of synthesis, and placement repair adds port
buffers and repeaters. After placement come the clock tree with its 1,059
clock gate copies, the ``scan_en`` buffer tree, 8,490 hold buffers and the
repair stage after detailed routing. ``make cell-counts`` counts a database
by cell class (scripts/count_cells.tcl).

=======================================  ============  ==============================
Stage of run R12                         Cells         Note
=======================================  ============  ==============================
flat synthesis                           61,660        13,472 flops, 277 clock gates
detailed placement                       80,369        taps, end caps and fill not
                                                       counted
after routing and repair                 94,898        taps, end caps and fill not
                                                       counted
=======================================  ============  ==============================

The requirement's figure of about 50,000 placed cells is therefore missed by
a wide margin. ``QUEUES`` at its lowest value (section 1.1) does not close the
gap, and the remaining reductions would change the credit check, the tracker
or the lost-event accounting of the RAS port.

2.2 Wrappers
------------

The SRAMs, clock gates and synchronizers are reached only through the
wrappers below.

=================  ====================================  ==========================================
Wrapper            Contents                              Use
=================  ====================================  ==========================================
``sram_256x64``    ``fakeram_256x64``                    one word of the pending buffer
``sram_64x256``    ``fakeram7_64x256``                   the completion store
``clock_gate``     kit integrated clock gate             gating of the tables, the release tags,
                                                         the tracker's target fields and the
                                                         pipeline registers of lines
``sync_bit``       two flops                             Gray pointer bits, each reset into the
                                                         other domain
``reset_sync``     two flops and an output gate          each domain's reset, assertion and
                                                         release alike
=================  ====================================  ==========================================

The RTL holds 301 clock gates. Each of the tracker's 256 entries has its own
gate for its node and core fields, which are written once per request, and
each of the 24 places of its retry table one for its fields. The
queue, home and core tables in ``steer`` and the release tags in
``cpl_queue`` each have one gate, enabled by a write to the table or a core
reset, and their entries are loaded through load enables. The remaining 17
gates hold the input register, the registers of stages S, W, X1, X2 and T,
the ten inject masks and the read capture registers, which are loaded only
in cycles that carry a packet, a slot or a mask write. Each gate is enabled
by ``scan_en`` as well.

3. Pipeline
===========

3.1 Line stages
---------------

A line passes through six registers. It is accepted at edge 0, the edge at
which the DMA handshake is sampled, and the mesh samples its request at edge
6, which is ``STASH_LATENCY``. Each row below names the register loaded at
that edge, where it is placed, and the work done in the cycle after it.

====  ========  ======================  ===================================================
Edge  Register  Place                   Work in the following cycle
====  ========  ======================  ===================================================
0     I         west edge               header decode, queue table read, configuration
                                        write
1     S         west zone               credit check-and-update, home-slice hash, SEC-DED
                                        encode, entry assignment
2     W         west end of the row     write of the ten SRAMs (captured at edge 3),
                                        transport east under the row
3     X1        east end of the row     transport to the east zone
4     X2        east zone               flit select (line, record or retry)
5     T         east edge               ``mesh_req_valid`` and the flit driven to the mesh
6                                       the mesh samples the flit
====  ========  ======================  ===================================================

Nothing stalls after acceptance. A line is accepted only when a buffer entry
and a request link credit are reserved for it. ``dma_line_ready`` is therefore
registered and computed one cycle ahead, from counts that already assume an
accept at the current edge. It is loaded high for an edge only when, after
that accept, an entry and a link credit remain free, no bubble is booked for
the edge, and the quiet time of section 9.3 is over.

The tracker entry is written as the request is sent (section 3.3), before any
response to it can arrive.
A configuration packet writes its table at edge 1 from I, so that a line
accepted at the next edge already reads the new value. The INJECT masks are
applied in the write staging beside the SRAMs, after the pipeline copy has
been taken, and the request itself is not altered.

3.2 Slot booking and bubbles
----------------------------

A slot is the load of T that belongs to an accept edge ``b``, at edge
``b`` + 5. ``tx_sched`` owns the slots. A line accepted at ``b`` fills its
slot. A retry or a completion record gets a slot by a bubble. ``tx_sched``
reserves a link credit and has admission withhold ``dma_line_ready`` for edge
``b``, so that stage I stays empty there and the empty slot travels down the
pipeline with the stages. A retry is booked ahead of a waiting record. A
configuration packet also leaves its slot empty, but this is known only after
the header is decoded at edge 1. Its slot can therefore carry a retry but not
a record. Its reserved link credit returns to the count when no retry takes it.

``tx_sched`` books one bubble for each waiting retry or record beyond the
slots that already take work, which are the input slot, the slot of the next
edge and the two booked slots in flight. Bookings can therefore follow in
every cycle, and a run of declines leaves one retry per cycle. A decline is
counted for booking from the cycle in which its response is checked, two
cycles before its entry can be assigned, so that the bubble reaches stage I
as the entry becomes a candidate. A response that fails the check leaves its
bubble empty, and the bubble's link credit returns to the count.

The single-port SRAMs are written only from W. In the cycle after an empty W
they are free, and a retry reads the buffer then. The read timing of a retry
booked for edge ``b`` is listed below.

=========  ====================================================================
Edge       Event
=========  ====================================================================
``b`` - 1  ``dma_line_ready`` loaded low, link credit reserved
``b``      no line accepted
``b`` + 2  W empty, the retry entry's address presented to the ten SRAMs
``b`` + 3  the SRAMs capture the read, with no write at this edge
``b`` + 4  read data captured in RC, beside each macro
``b`` + 5  words decoded and corrected, flit loaded into T
``b`` + 6  the mesh samples the retry
=========  ====================================================================

The read is captured beside each macro at ``b`` + 4 so that the SRAM access
and the transport to the decoder fall in different cycles. The path from RC
through the decoder into T is the tightest of the design (section 5.6). If it
does not close, a one-line holding register after the decoder lets the retry
leave in the next booked bubble instead.

A completion record is read from the store one cycle earlier and rides the
payload pipeline from W, so that records need no bus of their own along the
strip. Its timing for a bubble at ``b`` is listed below.

=========  ====================================================================
Edge       Event
=========  ====================================================================
``b`` - 1  ``dma_line_ready`` and ``dma_cpl_ready`` loaded low
``b``      no line and no record accepted, read address presented to the store
``b`` + 1  the store captures the read
``b`` + 2  the record loaded into W with its flit fields
``b`` + 5  flit loaded into T
=========  ====================================================================

A record accepted at edge ``k`` is written into the store at edge ``k`` + 1.
Withholding ``dma_cpl_ready`` for edge ``b`` keeps that write off the edge
that captures the read.

3.3 Responses and credit return
-------------------------------

A response passes the steps below. It is sampled at edge ``r`` into the
response register at the east edge.

=========  ====================================================================
Edge       Event
=========  ====================================================================
``r``      response sampled at the east edge
``r`` + 1  response at the tracker, entry decoded, ``mesh_rsp_crd`` pulse
           registered
``r`` + 2  entry checked and updated, credit return registered with its core
``r`` + 3  credit return at ``steer``
``r`` + 4  the core's count updated
=========  ====================================================================

The check-and-update of a line accepted at ``a`` runs in the cycle after edge
``a`` + 1 and reads the counts written up to that edge. A return written at
``r`` + 4 is therefore seen first by the line accepted at ``r`` + 3, which is
``CREDIT_RETURN_DELAY``. A return and a take written at the same edge both
change the count. Only the counter update itself is a one-cycle loop. The
transport of the return from the tracker to ``steer`` has a separate cycle.

Each tracker entry is in one of the five states below.

==================  ====================================  ====================================
State               Expects                               Next state
==================  ====================================  ====================================
``FINISHED``        nothing                               ``WAIT_STASH`` or ``WAIT_WRITE``
                                                          when the first request is sent
``WAIT_STASH``      STASH_ACCEPT or STASH_DECLINE from    ``FINISHED`` on accept,
                    the stored node                       ``DECLINED`` on decline
``DECLINED``        nothing                               ``RETRYING`` when a bubble is
                                                          booked for its retry
``RETRYING``        nothing                               ``FINISHED`` when the retry is
                                                          sent and takes a place in the
                                                          retry table, ``WAIT_WRITE``
                                                          when it is sent with the table
                                                          full, ``FINISHED`` on an
                                                          uncorrectable metadata word
``WAIT_WRITE``      WRITE_COMPLETE from the stored node   ``FINISHED``
==================  ====================================  ====================================

The state is written when a request is sent, together with the node that it
went to and, for a STASH, the core. The retry's home node comes from the
corrected metadata word. The check compares a response with the stored node
and not with the current tables, so a configuration change while a request
is outstanding cannot cause a valid response to be dropped. The core credited
by an accept or a decline is likewise the stored core. ``RETRYING`` keeps the
retry search from choosing an entry again while its retry is on its way to T.
Free entries, and entries assigned but not yet sent, read as ``FINISHED``. The
retire head is kept from passing the newest sent entry, so the state alone
never lets an unsent line retire.

A retry waits for its write complete in the tracker's retry table, which has
24 places. When the retry is written into the tracker (two edges after the
mesh samples it, as for every send), it takes the lowest free place, which
holds its transaction ID and the home node it went to, and its entry turns
``FINISHED``. The entry can therefore retire, and be assigned to a new line,
one round trip after the decline instead of two. Retries take places in the
order in which they are sent, whatever the order of their lines. A place
keeps no line number. The age of a place is the number of lines first sent
after its own, which is the distance from its transaction ID back from that
of the newest line sent, (``sent_tail`` - 1 - ``txn``) mod 512. Its line
number is that of the newest line sent less the age. Interface section 12
lets a response come back only before its entry has been assigned twice
more, so at most 511 lines are sent after the line and the age cannot wrap.
A retry that finds all 24 places taken waits in its entry as
``WAIT_WRITE``, as a first WRITE does, and holds the retire head until its
own write complete (section 5.3).

A response whose transaction ID equals that of a place is checked against
the place alone, whatever the entry holds by then. It is taken if it is a
WRITE_COMPLETE from the place's node, which frees the place, and is
otherwise unexpected with reason 2 (opcode) or 3 (source). Any other response
is checked against its entry with the three reasons as before. A place taken
at the edge that ends a response's read is forwarded into the read, and a
place freed at that edge is not seen by it. A write complete sampled at
edge ``w`` frees its place at ``w`` + 2, and a retry written at ``w`` + 3 or
later, which the mesh sampled at ``w`` + 1 or later, can take it.

3.4 Retirement and release
--------------------------

``retire`` moves the head to the first entry that is not ``FINISHED``, found
by a two-cycle find-first over the 256 state bits, and adds each entry it
passes to the retired-line count. The search starts in every cycle from the
head of that cycle. A result found from an older head is still right, because
the entries that the head has passed since then stay ``FINISHED``. Admission
and ``cpl_queue`` take the retired count from ``retire``'s registers.

``retry`` registers the 256 ``DECLINED`` bits in every cycle, and adds the
entry whose decline the tracker applied at the last edge, which the copy does
not hold yet. The tracker marks a booked entry ``RETRYING`` two edges after
its booking, so the entries booked at the last two edges are masked out of
the copy. In each cycle ``retry`` searches the result for the oldest entry
from the head twice, once as it stands and once without the current
candidate, and ``assign_retry`` selects the result for the next edge. The
waiting retries are counted by a register that adds each applied decline and
subtracts each booking, and ``tx_sched`` is given the count up to three. A
booking always takes a waiting entry, since ``assign_retry`` needs a count
above zero, and an entry enters ``DECLINED`` only by a checked decline and
leaves it only by a booking, so the register always equals the number of
entries in the search vector. An assertion in the RTL compares the two in
every simulation. A candidate is thus
ready after every booking, and a declined entry becomes a candidate three
edges after its response is sampled.

A completion record accepted at edge ``k`` is tagged with the number of data
lines accepted at or before edge ``k``, the line accepted at ``k`` included.
The lines done are the retired count, or the line number of the oldest retry
in the table where that is lower. The head record is released when the lines
done reach its tag, and ``tx_sched`` then books a bubble for it. Tags, line
numbers and the retired count are 12-bit counters compared by their
difference, which cannot wrap because fewer than 512 lines separate them
(interface section 12).

The oldest line in the table is found by a two-stage tree over the 24
places. The first stage compares the ages of the places of each group of
four, the greatest being the oldest, and registers the greatest age of each
group together with the number of the newest line sent. The second stage
takes the greatest of the six group ages and subtracts it from that line
number, and ``cpl_queue`` registers the result once more. A
line taken into the table at edge ``x`` turns its entry ``FINISHED`` at the
same edge. It holds the lines done back from ``x`` + 3 in ``cpl_queue``,
which is the edge at which the retire count that passes it reaches
``cpl_queue``, so no record can pass the line. A place freed at edge ``f``
stops holding the lines done back at ``f`` + 3. A retry that finds an uncorrectable metadata word sets
a poison flag in ``cpl_queue``, which marks all later records until the next
core reset.

4. Memories
===========

All memories are single-port kit macros with their pins on one vertical edge
on M4. They are listed below.

=======================  =================  =================  ============================
Instances                Macro              Size (um)          Contents
=======================  =================  =================  ============================
``u_buf_data[0..7]``     fakeram_256x64     16.72 x 42.0       data word k of each line
``u_buf_check``          fakeram_256x64     16.72 x 42.0       the eight check bytes
``u_buf_meta``           fakeram_256x64     16.72 x 42.0       metadata word
``u_cpl_store``          fakeram7_64x256    33.25 x 46.8       completion records
=======================  =================  =================  ============================

The metadata word holds only the line address and home node with seven
check bits. The target core stays in the tracker's flops, because each
stash response needs it and the SRAM is busy with writes.

Because the views of both macros are typical only, the figures below that
rest on them are estimates. The view gives 218 ps from clock to read data and
a setup time of 50 ps. With the 10% OCV and the aging factor that the
constraints apply to these instances, the read takes about 254 ps.

The kit's model of ``fakeram_256x64`` ORs a write into the old word, and
``fakeram7_64x256`` ships only a black box. The project therefore keeps its
own behavioural model of each, with the kit's pin names, for simulation and
for the sign-off macro model. Read data is used only in the cycle after a
read with ``ce_in`` high, because the kit's model drives X otherwise.

5. Budgets
==========

5.1 Line rate and channel load
------------------------------

At 875 MHz one 512-bit line per cycle is 448 Gb/s, so 400 Gb/s needs an
accept at 89.3% of edges. A 1 KB message is 16 lines. With 5% of lines
declined it also needs 0.8 retries and one completion record, which is 17.8
slots for 16 lines. The request channel is then busy in 0.893 x 17.8 / 16 =
99.3% of cycles. The same figure sets the ceiling of the design. With the DMA
offering a line in each cycle, the lines can take at most 16 / 17.8 of the
slots, which is 402.7 Gb/s. The margin over 400 Gb/s is only 0.7%, and each
slot lost to a credit shortage shows in the throughput figure.

5.2 Link credit loop
--------------------

A request link credit sampled at the east edge at edge ``c`` reaches the
admission count at the west edge two cycles later. Admission loads
``dma_line_ready`` at ``c`` + 3, the line is accepted at ``c`` + 4, T is
loaded at ``c`` + 9 and the mesh samples the flit at ``c`` + 10. The loop
inside the block is therefore 10 cycles. With ``M`` cycles from the mesh's
sample of a flit to its return of the credit, each credit is used once in 10
+ ``M`` cycles, and full rate needs at least that many credits. The grant and
return time required of the mesh in section 12 of the interface specification
meet this bound with no spare credit.

5.3 Pending buffer and round trip
---------------------------------

A declined line holds the retire head until its retry has been sent, and
the lines behind it cannot free their entries meanwhile. With 5% declined
almost any window of 256 lines contains a decline, and this case sets the
buffer size. Let ``R`` be the time from the mesh's sample of a request to
the block's sample of its response. The steps of one declined line are
listed below, counted from the accept at ``a``, for a retry that finds a free
place in the retry table.

======================================================  ==================
Step                                                    Edge
======================================================  ==================
request sampled by the mesh                             ``a`` + 6
decline sampled                                         ``a`` + 6 + R
decline checked, bubble booked                          ``a`` + 7 + R
entry marked ``DECLINED``                               ``a`` + 8 + R
bubble at admission (edge without accept), entry a      ``a`` + 9 + R
retry candidate
retry sampled by the mesh                               ``a`` + 15 + R
place taken, entry ``FINISHED``                         ``a`` + 17 + R
entry retired, free entry seen by admission             ``a`` + 19 + R
next accept on the entry                                ``a`` + 21 + R
write complete sampled                                  ``a`` + 15 + 2R
place freed                                             ``a`` + 17 + 2R
oldest waiting line moves on in ``cpl_queue``           ``a`` + 20 + 2R
======================================================  ==================

The entry is thus reused every R + 21 cycles. At 0.893 accepts per cycle,
256 entries last 286.7 cycles, so R + 21 <= 286.7 and R is at most 265
cycles. The round-trip limit of 130 cycles in section 12 of the interface
specification meets this with 135 cycles to spare. At R = 130 an entry is
held for 151 cycles, so even with a line accepted in every cycle no more
than 151 entries are in use, and the buffer cannot hold admission back.

A place is taken two edges after the mesh samples its retry and is freed
two edges after its write complete is sampled (section 3.3), so it is held
for at most R + 2 cycles, 132 at the limit. At 5% declined a retry is sent
every 22.4 cycles on average, and about 6 places are in use. The order in
which the declines of a run arrive does not matter, because a retry takes
any free place.

A retry that finds the table full waits in its entry as ``WAIT_WRITE`` and
holds the retire head until its own write complete. Entries are freed in
order from the head, so the entries in use meanwhile are the held entry and
the lines accepted after it. The steps of such a line, accepted at ``a``,
declined after ``Rd`` cycles and with its write complete after ``Rw`` cycles,
are listed below.

======================================================  ==================
Step                                                    Edge
======================================================  ==================
bubble for the retry                                    ``a`` + 9 + Rd
retry sampled by the mesh, every place taken            ``a`` + 15 + Rd
write complete sampled                                  ``a`` + 15 + Rd + Rw
next accept on the entry                                ``a`` + 21 + Rd + Rw
======================================================  ==================

The table has 24 places, the fewest for which the count below stays within
the 256 entries at the limits of section 12. The retries that hold
the 24 places were sampled within the 130 cycles before the held retry,
since a place is free for a retry sampled after its write complete. Each of
these 25 retries took a slot whose edge accepted no line, 6 edges before the
mesh sampled it, and at most one line is accepted at each edge. If ``Rd`` is
122 cycles or more, all 25 such edges lie after ``a``, and at most
20 + ``Rd`` + ``Rw`` - 25 lines are accepted before the entry is reused,
which is 255 at ``Rd`` = ``Rw`` = 130. A shorter ``Rd`` moves some of those
edges before ``a`` but shortens the hold by at least as much, and the count
stays at 247 or less. With the held entry, at most 256 entries are then in
use and admission always finds a free one. Any other entry at the retire
head is reused within R + 21 cycles of its accept, 151 at the limit. Each
place less lets one more line in, so a table of 20 places could run out of
entries, and with accepts at 3 cycles a run of 21 declines stopped admission
for 4 edges in each period (run T10).

At most one line is first sent in each cycle, so at the round-trip limit
the age of a place reaches at most 2R + 11 = 271 lines by its write
complete, well inside the 511 that the age can count.

The area of the 24 places comes from ``retry``, which keeps the number of
waiting retries in a counter rather than summing the 256 waiting bits, and
from the oldest-line tree, which subtracts one age after the tree rather
than one in each group (section 3.4). The flow's synthesis of the RTL of
9a0a0ed fills the core to 46.96%, within the floorplan check's 1%
of the 46% utilization (section 6.1).

The bench reports the most entries held in each workload window. The list
places24.txt of tests/cases/workload_sweep holds runs of 25 declines in
every 500 stashes, placed across their period, with accepts at 1 to 20
cycles and declines and write completes at 117 to 130 cycles, and runs of
23 and 24 with one or two more declines (``make workload-sweep``). In every
one of its 37 patterns the table was found full 42 times in the window, at
most 250 entries were held, and the throughput was 402.64 Gb/s or more.
The other lists are described in section 11.

5.4 Completion store
--------------------

A record cannot be offered before the last line of its message is accepted,
so the records waiting in the store belong to messages with a line still in
the buffer or in the retry table. At most 256 lines are in the buffer and 24
in the table. Those 280 lines touch at most 58 messages of five lines (320
bytes), so 64 slots cover every message length of five lines or more. With
1 KB messages at most 19 slots are in use. Shorter messages are throttled
by ``dma_cpl_ready``.

5.5 Stash latency
-----------------

The six registers of section 3.1 give the fixed latency. With the handshake
at edge 0 and T loaded at edge 5, the mesh samples at edge 6. A stage
cannot be added without breaking ``STASH_LATENCY``, which is why the crossing
of the strip is split between W, X1 and X2 and not pipelined further.

5.6 Period at the slow corner
-----------------------------

Setup is timed at SS (0.63 V, 100 C) with all cell delays taken 1.113 late
and the capture clock 0.95 early (section 9.1). The budget of one stage is
derived below from the kit's SS views of ``DFFHQNx1`` at a 20 ps input slew.

=================================================  ==========
Item                                               ps
=================================================  ==========
period                                             1,142.9
setup uncertainty                                  -35
clock to output of the launching flop, aged        -111
setup of the capturing flop, aged                  -56
clock OCV and local skew, typical stage            -40
left for logic and wire, aged                      about 900
the same at SS before aging                        about 810
=================================================  ==========

At SS an RVT NAND2 with a fanout of three takes about 35 ps and an LVT one
about 28 ps, so one stage holds about 23 RVT or 29 LVT gate levels. The
256-bit find-first is about 21 levels of wide gates and is given two cycles
for that reason. The paths that reach furthest into the budget are estimated
below, with aged delays at SS. Each is to be compared with the 1,108 ps left
after the setup uncertainty.

=================================  ===============================================  =========
Path                               Main terms                                       Estimate
=================================  ===============================================  =========
RC to T (retry decode)             clock to output 111, transport of up to 215 um   about
                                   180, syndrome (five XOR levels) 250, syndrome    880 ps
                                   decode 115, correction 55, select 80, setup 56,
                                   clock 33
credit check-and-update (S)        64-way read of count and limit, compare,         about
                                   increment or decrement, write decode             840 ps
W to X1 (transport)                clock to output 111, five repeated stages of     about
                                   50 um at about 41 ps, setup 56, clock 33         410 ps
SRAM read to RC                    read 254, wire in the channel 20, setup 56       about
                                                                                    330 ps
store read to W                    read 254, record select 60, setup 56, wire 30    about
                                                                                    400 ps
=================================  ===============================================  =========

The repeated stage uses an LVT ``BUFx4f`` driving 50 um of M6 (about 600 ohm
and 9 fF with the flow's RC figures for the layer), which takes about 37 ps
before aging. Since the transport uses less than half of its cycle, X1 can be
placed past the last pin channel and the write branches can hang off the
transport nets, as section 6 requires.

The port budgets count from the mean clock arrival at the registers, and
each port is registered at its edge. An input on the DMA streams leaves about
560 ps for its buffer and wire after the 460 ps input delay, and an output on
the mesh request channel leaves about 400 ps for its path from T after the 570
ps output delay. Neither is close, provided the port registers stay at the
edges and near the mean clock arrival.

5.7 Repair after routing
------------------------

The routed design is repaired on its own extraction in two rounds
(flow/eco.tcl). Each round repairs slew, setup and hold, legalizes only the
new and resized cells, and routes every signal net again within the kept
guides. The last round's reroute moves some nets out of the margin they
were repaired to, so the net repair follows it (flow/eco_net.tcl), on the
second round's extraction:

- A net left over the slew limit lies on a route that the reroute took far
  round. Its buffer driver is resized, and a load still outside 80% of its
  limit gets a BUFx4f halfway between its driver and itself.
- A clock net with an input pin over 40 ps, 5 ps inside the SDC's clock
  path limit since a reroute moves a clock pin by a few picoseconds, is
  repaired. A buffer or inverter driver takes the next larger size until
  every input pin of its net is inside 40 ps. A clock gate keeps its size,
  and its registers are shared with a new copy of the gate, with the same
  clock, enable and test enable, cut at the widest gap between them along
  the net's longer side, each gate at the centre of its group, so that no
  register gains a stage. The timer's slew report leaves the clock path
  limit out, so these pins are found by flow/clock_slew.tcl.
- The resizer then repairs setup and hold with the repair rounds' margins,
  on placement estimates with the extraction read over them.

The cells that these steps add, resize or move are legalized, the new nets
get guides from an incremental global routing, every signal net is routed
again, and the result is extracted. The last slew, setup and hold misses
are then mended by threshold swaps on that extraction (flow/eco_vt.tcl). A
swap keeps the cell's footprint and pins, so no cell moves and no wire
changes. The driver of each net over the slew limit is swapped first. Then
each endpoint under 3 ps of setup is taken in turn, worst first: the
registers and then the cells of its worst path take a faster threshold
while the endpoint gains and worst setup does not fall, and an endpoint
that no swap improves is passed over. Where such an endpoint is an SRAM
pin, the buffer on that SRAM's own clock net takes a slower threshold,
which delays the clock of that SRAM alone, while the endpoint gains and
worst setup does not fall. A swap is kept only while hold stays above the
lesser of its value before and 5 ps. While hold is under 2 ps, the cells
of the worst hold path then take a slower threshold, as long as setup
stays above the lesser of its value and 3 ps.

The port budgets of the SDC count from the register nearest the mean clock
arrival, and the SDC that the flow writes keeps the register of the stage
that wrote it. The swaps therefore add the minimum input delays again at
the routed block's own mean, and paths from input ports are held to an
8 ps goal, because sign-off ranks the registers over three corners and
took a register 4.7 ps earlier at FF than the flow's mean in run R20. The
margins of each step are listed below.

==================  ===========  ============  ===========================
Step                Slew margin  Setup margin  Hold
==================  ===========  ============  ===========================
repair round 1      20%          15 ps         5 ps margin
repair round 2      30%          15 ps         5 ps margin
net repair          80% of the   no lower      no lower than before or
                    limit, and   than before   1 ps while resizing, then
                    40 ps on     or 1 ps while 5 ps margin (resizer)
                    clock nets   resizing,
                                 then 15 ps
                                 (resizer)
threshold swaps     the limit    3 ps          no lower than before or
                                               5 ps, then 2 ps goal, and
                                               8 ps from input ports
==================  ===========  ============  ===========================

In run R14 the second round's reroute left no slew miss and setup at
-0.3 ps, and one swap of the capturing register to SLVT took setup to
+2.6 ps with hold unchanged (trial E5). In run R16 the reroute left hold
at -0.4 ps and one net with 97 um of wire between cells 32 um apart
(93.0 ps at its load at SS), which sign-off failed. In run R19 the swaps
came before the net repair, whose reroute left setup at -1.8 ps and two
loads that even a BUFx24 could not drive through a 100 um route. With the
net repair first and the split, trial E8 left no slew miss and +3.6 ps
setup on the same database. In run R25 the net repair took 108 slew misses,
three clock nets and setup from -58.9 ps to -15.2 ps before its reroute,
which left setup at -10.2 ps, three slew misses and no clock path pin over
45 ps; the swaps ended at +3.4 ps, two of them on the clock buffer of the
completion store (runs/r25_clock_net_repair.rst).

The last stage before the final report checks every cell in a row against
the row's orientation (flow/eco_rail.tcl). A cell mirrored about the row's
axis has its supply pins on the wrong rails, and it is turned to the row's
orientation in place where every signal pin and obstruction of its master
on a routing or cut layer maps onto itself under the mirror, so that no
wire changes. Any other mismatch stops the stage. The clock stage sets a
root buffer's location before its orientation, and an MX orientation set
after the location moves the cell down by its height in the database, so
the root buffer of clk ends up MX in an R0 row. In run R22 this left
clk_root/VDD off its rail, and the final report stopped on it (PSM-0069).
The stage turned clk_root (a BUFx24, symmetric about its middle) to R0,
and it changes nothing where every cell matches its row. make
eco-rail-cases runs it on two altered copies of the final database: a tap
buffer mirrored in place must be turned back, and a mirrored scan flop
must stop the stage (FLW-0942).

6. Floorplan
============

6.1 Outline
-----------

The outline is 4:1 with a starting utilization of 46%, counting cells and
macros over the core. The macros take 10 x 16.72 x 42.0 + 33.25 x 46.8 = 8,578
um2. The synthesized cells are estimated from section 2 at 13,300 scan flops
of 0.36 um2 (4,850 um2) and 25,700 other cells of about 0.12 um2 (3,080 um2),
which is about 7,930 um2, taken as 7,900 um2. The core is then (8,578 + 7,900)
/ 0.46 = 35,820 um2.

The die is 4:1 and the core is inset by 2.16 um (eight rows) on every side,
so the die height h solves (4h - 4.32) x (h - 4.32) = 35,820, which gives
h = 97.3 um and a core height of 93.0 um.
The core height is kept on the 48 nm M4 pitch, so that macros flush with the
north edge keep their pins on track, and the width on the 108 nm grid of
sites and M1 and M3 tracks. The planned figures are listed below. The
floorplan script takes the cell area from the synthesized netlist, counting
each flop at the size of its scan replacement, and repeats this derivation.

=================  ============================  =======================================
Figure             Value                         Note
=================  ============================  =======================================
core               385.1 x 93.0 um               core inset 2.16 um on every side
die                389.4 x 97.3 um               4:1
utilization        46.0%                         (8,578 + 7,900) / 35,826
=================  ============================  =======================================

6.2 Macro row
-------------

The macros stand in one row against the north core edge, centred along the
core so that the spare width is split evenly between the west and east
zones. ``u_cpl_store`` is at the west end, with its pins facing west towards
the completion stream and the pipeline's start. The ten buffer macros follow
in five facing pairs, the first of each pair in ``MY`` with its pins east
and the second in ``R0`` with its pins west, so that each pair shares one pin
channel 10 um wide. Macros that stand back to back have no pins on the facing
sides and abut on the 108 nm grid. The order is data words 0 to 7, the check
word and the metadata word, so that the two words that the retry decoder
needs with each data word sit at the east end beside it.

The positions are listed below, in core coordinates from the south-west
corner, for the planned core width.

======================  ======  =================  ======================
Instance                Orient  x (um)             Pin channel (x, um)
======================  ======  =================  ======================
``u_cpl_store``         R0      67.39 to 100.64    west face
``u_buf_data[0]``       MY      100.66 to 117.38   117.40 to 127.44
``u_buf_data[1]``       R0      127.44 to 144.16   117.40 to 127.44
``u_buf_data[2]``       MY      144.18 to 160.90   160.92 to 170.96
``u_buf_data[3]``       R0      170.96 to 187.68   160.92 to 170.96
``u_buf_data[4]``       MY      187.70 to 204.42   204.44 to 214.49
``u_buf_data[5]``       R0      214.49 to 231.21   204.44 to 214.49
``u_buf_data[6]``       MY      231.23 to 247.95   247.97 to 258.01
``u_buf_data[7]``       R0      258.01 to 274.73   247.97 to 258.01
``u_buf_check``         MY      274.75 to 291.47   291.49 to 301.54
``u_buf_meta``          R0      301.54 to 318.26   291.49 to 301.54
======================  ======  =================  ======================

The buffer macros span y = 51.0 to 93.0 um and the store y = 46.2 to 93.0 um.
Each pin channel carries the 278 pins of its pair, at a pitch of 0.288 um on
each face. Inside the channel the nets turn onto M3 and M5, which offer about
485 vertical tracks in 10 um, of which the pins use 57%. The channel holds
only this wiring, and the pair's read capture registers and write staging
sit at its south mouth.

6.3 Placement of the units
--------------------------

The units are placed along the strip in the order of the data flow. Lines
enter at the west end, where ``ingress`` and ``steer`` stand, travel east in
``issue`` along the south face of the row, and leave from ``tx_sched`` at the
east edge. The tracker and the find-first logic of ``retire`` and ``retry``
lie in the south band under the row, between the channel mouths and the
response port.

The design is synthesized flat, so only registers, clock gates and macros
keep their unit's instance prefix (``u_steer.``, ``u_tracker.`` and so on),
and a unit's place is judged by these named cells. The encoders and decoders
hold no registers and are not checked by name. The region of each unit is
listed below, in um from the die's south-west corner. The core's rows span
x 2.700 to 412.020 and y 2.430 to 101.520, ``u_cpl_store`` stands from
y 54.720, the buffer macros from y 59.520, and the first pin channel ends at
x 142.236. The table quotes ``scripts/unit_regions.txt``, the file that the
floorplan check reads. ``retire`` and ``retry`` take the south two thirds of
the band under the buffer macros, up to y 40.000 um, where the read capture
registers of ``pend_buf`` begin, so their regions overlap that of
``pend_buf``. The copy of the declined bits in ``retry`` puts about a fifth
of the named cells of both units above y 31.8 um.

================  ==================  =================  ===============================================
Unit              x (um)              y (um)             Reason
================  ==================  =================  ===============================================
``u_ingress``     2.700 to 142.236    2.430 to 101.520   I stands against the west edge behind the DMA
                                                         pins. The west end reaches the first pin
                                                         channel, where W makes its first write branch.
``u_steer``       2.700 to 142.236    2.430 to 101.520   The tables are read from I and written at S,
                                                         and S feeds W at the west end of the row. The
                                                         credit return arrives already pipelined.
``u_ras_events``  2.700 to 142.236    2.430 to 52.785    The RAS, ``clk_ras`` and reset pins are at the
                                                         south end of the west edge. The event FIFO and
                                                         the ``clk_ras`` logic stay in the south half
                                                         to keep the crossing and the ``clk_ras`` tree
                                                         short.
``u_reset_core``  2.700 to 142.236    2.430 to 52.785    The ``clk`` reset synchronizer stands beside
                                                         ``rst_n``.
``u_cpl_queue``   82.188 to 207.360   2.430 to 59.520    The store's records go straight into W at the
                                                         west end. The release tags and pointers are
                                                         compared with the retired count and booked by
                                                         ``tx_sched``, so they sit in the south band
                                                         between the store and the middle of the strip.
``u_issue``       2.700 to 333.052    22.540 to 101.520  W is at the west end of the row and X1 at its
                                                         east end, with the payload bus between them
                                                         along the row's south face. The entry and
                                                         select registers also feed ``retire`` and
                                                         ``retry``, so only the south third of the band
                                                         is excluded.
``u_pend_buf``    115.452 to 333.052  31.785 to 101.520  The write staging, inject masks and read
                                                         capture registers of each pair sit at the mouth
                                                         of its pin channel, in the north half of the
                                                         band under the buffer macros.
``u_retire``      115.452 to 333.052  2.430 to 40.000    The retire head reads the tracker's 256
                                                         finished bits under the middle of the row and
                                                         sends its count west, below the payload bus.
``u_retry``       115.452 to 333.052  2.430 to 40.000    The find-first over the declined bits stands
                                                         beside that of ``retire``, and its candidate
                                                         addresses the buffer along the row. The copy
                                                         of the declined bits stands between the
                                                         tracker and the search.
``u_tracker``     207.360 to 412.020  2.430 to 101.520   Entries are written from T and read by the
                                                         response decode at the east edge, and their
                                                         finished and declined bits feed ``retire`` and
                                                         ``retry`` in the middle. The tracker takes the
                                                         east half of the core around the row's end.
``u_tx_sched``    333.052 to 412.020  2.430 to 101.520   X2 and T stand in the east zone past the row,
                                                         with T against the east edge. The
                                                         ``mesh_req_*`` pins fill that edge's full
                                                         height, so T does too, east of the buffer
                                                         macros rather than under them.
================  ==================  =================  ===============================================

The floorplan check (``scripts/check_floorplan.tcl``) holds each unit to its
region. A unit passes when the centroid of its named cells and at least 90%
of those cells, taken at their centres, lie in the region. The check also
fails on named cells of a unit that has no region and on a region whose unit
has no named cells. CI runs the check on the global placement.

Left free, the placer spread the flit register along the whole strip, with
bits 100 to 146 west of the die's centre near the retry decoders (run R12).
The registers behind the east-edge outputs are therefore placed beside
their pins and held there through global placement
(``flow/place_flit_register.tcl``), and released for legalization after it.
The select logic then gathers in front of them. A placement region for the
unit stopped global placement in both trials (runs/f1_unit_placement_trials.rst).

The retry decoder's result registers (``ecc_valid`` and ``ecc_info``)
gather the syndromes of all ten buffer words and feed only the RAS events,
with a whole cycle to the west edge. Left free, they went beside the RAS
units at the west end, and the decode of the east words crossed 215 um to
them (run R21). The same script holds them under the east end of the buffer
macros, where every word's decode reads the check word and the corrected
words leave for the flit register, until global placement ends
(runs/r22_decoder_registers.rst).

The payload bus leaves W at the west end of the row and runs east along the
south face of the macros and over them on M6. It branches north into each pin
channel and ends at X1. The write branches thus hang off the transport nets,
and the same bits do not cross one cut twice. The retry read data runs east
beside it from each channel to the decoders. Soft blockages keep the placer
from filling the pin channels with unrelated logic.

The named cells of run R12 (036e8b0) were measured on its placed database
with ``scripts/report_unit_placement.tcl`` and checked against the regions
above, as listed below. The box runs from the 5th to the 95th percentile of
the cell centres. The global placement of the same run gives the same
verdicts, with every centroid within 0.3 um.

================  ===========  ==============  ================  ==============  =========
Unit              Named cells  Centroid (um)   Box x (um)        Box y (um)      In region
================  ===========  ==============  ================  ==============  =========
``u_ingress``     659          38.4, 42.3      7.9 to 152.5      20.1 to 68.2    95.0%
``u_steer``       2,089        61.6, 38.0      22.5 to 105.7     8.8 to 77.9     99.6%
``u_ras_events``  623          64.8, 14.3      14.3 to 137.0     5.5 to 25.2     100%
``u_reset_core``  2            15.0, 13.0      14.2 to 15.8      12.8 to 13.1    100%
``u_cpl_queue``   841          169.0, 17.7     145.4 to 191.3    5.8 to 32.0     100%
``u_issue``       2,644        175.0, 43.2     41.6 to 317.5     29.0 to 55.8    99.5%
``u_pend_buf``    1,293        212.8, 47.6     118.8 to 315.2    37.9 to 56.6    97.4%
``u_retire``      189          246.5, 16.8     197.6 to 289.6    5.8 to 23.4     100%
``u_retry``       199          236.5, 11.9     141.8 to 269.1    5.0 to 29.8     99.0%
``u_tracker``     4,508        344.7, 31.5     223.6 to 398.5    8.2 to 59.3     97.7%
``u_tx_sched``    702          296.9, 49.9     153.5 to 404.6    16.1 to 87.3    52.8%
================  ===========  ==============  ================  ==============  =========

Every unit but ``u_tx_sched`` passes. R12 placed the flit register freely,
and the check fails the scheduler there. ``u_ingress`` has the least margin, because
its admission counters and ``dma_line_ready`` were placed near x 195 um
beside the retire head and the slot booking.

.. figure:: ../runs/pictures/r12_units_placed.png
   :width: 100%

   Named cells of run R12 (036e8b0) after placement, coloured by unit, with
   unnamed cells in grey and each unit's region dashed. It is made by
   ``make unit-picture`` with ``flow/save_unit_picture.py``.

6.4 Pins
--------

Pins are placed only on the short edges, on M4 and M6 interleaved. The groups
are listed below, from north to south on each edge.

==========  =========================================================  =====
Edge        Group                                                      Pins
==========  =========================================================  =====
west        ``dma_cpl_*``, beside ``u_cpl_store``                      258
west        ``dma_line_*``, with ``clk`` at the middle of the edge     579
west        ``rst_n``, ``ras_*``, ``clk_ras``, ``rst_ras_n``,          71
            ``test_mode``, ``scan_*``
east        ``mesh_req_*``                                             666
east        ``mesh_rsp_*``                                             20
==========  =========================================================  =====

The west edge holds 908 pins on 93.0 um. Their slots are spread evenly,
about 0.10 um apart, and alternate between M4 and M6, each moved to the
nearest track of its layer. Each layer thus holds a pin about every 0.2 um,
which is about every fourth M4 track and every third M6 track. The long
edges carry no pins.

The mesh request registers sit up to about 110 um from the east edge, and
slew repair leaves a net into an output port as it is, however long
(mesh_req_flit[106] had 131 ps at its port in trial E2). The repair stage
after detailed routing therefore puts a ``BUFx4f`` at each output port whose
driver stands more than 40 um away, and repairs the net behind it like any
other (285 ports in run R12).

6.5 Routing under the row
-------------------------

The nets that run along the strip cross the cut just west of the last pair,
where the most read data has joined. They are counted below.

==============================================================  =====
Nets crossing the cut                                           Count
==============================================================  =====
coded line, metadata word and flit fields from W to X1          663
read data of the four pairs to the west                         512
SRAM address and enables of the last pair                       10
credit return, slot booking, retired count and credit view      40
total                                                           1,225
==============================================================  =====

The horizontal layers give about 1,780 usable tracks at that cut. M6 has
1,453 tracks over the full height, less 14% for the power straps and six for
the clock trunk and spine, which is about 1,245. M4 has 1,063 tracks in the
51.0 um band under the row, of which half is left for traffic along the strip
after the local wiring of the tracker and retire logic, about 530. M2 is left
to the cells. The demand is therefore about 69% of the supply. Global routing
overflow at the first routed run checks this estimate.

7. Power grid
=============

The grid keeps the kit's rails and straps and adds two further layers. Its
layers are listed below, with the pitch between straps of one net.

===========  ==========================  =========  =========  ================
Layer        Shape                       Width      Pitch      Origin
===========  ==========================  =========  =========  ================
M1, M2       rails along the rows        0.018 um   0.54 um    kit
M5           vertical straps             0.12 um    5.4 um     kit
M6           horizontal straps           0.288 um   5.4 um     kit
M5           straps over each SRAM,      0.12 um    2.7 um     block
             joining its M4 supply pins
M7           vertical straps over the    0.544 um   10.8 um    block, supply
             full height                                       pins
===========  ==========================  =========  =========  ================

The M7 straps are the block's supply pins, and the chip's grid on M8 and M9
lands on them. VDD and VSS straps on M7 stand in pairs 1.6 um apart, and each
M6 strap meets an M7 strap of its net every 10.8 um. The SRAMs draw about five
times the current density of the logic, which is why they get the denser M5
straps.

Static IR drop is limited to 2% of the supply per rail, and each SRAM counts
3 mW on top of the power of its view. Since the drops of the chip grid and the
block grid add, the block takes 1% (7 mV at 0.7 V) from its M7 pins down, and
leaves 1% to the chip. The drop at an SRAM in the middle of the row, the
densest load, is estimated below. It assumes 5.4 mW per SRAM (3 mW plus about
2.4 mW from the view at 875 MHz) and about 40 mW for the logic and clock
tree, and uses the flow's RC figures for the layers. It rests on the SRAMs'
typical-only views and is an estimate.

=========================================================  ============
Term                                                       Drop (mV)
=========================================================  ============
M6 strap between M7 straps (59 uA per um, 1.32 ohm per     1.1
um, 10.8 um)
via stacks from the SRAM's M4 pins to M7                   about 2
total at the SRAM                                          about 3.1
=========================================================  ============

This is under 0.5% of the supply, less than half of the block's share. In the
logic the current density is about a fifth of this, and the M1 and M2 rails
between M5 straps add about 0.2 mV. The sign-off IR check measures the drop
from the M7 pins.

8. Clock tree
=============

The clock enters at the middle of the west edge. A root buffer beside the pin
drives an M6 spine that runs east along the band under the macro row, between
two M6 strap pairs, through ten inverting repeaters (INVx13) about 38 um
apart. The core is
divided into eight columns of about 50 um. Each column has M7 ribs that
carry the clock north and south to its taps. Each tap drives up to eight
leaf drivers. The taps within 30 um of the spine share a rib seven at a
time by height, or eight in the far column, and the taps beyond 30 um go to
ribs of four by distance. A tap that an SRAM tap will join counts twice.
The far column takes eight to a near rib because its rib drivers load the
last spine segment, where eleven of them saw 50.1 ps (trial C4a). Each rib runs in the
middle of a gap between two M7 strap pairs: columns 0 and 4 lay under a
pair in run R12, where no M7 track was left, and global routing dropped the
rule of clk_rib_0_2 and laid it on M5. The root buffers of clk and clk_ras
are placed 20 sites inside the row nearest their pins and held there
(FIRM), because the legalizer once moved the clk_ras root 31 um from its
pin (run R20, runs/c4_rib_load_trials.rst).

The far column sets the insertion delay, so its rib drivers hang directly on
the last spine segment, which the last repeater starts two thirds of the
way from column 6 to the far column. Every other column has a column driver
on the spine, which drives the column's rib drivers beside it. A column
driver is a BUFx8, or an INVx6 where its segment carries the inverted
clock, so that every register sees an even number of inversions. A column
driver whose rib drivers' inputs stand over 40 ps on the routed wires is
sized up by the net repair (section 5.7); in run R25 column 6's INVx6, with
nine rib drivers, became an INVx8. A spine
segment carries at most two loads besides the next repeater. With the rib
drivers of two columns on it, R12's far segment carried seven, and their
inputs saw 69.5 ps of slew.

The extraction rules hold one resistance per layer, that of the minimum
width, so a wide trunk wire gains nothing in the checked figures. R15's
clk_spine_2_net, 0.096 um wide on M6, was extracted at 11.9 ohm/um by the
flow and by sign-off alike (trial T4). Only shorter segments cut the
spine's slew, and an INVx13 stage takes about half the delay of a BUFx24
at these loads. Ten inverting repeaters therefore reach the far column as
early as four BUFx24 about 90 um apart did, which left 42.6 to 46.0 ps at
their inputs (trial T3). The flow's clock stage clones every clock
inverter next to its loads ahead of the tree builder, which would merge
the repeaters, so flow/cts.tcl replaces that step.

Every register hangs on a leaf driver within about 16 um. Free-running
registers are clustered by location, up to 20 to a leaf buffer. A gated
register's leaf driver is a copy of its clock gate, with the gate's enable
and test enable, serving up to 12 registers. Gating thus costs no stage, and
a gate whose registers spread along the strip needs no trunk of its own. The
RTL's 277 gates become about 1,300 gate instances. Every register path thus
has the same stages: root, repeaters, the far column's rib driver or a
column driver and rib driver, tap and leaf driver.

The trunk (spine, repeaters, column drivers, ribs and tap nets) routes on M6
and M7 only, while the leaf nets, from the leaf drivers to the registers and
the SRAM clock pins, use M2 to M5. The trunk's rules are listed below. Widths
are odd multiples of the minimum, since the kit's M6.W.3 and M7.W.3 rules bar
even ones (double width broke M6.W.3 78 times in run R7).

=================  ==========================  ===========================================
Nets               Rule                        Reason
=================  ==========================  ===========================================
spine segments     three times the M6 width,   at five times, global routing stopped with
                   double spacing              GRT-0228 (trial G1)
ribs               three times the M6 and M7   at the minimum width a rib's ten taps saw
                   width, double spacing       52 ps of slew (clk_rib_7_3, run R11)
tap nets           three times the M7 width    at three times on M6 as well, global routing
                                               dropped the rule of three tap nets (trial G1)
column and delay   double spacing              short nets beside the spine
chain nets
=================  ==========================  ===========================================

Before detailed routing, and before each routing pass of the repair stage,
the trunk's guides on M6 and M7 are widened by two gcells across their
direction (flow/trunk_guides.tcl). In one-gcell guides the router left M6
where it was crowded, for up to 22 um of M4 on one tap net (trial E3).
A trunk net with a guide beyond the box of its pins, widened by three
gcells, has its guides cut to that box, and gets the whole box on M6 and
M7 and a stack at each pin's gcell: global routing had taken a spine
segment to the die's edge and back, 64.7 ps at its load (trial E11).

Wire of a trunk net below M6 counts as the via stack of a pin when both ends
of the segment lie within 0.5 um of the bounding box of one of the net's
cells or ports (scripts/report_clock_wire.tcl). All other wire of a trunk net
below M6 counts against the requirement that the trunk use M6 and M7 only.
A trunk net is one that a clock port drives or that feeds a buffer or
inverter of the tree. This rule is fixed and is not changed from now on.

The column drivers of each segment ahead of the far one share a chain of
BUFx4 delay buffers in front of them, 1 um apart along the row. With
segments of about 38 um, each segment carries one column driver at most. Without it,
column 0's rib drivers would see the clock about 170 ps before the far
column's, over twice the skew limit. Within a column, taps and leaves
already spread the register clock pins by 30 to 40 ps, so each column is
brought to between 20 ps ahead of the far one and 2 ps behind it, aiming at
10 ps ahead, which leaves the far column to set the insertion delay. The
balance runs in rounds on placement estimates. Its first round counts 16 ps
a link, later rounds the delay that the segment's own links were measured
to add, it takes links out again where a segment ends up late, and its last
round only measures. It never delays the far column. Run R13 balanced each
column to within 12 ps of the far one either way, and three columns came
out 5 to 10 ps behind it on the routed database. The balance works at SS
only. Its links are cells without wire, which speed up more from SS to FF
than the wire-heavy spine does, so the near columns come out further ahead
of the far one at FF, and the skew at FF is the wider one. Taps and leaves are not balanced, since their chains,
each link a trunk net on M6 and M7, overflowed global routing where they
stood (runs R5 and R6).

The SRAM clock pins sit at the north end of each pin channel. They are taken
off any separate macro tree, and each gets a buffer beside its pin, driven
by a tap of its own on the rib of the nearest free-running leaf buffer, so
that the SRAMs are clocked at the same stage as their registers. ``scan_en``
and ``test_mode`` are constant in both modes, so timing repair never buffers
them. They get buffer trees of their own, clustered by location in the same
way. Since slew repair also skips nets that case analysis holds constant,
the repair stage lifts the case analysis of both ports for its slew repair
(run R10 and trial E2 left up to 172 ps on the scan_en tree).

Skew must stay within 80 ps and insertion delay within 350 ps at every
corner, and clock slew within 45 ps. The insertion delay of the far column's
path at the slow corner, aged, is budgeted stage by stage below. The
estimate is that of the tree stage of run R13, on the placement with M6
resistance for all clock wire (the trunk's wider rules are not seen by it).
The routed figures are those of R13's and R14's final databases, R14's to
the flit register that set its insertion delay.

==================================  ==================  ==========  ==========  ==========
Stage, far column                   Cells               Estimate    R13         R14
==================================  ==================  ==========  ==========  ==========
port and root                       BUFx24              44.8 ps     41.0 ps     41.0 ps
four spine segments and repeaters   4 x BUFx24          171.3 ps    175.0 ps    180.4 ps
last segment and rib driver         BUFx24              44.2 ps     43.2 ps     43.3 ps
rib, tap, tap net and leaf driver   BUFx24, BUFx12f or  85.0 ps     86.5 ps     87.9 ps
                                    ICGx5
far column, latest register                             345.3 ps    345.7 ps    352.6 ps
any column, latest register                             345.3 ps    351.1 ps    352.6 ps
limit                                                   350 ps      350 ps      350 ps
==================================  ==================  ==========  ==========  ==========

The far column met its budget in R13, but the balance left columns 2, 4 and
6 about 5 to 10 ps later than the far one at their rib drivers, since it
works on placement estimates, and a column-4 register set the insertion
delay at 351.1 ps, 1.1 ps over the limit. Two ribs missed the slew limit:
clk_rib_0_3, which global routing laid on M5 at the minimum width (51.3 ps),
and clk_rib_7_5 (49.7 ps).

R14 aimed every column 0 to 20 ps ahead of the far one, and the far column
then set the insertion delay. clk_rib_0_3 ran on M7 (41.4 ps). Two nets
missed the slew limit, and both grew through the repair rounds, which route
the clock nets again with the signal nets (R14's routed database before
repair, and its final one):

=================  ===========================  ===========  ===========
Net                Worst pin                    Routed       Final
=================  ===========================  ===========  ===========
clk_spine_3_net    clk_repeater_4/A             47.7 ps      52.4 ps
clk_rib_7_5        clk_tap_7_44/A               53.7 ps      52.2 ps
clk_tap_4_4_net    clk_leaf_183/A               43.2 ps      48.2 ps
=================  ===========================  ===========  ===========

The fourth spine segment carries the BUFx24 column drivers of columns 5 and
6, and its slow edge also added 5 ps to the last repeater's delay.
clk_rib_7_5 runs 70 um up the east column to taps spread from 27 to 66 um
from the spine, and the register behind its tap clk_tap_7_43 set the
insertion delay. Wider rules than three times the minimum stop global
routing (GRT-0228 on the spine, GRT-0229 on a rib, trials G1 and T3), and a
fifth repeater costs about 20 ps. Trial T3 therefore moves the taps of a
rib that lie more than 40 um from the spine to a rib of their own, makes
the column drivers BUFx8, and shortens the last segment. On R14's
placement, routed without repair, that left 2 tree pins over 45 ps at SS
(46.0 ps at spine repeater inputs) and none at FF, with an insertion delay
of 340.9 ps at SS. Run R16 took these changes through the complete flow.
Its insertion delay was 342.3 ps at SS, but three spine repeater inputs
stayed over the limit after repair (47.5 ps at clk_repeater_4/A).

The inverting spine of trial T4 replaced the four buffers (commit 8d768e8).
In run R17 every tree pin was within the limit on the routed database
before repair (41.5 ps at SS), and the spine repeaters' inputs were at 23.3
to 31.8 ps after it. The far column's path at SS in R17 is listed below,
from the final database.

=====================================  ============  ==========
Stage, far column                      Cells         R17
=====================================  ============  ==========
port and root, to the first repeater   BUFx24        46.4 ps
ten spine segments and repeaters       10 x INVx13   179.3 ps
rib driver, rib, tap and tap net       2 x BUFx24    75.1 ps
gate copy and leaf net                 ICGx5         30.2 ps
mesh_req_flit[663], far column                       331.0 ps
any column, latest register                          343.7 ps
limit                                                350 ps
=====================================  ============  ==========

The latest register is in column 3 (u_issue.select_addr[17]), whose rib
drivers see the clock 3 ps after the far column's. After the
repair rounds, three leaf driver inputs on clk_tap_4_4_net were over the
limit (50.0 ps at clk_leaf_183/A), since the second round's reroute moved
9.4 um of that net from M6 and M7 to M2 to M5, where it runs along the
crowded spine in column 4. The skew at FF was 66.1 ps, against 52.5 ps
with the buffered spine, for the reason given with the balance above.

``clk_ras`` drives about 100 registers in the south-west corner beside its
pin, through a root buffer and one level of tree, and its non-leaf net also
routes on M6 and M7.

9. Clocks, resets and modes
===========================

9.1 Clocks and derates
----------------------

The clocks of each mode are listed below. SDC clock names equal their port
names in both modes.

=====  =========================  ===========  ==============================
Mode   Clock                      Period (ps)  Use
=====  =========================  ===========  ==============================
func   ``clk``                    1,142.86     all logic but the RAS port
func   ``clk_ras``, asynchronous  5,000        RAS event port
shift  ``clk`` and ``clk_ras``    10,000       scan shift
=====  =========================  ===========  ==============================

The kit's Liberty has no aged corner, so aging is applied in the SDC. One set
of derates bounds all required cases and is listed below.

==============================  ============  ============
Object                          Late          Early
==============================  ============  ============
cell delays, data and clock     1.113         0.95
nets                            1.05          0.95
SRAM instances                  1.166         0.90
==============================  ============  ============

The late factor on cells is the 5% OCV times the 6% end-of-life slowdown.
Hold therefore sees an unaged launch clock and data against an aged capture
clock, which is no easier than either the unaged case or the case with only
the clock cells aged. Setup sees the whole path aged, with the capture clock
taken 0.95 early in place of 1.007, which costs about 6% of the non-common
capture latency. The SRAMs have typical views only and get 10% OCV, times
1.06 late.

9.2 Reset synchronizers
-----------------------

Each domain has one ``reset_sync``, which synchronizes assertion as well as
release, so that no output changes between clock edges when a reset arrives.
All other flops reset synchronously from its output and can therefore be scan
flops, since the kit has no scan flop with an asynchronous reset. The handshake
outputs (``dma_line_ready``, ``dma_cpl_ready``, ``mesh_req_valid``,
``mesh_rsp_crd`` and ``ras_evt_valid``) are registered and also gated by their
domain's synchronized reset, to keep a port from taking part in a transfer
while the logic behind it is in reset. A reset reaches its domain within three
edges, two for the synchronizer and one for an edge that may be missed. The
cost is that a reset needs both clocks running.

The only data crossing is the RAS event FIFO from ``clk`` to ``clk_ras``, with
Gray-coded pointers and ``sync_bit`` synchronizers. Each reset is also
synchronized into the other domain, where it clears that side's pointer. Both
sides of the FIFO stay idle until both domains are out of reset, so a reset
of one domain alone never leaves the pointers out of step. An event already
offered on the RAS port stays there until it is taken, because only
``rst_ras_n`` clears the port register.

9.3 Reset length, quiet time and link start
-------------------------------------------

The longest chain that a reset pulse must cover is the handshake that
restarts the event FIFO. The ``clk`` side's reset synchronizer takes up to
three ``clk`` periods to stop the write side, which then drops its run
request. The request passes a three-stage synchronizer into ``clk_ras``
(up to three of its periods, plus one period of phase), and the read side
drops its acknowledge at the next ``clk_ras`` edge. That is 3 x 1,142.86 +
4 x 5,000 + 5,000 = 28,429 ps before every register of the handshake holds a
known value, whatever the state at power-up. A four-state simulation with
both resets held for 20 ns left ``ras_evt_valid`` unknown, and one held for
25 ns did not. The minimum reset length of section 11 of the interface
specification is therefore 30 ns (six ``clk_ras`` periods). It also covers
the reset synchronizers of both domains and clears every ``clk`` register,
pipeline and handshake many times over.

After a core reset the block counts ``QUIET_CYCLES`` from its release,
which follows ``rst_n`` by two or three edges. Admission stays closed
meanwhile, and each response is dropped with its response link credit still
returned. A response to a request sent before the reset could otherwise
finish a new line, since the first new line again uses entry 0 with the same
generation bit, possibly for the same core. The mesh must deliver or discard
such responses within the time given in section 12 of the interface
specification, which ends at least 26 cycles before the quiet time does. The
first new request reaches the mesh at least seven cycles after the quiet time
ends. Old and new responses therefore do not meet in the tracker.

The block counts request link credits from its release and grants its
first response credit ``LINK_START_CYCLES`` after it. The mesh stop's release
may differ from the rise of ``rst_n`` by the skew that section 12 of the
interface specification allows, and the mesh sends no request credit until
the same number of cycles after its own release. With the block's release two
or three edges after ``rst_n`` rises, each side is out of reset at least nine
cycles before the other's first credit reaches it. This covers the registered
credit ports on both sides.

9.4 Test mode
-------------

``test_mode`` is static. In shift and capture it bypasses both
``reset_sync`` units, so that the reset ports drive the reset nets directly,
and ``scan_en`` enables all clock gates. The functional and shift modes are
the two modes of the constraints.

9.5 Timing exceptions
---------------------

Every timing exception of the two modes is listed below with the endpoints
that it covers in each mode, as counted by the sign-off timing audit of run
R12 (036e8b0) at SS. The table is written by scripts/report_exceptions.py from
the sign-off timing folder, and its totals (28 exceptions over 8,928
endpoints) match that run's report. Run R13 (1f64380) gives the same table. A bounded crossing is counted twice,
once for its ``set_max_delay`` and once for its hold cut, so the 28
exceptions cover at most 50 distinct endpoints in func and 4,414 in shift.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 9 40

   * - No.
     - Exception
     - func
     - shift
     - Reason
   * - 1
     - ``set_case_analysis`` scan_en
     - held at 0
     - held at 1
     - In func: Scan shift is off in functional operation. In shift: Every scan flop takes its scan input and every clock gate is open.
   * - 2
     - ``set_case_analysis`` test_mode
     - held at 0
     - held at 1
     - In func: Test mode is static and low, so the reset synchronizers are in the path. In shift: Test mode is static and high, so the resets bypass their synchronizers.
   * - 3
     - ``set_max_delay`` from rst_n rst_ras_n
     - 1,142.857 ps, 8
     - 10,000 ps, 4,372
     - In func: rst_n and rst_ras_n have no clock and each enters a synchronizer in both domains. The wires are bounded to one clk period, so that every synchronizer sees an edge within one cycle of the port. In shift: rst_n and rst_ras_n have no clock. Test mode passes them around the synchronizers to every register of their domain, so the wires are bounded to one shift period.
   * - 4
     - ``set_false_path`` from rst_n rst_ras_n
     - hold, 8
     - hold, 4,372
     - In func: Each synchronizer takes the reset edge at any phase, so hold does not apply. In shift: The resets must stay steady while the shift clocks run, so hold does not apply.
   * - 5
     - ``set_max_delay`` from clk, to u_ras_events.u_fifo.g_write_gray_sync*.u_sync.chain[0]* (clk to clk_ras)
     - 1,142.857 ps, 4
     - 10,000 ps, 4
     - The Gray write pointer enters its clk_ras synchronizer. The bound is taken from clk rather than from the Gray register, because the code's top bit comes from the binary pointer. One clk period keeps the skew between its bits under one write, so that the far side never sees two bits move at once.
   * - 6
     - ``set_false_path`` from clk, to u_ras_events.u_fifo.g_write_gray_sync*.u_sync.chain[0]* (clk to clk_ras)
     - hold, 4
     - hold, 4
     - The synchronizer samples at any phase, so hold does not apply.
   * - 7
     - ``set_max_delay`` from clk_ras, to u_ras_events.u_fifo.g_delivered_gray_sync*.u_sync.chain[0]* (clk_ras to clk)
     - 1,142.857 ps, 4
     - 10,000 ps, 4
     - The Gray delivered pointer returns to clk through its synchronizer, with the same bound.
   * - 8
     - ``set_false_path`` from clk_ras, to u_ras_events.u_fifo.g_delivered_gray_sync*.u_sync.chain[0]* (clk_ras to clk)
     - hold, 4
     - hold, 4
     - The synchronizer samples at any phase, so hold does not apply.
   * - 9
     - ``set_max_delay`` from clk, to u_ras_events.u_fifo.u_request_sync.chain[0]* (clk to clk_ras)
     - 1,142.857 ps, 1
     - 10,000 ps, 1
     - The run handshake flags cross the same way. With every pointer and flag under one clk period, a pointer that was cleared before its flag changed is never more than one edge behind the flag, which the flag's third synchronizer stage covers.
   * - 10
     - ``set_false_path`` from clk, to u_ras_events.u_fifo.u_request_sync.chain[0]* (clk to clk_ras)
     - hold, 1
     - hold, 1
     - The synchronizer samples at any phase, so hold does not apply.
   * - 11
     - ``set_max_delay`` from clk_ras, to u_ras_events.u_fifo.u_acknowledge_sync.chain[0]* (clk_ras to clk)
     - 1,142.857 ps, 1
     - 10,000 ps, 1
     - The acknowledge flag comes back to clk under the same bound.
   * - 12
     - ``set_false_path`` from clk_ras, to u_ras_events.u_fifo.u_acknowledge_sync.chain[0]* (clk_ras to clk)
     - hold, 1
     - hold, 1
     - The synchronizer samples at any phase, so hold does not apply.
   * - 13
     - ``set_max_delay`` from u_ras_events.u_fifo.storage*, to clk_ras (clk to clk_ras)
     - 1,142.857 ps, 32
     - 10,000 ps, 32
     - A word is written at the same clk edge that moves the write pointer past it, and is read only after that pointer has passed both synchronizer stages, so it has at least one clk_ras period to settle. One clk period is well inside that.
   * - 14
     - ``set_false_path`` from u_ras_events.u_fifo.storage*, to clk_ras (clk to clk_ras)
     - hold, 32
     - hold, 32
     - A word is not written again until the delivered pointer that passed it has come back across, so hold does not apply.

Case analysis has no endpoint count in the audit. In the final netlist of run
R12, ``scan_en`` reaches the SE pins of the 13,472 scan flops and the 1,336
clock gates through its own buffer tree, and ``test_mode`` reaches the reset
bypass of the four ``reset_sync`` units. Both ports are constants in both
modes, so no path from them is ever timed.

The block therefore leaves three things untimed. Hold is not checked at the
reset ports or on the five crossings of the event FIFO, whose setup is
bounded by a ``set_max_delay`` that ignores clock latency. ``scan_en`` and
``test_mode`` are not timed at all. No other endpoint is unconstrained in
either mode (sign-off ``constrained`` check of run R12).

10. Scan
========

The design has 16 chains, none of which crosses a clock domain. They are listed
below with their estimated lengths.

=========  ===========  =====================  ============================
Chains     Clock        Flops per chain        Ports
=========  ===========  =====================  ============================
0 to 14    ``clk``      about 880              ``scan_in[14:0]``,
                                               ``scan_out[14:0]``
15         ``clk_ras``  about 100              ``scan_in[15]``,
                                               ``scan_out[15]``
=========  ===========  =====================  ============================

One load of the ``clk`` chains takes about 8.8 us at the 100 MHz shift clock.
Chains are stitched in placement order. No chain ends on the first stage of a
synchronizer, to avoid shifting a value that may be metastable straight to a
scan output. The kit's platform settings mark the scan flops and clock gates
as don't-use. The flow lifts that for ``SDFH*`` and ``ICG*`` only, because
scan replacement and ``clock_gate`` need them. The SRAMs are not in the
chains.

11. Verification
================

The testbench is written from the interface specification, and its runs are
selected by the plusarg ``test``. They are listed below.

=====================  ==========================================================
Run                    What it exercises
=====================  ==========================================================
``workload``           throughput at the load of section 5.1 with four
                       patterns of declines in request order (section 11.1)
                       and six windows at other response orders, stash
                       latency figure, activity for power
``long_rtt``           round trip above the limit, admission falling back
                       without loss, every entry held
``credits``            stash credits and link credits run out and return
``declines``           half the stashes declined at a round trip of 120 to 260
                       cycles, retry order, retries placed out of line order,
                       finding the retry table full, every entry held
``completions``        records on the same edge as a line and in bubbles,
                       release order, the retire head behind the wrap
``ecc``                single and double errors in data, check and metadata
                       words of declined lines
``unexpected``         duplicate, late, wrong-opcode and wrong-source responses
``config``             configuration packets between lines of the same queue and
                       core, node changes with stashes outstanding
``core_reset``         ``rst_n`` alone in mid-traffic, with old responses after
                       release and an access in the first cycle after it
``ras_reset``          ``rst_ras_n`` alone, in each cycle of an event's transfer
``both_resets``        both resets at the minimum length from a random state
``directed``           two writes to one line address within the DMA's rule,
                       records with no lines, the protocol models'
                       counterexamples, the retirement and retry cases and the
                       cases of the retry table
=====================  ==========================================================

The reference model keeps one state for each entry and retires the entries
in assignment order. A line may be accepted into an entry only after the
entry's previous line has retired. A retry sampled at edge ``x`` takes the
lowest free place of the model's retry table, whatever the order of its
line, and its entry is then finished at ``x``. The model takes the number of
places from ``RETRY_TABLE`` in the RTL package. A place freed by a write
complete sampled at edge ``w`` is free for a retry sampled at ``w`` + 1 or
later, which is the first retry whose write into the tracker reads the
freed place (section 3.3). A retry that finds every place taken waits in
its entry for its write complete. A line whose metadata word is
uncorrectable is taken as finished at its decline, which is the earliest
edge that its retry slot can reach.

A response whose transaction ID is that of a placed retry still waiting is
checked against the retry alone, and every other response against its entry
with the three reasons of section 6 of the interface specification. The
reason of an unexpected response must match the one in its
``UNEXPECTED_RESPONSE`` event. A line is done once it has retired and its
placed retry, if any, has completed. A record may leave only after the lines
of its tag are done, and a record slot may be refilled only once its record
could leave. The mesh model holds an injected response until it has one
reading. This excludes the two entries after the newest one, an entry whose
newest line was accepted less than 9 edges before, an entry declined more
than 2 edges before and not yet retried, and a transaction whose retry was
sent or completed within the last 2 edges.

Two checks hold admission and retirement to the edges of section 5.3. In the
``workload``, ``long_rtt``, ``declines`` and ``completions`` runs and in
the directed cases that fill the buffer behind a retry, an entry retired
while all 256 entries are held must let the next offered line in 6 edges
after the response or retry that finished it. The ``long_rtt`` and ``declines`` runs
fail if this case never occurs. Until a line is accepted, every edge that
withholds an offered line must carry a bubble, which the mesh samples 6 edges
later, or find no link credit, counting the credits sampled up to 4 edges
before. It may also find every entry still held, as retired up to 6 edges
before. Only the first retired entry is needed at once, so a count that is
late only for later entries passes this check. The ``declines`` run also
fails unless some retry takes a place while a newer line waits in the
table, and some retry finds the table full.

After the four patterns of section 11.1, the ``workload`` run measures six
more windows, in which the mesh answers the oldest request first. Each
starts from a core reset and the quiet time, after which the NODE entry,
HOME entries 0 to 3, CORE entries 0 to 3 with a credit limit of 63 and QUEUE
entries 0 to 3 are written, so that queue ``q`` stashes to core ``q``. The
DMA offers a line in every cycle, in 1 KB messages that are each followed by
their completion record. Each message goes to a random queue from 0 to 3,
other than the queues of the two messages before it. No core then holds
more than 48 credits, and every line is stashed. With the queue drawn freely
from the four, cores reached their limit and 519 lines of the newest-first
window went home as writes. The mesh grants 15 request credits and returns
each exactly 5 cycles after it samples a flit. The declines and the response
delays of the six windows are listed below, the delay counted from the
mesh's sample of a request to the block's sample of the response.

=====================  ==================================  ============================================
Window                 Stashes declined                    Response delay
=====================  ==================================  ============================================
newest first           1st to 7th of every 140             STASH_ACCEPT 100 cycles, WRITE_COMPLETE of a
                                                           retry 130 cycles, STASH_DECLINE of the
                                                           ``i``-th declined stash of a run (``i``
                                                           from 0) 130 - 3\ ``i`` cycles
random                 1st to 7th of every 140             every response at a random time from 115
                                                           to 130 cycles
quick, 17 per 340      1st to 17th of every 340            STASH_ACCEPT 10 cycles, STASH_DECLINE and
                                                           WRITE_COMPLETE of a retry 130 cycles
quick, 16+18 per 340   1st to 16th and 34th of every 340   as in the window above
quick, 19 per 380      1st to 19th of every 380            as in the window above
quick, 18+18 per 380   1st to 18th and 36th of every 380   as in the window above
=====================  ==================================  ============================================

The mesh sends one response per cycle, and the one with the oldest request
first when several are due. A response can therefore leave after its due
cycle, but never more than 130 cycles after its request. In the
newest-first run each decline has an older request than the accepts that
fall due with it, so the declines of a run reach the block newest first.
This holds for runs of up to 10 declines, because an accept takes 30
cycles less than the first decline of a run, and each later decline 3
cycles less than the one before it.

With quick responses an accepted line retires soon after its request, and
the retire head waits only for declined lines. A run of more declines than
the retry table has places then finds the table full, and the retry that
finds no place waits in its entry as ``WAIT_WRITE`` until its own write
complete, which holds the retire head for a second round trip. The windows
at 16+18 per 340 and 18+18 per 380 decline the stash 18 after the last
decline of a run, so its retry is sent while the run's retries still hold
their places. The windows at 19 per 380 and 18+18 per 380 keep 19 retries
in flight, one more than a table of 18 places holds. Every quick window
declines exactly 5% of the stashes.

Each window is measured over 20,000 cycles after a warm-up of 3,000 cycles
and must reach 400 Gb/s. It fails on the checks of section 11.1, except
that a response may leave after its due cycle. It also fails if a response
is sampled more than 130 cycles after its request, or if, in the
newest-first order with runs of up to 10 declines and no extra decline, the
declines of a run arrive in any other order. The throughput figure is the
lowest of the ten windows. Each window also reports the shortest and
longest delay of each response opcode. In the quick windows every
STASH_DECLINE and every WRITE_COMPLETE of a retry is sampled exactly 130
cycles after its request, and the STASH_ACCEPTs from 10 to 27 cycles after,
the later ones waiting behind older responses due in the same cycle. The
run of ``+test=workload +seed=1`` on the RTL of f03a9c0 gives the results
below.

=================================  ==============
Window                             Throughput
=================================  ==============
spread                             402.7 Gb/s
in pairs                           402.7 Gb/s
in runs of 8                       402.8 Gb/s
in runs of 16                      402.6 Gb/s
runs of 7 per 140, newest first    402.8 Gb/s
runs of 7 per 140, 115 to 130      402.8 Gb/s
runs of 17 per 340, quick          402.9 Gb/s
runs of 16+18 per 340, quick       402.8 Gb/s
runs of 19 per 380, quick          402.6 Gb/s
runs of 18+18 per 380, quick       402.6 Gb/s
=================================  ==============

The throughput check of the quick windows fails with fewer places. With
``RETRY_TABLE`` at 18 the windows at 19 per 380 and 18+18 per 380 gave
398.25 and 398.90 Gb/s and the bench failed, and with 16 places the windows
at 17 per 340 and 16+18 per 340 gave 395.9 and 396.3 Gb/s. The check of the
decline count, which counts the extra decline,
was seen to fail in a copy of the bench that expected the run alone (``884
of 17691 stashes declined, not 16 of 340``). An extra decline that falls
outside its period is refused, as a run with ``+decline_extra=330`` at 16 per
340 showed.

The plusargs ``decline_run`` and ``decline_period`` select one pattern in
place of the ten, ``decline_extra`` adds one decline that many stashes
after the last decline of each run (the pattern is then written as 16+18
per 340), and ``decline_order`` selects its response order (``request``,
``newest``, ``random`` or ``quick``, ``request`` by default). In the quick
order ``decline_extra2`` adds a second decline that many stashes after the
first extra one (written 19+1+1 per 420), and ``accept_trip``,
``decline_trip`` and ``write_trip`` set the delays of the three responses,
each from 1 to 130 cycles. The ceiling check then follows the pattern's own
decline rate. ``make
workload-patterns`` also runs the newest-first order at runs of 7, 8, 9,
10, 16 and 32, the random order at runs of 7 and 16 and the quick order at
runs of 17 to 22, 24, 32 and 33, each in every 20 times as many stashes,
and the quick order at 16+3, 16+18 and 16+55 per 340 and 18+18 per 380. It
runs every pattern and fails at the end if any is below 400 Gb/s or the
bench failed. The newest-first and random checks were seen to fail on the
RTL of 866f895, before a retry could take any free place, with the figures
below.

=================  ===========================  ===========================
Runs of declines   newest first                 115 to 130 cycles
=================  ===========================  ===========================
7 per 140          390.7 Gb/s (fails)           397.9 Gb/s (fails)
8 per 160          394.8 Gb/s (fails)
9 per 180          398.0 Gb/s (fails)
10 per 200         399.8 Gb/s (fails)
16 per 320         401.6 Gb/s                   402.8 Gb/s
32 per 640         402.8 Gb/s
=================  ===========================  ===========================

The quick patterns of ``make workload-patterns`` on the RTL of 9a0a0ed
gave the figures below, with the most entries held in each window. Every
pattern of the target passes there, the request-order, newest-first and
random ones at 402.5 to 402.8 Gb/s.

=================  ==============  ==============
Declines           Throughput      Entries held
=================  ==============  ==============
17 per 340         402.9 Gb/s      138
18 per 360         402.6 Gb/s      138
19 per 380         402.6 Gb/s      138
20 per 400         402.8 Gb/s      137
21 per 420         403.0 Gb/s      138
22 per 440         402.6 Gb/s      138
24 per 480         402.7 Gb/s      137
32 per 640         402.4 Gb/s      242
33 per 660         402.4 Gb/s      241
16+3 per 340       402.8 Gb/s      138
16+18 per 340      402.8 Gb/s      136
16+55 per 340      402.6 Gb/s      128
18+18 per 380      402.6 Gb/s      138
=================  ==============  ==============

Only the runs of 32 and 33 find the table of 24 places full, and they hold
up to 242 entries. With 18 places the runs of 19 per 380, 20 per 400 and
18+18 per 380 failed (398.2, 399.95 and 398.9 Gb/s), and with 20 places
runs of 21 per 420 placed 40 or more stashes into their period missed 400
Gb/s in the window (399.75 to 399.997 Gb/s, run T10).

``make workload-sweep`` runs the pattern lists of tests/cases/workload_sweep,
which make_lists.sh generates, in the quick order: runs of 17 to 40
declines in every 20 times the run's length, runs of 16 to 26 with one or
two more declines 1 to 120 stashes later, runs of 21 placed across their
period (offsets.txt) and the runs of 25 of section 5.3 (places24.txt), with
accepts at 1 to 130 cycles and declines and write completes at 60 to 130
cycles. Each pattern must reach 400 Gb/s, and its line also gives the
retries that found the table full and the most entries held. On the RTL of
9a0a0ed all 743 patterns pass, the lowest at 402.26 Gb/s (33 per 660 with
every response at 130 cycles). The table is found full in 138 of them, and
no window holds more than 250 entries.

The mesh model also fails a run that sends a response once its entry has
been reused twice, counted as the acceptance of the line 512 after the
response's own (interface section 12). A bench copy whose ``long_rtt`` run
used round trips of 400 to 450 cycles failed this check. The ``long_rtt``
run itself failed on the RTL of cea7877, whose places counted their age
from ``sent_tail``: the write complete of the retry of line 258 was sent
with 770 lines accepted, within the rule, the age had wrapped, and records
16 and 17 left before it. It passes on the RTL that counts the age back
from the newest line sent.

The search of the retire head is timed at every position behind the wrap.
The ``completions`` run holds the retire head at entry 255, with a plain
write whose write complete is withheld, while the first unfinished entry
lies behind the wrap, at each entry from 0 to 254 in turn. The record behind
the entry before it takes the bubble of the edge at which a line could first
take the freed entry, and the mesh must sample it exactly 12 edges after the
head line's response. A record held only by a placed retry must also be
sampled exactly 12 edges after the retry's write complete. The place is
freed 2 edges after the write complete is sampled, as an entry is finished
after its response, and the oldest line of the table reaches ``cpl_queue``
3 edges later, as the retire count does.

The directed cases of the retry table are listed below.

==========================  ====================================================
Case                        What is checked
==========================  ====================================================
retry at the retire head    A declined line at the retire head in each entry in
                            turn, so that a retry of every transaction ID takes
                            a place. The record behind it leaves 12 edges
                            after the write complete.
placed retry, entry reused  Entry 0 takes a new stash while the retry of its
                            older line waits in the table. Responses with the
                            older transaction ID and the wrong opcode or source
                            are dropped with reasons 2 and 3, and responses
                            with the newer one are read against the entry.
                            Once the retry completes, its record leaves 12
                            edges later and the older ID gives reason 1.
placed retry frees its      With every entry held behind a declined head line,
entry                       the next line must be accepted exactly 6 edges
                            after the retry, and the record behind the head
                            line must wait for the write complete.
retry table full            Retries take every place, and one more waits in
                            its entry at the retire head. The line for that
                            entry must be accepted exactly 6 edges after its
                            write complete, and the record must wait for the
                            oldest placed retry.
retries out of line order   With every entry held, the head line's decline is
                            held while 1, 3 and then ``RETRY_TABLE`` - 1
                            retries of newer lines take places. Its own retry
                            must still take a place, and the line for its
                            entry must be accepted exactly 6 edges after that
                            retry. The record behind the head line leaves 12
                            edges after the head's write complete, while the
                            newer retries still hold the next record.
place freed anywhere        With every place taken and every entry held, the
                            write complete of place ``p`` is sampled at edge
                            ``w`` and the next retry at ``w`` + (``p`` mod 5),
                            for each place in turn. The retry must take
                            the freed place from ``w`` + 1 on, and the line for
                            its entry must be accepted exactly 6 edges after
                            its entry is finished.
oldest retry at each place  The oldest waiting retry stands at each place,
                            with older retries completed below it and
                            two newer retries waiting in the lowest free
                            places. Its record must leave exactly 12 edges
                            after its write complete, and the record behind
                            the newer retries must wait for both of them.
declines without link       The mesh holds every request credit while eight
credits                     stashes are declined, so all eight wait for their
                            retries at once. Once the credits return, the
                            retries must leave in line order on consecutive
                            edges, each once and to the home node, and every
                            record must wait for the lines before it.
==========================  ====================================================

The ordering and replay rules of sections 3.3 and 3.4 are model-checked in
Murphi by two models run by ``make model``. ``model/stash_messages.m`` checks
the messages between an entry, the mesh and the retire head.
``model/stash_pipeline.m`` checks the pipeline cycle by cycle with its tables
and only the stalls and bypasses stated here. Their runs, reductions and
broken copies are recorded in doc/protocol_models.rst.

The sign-off configuration of the level includes the locked limits. The
bench's workload run gives the throughput and stash latency figures that the
limits hold as goals. The project's own scripts measure the scan shift through
every chain, a four-state simulation in which no control output is unknown
after reset, the SLVT share, clock wire by layer, skew and insertion delay,
the clock-tree slew at every tree pin in every corner and mode, and the
floorplan against section 6.

11.1 Workload run
-----------------

The workload run measures the throughput at the load of section 5.1. The DMA
offers a line in every cycle, in 1 KB messages that are each followed by
their completion record. Each message goes to a random queue from 0 to 7,
other than the queues of the three messages before it. Queue ``q`` stashes
to core ``q`` with a credit limit of 63. No core then holds more than 48
credits, and every line is stashed. The mesh model grants 15 request credits
and returns each exactly 5 cycles after it samples a flit. It answers every
request, the write of each retry included, with one response per cycle in
request order, and the block samples each response exactly 130 cycles after
the mesh sampled the request.

Exactly 5% of the stashes are declined, in the four patterns below, which
follow each other in one run. Each pattern is measured in a window of 15,000
cycles after a warm-up of 3,000 cycles.

=================  ===================================
Pattern            Stashes declined
=================  ===================================
spread             the 1st of every 20
in pairs           the 1st and 2nd of every 40
in runs of 8       the 1st to 8th of every 160
in runs of 16      the 1st to 16th of every 320
=================  ===================================

Runs of 8 were the worst pattern while a declined line held its entry until
it retired (394.8 Gb/s). Each window must reach 400 Gb/s. A window also fails if a line goes home as
a write, a response or credit is late, the DMA leaves a cycle without a line,
or the declines depart from the pattern. It fails as well above the ceiling
of section 5.1, with an allowance of one run of retries and one record at
the window's edges.

``make workload-patterns`` runs the workload outside CI at one pattern each
for runs of 4, 6, 7, 8, 9, 10, 12 and 32 declines in every 20 times as many
stashes in request order, and at the response orders given above, each
required to reach 400 Gb/s.
