// ============================================================================
// tracker.sv : pending entry state, response checks, credit return
// ============================================================================

module tracker
  import stash_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                quiet,
  input  logic                link_started,

  input  logic                mesh_rsp_valid,
  input  logic [RSP_W-1:0]    mesh_rsp_flit,
  output logic                mesh_rsp_crd,

  input  logic [TRACK_W:0]    alloc_tail,

  input  logic                book_valid,
  input  logic [TRACK_W-1:0]  book_track,

  input  logic                sent_valid,
  input  logic                sent_first,
  input  logic                sent_stash,
  input  logic                sent_finish,
  input  logic [TRACK_W-1:0]  sent_track,
  input  logic [NODE_W-1:0]   sent_node,
  input  logic [CORE_W-1:0]   sent_core,

  output logic [TRACKS-1:0]   track_done,
  output logic [ENTRIES-1:0]  entry_busy,
  output logic [ENTRIES-1:0]  entry_declined,
  output logic                decline_offered,
  output logic                decline_seen,
  output logic [ENTRY_W-1:0]  decline_entry,
  output logic [TRACK_W:0]    sent_tail,

  output logic                credit_return,
  output logic [CORE_W-1:0]   credit_core,

  output logic                unexpected_valid,
  output logic [DETAIL_W-1:0] unexpected_info
);

  // --------------------------------------------------------------------------
  // Response intake at the east edge
  // --------------------------------------------------------------------------

  logic             east_valid;
  logic [RSP_W-1:0] east_flit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= mesh_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_rsp_valid) begin
      east_flit <= mesh_rsp_flit;
    end
  end

  // Response link credits
  logic [4:0] credits_owed;
  logic       credit_grant;

  assign credit_grant = link_started && credits_owed != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_owed <= 5'(RSP_CREDITS);
      mesh_rsp_crd <= 1'b0;
    end else begin
      credits_owed <= credits_owed - 5'(credit_grant) + 5'(east_valid);
      mesh_rsp_crd <= credit_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Sends and finishes from the east edge
  // --------------------------------------------------------------------------

  // Two stages, so that a send sampled by the mesh at edge t is written at
  // t + 2 and is seen by responses sampled from t + 1 on, whose read ends at
  // t + 2 and takes the write by forwarding.
  logic               event_valid [2];
  logic               event_first [2];
  logic               event_stash [2];
  logic               event_finish[2];
  logic [TRACK_W-1:0] event_track [2];
  logic [NODE_W-1:0]  event_node  [2];
  logic [CORE_W-1:0]  event_core  [2];
  logic [2:0]         event_state;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_valid[0] <= 1'b0;
      event_valid[1] <= 1'b0;
    end else begin
      event_valid[0] <= sent_valid;
      event_valid[1] <= event_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    event_first[0]  <= sent_first;
    event_stash[0]  <= sent_stash;
    event_finish[0] <= sent_finish;
    event_track[0]  <= sent_track;
    event_node[0]   <= sent_node;
    event_core[0]   <= sent_core;
    event_first[1]  <= event_first[0];
    event_stash[1]  <= event_stash[0];
    event_finish[1] <= event_finish[0];
    event_track[1]  <= event_track[0];
    event_node[1]   <= event_node[0];
    event_core[1]   <= event_core[0];
  end

  always_comb begin
    if (event_finish[1]) begin
      event_state = ENTRY_FINISHED;
    end else if (event_stash[1]) begin
      event_state = ENTRY_WAIT_STASH;
    end else begin
      event_state = ENTRY_WAIT_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_tail <= (TRACK_W + 1)'(ENTRIES);
    end else if (event_valid[1] && event_first[1]) begin
      sent_tail <= sent_tail + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Response read
  // --------------------------------------------------------------------------

  // The track named by the transaction field is read straight from the
  // east register and checked in the next cycle. Writes made at the edge
  // that ends the read are forwarded into it, so the check sees the track
  // exactly as it stands at its start. The state is packed so that
  // synthesis infers no memory, which would take the east register into its
  // read port as an unnamed copy.
  logic [TRACKS-1:0][2:0]  track_state;
  logic [NODE_W-1:0]       track_node [TRACKS];
  logic [CORE_W-1:0]       entry_core [ENTRIES];

  logic [TRACK_W-1:0] east_track;
  logic [2:0]         state_forward;
  logic [NODE_W-1:0]  node_forward;
  logic [CORE_W-1:0]  core_forward;
  logic               event_send;
  logic               event_line;

  logic [TRACK_W-1:0] check_track;
  logic               response_apply;
  logic [2:0]         response_state;

  assign east_track = east_flit[TRACK_W-1:0];
  assign event_send = event_valid[1] && !event_finish[1];
  assign event_line = event_valid[1] && event_first[1];

  always_comb begin
    if (response_apply && check_track == east_track) begin
      state_forward = response_state;
    end else if (event_valid[1] && event_track[1] == east_track) begin
      state_forward = event_state;
    end else if (book_valid && book_track == east_track) begin
      state_forward = ENTRY_RETRYING;
    end else begin
      state_forward = track_state[east_track];
    end
  end

  always_comb begin
    if (event_send && event_track[1] == east_track) begin
      node_forward = event_node[1];
    end else begin
      node_forward = track_node[east_track];
    end
  end

  // The core belongs to the entry and is loaded by the first send of each
  // line. A stash response comes while the line still holds its entry.
  always_comb begin
    if (event_line && event_track[1][ENTRY_W-1:0] == east_track[ENTRY_W-1:0]) begin
      core_forward = event_core[1];
    end else begin
      core_forward = entry_core[east_track[ENTRY_W-1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Response check
  // --------------------------------------------------------------------------

  // Responses taken in during the quiet time still return their link credit
  // above, but are dropped here.
  logic               check_valid;
  rsp_flit_t          check_flit;
  logic [2:0]         state_read;
  logic [NODE_W-1:0]  node_read;
  logic [CORE_W-1:0]  core_read;
  logic [TRACK_W:0]   tail_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= east_valid && !quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (east_valid) begin
      check_flit <= rsp_flit_t'(east_flit);
      state_read <= state_forward;
      node_read  <= node_forward;
      core_read  <= core_forward;
    end
  end

  // The allocation pointer one edge late counts exactly the lines accepted
  // before the response was sampled, which fixes each entry's generation.
  always_ff @(posedge clk) begin
    tail_seen <= alloc_tail;
  end

  logic [ENTRY_W-1:0] check_entry;
  logic               check_gen;
  logic               entry_gen;
  logic [1:0]         check_opcode;
  logic               stash_opcode;
  logic               opcode_expected;
  logic               wrong_generation;
  logic               wrong_opcode;
  logic               wrong_source;
  logic [1:0]         reason;

  // entry_gen is the generation of the line last assigned to the entry. A
  // response for the other generation is taken only while that track still
  // waits for it, which is the case of a retry whose write completes after
  // the entry was assigned again.
  assign check_track = check_flit.txn[TRACK_W-1:0];
  assign check_entry = check_track[ENTRY_W-1:0];
  assign check_gen   = check_track[ENTRY_W];
  assign entry_gen   = (check_entry < tail_seen[ENTRY_W-1:0]) ? tail_seen[ENTRY_W] : !tail_seen[ENTRY_W];

  assign check_opcode    = check_flit.opcode;
  assign stash_opcode    = check_opcode == RSP_STASH_ACCEPT || check_opcode == RSP_STASH_DECLINE;
  assign opcode_expected = stash_opcode ? state_read == ENTRY_WAIT_STASH :
                           (check_opcode == RSP_WRITE_COMPLETE && state_read == ENTRY_WAIT_WRITE);

  assign wrong_generation = check_gen != entry_gen && state_read == ENTRY_FINISHED;
  assign wrong_opcode     = !opcode_expected;
  assign wrong_source     = check_flit.src != node_read;
  assign response_apply   = check_valid && !wrong_opcode && !wrong_source;
  assign response_state   = (check_opcode == RSP_STASH_DECLINE) ? ENTRY_DECLINED : ENTRY_FINISHED;

  always_comb begin
    if (wrong_generation) begin
      reason = REASON_GENERATION;
    end else if (wrong_opcode) begin
      reason = REASON_OPCODE;
    end else begin
      reason = REASON_SOURCE;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return    <= 1'b0;
      decline_seen     <= 1'b0;
      unexpected_valid <= 1'b0;
    end else begin
      credit_return    <= response_apply && check_opcode != RSP_WRITE_COMPLETE;
      decline_seen     <= response_apply && check_opcode == RSP_STASH_DECLINE;
      unexpected_valid <= check_valid && !response_apply;
    end
  end

  assign decline_offered = check_valid && check_opcode == RSP_STASH_DECLINE;

  always_ff @(posedge clk) begin
    decline_entry   <= check_entry;
    credit_core     <= core_read;
    unexpected_info <= DETAIL_W'({reason, check_flit});
  end

  // --------------------------------------------------------------------------
  // Track table
  // --------------------------------------------------------------------------

  logic [TRACKS-1:0] response_hit;
  logic [TRACKS-1:0] event_hit;
  logic [TRACKS-1:0] book_hit;

  assign response_hit = one_hot512(check_track);
  assign event_hit    = one_hot512(event_track[1]);
  assign book_hit     = one_hot512(book_track);

  // A response, a send and a retry booking never meet on one track in one
  // cycle: a track is sent or booked only while it expects no response.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      if (core_reset) begin
        track_state[t] <= ENTRY_FINISHED;
      end else if (response_apply && response_hit[t]) begin
        track_state[t] <= response_state;
      end else if (event_valid[1] && event_hit[t]) begin
        track_state[t] <= event_state;
      end else if (book_valid && book_hit[t]) begin
        track_state[t] <= ENTRY_RETRYING;
      end
    end
  end

  // The node is loaded by every send into its track, through a clock gate
  // per track, since a retry's write can complete after the entry was
  // assigned to the next line.
  for (genvar t = 0; t < TRACKS; t++) begin : g_node
    logic node_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_send && event_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    logic [NODE_W-1:0] node;

    always_ff @(posedge node_clk) begin
      node <= event_node[1];
    end

    assign track_node[t] = node;
  end

  // The core matters only while a line waits for a stash response, and the
  // stash send that started the wait loaded it. The entry is not assigned
  // again before that response.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_core
    logic core_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_line && (event_hit[e] || event_hit[ENTRIES + e])),
      .test_enable (scan_en),
      .gated_clk   (core_clk)
    );

    logic [CORE_W-1:0] core;

    always_ff @(posedge core_clk) begin
      core <= event_core[1];
    end

    assign entry_core[e] = core;
  end

  // An entry is busy while one of its lines may still be read for a retry:
  // from the first send until a stash accept, or until its retry is sent.
  // Only one of its two lines can be busy at a time, because the entry is
  // assigned again only when it is free.
  logic [TRACKS-1:0] track_busy;
  logic [TRACKS-1:0] track_declined;

  for (genvar t = 0; t < TRACKS; t++) begin : g_vector
    assign track_done[t]     = track_state[t] == ENTRY_FINISHED;
    assign track_declined[t] = track_state[t] == ENTRY_DECLINED;
    assign track_busy[t]     = track_state[t] == ENTRY_WAIT_STASH || track_state[t] == ENTRY_DECLINED ||
                               track_state[t] == ENTRY_RETRYING;
  end

  assign entry_busy     = track_busy[ENTRIES-1:0] | track_busy[TRACKS-1:ENTRIES];
  assign entry_declined = track_declined[ENTRIES-1:0] | track_declined[TRACKS-1:ENTRIES];

endmodule
