.. ===========================================================================
.. r25_clock_net_repair.rst : run R25, the 24-place layout with clock repair
.. ===========================================================================

=====================================================
Run R25: the 24-place layout with clock net repair
=====================================================

1. What ran
===========

R25 is the layout of main's RTL (9a0a0ed, retry table of 24 places) in a
clean clone with its own HOME. Its stages ran with these files:

==========================  ===========  ===================================
Stages                      Files of     Threads
==========================  ===========  ===================================
synthesis to first routing  afb4df0      11 (``make route``)
first repair round          afb4df0      12 (``make eco``)
second repair round, fill   f42668c      12 (the clone was pulled before it)
net repair                  78a3455      14 (``make signoff``)
threshold swaps to GDS,     4900253      14 (``make signoff
sign-off                                 SIGNOFF_ARGS=--record
                                         SIGNOFF_J=14``)
==========================  ===========  ===================================

f42668c changed flow/trunk_guides.tcl, which the routing and repair-round
stages hash. So that ``make`` went on from the net repair instead of
routing again, the stamps of the routing and repair-round stages were set
by hand to the hashes of the pulled files. ``make signoff`` at this
record's commit therefore does not rebuild R25 exactly: it would run the
first routing and the first repair round with the cut guides of f42668c.
flow/cts.tcl at main is that of f42668c, so the clock stage is R25's.

The first start of the net repair stopped on EST-0104 (inconsistent
parasitics state) at its first net split, because the placement estimates
were made before the driver resizing (cf30c83); 78a3455 makes them after
it, and the stage ran again from its start. A run of the threshold swaps
of 23c7a6e on the net repair's database, outside ``make``, stopped with a
segmentation fault in the hold loop, which read its path's points after a
swap; 4900253 reads them first, and its run outside ``make`` gave the
figures of section 4 before the stage ran in ``make``.

2. Up to the second repair round
================================

The clock stage gave the tree of R24 (``41 rib drivers, 211 taps, 1658
leaf drivers, 20 delay buffers``). The repair rounds reported::

   [INFO FLW-0980] Round 1, before repair: setup -32.7 ps, hold -18.3 ps, 384 slew pins over
   [INFO FLW-0975] Round 1, before repair: 46 clock path pins over 45 ps, worst u_tracker.g_target\[174\].u_gate.u_icg/CLK 95.1 ps
   [INFO FLW-0980] Round 1, after routing: setup -1.1 ps, hold 2.2 ps, 16 slew pins over
   [INFO FLW-0975] Round 1, after routing: 43 clock path pins over 45 ps, worst u_pend_buf.g_mask\[1\].u_gate.u_icg_copy_4/CLK 91.3 ps
   [INFO FLW-0977] ECO round 2: 222 rib taps moved 1.5 um west and east in turn
   [INFO FLW-0981] ECO round 2: 4755 cells added, 1746 resized or moved, 11484 nets changed
   [INFO FLW-0974] Trunk guides: 20 nets cut to the box of their pins: ...
   [INFO FLW-0980] Round 2, after routing: setup -58.9 ps, hold 1.3 ps, 108 slew pins over
   [INFO FLW-0975] Round 2, after routing: 23 clock path pins over 45 ps, worst u_issue.write_payload\[265\]$_DFF_P_/CLK 57.6 ps

On that database, the spine met its limit at every segment, and the
clock pins over 45 ps were on two nets only (trial E11, section 5):
column 6's INVx6 with nine rib drivers (45.6 ps at SS) and the leaf net of
the gate copy ``u_issue.u_gate_write.u_icg_copy_26`` (57.6 ps). The
second round's worst setup path ran to ``u_tx_sched.mesh_req_flit[138]``.

3. Net repair
=============

