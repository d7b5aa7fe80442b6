# Stash engine

The stash engine is the cache-stash delivery block of a 400G SmartNIC. It
takes 64-byte lines from the receive DMA, writes each one SEC-DED coded into
a 256-entry pending buffer, and sends it six cycles after acceptance as a
CHI-style stash request to the core that owns its queue, or as a plain write
to its home LLC slice. Declined lines are written home from the buffer,
entries retire in order, and completion records leave only after every
earlier line has retired. It is one flat block in ASAP7 at 875 MHz with
eleven SRAM macros, delivered as a hard macro (two instances per chip).

![Clock wiring of run R7](runs/pictures/r7_clock_routed.png)

The picture shows the clock wiring of the routed block in run R7: trunk on
M6 and M7 in red (spine, ribs, tap nets and the branches up to the SRAM
clock buffers in the pin channels), leaf nets in blue.

## Status

The design is **not signed off**. Run R9 (72ff710) is the first complete
`make signoff`: routed with no violation, and every sign-off check passes
but slack (setup -62.5 ps at SS, 24 endpoints; hold -2.8 ps at FF, 12),
electrical (2,455 slew pins over at SS), rtl (random-run mismatches, not
analysed) and record; see runs/r9_complete_signoff.rst and signoff/pending.
The table below still gives the figures of run R7 where R9 is not named.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, 1 KB messages, 5% declined | at least 400 Gb/s | 407.8 Gb/s | bench test=workload, signoff bench |
| Stash latency | at most 6 cycles | 6 cycles | bench test=workload |
| Setup at SS | 0 ps | -83.0 ps, 20 endpoints (dma_cpl_valid to the completion store address) | R7, signoff slack |
| Hold at SS and FF | 0 ps | -14.9 ps at FF, 43 endpoints on scan links | R7, signoff slack |
| Max transition, data | 70 ps | 2,585 pins over at SS, worst 281 ps | R7, signoff electrical |
| Max transition, clock | 45 ps | 30 tree pins over at SS, worst 61.3 ps | R7, check_clock_tree |
| Clock skew | 80 ps | 58.4 ps SS, 64.1 ps FF | R7, check_clock_tree |
| Clock insertion delay | 350 ps | 334.7 ps SS, 244.3 ps FF | R7, check_clock_tree |
| Clock trunk layers | M6 and M7 only | 482.8 um of 4,698 um trunk wire below M6 away from pins | R7, report_clock_wire |
| SLVT share | at most 28% | 7.97% | R7, check_slvt |
| Routing | no violation | 0 after detailed routing, 805,329 um | R7 |
| Outline | 4:1, 46% starting utilization | 414.72 x 103.68 um die (42,998 um2), 4.000:1, 46.0% | P5, check_floorplan |
| Static IR drop | 2% per rail | not run (netlist error) | R7 |
| DRC | no class of error beyond a stock block's | 78 M6.W.3 on the double-width trunk | R7, signoff drc |
| LVS | clean | the root buffer's supply open | R7, signoff lvs |
| Placed cells | about 50,000 | 88,127 after routing, 4,630 taps (62,900 synthesized) | R7 |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | signoff mutants |
| Coverage | 90% lines and branches | passed | signoff coverage, R7 |
| Four-state reset check | no unknown control output | passed | R7, check_x_reset |
| Scan shift through every chain | all chains shift | not run (netlist error) | R7, check_scan_shift |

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
the tracker are packed arrays, so that no memory is inferred. Behaviour is
unchanged.

## Closed and open

Closed: interface specification, plan, review table and integration notes
(doc/); Murphi models of the message protocol and the pipeline (make model);
the full RTL; the testbench with its reference model (twelve runs, every
protocol counterexample as a directed case); proofs of both SEC-DED codes;
constraints for the func and shift modes; the flow from synthesis to GDS
with its floorplan, pin, power grid, scan and clock tree scripts (doc/spec.rst
section 8); the crossing entries; coverage in CI; the floorplan check in CI.

Open, with their figures in signoff/pending: setup and hold after routing
(no ECO stage yet), data slew after routing (the flow does no repair after
global routing), clock slew on the east rib, trunk wire below M6 on some rib
and tap nets, and every check that the R7 netlist error kept from running
(power, IR, equivalence, RTL match, structure, crossings, scan shift). The
hand-off views (`make views`) have not been built from a routed database.

Known weaknesses: three control mutants survive (the event FIFO's restart
handshake after resets shorter than the minimum, and a write pointer left
uncleared from one power-up state, which only a random-start run shows).
Two deliberate faults in the RTL were not caught by the bench: removing the
completion tag's forwarding, and dropping the carry of the event FIFO's
held count (reached only with a loss record of 1,024 or more in the FIFO at
a RAS reset). Scan links get hold repair in the flow only through the
functional SDC, whose hold arcs on SI stay live with scan_en held at 0.
Hold repair works to a 5 ps margin (post_cts.tcl), not the 20 ps of the
placement settings. The trunk's double-width rule was dropped by global
routing on three rib nets.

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
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks (make own-checks) |
| `make route-picture` | picture of the routed clock wiring |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the SEC-DED proofs |
| `make unit` | the RAS event path unit bench |

`.ci/run` installs what it needs and calls `make test`.
