.. ===========================================================================
.. t5_reset_mutant_proofs.rst : control mutants 91, 93 and 98 under resets
.. ===========================================================================

=================================================================
Trial T5: reset rule proofs for the control mutants 91, 93 and 98
=================================================================

1. Cause
========

Mutants 91, 93 and 98 survived every mutants run since R12. T1 (sections
2.3 and 2.4) argued that each acts only on resets shorter than the minimum
of 30 ns, and T2 showed mutant 91 with a bench copy whose resets were 2 ns
long. No proof under the reset rule had been run. The mutants are listed
below as signoff's mutants.csv gives them.

======  ==============================  ==========================================
Number  Line                            Change in the variant
======  ==============================  ==========================================
91      ras_fifo.sv:229                 write pointer cleared while the request is
                                        low and the acknowledge high
93      ras_fifo.sv:84                  run request raised without waiting for the
                                        acknowledge to be low
98      tracker.sv:97 (logic of 100)    event_valid[0] loads sent_valid during the
                                        core reset as well
======  ==============================  ==========================================

The netlist of signoff's draw (build/h_tests/mut/mutated.v) confirms the
reading of mutant 98: the load of event_valid[0] from sent_valid is enabled
by ``!core_reset | mutant_98`` and comes after the reset load, so the
variant loads sent_valid at every edge.

2. What ran
===========

tests/formal/equiv_reset_mutants.sh writes each variant by sed into its
output folder and fails unless the copy differs from the RTL in exactly the
module name and the mutated line. It then runs ten checks, at most four
solver processes at a time, and run.sh picks it up as an ``equiv_*.sh``
proof. The command was:

.. code-block:: text

   tests/formal/run.sh "$PWD/build/h_formal/run_all"

2.1 Model of clocks, resets and synchronizers
---------------------------------------------

The FIFO proofs run the RTL of ras_events twice, the RTL against the
variant, from one arbitrary common state and with the same inputs. The
harness (reset_equiv_ras.sv) provides the environment below.

======================  ====================================================
Item                    Model
======================  ====================================================
time                    units of 1/8 clk period (142.857 ps), ``clk`` 8 units,
                        ``clk_ras`` 35 units, any phase, one step per edge,
                        coincident edges in either order
reset rule              a reset that fell between steps s-1 and s may rise
                        between r-1 and r only if T(r) - T(s-1) is at least
                        210 units (30 ns), for ``rst_n`` and ``rst_ras_n``
                        alike
power up                both resets low, and both have reached the
                        synchronizer outputs at the first step
metastability           the first flop of every ``sync_bit`` may load the
                        input's previous value where the input changed at
                        that edge (a reset at any edge), twins in the two
                        copies resolve alike when their inputs change alike
core reset              stash_engine's ``reset_sync`` on ``rst_n``, shared
``test_mode``           0
======================  ====================================================

Clocks become step enables: a techmap (reset_equiv_ticks.v) turns every
flop into a global-step flop that loads when its clock net is high, and
reset_equiv_models.sv stands in for rtl/sync_bit.sv with the first stage
above and for the clock gate cell. Tied to its input, the synchronizer
model is the RTL.

The tracker runs on ``clk`` alone. There ``core_reset`` stays high for at
least 25 edges once it rises, since a 30 ns pulse spans 26 edges and the
first may be lost to metastability. tx_sched's RTL drives sent_valid.

2.2 Checks
----------

Mutant 98 is settled in two parts. A Yosys structural proof of the two
trackers (``equiv_make`` with event_valid[0] left unmatched, then
``equiv_simple``) proves every matched signal but event_valid[1]. The
harness (reset_equiv_tracker.sv) then proves by k-induction that
event_valid[1] stays equal in the two copies.

Mutant 93 is settled by a lemma on the RTL alone, that the RTL never holds
back a request that the variant raises (request low, write_cleared high,
acknowledge high, no stop), and a PDR proof of the pair with the lemma
assumed, which keeps every register of the two copies equal.

Mutant 91 is first searched for a difference at the ports from any common
state. The search holds the event details and the stored words at zero,
which narrows it only. From an idle start (request, acknowledge and their
synchronizers low, write pointer zero) it is proven by lemmas on the RTL
alone and a PDR proof of the pair. The lemmas say that the acknowledge does
not fall while the FIFO runs, and that the read side ignores the write
pointer from the second ``clk_ras`` edge after the variant's clear to the
third after the RTL's. The pair proof carries the relation between the two
write pointers and the eight synchronizer stages that may differ.

Each proof is run once more with the rule loosened, and passes only if the
solver finds the difference: resets of one edge for mutant 98, and resets
of 14 units (2 ns) for mutants 93 and 91. The check of mutant 91 starts
from a running FIFO that has delivered every word written and must fail on
the read-side lemma.

3. Results
==========

3.1 Verdict lines
-----------------

The script printed the lines below. The trace of mutant 91 follows in the
log and in section 3.2.

