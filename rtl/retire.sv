// ============================================================================
// retire.sv : in-order retirement of finished lines and release of entries
// ============================================================================

module retire
  import stash_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,

  input  logic [TRACKS-1:0]  track_done,
  input  logic [ENTRIES-1:0] entry_busy,
  input  logic [TRACK_W:0]   sent_tail,

  output logic [ENTRY_W-1:0] free_head,
  output logic               retired_valid,
  output logic [TRACK_W:0]   retired_count,
  output logic               freed_valid,
  output logic [ENTRY_W:0]   freed_count
);

  // Lines retire in order when their track is FINISHED. Buffer entries are
  // released in order as well, when their line no longer needs its data,
  // which is mostly long before the line retires. Both use the same search.
  logic [TRACK_W:0] retire_head;
  logic [ENTRY_W:0] release_head;

  // verilator lint_off UNUSEDSIGNAL
  logic [TRACK_W-1:0] retire_position;
  // verilator lint_on UNUSEDSIGNAL

  head_search #(
    .N (TRACKS)
  ) u_retire (
    .clk        (clk),
    .core_reset (core_reset),
    .pending    (~track_done),
    .sent_tail  (sent_tail),
    .head       (retire_head),
    .moved      (retired_valid),
    .advance    (retired_count)
  );

  head_search #(
    .N (ENTRIES)
  ) u_release (
    .clk        (clk),
    .core_reset (core_reset),
    .pending    (entry_busy),
    .sent_tail  (sent_tail[ENTRY_W:0]),
    .head       (release_head),
    .moved      (freed_valid),
    .advance    (freed_count)
  );

  assign retire_position = retire_head[TRACK_W-1:0];
  assign free_head       = release_head[ENTRY_W-1:0];

endmodule
