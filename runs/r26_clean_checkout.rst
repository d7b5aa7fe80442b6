.. ===========================================================================
.. r26_clean_checkout.rst : run R26, main's flow from a clean checkout
.. ===========================================================================

=====================================================
Run R26: main's flow built by make from a clean clone
=====================================================

1. What ran
===========

R26 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_J=14 FLOW_CORES=14``
in a clean clone of e3cc868 with its own empty HOME and an empty build
folder, on a new machine: no stage was kept from an earlier build, no stamp
was set by hand, and every stage ran with the files of that one commit,
whose RTL is 9a0a0ed's and whose flow files are main's. It is the first
layout built by main's own flow, in which the trunk guides are cut to
their pins' box from the first detailed routing on (R25 had that only
from its second repair round).

Wall time at 14 threads, from the stage logs:

==============================================  ==========
Stage                                           Time
==============================================  ==========
synthesis, floorplan, placement                 about 15 min
clock stage                                     9 min
global routing with its slew and timing repair  60 min
first detailed routing                          32 min
repair rounds 1 and 2, fill                     81 min
net repair (with its detailed routing)          37 min
threshold swaps, rail stage, final stage, GDS   12 min
sign-off (-j 14)                                38 min
==============================================  ==========

2. Up to the second repair round
================================

Synthesis and placement matched R25: setup -151.2 ps after detailed
placement, and the clock stage built R24's and R25's tree::

   [INFO FLW-0962] Clock trunk: spine at y 27.44 um with 10 repeaters, 8 columns, 41 rib drivers, 211 taps, 1658 leaf drivers, 20 delay buffers

Global routing ended with 1,078,932 um, the figure of R24, and its timing
repair at +0.06 ps. The first detailed routing cut 18 trunk nets' guides
to their pins' box and ended with 0 violations and 886,667 um of wire.
On its database report_clock_wire read 447.69 um of trunk wire below M6
away from pins, 52.67 um of it on clk_rib_0_6, which ran its whole
length on M5: its guides were cut to the box, and the cut keeps global
routing's own guides inside the box, which for this rib lay on M5. The
repair rounds reported::

   [INFO FLW-0980] Round 1, before repair: setup -67.1 ps, hold 0.5 ps, 395 slew pins over
   [INFO FLW-0975] Round 1, before repair: 17 clock path pins over 45 ps, worst u_issue.write_payload\[265\]$_DFF_P_/CLK 55.9 ps
   [INFO FLW-0980] Round 1, after routing: setup -27.5 ps, hold 1.6 ps, 10 slew pins over
   [INFO FLW-0975] Round 1, after routing: 21 clock path pins over 45 ps, worst u_issue.write_payload\[265\]$_DFF_P_/CLK 57.3 ps
   [INFO FLW-0977] ECO round 2: 222 rib taps moved 1.5 um west and east in turn
   [INFO FLW-0981] ECO round 2: 4674 cells added, 1703 resized or moved, 11306 nets changed
   [INFO FLW-0980] Round 2, after routing: setup -59.6 ps, hold -1.3 ps, 118 slew pins over
   [INFO FLW-0975] Round 2, after routing: 25 clock path pins over 45 ps, worst u_issue.write_payload\[265\]$_DFF_P_/CLK 58.9 ps

R25's second round had ended at -58.9 ps, hold +1.3 ps, 108 slew pins and
23 clock path pins. report_clock_wire on the second round's database
(5_route_repaired.odb) read 323.28 um below M6 away from pins (R25: 332.55
um), most on clk_tap_4_5_net (12.19 um on M4).

3. Net repair and threshold swaps
=================================

The net repair resized data drivers and split 67 nets, and repaired five
clock nets::

   [INFO FLW-0952] Net repair: 118 slew misses, setup -59.6 ps, hold -1.3 ps before
   [INFO FLW-0925] Clock net clk_sram_tap_4_net: BUFx24_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, 40.7 ps before and 40.7 ps after on the old wire
   [INFO FLW-0925] Clock net clk_sram_tap_5_net: BUFx24_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, 43.6 ps before and 43.6 ps after on the old wire
   [INFO FLW-0925] Clock net clk_column_6_net: INVx6_ASAP7_75t_SL now INVx8_ASAP7_75t_SL, 45.5 ps before and 37.8 ps after on the old wire
   [INFO FLW-0925] Clock net clk_tap_3_11_net: BUFx24_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, 43.5 ps before and 43.5 ps after on the old wire
   [INFO FLW-0927] Clock net u_issue.u_gate_write.gated_clk_copy_26: 58.9 ps; gate u_issue.u_gate_write.u_icg_copy_26 copied as u_issue.u_gate_write.u_icg_copy_26_split_0, 3 of 10 registers moved to u_issue.u_gate_write.gated_clk_copy_26_split_0
   [INFO FLW-0979] Net repair: setup -23.6 ps, hold 5.0 ps after the timing repair
   [INFO FLW-0958] Net repair: 571 cells added, resized or moved, 67 nets split, every signal net routed again

