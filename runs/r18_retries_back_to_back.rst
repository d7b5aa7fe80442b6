.. ===========================================================================
.. r18_retries_back_to_back.rst : complete run of the retry and retire change
.. ===========================================================================

=====================================================
Run R18: complete run of the retry and retire change
=====================================================

1. What ran
===========

R18 is ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=12 SIGNOFF_J=12`` in
a clean clone of 8fa02a2 with its own HOME, from synthesis on. During global
routing the clone was pulled to 9fccd24 and then to ac097fd, which change
the testbench, the documents, the models and the unit regions of the
floorplan check only, none of them an input of a flow stage. The bench,
gatesim, coverage and mutants checks of its sign-off therefore ran with the
bench of ac097fd on the layout of 8fa02a2.

Two earlier starts on b58b37c and dc58048 were stopped in synthesis and in
global placement when the next RTL commit landed. R18a, on 7c3058e, was
stopped in its clock stage after detailed placement had put the first form
of the new retry search on the slow list::

   -381.5  48  u_steer.queue_core[81][1]$_SDFFCE_PN0P_/QN  u_tx_sched.mesh_req_flit[469]$_DFF_P_/SI
   -158.6  31  u_pend_buf.capture_data[497]$_DFF_P_/QN     u_tx_sched.mesh_req_flit[87]$_DFF_P_/D
   -143.9  36  u_retire.head[4]$_SDFF_PP0_/QN              u_retry.candidate_gen$_DFF_P_/D
    -60.6  33  u_retire.head[4]$_SDFF_PP0_/QN              u_retry.candidate_entry[0]$_DFF_P_/D

The first path is a scan link, which the clock stage repairs, and the second
the known decoder path. 8fa02a2 takes the head's decode from registers one
edge old and works out the generation at the booking. In R18 the search's
worst path after detailed placement had +24.0 ps::

   WNS        -170.5 ps   (scan link u_steer.home_node[15][4] to u_tracker.g_target[245].node[4]/SI)
     -28.3  23  u_pend_buf.capture_data[71]$_DFF_P_/QN  u_tx_sched.mesh_req_flit[81]$_DFF_P_/D
      24.0  27  u_retry.booked_entry[0][3]$_DFF_P_/QN   u_retry.candidate_entry[0]$_DFF_P_/D

2. Clock tree and routing
=========================

The clock stage built the tree of R17 with the same balance::

   [INFO FLW-0962] Clock trunk: spine at y 27.44 um with 10 repeaters, 8 columns, 31 rib drivers, 203 taps, 1592 leaf drivers, 20 delay buffers

After its timing repair, setup was +0.2 ps and hold met its 5 ps margin
with 6,306 hold buffers. Global routing had no overflow (27.6% of the
resources, 1,019,647 um) and ended at +0.1 ps. Detailed routing, with
synthesis, placement and the clock stage, took from 11:03 to 12:57 at 12
threads.

3. Repair
=========

The repair rounds and the swaps reported the figures below on the flow's
extraction::

   [INFO FLW-0980] Round 1, before repair: setup -40.3 ps, hold -3.1 ps, 317 slew pins over
   [INFO FLW-0981] ECO round 1: 1944 cells added, 1301 resized or moved, 6108 nets changed
   [INFO FLW-0980] Round 1, after routing: setup -9.3 ps, hold 2.1 ps, 5 slew pins over
   [INFO FLW-0981] ECO round 2: 4548 cells added, 1337 resized or moved, 10341 nets changed
   [INFO FLW-0980] Round 2, after routing: setup -10.9 ps, hold 2.6 ps, 0 slew pins over
   [INFO FLW-0997] Threshold swaps: 7 for setup, setup 2.4 ps, hold 2.6 ps after
   [INFO FLW-0999] Threshold swaps: 0 for hold, setup 2.4 ps, hold 2.6 ps after
   [INFO FLW-0952] Net repair: 0 slew misses, setup 2.4 ps, hold 2.6 ps before

4. Sign-off and own checks
==========================

