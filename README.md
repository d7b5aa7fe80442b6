# Stash engine

The stash engine is the cache-stash delivery block of a 400G SmartNIC. It
takes 64-byte lines from the receive DMA, writes each one SEC-DED coded into
a 256-entry pending buffer, and sends it six cycles after acceptance as a
CHI-style stash request to the core that owns its queue, or as a plain write
to its home LLC slice. Declined lines are written home from the buffer,
entries retire in order, and completion records leave only after every
earlier line has retired. It is one flat block in ASAP7 at 875 MHz with
eleven SRAM macros, delivered as a hard macro (two instances per chip).

![Routed layout of run R14](runs/pictures/r14_layout.png)

The picture shows the routed block of run R14, whose picture is the same
file as R15's: the eleven SRAM macros along the north edge (dark grey), the
placed standard cells (light grey) and the clock trunk on M6 and M7 (red).
The clock wiring alone, leaf nets included, is in
runs/pictures/r14_clock_routed.png.

## Status

Sign-off passes: run R15, the release build from a clean checkout, gave
**SIGNOFF PASS** with 28 checks passed (runs/r15_release.rst). The clone
started on 1381a54 and was pulled to 68c2e55 before its repair stage, with
no input of an earlier stage changed. Its figures equal those of R14 and
R14b in the project's own checkout (runs/r14_balance_window.rst), where
R14 missed setup by 0.27 ps and the new threshold-swap stage mended it
(+2.6 ps). The project's own checks still miss three items, listed in
signoff/pending: clock slew (9 tree pins over 45 ps at SS, worst 52.4 ps,
and 8 at FF), the insertion delay (352.6 ps at SS, 2.6 ps over) and trunk
wire below M6 (308.3 um). The block is therefore not closed. `signoff run
--release` on R15's build also gave SIGNOFF PASS (release section).

Trial T3 changed the clock tree after the release (commit edb1889): far
taps on a rib of their own, smaller column drivers and a shorter last spine
segment. On R14's placement, routed without repair, it left 2 tree pins
over the limit (46.0 ps) against 7, and 340.9 ps of insertion delay
against 348.7 ps. No complete run has used it yet, and main differs from
the release in that script, in the thread count being left out of the
stage hashes, and in documents.

The targets are listed below against the measured results of R15. R14b
gave the same figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 1 KB messages, 5% declined | at least 400 Gb/s | 407.8 Gb/s | R15, signoff bench |
| Stash latency | at most 6 cycles | 6 cycles | R15, signoff bench |
| Setup at SS, TT, FF | 0 ps | met, +2.6 ps at SS (retry read to the ECC record), +186.3 ps TT, +254.6 ps FF | R15, signoff slack |
| Hold at SS, TT and FF | 0 ps | met, +1.1 ps at FF | R15, signoff slack |
| Max transition, data | 70 ps | met at SS, TT and FF (worst 63.9 ps at SS) | R15, signoff electrical |
| Max transition, clock | 45 ps | 9 tree pins over at SS (worst 52.4 ps), 8 at FF (54.2 ps), on the fourth spine segment, clk_rib_7_5 and one tap net | R15, check_clock_tree |
| Clock skew | 80 ps | 57.9 ps SS, 64.4 ps FF | R15, check_clock_tree |
| Clock insertion delay | 350 ps | 352.6 ps SS (2.6 ps over), 261.6 ps FF | R15, check_clock_tree |
| Clock trunk layers | M6 and M7 only | 308.3 um of trunk wire below M6 away from pins | R15, report_clock_wire |
| SLVT share | at most 28% | 9.94% | R15, check_slvt |
| Routing | no violation | 0 after detailed routing, 783,224 um | R15 |
| Outline | 4:1, 46% starting utilization, die at most 43,000 um2 | 414.72 x 103.68 um die (42,998 um2), 4.000:1, 46.0% | R15, check_floorplan and signoff goals |
| Units in their floorplan regions | every unit | all 11 units | R15, check_floorplan |
| Clock pin at the west edge's middle | within 1 um | met | R15, check_floorplan |
| Static IR drop | 2% per rail | 0.79% VDD, 0.81% VSS | R15, signoff ir |
| DRC | no class of error beyond a stock block's | passed | R15, signoff drc |
| LVS | clean | passed | R15, signoff lvs |
| RTL against the netlist | match | passed | R15, signoff rtl |
| Placed cells | about 50,000 | 80,413 standard cells at detailed placement and 98,210 after routing, taps and fill not counted (61,660 synthesized) | R15, make cell-counts |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | R15, signoff mutants |
| Deliberate faults | each caught | 4 of 4 | R15, signoff faults |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | R15, signoff coverage |
| Four-state reset check | no unknown control output | passed | R15, check_x_reset |
| Scan shift through every chain | all chains shift | all 16 chains | R15, check_scan_shift |
| Hand-off views read back | models match the block | setup and hold of 65 ports to 0.00 ps at SS and FF, clock-to-output within 1.02 ps | R15, make views-check |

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
protocol counterexample as a directed case, directed cases for surviving
mutants and for the faults the bench had missed); proofs of both SEC-DED
codes and of mutant 10's equivalence; constraints for the func and shift
modes with every exception listed (doc/spec.rst section 9.5); the flow from
synthesis to GDS with its floorplan, pin, power grid, scan and clock tree
scripts; the repair stage after detailed routing and the threshold-swap
stage after it (doc/spec.rst section 5.7); sign-off (SIGNOFF PASS, R15),
with setup, hold and data slew met at every corner; clock skew; the unit
placement check in CI (doc/spec.rst section 6.3); the hand-off views and
their read-back.