The resizer stopped at -23.6 ps on ``u_cpl_queue.u_cpl_store.u_ram/addr_in[2]``
(RSZ-0062, 8 endpoints left). Detailed routing ended with 0 violations and
881,643 um of wire. The threshold swaps then reported::

   [INFO FLW-0992] Threshold swaps: 8 slew misses, setup -43.3 ps, hold 1.6 ps before
   [INFO FLW-0994] Threshold swaps: 4 drivers swapped, 3 slew misses left, setup -43.3 ps, hold 1.6 ps
   [INFO FLW-0995] Still over the slew limit: place82216/A
   [INFO FLW-0995] Still over the slew limit: _075225_/A2
   [INFO FLW-0995] Still over the slew limit: place67963/A
   [INFO FLW-0949] Threshold swaps: 4 endpoints passed over, 4 under 0 ps
   [INFO FLW-0997] Threshold swaps: 10 for setup, setup -43.3 ps, hold 1.6 ps after
   [INFO FLW-0938] clk_sram_0: BUFx12f_ASAP7_75t_SL now BUFx12f_ASAP7_75t_L, -39.0 ps at u_cpl_queue.u_cpl_store.u_ram/addr_in[2], setup -39.0 ps
   [INFO FLW-0938] clk_sram_0: BUFx12f_ASAP7_75t_L now BUFx12f_ASAP7_75t_R, -32.0 ps at u_cpl_queue.u_cpl_store.u_ram/addr_in[2], setup -32.0 ps
   [INFO FLW-0939] Threshold swaps: 2 on SRAM clocks, 3 endpoints under 0 ps, setup -32.0 ps, hold 1.6 ps
   [INFO FLW-0999] Threshold swaps: 1 for hold, setup -32.0 ps, hold 2.2 ps after
   [INFO FLW-0987] Threshold swaps: 67 for input hold, worst input hold 8.0 ps, setup -32.0 ps, hold 2.2 ps
   [INFO FLW-0975] Threshold swaps, after: 0 clock path pins over 45 ps

The rail stage turned no cell (``Rail check: 257323 cells in rows, 0
turned``).

4. The setup miss
=================

The worst path on the swapped database, read on the net repair's
extraction at SS, runs from ``dma_cpl_valid`` through 14 buffers and two
gates to ``u_cpl_queue.u_cpl_store.u_ram/addr_in[2]`` (-33.0 ps in that
session). Every cell on it is SLVT already, so no threshold swap can take
it further, and only the SRAM clock swap (+11.3 ps) helped. Seven of the
buffers form one chain of BUFx2 (``wire87594`` to ``wire87600``, from
repair_design of the global routing stage) between the AOI21 at x 159 um
and ``place75850`` at x 133 um: about 4 um apart, each loaded with 1.5 to
2.4 fF and taking about 22 ps, 155 ps for some 30 um of wire. On placement
estimates of the same database, removing six of the seven took that
endpoint from -16.1 to +89.1 ps (worst setup -13.9 ps, elsewhere). The
resizer of the net repair runs with ``-skip_buffer_removal``, since a
removal inside the incremental global routing stopped on GRT-0703 in
trial E2, and so it could not take such a chain out.

Trial E13 ran the net repair on R26's eco stage database in a folder of
its own, outside ``make``, with a step added in front of it:

- E13a removed, on every path under 15 ps of setup, all but the first
  buffer of each run of three or more single-fanout buffers (71
  buffers), inside the incremental global routing. It stopped in
  remove_buffers on GRT-0703 (no segment connects to the pin position),
  as trial E2 had, and its rule also took long-wire repeaters.
- E13b took only buffers within 8 um of their single load, and removed
  them before the incremental global routing started (21 buffers,
  wire87593 to wire87602 among them), touching each joined net once it had
  started so that it would get guides. It stopped on EST-0104
  (inconsistent parasitics state), because it made placement estimates
  ahead of the driver resizing, the same cause as in R25's first net
  repair start.
