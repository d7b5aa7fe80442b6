.. ===========================================================================
.. t6_clustered_declines.rst : throughput with declines that come together
.. ===========================================================================

===================================================
Run T6: throughput with declines that come together
===================================================

1. What ran
===========

The workload run of the testbench was set to the required load (section
11.1 of the specification): 1 KB messages offered in every cycle, every line
stashed, 15 request credits returned 5 cycles after each flit, every
response sampled 130 cycles after its request, and 5% of the stashes
declined spread out, in pairs and in runs of 16. The earlier run drew a
fifth of its lines from queues that do not stash, declined one in 20
stashes rather than lines, and set round trips of 85 to 115 cycles, so its
407.8 Gb/s did not measure that load.

The run was built by ``signoff run ... --only bench`` and run on each RTL
commit below. The causes were read from traces of the request and response
flits, the bookings and the free-entry count in a scratch copy of the bench
with hierarchical probes, which was not committed. The other decline patterns
are those of ``make workload-patterns`` on 7c3058e.

2. Causes and fixes
===================

On 15c187d the retry search discarded three results after each booking, and
the next candidate then passed through the two booking registers of
``tx_sched``, so retries left at most one every 7 cycles. The last of a run
of k declines held the retire head about 7(k - 1) cycles past the budget of
one decline. b58b37c keeps a registered copy of the declined bits in
``retry``, masks the last two bookings, searches both outcomes of the current
booking in one cycle and gives ``tx_sched`` the number of waiting retries,
which books one bubble for each. The trace showed 16 retries in 16
consecutive cycles.

With that, runs of 16 reached 396.0 Gb/s. While a run holds the head, the
completion records behind it cannot be released, the lines take their slots
and fill the buffer before the run's first entry is free. In the 280 slots
from a run's first line to the stall, 256 went to lines, 16 to retries and
only 8 to records, against 16 on average, and about 6 request slots a run
went idle. Each cycle taken off the hold saves about one of them, so the
loop was shortened:

- dc58048 books a decline from its response check and hands the declined
  entry to the search one edge after the check, so the retry is sampled by
  the mesh 9 cycles after the decline instead of 12.
- 7c3058e starts the retire search in every cycle instead of every other
  one, and admission and ``cpl_queue`` take the retired count from
  ``retire``'s registers without a further register.

An entry is now reused 2R + 21 cycles after its accept, where R17's RTL took
2R + 25 (the budget table of the specification gave 2R + 26).

3. Results
==========

The workload run gave the figures below, in Gb/s, each over a window of
15,000 cycles after 3,000 cycles of warm-up. Seeds 1 to 4 gave the same
figures on the first three commits.

=========  ======  ========  =============  ==========  ===========
RTL        spread  in pairs  in runs of 16  figure      bench
=========  ======  ========  =============  ==========  ===========
15c187d    400.5   394.4     314.1          314.1       BENCH FAIL
b58b37c    400.5   401.4     396.0          396.0       BENCH FAIL
dc58048    402.7   402.7     399.2          399.2       BENCH FAIL
7c3058e    402.7   402.7     401.4          401.4       BENCH PASS
=========  ======  ========  =============  ==========  ===========

``make workload-patterns`` on 7c3058e, with k declines in a row in every 20k
stashes::

   NOTE  declines in runs of 4 per 80: 402.8 Gb/s, 13487 lines in 15000 cycles
   NOTE  declines in runs of 7 per 140: 391.1 Gb/s, 13096 lines in 15000 cycles
   NOTE  declines in runs of 8 per 160: 394.8 Gb/s, 13219 lines in 15000 cycles
   NOTE  declines in runs of 9 per 180: 397.7 Gb/s, 13316 lines in 15000 cycles
   NOTE  declines in runs of 10 per 200: 400.0 Gb/s, 13393 lines in 15000 cycles
   NOTE  declines in runs of 12 per 240: 402.8 Gb/s, 13485 lines in 15000 cycles
   NOTE  declines in runs of 32 per 640: 402.5 Gb/s, 13476 lines in 15000 cycles

The runs of 6 (402.8 Gb/s), 5 (402.6), 11 (402.2) and 14 (400.7) also pass.
``make workload-patterns`` on ac097fd, with the RTL of 8fa02a2 and the
retirement timing checks in the bench, gave the same figures.
The signoff bench check on 7c3058e gave bench_throughput_gbps 401.4 and
bench_cycles 55,450, and the twelve bench runs, coverage and the mutants
draw passed.

4. Open
=======

Runs of 7 to 9 declines miss 400 Gb/s. Their period lies between half the
hold and the hold, so the head never moves freely and each held entry sees
the bubbles of one run of retries and one group of records only (section 5.3
of the specification). Reaching 400 Gb/s there needs about 10 cycles less
hold or more entries, which this change does not give. The miss stands in
signoff/pending as ``workload_patterns``. The workload run's patterns were
fixed before the RTL changes, and the other patterns were run after them.
