.. ===========================================================================
.. e11_clock_slew_trial.rst : why R24's clock tree misses 45 ps, and run R25
.. ===========================================================================

=====================================================
Trial E11: clock path slew of the 24-place layout
=====================================================

1. Question
===========

R24's final database had 29 clock tree pins over the SDC's 45 ps clock
path limit at SS and 14 at FF (check_clock_tree), the worst at
``clk_repeater_8/A`` (63.0 ps), although the flow's repair stages reported
no clock pin over it. A run of afb4df0 from a clean checkout read 13 pins
over at TT and 14 at FF, the worst ``clk_repeater_8/A`` (60.13 ps at TT,
61.54 ps at FF) and ``clk_column_delay_39/A``; sign-off's electrical check
does not judge the clock path limit. E11 looks for the stage and the cause.

2. What ran
===========

Run R25 is ``make route`` and then ``make eco`` in a clean clone of
afb4df0 at 11 and 12 threads, which rebuilds R24's stages. Its clock stage
gave the same tree as R24 (``41 rib drivers, 211 taps, 1658 leaf
drivers, 20 delay buffers``). scripts/trials/e11/probe.tcl lists clock
pins by slew with their nets' drivers and wire by layer, on placement
estimates or on the flow's extraction of the repair rounds read back from
a SPEF. flow/clock_slew.tcl (87e40c4) counts the clock path pins over
45 ps in each repair summary (FLW-0975).

3. Findings
===========

The timer's slew report leaves the clock path limit out. On R25's clock
stage database with placement estimates, ``clk_tap_6_45/A`` stood at
45.96 ps; ``report_check_types -max_slew -violators`` and
``max_slew_violation_count`` did not list it, while FLW-0975 counted 14
clock path pins over 45 ps. The repair rounds, the net repair and the
threshold swaps had therefore never seen a clock pin over the limit.

The extraction must be read through a SPEF. On the first detailed routing
(``5_2_route_dr.odb``) an extraction read by the timer directly left every
net at 0 wire capacitance and no clock pin over 45 ps; written and read
back as a SPEF, it gave 46 clock path pins over 45 ps at SS on 12 nets,
as the first repair round's own summary did::

   [INFO FLW-0975] Round 1, before repair: 46 clock path pins over 45 ps, worst u_tracker.g_target\[174\].u_gate.u_icg/CLK 95.1 ps
   [INFO FLW-0975] Round 1, after routing: 43 clock path pins over 45 ps, worst u_pend_buf.g_mask\[1\].u_gate.u_icg_copy_4/CLK 91.3 ps

So the tree misses its limit from the first detailed routing on, not only
after the repair rounds. The nets of the 46 pins, from the probe (SS)::

   clk_tap_6_24_net   BUFx24 tap, 8 loads    M6 53.2, M7 55.6 um     90.0 ps at u_tracker.g_target[174].u_gate.u_icg/CLK
   clk_tap_2_11_net   BUFx24 tap, 9 loads    M6 57.3, M7 135.7 um    88.7 ps
   clk_spine_7_net    INVx13 repeater        M6 37.9, M7 47.0 um     64.7 ps at clk_repeater_8/A, 59.8 ps at clk_column_delay_39/A
   clk_tap_6_38_net   BUFx24 tap, 9 loads    M6 54.3, M7 82.6 um     61.2 ps
   clk_rib_1_4        BUFx24 rib driver      M6 37.5, M7 97.2 um     60.8 ps
   clk_tap_2_13_net   BUFx24 tap, 9 loads    M6 48.2, M7 122.8 um    57.3 ps
   clk_spine_5_net    INVx13 repeater        M6 37.4, M7 51.5 um     53.0 ps
   clk_spine_6_net    INVx13 repeater        M6 37.4, M7 25.2 um     49.5 ps
   clk_spine_8_net    INVx13 repeater        M4 10.8, M6 25.5 um     48.0 ps
   clk_column_6_net   INVx6, 9 rib drivers   M2 to M4 4.4 um         47.1 ps
   clk_tap_6_36_net   BUFx24 tap, 8 loads    M6 35.8, M7 69.2 um     47.1 ps
   u_issue.u_gate_write.gated_clk_copy_26   ICGx5, 11 loads, M2 and M3 55.5 um   47.0 ps

