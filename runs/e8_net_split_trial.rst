.. ===========================================================================
.. e8_net_split_trial.rst : net repair before the swaps, on R19's database
.. ===========================================================================

====================================================
Trial E8: net repair before the swaps, on R19's data
====================================================

1. What ran
===========

R19 missed sign-off on setup (-1.8 ps at SS) and on data slew at three pins
(95.4 ps worst). The threshold swaps had reached +2.4 ps on the flow's
extraction, and the net repair stage that followed them resized three
drivers to BUFx24 and routed every signal net again, which moved the wires
that the swaps had been judged on. Even the BUFx24 left ``_077731_/A`` at
94.4 ps on its old wire, which ran about 100 um between cells 32 um apart.

Commit cb44712 turns the order round and adds a split. The net repair now
starts from the repair rounds' database (``5_route_repaired.odb``),
resizes drivers as before, and gives a pin still outside 80% of its limit a
BUFx4f halfway between its driver and itself. The new nets get guides from
an incremental global routing, every signal net is routed again, and the
result is extracted. The threshold swaps then run on that extraction, with
a setup goal of 3 ps instead of 1 ps. E8 ran both scripts of cb44712 on
R19's ``5_route_repaired.odb`` and ``5_2_route.spef`` (RTL of 866f895) in
a scratch folder, at 3 threads, through the ORFS ``run`` target with the
flow's settings.

2. Result
=========

The net repair split all three nets and its detailed routing ended with no
violation::

   [INFO FLW-0952] Net repair: 3 slew misses, setup -30.8 ps, hold 0.7 ps before
   [INFO FLW-0955] place81413: BUFx6f_ASAP7_75t_L now BUFx24_ASAP7_75t_L, 95.3 ps at _077731_/A on the old wire
   [INFO FLW-0960] _077731_/A: split by net_split_0108673 at (296.14, 40.91) um
   [INFO FLW-0958] Net repair: 3 drivers resized, 3 nets split, every signal net routed again
   [INFO DRT-0199]   Number of violations = 0.

The swaps then found one slew miss on the new wires, which one swap mended,
and took setup from -30.1 ps to +3.6 ps with 13 swaps::

   [INFO FLW-0992] Threshold swaps: 1 slew misses, setup -30.1 ps, hold 1.2 ps before
   [INFO FLW-0994] Threshold swaps: 1 drivers swapped, 0 slew misses left, setup -30.1 ps, hold 1.2 ps
   [INFO FLW-0997] Threshold swaps: 13 for setup, setup 3.6 ps, hold 1.2 ps after

The figures against R19 are listed below. They are the flow's extraction,
and no sign-off was run on the trial's database.

===============================  ======================  ======================
Figure                           R19 (swaps, then net)   E8 (net, then swaps)
===============================  ======================  ======================
slew pins over after the stage   3 (sign-off, 95.4 ps)   0 (flow)
setup after the last stage       +2.4 ps flow, -1.8 ps   +3.6 ps flow
                                 sign-off
hold after the last stage        +0.7 ps flow            +1.2 ps flow
detailed routing violations      0                       0
===============================  ======================  ======================

3. Open
=======

The trial's database was not taken through the final stage or sign-off,
since the RTL it holds has been replaced. Run R20 uses the same scripts on
the RTL of d57a35d.
