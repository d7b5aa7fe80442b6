.. ===========================================================================
.. t4_inverter_spine_trials.rst : inverting repeaters on the clock spine
.. ===========================================================================

================================================
Trial T4: inverting repeaters on the clock spine
================================================

1. Cause
========

After trial T3 the spine's four BUFx24 repeaters, about 90 um apart, were
the slowest edges of the tree, with 42.6 to 46.0 ps at their inputs on
the routed database before repair, and the repair rounds add about 5 ps.
A fifth buffer would cost about 20 ps of insertion delay, with 9 ps left.

The spine is three times the M6 width, but the extraction rules hold one
resistance per layer for the minimum width. R15's clk_spine_2_net has
three M6 runs 0.096 um wide (13.9, 32.8 and 34.1 um), and its SPEF gives
390 ohm for the 32.8 um run, 11.9 ohm/um, the minimum-width figure of the
M6 table. Sign-off's own extraction of that net is identical (1,567 ohm
and 13.9 fF in both). A wider rule therefore gains nothing in the checked
figures, and only shorter segments cut the spine's slew.

2. Fix
======

An INVx13 takes about half the delay of a BUFx24 at the spine's loads
(14.3 and 11.2 ps rising and falling against 27.7 and 30.7 ps, at 30 ps
in and 15 fF, SS library), so twice as many inverting repeaters cost no
more insertion delay than the buffers. flow/cts.tcl now builds the spine
from an even number of INVx13 repeaters, a column on an inverted segment
gets an INVx6 column driver in place of the BUFx8, and the last repeater
stands two thirds of the way from column 6 to the far column. The flow's
clock stage clones every clock inverter next to its loads before the tree
builder runs (repair_clock_inverters), which merged the first attempt's
repeaters into one clone at x 75.3 um with 54.7 ps at its input. The
script now replaces that step for this tree.

3. What ran
===========

Each variant ran the clock stage on R15's placement at 4 threads. The spine
figures are placement estimates (clock wire as M6) at SS, read from the
tree stage's database. The tree figures are the project's clock tree
check on the same estimates, which read higher than the routed database
(for T3, 378.2 ps of insertion delay against 340.9 ps routed).

======================================  ===========  ===========  ===========  ===========
Figure, placement estimates             T3           T4a          T4b          T4c
======================================  ===========  ===========  ===========  ===========
spine repeaters                         4 BUFx24     8 INVx13     10 INVx13    10 INVx13
column inverters, delay links           --, BUFx12f  INVx8,       INVx6,       INVx6,
                                                     BUFx12f      BUFx4        BUFx12f
last repeater past column 6             1/3          1/3          2/3          2/3
worst repeater input, SS                40.8 ps      40.1 ps      28.1 ps      --
far column rib driver inputs, SS        --           43.3 ps      32.0 ps      --
far column rib driver outputs, SS       261.7 ps     258.4 to     261.2 to     --
                                                     259.6 ps     263.1 ps
tree pins over 45 ps, SS                15           --           2            2
worst tree pin, SS                      54.4 ps at   --           47.7 ps at   47.7 ps at
                                        repeater_4/A              clk_sram_8/A clk_sram_8/A
insertion delay, SS                     378.2 ps     --           375.0 ps     385.5 ps
skew, SS and FF                         67.7 and     --           62.1 and     60.1 and
                                        72.9 ps                   93.2 ps      86.5 ps
======================================  ===========  ===========  ===========  ===========

T4a put 40.1 ps on the last repeater's input, behind the INVx8 of column
6, and 43.3 ps on the far column's seven rib drivers at the end of a
36 um last segment. T4b cut both. BUFx12f delay links (T4c) load each
segment with 2.3 fF in place of 0.5 fF and cost 10.5 ps of insertion
delay, so T4b went into commit 8d768e8 and run R17.

4. Open
=======

T4b's skew at FF on estimates is 93.2 ps, 20 ps more than T3's, between
a register of the RAS event FIFO near the west end (193.1 ps) and a flit
register behind the far column (286.3 ps). The tree is balanced at SS
only, and the short delay links and INVx6 column drivers of the near
columns speed up more at FF than the INVx13 spine does. For T3 the
estimate read 21 ps above the routed figure, which would leave about
72 ps against the 80 ps limit. The worst pin of T4b, clk_sram_8/A, is the
input of an SRAM clock buffer 21 um from its tap on a net that the spine
change leaves as it was. The check's estimate gives it 47.7 ps, and the
spine script's (M6 resistance for clock wire) 36.4 ps in both T3 and T4b.
The routed figures are those of R17.

5. Routed figures
=================

Run R17 took T4b through the complete flow. On its routed database before
repair, every tree pin was within 41.5 ps at SS and 40.3 ps at FF, with
341.2 ps of insertion delay at SS and a skew of 39.0 ps at SS and 66.5 ps
at FF. After the repair rounds the spine repeaters' inputs were at 23.3 to
31.8 ps at SS, and only one tap net missed the limit (runs/r17_inverting_spine.rst).
