.. ===========================================================================
.. r10_repair_after_routing.rst : make signoff with repair after routing
.. ===========================================================================

===============================================
Run R10: make signoff with repair after routing
===============================================

1. What ran
===========

``make signoff SIGNOFF_ARGS=--record`` at 376d7b4 (8 threads, sign-off at
``-j 8``), from synthesis of the RTL with one register per value (a8a19a1)
through GDS, ``signoff run`` and the project's own checks. Against run R9 it
adds repair after global routing (slew with a 20% margin, setup and hold to
5 ps) and the repair stage flow/eco.tcl between detailed routing and fill.
That stage extracts the routed block with the kit's rules and via
resistances, repairs slew (10% margin), setup (10 ps) and hold (5 ps),
legalizes only new and resized cells, and routes every net again. The run
was stopped once at the start of the repair stage for a fix to its closing
summary and taken up again from the kept stages. The clock tree is the one
of R9.

2. Layout
=========

The table compares the final layouts of R9 and R10.

===============================  =================  =================
Figure                           R9                 R10
===============================  =================  =================
Standard cells (no taps, fill)   87,761             94,090
Clock gate instances             1,336              1,337
Hold buffers                     6,658              8,048
Standard cell area               12,424 um2         12,952 um2
Global route of the last pass    954,288 um         937,877 um, 0 overflow
Wire after detailed routing      803,705 um         787,689 um
Routing violations               0                  0
SLVT share                       8.01%              8.04%
===============================  =================  =================

3. Repair
=========

The repair stage reports these figures on its own extraction, which
matched sign-off's on R9.

=====================================  ==========  ==========  ============
Point                                  Setup       Hold        Slew > 70 ps
=====================================  ==========  ==========  ============
R9, routed                             -62.5 ps    -2.8 ps     2,455
R10, routed, global route repair       -30.6 ps    -2.2 ps     322
R10, after the repair stage            -13.4 ps    0.0 ps      548
=====================================  ==========  ==========  ============

The stage added 474 cells (131 slew buffers, 354 hold buffers) and resized
or moved 194. Routing every net again fixed the repaired nets but moved the
slew of others, so the count rose from 322 to 548. The worst slew pin is
wire73223/A (222.7 ps), and the worst setup path is listed below. Whether
the stage touched them was not checked.

::

  Startpoint: u_pend_buf.capture_check[39]$_DFF_P_
  Endpoint: u_tx_sched.mesh_req_flit[443]$_DFF_P_
                                          1.4034   data arrival time
                                         -0.0134   slack (VIOLATED)

4. Sign-off
===========

Sign-off ended SIGNOFF FAIL with 25 checks passed. The table lists what did
not pass.

============  ========  ==========================================================
Check         Result    Figure or cause
============  ========  ==========================================================
slack         OPEN      setup -13.4 ps at SS on 7 endpoints; hold met everywhere
                        (+0.05 ps at FF)
electrical    OPEN      548 pins over 70 ps at SS, 249 at TT, 196 at FF
rtl           FAIL      every item passes; only the stale pending row of R9 failed
record        FAIL      runs/signoff.csv written by this run; only the stale
                        pending row failed
============  ========  ==========================================================

The rtl check proved 701 outputs, every register's clock and reset and
every macro input, with 710 of 42,184 compare points resting on random
cycles, after the RTL change of a8a19a1. Gate simulation, equivalence,
structure, crossings, power, IR, DRC (93 windows), LVS and routing pass.

5. Own checks
=============

The project's checks ran on the final database and its SPEF.

=================  ======  ===================================================
Check              Result  Figure
=================  ======  ===================================================
SLVT share         PASS    8.04% of 94,090 instances
four-state reset   PASS    every control output known after both resets
scan shift         PASS    all 16 chains
clock tree         FAIL    63 pins over 45 ps at SS (61.4 ps, clk_sram_6/A), 23 at
                           FF; insertion 351.3 ps SS, 255.3 ps FF; skew 44.5 and
                           47.8 ps
clock wire         FAIL    398.2 um of trunk below M6 away from pins
floorplan          FAIL    clk 1.02 um from the middle of the west edge
=================  ======  ===================================================

The floorplan miss came from the RTL change: the smaller cell area moved
the core up by seven rows, and the clock slot followed the core's middle.
The pin placement was corrected afterwards (e6630ca), and the CI flow on a
clean clone of that commit passed the floorplan check. No routed run has
that pin placement yet.

The clock wiring of the routed block is shown below (trunk red, leaves
blue).

.. image:: pictures/r10_clock_routed.png

6. Not run
==========

The hand-off views (``make views``) were not built from this layout. The
tree of trial C3 came after this run.
