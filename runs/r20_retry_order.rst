.. ===========================================================================
.. r20_retry_order.rst : complete run of the any-place retry table RTL
.. ===========================================================================

====================================================
Run R20: complete run of the any-place retry table
====================================================

1. What ran
===========

R20 is ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=12 SIGNOFF_J=12`` in
a clean clone of d57a35d with its own HOME, from synthesis on. The clone was
pulled to cb44712 (net repair before the threshold swaps, trial E8) while
its clock stage ran and make was started again, which kept every stage
done. It was pulled to 76e310f and to c691e72 before the threshold swaps
ran for the last time, as section 3 gives. None of these commits changes
the RTL or an input of a stage before the swaps. The first sign-off was
stopped because the clone still held the testbench of cb44712, whose
reference model had the ring rule.

2. Placement, clock tree and routing
====================================

The netlist filled the fixed core to 46.97% (cells 10,470.5 um2, 14,193
scan flops). Placement and the clock stage gave::

   [INFO FLW-0951] Setup at SS after global placement: WNS 1.0 ps, TNS 0.0 ps, 91235 cells, 6.5% SLVT
   [INFO FLW-0951] Setup at SS after detailed placement: WNS -192.4 ps, TNS -476.3 ps, 95621 cells, 6.9% SLVT
   [INFO FLW-0962] Clock trunk: spine at y 27.44 um with 10 repeaters, 8 columns, 32 rib drivers, 213 taps, 1672 leaf drivers, 20 delay buffers

The clock stage ended at -10.2 ps on ``u_retry.ecc_valid`` with hold at
its 5 ps margin, and global routing, without overflow (28.18% of the
resources, 1,036,427 um), repaired it to +0.1 ps. Detailed routing ended
with no violation.

3. Repair and swaps
===================

The repair rounds reported::

   [INFO FLW-0980] Round 1, before repair: setup -30.7 ps, hold -5.8 ps, 399 slew pins over
   [INFO FLW-0980] Round 1, after routing: setup -37.7 ps, hold -1.1 ps, 3 slew pins over
   [INFO FLW-0980] Round 2, after routing: setup -54.7 ps, hold 1.6 ps, 0 slew pins over
   [INFO FLW-0952] Net repair: 0 slew misses, setup -54.7 ps, hold 1.6 ps before

With no slew miss the net repair kept the database. The swaps of cb44712
stopped at their limit of 50 with setup at +0.7 ps. With a limit of 150
(76e310f) they reached +3.3 ps after 62 swaps, and sign-off then passed
setup and slew but missed hold at FF by up to 1.5 ps on four paths from
input ports::

   fail hold/func/FF: -0.001529 ns (at least 0), dma_cpl_data[243] to u_cpl_queue.u_cpl_store.u_ram/wd_in[243]; 4 of 30774 endpoints miss

The flow held the same path at +6.0 ps. The data path delays agreed within
0.1 ps, and the difference lay in the port budget's reference register.
5_route.sdc keeps the register (``u_pend_buf.g_mask[5].value[33]``) that
the mean clock arrival gave when it was written, 185.2 ps at FF, while
sign-off took ``u_tracker.event_txn[0][17]`` at 177.7 ps. The mean of the
routed block in the flow's two corners gave a third register at 182.4 ps.
c691e72 adds the minimum input delays again at that mean and holds paths
from input ports to 8 ps, which 16 swaps to a slower threshold reached
except on ``u_tracker.east_flit[3]`` (6.2 ps)::

   [INFO FLW-0997] Threshold swaps: 62 for setup, setup 3.3 ps, hold 1.6 ps after
   [INFO FLW-0999] Threshold swaps: 1 for hold, setup 3.3 ps, hold 2.1 ps after
   [INFO FLW-0987] Threshold swaps: 16 for input hold, worst input hold 6.2 ps, setup 3.3 ps, hold 2.1 ps

4. Sign-off
===========

