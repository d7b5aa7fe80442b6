.. ===========================================================================
.. e6_clock_wires_kept_trial.rst : repair round with clock wiring kept
.. ===========================================================================

==============================================
Trial E6: clock nets' wires kept through repair
==============================================

1. Cause
========

Each repair round destroys the wires of every signal net and routes them
again in their guides. In R14 that took clk_spine_3_net from 47.7 to
52.4 ps at clk_repeater_4/A and clk_tap_4_4_net from 43.2 to 48.2 ps, on
nets that the repair had not changed. Keeping the clock nets' wires would
keep the tree's slew and insertion delay as routed.

2. What ran
===========

R15's routed database (5_2_route_dr.odb) went through the first repair
round at 7 threads with one change to flow/eco.tcl: nets of type CLOCK that
the round had not changed kept their wires, and every other signal wire
was destroyed as before. The round added 1,558 cells and changed 4,612
nets, none of them a clock net::

   [INFO FLW-0981] ECO round 1: 1558 cells added, 892 resized or moved, 4612 nets changed
   [INFO FLW-0979] ECO round 1: wires of 1848 unchanged clock nets kept

Detailed routing then ended its first pass with eight times the
violations of R15's own first round, and stopped in post-processing::

   Completing 100% with 170213 violations.
   [INFO DRT-0180] Post processing.
   Error: checkConnectivity break, net clk_tap_0_0_net
   [ERROR DRT-0206] checkConnectivity error.

=========================================  ==============  ==============
Figure, first repair round                 R15             E6
=========================================  ==============  ==============
violations after the first pass            21,475          170,213
clock nets broken after the pass           none            128 (59 tap nets,
                                                           the rest leaf and
                                                           gate nets)
result                                     routed clean    DRT-0206, no
                                                           database
=========================================  ==============  ==============

3. Outcome
==========

The router ripped up kept clock wiring wherever new cells or their wires
crossed it, and could not join the pieces again, since those nets had no
guides of their own for the new route. As with the kept signal wires of
R10, the repair rounds keep destroying every signal wire, and the tree
must meet its slew limit with the margin that the rounds take (about
5 ps in R14). The change was not committed.
