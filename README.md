# Stash engine

The stash engine is the cache-stash delivery block of a 400G SmartNIC. It
takes 64-byte lines from the receive DMA, writes each one SEC-DED coded into
a 256-entry pending buffer, and sends it six cycles after acceptance as a
CHI-style stash request to the core that owns its queue, or as a plain write
to its home LLC slice. Declined lines are written home from the buffer,
and a retry waits for its write complete in a table of 16 places, so that
its entry can retire once the retry is sent. Entries retire in order, and
completion records leave only after every earlier line is done. It is one flat block in ASAP7 at 875 MHz with
eleven SRAM macros, delivered as a hard macro (two instances per chip).

![Routed layout of run R18](runs/pictures/r18_layout.png)

The picture shows the routed block of run R18, the last signed-off build:
the eleven SRAM macros along the north edge (dark grey), the placed standard
cells (light grey) and the clock wiring above the leaf level (red). The
clock wiring alone is in runs/pictures/r18_clock_routed.png.

## Status

The RTL changed after release 1.2. Declines in runs of 7 to 9 in every 140
to 180 stashes missed 400 Gb/s on R18's RTL (391.1 Gb/s at 7 in every 140).
866f895 adds the retry table (runs/t7_retry_table.rst), and on its RTL the
workload run and `make workload-patterns` give 402.5 to 402.8 Gb/s for every
pattern run, from one decline in 20 to runs of 32 in every 640 stashes.
The bench, coverage, mutants, faults, the protocol models, the SEC-DED and
mutant proofs and CI (.ci/run on a clean clone) pass on it.

Run R19 built 866f895 from a clean checkout and gave **SIGNOFF FAIL**, with
26 checks passed and two failed (runs/r19_retry_table.rst): setup at SS
misses by 1.8 ps on the retry search path (u_tracker.decline_entry[3] to
u_retry.candidate_entry[0]), and three data pins are over the 70 ps slew
limit, worst 95.4 ps at the load of a buffer 32 um from it. Bench, gatesim,
coverage, mutants, faults, LVS, DRC, IR, equivalence and the goals
(402.6 Gb/s, 6 cycles, 42,998 um2) passed. Its net repair stage first
stopped in detailed routing with DRT-1231 in three forms of
flow/eco_net.tcl, and now routes every net again, as the repair rounds do.
The new RTL is therefore not signed off, and the layout figures below are
those of R18 on the RTL of 8fa02a2. Release 1.2 stays the last signed-off
build. R19 also missed more clock tree pins (7 over 45 ps, 55.6 ps) and more
trunk wire below M6 (404.02 um) than R18.

The project's own checks on R18 miss clock slew on one pin at FF (45.3 ps)
and trunk wire below M6 (328.31 um). Both are listed in signoff/pending, and
the block is not closed against them.

