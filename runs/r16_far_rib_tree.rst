.. ===========================================================================
.. r16_far_rib_tree.rst : complete run with the tree of trial T3
.. ===========================================================================

==============================================
Run R16: complete run with the tree of trial T3
==============================================

1. What ran
===========

R16 is ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=7 SIGNOFF_J=7`` in a
clean clone of 24ecaaf with its own HOME, from synthesis on, since the stage
hashes had changed with 363200f. Its clock tree is that of trial T3: far
taps on a rib of their own, BUFx8 column drivers and four BUFx24 spine
repeaters with the last one a third of the way past column 6.

Its routed database before repair gave exactly T3b's clock figures (2 tree
pins over 45 ps at SS, 46.0 ps at clk_repeater_3/A, insertion delay
340.9 ps), so the flow repeated itself from synthesis.

2. Repair and sign-off
======================

The repair rounds and the threshold swaps reported the figures below, on
the flow's extraction::

   [INFO FLW-0980] Round 1, after routing: setup 0.8 ps, hold 1.7 ps, 1 slew pins over
   [INFO FLW-0980] Round 2, after routing: setup -5.2 ps, hold -0.4 ps, 1 slew pins over
   [INFO FLW-0995] Still over the slew limit: place65012/A
   [INFO FLW-0997] Threshold swaps: 2 for setup, setup 2.0 ps, hold -0.4 ps after

Sign-off failed on the two misses that the second reroute left::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place65012/A 0.09297 ns (at most 0.07)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000361 ns (at least 0), u_tracker.entry_state[734]$_SDFFE_PP0P_/QN
         to u_tracker.entry_state[738]$_SDFFE_PP0P_/SI; 1 of 29261 endpoints miss
   SIGNOFF FAIL stash_engine (not signed off): 26 passed; failed: slack, electrical

net65012 runs from place65013 (BUFx5) to place65012 (BUFx10), 32 um apart
in the same row, over 97.3 um of M2 to M5 wire, which the last detailed
routing laid round a crowded area. No threshold swap brings a load at the
end of that wire under 70 ps.

3. Results
==========

The clock figures are those of the project's clock tree check on the final
database. R15 had the tree of R14.

===============================  ====================  ====================
Figure                           R15                   R16
===============================  ====================  ====================
tree pins over 45 ps, SS         9 (52.4 ps)           3 (47.5 ps at
                                                       clk_repeater_4/A)
tree pins over 45 ps, FF         8 (54.2 ps)           1 (45.5 ps)
insertion delay, SS and FF       352.6 and 261.6 ps    342.3 and 250.5 ps
skew, SS and FF                  57.9 and 64.4 ps      45.5 and 52.5 ps
trunk wire below M6 off pins     308.31 um             269.80 um
setup, SS                        +2.6 ps               +2.0 ps
hold, FF                         +1.1 ps               -0.4 ps
data slew pins over              0                     1 (93.0 ps)
sign-off                         PASS                  FAIL (slack,
                                                       electrical)
===============================  ====================  ====================

The far-rib split met the insertion delay with 7.7 ps to spare. The spine
repeaters are still the slowest edges, at 45 to 47.5 ps after the repair
rounds, which led to the inverting spine of trial T4 and run R17. The two
sign-off misses led to the hold swaps in flow/eco_vt.tcl and to the net
repair stage flow/eco_net.tcl (commit 52dc8d1). On R16's repaired database
the hold swaps moved entry_state[734] and [742] to RVT, and hold went from
-0.4 to +3.1 ps with setup at +2.0 ps on the flow's extraction.

4. R16b: the new repair stages on R16's database
================================================

R16b is ``make signoff FLOW_CORES=5 SIGNOFF_J=5`` in R16's clone after its
branch took commit 52dc8d1 on top of 24ecaaf (as commit 332cfa9, which is
not on main, since main had the tree of T4 by then). The stages up to the
repair rounds kept their hashes, so the run started at the threshold swaps::

   [INFO FLW-0998] u_tracker.entry_state[734]$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_L now SDFHx1_ASAP7_75t_R, hold 0.9 ps
   [INFO FLW-0998] u_tracker.entry_state[742]$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_L now SDFHx1_ASAP7_75t_R, hold 3.1 ps
   [INFO FLW-0999] Threshold swaps: 2 for hold, setup 2.0 ps, hold 3.1 ps after
   [INFO FLW-0955] place65013: BUFx5_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, 77.6 ps at place65012/A on the old wire
   [INFO FLW-0958] Net repair: 1 drivers resized, 2 nets routed again

The driver was sized on the old 97 um wire, which no size brings under
80% of the limit, so it went to BUFx24. Detailed routing of the two nets,
with every other wire kept, ended with 21 violations after its first pass
and none after its fourth, and took about 25 minutes at 5 threads.
Sign-off then passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS stash_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Setup was +2.2 ps at SS, +170.2 ps at TT and +247.0 ps at FF, hold +3.1 ps
at FF, IR drop 0.84% and power 97.61 mW. The clock and trunk figures are
R16's, since no clock net changed: 3 tree pins over 45 ps at SS (47.5 ps at
clk_repeater_4/A), 1 at FF, and 269.80 um of trunk wire below M6.