.. code-block:: text

   PASS 98_structure: 11222 are proven and 1 are unproven, event_valid[1]
   PASS 98_reset_rule: event_valid[1] equal for resets of 25 edges or more, k-induction (unbounded)
   PASS 98_one_edge: a one-edge reset makes event_valid[1] differ at step 2
   PASS 93_lemma: the RTL never holds a request back that the variant raises, k-induction (unbounded)
   PASS 93_pair: the two copies keep equal states and ports, PDR (unbounded)
   PASS 93_short: with 2 ns resets the variant raises its request early at step 29
   PASS 91_power_up: not equivalent, the ports differ at step 62 after a power-up reset of 30 ns
   PASS 91_lemma: from an idle start the read side ignores the pointers while they differ, k-induction (unbounded)
   PASS 91_pair: from an idle start the two copies keep equal ports, PDR (unbounded)
   PASS 91_short: with 2 ns resets the read side takes the variant's cleared pointer at step 10
   PASS 93 and 98 equivalent under the reset rule, 91 equivalent from an idle start only (83 s)

The checks and their run times (machine shared with layout jobs) are
listed below.

=============  ==========================  ===================  ========
Check          Start                       Engine               Time (s)
=============  ==========================  ===================  ========
98_structure   any, matched by name        ``equiv_simple``     14
98_reset_rule  any common state            k-induction, 4       1
98_one_edge    any common state            BMC                  1
93_lemma       any common state            k-induction, 50      13
93_pair        any common state            ``abc pdr``          47
93_short       idle                        BMC                  3
91_power_up    any common state            ``abc bmc3``         45
91_lemma       idle                        k-induction, 50      18
91_pair        idle                        ``abc pdr``          71
91_short       running FIFO                BMC                  1
=============  ==========================  ===================  ========

The script took 83 s and run.sh 6 min 9 s, most of it in the SEC-DED jobs.
With ``JOB_TIMEOUT=5`` the script printed FAIL for the six checks cut off
and exited 1.

3.2 Mutant 91 is not equivalent
-------------------------------

The shortest difference found is the trace below, 62 steps of the model.
Times are from the edge before the first step, and both copies start in
the same state.

=========  ===================================================================
Time (ns)  Event
=========  ===================================================================
0.43       power up: both resets low, request, acknowledge and synchronized
           acknowledge low, write pointer 2, read pointer 5, in both copies
1.57       the RTL clears its write pointer (request and acknowledge low), the
           variant keeps 2, since it clears only while the acknowledge is high
30.14      both resets rise
32.43      ``core_reset`` falls and the request rises
42.71      the request reaches the read side, whose pointers are 0
53.00      the read side acknowledges
57.57      the variant's port offers an event (``ras_evt_valid`` high) that was
           never written, the RTL's does not
=========  ===================================================================

A second pair of resets from 50.71 ns in the trace takes no part in the
difference. Every reset is 30 ns long, so the trace is legal, and the
difference needs only a power-up state with the write pointer not zero and
the acknowledge low. This is the state of T1, section 2.3, and the bench
test that would catch it must set that state at power up (the four-state
reset check already fails on the variant). From an idle start the variant is
equivalent, so no other legal trace tells the two apart.

3.3 Difference at the ports with a 2 ns reset
---------------------------------------------

The check of mutant 91 with short resets stops at the read-side lemma. The
same start was also searched at the ports by hand (``abc bmc3``, 371 s),
which is too slow for the script. The ports differed at step 15 (14.9 ns):
a ``rst_ras_n`` pulse of 2 ns stopped the ``clk`` side, whose variant
cleared its write pointer at 4.86 ns, while ``clk_ras`` never saw the
pulse. The RTL then delivered the event written at 2.29 ns and the variant
did not, as T2 found in simulation.

3.4 Margins
-----------

The lemmas were also run by hand at shorter resets from the idle start. The
results are listed below.

=====================  ==========================  ==========================
Lemma                  Holds (k-induction)         Fails (BMC step)
=====================  ==========================  ==========================
93                     90 units (12.9 ns) and up   60 units (8.6 ns), step 37
91                     100 units (14.3 ns) and up  70 units (10.0 ns), step 48
98 (event_valid[1])    2 edges and up              1 edge, step 2
=====================  ==========================  ==========================

3.5 Before and after
--------------------

The status of the three mutants before and after this run is listed below.

======  ================================  =======================================
Number  Before (T2)                       After
======  ================================  =======================================
91      survivor, argued equivalent       not equivalent from a power-up state
        except from a power-up state      with the write pointer not zero (3.2),
                                          proven equivalent from an idle start
93      survivor, argued equivalent       proven equivalent (unbounded)
98      survivor, argued equivalent       proven equivalent (unbounded)
======  ================================  =======================================

4. Open
=======

- Mutant 91 needs a bench test that starts from its power-up state. The
  mutants run starts the design from zeros, and the bench may not reach
  inside the design, so no bench run can set that state. The four-state
  reset check fails on the variant. signoff's mutants run was not repeated,
  and all three mutants remain survivors in its count.
- The model has exact clock periods and any phase, without jitter or
  drift. ``test_mode`` and scan are not covered.
- The FIFO proofs start where the power-up resets have reached both
  domains. The edges before that run from power-up values and are taken as
  part of the arbitrary common state.
- The checks with loosened resets show a difference in state for mutants 93
  and 98 and in the read-side lemma for 91, not at the ports. For 91 the
  port difference was found by hand only (3.3).