- E13c is E13b without those estimates. The resizer then ended at
  -6.3 ps of setup (R26's net repair: -23.6 ps), hold +5.0 ps, with 564
  cells added, resized or moved. It then stopped before its routing, where
  the script sources flow/trunk_guides.tcl from its own folder, in which
  no copy had been put, so no routed figure exists and its swaps were not
  run.

E13c's script is scripts/trials/e13/eco_net_chains.tcl, a copy of
flow/eco_net.tcl of e3cc868 with the step added; it is outside the build
and CI, and stays a trial until a routed result exists.

5. Sign-off and own checks
==========================

``make signoff`` printed (checks in the order they ended, notes left out)::

   N/A   frozen, rebuilt, lock (no lock beside the clone), antenna
   PASS  placement, size, structure, design, grid, bench, equiv, crossings,
         coverage, macros, lvs, mutants, parasitics, corners, gatesim, drc,
         power, rtl, ir, clocks, constrained, exceptions, sdc, routing,
         goals, faults
   FAIL  electrical   9 of 13 items passed, 669 s
         fail slew/func/SS: 3 pins over; worst place82216/A 0.08355 ns (at most 0.07), _075225_/A2 0.07577 ns (at most 0.07)
         fail slew/func/TT: 1 pins over; worst place82216/A 0.07142 ns (at most 0.07)
         (and the same in shift)
   FAIL  slack        35 of 36 items passed, 674 s
         fail setup/func/SS: -0.037843 ns (at least 0), dma_cpl_valid to u_cpl_queue.u_cpl_store.u_ram/addr_in[2]; 4 of 30696 endpoints miss, by 0.1013 ns in all
   SIGNOFF FAIL stash_engine (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

``make own-checks`` (run by ``make signoff``) then gave::

   PASS slvt_share: 10.03% of 112524 instances, limit 28%
   FAIL clock_insertion clk: 353.0 ps at u_tracker.g_target[244].node[6]$_DFF_P_/CLK, limit 350 ps
   FAIL check_clock_tree: 2 of 6 corner and mode runs failed (slow/func slow/shift)
   FAIL trunk_layer: 311.14 um of trunk wire below M6 away from pins (15.78 on M2, 62.30 on M3, 102.22 on M4, 130.84 on M5), most on clk_tap_2_7_net (9.71 um on M4)
   PASS x_reset: every control output known after both resets of 30 ns
   PASS scan_shift: all 16 chains deliver the pattern after their length

================================  ==========================  ==========================
Figure                            R25 (files of 4 commits)    R26 (files of e3cc868)
================================  ==========================  ==========================
setup SS / TT / FF                +3.4 / +146.4 / +222.4 ps   -37.8 / +121.4 / +196.1 ps
hold SS / TT / FF                 +9.3 / +6.4 / +2.6 ps       +4.9 / +10.0 / +2.2 ps
data slew, worst at SS            69.96 ps (none over)        83.55 ps (3 pins over)
worst tree pin, SS / TT / FF      41.7 / 39.3 / 40.2 ps       40.3 / 38.9 / 40.7 ps
clk insertion delay, SS/TT/FF     348.6 / 288.4 / 261.7 ps    353.0 / 293.0 / 266.5 ps
clk skew, SS / TT / FF            44.8 / 53.7 / 67.8 ps       47.3 / 59.2 / 74.0 ps
trunk wire below M6               317.01 um                   311.14 um
SLVT share                        9.97%                       10.03%
wire after the last routing       881,418 um                  881,643 um
================================  ==========================  ==========================

No clock tree pin is over 45 ps at any corner or mode, and clk_ras stays
at 28.0 ps and 88.0 ps of insertion at SS. The clock insertion delay at SS
misses by 3.0 ps. The trunk wire below M6 is under release 1.2's 328.31 um
but not zero. runs/signoff.csv of the clone was renewed by ``--record``
with R26's figures; main keeps R25's, since R25 is the layout that signed
off.

6. What was not done
====================

The layout misses setup at SS (-37.8 ps) and data slew (83.55 ps at SS)
and does not sign off, so ``make views`` and ``make views-check`` were not
run on it, and R25 stays the last layout that signed off. The cause of the
setup miss is found (section 4) but not mended in the flow: trial E13c
points to removing the over-buffered chains ahead of the net repair, but
it has no routed result. The data slew misses (place82216/A, _075225_/A2,
place67963/A) and the 3.0 ps of insertion delay at SS were not analysed.