The spine segments are horizontal along the row at y 27.44 um, yet carry
25 to 52 um of M7. ``clk_spine_7_net`` runs from ``clk_repeater_7`` at
x 254 um to its loads at x 281 and 293 um; its global routing guides go
down to the die's bottom edge (y 0 to 1.14 um), and detailed routing
followed them: M7 from y 20.5 down to 1.68 um at x 255.06, M6 along
y 1.68 um to x 279, and M7 back up to 27.41 um at x 280.72. The trunk
guide step (flow/trunk_guides.tcl) kept every guide on M6 and M7 and only
widened it, so every later routing kept the detour. A routing of the clock
nets alone from the same clock stage (trial E10's proxy, base variant)
laid the same segment on 38.4 um of M6 with under 1 um elsewhere, so the
detours come from the full design's global routing. Column 6's net is
short and limited by its INVx6 driving nine BUFx24 inputs.

4. Changes
==========

- f42668c: a trunk net with a guide beyond the box of its pins, widened by
  the guide margin and one gcell, has its guides cut to that box, and
  gets the whole box on M6 and M7 and a stack at each pin's gcell
  (FLW-0974). On R25's first routing that cut 18 nets, among them every
  trunk net of the list above but column 6's, which keeps to its pins; in
  R25's second repair round it cut 20.
- 22fe38a: a column of eight rib drivers or more gets INVx13 or BUFx16f.
  The clock stage of the same placement, run outside the flow's stages at
  2 threads, left ``clk_column_6_net`` under 35 ps on estimates (45.6 ps
  before), with ``clk_spine_9_net`` at 41.8 ps (37.9 ps before). It was
  not routed.
- 87e40c4: FLW-0975 in every repair summary, and check_clock_tree at TT.

The leaf net of ``u_issue.u_gate_write.u_icg_copy_26`` (11 registers on
an ICGx5, 47.0 ps) is not addressed by either change.

5. R25's second repair round
============================

R25's second round ran with f42668c's trunk guides (the first round ran
before it). It cut 20 trunk nets to the box of their pins and reported::

   [INFO FLW-0980] Round 2, after routing: setup -58.9 ps, hold 1.3 ps, 108 slew pins over
   [INFO FLW-0975] Round 2, after routing: 23 clock path pins over 45 ps, worst u_issue.write_payload\[265\]$_DFF_P_/CLK 57.6 ps

check_clock_tree on that database (5_route.odb with 5_2_route.spef) at SS
put every spine segment at 29 to 37 ps (clk_spine_7_net at 30.1 ps on
38.3 um of M6), the skew at 50.1 ps and the insertion delay at 351.4 ps.
Of the pins over 45 ps at SS, seven were on the leaf net of the clock gate
copy ``u_issue.u_gate_write.u_icg_copy_26`` (ten registers, seven at y 30
to 38 um and three at y 48 to 51 um, 57.6 ps) and nine on column 6's
INVx6 (45.6 ps). At TT and FF only the gate copy's net stood over 42 ps
(49.3 and 46.1 ps). report_clock_wire gave 332.55 um of trunk wire below
M6.

6. Outcome
==========

The detours of the trunk nets were the cause of R24's spine misses, and
f42668c's cut guides remove them. The clock stage change of 22fe38a was
taken back at 4fb935b without being routed: the net repair now sizes a
clock driver on the routed wires (column 6's INVx6 became an INVx8) and
copies a clock gate whose registers lie apart, and R25 was taken on from
its second round to sign-off with it (runs/r25_clock_net_repair.rst).