The net repair (flow/eco_net.tcl of 78a3455) resized 74 data
drivers and split 63 nets for the 108 slew misses, and then repaired the
clock nets with a pin over 40 ps and the setup and hold misses::

   [INFO FLW-0952] Net repair: 108 slew misses, setup -58.9 ps, hold 1.3 ps before
   [INFO FLW-0925] Clock net clk_sram_tap_5_net: BUFx24_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, 41.2 ps before and 41.2 ps after on the old wire
   [INFO FLW-0925] Clock net clk_column_6_net: INVx6_ASAP7_75t_SL now INVx8_ASAP7_75t_SL, 45.6 ps before and 37.9 ps after on the old wire
   [INFO FLW-0927] Clock net u_issue.u_gate_write.gated_clk_copy_26: 57.6 ps; gate u_issue.u_gate_write.u_icg_copy_26 copied as u_issue.u_gate_write.u_icg_copy_26_split_0, 3 of 10 registers moved to u_issue.u_gate_write.gated_clk_copy_26_split_0
   [INFO FLW-0979] Net repair: setup -15.2 ps, hold 5.0 ps after the timing repair
   [INFO FLW-0958] Net repair: 886 cells added, resized or moved, 63 nets split, every signal net routed again
   [INFO FLW-0974] Trunk guides: 11 nets cut to the box of their pins: clk_rib_0_3 clk_rib_0_5 clk_rib_6_7 clk_rib_6_8 clk_spine_0_net clk_spine_6_net clk_spine_7_net clk_sram_tap_10_net clk_tap_3_7_net clk_tap_3_10_net clk_tap_4_6_net

clk_sram_tap_5 was a BUFx24 already, the largest size, and stayed at
41.2 ps. The data slew fixes alone took setup from -58.9 to -36.3 ps
before the resizer's repair, which stopped at -15.2 ps on
``u_tracker.oldest_line[9]`` (RSZ-0062) after 520 resizes, 504 of them
threshold swaps, and 12 buffers; the hold repair added 222 buffers.
Detailed routing at 14 threads took 61 minutes and ended with no
violation.

4. Threshold swaps
==================

The stage of 4900253 reported::

   [INFO FLW-0992] Threshold swaps: 3 slew misses, setup -10.2 ps, hold 0.5 ps before
   [INFO FLW-0994] Threshold swaps: 1 drivers swapped, 0 slew misses left, setup -10.2 ps, hold 0.5 ps
   [INFO FLW-0949] Threshold swaps: 2 endpoints passed over, 1 under 0 ps
   [INFO FLW-0997] Threshold swaps: 11 for setup, setup -5.6 ps, hold 0.5 ps after
   [INFO FLW-0938] clk_sram_0: BUFx12f_ASAP7_75t_SL now BUFx12f_ASAP7_75t_L, -1.3 ps at u_cpl_queue.u_cpl_store.u_ram/addr_in[3], setup -1.3 ps
   [INFO FLW-0938] clk_sram_0: BUFx12f_ASAP7_75t_L now BUFx12f_ASAP7_75t_R, 5.7 ps at u_cpl_queue.u_cpl_store.u_ram/addr_in[3], setup 3.4 ps
   [INFO FLW-0939] Threshold swaps: 2 on SRAM clocks, 0 endpoints under 0 ps, setup 3.4 ps, hold 0.5 ps
   [INFO FLW-0999] Threshold swaps: 4 for hold, setup 3.4 ps, hold 2.6 ps after
   [INFO FLW-0987] Threshold swaps: 20 for input hold, worst input hold 6.6 ps, setup 3.4 ps, hold 2.6 ps
   [INFO FLW-0975] Threshold swaps, after: 0 clock path pins over 45 ps

The path that no data swap could mend runs from ``dma_cpl_valid`` across
the block to the completion store's address on SLVT buffers only; the
completion store's own clock buffer, two thresholds slower, moved its
clock later. The stage of 78a3455 (the swaps as R24 ran them) had
stopped at the first endpoint that no swap improved and ended at
-5.6 ps, and sign-off of that database (run R25a, stopped after its
slack check) read -3.7 ps at SS on 7 endpoints, with every other check
that had ended passing; the database is the same up to the swaps.
The rail stage turned no cell (``Rail check: 257837 cells in rows, 0
turned``).

5. Sign-off and own checks
==========================

