.. ===========================================================================
.. c3_clock_tree_trial.rst : clock slew fixes tried on the R9 placement
.. ===========================================================================

==============================================
Run C3: clock slew fixes on the R9 placement
==============================================

1. What ran
===========

Run R9 left 90 clock tree pins over 45 ps at SS after routing. A probe of
its final database with sign-off's SS and FF parasitics gave three causes:

=============================  ===========  ===============================================
Net                            Worst slew   Cause
=============================  ===========  ===============================================
``clk_spine_3_net``            66.5 ps      last spine segment, six rib drivers over 94 um
``clk_tap_*`` with an SRAM     52 to 64 ps  the 60 to 80 um branch to an SRAM clock buffer
``clk_tap_*``, 12 loads        45 to 53 ps  tap fanout of 12 over a column 52 um wide
=============================  ===========  ===============================================

Trial P changed three things in copies of cts.tcl and post_cts.tcl: the
spine segments get three times the M6 width (an odd multiple, which M6.W.3
allows), each SRAM clock buffer gets a tap of its own on the rib, and a tap
drives at most 10 leaf drivers. The whole clock stage ran on a copy of the
R9 placement (both repairs included), then global routing without repair.
Slews were read on global-route parasitics with SS and FF loaded, and the
tree on the placement estimate at SS (every clock wire at the resistance
of single-width M6), for P and for R9's own clock database.

2. Results
==========

The table compares trial P with the R9 tree on the same placement.

==========================================  ============  ============
Figure                                      R9 tree       Trial P
==========================================  ============  ============
ribs, taps                                  17, 135       19, 161
tree pins over 45 ps, global route          150           13
worst, global route                         70.7 ps       53.4 ps (``clk_rib_0_1``)
tree pins over 45 ps, estimate at SS        35            2
insertion at SS, estimate                   335.5 ps      344.3 ps
skew at SS, estimate                        38.9 ps       34.9 ps
setup at global route (no repair)           -53.9 ps      -55.5 ps
==========================================  ============  ============

Global routing dropped the double spacing on three rib nets of column 6
(clk_rib_6_0 to 6_2), where R9 dropped it on clk_rib_0_0, 0_1 and 6_1.

3. Open
=======

The trial was not routed in detail, so the M6.W.3 check of the wide spine
and the routed slews are unmeasured. Insertion rose by 8.8 ps at the
estimate, which leaves 5.7 ps to the 350 ps limit there, although the
estimate does not see the lower resistance of the wide spine. What is left
over 45 ps is on the ribs with ten taps (53.4 ps), on the delay chain
feeding four rib drivers (49.0 ps) and on the ``clk_ras`` port net
(48.7 ps). The changes are in the flow from the commit after run R10, which
ran with the R9 tree.
