// ============================================================================
// head_search : head of a ring that moves to its first pending position
// ============================================================================

module head_search
  import stash_pkg::*;
#(
  parameter int N = 256
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic [N-1:0]         pending,
  input  logic [$clog2(N):0]   sent_tail,

  output logic [$clog2(N):0]   head,
  output logic                 moved,
  output logic [$clog2(N):0]   advance
);

  localparam int W      = $clog2(N);
  localparam int GROUPS = N / 16;
  localparam int G_W    = W - 4;

  function automatic logic [G_W-1:0] first_group(input logic [GROUPS-1:0] bits);
    logic [G_W-1:0] index;
    index = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = G_W'(i);
      end
    end
    return index;
  endfunction

  // The search takes two cycles and runs in every cycle. A snapshot taken
  // from an older head is still right, because the positions that the head
  // has passed since then stay clear.
  // --------------------------------------------------------------------------
  // Search, first cycle: per group of sixteen
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] group_after;
  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_first_after [GROUPS];
  logic [3:0]        group_first       [GROUPS];
  logic [W:0]        sent_snapshot;
  logic [GROUPS-1:0] groups_past_head;
  logic [GROUPS-1:0] group_of_head;

  assign groups_past_head = {GROUPS{1'b1}} << head[W-1:4] << 1;
  assign group_of_head    = GROUPS'(1) << head[W-1:4];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [15:0] bits;
    logic [15:0] from_head;
    logic [15:0] bits_after;

    assign bits = pending[16 * g +: 16];

    assign from_head = groups_past_head[g] ? 16'hffff : (group_of_head[g] ? 16'hffff << head[3:0] : 16'h0000);

    assign bits_after = bits & from_head;

    always_ff @(posedge clk) begin
      group_after[g]       <= |bits_after;
      group_any[g]         <= |bits;
      group_first_after[g] <= first_set16(bits_after);
      group_first[g]       <= first_set16(bits);
    end
  end

  always_ff @(posedge clk) begin
    sent_snapshot <= sent_tail;
  end

  // --------------------------------------------------------------------------
  // Search, second cycle: first pending position from the head
  // --------------------------------------------------------------------------

  // Positions outside the span from the head to the sent tail are never
  // pending, so a pending position found anywhere lies inside that span.
  // With none found, the head moves to the sent tail.
  logic [G_W-1:0] group_index_after;
  logic [G_W-1:0] group_index;
  logic [W-1:0]   position;
  logic           found;

  assign group_index_after = first_group(group_after);
  assign group_index       = first_group(group_any);
  assign found             = |group_any;

  always_comb begin
    if (|group_after) begin
      position = {group_index_after, group_first_after[group_index_after]};
    end else begin
      position = {group_index, group_first[group_index]};
    end
  end

  // The new head is the position found, with the lap bit flipped when the
  // search wrapped, so it does not wait for the advance.
  logic [W:0] head_next;
  logic       lap_wrapped;

  assign lap_wrapped = position < head[W-1:0];
  assign head_next   = found ? {head[W] ^ lap_wrapped, position} : sent_snapshot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head  <= (W + 1)'(ENTRIES);
      moved <= 1'b0;
    end else begin
      head  <= head_next;
      moved <= found ? position != head[W-1:0] : sent_snapshot != head;
    end
  end

  always_ff @(posedge clk) begin
    advance <= found ? {1'b0, position - head[W-1:0]} : sent_snapshot - head;
  end

endmodule
