.. ===========================================================================
.. t9_retry_table_size.rst : retry table size against the outline
.. ===========================================================================

==============================================
Run T9: retry table size against the outline
==============================================

1. What ran
===========

On the RTL of d57a35d a retry that found all 16 places of the retry table
taken waited in its entry for its own write complete, 2R + 21 cycles after
its accept. With accepts answered within a few cycles, the 256 entries
filled during that hold and the request channel then stood idle. The
bench's quick-response windows (doc/spec.rst section 11) gave 395.9 Gb/s
with the 1st to 17th of every 340 stashes declined and 396.3 Gb/s with a
run of 16 and one more decline 18 stashes later, and ``make
workload-patterns`` gave 395.8 to 399.95 Gb/s for runs of 17 to 20 and for
16 with one more at 3 to 55 stashes.

A larger table is the mend, but the outline is fixed by the locked die
area, and the netlist of d57a35d already filled it to 46.97% against the
floorplan check's limit of 47% (1% over the 46% target). Each place kept a
9-bit transaction ID, a 7-bit node and a 12-bit line number. The line
number was dropped, because it follows from the transaction ID: the
number of lines first sent after the place's own line is the distance of
its transaction ID from that of the newest line sent. Trial syntheses of
the flow (``make floorplan`` in clean clones, 2 to 4 threads) then gave the
utilizations below, read from ``[INFO FLW-0902]`` and ``[INFO FLW-0903]``
of ``2_1_floorplan.log``.

2. Results
==========

The first set counted the age from ``sent_tail`` (the form of cea7877), the
second from the newest line sent (``sent_tail`` - 1, the form of d8a1012),
the third with two equivalent ways of writing the same comparison.

======  ==========================================  ===========  ============
Places  Form                                        Cells (um2)  Utilization
======  ==========================================  ===========  ============
16      line number kept (d57a35d, run R20)         10,470.5     46.97%
17      age from sent_tail                          10,387.0     46.76%
18      age from sent_tail                          10,513.9     47.07%
20      age from sent_tail (cea7877)                10,432.5     46.87%
21      age from sent_tail                          10,577.1     47.23%
22      age from sent_tail                          10,623.4     47.34%
24      age from sent_tail                          10,564.2     47.20%
17      age from the newest line                    10,454.7     46.93%
18      age from the newest line (d8a1012)          10,461.4     46.94%
19      age from the newest line                    10,542.0     47.14%
20      age from the newest line                    10,557.7     47.18%
20      age as sent_tail + ~txn                     10,548.9     47.16%
20      ages replaced by a lap bit per place        10,551.6     47.17%
19      ages replaced by a lap bit per place        10,497.4     47.03%
======  ==========================================  ===========  ============

The cell area moves by about 100 um2 between syntheses of RTL that differs
by a few gates, which is as much as four places cost, so the sizes cannot
be ranked finer than that. A straight line through the first set gives
about 25 um2 a place.

3. Outcome
==========

Run R21a started on cea7877 (20 places, age from ``sent_tail``) and was
stopped during global routing, because the bench's ``long_rtt`` run failed
on that RTL. The write complete of the retry of line 258 came back with 770
lines accepted, which interface section 12 allows, but the age counted the
line itself, reached 512 and wrapped, and records 16 and 17 left before the
write complete. Counting from the newest line sent gives 511 lines of room,
which is exactly what the rule allows. In that form 20 and 19 places did
not fit, so d8a1012 has 18 places. A table that never fills at the mesh
limits would need 131 places, about 2,800 um2 more than 18, which the
outline cannot hold. Patterns that keep more than 18 retries in flight
together are therefore not mended.
