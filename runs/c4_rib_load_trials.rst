.. ===========================================================================
.. c4_rib_load_trials.rst : clock stage trials on rib loading
.. ===========================================================================

=============================================
Trials C4a to C4c: clock stage on rib loading
=============================================

1. What ran
===========

Run R20 missed three clock targets that release 1.2 had met: 15 tree pins
of clk over 45 ps at SS (50.7 ps at ``clk_tap_7_51/A``), the clk_ras root
input at 68.5 ps and the insertion delay of clk at 352.5 ps. The over pins
were tap inputs on four ribs, listed below from R20's final database.

==============  =========================================  ================
Rib             Taps                                       Worst tap input
==============  =========================================  ================
``clk_rib_7_7`` 6 far taps, 40 to 68 um from the spine     50.7 ps
``clk_rib_6_4`` 7 taps and 2 SRAM taps, up to 36 um        49.7 ps
``clk_rib_0_5`` 6 far taps, 41 to 61 um                    45.8 ps
==============  =========================================  ================

The far taps of a column had all gone to one rib, however many there were,
and the SRAM taps that ``post_cts.tcl`` adds beside a register tap loaded
their rib beyond its eight taps. ``clk_ras_root`` stood 31 um east of the
place that ``place_beside_port`` gave it, because the legalizer of the
clock stage had moved it (it was already there in ``4_1_cts.odb``).

Each trial ran the clock stage (``do-cts``) of the flow on R20's placed
database (``3_place.odb`` of the RTL of d57a35d) with a changed
``flow/cts.tcl``, and ``scripts/check_clock_tree.tcl`` judged the result at
SS in func mode on placement estimates, which read higher than the
extraction after routing (R20's own clock stage gave 64.5 ps on these
estimates and 50.7 ps after routing).

2. Results
==========

The trials are compared below with R20's own clock stage.

=====  =====================================================  ==========  ====  =======  =========  =========
Trial  Change                                                 Worst slew  Over  clk_ras  Skew       Insertion
=====  =====================================================  ==========  ====  =======  =========  =========
R20    8 taps to a rib, far taps beyond 40 um to one rib      64.5 ps     21    98.1 ps  72.1 ps    387.6 ps
C4a    6 taps to a rib, far taps 3 to a rib, roots held       50.1 ps     11    40.2 ps  63.6 ps    381.4 ps
C4b    8 to a near rib, taps beyond 30 um 4 to a rib          48.8 ps     7     40.2 ps  61.7 ps    379.4 ps
C4c    C4b, SRAM taps counted, 7 to a rib but 8 in column 7   43.3 ps     0     40.2 ps  60.6 ps    379.4 ps
=====  =====================================================  ==========  ====  =======  =========  =========

In C4a the taps were all within the limit, but column 7 had 11 rib drivers
on the last spine segment, and each of their inputs saw 49.5 to 50.1 ps.
Column 7's ribs hang on that segment directly, so the number of its rib
drivers loads the last repeater. C4b kept column 7 at eight rib drivers by
splitting the taps into near and far ones first, and left only the top
near rib of column 6, whose seven taps and two SRAM taps saw up to 48.8 ps.
C4c counts a tap that an SRAM tap will join twice, finding the SRAM's leaf
by the same distance as ``post_cts.tcl``, and allows seven taps to a near
rib except in column 7. Holding the root buffers (``FIRM``) kept
``clk_ras_root`` 1.1 um from the row start, and its input fell from 98.1 to
40.2 ps on the estimates.

3. Outcome
==========

The settings of C4c (``rib_taps`` 7, ``east_rib_taps`` 8, ``far_taps`` 4,
``long_rib`` 30 um, SRAM taps counted, roots held) went into run R21. The
insertion delay on placement estimates fell by 8.2 ps, but the trials did
not route, so the insertion delay, slew and trunk wire after routing are
R21's. The trials ran on R20's placement of the RTL of d57a35d, not on the
RTL of R21.
