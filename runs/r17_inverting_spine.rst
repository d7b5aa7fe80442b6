.. ===========================================================================
.. r17_inverting_spine.rst : complete run with the inverting spine
.. ===========================================================================

==============================================
Run R17: complete run with the inverting spine
==============================================

1. What ran
===========

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 8d768e8
with its own HOME, from synthesis on. Its clock tree is that of trial T4b:
ten INVx13 spine repeaters about 38 um apart, INVx6 column drivers on the
inverted segments and BUFx4 delay links. It ran at 7 threads to detailed
routing, and was stopped at that stage's end and started again at 10
threads, since the thread count is left out of the stage hashes. At the
end of the repair rounds it was stopped once more and pulled to 437542d,
which adds the hold swaps and the net repair stage, and the net repair
stage stopped on a top-level ``return`` after writing its database::

   [INFO FLW-0952] Net repair: 0 slew misses, setup 3.5 ps, hold 1.7 ps before
   Error: eco_net.tcl, 42 invoked "return" outside of a proc.

The clone was pulled to c849f8d, which ends the script with ``exit``, and
make went on from that stage. No input of a stage before the threshold
swaps changed between 8d768e8 and c849f8d, so the result is that of a
clean run of c849f8d.

2. Clock tree
=============

The clock stage built the tree of T4b with the same balance::

   [INFO FLW-0962] Clock trunk: spine at y 29.05 um with 10 repeaters, 8 columns, 30 rib drivers, 199 taps, 1557 leaf drivers, 20 delay buffers

On the routed database before repair, every tree pin was within 45 ps at
SS and FF, and the clock tree check passed at both corners in both modes.
After the repair rounds one tap net missed, as listed below.

===============================  ====================  ====================
Figure, clock tree check         routed, before        after repair
                                 repair
===============================  ====================  ====================
tree pins over 45 ps, SS         0 (41.5 ps)           3 (50.0 ps at
                                                       clk_leaf_183/A)
tree pins over 45 ps, FF         0 (40.3 ps)           3 (50.6 ps)
insertion delay, SS and FF       341.2 and 253.3 ps    343.7 and 252.9 ps
skew, SS and FF                  39.0 and 66.5 ps      42.0 and 66.1 ps
===============================  ====================  ====================

The three pins over the limit are leaf driver inputs on clk_tap_4_4_net,
which runs 20 um along the spine in column 4, where M6 is crowded. The
second round's reroute moved that net from 12.5 um of M6, 9.6 um of M7 and
17.3 um below M6 to 8.9 um of M6, 6.7 um of M7 and 26.7 um below M6. Every
other tree pin is at or under 41.7 ps after repair. The spine repeaters'
inputs are at 23.3 to 31.8 ps at SS (46.0 to 47.5 ps in R16).

The latest register at SS is u_issue.select_addr[17] in column 3, at
343.7 ps. The far column's path is listed below at SS, from the final
database's extraction.

====================================  ==============
Pin, far column                       Arrival (ps)
====================================  ==============
clk_root/A                            12.1
clk_repeater_1/A                      46.4
clk_repeater_10/A                     204.4 (fall)
clk_rib_driver_29/A                   225.7
clk_tap_7_44/A                        263.6
u_tx_sched.u_gate_flit.u_icg_copy_63  300.8
u_tx_sched.mesh_req_flit[663]         331.0
====================================  ==============

3. Repair
=========

The repair rounds and the swaps reported the figures below on the flow's
extraction::

   [INFO FLW-0980] Round 1, before repair: setup -33.4 ps, hold -7.8 ps, 375 slew pins over
   [INFO FLW-0981] ECO round 1: 1708 cells added, 1244 resized or moved, 5406 nets changed
   [INFO FLW-0980] Round 1, after routing: setup -3.2 ps, hold 0.3 ps, 0 slew pins over
   [INFO FLW-0981] ECO round 2: 3947 cells added, 833 resized or moved, 8130 nets changed
   [INFO FLW-0980] Round 2, after routing: setup -6.2 ps, hold 0.9 ps, 0 slew pins over
   [INFO FLW-0997] Threshold swaps: 2 for setup, setup 3.5 ps, hold 0.9 ps after
   [INFO FLW-0999] Threshold swaps: 1 for hold, setup 3.5 ps, hold 1.7 ps after

