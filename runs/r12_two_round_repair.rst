.. ===========================================================================
.. r12_two_round_repair.rst : two-round repair stage, complete sign-off
.. ===========================================================================

=====================================================
Run R12: repair in two rounds, guides kept
=====================================================

1. What ran
===========

``make signoff SIGNOFF_ARGS=--record`` on 036e8b0, at 8 threads. Every
stage up to detailed routing had the same inputs as run R11 and was taken
from it (stage stamps). The repair stage (flow/eco.tcl) ran in its new
form:

- round 1, on the detailed-routing database: the first delay buffer of each
  spine segment's chain removed (clk_rib_delay_0, 10, 17 and 21), slew
  repair with the case analysis of scan_en and test_mode lifted, a buffer
  at each output port more than 40 um from its driver, setup and hold
  repair, every signal net routed again inside kept or incremental guides;
- round 2, the same repair on round 1's routed and extracted database.

A start on 504be1b (without the clock edit) was stopped after 13 minutes
to add it. Two starts after that stopped in round 1 within minutes, on
GRT-0703 (remove_buffers under incremental routing, c625d6a) and EST-0104
(clock edits after extraction, ba617fd); 036e8b0 holds both fixes.

2. Results
==========

Figures of the repair stage come from its own extraction, the others from
sign-off.

=======================================  ==========================================
Step                                     Figure
=======================================  ==========================================
round 1, before repair                   setup -15.8 ps, hold -4.2 ps, 249 slew pins
round 1, repair                          253 + 92 nets repaired (262 buffers), 285
                                         ports buffered, 47 setup and 413 hold
                                         endpoints (410 hold buffers); 962 cells
                                         added, 329 resized or moved
round 1, after routing                   setup -19.8 ps, hold -13.6 ps, 12 slew pins
round 2, repair                          61 nets (56 buffers), 11 setup endpoints,
                                         187 hold endpoints (205 hold buffers)
round 2, after routing                   setup -6.8 ps, hold +3.1 ps, 5 slew pins;
                                         0 violations, 783,663 um
sign-off                                 SIGNOFF OPEN, 26 passed; open: slack,
                                         electrical
=======================================  ==========================================

Round 1's hold figure after routing (-13.6 ps) was worse than its repair
expected, since the clock edits changed the spine nets' parasitics, which
the session could not extract again before repair; round 2 repaired it.

Sign-off (build/signoff/stash_engine, report.json):

=====================  =======================================================
Check                  Result
=====================  =======================================================
slack                  setup -6.8 ps at SS, 1 of 29,288 endpoints
                       (u_pend_buf.capture_data[63] to
                       u_tx_sched.mesh_req_flit[80]); setup +162.7 ps TT,
                       +240.4 ps FF; hold +22.7 ps SS, +10.6 ps TT, +3.1 ps FF
electrical             slew: 1 pin over 70 ps at SS (eco1_port_14587979/A,
                       76.1 ps), 1 at TT (71.3 ps), 4 at FF (clk_rib_driver_18/A
                       and 19/A, 71.4 ps); capacitance met
all others             passed (drc on 93 windows, lvs, ir, rtl, mutants 26 of 30
                       and 17 of 20, coverage, gatesim, clocks, crossings)
figures                cell area 13,048 um2, wire 783,664 um, power 96.6 mW,
                       throughput 407.8 Gb/s, stash latency 6 cycles
=====================  =======================================================

Own checks (make own-checks after sign-off):

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
SLVT share                  PASS, 7.87% of 94,898 instances
clock tree, SS              FAIL: 25 tree pins over 45 ps (worst 69.5 ps at
                            clk_rib_driver_18/A); skew 51.8 ps and insertion 343.9 ps met
clock tree, FF              FAIL: 22 tree pins over 45 ps (worst 71.4 ps); skew 62.6 ps,
                            insertion 257.4 ps met
clock wire                  FAIL: 335.40 um of trunk wire below M6 away from pins, most on
                            clk_rib_0_2 (50.93 um on M5)
four-state reset            PASS
scan shift                  PASS, all 16 chains
floorplan (clock pin)       PASS
==========================  ==============================================================

Against R10: setup from -13.4 to -6.8 ps, slew pins at SS from 548 to 1,
insertion from 351.3 to 343.9 ps. The clock slew got worse at the far
segment: with clk_rib_delay_21 gone, clk_spine_3_net drives the seven rib
drivers of columns 6 and 7 over about 50 um, and their inputs reach 69.5 ps
at SS. The removal of that one buffer traded the insertion limit for these
pins; a rib driver stage that is not a delay (a buffer that splits the net)
is the next step.

.. figure:: pictures/r12_clock_routed.png

   Clock wiring of R12's final database: trunk in red, leaf nets in blue.

3. Open
=======

- One setup endpoint (-6.8 ps) and six slew pins (signoff electrical).
- Clock slew: the far spine net, the ribs clk_rib_0_2 (routed on M5) and
  clk_rib_7_3, and the spine repeater inputs.
- Trunk wire below M6 (335.4 um), most of it where global routing laid a
  rib or tap net on M5 or detailed routing left jogs on M3 and M4.
