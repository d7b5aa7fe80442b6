.. ===========================================================================
.. integration.rst : chip integration notes for the stash engine
.. ===========================================================================

===============================
Stash engine integration notes
===============================

1. Hard macro
=============

The stash engine is delivered as one hard macro in ASAP7. The die of run R12
(036e8b0) is 414.72 x 103.68 um (42,998 um2). The block routes signals on M2 to M7 and its supply pins are
on M7, so M8 and M9 are left to the chip. The chip carries two instances, one
per port. They share no signal, and each is configured with its own node ID
through its own line stream. The ports, packets and rules at the boundary are
given in the interface specification, and these notes add what the chip needs
to place, connect, supply and time the macro.

The figures below come from the routed databases and sign-off runs of runs
R12, R15, R17, R22 and R25, and each names its run. R17 is the build of
release 1.1, R22 the signed-off build of the RTL before the retry table
grew to 24 places, whose supply figures are given in section 3, and R25
the build of the current RTL, whose clock figures are given in section 4.
It passes sign-off, while the project's own clock tree and trunk layer
checks still miss (README). R17 keeps R12's outline, pins and power grid,
and its clock figures replace the earlier ones. Its spine has ten
inverting repeaters, so a net inside the tree may carry the inverted clock,
while every register and SRAM clock pin sees the clock in phase with the
pin. The scan chains are stitched by location, so their lengths in R17
differ from the R12 figures given here.

The hand-off views are listed below. ``make views`` builds them from the
routed database into build/flow/views/, one corner to an OpenROAD session,
and ``make views-check`` reads each one back and compares the models with
the block's own timing (runs/v1_views_r12.rst on R12's database, and
runs/r15_release.rst on R15's, where every model figure agreed within
0.00 ps for setup and hold and 1.02 ps for clock-to-output, and
runs/r17_inverting_spine.rst on R17's, within 0.5 ps for setup and hold and
2.5 ps for clock-to-output, the check's own tolerances).

=======================  ==============================  ==================================
View                     Corners or modes                Content
=======================  ==============================  ==================================
GDS                                                      full layout
LEF abstract                                             outline, signal pins on M4 and M6,
                                                         supply pins on M7, obstructions
Liberty                  SS (0.63 V, 100 C) and FF       port timing with the aging
                         (0.77 V, 0 C)                   derates applied
gate netlist                                             final netlist
SPEF                                                     parasitics of the final layout
SDC                      func and shift                  the block's constraints by mode
clock wire report                                        clock wire length by layer
=======================  ==============================  ==================================

2. Pins
=======

Signal pins lie only on the two short edges, on M4 and M6 in alternation.
The long edges carry no signal pins. The groups of run R12 are listed below
from north to south, with their span measured from the south edge of the die.

=====  ============================  =====  =====  =====  ================
Edge   Group                         Pins   M4     M6     y (um)
=====  ============================  =====  =====  =====  ================
west   ``dma_cpl_*``                 258    129    129    73.87 to 101.47
west   ``dma_line_*``                578    289    289    11.71 to 73.76
west   ``clk``                       1             1      51.84
west   ``rst_n``                     1      1             11.62
west   ``ras_evt_*``                 34     17     17     7.97 to 11.55
west   ``clk_ras``                   1             1      7.87
west   ``rst_ras_n``                 1      1             7.73
west   ``test_mode``                 1             1      7.62
west   ``scan_en``                   1      1             7.54
west   ``scan_out[15:0]``            16     8      8      5.81 to 7.46
west   ``scan_in[15:0]``             16     8      8      4.08 to 5.73
east   ``mesh_req_*``                666    333    333    6.96 to 101.47
east   ``mesh_rsp_*``                20     10     10     4.13 to 6.82
=====  ============================  =====  =====  =====  ================

The west edge holds 908 pins and the east edge 686. ``clk`` sits at the
middle of the west edge, inside the ``dma_line_*`` group. The DMA therefore
connects at the west edge and the mesh stop at the east edge. Every data and
handshake port meets a register near its pin inside the block, and every
output is driven by a buffer.

3. Power
========

The supply pins are the block's M7 straps, 0.544 um wide, running north and
south over the core from y = 4.04 to 101.53 um. Run R12 has 37 VDD and 38
VSS straps. They stand in pairs 1.6 um apart, and the pairs repeat every
10.8 um. The chip's grid on M8 and M9 must land on them.

