.. ===========================================================================
.. r15_release.rst : clean-checkout rebuild for release 1.0
.. ===========================================================================

=================================================
Run R15: rebuild from a clean checkout, release
=================================================

1. What ran
===========

A fresh clone of the repository, with an empty build folder and a HOME of
its own, ran ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=7
SIGNOFF_J=7`` on commit 1381a54. It built the kit, synthesis, floorplan,
placement, clock tree, global and detailed routing, and entered the first
repair round, which the kernel's out-of-memory killer stopped while two
other runs shared the machine::

   Out of memory: Killed process 9335 (openroad.bin) total-vm:19417808kB, anon-rss:18547184kB

The clone was then pulled to commit 68c2e55, which adds the threshold-swap
stage, the new bench case, the proof of mutant 10 and documents, and
changes no input of the stages already built. ``make signoff`` was started
again with the same arguments. It kept every stage up to detailed routing
and ran the two repair rounds, the threshold-swap stage, the final stage,
sign-off and the own checks.

2. Results
==========

Every step gave the same figures as R14 at 8 threads, and sign-off gave
the same figures as R14b except the RTL simulation's wall time (97
figures compared).

=====================================  ==========================================
Step                                   Figure
=====================================  ==========================================
repair round 1                         before: setup -29.6 ps, hold -2.1 ps, 387
                                       slew pins; after routing: -6.1 ps, +1.5 ps,
                                       1 pin
repair round 2                         after routing: setup -0.3 ps, hold +1.1 ps,
                                       no slew pin
threshold swaps                        u_retry.ecc_info[23] from SDFHx1 LVT to
                                       SLVT, setup +2.6 ps, hold +1.1 ps
=====================================  ==========================================

Sign-off gave **SIGNOFF PASS** with 28 checks passed, and lock, frozen,
antenna, rebuilt, levels and record not applicable. The lock check has
nothing to compare in a clone that stands apart from the locked files, as
in CI. It passed in the project's own checkout on R14 and R14b.

==========================  ==================================================
Check                       Result
==========================  ==================================================
slack                       setup +2.6 ps SS, +186.3 ps TT, +254.6 ps FF;
                            hold +19.7 ps SS, +7.4 ps TT, +1.1 ps FF
electrical                  no pin over 70 ps at SS, TT or FF
ir                          0.79% VDD, 0.81% VSS
mutants                     29 of 30, 17 of 20
faults, coverage            4 of 4; 100% lines, 98.5% branches
figures                     cell area 13,373 um2, wire 783,224 um, power
                            97.76 mW, throughput 407.8 Gb/s, stash latency
                            6 cycles
==========================  ==================================================

The project's own checks are listed below.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
SLVT share                  PASS, 9.94% of 98,210 instances
four-state reset            PASS
scan shift                  PASS, all 16 chains
floorplan                   PASS, every unit in its region
clock tree, SS              FAIL: 9 tree pins over 45 ps (worst 52.4 ps at
                            clk_repeater_4/A); insertion 352.6 ps; skew 57.9 ps met
clock tree, FF              FAIL: 8 tree pins over 45 ps (worst 54.2 ps); insertion
                            261.6 ps and skew 64.4 ps met
clock wire                  FAIL: 308.31 um of trunk wire below M6 away from pins
==========================  ==============================================================

3. Incidents
============

A ``make views FLOW_CORES=2``, started in the same build while sign-off ran,
found every stage's hash changed, since the hash then covered the thread
count, and ran synthesis, floorplan, placement and clock tree again before
it was stopped. The databases it wrote were byte-identical to R14's
(2_floorplan.odb, 3_place.odb, 4_cts.odb), and the synthesized netlists
differ from R14's only in the source paths of their attributes, so the
sign-off above read files of the same content. The first ``signoff run
--release``, started beside it, found the synthesized netlist missing for a
moment and stopped with an error in gatesim, and was ended. Commit 363200f
leaves the thread count out of the hashes. The views were then built from a
copy of the final results with ``VIEW_RESULTS``, which runs no flow stage.

4. Views
========

``make views VIEW_RESULTS=build/release/results
VIEW_DIR=build/release/views FLOW_CORES=2`` in the clone, on a copy of the
final results, wrote every view. The clock wire report inside it fails as
the own check does (308.31 um), which the view build allows. ``make
views-check`` on them gave PASS. The models' setup and hold at 65 ports
agree with the block's own timing within 0.00 ps at SS and FF, and their
clock-to-output within 1.02 ps at SS and 0.85 ps at FF. The layout
pictures of R15's final database are the same files as R14's
(runs/pictures/r14_layout.png and r14_clock_routed.png).

5. Release run
==============

``signoff run signoff/stash_engine.toml -j 4 --release --out
build/signoff/release`` in the clone, after the view build, gave::

   SIGNOFF PASS stash_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with the same figures as the sign-off above (setup_slack_ns=0.002594,
power_mw=97.758) and report.json marking it a release run. Its faults check
noted that the project is over 3 GB, so the faults' copies lacked 78 built
files of over 1 MB, and it passed 4 of 4.

6. Open
=======

- Clock slew, the insertion delay and trunk wire below M6 (own checks,
  signoff/pending).
