.. ===========================================================================
.. r14_balance_window.rst : balance window, trunk guides moved, wider margin
.. ===========================================================================

====================================================================
Run R14: balance window, trunk guides on M6 and M7, 30% last margin
====================================================================

1. What ran
===========

``make signoff SIGNOFF_ARGS=--record`` at 8 threads on the flow of commit
27e3954 (the commits up to 1381a54 change documents only). The run was
started from the clock tree stage on R13's placement, stopped by the end of
a session during the first repair round, and resumed from the repair stage,
since the stages before it were complete and unchanged. Against R13 it has:

- the column balance aimed at 0 to 20 ps ahead of the far column, with at
  most 2 ps behind, and a last round that only measures;
- every run of a trunk net's guide below M6 moved to M6 or M7 before each
  detailed routing, with via stacks at pins (trial E4);
- a slew margin of 30% in the second repair round, against 20% before.

2. Results
==========

The figures of the steps are listed below, from the flow's own logs.

=======================================  ==========================================
Step                                     Figure
=======================================  ==========================================
clock tree                               4 repeaters, 28 rib drivers, 199 taps,
                                         1,557 leaf drivers, 18 delay buffers;
                                         columns 11.3 to 15.7 ps ahead of the far
                                         one (263.6 ps) on placement estimates
detailed routing                         158 guide runs moved; trunk wire below M6
                                         334.10 um off pins
clock tree, routed, before repair        SS: 7 pins over 45 ps (53.7 ps at
                                         clk_tap_7_44/A), insertion 348.7 ps,
                                         skew 55.0 ps; FF: 8 pins (56.0 ps)
repair round 1                           before: setup -29.6 ps, hold -2.1 ps,
                                         387 slew pins; 908 slew buffers, 637
                                         hold buffers; after routing: -6.1 ps,
                                         +1.5 ps, 1 pin
repair round 2 (30% slew margin)         3,641 slew buffers in 2,305 nets, 183
                                         hold buffers; after routing: setup
                                         -0.3 ps, hold +1.1 ps, no slew pin
=======================================  ==========================================

Sign-off gave SIGNOFF FAIL with 27 checks passed. Slack failed by one
endpoint at SS::

   fail setup/func/SS: -0.000272 ns (at least 0), u_pend_buf.capture_data[455]$_DFF_P_/QN to u_retry.ecc_info[23]$_DFFE_PP_/D; 1 of 29279 endpoints miss, by 0.000272 ns in all

Electrical passed every pin, and failed only on its pending row from R13
("nothing fails under the pending row stash_engine:electrical: remove the
row"), which is now removed. Hold was +1.1 ps at FF. Cell area rose from
13,069 to 13,373 um2 and power from 97.4 to 97.8 mW, mostly from the
second round's slew buffers.

The project's own checks on the final database are listed below.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
SLVT share                  PASS, 9.94% of 98,210 instances
four-state reset, scan      PASS, PASS (16 chains)
clock tree, SS              FAIL: 9 tree pins over 45 ps (worst 52.4 ps at
                            clk_repeater_4/A); insertion 352.6 ps at
                            u_tx_sched.mesh_req_flit[567]; skew 57.9 ps met
clock tree, FF              FAIL: 8 tree pins over 45 ps (worst 54.2 ps at clk_tap_7_44/A);
                            insertion 261.6 ps and skew 64.4 ps met
clock wire                  FAIL: 308.31 um of trunk wire below M6 away from pins
==========================  ==============================================================

Against R13: data slew from 4 pins to none, setup from +6.3 to -0.3 ps,
insertion from 351.1 to 352.6 ps, clock slew pins at SS from 10 to 9, and
trunk wire below M6 from 436.61 to 308.31 um. clk_rib_0_3 now runs on M7
(41.3 ps at its far tap). The insertion delay is now set by a flit
register behind clk_tap_7_43 on the far column's long rib clk_rib_7_5,
and it grew by 3.9 ps from the routed database before repair to the final
one. The slew misses sit on clk_rib_7_5 and on the spine segment that
carries the column drivers of columns 5 and 6 (trial T3).

3. R14b: threshold swaps and sign-off
=====================================

``make signoff SIGNOFF_J=4`` on commit 8f3c21d, in the same build, kept
every stage up to the repair stage and ran the new threshold-swap stage,
the final stage and sign-off (without --record). The swap stage gave::

   [INFO FLW-0992] Threshold swaps: 0 slew misses, setup -0.3 ps, hold 1.1 ps before
   [INFO FLW-0996] u_retry.ecc_info[23]$_DFFE_PP_: SDFHx1_ASAP7_75t_L now SDFHx1_ASAP7_75t_SL, setup 2.6 ps
   [INFO FLW-0997] Threshold swaps: 1 for setup, setup 2.6 ps, hold 1.1 ps after

Sign-off gave SIGNOFF PASS with 30 checks passed (frozen, antenna, rebuilt
and levels not applicable). Its figures are listed below.

==========================  ==================================================
Check                       Result
==========================  ==================================================
slack                       setup +2.6 ps SS (u_pend_buf.capture_data[455] to
                            u_retry.ecc_info[23]), +186.3 ps TT, +254.6 ps
                            FF; hold +19.7 ps SS, +7.4 ps TT, +1.1 ps FF
electrical                  no pin over 70 ps (worst data pin 63.9 ps at SS)
ir                          0.79% VDD, 0.81% VSS
mutants                     29 of 30, 17 of 20
faults, coverage            4 of 4; 100% lines, 98.5% branches
figures                     cell area 13,373 um2, wire 783,224 um, power
                            97.76 mW, throughput 407.8 Gb/s, stash latency
                            6 cycles
==========================  ==================================================

The own checks repeat R14's results, since the swap changed one register's
flavour and no clock cell or wire.

The views were built from R14b's database with ``make views
VIEW_RESULTS=build/r14b/results VIEW_DIR=build/r14b/views`` and read back
with ``make views-check``: PASS, with the models' setup and hold at 65
ports within 0.00 ps of the block's own timing at SS and FF and
clock-to-output within 1.02 ps at SS and 0.85 ps at FF. With the clock
driven and the outputs loaded as in the block's SDC, the figures differ by
up to 28.5 ps at SS, which the check records and does not judge, since the
models leave the clock driver and the load to the chip.

4. Open
=======

- Clock slew on clk_rib_7_5, clk_spine_3_net and clk_tap_4_4_net, and the
  insertion delay (trial T3).
- Trunk wire below M6.
