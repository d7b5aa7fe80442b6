# ===========================================================================
# stash_engine_shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_ras -period 10000 [get_ports clk_ras]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode is static and high, so the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

# Late cell delays carry 5% OCV times the 6% end-of-life slowdown
# (1.05 x 1.06) on data and clock, because the kit has no aged Liberty.
set_timing_derate -late  -cell_delay 1.113
# Early cell delays carry 5% OCV and no aging. Hold then sees unaged launch
# and data against an aged capture clock, which bounds both hold cases.
set_timing_derate -early -cell_delay 0.950
# Wires carry no aging, only 5% OCV each way
set_timing_derate -late  -net_delay  1.050
set_timing_derate -early -net_delay  0.950

# The SRAM views are typical only, so the macros get 10% OCV, with the
# end-of-life slowdown on top when late (1.10 x 1.06)
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.166 $sram_cells
set_timing_derate -early -cell_delay 0.900 $sram_cells

# ---------------------------------------------------------------------------
# Electrical limits and boundary
# ---------------------------------------------------------------------------

set_max_transition 70 [current_design]
set_max_transition -data_path  70 [all_clocks]
set_max_transition -clock_path 45 [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The functional budgets are kept in shift. Delays count from the
# registers' mean clock arrival once the tree is built, and from the clock
# port before it.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ras_clock  [at_mean_arrival clk_ras]

# DMA line and completion streams
set dma_inputs  [get_ports dma_* -filter "direction == input"]
set dma_outputs [get_ports dma_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 460 $dma_inputs
set_input_delay  {*}$core_clock -min 0   $dma_inputs
set_output_delay {*}$core_clock -max 460 $dma_outputs
set_output_delay {*}$core_clock -min 0   $dma_outputs

# Mesh request and response channels
set mesh_inputs  [get_ports mesh_* -filter "direction == input"]
set mesh_outputs [get_ports mesh_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 570 $mesh_inputs
set_input_delay  {*}$core_clock -min 0   $mesh_inputs
set_output_delay {*}$core_clock -max 570 $mesh_outputs
set_output_delay {*}$core_clock -min 0   $mesh_outputs

# RAS event port
set ras_inputs  [get_ports ras_* -filter "direction == input"]
set ras_outputs [get_ports ras_* -filter "direction == output"]
set_input_delay  {*}$ras_clock -max 2200 $ras_inputs
set_input_delay  {*}$ras_clock -min 0    $ras_inputs
set_output_delay {*}$ras_clock -max 2200 $ras_outputs
set_output_delay {*}$ras_clock -min 0    $ras_outputs

# The specification gives the scan ports no budget, so each gets 20% of the
# 10 ns shift period. Chains 0 to 14 run on clk and chain 15 on clk_ras.
set core_scan_inputs [get_ports {
  scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_outputs [get_ports {
  scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay  {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs

set ras_scan_input  [get_ports {scan_in[15]}]
set ras_scan_output [get_ports {scan_out[15]}]
set_input_delay  {*}$ras_clock -max 2000 $ras_scan_input
set_input_delay  {*}$ras_clock -min 0    $ras_scan_input
set_output_delay {*}$ras_clock -max 2000 $ras_scan_output
set_output_delay {*}$ras_clock -min 0    $ras_scan_output

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n and rst_ras_n have no clock. Test mode passes them around the
# synchronizers to every register of their domain, so the wires are bounded
# to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_ras_n}]
# The resets must stay steady while the shift clocks run, so hold does not apply
set_false_path -hold -from [get_ports {rst_n rst_ras_n}]

# ---------------------------------------------------------------------------
# Event FIFO, clk to clk_ras
# ---------------------------------------------------------------------------

set fifo u_ras_events.u_fifo

# The Gray write pointer enters its clk_ras synchronizer. The bound is
# taken from clk rather than from the Gray register, because the code's top
# bit comes from the binary pointer. One clk period keeps the skew between
# its bits under one write.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells "$fifo.g_write_gray_sync*.u_sync.chain\[0\]*"]
# The synchronizer samples at any phase, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_cells "$fifo.g_write_gray_sync*.u_sync.chain\[0\]*"]

# The Gray delivered pointer returns to clk through its synchronizer, with
# the same bound
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ras] -to [get_cells "$fifo.g_delivered_gray_sync*.u_sync.chain\[0\]*"]
# The synchronizer samples at any phase, so hold does not apply
set_false_path -hold -from [get_clocks clk_ras] -to [get_cells "$fifo.g_delivered_gray_sync*.u_sync.chain\[0\]*"]

# The run handshake flags cross the same way. With every pointer and flag
# under one clk period, a pointer that was cleared before its flag changed
# is never more than one edge behind the flag, which the flag's third
# synchronizer stage covers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells "$fifo.u_request_sync.chain\[0\]*"]
# The synchronizer samples at any phase, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_cells "$fifo.u_request_sync.chain\[0\]*"]
# The acknowledge flag comes back to clk under the same bound
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ras] -to [get_cells "$fifo.u_acknowledge_sync.chain\[0\]*"]
# The synchronizer samples at any phase, so hold does not apply
set_false_path -hold -from [get_clocks clk_ras] -to [get_cells "$fifo.u_acknowledge_sync.chain\[0\]*"]

# A word is written at the same clk edge that moves the write pointer past
# it, and is read only after that pointer has passed both synchronizer
# stages, so it has at least one clk_ras period to settle.
set_max_delay 10000 -ignore_clock_latency -from [get_cells $fifo.storage*] -to [get_clocks clk_ras]
# A word is not written again until the delivered pointer that passed it
# has come back across, so hold does not apply
set_false_path -hold -from [get_cells $fifo.storage*] -to [get_clocks clk_ras]