Sign-off passed with every figure inside its limit::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS stash_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   setup/func/SS   0.002389 ns, u_pend_buf.capture_check[33]$_DFF_P_/QN to u_tx_sched.mesh_req_flit[84]$_DFF_P_/D
   hold/func/FF    0.002531 ns, dma_cpl_data[227] to u_cpl_queue.u_cpl_store.u_ram/wd_in[227]
   bench_throughput_gbps  401.4 (at least 400)

The project's own checks missed on one clock tree pin at FF and on the
trunk layers::

   clk       13565  17338      44.1      0     39.6     346.7     (slow/func)
   clk       13565  17338      45.3      1     71.8     262.7     (fast/func)
   FAIL clock_slew clk: 1 tree pins over 45 ps, worst 45.3 ps at clk_tap_6_30/A
   FAIL trunk_layer: 328.31 um of trunk wire below M6 away from pins (21.32 on M2, 140.80 on M3,
        67.13 on M4, 99.07 on M5), most on clk_rib_6_1 (9.36 um on M3)
   PASS slvt_share: 10.29% of 106378 instances, limit 28%
   PASS x_reset: every control output known after both resets of 30 ns

At SS every tree pin is within 44.1 ps and the insertion delay is 346.7 ps
against 350 ps.

5. Results
==========

The figures of R18 are listed below against R17 (release 1.1).

=================================  ================  ================
Figure                             R17               R18
=================================  ================  ================
RTL                                c849f8d           8fa02a2
synthesized cells                  61,660            66,981
cells at detailed placement        80,413            86,900
cells after routing                98,530            106,378
setup, SS, TT and FF               +3.5, +174.5,     +2.4, +162.5,
                                   +247.3 ps         +242.5 ps
hold, FF                           +1.7 ps           +2.5 ps
data slew, worst at SS             62.0 ps           61.0 ps
tree pins over 45 ps, SS and FF    3 and 3           0 and 1 (45.3 ps)
insertion delay, SS and FF         343.7, 252.9 ps   346.7, 262.7 ps
skew, SS and FF                    42.0, 66.1 ps     39.6, 71.8 ps
trunk wire below M6 off pins       330.25 um         328.31 um
IR drop, VDD and VSS               0.79, 0.84%       0.66, 0.58%
power, test=workload at TT         97.57 mW          101.95 mW
wire                               781,527 um        844,587 um
SLVT share                         9.91%             10.29%
workload figure                    407.8 Gb/s        401.4 Gb/s
sign-off                           PASS, 28          PASS, 28
=================================  ================  ================

The workload figures differ in their load: R17's bench declined a twentieth
of the stashes with round trips of 85 to 115 cycles, and R18's is the
required load of doc/spec.rst section 11.1, so the power figures come from
different activity too. The synthesized count grew by 5,321 cells with the
RTL change. The unit sizes of doc/spec.rst section 2.1 were not measured
again.

The floorplan check passed on the final database with every unit in its
region (u_retire 99.5%, u_retry and u_ingress above 96%), and the scan
shift check passed on all 16 chains.

6. Views
========

``make views FLOW_CORES=2`` in the clone, started when the sign-off run had
ended, built every view, and ``make views-check`` read them back::

   PASS views slow: 202 figures of 65 ports within 0.5 ps setup, 0.5 ps hold, 2.5 ps clock_to_output
   PASS views fast: 202 figures of 65 ports within 0.5 ps setup, 0.5 ps hold, 2.5 ps clock_to_output
   PASS check_views: every view read back, model figures within tolerance at both corners

The clock wire report that ``make views`` writes beside them repeats the
trunk figure of section 4.

7. Release run
==============

``signoff run signoff/stash_engine.toml -j 4 --release --out
build/signoff/release`` ran in the clone beside the views, once the
sign-off run had ended::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS stash_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

8. Open
=======

- Throughput with declines in runs of 7 to 9 in every 140 to 180 stashes,
  391.1 to 397.7 Gb/s (runs/t6_clustered_declines.rst).
- Clock slew on one tree pin at FF, 45.3 ps at clk_tap_6_30/A.
- Trunk wire below M6, 328.31 um.
- The skew at FF is 71.8 ps, within its limit, and the balance does not
  look at FF.
- runs/signoff.csv is that of R18's ``--record``.
