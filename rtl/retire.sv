// ============================================================================
// retire.sv : in-order retirement of finished entries
// ============================================================================

module retire
  import stash_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,

  input  logic [ENTRIES-1:0] entry_done,
  input  logic [ENTRY_W:0]   sent_tail,

  output logic [ENTRY_W-1:0] head_entry,
  output logic               retired_valid,
  output logic [ENTRY_W:0]   retired_count
);

  localparam int GROUPS = ENTRIES / 16;

  logic [ENTRY_W:0] head;

  assign head_entry = head[ENTRY_W-1:0];

  // The search takes two cycles and runs in every cycle. A snapshot taken
  // from an older head is still right, because the entries that the head
  // has passed since then stay FINISHED.
  // --------------------------------------------------------------------------
  // Search, first cycle: per group of sixteen
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] pending;
  logic [GROUPS-1:0]  group_after;
  logic [GROUPS-1:0]  group_any;
  logic [3:0]         group_first_after [GROUPS];
  logic [3:0]         group_first       [GROUPS];
  logic [ENTRY_W:0]   sent_snapshot;
  logic [GROUPS-1:0]  groups_past_head;
  logic [GROUPS-1:0]  group_of_head;

  assign pending          = ~entry_done;
  assign groups_past_head = {GROUPS{1'b1}} << head[ENTRY_W-1:4] << 1;
  assign group_of_head    = GROUPS'(1) << head[ENTRY_W-1:4];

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
  // Search, second cycle: first unfinished entry from the head
  // --------------------------------------------------------------------------

  // Entries outside the span from the head to the sent tail are always
  // FINISHED, so an unfinished entry found anywhere lies inside that span.
  // With none found, every sent entry retires.
  logic [3:0]         group_index_after;
  logic [3:0]         group_index;
  logic [ENTRY_W-1:0] position;
  logic               found;
  logic [ENTRY_W:0]   advance;

  assign group_index_after = first_set16(group_after);
  assign group_index       = first_set16(group_any);
  assign found             = |group_any;

  always_comb begin
    if (|group_after) begin
      position = {group_index_after, group_first_after[group_index_after]};
    end else begin
      position = {group_index, group_first[group_index]};
    end
  end

  assign advance = found ? {1'b0, position - head[ENTRY_W-1:0]} : sent_snapshot - head;

  // The new head is the entry found, with the lap bit flipped when the
  // search wrapped, so it does not wait for the advance.
  logic [ENTRY_W:0] head_next;
  logic             lap_wrapped;

  assign lap_wrapped = position < head[ENTRY_W-1:0];
  assign head_next   = found ? {head[ENTRY_W] ^ lap_wrapped, position} : sent_snapshot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head          <= (ENTRY_W + 1)'(ENTRIES);
      retired_valid <= 1'b0;
    end else begin
      head          <= head_next;
      retired_valid <= found ? position != head[ENTRY_W-1:0] : sent_snapshot != head;
    end
  end

  always_ff @(posedge clk) begin
    retired_count <= advance;
  end

endmodule
