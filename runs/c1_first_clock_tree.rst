.. ===========================================================================
.. c1_first_clock_tree.rst : first clock tree and global route
.. ===========================================================================

=======================================
Run C1: first clock tree, global route
=======================================

1. What ran
===========

The clock tree scripts (flow/cts.tcl, flow/post_cts.tcl) and the global
routing hook (flow/route.tcl) ran by hand in openroad on a copy of an
earlier placement of the full design, placed at 00:36 from RTL that matches
no commit (between 38993e9 and e6edd22). The tree is built by script above
the leaves: eight columns along the strip, each with an M7 rib and taps of
about 400 registers, two branch buffers, a centre buffer, a root buffer and
a repeater from the ``clk`` port, and the 21 clock gates on the branch nets.
The trunk nets carry a double width and spacing rule on M6 and M7. The SRAM
clock pins were taken off before the tree and hung on nearby register
leaves after it. Setup repair after the tree was capped, and hold repair
was left out of the last attempt to save time. Detailed routing, fill, GDS
and the hand-off views did not run.

2. Results
==========

The tree meets skew but misses insertion delay and clock slew. Figures are
late arrivals with the 1.113 aging derate, on the placement's estimated
wires.

==============================  ============  ============  ==========
Figure                          SS            FF            Limit
==============================  ============  ============  ==========
clk insertion                   437.0 ps      302.5 ps      350 ps
clk skew (13,775 sinks)         41.1 ps       49.5 ps       80 ps
clk_ras insertion / skew        115.4 / 2.0   66.9 / 1.9    350 / 80
Worst tree slew                 134 ps        124 ps        45 ps
Tree pins over 45 ps            331           110           0
==============================  ============  ============  ==========

The trunk alone takes 190 to 220 ps to reach the taps, and the latest
subtree sits behind a clock gate that drives a long trunk net. Balancing
added 223 buffers and brought the 60 subtrees from 289 to 414 ps to 397 to
414 ps. The worst slews are clock gate pins on the branch nets and the
inputs of gated taps. Setup after the tree was -407 ps at SS, and hold -75.9
ps without hold repair. An earlier attempt with hold repair stalled at
-54.5 ps after about 12,500 buffers, mostly on scan inputs.

Global routing finished with no overflow and 981,121 um of wire. The first
attempt crashed with signal 11 in ``estimate_parasitics -global_routing``
while the rule named only M6 and M7, and passed once the rule covered every
layer. Antenna repair then ran for 13 minutes without inserting anything
(the kit has no antenna rules) and was stopped.

.. code-block:: text

   M2   934347  401730  43.00%   0 / 0 / 0
   M4   963177  386944  40.17%   0 / 0 / 0
   M6   731770  193692  26.47%   0 / 0 / 0
   M7   737488   12536   1.70%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 981121 um

3. Next
=======

One copy of each clock gate per column in place of one gate driving several
columns, stronger drivers on the long gate nets and fewer trunk stages, to
cut insertion by about 90 ps and bring the tree slew under 45 ps. scan_en
was left unbuffered with 13,516 loads, because repair skips a net under
case analysis, and needs its own buffer tree. Trunk wire by layer was not
measured on this run.
