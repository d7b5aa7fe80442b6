.. ===========================================================================
.. e1_eco_trials.rst : repair on extracted parasitics, tried on run R9
.. ===========================================================================

==============================================
Run E1: repair after routing on the R9 layout
==============================================

1. What ran
===========

Run R9 missed setup by 62.5 ps, hold by 2.8 ps and the 70 ps slew limit at
2,455 pins, because nothing repaired after global routing. The worst slew
pins sit on long nets that detailed routing laid as M2 and M3 staircases.
``net68792``, for example, spans 57 um but has 6.3 kohm in sign-off's
extraction and 245.5 ps of slew at its load, driven by a BUFx6f that the
placement estimate judged sufficient.

The first version of flow/eco.tcl ran three times on a copy of R9's
detailed-routing database (8 and 6 threads). Each extracted the layout with
the kit's rules and via resistances, repaired on those parasitics, and
legalized new and resized cells with all other cells locked.

2. Results
==========

The extraction reproduced sign-off's figures, as the first line of each
attempt shows. The table lists the attempts in order.

=======  ==========================================  ==============================================
Attempt  Routing of the changes                      Outcome
=======  ==========================================  ==============================================
1        incremental global route, wires removed     detailed routing crashed after 1,455 nets with
         from the nets of changed cells               unreached pins (clock tap and scan_en nets
                                                      among them)
2        as 1, with the routing stage's layer rules  repair stopped on GRT-0703 once new nets had
         and placement estimates for new nets         placement estimates
3        every wire removed, global route of every   routed, then stopped at the closing summary
         net, detailed route of every net             (wrong argument count), before the database
                                                      was written
=======  ==========================================  ==============================================

The repair figures of attempt 3, from its log, are listed below.

======================================  ==============================
Step                                    Figure
======================================  ==============================
routed, extracted                       setup -61.5 ps, hold -2.8 ps, 2,455 slew pins
slew repair, 10% margin                 1,966 violations, 2,130 buffers, 519 resized
setup repair, 10 ps margin              28 endpoints, -108.7 ps to +10.5 ps (estimate)
hold repair, 5 ps margin                672 endpoints, 534 buffers
added cells                             2,806
======================================  ==============================

In attempt 1 the new nets had no estimate, so repair took wire load models
(EST-0027). Setup then read -6.8 ps after the slew repair, against
-108.7 ps with placement estimates in attempt 3.

3. Open
=======

No attempt wrote a routed database, so the slack and slew after the repair
were not measured here. Run R10 takes the stage with the database written
before the summary. Routing every net again costs a full detailed route
(about 40 minutes at 6 threads beside another run) and moves parasitics on
nets that the repair did not touch.