The static IR drop limit of 2% of the supply is split between the chip and
the block, because their drops add. The block takes 1% from its M7 pins down
to the cells, and leaves 1% to the chip from its supply to those pins,
including the drop along the M7 straps between the chip's landing points.
The sign-off IR check of run R22 measured the block's share with an ideal
supply on every M7 pin shape and each SRAM at 3 mW on top of its view. Its
figures are listed below.

=====  ==============  ==================================
Rail   Drop            Worst point
=====  ==============  ==================================
VDD    0.60%, 4.22 mV  ``clk_rib_driver_22`` (335.88, 27.54)
VSS    0.59%, 4.14 mV  ``clk_rib_driver_0`` (33.48, 27.81)
=====  ==============  ==================================

The block thus uses 0.60 of its 1%. Its power in ``test=workload`` at TT was
102.6 mW in run R22, of which 60.5 mW is in the SRAMs. Both figures rest on
the SRAMs' typical-only views and are estimates.

4. Clocks and timing models
===========================

``clk`` and ``clk_ras`` are asynchronous to each other, and each pin drives
the block's own tree. The chip's tree drives both pins as ordinary sinks. The
insertion delay from each pin to the register clock pins in run R25 is listed
below, with the SDC's aging and OCV derates. The mean is the arrival that
the sign-off clocks check reports and that the port budgets count from. The
latest arrival and the skew come from the project's clock tree check.

===========  ======  ==========  ===========  ==========
Clock        Corner  Mean (ps)   Latest (ps)  Skew (ps)
===========  ======  ==========  ===========  ==========
``clk``      SS      295.1       348.6        44.8
``clk``      TT      234.7       288.4        53.7
``clk``      FF      204.9       261.7        67.8
``clk_ras``  SS      77.9        88.1         2.3
``clk_ras``  TT      59.4        67.2         2.4
``clk_ras``  FF      49.6        56.1         2.7
===========  ======  ==========  ===========  ==========

The clock slew inside the tree is within its 45 ps limit at every pin in
run R25 (worst 41.7 ps at SS, 39.3 ps at TT and 40.2 ps at FF), and the
insertion delay and the skew are within their limits. The completion
store's clock buffer (clk_sram_0) is an RVT BUFx12f, two thresholds slower
than the rest of the tree, so that store's clock arrives later than the
registers around it.

The Liberty models are written from the routed block with the functional
SDC's derates already in their delays: 1.113 late and 0.95 early on cells,
1.05 and 0.95 on nets, and 1.166 and 0.90 on the SRAMs. The late factor
contains the 6% end-of-life slowdown. The chip must therefore apply no second
aging or OCV derate to the arcs of the models, while its own derates apply to
its own cells and wires. The models are written without a driving cell on
the clock ports and without the 4 fF output load of the block's SDC, so the
chip adds its own clock driver and loads. The arcs count from the ``clk`` and
``clk_ras`` pins and contain the insertion delay above, so the chip must time
the block with propagated clocks. With ideal clocks, OpenSTA leaves the
block's internal clock latency out of the clock-to-output arcs (371 ps
against 696 ps on ``dma_cpl_ready`` at SS in R12). The block's port budgets (460 ps
on the DMA streams, 570 ps on the mesh channels and 2.2 ns on the RAS port)
count from the registers' mean clock arrival.

5. Resets and link start
========================

Each reset is synchronized in the block, assertion and release alike, and
reaches the logic two or three edges after the pin changes. Each instance
synchronizes its own resets, and the two instances may share clock and reset
sources. The rules that the chip and the mesh stop must meet are listed
below. They are given in sections 11 and 12 of the interface specification.
Edges after a core reset are counted from the first rising ``clk`` edge
after ``rst_n`` rises, which is edge 1, and each edge figure is one edge
later if the synchronizer misses an edge.

======================================================  ==============================
Rule                                                    Figure
======================================================  ==============================
low time of ``rst_n`` and ``rst_ras_n``, both clocks    at least 30 ns
running
quiet time after the release of a core reset, with      ``QUIET_CYCLES`` = 1024 clk
both ready outputs low and responses dropped            cycles
first transfer on either DMA stream                     at edge 1028
delivery or discard by the mesh of every request sent   within 1000 clk cycles of the
before a core reset, and of every response to one       release of ``rst_n``
reset of the mesh stop's link layer                     with ``rst_n`` of the same
                                                        instance
release of the mesh stop against the rise of ``rst_n``  at most 4 clk cycles apart
first ``mesh_req_crd`` pulse from the mesh stop         at least 16 cycles after its
                                                        own release
first ``mesh_rsp_crd`` pulse from the block             sampled at edge 20
                                                        (``LINK_START_CYCLES`` = 16
                                                        cycles after its release)
