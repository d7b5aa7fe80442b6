.. ===========================================================================
.. e2_eco_guides_trial.rst : repair stage that keeps the routing guides
.. ===========================================================================

=================================================
Trial E2: repair after routing, guides kept
=================================================

1. What ran
===========

The repair stage of run R10 (376d7b4) routed every net again from a new
global route. Its repair fixed the 322 pins over the 70 ps slew limit, but
the new routes moved the slew of nets that it had not touched, and
sign-off found 548 pins over. E2 tried two other ways of routing the
changes, on a copy of R10's detailed-routing database (5_2_route_dr.odb,
which holds the routing stage's guides for all 95,383 signal nets), with 4
threads beside another run. The scripts were copies of flow/eco.tcl in a
scratch folder; the form that worked is committed as 504be1b.

Both forms ran global routing incrementally around the repair
(``global_route -start_incremental`` before it, ``-end_incremental``
after legalization), so that unchanged nets keep their guides and new or
changed nets get new ones. The first attempt stopped in setup repair with
GRT-0703 (no route segment at a pin) after a buffer removal; with
``-skip_buffer_removal`` the repair went through: 131 slew buffers, 244
cells resized or moved, 354 hold buffers, 1,433 nets changed, every one of
them with guides.

=========  ==============================================  ==================================================
Attempt    Routing of the changes                          Outcome
=========  ==============================================  ==================================================
E2a        wires of the 1,433 changed nets removed, all    first detailed-routing pass ended with 3,373,838
           other wires kept                                violations; 1,449 nets broken (checkConnectivity),
                                                           then a crash (exit 139)
E2b        every signal wire removed, guides kept          0 violations after 8 passes, 779,108 um,
                                                           58 minutes at 4 threads
=========  ==============================================  ==================================================

2. Results of E2b
=================

The figures come from the stage's own extraction (the kit's rules and via
resistances), which matched sign-off's on R9's routed database and on
R10's final one (setup -13.4 ps and 548 pins in both).

======================  ======================  ======================
Figure                  R10 (new global route)  E2b (guides kept)
======================  ======================  ======================
setup at SS             -13.4 ps                -14.7 ps
hold                    0.0 ps                  +2.6 ps
pins over 70 ps         548                     177
======================  ======================  ======================

The 177 pins over the limit after E2b, from ``report_check_types
-max_slew -violators`` on its database and extraction:

- 105 on the scan_en tree (up to 172.0 ps at scan_en_tree_1_1054/A). The
  net scan_en_tree_2_1090_net runs from a BUFx12f to 16 BUFx12f inputs
  spread over 74 x 28 um. repair_design leaves nets whose value case
  analysis fixes, and scan_en and test_mode are constant in the SDC.
- 64 output ports (up to 131.2 ps at mesh_req_flit[106]). That port's
  driver, a BUFx16f, stands 108 um from it, with 25.2 fF of wire, and
  repair_design did not split the net: run on E2b's database, it found
  134 nets, inserted 19 buffers and left mesh_req_flit[106] at 131.2 ps
  (177 pins to 173).
- 8 others (up to 101.6 ps at _068363_/B).

With the case analysis of scan_en and test_mode lifted, the same
repair_design took the scan_en pins down (scan_en_tree_1_1054/A to
36.7 ps) and left 64 pins over.

3. What was decided
===================

flow/eco.tcl (504be1b) keeps the guides as in E2b and adds, in each
round:

- slew repair with the case analysis of scan_en and test_mode lifted
  (restored from the SDC for setup and hold repair);
- a buffer (BUFx4f) at each output port whose driver stands more than
  40 um away, made with ``insert_buffer -net``, which keeps the port on
  its net; then slew repair again;
- two rounds, each in its own session: round 1 on 5_2_route_dr.odb,
  round 2 on round 1's result, which writes 5_2_route.odb.

Round 1 of this script on the R10 database, stopped before detailed
routing: 256 nets repaired (172 buffers), 304 output ports buffered, 107
nets repaired after that (108 buffers), 945 cells added, 359 resized or
moved, 2,352 nets changed; on placement estimates for the new nets, setup
+10.0 ps, hold +5.0 ps and no pin over the slew limit. Run R12 takes the
script through routing and sign-off.

4. Open
=======

Routing the changed nets alone, which would leave the other wires where
sign-off measured them, did not work here (E2a). Why the router broke the
kept wires was not found.
