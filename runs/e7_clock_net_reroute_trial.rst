.. ===========================================================================
.. e7_clock_net_reroute_trial.rst : one clock net routed again after repair
.. ===========================================================================

=================================================
Trial E7: the missing tap net of R17 routed alone
=================================================

1. Cause
========

R17's only clock slew miss was clk_tap_4_4_net, whose wire the second
repair round had moved partly from M6 and M7 to M2 to M5 (50.0 ps at SS at
clk_leaf_183/A). Before the repair rounds the net was within the limit.

2. What ran
===========

Commit 47591a2 let the net repair stage (flow/eco_net.tcl) also route
again, alone, every clock net with a pin over 45 ps, after widening the
trunk's guides on M6 and M7. R17's clone was pulled to it and ``make
signoff`` went on from that stage at 10 threads::

   [INFO FLW-0959] clk_tap_4_4_net: 50.6 ps at clk_leaf_183/A
   [INFO FLW-0943] Trunk guides: 0 runs moved to M6 and M7, 6316 guides widened by 2 gcells
   [INFO FLW-0958] Net repair: 0 drivers resized, 1 nets routed again

Detailed routing ended with no violation. The clock tree check on the new
final database is compared below with R17's.

===============================  =====================  =====================
Figure                           R17                    E7
===============================  =====================  =====================
clk_tap_4_4_net on M6 and M7     8.9 and 6.7 um         4.5 and 5.7 um
clk_tap_4_4_net on M2 to M5      26.7 um                33.4 um
tree pins over 45 ps, SS         3 (50.0 ps)            4 (55.8 ps)
tree pins over 45 ps, FF         3 (50.6 ps)            4 (57.6 ps)
insertion delay and skew, SS     343.7 and 42.0 ps      343.7 and 42.0 ps
===============================  =====================  =====================

3. Outcome
==========

With every other wire fixed, the router took the net further below M6, in
the crowded band along the spine in column 4, although its guides were on
M6 and M7. The change was reverted (6fc7e18), the sign-off of the trial was
stopped before its verdict, and release 1.1 stays R17's database. The tap
net needs a place on M6 that the spine and the supply straps leave free,
which the clock stage would have to plan before routing.