The targets are listed below against the measured results of R18, except
the throughput rows, which are those of the RTL of 866f895.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 1 KB messages offered in every cycle, 5% of stashes declined spread, in pairs, in runs of 8 and in runs of 16, every line stashed, 15 request credits returned in 5 cycles, every response at 130 cycles | at least 400 Gb/s | 402.6 Gb/s (worst pattern; 401.4 Gb/s in R18 on 8fa02a2) | 866f895, signoff bench |
| Throughput, the same load with declines in runs of 4 to 32 | at least 400 Gb/s | 402.5 to 402.8 Gb/s (runs of 7 to 9 gave 391.1 to 397.7 Gb/s on 8fa02a2) | aa52e22 (RTL of 866f895), make workload-patterns |
| Stash latency | at most 6 cycles | 6 cycles | R18, signoff bench |
| Setup at SS, TT, FF | 0 ps | met, +2.4 ps at SS, +162.5 ps TT, +242.5 ps FF | R18, signoff slack |
| Hold at SS, TT and FF | 0 ps | met, +2.5 ps at FF | R18, signoff slack |
| Max transition, data | 70 ps | met at SS, TT and FF (worst 61.0 ps at SS) | R18, signoff electrical |
| Max transition, clock | 45 ps | 1 tree pin over at FF (45.3 ps at clk_tap_6_30/A); every tree pin within 44.1 ps at SS; register clock pins 29.3 ps at TT | R18, check_clock_tree and signoff clocks |
| Clock skew | 80 ps | 39.6 ps SS, 71.8 ps FF | R18, check_clock_tree |
| Clock insertion delay | 350 ps | 346.7 ps SS, 262.7 ps FF | R18, check_clock_tree |
| Clock trunk layers | M6 and M7 only | 328.31 um of trunk wire below M6 away from pins | R18, report_clock_wire |
| SLVT share | at most 28% | 10.29% | R18, check_slvt |
| Routing | no violation | 0 after detailed routing, 844,587 um | R18, signoff routing |
| Outline | 4:1, 46% starting utilization, die at most 43,000 um2 | 414.72 x 103.68 um die (42,998 um2), 4.000:1; 46.0% in R18, 46.97% for the netlist of 866f895 in the same outline (CI's floorplan check, within its 1% tolerance) | R18 and CI, check_floorplan |
| Units in their floorplan regions | every unit | all 11 units | R18, check_floorplan |
| Clock pin at the west edge's middle | within 1 um | met | R18, check_floorplan |
| Static IR drop | 2% per rail | 0.66% VDD, 0.58% VSS | R18, signoff ir |
| DRC | no class of error beyond a stock block's | passed | R18, signoff drc |
| LVS | clean | passed | R18, signoff lvs |
| RTL against the netlist | match | passed | R18, signoff rtl |
| Placed cells | about 50,000 | 86,900 standard cells at detailed placement and 106,378 after routing, taps and fill not counted (66,981 synthesized) | R18, make cell-counts |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | 866f895, signoff mutants (R18 the same) |
| Deliberate faults | each caught | 4 of 4 | aa52e22 (RTL of 866f895), signoff faults |
| Coverage | 90% lines and branches | 100% lines, 98.3% branches | 866f895, signoff coverage |
| Four-state reset check | no unknown control output | passed | R18, check_x_reset |
| Scan shift through every chain | all chains shift | all 16 chains | R18, check_scan_shift |
| Hand-off views read back | models match the block | 202 figures of 65 ports within 0.5 ps setup and hold and 2.5 ps clock-to-output, at SS and FF | R18, make views-check |

The planned cell count was set before the first synthesis. QUEUES is 96,
the low end of the accepted range, and no value in the range reaches the
plan: a trial synthesis with the hierarchy kept counts 65,905 cells, and
doc/spec.rst section 2.1 gives each unit's count with the reason it differs
from its estimate.

## RTL freeze

The RTL is frozen at its state of 9efd7c9, with the three changes below. Any
later RTL change needs a reason from a report, a review or a failing test,
recorded with it. The die is 414.72 x 103.68 um (42,998 um2), fixed by the
locked die-area goal. flow/size_core.tcl keeps the core area of run R18's
netlist, so the outline stays fixed as the netlist grows, and the netlist of
866f895 fills it to 46.77% at the flow's sizing (46.97% by the floorplan
check's count, within its 1% tolerance of 46%).

The first change removes registers that the sign-off rtl check of run R9
left without a partner. Synthesis merged registers that held equal values
and kept one name for each pair, and it inferred a memory for the credit
limit and count of the core table and named their bits differently from the
RTL. Each of these values now has one register: cpl_queue takes the retire
count and `input_line` without copies of its own, the injection index is the
low part of `core_index`, the buffer address is the head's transaction
field, and each Gray pointer of the RAS event FIFO takes its top bit from
the binary count. `core_limit` and `core_count` in steer and `entry_state`
in the tracker are packed arrays, so that no memory is inferred.

The second change (b58b37c to 8fa02a2) follows the workload run at the
required load, which failed: with every response at 130 cycles and 5% of
stashes declined in runs of 16, the block gave 314.1 Gb/s, because retries
left at most one every 7 cycles and the records behind a held run filled
the buffer with lines (runs/t6_clustered_declines.rst). Retries now leave
one per cycle, a decline is booked from its response check, the retire
search starts in every cycle and admission takes the retire count directly,
so an entry is reused every 2R + 21 cycles (doc/spec.rst sections 3.2, 3.4
and 5.3). The retry search takes the head's decode from registers one edge
old, because run R18a put the first form of the search at -143.9 ps after
placement.

The third change (e6ba329 to 866f895) follows the decline patterns that R18
still missed: runs of 7 to 9 declines in every 140 to 180 stashes gave
391.1 to 397.7 Gb/s, because a declined line held its entry, and every entry
behind it, for 2R + 21 cycles. A retry that is sent now takes a place in the
tracker's retry table, which holds its transaction ID, home node and line
number until its write complete, and its entry retires one round trip after
the decline (doc/spec.rst sections 3.3, 3.4 and 5.3). Records wait for the
oldest line in the table as well as for the retire count. A first form with
two tracker states per entry met the throughput too, but its netlist needed
a die of 48,541 um2 and was dropped (runs/t7_retry_table.rst).

## Closed and open

Closed: interface specification, plan, review table and integration notes
(doc/); Murphi models of the message protocol and the pipeline (make model);
the full RTL, with retries leaving one per cycle, the shortened decline
and retire loop (b58b37c to 8fa02a2) and the retry table (866f895); the
throughput at the required load for every decline pattern run; the
testbench with its reference model (twelve runs, the workload run at the
required load of doc/spec.rst section 11.1 with declines spread, in pairs,
in runs of 8 and in runs of 16, the cases of the retry table, every protocol
counterexample as a directed case, directed cases for surviving mutants and
for the faults the bench had missed, and the retirement timing checks of
section 11); proofs of both SEC-DED codes, of the equivalence of the
singles_lost mutant and of control mutants 93 and 98 under the reset rule;
constraints for the func and shift modes with every exception listed (doc/spec.rst section 9.5); the flow from synthesis to GDS
with its floorplan, pin, power grid, scan and clock tree scripts; the
repair stage after detailed routing, the threshold swaps and the net repair
stage after it (doc/spec.rst section 5.7); sign-off of 8fa02a2 (SIGNOFF
PASS, R18), with setup, hold and data slew met at every corner; clock skew and
insertion delay; the unit placement check in CI (doc/spec.rst section
6.3); the hand-off views and their read-back.

Open: sign-off of the RTL of 866f895 (run R19 failed on setup by 1.8 ps and
on slew at three data pins, see Status); the cause of DRT-1231 when the net
repair stage keeps the other wires. With their figures in signoff/pending,
from R18: clock slew at FF on one tap driver input (clk_tap_6_30/A, 45.3
ps); trunk wire below M6, in short pieces between cells of one trunk net
that stand 1 to 2 um apart.

Known weaknesses: in the sign-off draw, general mutant 11 (bit 1 of
singles_lost in ras_events, numbered 10 in the draws up to R17) and control
mutants 91, 93 and 98 survive. Mutant 11 is shown equivalent by
tests/formal/equiv_singles_lost.sh, and 93 and 98 by
tests/formal/equiv_reset_mutants.sh under the 30 ns reset rule, since
signoff's own proof starts from zeros with any inputs. Mutant 91 is not
equivalent: from a power-up state with the RAS FIFO's write pointer not
zero and its acknowledge low, a legal 57.6 ns trace makes its RAS port
offer an event never written (runs/t5_reset_mutant_proofs.rst). The
mutants run starts the design from zeros and the bench may not reach
inside it, so no bench run can show it, and the four-state reset check
fails on it. The repair rounds route the clock nets again with the signal
nets, which in R17 moved one tap net partly below M6. Keeping the clock
wires through the rounds broke detailed routing (trial E6), and routing
that net again alone afterwards took it further below M6 (trial E7). The
balance of the clock columns works on placement estimates at SS only, so
the skew at FF (71.8 ps in R18) is wider than at SS. A placement region for a unit
stops global placement (trials F1 and F2), so the scheduler is placed by
its output registers only. Hold is repaired to a 5 ps margin, and the FF
corner closed at +2.5 ps in R18.
The retry table's 16 places rest on periodic decline patterns (doc/spec.rst
section 5.3). A pattern that keeps more than 16 retries waiting and recurs
between half the hold and the hold would again find entries held for 2R +
21 cycles, and none was searched for beyond the patterns run. In random
traffic the bench checks whether a retry took a place only through
admission with the buffer full, and the exact record edges only in the
directed cases. The message model has one entry and two places, so the
table-full refusal is never reached there, and the line-order refusal only
in scratch copies with two entries. No broken model copy failed the
buffer-copy check first (doc/protocol_models.rst). The netlist fills the
fixed outline to 46.97% by the floorplan check's count, 0.03% inside its
tolerance.
The workload run fills the pending buffer only once, so the check of
admission with the buffer full rests mostly on the long_rtt and declines
runs, and its branch for an edge held by a lack of link credit was never
reached. The pipeline model lets only one completion record wait at a time
and never reaches three retries waiting, and its decision row on the ready
computation keeps a more cautious rule than the RTL, which selects by the
actual handshake (doc/protocol_models.rst).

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
| `make formal` | the SEC-DED proofs and the mutant equivalence proofs (tests/formal/) |
| `make unit` | the RAS event path unit bench |
| `make workload-patterns` | the workload run at other decline patterns (runs of 4 to 32 declines), failing on any below 400 Gb/s (outside CI) |

