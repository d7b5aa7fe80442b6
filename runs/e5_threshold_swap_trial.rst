.. ===========================================================================
.. e5_threshold_swap_trial.rst : threshold swaps on R13's routed database
.. ===========================================================================

=================================================
Trial E5: threshold swaps after the repair stage
=================================================

1. Cause
========

Each repair round ends with a detailed routing of every signal net, and no
repair follows the last one. In R13 that left four inputs over the 70 ps
slew limit at SS (81.4 ps at place61508/A), which the round had seen
inside its 20% margin. R14's first round ended at setup -6.1 ps and its
second at -0.3 ps on the flow's extraction, with no slew miss, after the
second round's margin was widened to 30%.

2. Fix
======

flow/eco_vt.tcl runs as a stage of its own (make eco-vt) between the
repair stage and the final stage. On the routed database with the second
round's parasitics, it gives the driver of each net over the slew limit the
next lower threshold of the same cell, and then swaps the slowest cell of
the worst path while setup stays under 1 ps. Threshold flavours of a cell
share footprint and pins, so no cell moves and no wire changes. A swap is
undone where hold falls below the lesser of its level before and the
repair's 5 ps margin, or where another path falls below the one mended.

3. What ran
===========

The script ran at 2 threads on a copy of R13's 5_2_route.odb and
5_2_route.spef, once with the slew swaps alone, and once more on that
result with the setup goal raised to 8 ps for the trial, since R13's setup
was already met.

========================================  =========================================
Step                                      Result
========================================  =========================================
slew misses before                        4 (place61508/A, wire76728/A,
                                          wire77038/A, wire80614/A)
slew swaps                                wire76603, wire76729 and wire80615 from
                                          LVT to SLVT; wire80614/A to 65.0 ps
slew misses after                         3: place61508/A 75.0 ps, wire76728/A
                                          70.4 ps, wire77038/A (driver already
                                          SLVT)
setup swap, goal 8 ps                     _092404_ XNOR2x2 from RVT to LVT, setup
                                          +6.3 to +9.6 ps, hold +1.8 ps unchanged
========================================  =========================================

On R14's repaired database the first version of the setup step swapped
nothing: every cell of the worst path (u_pend_buf.capture_data[455] to
u_retry.ecc_info[23], 32 stages) was SLVT already, while the registers
keep the threshold they are mapped to. The step now tries the capturing
and launching registers first. So run on R14, it gave:

.. code-block:: text

   [INFO FLW-0996] u_retry.ecc_info[23]$_DFFE_PP_: SDFHx1_ASAP7_75t_L now SDFHx1_ASAP7_75t_SL, setup 2.6 ps
   [INFO FLW-0997] Threshold swaps: 1 for setup, setup 2.6 ps, hold 1.1 ps after

4. Outcome
==========

The swaps mend setup misses of a few picoseconds and slew misses up to
about 10% over the limit. Larger slew misses need a stronger or an extra
buffer, which moves cells and wires and so needs another routing pass. The
stage is in the flow from commit e7a6a42, with the registers tried first
from the commit after it. Sign-off of a database with the swaps was not
part of this trial.
