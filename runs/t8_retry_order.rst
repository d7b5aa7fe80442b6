.. ===========================================================================
.. t8_retry_order.rst : retry table against declines out of line order
.. ===========================================================================

=======================================================
Run T8: retry table against declines out of line order
=======================================================

1. What ran
===========

The retry table of 866f895 was a ring in line order. A retry took a place
only if its line was newer than that of the last retry placed, or if no
place lay between the head and the tail, so that the oldest waiting line
was always the first place from the head. The interface puts no order on
responses, and when the declines of a run reach the block newest first,
only the newest retry of the run found a place. The others waited in their
entries as ``WAIT_WRITE`` for 2R + 21 cycles, which is the hold that the
table had been built to remove. The bench's workload run was given two
response orders at the mesh limits (doc/spec.rst section 11), and each was
run on the RTL of 866f895 and on the mended RTL, ``+test=workload
+seed=1``.

2. Mend (d57a35d)
=================

A sent retry now takes the lowest free place, whatever the order of its
line, and only a retry that finds all 16 places taken waits in its entry.
The places no longer stand in line order, so the oldest waiting line is
found by a tree of comparisons of line numbers by their difference over
the 16 places. Its first stage registers the oldest line of each group of
four places and its second the oldest of the four, and cpl_queue registers
the result once more. A line taken into the table at edge ``x`` therefore
holds the lines done back from ``x`` + 3, the edge at which the retire count
that passes it reaches cpl_queue, and a record held by a placed retry
leaves 12 edges after its write complete instead of 11. The ring's head,
tail and last-line registers and its find-first from the head are gone.

Letting every retry take a place without a new search for the oldest line
was not tried, since the first place from the head is then no longer the
oldest line and a record can leave before the write complete of a line it
covers. A search that visits one place per cycle would have cost less
logic but would have made the record release late by up to 32 cycles and
variable.

Synthesis and the flow's core sizing gave the figures below. The tree costs
about as much as the ring logic it replaces, so the netlist still fits the
core of R18's netlist inside the 1% tolerance of the floorplan check::

   866f895   17,837.5 um2 (synthesis)   [INFO FLW-0902] Core sizing: 14163 scan flops, cells 10472.9 um2
   d57a35d   17,833.0 um2 (synthesis)   [INFO FLW-0902] Core sizing: 14193 scan flops, cells 10470.5 um2

   [INFO FLW-0903] Core 409.320 x 99.090 um at 46.97%, die 414.720 x 103.680 um (4.000:1)

3. Results
==========

The workload windows at the mesh limits (15 credits returned in 5 cycles,
no response later than 130 cycles, 5% declined, 1 KB messages offered in
every cycle) gave the figures below.

====================================  ==================  ==================
Window                                866f895             d57a35d
====================================  ==================  ==================
runs of 7 per 140, newest first       390.7 Gb/s (fails)  402.8 Gb/s
runs of 7 per 140, 115 to 130 cycles  398.0 Gb/s (fails)  402.8 Gb/s
spread, pairs, runs of 8 and 16       402.6 to 402.8      402.6 to 402.8
====================================  ==================  ==================

``make workload-patterns`` passed all 16 patterns on d57a35d, at 402.5 to
402.8 Gb/s. On 866f895 the newest-first order gave 394.8, 398.0 and 399.8
Gb/s at runs of 8, 9 and 10. The bench (16 runs), coverage (100% lines,
98.3% branches), mutants (29 of 30 and 17 of 20), ``make formal`` (4
proofs) and both protocol models (786,952 and 174,577 states, no error,
with every broken copy failing) passed on the mended RTL.

4. Open
=======

- A run of more than 16 declines whose retries are in flight together
  still finds the table full, and the retries beyond the 16th wait in their
  entries. Runs of 32 in every 640 stashes gave 402.5 Gb/s in request
  order, and no longer run was measured.
- The oldest line reaches cpl_queue at the same edge as the retire count
  that passes it. A register added on that path by a later timing repair
  must be matched on the retire count's path.
- The netlist fills the fixed core to 46.97%, 0.03% inside the floorplan
  check's tolerance, so any further growth of the RTL needs the outline
  revisited.
