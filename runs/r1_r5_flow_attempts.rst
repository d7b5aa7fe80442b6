.. ===========================================================================
.. r1_r5_flow_attempts.rst : stopped and failed runs of make signoff
.. ===========================================================================

===========================================
Runs R1 to R5: stopped and failed attempts
===========================================

1. What ran
===========

Each run is ``make signoff`` on a clean commit, from the committed placement
(inputs unchanged since run P5, so the placement stages were kept), at 8
threads. None reached detailed routing. Each one decided a change to the
clock stage.

=====  ========  =============================  ===============================================
Run    Commit    Ended in                       Cause and change
=====  ========  =============================  ===============================================
R1     476a477   hold repair, stopped           10 scan inputs without a port buffer; buffers added
R2     54e3cd1   hold repair, stopped           delay chain per rib; chains shared per segment
R3     cf24f5f   hold repair, failed RSZ-0060   20 ps hold margin; margin 5 ps after the tree
R4     77c322f   placement check, DPL-0033      root buffers on the end caps; moved 20 sites in
R5     4cda514   global route, stopped          overflow on clock nets; tap and leaf chains gone
=====  ========  =============================  ===============================================

2. Hold repair
==============

R1 stalled at -45.1 ps on ``u_ingress.input_data[3]/SI``, which the port
``scan_in[4]`` drove directly. Stitching after placement had left ten scan
inputs without the port buffer that the flow gives other inputs, and repair
adds no delay there. It had added 7,635 buffers when it was stopped.

R2 stalled at -22.0 ps on paths between neighbouring columns, whose rib
drivers each had a delay chain of their own from the spine (run C2, section
3).

R3 repaired to the 20 ps margin of the placement settings and hit the
resizer's limit of 17,124 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 15360 endpoints with hold violations.
   ...
   final |  519 | 17124 |  0 | +6.2% | -27.662 | -6872.418 | u_cpl_queue.u_cpl_store.u_ram/wd_in[30]
   [ERROR RSZ-0060] Max buffer count reached.

Counted on the trial tree, 2,639 endpoints were under 0 ps, 5,214 under
5 ps and 15,511 under 20 ps, of which 12,895 were scan inputs. Repair after
the tree now works to 5 ps (post_cts.tcl). R4's repair met it, and R5's
clock stage ended with the same slack:

.. code-block:: text

   R4  [INFO RSZ-0046] Found 4846 endpoints with hold violations.
   R4  final |  296 |  260 |  0 | +2.9% |   3.129 |   0.000 | u_issue.x1_payload[283]$_SDFF_PP0_/D
   R5  worst slack max 0.3
   R5  worst slack min 2.9

3. Placement and routing
========================

R4 then failed the placement check, because the root buffers, held beside
their ports, stood on the row end caps. R5 passed the clock stage with the
same slack as R4, and global routing then kept 22 to 42 overflowing gcells
through two rounds of 30 extra iterations, every one on a clock net at a
tap, a rib or a delay chain:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clk_tap_delay_59
       comment: capacity:18 usage:200 overflow:182
   violation type: Horizontal congestion
       srcs: net:clk_rib_6_1
       comment: capacity:18 usage:200 overflow:182

The chain buffers of a tap or leaf stood on one spot, each link a non-leaf
clock net restricted to M6 and M7, and the tap nets carried the double-width
rule. R6 has no chains at taps and leaves, spreads the rib chains 1 um
apart, and keeps the rule on root, spine and rib nets only.

4. Not checked
==============

None of these runs reached routing, so no wire, DRC or sign-off figure
comes from them.
