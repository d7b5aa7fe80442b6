// ============================================================================
// tx_sched.sv : request slot booking, link credits, flit select
// ============================================================================

module tx_sched
  import stash_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 line_ready,
  input  logic                 line_valid,
  input  logic [1:0]           line_kind,
  input  logic                 input_slot_open,
  input  logic [1:0]           retry_count,
  input  logic [1:0]           retry_booking,
  input  logic                 record_candidate,

  output logic [1:0]           line_slot_ok,
  output logic                 assign_retry,
  output logic                 assign_record,

  input  logic                 mesh_req_crd,

  input  logic [1:0]           x2_kind,
  input  logic [FLIT_W-1:0]    x2_flit,
  input  logic [CORE_W-1:0]    x2_core,

  input  logic [PAYLOAD_W-1:0] retry_payload,
  input  logic [WORDS-1:0]     retry_poison,
  input  logic [ADDR_W-1:0]    retry_addr,
  input  logic [NODE_W-1:0]    retry_home,
  input  logic                 retry_meta_bad,

  output logic                 mesh_req_valid,
  output logic [FLIT_W-1:0]    mesh_req_flit,

  output logic                 sent_valid,
  output logic                 sent_first,
  output logic                 sent_stash,
  output logic                 sent_finish,
  output logic [TXN_W-1:0]     sent_txn,
  output logic [NODE_W-1:0]    sent_node,
  output logic [CORE_W-1:0]    sent_core
);

  // --------------------------------------------------------------------------
  // Credit return from the east edge
  // --------------------------------------------------------------------------

  // A retry whose metadata word is uncorrectable sends nothing, and its
  // reserved credit goes back with the mesh's own credits.
  logic       credit_east;
  logic       spare_east;
  logic [1:0] returned;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_east <= 1'b0;
      spare_east  <= 1'b0;
      returned    <= '0;
    end else begin
      credit_east <= mesh_req_crd;
      spare_east  <= x2_kind == SLOT_RETRY && retry_meta_bad;
      returned    <= 2'(credit_east) + 2'(spare_east);
    end
  end

  // --------------------------------------------------------------------------
  // Slot booking
  // --------------------------------------------------------------------------

  // Credits counts the link credits held and not yet reserved. A line takes
  // one when it is accepted, a booked slot when it is booked, and any other
  // open slot when work is put into it.
  logic [CREDIT_W-1:0] credits;
  logic                book_next;
  logic                booked_input;
  logic [2:0]          work;
  logic [2:0]          work_ahead;
  logic [CREDIT_W:0]   held;
  logic                assign_any;
  logic                free_take;
  logic                booked_spare;
  logic [CREDIT_W:0]   base;
  logic                line_accept;

  // Retries are counted up to three, which covers the input slot and both
  // booked slots, so that bookings can follow in every cycle. Bookings count
  // a declined line from its response check on, two cycles before it can
  // be assigned, which is the booking's own lead.
  assign work       = 3'(retry_count) + 3'(record_candidate);
  assign work_ahead = 3'(retry_booking) + 3'(record_candidate);
  assign held = (CREDIT_W + 1)'(credits) + (CREDIT_W + 1)'(returned);

  // An open slot that was not booked takes work only beyond what the slot
  // booked on the previous edge will take, so that no booked slot is left
  // without work. It keeps one credit back while a line can be accepted,
  // so that the decision does not wait for the handshake.
  always_comb begin
    if (!input_slot_open || work == '0) begin
      assign_any = 1'b0;
    end else if (booked_input) begin
      assign_any = 1'b1;
    end else begin
      assign_any = held > (CREDIT_W + 1)'(line_ready) && work > 3'(book_next);
    end
  end

  assign assign_retry  = assign_any && retry_count != '0;
  assign assign_record = assign_any && retry_count == '0;
  assign free_take     = assign_any && !booked_input;
  assign booked_spare  = booked_input && !assign_any;
  assign base          = held - (CREDIT_W + 1)'(free_take) + (CREDIT_W + 1)'(booked_spare);

  // Both outcomes of the line handshake at this edge are worked out from
  // registers, and the late dma_line_valid only selects between them.
  logic [1:0]          book;
  logic [CREDIT_W-1:0] credits_next [2];

  for (genvar accept = 0; accept < 2; accept++) begin : g_outcome
    logic [CREDIT_W:0] available;

    assign available = base - (CREDIT_W + 1)'(accept);

    // Book a slot for work that neither the input slot nor the slot now
    // being accepted will take.
    assign book[accept]         = work_ahead > 3'(assign_any) + 3'(1 - accept) && available != '0;
    assign line_slot_ok[accept] = !book[accept] && available != '0;
    assign credits_next[accept] = CREDIT_W'(available - (CREDIT_W + 1)'(book[accept]));
  end

  assign line_accept = line_ready && line_valid && line_kind == KIND_DATA;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits      <= '0;
      book_next    <= 1'b0;
      booked_input <= 1'b0;
    end else begin
      credits      <= credits_next[line_accept];
      book_next    <= book[line_accept];
      booked_input <= book_next;
    end
  end

  // --------------------------------------------------------------------------
  // Flit select into T
  // --------------------------------------------------------------------------

  req_flit_t line_flit;
  req_flit_t retry_flit;
  logic      poison_records;

  assign line_flit = req_flit_t'(x2_flit);

  always_comb begin
    retry_flit        = line_flit;
    retry_flit.data   = retry_payload;
    retry_flit.poison = retry_poison;
    retry_flit.tag    = '0;
    retry_flit.addr   = retry_addr;
    retry_flit.tgt    = retry_home;
    retry_flit.opcode = REQ_WRITE;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mesh_req_valid <= 1'b0;
      poison_records <= 1'b0;
    end else begin
      mesh_req_valid <= x2_kind == SLOT_LINE || x2_kind == SLOT_RECORD || (x2_kind == SLOT_RETRY && !retry_meta_bad);
      poison_records <= poison_records || (x2_kind == SLOT_RETRY && retry_meta_bad);
    end
  end

  logic flit_clk;

  clock_gate u_gate_flit (
    .clk         (clk),
    .enable      (x2_kind != SLOT_NONE),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (x2_kind == SLOT_RETRY) begin
      mesh_req_flit <= retry_flit;
    end else if (x2_kind == SLOT_RECORD) begin
      mesh_req_flit <= {x2_flit[FLIT_W-1:HEAD_W], {WORDS{poison_records}}, x2_flit[HEAD_W-WORDS-1:0]};
    end else begin
      mesh_req_flit <= x2_flit;
    end
  end

  // --------------------------------------------------------------------------
  // Send record for the tracker
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= x2_kind == SLOT_LINE || x2_kind == SLOT_RETRY;
    end
  end

  always_ff @(posedge clk) begin
    sent_first  <= x2_kind == SLOT_LINE;
    sent_stash  <= x2_kind == SLOT_LINE && line_flit.opcode == REQ_STASH;
    sent_finish <= x2_kind == SLOT_RETRY && retry_meta_bad;
    sent_txn    <= line_flit.txn;
    sent_node   <= (x2_kind == SLOT_RETRY) ? retry_home : line_flit.tgt;
    sent_core   <= x2_core;
  end

endmodule
