# Stash engine

The stash engine is the cache-stash delivery block of a 400G SmartNIC. It
takes 64-byte lines from the receive DMA, writes each one SEC-DED coded into
a 256-entry pending buffer, and sends it six cycles after acceptance as a
CHI-style stash request to the core that owns its queue, or as a plain write
to its home LLC slice. Declined lines are written home from the buffer,
entries retire in order, and completion records leave only after every
earlier line has retired. It is one flat block in ASAP7 at 875 MHz with
eleven SRAM macros, delivered as a hard macro (two instances per chip).

![Clock wiring of run R10](runs/pictures/r10_clock_routed.png)

The picture shows the clock wiring of the routed block in run R10: trunk on
M6 and M7 in red (spine, ribs, tap nets and the branches up to the SRAM
clock buffers in the pin channels), leaf nets in blue.

## Status

The design is **not signed off**. Run R10 (376d7b4) is a complete
`make signoff` with repair after global routing and a repair stage on
extracted parasitics after detailed routing. Sign-off passes every check
but slack (setup -13.4 ps at SS on 7 endpoints; hold met at every corner)
and electrical (548 pins over the 70 ps slew limit at SS). Its rtl and
record checks failed only on pending rows of run R9 that no longer applied,
which are removed. The own checks miss clock slew (63 pins over 45 ps),
clock insertion (351.3 ps against 350), trunk wire below M6, and the clock
pin position, which was corrected after the run. See
runs/r10_repair_after_routing.rst and signoff/pending.

Two flow changes came after R10 and have not been through a routed run:
the clock pin at the middle of the die edge (e6630ca, checked by the CI
flow) and the clock tree of trial C3 (4f33834, runs/c3_clock_tree_trial.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 1 KB messages, 5% declined | at least 400 Gb/s | 407.8 Gb/s | R10, signoff bench |
| Stash latency | at most 6 cycles | 6 cycles | R10, signoff bench |
| Setup at SS | 0 ps | -13.4 ps, 7 endpoints (capture check to flit register) | R10, signoff slack |
| Hold at SS and FF | 0 ps | met, +0.05 ps at FF | R10, signoff slack |
| Max transition, data | 70 ps | 548 pins over at SS, worst 222.7 ps | R10, signoff electrical |
| Max transition, clock | 45 ps | 63 tree pins over at SS, worst 61.4 ps | R10, check_clock_tree |
| Clock skew | 80 ps | 44.5 ps SS, 47.8 ps FF | R10, check_clock_tree |
| Clock insertion delay | 350 ps | 351.3 ps SS, 255.3 ps FF | R10, check_clock_tree |
| Clock trunk layers | M6 and M7 only | 398.2 um of trunk wire below M6 away from pins | R10, report_clock_wire |
| SLVT share | at most 28% | 8.04% | R10, check_slvt |
| Routing | no violation | 0 after detailed routing, 787,689 um | R10 |
| Outline | 4:1, 46% starting utilization | 414.72 x 103.68 um die (42,998 um2), 4.000:1, 46.0% | R10, check_floorplan |
| Clock pin at the west edge's middle | within 1 um | 1.02 um in R10; met after e6630ca in the CI flow | R10, check_floorplan |
| Static IR drop | 2% per rail | passed | R10, signoff ir |
| DRC | no class of error beyond a stock block's | passed (93 windows) | R10, signoff drc |
| LVS | clean | passed | R10, signoff lvs |
| RTL against the netlist | match | passed, 710 of 42,184 points by random cycles | R10, signoff rtl |
| Placed cells | about 50,000 | 94,090 after routing (61,660 synthesized) | R10 |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 17 of 20 | R10, signoff mutants |
| Coverage | 90% lines and branches | passed | R10, signoff coverage |
| Four-state reset check | no unknown control output | passed | R10, check_x_reset |
| Scan shift through every chain | all chains shift | all 16 chains | R10, check_scan_shift |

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
passes unchanged on the new RTL, and the rtl check of run R10 passes.

## Closed and open

Closed: interface specification, plan, review table and integration notes
(doc/); Murphi models of the message protocol and the pipeline (make model);
the full RTL; the testbench with its reference model (twelve runs, every
protocol counterexample as a directed case); proofs of both SEC-DED codes;
constraints for the func and shift modes; the flow from synthesis to GDS
with its floorplan, pin, power grid, scan and clock tree scripts (doc/spec.rst
section 8); the crossing entries; coverage in CI; the floorplan check in CI.

Open, with their figures in signoff/pending: setup (-13.4 ps) and data
slew (548 pins) after the repair stage, which routes every net again and so
moves the slew of nets it did not repair; clock slew, insertion delay and
trunk wire below M6 (the tree of trial C3 is committed but not routed); a
routed run with the corrected clock pin. The hand-off views (`make views`)
have not been built from a routed database.

Known weaknesses: four general and three control mutants survive in R10's
draw (listed in its sign-off log). Earlier draws left control survivors in
the event FIFO's restart handshake after resets shorter than the minimum,
and a write pointer left uncleared from one power-up state, which only a
random-start run shows.
Two deliberate faults in the RTL were not caught by the bench: removing the
completion tag's forwarding, and dropping the carry of the event FIFO's
held count (reached only with a loss record of 1,024 or more in the FIFO at
a RAS reset). Scan links get hold repair in the flow only through the
functional SDC, whose hold arcs on SI stay live with scan_en held at 0.
Hold is repaired to a 5 ps margin, and the FF corner closed at +0.05 ps in
R10. Global routing dropped the trunk's double-spacing rule on two rib nets
in R10. The trial tree of C3 raised the estimated insertion delay by
8.8 ps, to 5.7 ps under the limit.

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
