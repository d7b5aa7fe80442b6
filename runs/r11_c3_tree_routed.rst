.. ===========================================================================
.. r11_c3_tree_routed.rst : first routed run of the C3 clock tree
.. ===========================================================================

=====================================================
Run R11: C3 clock tree and clock pin, routed
=====================================================

1. What ran
===========

``make signoff SIGNOFF_ARGS=--record`` on ba18913, at 8 threads: the
first run through routing of the corrected clock pin (e6630ca) and the
C3 clock tree (4f33834). Synthesis, floorplan, placement and the clock
tree stage were taken from an earlier run of the same inputs, which the
stage stamps (content hashes) showed. Global routing with its repair took
53 minutes, detailed routing 36.

The run stopped at the end of the repair stage, after its database
(5_2_route.odb) and extraction were written: its session read
flow/eco.tcl while that file was being edited for the next run, and ended
with ``invalid command name "}"`` at line 129. No fill, final database or
sign-off followed. The own clock and floorplan checks were then run by hand
on the stage's database and extraction (``make -f scripts/checks.mk
check-clock-tree report-clock-wire check-floorplan-built`` with
CHECKS_ODB and CHECKS_SPEF set), and the clock tree was probed on them.

2. Results
==========

=======================================  ===========================================
Step                                     Figure
=======================================  ===========================================
global route, after repair               setup +0.6 ps, hold +5.0 ps (estimates);
                                         2,218 slew buffers, 1,127 hold buffers
detailed route                           0 violations, 783,034 um
repair stage, before (own extraction)    setup -18.9 ps, hold -4.9 ps, 249 slew pins
repair stage, after routing every net    setup -7.7 ps, hold -0.1 ps, 538 slew pins
  again from new global routes
=======================================  ===========================================

The repair stage was R10's: 131 slew buffers, 36 setup endpoints, 425
hold endpoints, 546 cells added. As in R10, routing every net again from
new global routes moved the slew of nets it had not touched (249 pins to
538).

Own checks on the stage's database:

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
clock tree, SS              FAIL: 21 tree pins over 45 ps (worst 54.1 ps at
                            clk_tap_0_23/A), skew 48.2 ps, insertion 352.5 ps at
                            u_tx_sched.mesh_req_flit[476] (limit 350)
clock tree, FF              FAIL: 20 tree pins over 45 ps (worst 56.6 ps), skew 54.6 ps,
                            insertion 258.9 ps
clock wire                  FAIL: 335.77 um of trunk wire below M6 away from pins, of
                            5,285 um of trunk wire; most on clk_rib_0_2 (50.93 um on M5)
floorplan (clock pin)       PASS
==========================  ==============================================================

Against R10 (previous tree), tree pins over 45 ps at SS fell from 63 to
21, and the trunk wire below M6 from 398.2 to 335.8 um; the insertion
delay rose from 351.3 to 352.5 ps.

3. The clock tree, probed
=========================

The path to the latest register clock pin, at SS with the SDC's derates
(``report_checks -format full_clock_expanded``):

::

   clk (in)                                  12.2    12.2
   clk_root/Y (BUFx24_ASAP7_75t_SL)          29.0    41.2
   clk_repeater_1/Y                          50.8    92.0
   clk_repeater_2/Y                          47.3   139.4
   clk_repeater_3/Y                          47.2   186.6
   clk_rib_delay_21/Y (BUFx12f)              28.3   214.9
   clk_rib_driver_19/Y                       43.4   258.3
   clk_tap_7_37/Y                            50.7   309.0
   u_tx_sched.u_gate_flit.u_icg_copy_57/GCLK 42.3   351.3
   u_tx_sched.mesh_req_flit[476]/CLK          1.1   352.5

Each of the four spine segments had a delay chain ahead of its rib
drivers: 10, 7, 4 and 1 buffers. The rib drivers' outputs arrived between
245.8 and 264.0 ps. The far segment's single delay buffer came from the
tree step's second balance round, so the whole tree was later than it
needed to be. Commits 504be1b to 036e8b0 remove the first buffer of each
chain in the repair stage.

The 21 tree pins over 45 ps at SS:

- 7 tap inputs on clk_rib_0_2 (clk_tap_0_17 to 0_23, 46.6 to 54.1 ps).
  That rib net was routed on M5 (50.93 um), without its rule's width.
- 7 tap inputs on clk_rib_7_3 (clk_tap_7_32 to 7_38, 45.0 to 51.9 ps).
- 3 spine repeater inputs (47.9 to 53.9 ps), at the ends of segments of
  about 94 um.
- 4 clock gate inputs on clk_tap_1_17_net (45.5 to 46.2 ps).

.. figure:: pictures/r11_clock_routed.png

   Clock wiring of R11's repair-stage database: trunk in red, leaf nets in
   blue.

4. Open
=======

Clock slew on the two ribs and the spine, trunk wire below M6, and the
insertion delay after the chain heads are removed: run R12.
