// ============================================================================
// steer.sv : queue, core and home tables, stash credit check
// ============================================================================

module steer
  import stash_pkg::*;
#(
  parameter int QUEUES = 96
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  input  logic               input_line,
  input  logic [7:0]         input_queue,
  input  logic [ADDR_W-1:0]  input_addr,

  input  logic               queue_write,
  input  logic               home_write,
  input  logic [7:0]         table_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_W-1:0]  table_value,
  // verilator lint_on UNUSEDSIGNAL

  input  logic               core_write,
  input  logic [CORE_W-1:0]  core_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_W-1:0]  core_value,
  // verilator lint_on UNUSEDSIGNAL

  input  logic               credit_return,
  input  logic [CORE_W-1:0]  credit_core,

  output logic               stash,
  output logic [NODE_W-1:0]  target,
  output logic [NODE_W-1:0]  home,
  output logic [CORE_W-1:0]  core
);

  // --------------------------------------------------------------------------
  // Queue table
  // --------------------------------------------------------------------------

  logic              queue_clk;
  logic [CORE_W-1:0] queue_core   [QUEUES];
  logic              queue_enable [QUEUES];

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  logic [255:0] index_hit;

  assign index_hit = one_hot256(table_index);

  always_ff @(posedge queue_clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        queue_core[q]   <= '0;
        queue_enable[q] <= 1'b0;
      end else if (queue_write && index_hit[q]) begin
        queue_core[q]   <= table_value[CORE_W-1:0];
        queue_enable[q] <= table_value[8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Home table
  // --------------------------------------------------------------------------

  logic              home_clk;
  logic [NODE_W-1:0] home_node [SLICES];

  clock_gate u_gate_home (
    .clk         (clk),
    .enable      (home_write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (home_clk)
  );

  always_ff @(posedge home_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_reset) begin
        home_node[s] <= '0;
      end else if (home_write && index_hit[s]) begin
        home_node[s] <= table_value[NODE_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue and home lookup
  // --------------------------------------------------------------------------

  localparam int QUEUE_W = (QUEUES > 128) ? 8 : 7;

  logic               lookup_in_range;
  logic [QUEUE_W-1:0] lookup_queue;
  logic               select_line;
  logic               select_enable;

  assign lookup_in_range = 32'(input_queue) < QUEUES;
  assign lookup_queue    = input_queue[QUEUE_W-1:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_line <= 1'b0;
    end else begin
      select_line <= input_line;
    end
  end

  // The core is also kept one-hot, so that the credit check selects with
  // an AND-OR and the update needs no decoder.
  logic [CORES-1:0] core_hot;

  always_ff @(posedge clk) begin
    if (input_line) begin
      select_enable <= lookup_in_range && queue_enable[lookup_queue];
      core          <= queue_core[lookup_queue];
      core_hot      <= one_hot64(queue_core[lookup_queue]);
      home          <= home_node[slice_hash(input_addr)];
    end
  end

  // --------------------------------------------------------------------------
  // Core table
  // --------------------------------------------------------------------------

  // The limit and count are packed, so that synthesis infers no memory and
  // keeps one register name for every bit.
  logic                          core_clk;
  logic [NODE_W-1:0]             core_node [CORES];
  logic [CORES-1:0][LIMIT_W-1:0] core_limit;
  logic [CORES-1:0][LIMIT_W-1:0] core_count;

  clock_gate u_gate_core (
    .clk         (clk),
    .enable      (core_write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  logic [CORES-1:0] core_hit;

  assign core_hit = one_hot64(core_index);

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (core_reset) begin
        core_node[c]  <= '0;
        core_limit[c] <= '0;
      end else if (core_write && core_hit[c]) begin
        core_node[c]  <= core_value[NODE_W-1:0];
        core_limit[c] <= core_value[8 +: LIMIT_W];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit check and update
  // --------------------------------------------------------------------------

  // The return is registered here, at the west end, so that a response
  // sampled at edge r changes the count at r + 4 and is first seen by the
  // line accepted at r + 3.
  logic              return_valid;
  logic [CORE_W-1:0] return_core;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    return_core <= credit_core;
  end

  logic [CORES-1:0] take_hit;
  logic [CORES-1:0] return_hit;
  logic [CORES-1:0] core_has_credit;

  // Every core is compared at once, so the core only selects
  for (genvar c = 0; c < CORES; c++) begin : g_credit
    assign core_has_credit[c] = core_count[c] < core_limit[c];
  end

  assign stash      = select_line && select_enable && |(core_hot & core_has_credit);
  assign target     = stash ? core_node[core] : home;
  assign take_hit   = core_hot;
  assign return_hit = one_hot64(return_core);

  // The count is written one cycle after the read, so the stepped values
  // are prepared from the registers and stash only picks one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (core_reset) begin
        core_count[c] <= '0;
      end else if (stash && take_hit[c] && !(return_valid && return_hit[c])) begin
        core_count[c] <= core_count[c] + 1'b1;
      end else if (return_valid && return_hit[c] && !(stash && take_hit[c])) begin
        core_count[c] <= core_count[c] - 1'b1;
      end
    end
  end

endmodule
