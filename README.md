# Stash engine

The stash engine is the cache-stash delivery block of a 400G SmartNIC. It
takes 64-byte lines from the receive DMA, writes each one SEC-DED coded into
a 256-entry pending buffer, and sends it six cycles after acceptance as a
CHI-style stash request to the core that owns its queue, or as a plain write
to its home LLC slice. Declined lines are written home from the buffer,
entries retire in order, and completion records leave only after every
earlier line has retired. It is one flat block in ASAP7 at 875 MHz with
eleven SRAM macros, delivered as a hard macro (two instances per chip).

![Clock wiring of run R12](runs/pictures/r12_clock_routed.png)

The picture shows the clock wiring of the routed block in run R12: trunk on
M6 and M7 in red (spine, ribs, tap nets and the branches up to the SRAM
clock buffers in the pin channels), leaf nets in blue.

## Status

The design is **not signed off**. Run R12 (036e8b0) is a complete
`make signoff` with the corrected clock pin, the clock tree of trial C3, and
a repair stage after detailed routing in two rounds that keep the routing
guides of unchanged nets. Sign-off gives SIGNOFF OPEN: every check passes
but slack (setup -6.8 ps at SS on 1 of 29,288 endpoints; hold met at every
corner) and electrical (1 pin over the 70 ps slew limit at SS, 1 at TT, 4 at
FF), both listed in signoff/pending. The own checks miss clock slew (25 tree
pins over 45 ps at SS) and trunk wire below M6 (335.4 um); clock insertion
delay and skew are met. See runs/r12_two_round_repair.rst and
signoff/pending. The commits after 036e8b0 change only documents and run
records.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 1 KB messages, 5% declined | at least 400 Gb/s | 407.8 Gb/s | R12, signoff bench |
| Stash latency | at most 6 cycles | 6 cycles | R12, signoff bench |
| Setup at SS | 0 ps | -6.8 ps, 1 endpoint (capture data to flit register) | R12, signoff slack |
| Hold at SS, TT and FF | 0 ps | met, +3.1 ps at FF | R12, signoff slack |
| Max transition, data | 70 ps | 1 pin over at SS (76.1 ps), 1 at TT, 4 at FF | R12, signoff electrical |
| Max transition, clock | 45 ps | 25 tree pins over at SS, worst 69.5 ps | R12, check_clock_tree |
| Clock skew | 80 ps | 51.8 ps SS, 62.6 ps FF | R12, check_clock_tree |
| Clock insertion delay | 350 ps | 343.9 ps SS, 257.4 ps FF | R12, check_clock_tree |
| Clock trunk layers | M6 and M7 only | 335.4 um of trunk wire below M6 away from pins | R12, report_clock_wire |
| SLVT share | at most 28% | 7.87% | R12, check_slvt |
| Routing | no violation | 0 after detailed routing, 783,663 um | R12 |
| Outline | 4:1, 46% starting utilization | 414.72 x 103.68 um die (42,998 um2), 4.000:1, 46.0% | R12, check_floorplan |
| Clock pin at the west edge's middle | within 1 um | met | R12, check_floorplan |
| Static IR drop | 2% per rail | passed | R12, signoff ir |
| DRC | no class of error beyond a stock block's | passed (93 windows) | R12, signoff drc |
| LVS | clean | passed | R12, signoff lvs |
| RTL against the netlist | match | passed, 700 of 42,184 points by random cycles | R12, signoff rtl |
| Placed cells | about 50,000 | 94,898 instances after routing (61,660 synthesized) | R12 |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | R12, signoff mutants |
| Coverage | 90% lines and branches | passed | R12, signoff coverage |
| Four-state reset check | no unknown control output | passed | R12, check_x_reset |
| Scan shift through every chain | all chains shift | all 16 chains | R12, check_scan_shift |

