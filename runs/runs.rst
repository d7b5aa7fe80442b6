.. ===========================================================================
.. runs.rst : table of flow runs of the stash engine
.. ===========================================================================

=====================
Stash engine runs
=====================

1. Run table
============

Every run that reached placement is listed below. Timing is setup at SS
(0.63 V, 100 C) with the project SDC (aging and OCV derates, 35 ps
uncertainty), with estimated parasitics: before the clock tree for the P
runs, after it for R runs that ended in the clock stage, at global
routing for R6 and C3, and from signoff's extraction for R7, R9, R10, R12,
R13, R14, R14b and R15.
Hold is the worst of SS and FF. OVF counts overflowing gcells, DRC the
violations left by detailed routing. Cells count placed standard cells
without taps. E1 ran the repair stage on R9's routed database, E2 on
R10's. E2 and R11 give the repair stage's own extraction, which matched
sign-off's on R9 and R10. R12's cell count is the instance count of its
SLVT check, which may include cells that the earlier counts left out.

====  ========  ================  ==========  =========  ========  ====  ========  =====  ==========  =======================
Run   RTL       Stage reached     WNS (ps)    TNS (ps)   Hold      OVF   DRC       SLVT   Cells       Record
====  ========  ================  ==========  =========  ========  ====  ========  =====  ==========  =======================
P1    38993e9   detailed place    -81.7       -11,546    not run   --    --        6.5%   88,507      p1_p3_first_placements
P2    between   detailed place    -414.3      -318,279   not run   --    --        2.4%   96,136      p1_p3_first_placements
P3    between   detailed place    -69.5       -5,642     not run   --    --        2.1%   84,012      p1_p3_first_placements
P4    e6edd22   detailed place    +35.9       0.0        not run   --    --        4.7%   79,447      p4_placement_met
P5    9efd7c9   detailed place    +21.3       0.0        not run   --    --        6.3%   78,091      p5_queues_96
C1    between   global route      -407        --         -75.9     0     not run   --     --          c1_first_clock_tree
C2    a38608a   clock tree only   --          --         --        --    --        --     --          c2_clock_tree_trials
R1    476a477   clock, stopped    --          --         -45.1     --    --        --     --          r1_r5_flow_attempts
R2    54e3cd1   clock, stopped    --          --         -22.0     --    --        --     --          r1_r5_flow_attempts
R3    cf24f5f   clock, failed     --          --         -27.7     --    --        --     --          r1_r5_flow_attempts
R4    77c322f   clock, failed     --          --         +3.1      --    --        --     --          r1_r5_flow_attempts
R5    4cda514   global route      +0.3        0.0        +2.9      22    --        --     --          r1_r5_flow_attempts
R6    2045fa2   detailed route    -77.9       -5,874     -15.9     0     3         --     87,737      r6_first_routed
R7    44d689c   routed, signoff   -83.0       --         -14.9     0     0         8.0%   88,127      r7_first_signoff
R8    9f036e5   global, stopped   --          --         --        --    --        --     --          r7_first_signoff
R9    72ff710   signoff, full     -62.5       --         -2.8      0     0         8.0%   87,761      r9_complete_signoff
E1    72ff710   ECO, stopped      --          --         --        --    --        --     --          e1_eco_trials
C3    72ff710   global route      -55.5       --         -5.9      0     not run   --     --          c3_clock_tree_trial
R10   376d7b4   signoff, full     -13.4       -38.3      +0.0      0     0         8.0%   94,090      r10_repair_after_routing
E2    376d7b4   ECO, routed       -14.7       --         +2.6      --    0         --     --          e2_eco_guides_trial
R11   ba18913   ECO, failed       -7.7        --         -0.1      0     0         --     --          r11_c3_tree_routed
R12   036e8b0   signoff, full     -6.8        -6.8       +3.1      0     0         7.9%   94,898      r12_two_round_repair
F1    6653123+  global, failed    --          --         --        --    --        --     --          f1_unit_placement_trials
F2    6653123+  global, failed    --          --         --        --    --        --     --          f1_unit_placement_trials
F3    6653123+  detailed place    -336.5      -467.8     not run   --    --        5.7%   85,034      f1_unit_placement_trials
E3    036e8b0   detailed route    --          --         --        0     0         --     --          e3_trunk_guides_trial
G1    f0f3c75   global route      --          --         --        0     not run   --     --          g1_spine_width_trials
R13   1f64380   signoff, full     +6.3        0.0        +1.6      0     0         9.3%   94,791      r13_column_tree
E4    1f64380+  detailed route    --          --         --        0     0         --     --          e4_trunk_guides_moved_trial
R14   27e3954   signoff, full     -0.3        -0.3       +1.1      0     0         9.9%   98,210      r14_balance_window
R14b  8f3c21d   signoff, full     +2.6        0.0        +1.1      0     0         9.9%   98,210      r14_balance_window
R15   68c2e55   signoff, full     +2.6        0.0        +1.1      0     0         9.9%   98,210      r15_release
E5    1f64380+  ECO, routed       +9.6        --         +1.8      --    --        --     --          e5_threshold_swap_trial
T3a   1381a54+  global, failed    --          --         --        --    --        --     --          t3_far_rib_trials
T3b   1381a54+  detailed route    --          --         --        0     0         --     --          t3_far_rib_trials
E6    24ecaaf+  ECO, failed       --          --         --        --    --        --     --          e6_clock_wires_kept_trial
T4a   24ecaaf+  clock tree only   --          --         --        --    --        --     --          t4_inverter_spine_trials
T4b   8d768e8   clock tree only   --          --         --        --    --        --     --          t4_inverter_spine_trials
T4c   8d768e8+  clock tree only   --          --         --        --    --        --     --          t4_inverter_spine_trials
R16   24ecaaf   signoff, full     +2.0        0.0        -0.4      0     0         9.6%   98,178      r16_far_rib_tree
R16b  332cfa9   signoff, full     +2.2        0.0        +3.1      0     0         9.6%   98,178      r16_far_rib_tree
R17   c849f8d   signoff, full     +3.5        0.0        +1.7      0     0         9.9%   98,530      r17_inverting_spine
E7    47591a2   ECO, routed       --          --         --        --    0         --     --          e7_clock_net_reroute_trial
R18a  7c3058e   clock, stopped    -381.5      -994.9     --        --    --        4.5%   92,507      r18_retries_back_to_back
R18   8fa02a2   signoff, full     +2.4        0.0        +2.5      0     0         10.3%  106,378     r18_retries_back_to_back
R19a  e6ba329   global, stopped   --          --         --        --    --        --     --          t7_retry_table
R19b  5881e63   detailed place    -127.0      -1,063.1   not run   --    --        5.0%   93,755      t7_retry_table
R19   866f895   signoff, failed   -1.8        -1.8       +0.6      0     0         11.1%  110,890     r19_retry_table
E8    866f895+  ECO, routed       +3.6        --         +1.2      --    0         --     --          e8_net_split_trial
R20   d57a35d   signoff, full     +3.3        0.0        +1.4      0     0         10.9%  110,713     r20_retry_order
C4a   d57a35d+  clock tree only   --          --         --        --    --        --     --          c4_rib_load_trials
C4b   d57a35d+  clock tree only   --          --         --        --    --        --     --          c4_rib_load_trials
C4c   d57a35d+  clock tree only   --          --         --        --    --        --     --          c4_rib_load_trials
T9    various   floorplan only    --          --         --        --    --        --     --          t9_retry_table_size
R21a  cea7877+  global, stopped   -90.7       --         +4.9      --    --        --     --          t9_retry_table_size
R21   7a043ab   global, stopped   -74.8       -23,096    --        --    --        --     --          r22_decoder_registers
P6    7a043ab+  global place      -237.6      -3,275     not run   --    --        3.5%   91,483      r22_decoder_registers
R22   17ce631   signoff, full     +3.25       0.0        +0.9      0     0         10.4%  110,963     r22_decoder_registers
E9a   17ce631   detailed route    --          --         --        --    0         --     --          e9_rib_rule_trial
E9b   17ce631   detailed route    --          --         --        --    0         --     --          e9_rib_rule_trial
E9c   17ce631   detailed route    --          --         --        --    0         --     --          e9_rib_rule_trial
T10   f03a9c0   bench only        --          --         --        --    --        --     --          t10_decline_patterns
R23   f03a9c0   repair, lost      -13.3       --         -0.2      0     0         --     --          r23_retry_table_20
E10   9a0a0ed+  clock route only  --          --         --        --    0         --     --          e10_rib_tap_alternation_trial
R24   64da1a4   signoff, failed   -30.9       -207.3     +2.0      0     0         9.5%   112,901     r24_retry_table_24
E11   22fe38a   clock probes      --          --         --        --    --        --     --          e11_clock_slew_trial
R25a  78a3455   signoff, stopped  -3.7        --         --        0     0         --     --          r25_clock_net_repair
R25   4900253   signoff, full     +3.4        0.0        +2.6      0     0         10.0%  113,130     r25_clock_net_repair
E12a  9a0a0ed+  trunk route only  --          --         --        --    278       --     --          e12_trunk_first_trial
E12b  9a0a0ed+  trunk route only  --          --         --        --    508       --     --          e12_trunk_first_trial
E12c  9a0a0ed+  trunk route only  --          --         --        --    5         --     --          e12_trunk_first_trial
E12d  9a0a0ed+  trunk route only  --          --         --        --    8         --     --          e12_trunk_first_trial
E12e  9a0a0ed+  detailed route    --          --         --        --    0         --     --          e12_trunk_first_trial
R26   e3cc868   signoff, failed   -37.8       -101.3     +2.2      0     0         10.0%  112,524     r26_clean_checkout
E13c  e3cc868+  net repair, est.  -6.3        --         +5.0      --    --        --     --          r26_clean_checkout
====  ========  ================  ==========  =========  ========  ====  ========  =====  ==========  =======================