`make views` writes build/flow/views/: stash_engine.odb, stash_engine.gds,
stash_engine.lef, stash_engine_ss_0p63v_100c.lib and
stash_engine_ff_0p77v_0c.lib (aging and OCV derates in the delays),
stash_engine.v, stash_engine.spef, stash_engine_func.sdc,
stash_engine_shift.sdc, stash_engine_clock_wire.rpt and the clock tree
reports stash_engine_clock_{func,shift}_{slow,fast}.rpt. `VIEW_RESULTS`
and `VIEW_DIR` point it at another routed build.

`.ci/run` installs what it needs and calls `make test`.

## Release 1.2

Release 1.2 is the RTL of commit 8fa02a2 with the bench, unit regions and
documents of ac097fd, built by run R18 from a clean checkout
(runs/r18_retries_back_to_back.rst). Its sign-off verdict is SIGNOFF PASS
with 28 checks. The open items and their figures were then those of
signoff/pending: throughput with declines in runs of 7 to 9 (391.1 Gb/s at
7 in every 140 stashes), clock slew on one tree pin at FF (45.3 ps at
clk_tap_6_30/A) and trunk wire below M6 (328.31 um). The block is signed
off by the sign-off command but is not closed against those three targets.

The views were built by `make views` in R18's clone once its sign-off had
ended, and read back by `make views-check`: PASS, with 202 figures of 65
ports within 0.5 ps of the block's own setup and hold and within 2.5 ps of
its clock-to-output at SS and FF. The views are not committed. `make views`
writes them as listed under Use.

