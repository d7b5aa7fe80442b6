.. ===========================================================================
.. r6_first_routed.rst : first detailed route of the full block
.. ===========================================================================

====================================
Run R6: first detailed route
====================================

1. What ran
===========

``make signoff`` at 2045fa2 (8 threads), from the committed placement. The
clock stage, global and detailed routing and fill completed. The final
report stopped on a supply check, so the sign-off run did not start. A GDS
was then streamed from the routed database by hand, to try the macro merge.

2. Results
==========

The clock stage met setup and hold on estimated parasitics, and global
routing finished without overflow once it had dropped the double-width rule
from three rib nets. Timing at global routing, read from its database with
the project SDC, is listed below with the routed figures.

===============================  =====================  ==========
Figure                           Value                  Stage
===============================  =====================  ==========
Setup WNS, SS                    +14.8 ps               clock tree
Hold WNS                         +2.9 ps                clock tree
Setup WNS / TNS                  -77.9 ps / -5,874 ps   global route
Hold WNS                         -15.9 ps               global route
Overflow                         0                      global route
Wire                             803,821 um             detailed route
Routing violations               3                      detailed route
Standard cells (without taps)    87,737                 routed
Hold buffers                     7,032                  routed
Clock gate instances             1,336                  routed
Standard cell area               12,413 um2             routed
===============================  =====================  ==========

3. Causes
=========

Setup at global routing failed on the enables of the clock gate copies,
which the clock stage adds without buffering. The flit gate's enable drove
76 copies along the east end:

.. code-block:: text

   76  151.2  1682.8  560.5  1028.4 ^ _104894_/Y (NAND2x1_ASAP7_75t_SL)
             2013.9  407.2  1435.6 ^ u_tx_sched.u_gate_flit.u_icg_copy_45/ENA
   slack (VIOLATED)  -77.9

The three routing violations are RectOnly on M6 at the ``clk_ras`` pin,
where the double-width rule met the pin shape. The final report stopped
on the supply of the ``clk`` root buffer, which was held beside its port on
a row piece that the macro halo cuts short and that no strap reaches:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance clk_root/VDD at location (7.614um, 52.920um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The picture shows the clock wiring of the routed database: trunk on M6 and
M7 in red, leaf nets in blue. The vertical trunk wires at the top reach the
SRAM clock buffers in the pin channels.

.. image:: pictures/r6_clock_routed.png

4. Changes
==========

The clock stage now repairs slew and capacitance after the tree, before
timing repair (on the trial placement: 311 nets, 393 buffers, setup after
the tree +5.2 ps). Root buffers are held on rows of 50 um or more that
start at the core edge, and the port nets keep the default rule. Run R7
carries all three.

5. Not checked
==============

No sign-off check, clock tree check or extraction ran on this database.
