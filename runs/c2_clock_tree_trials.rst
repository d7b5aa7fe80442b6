.. ===========================================================================
.. c2_clock_tree_trials.rst : clock tree structures on the committed placement
.. ===========================================================================

=============================================
Run C2: clock tree structures, trial trees
=============================================

1. What ran
===========

Each trial built the core clock tree on a copy of the committed placement
(``make place`` at a38608a, the same result as run P5: WNS +21.3
ps, 82,721 cells) with the flow's clock stage stopped after the tree, and
was then timed at SS and FF with the project SDC (``clock_tree_built`` set)
on estimated parasitics. The estimate gives every clock wire the resistance
of single-width M6, so it is pessimistic for the double-width trunk and
optimistic for the leaf nets. The SRAM clock pins are off the tree in these
trials, so setup figures are left out.

2. Results
==========

The table lists the trials in the order they ran. Latency is the range of
register clock pin arrivals at SS with the aging derate, and slew counts
tree pins over 45 ps at SS.

=====  ==========================================================  ==========  ======  ============
Trial  Structure                                                   Latency ps  Skew    Slew > 45
=====  ==========================================================  ==========  ======  ============
A      scripted trunk of run C1, gates on branch nets              278-737     459     many
B      tree builder from the port, SRAMs set aside                  608-842     234     432 (100 ps)
C      leaf buffers and gate copies, trunk fed at the centre        281-403     101     not read
D      as C, fishbone spine, delay chain per rib, taps balanced      258-357     99      220 (63 ps)
G      as D, with port buffers                                      269-361     91      72 (71 ps)
H      as G, trunk fed at the centre (H tree)                       289-381     92      68 (70 ps)
J      as G, chains shared per spine segment, second rib driver    259-339     80      10 (56 ps)
=====  ==========================================================  ==========  ======  ============

B: the tree builder put 14 small repeaters on the 207 um wire from the port
to its root (320 ps) and then matched the gated branches, which sat five
levels deep, with delay chains of 12 BUFx24 in front of the free-running
registers. A and B both fail for the same reason: the 277 RTL gates spread
their registers along the strip, and each gate needs a tree of its own below
it.

C onwards: every register hangs on a leaf driver nearby, a buffer or a copy
of its clock gate, so that gating costs no stage. The centre-fed trunk (C,
H) spends two repeater stages reaching the middle of the strip, and its
taps came out 20 ps later than the fishbone's (D, G, J).

F (not in the table) balanced every leaf driver: 2,248 delay buffers, and
the latest leaf moved from 356 to 369 ps. Leaves are now balanced only when
more than 20 ps early.

3. Flow attempts
================

Two runs of the flow's clock stage on G-like trees were stopped during hold
repair, and decided the last changes.

* Ten ``scan_in`` ports drove their first scan flop directly, since the
  chains are stitched after placement. Hold repair stalled at -45.1 ps on
  them after 7,635 buffers. Every port without a buffer now gets one beside
  its pin (11 ports, with the constant flit bit).
* With one delay chain per rib, two columns on the same spine segment
  shared their clock path only up to the root buffer. A path between them
  carried about 200 ps of unshared tree, and with the 1.113 late and 0.95
  early derates hold repair stalled at -22.0 ps:

.. code-block:: text

   u_issue.select_data[135] -> u_issue.select_data[105]/SI, FF, hold
   launch through clk_rib_delay_0..8, clk_rib_driver_0      188.3 ps
   capture through clk_rib_delay_9..17, clk_rib_driver_1    235.8 ps
   clock reconvergence pessimism                             -4.4 ps
   slack                                                     -29.6 ps

The rib drivers of a segment now share one chain (trial J). The east column
had 27 taps on one rib (71 ps slew at its last tap) and now gets a second
rib driver.

4. Not checked
==============

The trials say nothing about routed delays. The trunk's double width is not
in the estimate, so the real trunk should be faster than listed, and the
leaf nets on M2 to M5 slower.