Open, with their figures in signoff/pending: clock slew on the fourth spine
segment, on clk_rib_7_5 and on one tap net; the insertion delay, 2.6 ps
over at a flit register behind clk_rib_7_5; trunk wire below M6, in short
pieces between cells of one trunk net that stand 1 to 2 um apart. The tree
of trial T3 addresses the first two and has not been through a complete
run.

Known weaknesses: in the sign-off draw, general mutant 10 and control
mutants 91, 93 and 98 survive. Mutant 10 is shown equivalent by
tests/formal/equiv_singles_lost.sh, since signoff's own proof stops
undecided. 91, 93 and 98 show only with resets shorter than the minimum
(runs/t1_test_work.rst, runs/t2_retire_wrap_test.rst), and the write
pointer fault of an earlier draw is caught by the four-state reset check.
The repair rounds route the clock nets again with the signal nets, which
added about 5 ps to the slowest clock edges in R14. The balance of the
clock columns works on placement estimates. Global routing treats a tap net that reaches a clock
gate copy as a leaf net and may lay it below M6, and the detailed router
leaves the trunk's guides where it finds that cheaper (trials E3 and E4).
A placement region for a unit stops global placement (trials F1 and F2),
so the scheduler is placed by its output registers only. Hold is repaired
to a 5 ps margin, and the FF corner closed at +1.1 ps.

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

Release 1.0 is the design of commit 68c2e55, built by run R15 from a clean
checkout (runs/r15_release.rst). Its sign-off verdict is SIGNOFF PASS. The
open items and their best figures are those of signoff/pending, from the
project's own checks: clock slew (9 tree pins over 45 ps at SS, worst
52.4 ps at clk_repeater_4/A), the insertion delay (352.6 ps at SS against
350 ps) and trunk wire below M6 (308.3 um). The block is signed off by the
sign-off command but is not closed against those three targets.

The views were built from R15's final database with `make views
VIEW_RESULTS=build/release/results VIEW_DIR=build/release/views` in the
clone, after its results were copied to build/release/results, and read
back with `make views-check`: PASS, with setup and hold of 65 ports within
0.00 ps of the block's own timing at SS and FF, and clock-to-output within
1.02 ps at SS and 0.85 ps at FF. The views are not committed. `make views`
writes them as listed under Use.

`signoff run signoff/stash_engine.toml --release --out build/signoff/release`
on R15's build, after its SIGNOFF PASS, gave SIGNOFF PASS with the release
bars (29 checks passed; lock, frozen, antenna, rebuilt and levels not
applicable). A first start, beside the stray view build of
runs/r15_release.rst section 3, stopped with an error and was ended before
its verdict.