R25a, the sign-off of the database of 78a3455's swaps (``make signoff``,
stopped once its slack check had ended), failed setup at SS by 3.7 ps on 7
endpoints (``u_tracker.group_age[3][0]`` to ``u_tracker.oldest_line[9]``,
and ``dma_cpl_valid`` to ``u_cpl_queue.u_cpl_store.u_ram/addr_in[3]`` at
the same figure), and the electrical check failed only on R24's pending
row, with no data pin over 70 ps. Every other check that had ended passed.

R25's own sign-off is ``signoff run signoff/stash_engine.toml -j 12
--record`` on the final database of 4900253, with signoff/pending of
898c608, and ``make own-checks`` beside it. It printed, in the order the
checks ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 109 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  crossings    6 of 6 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 620 s
   PASS  macros       11 of 11 items passed, 1018 s
   PASS  parasitics   3 of 3 items passed, 1066 s
   PASS  electrical   13 of 13 items passed, 1066 s
   PASS  slack        36 of 36 items passed, 1071 s
   PASS  corners      11 of 11 items passed, 1072 s
   PASS  power        4 of 4 items passed, 1308 s
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  rtl          7 of 7 items passed, 1739 s
   PASS  mutants      2 of 2 items passed, 1758 s
   PASS  clocks       16 of 16 items passed, 3112 s
   PASS  constrained  19 of 19 items passed, 3112 s
   PASS  exceptions   3 of 3 items passed, 3112 s
   PASS  sdc          23 of 23 items passed, 3116 s
   PASS  routing      5 of 5 items passed, 3596 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 322 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stash_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The figures, with R24's, are below.

================================  ==========================  ==========================
Figure                            R24 (files of 64da1a4)      R25 (files of 4900253)
================================  ==========================  ==========================
setup SS / TT / FF                -30.9 / +118.7 / +194.0 ps  +3.4 / +146.4 / +222.4 ps
hold SS / TT / FF                 +13.7 / +8.3 / +2.0 ps      +9.3 / +6.4 / +2.6 ps
data slew, worst at SS            73.4 ps (2 pins over)       69.96 ps (none over)
tree pins over 45 ps, SS/TT/FF    29 / 13 / 14                0 / 0 / 0
worst tree pin, SS / TT / FF      63.0 / 60.13 / 61.54 ps     41.7 / 39.3 / 40.2 ps
clk insertion delay, SS           403.3 ps                    348.6 ps
clk skew, SS / TT / FF            88.8 / -- / 112.8 ps        44.8 / 53.7 / 67.8 ps
trunk wire below M6               352.57 um                   317.01 um
SLVT share                        9.54%                       9.97%
instances without taps and fill   112,901                     113,130
================================  ==========================  ==========================

check_clock_tree passed at SS, TT and FF in both modes; clk_ras stayed
at 28.1 ps and 88.1 ps insertion at SS. check_x_reset and
check_scan_shift (16 chains) passed. report_clock_wire failed as below,
the only own check that failed::

   FAIL trunk_layer: 317.01 um of trunk wire below M6 away from pins (22.25 on M2, 67.48 on M3, 95.90 on M4, 131.38 on M5), most on clk_tap_5_4_net (11.27 um on M4)

Of the 317.01 um, 221.41 um lie on tap nets, 71.24 um on rib nets, 12.67
um on column delay nets, 7.03 um on spine nets and 4.66 um on column and
SRAM tap nets. After the second repair round it was 332.55 um, and R25a's
database, whose wires are those of R25, gave the same 317.01 um.

6. What was not done
====================

The views were not rebuilt and ``make views-check`` was not run on R25.
No ``--release`` run was made, since signoff/pending keeps the trunk wire
row. ``make signoff`` was not run from a clean clone of this record's
commit, so a rebuild of R25 from main has not been shown; section 1 gives
how it would differ. The data slew limit is met by 0.04 ps at one pin and
setup by 3.4 ps. Whether the net repair's 40 ps clock goal leaves enough
room on another layout is not known: R25's last routing raised no clock
pin over 45 ps, and its worst, 41.7 ps at SS, is above the goal.