The wider skew at FF (66 ps against R16's 52.5 ps) left more hold paths to
repair: the second round added 3,947 cells against 1,708 in the first.

4. Sign-off and own checks
==========================

Sign-off passed with every figure inside its limit::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS stash_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The project's own checks missed on the clock tree (section 2) and on the
trunk layers::

   FAIL clock_slew clk: 3 tree pins over 45 ps, worst 50.0 ps at clk_leaf_183/A
   FAIL trunk_layer: 330.25 um of trunk wire below M6 away from pins (20.49 on M2,
        146.39 on M3, 67.68 on M4, 95.69 on M5), most on clk_rib_0_1 (11.57 um on M3)

The floorplan, SLVT share, four-state reset and scan shift checks passed.
The trunk has ten repeaters and 20 delay links on the spine row, and the
short pieces between neighbouring trunk cells that the router joins below
M6 grew from 269.80 um in R16 to 330.25 um.

5. Results
==========

The figures of R17 are listed below against R15 (release 1.0) and R16b.

=================================  ================  ================  ================
Figure                             R15               R16b              R17
=================================  ================  ================  ================
setup, SS, TT and FF               +2.6, +186.3,     +2.2, +170.2,     +3.5, +174.5,
                                   +254.6 ps         +247.0 ps         +247.3 ps
hold, FF                           +1.1 ps           +3.1 ps           +1.7 ps
data slew pins over                0                 0                 0 (62.0 ps at SS)
tree pins over 45 ps, SS and FF    9 and 8           3 and 1           3 and 3
worst tree pin                     52.4 ps           47.5 ps           50.0 ps (one
                                                                       tap net)
insertion delay, SS                352.6 ps          342.3 ps          343.7 ps
skew, SS and FF                    57.9 and 64.4 ps  45.5 and 52.5 ps  42.0 and 66.1 ps
trunk wire below M6 off pins       308.31 um         269.80 um         330.25 um
IR drop, VDD and VSS               0.79, 0.81%       0.79, 0.84%       0.79, 0.84%
power, test=workload at TT         97.76 mW          97.61 mW          97.57 mW
cells after routing                98,210            98,178            98,530
wire                               783,224 um        782,003 um        781,527 um
sign-off                           PASS, 28          PASS, 29          PASS, 28
=================================  ================  ================  ================

Cells at detailed placement were 80,413 in all three, and the SLVT share
9.91% in R17. R16b ran in R16's clone, where the lock's files could be
compared, which adds one check to its count.

6. Views
========

``make views FLOW_CORES=2`` in the clone, started when the final stage was
done, built every view, and ``make views-check`` read them back::

   PASS views fast: 202 figures of 65 ports within 0.5 ps setup, 0.5 ps hold, 2.5 ps clock_to_output
   PASS views slow: 202 figures of 65 ports within 0.5 ps setup, 0.5 ps hold, 2.5 ps clock_to_output

7. Release run
==============

``signoff run signoff/stash_engine.toml -j 5 --release --out
build/signoff/release`` ran in the clone beside the sign-off of section 4,
once the final stage was done::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS stash_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

8. Open
=======

- Clock slew on clk_tap_4_4_net (3 leaf driver inputs, 50.0 ps at SS and
  50.6 ps at FF), left by the second repair round's reroute.
- Trunk wire below M6, 330.25 um.
- The skew at FF is 66.1 ps, within its limit, and the balance does not
  look at FF.
- runs/signoff.csv is that of R17's ``--record``.
