# Stash engine

The stash engine is the cache-stash delivery block of a 400G SmartNIC. It
takes 64-byte lines from the receive DMA, writes each one SEC-DED coded into
a 256-entry pending buffer, and sends it six cycles after acceptance as a
CHI-style stash request to the core that owns its queue, or as a plain write
to its home LLC slice. Declined lines are written home from the buffer,
entries retire in order, and completion records leave only after every
earlier line has retired. It is one flat block in ASAP7 at 875 MHz with
eleven SRAM macros, delivered as a hard macro (two instances per chip).

![Routed layout of run R13](runs/pictures/r13_layout.png)

The picture shows the routed block of run R13: the eleven SRAM macros along
the north edge (dark grey), the placed standard cells (light grey) and the clock trunk
on M6 and M7 (red). The clock wiring alone, leaf nets included, is in
runs/pictures/r13_clock_routed.png.

## Status

The design is **not signed off**. Run R13 (1f64380) is a complete
`make signoff` with the column-driver clock tree, the flit register held
beside the east-edge pins, and the trunk's routing guides widened. Sign-off
gave SIGNOFF FAIL with 27 checks passed: setup and hold are met at every
corner (setup +6.3 ps at SS, hold +1.6 ps at FF), and the one failed item of
slack was the stale pending row of R12's setup miss, since removed (a
partial run of slack and electrical is in runs/r13_column_tree.rst).
Electrical stays open with 4 data pins over the 70 ps slew limit at SS. The
own checks miss clock slew on two ribs (10 pins at SS, worst 51.3 ps), the
insertion delay by 1.1 ps (351.1 ps at SS) and trunk wire below M6
(436.6 um). Every figure below is R13's unless the table says otherwise.
The commits after 1f64380 change documents and run records, and three flow
steps that R13 ran in their earlier form: the trunk guide step
(flow/trunk_guides.tcl, trial E4), and the clock balance window and the
last repair round's slew margin (27e3954), which no run has used yet.

The targets are listed below against the measured results.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 1 KB messages, 5% declined | at least 400 Gb/s | 407.8 Gb/s | R13, signoff bench |
| Stash latency | at most 6 cycles | 6 cycles | R13, signoff bench |
| Setup at SS, TT, FF | 0 ps | met, +6.3 ps at SS (retry read to flit register) | R13, signoff slack |
| Hold at SS, TT and FF | 0 ps | met, +1.6 ps at FF | R13, signoff slack |
| Max transition, data | 70 ps | 4 pins over at SS (worst 81.4 ps), none at TT and FF | R13, signoff electrical |
| Max transition, clock | 45 ps | 10 tree pins over at SS (worst 51.3 ps), 11 at FF, on two ribs | R13, check_clock_tree |
| Clock skew | 80 ps | 40.6 ps SS, 46.9 ps FF | R13, check_clock_tree |
| Clock insertion delay | 350 ps | 351.1 ps SS (1.1 ps over), 254.9 ps FF | R13, check_clock_tree |
| Clock trunk layers | M6 and M7 only | 436.6 um of trunk wire below M6 away from pins | R13, report_clock_wire |
| SLVT share | at most 28% | 9.32% | R13, check_slvt |
| Routing | no violation | 0 after detailed routing, 782,731 um | R13 |
| Outline | 4:1, 46% starting utilization, die at most 43,000 um2 | 414.72 x 103.68 um die (42,998 um2), 4.000:1, 46.0% | R13, check_floorplan and signoff goals |
| Units in their floorplan regions | every unit | all 11 units | R13, check_floorplan (global placement) |
| Clock pin at the west edge's middle | within 1 um | met | R13, check_floorplan |
| Static IR drop | 2% per rail | 0.79% VDD, 0.84% VSS | R13, signoff ir |
| DRC | no class of error beyond a stock block's | passed | R13, signoff drc |
| LVS | clean | passed | R13, signoff lvs |
| RTL against the netlist | match | passed | R13, signoff rtl |
| Placed cells | about 50,000 | 80,413 standard cells at detailed placement and 94,791 after routing, taps, end caps and fill not counted (61,660 synthesized) | R13, make cell-counts |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 | R13, signoff mutants |
| Deliberate faults | each caught | 4 of 4 | R13, signoff faults |
| Coverage | 90% lines and branches | passed | R13, signoff coverage |
| Four-state reset check | no unknown control output | passed | R13, check_x_reset |
| Scan shift through every chain | all chains shift | all 16 chains | R13, check_scan_shift |
| Hand-off views read back | models match the block | setup and hold to 0.00 ps, clock-to-output within 1.04 ps | R13, make views-check |

The planned cell count was set before the first synthesis. QUEUES is 96,
the low end of the accepted range, and no value in the range reaches the
plan: a trial synthesis with the hierarchy kept counts 65,905 cells, and
doc/spec.rst section 2.1 gives each unit's count with the reason it differs
from its estimate.

## RTL freeze

The RTL is frozen at its state of 9efd7c9, with the one change below. Any
later RTL change needs a reason from a report, a review or a failing test,
recorded with it. No RTL change was made after that one. The die is
414.72 x 103.68 um (42,998 um2), fixed by the locked die-area goal.

