.. ===========================================================================
.. r7_first_signoff.rst : first routed block with sign-off
.. ===========================================================================

=====================================
Run R7: first sign-off of the layout
=====================================

1. What ran
===========

``make signoff`` at 44d689c (8 threads) routed the block with no violation,
and the final report then stopped on a supply check. The GDS was streamed
from the routed database by hand (ORFS ``do-gds``), and ``signoff run`` and
the project's own checks ran on a copy of the final database, GDS and SPEF
(``-D layout=build/r7/6_final``), while run R8 started from the fixes. It
is therefore not a complete ``make signoff``.

2. Layout
=========

The figures below come from the routed database.

===============================  =====================
Figure                           Value
===============================  =====================
Die                              414.72 x 103.68 um (42,998 um2)
Standard cells (without taps)    88,127
Clock gate instances             1,336
Hold buffers                     7,031
Standard cell area               12,448 um2
Wire                             805,329 um
Routing violations               0
SLVT share                       7.97%
===============================  =====================

3. Sign-off results
===================

The run ended SIGNOFF FAIL: 14 checks passed, 15 failed, 5 had nothing to
judge. ``slack`` reads the SPEF that signoff extracts itself. The DRC deck
ran on 93 of the die's 462 windows.

============  =======  ============================================================
Check         Result   Figure or cause
============  =======  ============================================================
lock          PASS
design        PASS     14 of 14
bench         PASS     16 of 16
coverage      PASS     3 of 3
size          PASS
placement     PASS
macros        PASS     11 of 11
corners       PASS     11 of 11
mutants       PASS
clocks        PASS     16 of 16
sdc           PASS
constrained   PASS     19 of 19
exceptions    PASS
goals         PASS     throughput 407.8 Gb/s, latency 6 cycles
antenna       N/A      the kit has no antenna rules
frozen        N/A      nothing frozen
rebuilt       N/A      no view listed
levels        N/A      no hardened block
faults        N/A      none listed
drc           FAIL     78 M6.W.3: vertical M6 at an even multiple of its minimum width
gatesim       ERROR    12 of 13: the final netlist was not read (name clash below)
record        ERROR    no runs/signoff.csv
slack         FAIL     setup -83.0 ps at SS (20 endpoints), hold -14.9 ps at FF (43)
electrical    FAIL     2,585 pins over 70 ps slew at SS, worst 281 ps
parasitics    FAIL     1,524 nets named like an instance had no parasitics
routing       FAIL     one VDD to VSS short on M1 at the clk root buffer
grid, lvs     FAIL     the clk root buffer's supply pins off the rails
power, ir     ERROR    Yosys stopped on the netlist: net and instance both clk_leaf_0
equiv, rtl    ERROR    the same netlist error
structure     ERROR    the same netlist error
crossings     ERROR    the same netlist error
============  =======  ============================================================

.. code-block:: text

   fail setup/func/SS: -0.083035 ns (at least 0), dma_cpl_valid to
        u_cpl_queue.u_cpl_store.u_ram/addr_in[2]; 20 of 29308 endpoints miss
   fail hold/func/FF: -0.014948 ns (at least 0), u_pend_buf.g_mask[9].value[36]$_DFF_P_/QN
        to u_pend_buf.g_mask[9].value[37]$_DFF_P_/SI; 43 of 29290 endpoints miss
   fail slew/func/SS: 2585 pins over; worst u_pend_buf.g_mask[9].value[7]$_DFF_P_/D 0.2809 ns

4. Own checks
=============

Read from the routed database with the flow's SPEF.

==================  =======  ==========================================================
Check               Result   Figure
==================  =======  ==========================================================
check_slvt          PASS     7.97% of 88,127 instances
check_x_reset       PASS     every control output known after both resets of 30 ns
check_clock_tree    FAIL     30 tree pins over 45 ps at SS, worst 61.3 ps (clk_tap_7_26/A)
report_clock_wire   FAIL     482.8 um of trunk wire below M6 away from pins
check_scan_shift    FAIL     Icarus stopped on the same name clash
==================  =======  ==========================================================

The clock tree meets insertion delay and skew on routed parasitics, and
misses slew on the taps of the crowded east rib:

.. code-block:: text

   corner/mode  sinks   pins   max_slew  over  skew   insertion
   slow/func    13428   16939  61.3      30    58.4   334.7
   fast/func    13428   16939  62.9      27    64.1   244.3

Clock wire by layer, all nets (um):

.. code-block:: text

   kind    M2      M3       M4      M5     M6      M7      total
   trunk   62.6    168.6    195.7   355.8  2766.7  1149.0  4698.4
   leaf    9866.2  11083.9  1319.7  204.1  2696.0  334.5   25504.4

.. image:: pictures/r7_clock_routed.png

5. Causes and changes
=====================

The netlist error came from the clock scripts, which named a new net like
the instance that drives it. From 9f036e5 every such net has a ``_net``
suffix. The root buffer, held beside the clk port, ended up mirrored
against its row. From 0765f31 it is placed and left to the legalizer.
Slew at SS and the last setup paths need repair after global routing,
which the flow skips (``SKIP_INCREMENTAL_REPAIR``) and which is next. The
trunk wire below M6 sits on rib and tap nets where global routing dropped
the double-width rule or detailed routing left the guides.

The M6.W.3 violations lie on the trunk's double-width wire. From 72ff710 the
trunk rule is double spacing only, and each ten taps get a rib driver.

6. Not checked
==============

Power, IR drop, equivalence, the RTL match, structure, crossings and the
final-netlist simulations did not run on this layout (netlist error). The
DRC deck ran on a sample of windows, as signoff does for a block this size.
