.. ===========================================================================
.. t3_far_rib_trials.rst : clock slew on the far rib and the spine
.. ===========================================================================

==================================================
Trial T3: slew on the far rib and the last segment
==================================================

1. Cause
========

R14's routed database (5_2_route_dr.odb with its extraction) had 7 clock
tree pins over 45 ps at SS and 8 at FF, on two nets. The insertion delay
was 348.7 ps at SS and the skew 55.0 ps.

===================  =========================  ====================================
Net                  Worst pin, SS              Cause
===================  =========================  ====================================
clk_rib_7_5          clk_tap_7_44/A, 53.7 ps    69.7 um of rib (63.9 um on M7) from
                     (56.0 ps at FF)            the spine to taps spread from 27 to
                                                66 um up the east column
clk_spine_3_net      clk_repeater_4/A, 47.7 ps  87 um segment carrying two BUFx24
                                                column drivers besides the next
                                                repeater
===================  =========================  ====================================

The rib's extraction gives 1,675 ohm and 7.3 fF of wire against 16.4 fF of
tap inputs, so the far taps' load on a long resistive run sets its slew.
On the spine, every BUFx24 input adds 2.35 fF, and the neighbouring
segments with one load each saw 40 ps.

2. Estimates
============

Changes were first tried on R14's clock tree database with placement
estimates (clock wire as M6), one at a time.

=============================================  ============  ============  ============
Change                                         clk_tap_7_44  last         far column
                                               input         repeater     rib driver
                                                             input        input
=============================================  ============  ============  ============
none                                           47.9 ps       44.8 ps      40.4 ps,
                                                                          231.0 ps
rib driver of clk_rib_7_5 24 um up the column  32.7          44.8         48.9, 234.1
taps 72 to 95 um alone on clk_rib_7_5, a       36.4          44.8         44.3, 232.4
seventh rib driver for the others
column drivers BUFx10                          47.8          40.5         40.1, 228.8
column drivers BUFx8                           47.8          39.2         40.0, 228.0
five repeaters, the last at the far column     47.2          36.7         20.9, 251.7
four repeaters, the last 18 um past column 6,  47.6          42.1         33.5, 229.7
BUFx10 column drivers
the same with a seventh rib driver             --            42.1         36.7, 230.9
=============================================  ============  ============  ============

The last column gives the slew and the arrival at the far column's rib
drivers.
A fifth repeater costs about 20 ps of insertion delay and is ruled out.
Moving a rib driver up the column moves the slew onto the last segment.

3. Trial T3a: five times the M7 width on long ribs
==================================================

The two ribs reaching more than 40 um from the spine got five times the M7
width, and the column drivers became BUFx10. Global routing stopped at the
east column's rib::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (670, 62) usage=65444 limit=3400

as the five-times spine had in trial G1. Wider rules than three times are
therefore not usable with this global router.

4. Trial T3b: far taps on a rib of their own
============================================

In flow/cts.tcl, the taps of a rib that lie more than 40 um from the
spine move to a rib of their own (two ribs split, 30 rib drivers), the
column drivers are BUFx8, and the last repeater stands a third of the way
from column 6 to the far column, with spine_segment 92 so that the spine
keeps four repeaters (at 90, the path of 362 um took five, and the far
column came out 18 ps later on estimates). The balance ended with every
column 5.5 to 12 ps ahead of the far one, which arrived at 261.7 ps on
estimates (263.6 ps in R14).

Global routing dropped the rule of one tap net (clk_tap_7_36_net), as in
R13, and detailed routing ended with no violation and 786,665 um of wire.
The routed database was extracted as the repair stage does, and the clock
tree check and the clock wire report were run on it, without the repair
rounds. Against R14 at the same point of the flow:

=========================================  ==================  ==================
Figure, routed database before repair      R14                 T3b
=========================================  ==================  ==================
tree pins over 45 ps, SS                   7 (53.7 ps at       2 (46.0 ps at
                                           clk_tap_7_44/A)     clk_repeater_3/A,
                                                               45.0 ps at
                                                               clk_repeater_4/A)
tree pins over 45 ps, FF                   8 (56.0 ps)         0 (43.3 ps)
insertion delay, SS                        348.7 ps            340.9 ps
insertion delay, FF                        257.7 ps            249.4 ps
skew, SS and FF                            55.0 and 60.3 ps    44.4 and 51.8 ps
trunk wire below M6 off pins               334.10 um           330.74 um
=========================================  ==================  ==================

5. Outcome
==========

Splitting the far taps off their rib mended the far rib and gave 7.8 ps
of insertion delay back, and the BUFx8 column drivers took the fourth
segment's last repeater input from 47.7 to 45.0 ps. The spine's segments,
now 90.5 um, are the tree's slowest edges at 42.6 to 46.0 ps, and R14 showed
the repair rounds adding about 5 ps to clock slew, since they route the
clock nets again. The change is committed to flow/cts.tcl for the next
complete run, which has not been made. The next steps are a smaller first
link for the delay chains on the spine (2.3 fF of input now) and keeping
the clock nets' wires through the repair rounds. On T3b's clock tree
database with placement estimates, BUFx4 delay links in place of BUFx12f
took the repeater inputs from 38.6 to 40.8 ps down to 37.6 to 40.7 ps and
the far column's rib drivers 3.6 ps earlier, a small gain.