The final stage and ``signoff run`` followed::

   PASS  electrical   13 of 13 items passed, 633 s
   PASS  slack        36 of 36 items passed, 642 s
   SIGNOFF PASS stash_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The worst setup is +3.3 ps at SS (``u_pend_buf.capture_check[62]`` to
``u_retry.ecc_valid``) and the worst hold +1.4 ps at FF (``mesh_rsp_flit[3]``
to ``u_tracker.east_flit[3]``). The project's own checks passed on the SLVT
share (10.92% of 110,713 instances), the four-state reset and the scan
shift, and missed on the clock tree and the trunk layers::

   clk       14139  18094      50.7     15     50.9     352.5      (slow/func)
   clk_ras      65     93      68.5      2      7.6     127.5      (slow/func)
   clk       14139  18094      52.5     16     75.5     265.5      (fast/func)
   FAIL clock_insertion clk: 352.5 ps at u_tracker.g_table[11].txn[8]$_DFF_P_/CLK, limit 350 ps
   FAIL clock_slew clk_ras: 2 tree pins over 45 ps, worst 68.5 ps at clk_ras_root/A
   FAIL trunk_layer: 373.28 um of trunk wire below M6 away from pins (21.14 on M2, 172.71 on M3,
        82.04 on M4, 97.40 on M5), most on clk_tap_2_8_net (13.27 um on M4)

The figures are listed below against R18 and R19.

=================================  ================  ================  ================
Figure                             R18               R19               R20
=================================  ================  ================  ================
RTL                                8fa02a2           866f895           d57a35d
synthesized cells (sign-off)       66,981            69,680            70,148
instances after routing            106,378           110,890           110,713
setup, SS                          +2.4 ps           -1.8 ps           +3.3 ps
hold, worst corner                 +2.5 ps           +0.6 ps           +1.4 ps
data slew pins over 70 ps          0                 3 at SS           0
tree pins over 45 ps, SS and FF    0 and 1           7 and 7           17 and 16
insertion delay, SS and FF         346.7, 262.7 ps   345.6, 254.7 ps   352.5, 265.5 ps
skew, SS and FF                    39.6, 71.8 ps     41.4, 66.3 ps     50.9, 75.5 ps
trunk wire below M6 off pins       328.31 um         404.02 um         373.28 um
power, test=workload at TT         101.95 mW         103.16 mW         102.60 mW
static IR drop, VDD and VSS        0.66%, 0.58%      --                0.59%, 0.60%
wire                               844,587 um        887,020 um        865,130 um
SLVT share                         10.29%            11.06%            10.92%
workload figure                    401.4 Gb/s        402.6 Gb/s        402.6 Gb/s
sign-off                           PASS, 28          FAIL, 26 passed   PASS, 28
=================================  ================  ================  ================

The picture runs/pictures/r20_layout.png shows the routed block and
runs/pictures/r20_clock_routed.png its clock wiring. ``--record`` wrote the
figures into runs/signoff.csv.

5. Open
=======

- The clock tree misses three of its own targets: 15 tree pins of clk over
  45 ps at SS and 16 at FF (52.5 ps at clk_tap_7_51/A), the clk_ras root
  input at 68.5 ps, and the insertion delay of clk at 352.5 ps at SS against
  350 ps. All three are worse than release 1.2 and stand in
  signoff/pending. The two repair rounds route the clock nets again, and
  no clock repair follows them.
- 373.28 um of trunk wire below M6, against R18's 328.31 um.
- ``make views`` and ``make views-check`` ran in R20's clone after
  sign-off, and the check passed. Its single-corner block sessions at FF
  report a worst hold of -4.6 and -6.4 ps (func) and -10.3 ps (shift) against the
  port budgets of the views' own SDC files, whose reference register was
  chosen in the session that wrote them. ``--release`` was not run.
- The input hold goal rests on the reference registers of this one run
  (a 4.7 ps difference at FF between the flow's mean and sign-off's).