QUEUES is set to 96, the low end of the accepted range, to come nearest the
planned cell count. No value in the range reaches it: 128 entries placed
79,447 cells (run P4), 96 entries 78,091 (doc/spec.rst section 1.1). The
clock gate copies, hold buffers and clock and scan_en trees add about
10,000 more.

## RTL freeze

The RTL is frozen at its state of 9efd7c9, with the one change below. Any
later RTL change needs a reason from a report, a review or a failing test,
recorded with it. The die is 414.72 x 103.68 um (42,998 um2).

The change removes registers that the sign-off rtl check of run R9 left
without a partner. Synthesis merged registers that held equal values and
kept one name for each pair, and it inferred a memory for the credit limit
and count of the core table and named their bits differently from the RTL.
Each of these values now has one register: cpl_queue takes the registered
retire count and `input_line` from ingress, the injection index is the low
part of `core_index`, the buffer address is the head's transaction field,
and each Gray pointer of the RAS event FIFO takes its top bit from the
binary count. `core_limit` and `core_count` in steer and `entry_state` in
the tracker are packed arrays, so that no memory is inferred. The testbench
passes unchanged on the new RTL, and the rtl check passes in runs R10 and R12.

## Closed and open

Closed: interface specification, plan, review table and integration notes
(doc/); Murphi models of the message protocol and the pipeline (make model);
the full RTL; the testbench with its reference model (twelve runs, every
protocol counterexample as a directed case); proofs of both SEC-DED codes;
constraints for the func and shift modes; the flow from synthesis to GDS
with its floorplan, pin, power grid, scan and clock tree scripts (doc/spec.rst
section 8); the repair stage after detailed routing, in two rounds that keep
the routing guides (flow/eco.tcl, runs/e2_eco_guides_trial.rst); the clock
insertion delay; the crossing entries; coverage in CI; the floorplan check
in CI.

Open, with their figures in signoff/pending: one setup endpoint (-6.8 ps)
and six data slew pins after the repair stage; clock slew at the far spine
net (whose delay buffer the repair stage removes to meet the insertion
limit), on two ribs and at the spine repeaters; trunk wire below M6, where
global routing laid a rib on M5 or detailed routing left jogs on M3 to M5.
The hand-off views (`make views`) have not been built from a routed
database.

Known weaknesses: four general and three control mutants survive in R12's
draw (listed in its sign-off log). Earlier draws left control survivors in
the event FIFO's restart handshake after resets shorter than the minimum,
and a write pointer left uncleared from one power-up state, which only a
random-start run shows.
Two deliberate faults in the RTL were not caught by the bench: removing the
completion tag's forwarding, and dropping the carry of the event FIFO's
held count (reached only with a loss record of 1,024 or more in the FIFO at
a RAS reset). Scan links get hold repair in the flow only through the
functional SDC, whose hold arcs on SI stay live with scan_en held at 0.
Hold is repaired to a 5 ps margin, and the FF corner closed at +3.1 ps in
R12. Global routing dropped the trunk's double-spacing rule on two rib nets
in R10 and laid clk_rib_0_2 on M5 in R11 and R12. The repair stage routes
every signal net again inside the kept guides; routing only the changed
nets broke the kept wires (trial E2). Its clock edit in round 1 cannot be
extracted before that round's repair, so round 1 left hold at -13.6 ps,
which round 2 repaired.

## Use

The tools the project needs are on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, SymbiYosys, KLayout, and rumur (Debian package) for the
protocol models.

| Command | What it does |
|---|---|
| `make test` | the CI test: signoff lock, design, bench, coverage and mutants; the flow through global placement; signoff's early run; the floorplan check |
| `make place` | flow to detailed placement in build/flow/ |
| `make final` | flow to the routed database and GDS |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks (make own-checks); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make route-picture` | picture of the routed clock wiring |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the SEC-DED proofs |
| `make unit` | the RAS event path unit bench |

`.ci/run` installs what it needs and calls `make test`.