The change removes registers that the sign-off rtl check of run R9 left
without a partner. Synthesis merged registers that held equal values and
kept one name for each pair, and it inferred a memory for the credit limit
and count of the core table and named their bits differently from the RTL.
Each of these values now has one register: cpl_queue takes the registered
retire count and `input_line` from ingress, the injection index is the low
part of `core_index`, the buffer address is the head's transaction field,
and each Gray pointer of the RAS event FIFO takes its top bit from the
binary count. `core_limit` and `core_count` in steer and `entry_state` in
the tracker are packed arrays, so that no memory is inferred.

## Closed and open

Closed: interface specification, plan, review table and integration notes
(doc/); Murphi models of the message protocol and the pipeline (make model);
the full RTL; the testbench with its reference model (twelve runs, every
protocol counterexample as a directed case, directed cases for R12's
surviving mutants 1 and 23 and for two faults the bench had missed);
proofs of both SEC-DED codes; constraints for the func and shift modes with
every exception listed (doc/spec.rst section 9.5); the flow from synthesis
to GDS with its floorplan, pin, power grid, scan and clock tree scripts;
the repair stage after detailed routing; setup and hold at every corner;
clock skew; the unit placement check in CI (doc/spec.rst section 6.3); the
hand-off views and their read-back, built from R12's and R13's databases
(runs/v1_views_r12.rst, runs/r13_column_tree.rst).

Open, with their figures in signoff/pending: four data slew pins at SS
after the repair stage's last reroute; clock slew on clk_rib_0_3, which
global routing laid on M5, and on clk_rib_7_5; the insertion delay, 1.1 ps
over at a column-4 register that the balance left late; trunk wire below
M6.

Known weaknesses: in R13's draw, control mutants 91, 93 and 98 survive in
the bench (91 is caught by the four-state reset check and listed as a
fault, 93 and 98 are not observable with resets of the minimum length;
runs/t1_test_work.rst). General mutant 10 survives signoff's own proof and
is shown equivalent by tests/formal/equiv_singles_lost.sh, and mutant 28 is
caught by the retirement case of test=completions
(runs/t2_retire_wrap_test.rst). The balance of the clock
columns works on placement estimates and leaves some columns 5 to 10 ps
late. Global routing treats a tap net that reaches a clock gate copy as a
leaf net and may lay it below M6, and the detailed router leaves the
trunk's guides where it finds that cheaper (trials E3 and E4). A placement
region for a unit stops global placement (trials F1 and F2), so the
scheduler is placed by its output registers only. Hold is repaired to a
5 ps margin, and the FF corner closed at +1.6 ps.

## Use

The tools the project needs are on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys, KLayout, and rumur (Debian package)
for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the CI test: signoff lock, design, bench, coverage and mutants; the flow through global placement; signoff's early run; the floorplan check |
| `make place` | flow to detailed placement in build/flow/ |
| `make final` | flow to the routed database and GDS |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks (make own-checks); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views from the final database, into build/flow/views/ |
| `make views-check` | reads the views back and compares the models with the block's timing |
| `make route-picture` | pictures of the routed clock wiring and of the layout |
| `make unit-picture` | placement picture coloured by unit |
| `make unit-sizes`, `make cell-counts`, `make exception-table` | unit sizes, cell counts and the exception table |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the SEC-DED proofs |
| `make unit` | the RAS event path unit bench |

`make views` writes build/flow/views/: stash_engine.odb, stash_engine.gds,
stash_engine.lef, stash_engine_ss_0p63v_100c.lib and
stash_engine_ff_0p77v_0c.lib (aging and OCV derates in the delays),
stash_engine.v, stash_engine.spef, stash_engine_func.sdc,
stash_engine_shift.sdc, stash_engine_clock_wire.rpt and the clock tree
reports stash_engine_clock_{func,shift}_{slow,fast}.rpt. `VIEW_RESULTS`
and `VIEW_DIR` point it at another routed build.

`.ci/run` installs what it needs and calls `make test`.

## Release 1.0

Release 1.0 carries the design of commit 1f64380, the commit of its closure
run R13. The commits after it change documents, run records, the trunk
guide step, the clock balance window and the last repair round's slew
margin, as the status above says. The block
is **not signed off**: R13's sign-off verdict is SIGNOFF FAIL, from the
stale slack row, with electrical open, and `signoff run --release` was not
run, since it needs SIGNOFF PASS. The open items and their best figures
are those of signoff/pending: 4 data slew pins (worst 81.4 ps), clock slew
on two ribs (worst 51.3 ps at SS), insertion 351.1 ps at SS, and 436.6 um of
trunk wire below M6. The release goes on from R13's routed database, whose
views were built with `make views VIEW_RESULTS=build/r13/results
VIEW_DIR=build/r13/views` and read back with `make views-check`
(PASS: setup and hold of 65 ports agree to 0.00 ps at both corners,
clock-to-output within 1.04 ps; runs/r13_column_tree.rst). A rebuild of
the release from a clean checkout (make signoff, then make views) has not
been run; it takes about five hours at 8 threads.
