.. ===========================================================================
.. t7_retry_table.rst : retry table against runs of 7 to 9 declines
.. ===========================================================================

=====================================================
Run T7: retry table against runs of 7 to 9 declines
=====================================================

1. What ran
===========

After run R18, declines in runs of 7 to 9 in every 140 to 180 stashes still
missed 400 Gb/s at the mesh limits (391.1, 394.8 and 397.7 Gb/s). A declined
line held its entry, and every entry behind it, for 2R + 21 cycles, and
with that period the bubbles that fell inside one hold (about 2.25 per
decline) were fewer than the 26 that 256 entries leave over 281 cycles.
Two forms of a fix were built and judged at synthesis and placement, each
from a clean clone with ``make place FLOW_CORES=12``. Throughput was
measured with the workload run of the bench at each pattern, as ``make
workload-patterns`` does, seed 1.

2. Two tracks per entry (R19a, e6ba329)
=======================================

The first form kept two tracker states per entry, one per generation bit
(512 tracks), released a buffer entry as soon as its line could no longer
be read for a retry, and retired lines in order over the tracks. The
bench's model for it gave 402.5 to 402.8 Gb/s at every pattern. Synthesis
grew by 18,340 cells, because each track needs its own node, state and
write decoding and the reads became 512-way selects::

   R18 (8fa02a2)    66,992 cells   17,485.4 um2   13,619 flops   277 clock gates
   R19a (e6ba329)   85,332 cells   19,797.4 um2   16,535 flops   789 clock gates

   [INFO FLW-0903] Core 436.212 x 105.570 um at 46.00%, die 440.640 x 110.160 um (4.000:1)

The die of 48,541 um2 breaks the locked die-area goal of 43,000 um2, so the
run was stopped in global placement and this form was dropped.

3. Retry table (R19b, 5881e63)
==============================

The second form keeps the 256-entry tracker and adds a table of 16 places.
A retry sent while a place is free takes it, holding its transaction ID,
home node and line number until its write complete, and its entry turns
``FINISHED`` at once. An entry is then held for R + 21 cycles rather than
2R + 21, and completion records wait for the oldest line in the table as
well as for the retire count (doc/spec.rst sections 3.3, 3.4 and 5.3). A
first build (fad3abc) kept the place fields in unpacked arrays, which
Yosys took for memories, and the flow's check stopped synthesis. The places
then got their own registers and became a ring in line order, so that the
oldest line is the first place taken from the head.

The netlist grew by 271 um2. Sized at 46% it would have given a die of
about 43,600 um2, so ``flow/size_core.tcl`` now keeps the core area of R18's
netlist, which gives the same outline::

   R19b (5881e63)   69,088 cells   17,756.0 um2   14,151 flops   293 clock gates

   [INFO FLW-0902] Core sizing: 14151 scan flops, cells 10390.5 um2, macros 8578.5 um2, 41237.0 um2 at the target
   [INFO FLW-0903] Core 409.320 x 99.090 um at 46.77%, die 414.720 x 103.680 um (4.000:1)

Global placement ended at -3.4 ps. After detailed placement the first three
paths were scan links and the fourth the known decoder path. The next was
new, the table's order check from the send record through three chained
subtractions into the take and the 256 entry states::

   WNS        -127.0 ps   (scan link u_cpl_queue.waiting_line[10] to u_steer.queue_core[72][4]/SI)
     -41.4  26  u_pend_buf.capture_data[91]$_DFF_P_/QN   u_tx_sched.mesh_req_flit[81]$_DFF_P_/D
     -26.6  28  u_tracker.event_txn[0][10]$_DFF_P_/QN    u_tracker.entry_state[619]$_SDFFE_PP0P_/D

866f895 registers the retry's line number from the first stage of the send
record, which is exact because the sent tail and the sent-line count step
together, and leaves one subtraction on the path. Run R19 builds that RTL.

4. Results
==========

The bench of 74287c3 (the model with the retry table) gave the figures
below at seed 1, with 15,000-cycle windows after 3,000 cycles of warm-up.
The first four rows are the workload run, whose worst pattern is FIGURE
throughput_gbps. The figures of 8fa02a2 are those of runs T6 and R18.

==============================  ==========  ==========  ===================
Declined stashes                8fa02a2     866f895     Most places in use
                                (Gb/s)      (Gb/s)
==============================  ==========  ==========  ===================
1 of every 20                   402.7       402.7       not counted
2 in a row of every 40          402.7       402.7       not counted
8 in a row of every 160         394.8       402.8       8
16 in a row of every 320        401.4       402.6       16
4 in a row of every 80          402.8       402.7       8
5 in a row of every 100         402.6       402.6       10
6 in a row of every 120         402.8       402.8       12
7 in a row of every 140         391.1       402.8       7
9 in a row of every 180         397.7       402.6       9
10 in a row of every 200        400.0       402.6       10
11 in a row of every 220        402.2       402.5       11
12 in a row of every 240        402.8       402.8       12
32 in a row of every 640        402.5       402.5       16
==============================  ==========  ==========  ===================

Runs of 32 fill the table, and 416 of their retries waited in their
entries. Those runs hold enough bubbles in one hold that the block still
reaches 402.5 Gb/s. The R18 column of runs of 8 comes from ``make
workload-patterns``, since the workload run had no such pattern then.

5. Open
=======

The place count needed rests on periodic patterns. A pattern that keeps
more than 16 retries waiting and recurs between half the hold and the hold
would again find entries held for 2R + 21 cycles. No such pattern at 5% was
found among those run, and none was searched for beyond them.
