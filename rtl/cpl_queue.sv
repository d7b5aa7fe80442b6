// ============================================================================
// cpl_queue.sv : completion record store and in-order release
// ============================================================================

module cpl_queue
  import stash_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                quiet,

  input  logic                dma_cpl_valid,
  output logic                dma_cpl_ready,
  input  logic [RECORD_W-1:0] dma_cpl_data,

  input  logic                line_accept,
  input  logic                input_line,
  input  logic                retire_seen,
  input  logic [ENTRY_W:0]    retire_amount,
  input  logic                oldest_valid,
  input  logic [COUNT_W-1:0]  oldest_line,

  input  logic                assign_record,
  input  logic [1:0]          select_kind,
  input  logic [SLOT_W-1:0]   select_slot,

  output logic                record_candidate,
  output logic [SLOT_W-1:0]   record_slot,
  output logic [RECORD_W-1:0] record_data
);

  // --------------------------------------------------------------------------
  // Line counts
  // --------------------------------------------------------------------------

  logic               record_accept;
  logic [COUNT_W-1:0] lines_accepted;
  logic [COUNT_W-1:0] lines_retired;

  assign record_accept = dma_cpl_valid && dma_cpl_ready;

  // The accepted count runs one edge behind on ingress's input_line, so
  // that the late line handshake enters no adder. The retire count is also
  // taken registered from ingress.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lines_accepted <= '0;
      lines_retired  <= '0;
    end else begin
      lines_accepted <= lines_accepted + COUNT_W'(input_line);
      if (retire_seen) begin
        lines_retired <= lines_retired + COUNT_W'(retire_amount);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots and release tags
  // --------------------------------------------------------------------------

  // A record offered with the last line of its message covers that line, so
  // its tag includes a line accepted on the same edge. The tag is staged for
  // one cycle as the count and that line, and written to its slot from the
  // stage. A slot is counted as taken until its record has been sampled by
  // the mesh, five edges after it was read, so that the block never holds
  // more than CPL_SLOTS records.
  logic [SLOT_W:0]    write_pointer;
  logic [SLOT_W:0]    read_pointer;
  logic [SLOT_W:0]    free_pointer;
  logic [4:0]         leaving;
  logic [SLOT_W:0]    stored;
  logic [SLOT_W:0]    held;
  logic               tag_clk;
  logic [COUNT_W-1:0] release_tag [CPL_SLOTS];
  logic [COUNT_W-1:0] lines_short;
  logic               stage_valid;
  logic [SLOT_W-1:0]  stage_slot;
  logic [COUNT_W-1:0] stage_count;
  logic               stage_line;
  logic [COUNT_W-1:0] stage_tag;

  assign stored = write_pointer - read_pointer;
  assign held   = write_pointer - free_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
      leaving       <= '0;
      stage_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (SLOT_W + 1)'(record_accept);
      read_pointer  <= read_pointer + (SLOT_W + 1)'(assign_record);
      free_pointer  <= free_pointer + (SLOT_W + 1)'(leaving[4]);
      leaving       <= {leaving[3:0], assign_record};
      stage_valid   <= record_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (record_accept) begin
      stage_slot  <= write_pointer[SLOT_W-1:0];
      stage_count <= lines_accepted + COUNT_W'(input_line);
      stage_line  <= line_accept;
    end
  end

  assign stage_tag = stage_count + COUNT_W'(stage_line);

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  logic [CPL_SLOTS-1:0] slot_hit;

  assign slot_hit = one_hot64(stage_slot);

  always_ff @(posedge tag_clk) begin
    for (int s = 0; s < CPL_SLOTS; s++) begin
      if (slot_hit[s]) begin
        release_tag[s] <= stage_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // Lines count as done only up to the oldest retry still waiting in the
  // tracker's table, even where the retire head has passed it.
  logic               waiting_valid;
  logic [COUNT_W-1:0] waiting_line;
  logic [COUNT_W-1:0] waiting_ahead;
  logic [COUNT_W-1:0] lines_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= oldest_valid;
    end
  end

  always_ff @(posedge clk) begin
    waiting_line <= oldest_line;
  end

  assign waiting_ahead = waiting_line - lines_retired;
  assign lines_done    = (waiting_valid && waiting_ahead[COUNT_W-1]) ? waiting_line : lines_retired;

  // The head slot's tag may still be in the stage
  logic [COUNT_W-1:0] head_tag;

  assign head_tag    = (stage_valid && stage_slot == read_pointer[SLOT_W-1:0]) ? stage_tag : release_tag[read_pointer[SLOT_W-1:0]];
  assign lines_short = head_tag - lines_done;
  assign record_slot = read_pointer[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_candidate <= 1'b0;
    end else begin
      record_candidate <= !assign_record && stored != '0 && (lines_short == '0 || lines_short[COUNT_W-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dma_cpl_ready <= 1'b0;
    end else begin
      dma_cpl_ready <= !quiet && !assign_record && (record_accept ? 32'(held) < CPL_SLOTS - 1 : 32'(held) < CPL_SLOTS);
    end
  end

  // --------------------------------------------------------------------------
  // Completion store
  // --------------------------------------------------------------------------

  // A record is read in the cycle before its slot reaches W, with
  // dma_cpl_ready low, so the single port never sees a write then.
  sram_64x256 u_cpl_store (
    .clk          (clk),
    .chip_enable  (record_accept || select_kind == SLOT_RECORD),
    .write_enable (record_accept),
    .address      (record_accept ? write_pointer[SLOT_W-1:0] : select_slot),
    .write_data   (dma_cpl_data),
    .read_data    (record_data)
  );

endmodule
