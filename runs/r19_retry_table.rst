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

4. Net repair and sign-off
==========================

With every signal net routed again, detailed routing ended with no
violation in seven passes. The final stage and ``signoff run`` followed,
which missed on timing and on slew::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _077731_/A 0.09535 ns (at most 0.07), place80758/A 0.08164 ns (at most 0.07)
         fail slew/func/FF: 2 pins over; worst _077731_/A 0.09365 ns (at most 0.07), place80758/A 0.0797 ns (at most 0.07)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.001773 ns (at least 0), u_tracker.decline_entry[3]$_DFF_P_/QN to u_retry.candidate_entry[0]$_DFF_P_/D; 1 of 30724 endpoints miss

The slew pins are the loads of two of the three resized buffers, so the
larger drivers did not mend them. ``_077731_`` (INVx2) stands 32 um east of
its driver ``place81413``, now BUFx24, and its slew is set by the wire that
the router lays between them. The setup miss is on the retry search path
that the clock stage had repaired, 1.8 ps short after the full routing
moved the wires that the threshold swaps had been judged on. Design, equiv,
bench, coverage, lvs, crossings, power, macros, parasitics, corners,
gatesim, ir, drc, mutants, rtl, constrained, clocks, exceptions, sdc,
routing, goals and faults passed::

   SIGNOFF FAIL stash_engine (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

The project's own checks passed on the SLVT share, the four-state reset,
the scan shift through all 16 chains and the floorplan, and missed on the
clock tree and the trunk layers::

   clk       14109  18018      55.3      7     41.4     345.6     (slow/func)
   clk       14109  18018      55.6      7     66.3     254.7     (fast/func)
   FAIL clock_slew clk: 7 tree pins over 45 ps, worst 55.3 ps at clk_leaf_154/A
   FAIL trunk_layer: 404.02 um of trunk wire below M6 away from pins (21.78 on M2, 166.51 on M3,
        91.00 on M4, 124.73 on M5), most on clk_rib_6_2 (10.08 um on M3)
   PASS slvt_share: 11.06% of 110890 instances, limit 28%

The figures are listed below against R18. ``--record`` wrote R19's figures
into the clone's runs/signoff.csv, which is not committed, since the run
failed sign-off.

=================================  ================  ================
Figure                             R18               R19
=================================  ================  ================
RTL                                8fa02a2           866f895
synthesized cells (sign-off)       66,981            69,680
cells after routing                106,378           110,890
setup, SS                          +2.4 ps           -1.8 ps
hold, worst corner                 +2.5 ps           +0.6 ps
data slew pins over 70 ps          0                 3 at SS (95.4 ps)
tree pins over 45 ps, SS and FF    0 and 1           7 and 7 (55.6 ps)
insertion delay, SS and FF         346.7, 262.7 ps   345.6, 254.7 ps
skew, SS and FF                    39.6, 71.8 ps     41.4, 66.3 ps
trunk wire below M6 off pins       328.31 um         404.02 um
power, test=workload at TT         101.95 mW         103.16 mW
wire                               844,587 um        887,020 um
SLVT share                         10.29%            11.06%
workload figure                    401.4 Gb/s        402.6 Gb/s
sign-off                           PASS, 28          FAIL, 26 passed
=================================  ================  ================

The clock tree and the trunk wire came out worse than in R18 after the
third full routing of the signal nets, which moves the leaf and tap wires
too. The picture runs/pictures/r19_layout.png shows the routed block and
runs/pictures/r19_clock_routed.png its clock wiring.

5. Open
=======

- The two slew misses need the wire between driver and load shortened or
  split by a buffer, and the setup miss a swap or resize, both on the routed
  database in a scripted stage, followed by sign-off again. Neither was run.
- Clock slew at 7 tree pins (55.6 ps) and 404.02 um of trunk wire below M6,
  both worse than R18's.
- The cause of DRT-1231 in the routing that keeps the other wires was not
  found.
