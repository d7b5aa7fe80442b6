.. ===========================================================================
.. r22_decoder_registers.rst : runs R21 and R22 of the 18-place table
.. ===========================================================================

==========================================================
Runs R21, P6 and R22: layout of the 18-place retry table
==========================================================

1. What ran
===========

R21 is ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=10 SIGNOFF_J=10``
in a clean clone of 7a043ab (RTL of d8a1012, clock stage of trial C4c),
with its own HOME, from synthesis on. The netlist filled the fixed core to
46.94% (cells 10,461.4 um2, 14,037 scan flops). It was stopped during the
repair of global routing, whose setup repair stalled at -74.8 ps on
``u_retry.ecc_valid``.

P6 ran the same netlist in another clone with the retry decoder's result
registers held under the middle of the buffer row through global
placement, and was stopped after it. R22 is R21's clone with the
registers held under the east end of the row instead
(``flow/place_flit_register.tcl`` as committed in 7e01970), run with
``make signoff SIGNOFF_ARGS=--record FLOW_CORES=12 SIGNOFF_J=12``. make kept
R21's synthesis and floorplan, whose inputs were unchanged, and ran every
stage from placement on.

2. Cause
========

After R21's clock stage the worst path ran from a capture register of
data word 7 at the east end of the buffer row to ``u_retry.ecc_valid``::

   Startpoint: u_pend_buf.capture_data[493]$_DFF_P_
   Endpoint: u_retry.ecc_valid$_SDFF_PP0_
     ... _076813_ (332.8, 46.4) ... place66757 BUFx24 (303.5, 29.2)
     ... place66508 BUFx10 (248.3, 28.6) ... place66507 BUFx10 (191.1, 28.6)
     ... u_retry.ecc_valid (118.1, 27.5)
                             -197.7   slack (VIOLATED)

``ecc_valid`` and ``ecc_info`` gather the syndromes of all ten buffer
words. They feed only the RAS event path, which had 240 ps to spare from
them, and the placer had put them beside the RAS units at the west end,
so the decode of the east words crossed 215 um. R20 had the registers at
the same place (x 99 um), and the same path was its worst after sign-off
(+3.3 ps). R21's synthesis also came out with fewer SLVT cells (3.5%
after global placement against 6.5% in R20), and its repair could not
recover the distance.

3. Fix and results
==================

The registers are held FIRM under the east end of the buffer macros
through global placement, where every word's decode reads the check word
and the corrected words leave for the flit register. Held under the
middle of the row (P6), they drew the check word's capture registers away
from the flit register. The runs compare as follows, setup at SS on the
flow's own estimates.

====================================  ============  ============  ============
Stage                                 R21           P6            R22
====================================  ============  ============  ============
global placement                      -52.9 ps      -237.6 ps     -243.5 ps
detailed placement                    -220.3 ps     not run       -175.8 ps
worst functional path there           -220.3 ps     not run       -99.4 ps
``u_retry.ecc_valid`` there           -188.0 ps     not run       -49.1 ps
after the clock stage                 -178.4 ps     not run       -64.3 ps
after the repair of global routing    -74.8 ps      not run       +0.04 ps
====================================  ============  ============  ============

The worst paths after R22's detailed placement are scan links of shift
mode (-175.8 and -127.9 ps), which the clock stage repairs. After the
clock stage the worst path was the retry search (``u_retry.booked_entry``
to ``u_retry.candidate_entry``, -69.2 ps), and global routing repaired
every setup path to +0.04 ps.

Global routing had no overflow (28.29% of the resources, 1,038,733 um), and
its hold repair ended at +5.0 ps.

4. Routing and sign-off
=======================

Detailed routing ended with no violation. The repair rounds after it
reported the lines below, with R20's first round for comparison::

   R22  [INFO FLW-0980] Round 1, before repair: setup -48.3 ps, hold -3.7 ps, 440 slew pins over
   R22  [INFO FLW-0980] Round 1, after routing: setup -22.1 ps, hold 0.5 ps, 0 slew pins over
   R22  [INFO FLW-0980] Round 2, after routing: setup -34.0 ps, hold 0.6 ps, 0 slew pins over
   R22  [INFO FLW-0952] Net repair: 0 slew misses, setup -34.0 ps, hold 0.6 ps before
   R22  [INFO FLW-0997] Threshold swaps: 32 for setup, setup 3.3 ps, hold 0.2 ps after
   R22  [INFO FLW-0999] Threshold swaps: 7 for hold, setup 3.3 ps, hold 2.1 ps after
   R22  [INFO FLW-0987] Threshold swaps: 0 for input hold, worst input hold 2.1 ps, setup 3.3 ps, hold 2.1 ps
   R20  [INFO FLW-0980] Round 1, after routing: setup -37.7 ps, hold -1.1 ps, 3 slew pins over
   R20  [INFO FLW-0997] Threshold swaps: 62 for setup, setup 3.3 ps, hold 1.6 ps after

On the flow's own extraction R22 thus met setup (+3.3 ps) and hold
(+2.1 ps) with no slew miss, after 32 of the 300 allowed setup swaps. One
input path stayed below the 8 ps input hold goal (FLW-0988 at
``u_tracker.east_flit[15]``, 2.1 ps), which no slower threshold raised.
The final stage, sign-off and the project's own checks had not finished
when the session that ran R22 ended, so the layout of d8a1012 has no
sign-off verdict, clock tree figures after routing or picture, and the
routed figures of R22 are not in signoff/pending.
