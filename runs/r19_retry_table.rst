.. ===========================================================================
.. r19_retry_table.rst : complete run of the retry table RTL
.. ===========================================================================

==============================================
Run R19: complete run of the retry table RTL
==============================================

1. What ran
===========

R19 is ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=12 SIGNOFF_J=12`` in
a clean clone of 866f895 with its own HOME, from synthesis on. During the
run the clone was pulled to later commits that change the testbench, the
documents, the models and the release tag fault patch, none of them an
input of a flow stage. The versions of ``flow/eco_net.tcl`` of section 3
were copied into the clone for the net repair stage and its starts again.

2. Placement, clock tree and routing
====================================

The fixed outline held the netlist at 46.77%. Placement and the clock stage
gave::

   [INFO FLW-0951] Setup at SS after global placement: WNS 42.6 ps, TNS 0.0 ps, 90924 cells, 6.0% SLVT
   [INFO FLW-0951] Setup at SS after detailed placement: WNS -196.9 ps, TNS -375.9 ps, 95548 cells, 6.4% SLVT
   [INFO FLW-0962] Clock trunk: spine at y 27.44 um with 10 repeaters, 8 columns, 32 rib drivers, 210 taps, 1652 leaf drivers, 20 delay buffers

The first two paths after detailed placement were scan links. The third,
from ``u_tracker.decline_entry[2]`` to ``u_retry.candidate_entry[0]`` at
-48.1 ps, was mended by the clock stage's repair, which ended at +0.2 ps
with hold at its 5 ps margin. Global routing had no overflow (29.08% of the
resources, 1,075,135 um) and ended at +0.2 ps. Detailed routing ended with
no violation.

3. Repair
=========

The repair rounds and the swaps reported::

   [INFO FLW-0980] Round 1, before repair: setup -22.9 ps, hold -3.4 ps, 512 slew pins over
   [INFO FLW-0981] ECO round 1: 1940 cells added, 1747 resized or moved, 7065 nets changed
   [INFO FLW-0980] Round 1, after routing: setup -32.8 ps, hold 1.3 ps, 3 slew pins over
   [INFO FLW-0981] ECO round 2: 4557 cells added, 1169 resized or moved, 9892 nets changed
   [INFO FLW-0980] Round 2, after routing: setup -30.8 ps, hold 0.7 ps, 3 slew pins over
   [INFO FLW-0994] Threshold swaps: 3 drivers swapped, 3 slew misses left, setup -30.8 ps, hold 0.7 ps
   [INFO FLW-0997] Threshold swaps: 13 for setup, setup 2.4 ps, hold 0.7 ps after
   [INFO FLW-0952] Net repair: 3 slew misses, setup 2.4 ps, hold 0.7 ps before

The net repair stage resized the three buffer drivers to BUFx24 and routed
their six nets again, keeping every other wire. Its detailed routing then
stopped at 40% of its first pass::

   [ERROR DRT-1231] Pin u_tracker.g_target\[109\].u_gate.u_icg/CLK does not have access point

The clock gate stands at (338.9, 63.4) um, far from the three buffers, and
its clock pin is on ``clk_tap_6_37_net``, which was routed. Three changes
of ``flow/eco_net.tcl`` gave the same error at the same point: the fillers
placed after the routing, the trunk guides laid again before it, and no
incremental global routing at all. The stage now removes every signal wire
and routes each net again in its guides, as the repair rounds do, which
this database had passed twice.

4. Open
=======

- The net repair stage with the full routing, the final stage, sign-off and
  the project's own checks of R19. At the time of this record they had not
  run.
- The cause of DRT-1231 in the routing that keeps the other wires was not
  found.