======================================================  ==============================

In functional mode the reset pins are timed only by a bound of one ``clk``
period from the pin to every synchronizer, and their hold is not checked
(section 9.5 of the specification).

6. Link credits and response time
=================================

The credits on the two mesh channels are listed below.

========================  ============  ==================================================
Credit                    Granted by    Count
========================  ============  ==================================================
response link credit      block         ``RSP_CREDITS`` (16) after ``LINK_START_CYCLES``,
                                        then one for each response taken in
request link credit       mesh stop     at least 15, at most ``REQ_CREDITS_MAX`` (31)
                                        ungranted
========================  ============  ==================================================

The block's request loop takes 10 cycles from the sample of a credit to the
flit that uses it. Full rate therefore needs as many credits as 10 cycles
plus the mesh's own return time, and the mesh must return each credit within
five cycles of sampling a flit (section 5.2 of the specification). Every
response must reach the block within 130 cycles at 400 Gb/s, and always
before its entry has been reused twice. A retry that takes a place in the
retry table frees its entry one round trip after the decline, which the
pending buffer would allow up to 265 cycles (section 5.3 of the
specification). At 130 cycles a retry that finds all 24 places of the
retry table taken holds its entry until its own write complete, but the 25
retries that fill the table also take 25 request slots without a line, so
the 256 entries never run out and admission goes on. The block thus keeps
400 Gb/s for any pattern of up to 5% declined lines and any order of
responses within 130 cycles. A slower mesh holds each place
longer and fills the table with shorter runs. It also costs throughput and
loses no data, but a response that arrives after its entry has been reused
twice is taken as valid. A retry's write complete that late would also
give its place a wrong age, because a place keeps its line only as the
distance of its transaction ID from that of the newest line sent, and the
records covering the line could then leave before the write is done.

7. DMA ordering rules
=====================

The DMA must keep the two rules of sections 9 and 10 of the interface
specification. A completion record must not be offered before the cycle in
which the last line of its message is accepted. A line address must not be
written again until the completion record covering the earlier write has
left the block, because a retry can reach the home slice after a newer
write.

8. Test mode and scan
=====================

``test_mode`` is static. It is held low in functional use and high for the
whole of a test, when it bypasses the reset synchronizers so that the reset
pins drive the reset nets directly. ``scan_en`` is held low in functional use
and in capture, and high for shift, when it also opens every clock gate.
Both clocks shift at 100 MHz. The resets must be held inactive and steady
while the clocks run in shift. Capture is not a mode of the constraints. With
``test_mode`` high and the resets steady its paths are those of the
functional mode, which are timed at 875 MHz.

``scan_en`` and ``test_mode`` are constants in both modes of the constraints,
so no path from them is timed. The tester must change them only while both
clocks are stopped.

The chains of run R12 are listed below. Each flop takes its scan input from
the inverted output of the flop before it, so a chain with an odd number of
flops delivers its pattern inverted at ``scan_out``. No chain ends on the
first stage of a synchronizer, and the SRAMs are not in the chains. The
scan-shift check of run R12 shifted a pattern through all 16 chains.

==========================  ===========  ===============  ==========
Chains                      Clock        Flops per chain  Output
==========================  ===========  ===============  ==========
0, 5 and 10                 ``clk``      893              inverted
1 to 4, 6 to 9, 11 to 14    ``clk``      894              true
15                          ``clk_ras``  65               inverted
==========================  ===========  ===============  ==========

One load of the ``clk`` chains takes 894 shift cycles (8.94 us). In shift
mode the scan ports are timed with 2 ns input and output delays (20% of the
shift period), and in functional mode the ``clk`` chains' ports get 228.6 ps
and those of chain 15 1 ns.

9. What the block leaves untimed
================================

Run R12's constraints hold 14 exceptions in each mode (28 in all), which
cover 8,928 endpoints as counted by the sign-off audit. They are listed with
their reasons in section 9.5 of the specification. For the chip they amount
to the items below.

- ``scan_en`` and ``test_mode`` are held by case analysis in both modes and
  are never timed.
- ``rst_n`` and ``rst_ras_n`` are bounded to one ``clk`` period in functional
  mode and one shift period in shift mode, from the pin, and their hold is not
  checked.
- The five crossings of the RAS event FIFO (write and delivered Gray
  pointers, run request and acknowledge, storage to read data) are bounded to
  one ``clk`` period inside the block, and their hold is not checked. They
  stay inside the block.

Every other endpoint is timed in both modes, at SS, TT and FF.