"between" marks RTL that was being edited while the run started, so it
matches no commit, and "6653123+" flow scripts edited on top of that commit
(the trial's record gives the edit). F3's WNS is that of a scan link after
detailed placement, which the clock stage repairs. E3 routed R12's global
routing database again, E4 R13's, and G1 variant A is the one of its
four that routed. E5 swapped thresholds on R13's routed database with a
setup goal of 8 ps for the trial. T3a and T3b ran the clock tree stage
again on R14's placement with the tree changes of their record, and T3b
was judged on its clock figures after detailed routing. E6 ran R15's first
repair round again with the clock nets' wires kept. T4a to T4c ran the
clock stage on R15's placement with the spine variants of their record.
R16b is R16's database through the repair stages of 52dc8d1, on a branch
commit (332cfa9) that keeps the T3 tree. R17 started on 8d768e8 and was
pulled to c849f8d before its threshold swaps, as its record gives. E7
routed one clock net of R17's final database again in R17's clone. R18a
was stopped in its clock stage, and its WNS is that of a scan link after
detailed placement. Its record gives the functional paths that decided
8fa02a2. R18 was pulled to ac097fd during global routing, as its record
gives, with no input of a flow stage changed. R19 failed sign-off on setup
and on data slew at three pins, and its net repair stage ran four times
with different scripts, as its record gives. E8 ran the net repair and
swaps of cb44712 on R19's repaired database, and its figures are the
flow's extraction. R20 started on d57a35d and was pulled to cb44712, 76e310f
and c691e72 before the stages that those commits change, as its record
gives. C4a to C4c ran the clock stage on R20's placement with the
changes of their record, judged on placement estimates. T9 synthesized and
floorplanned seven table sizes and forms, as its record gives. R21a ran
cea7877 with the clock stage of C4c, and its WNS is the clock stage's,
where it was stopped because the bench failed on that RTL. R21 was
stopped during the repair of global routing, and its WNS and TNS are the
repair's last. P6 held the retry decoder registers under the middle of
the buffer row and was stopped after global placement. R22 ran R21's
clone from placement with the files of 7e01970 and ed5df2c, and its final
stage ran again with the rail stage of 17ce631 after the first stopped on
the supply check, as its record gives. E9a to E9c routed R22's global
routing again outside make with the rib rule changed below M6, and were
judged on the trunk wire after detailed routing alone. T10 ran decline patterns in the bench at 20 places and, in a
scratch clone, at 22, with one trial synthesis. R23's figures are those of its first repair round after routing.
The run was lost with its machine during the second round. E10 routed
the clock nets of R24's clock stage alone, with the rib taps moved by
scripts/trials/e10, and was judged on the trunk wire below M6. R24 ran
9a0a0ed and was pulled to 64da1a4 before its second repair round, as its
record gives. R25 rebuilt R24's stages from afb4df0 to the first
repair round, was pulled to f42668c before its second round and to
78a3455 and 4900253 for the net repair and the threshold swaps, as its
record gives. R25a is the sign-off of R25's database with the threshold
swaps of 78a3455, stopped after its slack check. E11 probed R25's
databases and ran the clock stage of 22fe38a on R25's placement outside
the flow's stages. E12a to E12d routed the trunk nets of R25's final
database alone, with M2 to M5 blocked outside the reach of their pins
(scripts/trials/e12), and were judged on the trunk wire below M6 and the
violations left; E12a was stopped by its time limit. E12e routed every
other net round E12d's trunk, with no extraction or repair. R26 is make
signoff from a clean clone of e3cc868 on an empty build folder. E13c ran
R26's net repair outside make with over-buffered chains removed first, and
its WNS is the resizer's before routing; it stopped before routing on a
missing copy of flow/trunk_guides.tcl. P1 to P3 are kept because they decided the RTL changes
of e6edd22. Cells count placed standard cells without taps and endcaps for
P4; for P1 to P3 the flow's report counted taps too (about 4,700).