`signoff run signoff/stash_engine.toml --release --out build/signoff/release`
on R18's build, started beside the views, gave SIGNOFF PASS with the
release bars (29 checks passed, the record of runs/signoff.csv included;
lock, frozen, antenna, rebuilt and levels not applicable).

## Release 1.1

Release 1.2 supersedes it. Its RTL gives 314.1 Gb/s in the workload run at
the required load (runs/t6_clustered_declines.rst), below the 400 Gb/s
target. Release 1.1 is the design of commit c849f8d, built by run R17 from a
clean checkout (runs/r17_inverting_spine.rst). Its sign-off verdict, with
the bench of its time, is SIGNOFF PASS. Its open items were then listed in
signoff/pending, from the project's own checks: clock slew on one tap net (3 tree pins over
45 ps at SS, worst 50.0 ps at clk_leaf_183/A) and trunk wire below M6
(330.25 um). The block is signed off by the sign-off command but is not
closed against those two targets.

The views were built by `make views` in the clone once the final stage
was done, and read back by `make views-check`: PASS, with 202 figures of 65
ports within 0.5 ps of the block's own setup and hold and within 2.5 ps of
its clock-to-output at SS and FF. The views are not committed. `make views`
writes them as listed under Use.

`signoff run signoff/stash_engine.toml --release --out build/signoff/release`
on R17's build, started beside its sign-off run, gave SIGNOFF PASS with the
release bars (29 checks passed, the record of runs/signoff.csv included;
lock, frozen, antenna, rebuilt and levels not applicable).

## Release 1.0

Release 1.1 supersedes it. Release 1.0 is the design of commit 68c2e55, built by run R15 from a clean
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
