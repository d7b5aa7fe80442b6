// ===========================================================================
// reset_equiv_tracker.sv : tracker against a variant under core resets
// ===========================================================================

module reset_equiv_tracker
  import stash_pkg::*;
#(
  parameter int MIN_RESET = 25
) (
  input  logic                 step,
  input  logic                 reset_request,
  input  logic                 scan_en,
  input  logic                 quiet,
  input  logic                 link_started,
  input  logic                 mesh_rsp_valid,
  input  logic [RSP_W-1:0]     mesh_rsp_flit,
  input  logic [ENTRY_W:0]     alloc_tail,
  input  logic                 book_valid,
  input  logic [ENTRY_W-1:0]   book_entry,
  input  logic                 line_ready,
  input  logic                 line_valid,
  input  logic [1:0]           line_kind,
  input  logic                 input_slot_open,
  input  logic [1:0]           retry_count,
  input  logic [1:0]           retry_booking,
  input  logic                 record_candidate,
  input  logic                 mesh_req_crd,
  input  logic [1:0]           x2_kind,
  input  logic [FLIT_W-1:0]    x2_flit,
  input  logic [CORE_W-1:0]    x2_core,
  input  logic [PAYLOAD_W-1:0] retry_payload,
  input  logic [WORDS-1:0]     retry_poison,
  input  logic [ADDR_W-1:0]    retry_addr,
  input  logic [NODE_W-1:0]    retry_home,
  input  logic                 retry_meta_bad
);

  // Every step is one clk edge
  logic first = 1'b1;
  logic clk;

  assign clk = step;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  always_comb begin
    assume (step);
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // core_reset is the output of stash_engine's reset synchronizer. A 30 ns
  // pulse on rst_n spans at least 26 clk edges, and the first may be lost to
  // metastability, so core_reset stays high for at least 25 edges once it
  // rises (MIN_RESET). A reset may start at power up.
  logic       core_reset;
  logic [4:0] reset_edges;

  assign core_reset = reset_request || (reset_edges != '0 && reset_edges < 5'(MIN_RESET));

  always_ff @(posedge step) begin
    if (!core_reset) begin
      reset_edges <= '0;
    end else if (reset_edges < 5'(MIN_RESET)) begin
      reset_edges <= reset_edges + 5'd1;
    end
  end

  always_comb begin
    assume (reset_edges <= 5'(MIN_RESET));
    if (first) begin
      assume (reset_edges == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Send records
  // ---------------------------------------------------------------------------

  // tx_sched is shared. The tracker's outputs reach it only through other
  // units, and its inputs are left free, which covers every loop.
  logic                sent_valid;
  logic                sent_first;
  logic                sent_stash;
  logic                sent_finish;
  logic [TXN_W-1:0]    sent_txn;
  logic [NODE_W-1:0]   sent_node;
  logic [CORE_W-1:0]   sent_core;
  logic [1:0]          line_slot_ok;
  logic                assign_retry;
  logic                assign_record;
  logic                mesh_req_valid;
  logic [FLIT_W-1:0]   mesh_req_flit;

  tx_sched u_tx_sched (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .line_ready       (line_ready),
    .line_valid       (line_valid),
    .line_kind        (line_kind),
    .input_slot_open  (input_slot_open),
    .retry_count      (retry_count),
    .retry_booking    (retry_booking),
    .record_candidate (record_candidate),
    .line_slot_ok     (line_slot_ok),
    .assign_retry     (assign_retry),
    .assign_record    (assign_record),
    .mesh_req_crd     (mesh_req_crd),
    .x2_kind          (x2_kind),
    .x2_flit          (x2_flit),
    .x2_core          (x2_core),
    .retry_payload    (retry_payload),
    .retry_poison     (retry_poison),
    .retry_addr       (retry_addr),
    .retry_home       (retry_home),
    .retry_meta_bad   (retry_meta_bad),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_flit    (mesh_req_flit),
    .sent_valid       (sent_valid),
    .sent_first       (sent_first),
    .sent_stash       (sent_stash),
    .sent_finish      (sent_finish),
    .sent_txn         (sent_txn),
    .sent_node        (sent_node),
    .sent_core        (sent_core)
  );

  // ---------------------------------------------------------------------------
  // RTL and variant
  // ---------------------------------------------------------------------------

  logic                gold_crd;
  logic [ENTRIES-1:0]  gold_done;
  logic [ENTRIES-1:0]  gold_declined;
  logic [ENTRY_W:0]    gold_tail;
  logic                gold_oldest_valid;
  logic [COUNT_W-1:0]  gold_oldest_line;
  logic                gold_credit;
  logic [CORE_W-1:0]   gold_credit_core;
  logic                gold_unexpected;
  logic [DETAIL_W-1:0] gold_info;
  logic                gold_offered;
  logic                gold_seen;
  logic [ENTRY_W-1:0]  gold_entry;
  logic                gate_crd;
  logic [ENTRIES-1:0]  gate_done;
  logic [ENTRIES-1:0]  gate_declined;
  logic [ENTRY_W:0]    gate_tail;
  logic                gate_oldest_valid;
  logic [COUNT_W-1:0]  gate_oldest_line;
  logic                gate_credit;
  logic [CORE_W-1:0]   gate_credit_core;
  logic                gate_unexpected;
  logic [DETAIL_W-1:0] gate_info;
  logic                gate_offered;
  logic                gate_seen;
  logic [ENTRY_W-1:0]  gate_entry;

  tracker gold (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .quiet            (quiet),
    .link_started     (link_started),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_crd     (gold_crd),
    .alloc_tail       (alloc_tail),
    .book_valid       (book_valid),
    .book_entry       (book_entry),
    .sent_valid       (sent_valid),
    .sent_first       (sent_first),
    .sent_stash       (sent_stash),
    .sent_finish      (sent_finish),
    .sent_txn         (sent_txn),
    .sent_node        (sent_node),
    .sent_core        (sent_core),
    .entry_done       (gold_done),
    .entry_declined   (gold_declined),
    .decline_offered  (gold_offered),
    .decline_seen     (gold_seen),
    .decline_entry    (gold_entry),
    .sent_tail        (gold_tail),
    .oldest_valid     (gold_oldest_valid),
    .oldest_line      (gold_oldest_line),
    .credit_return    (gold_credit),
    .credit_core      (gold_credit_core),
    .unexpected_valid (gold_unexpected),
    .unexpected_info  (gold_info)
  );

  tracker_variant gate (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .quiet            (quiet),
    .link_started     (link_started),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_crd     (gate_crd),
    .alloc_tail       (alloc_tail),
    .book_valid       (book_valid),
    .book_entry       (book_entry),
    .sent_valid       (sent_valid),
    .sent_first       (sent_first),
    .sent_stash       (sent_stash),
    .sent_finish      (sent_finish),
    .sent_txn         (sent_txn),
    .sent_node        (sent_node),
    .sent_core        (sent_core),
    .entry_done       (gate_done),
    .entry_declined   (gate_declined),
    .decline_offered  (gate_offered),
    .decline_seen     (gate_seen),
    .decline_entry    (gate_entry),
    .sent_tail        (gate_tail),
    .oldest_valid     (gate_oldest_valid),
    .oldest_line      (gate_oldest_line),
    .credit_return    (gate_credit),
    .credit_core      (gate_credit_core),
    .unexpected_valid (gate_unexpected),
    .unexpected_info  (gate_info)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // event_valid[0] is read only by event_valid[1], which a structural proof
  // of the two trackers leaves as the one register it cannot match. This
  // proof closes it: from one arbitrary state, event_valid[1] of the two
  // copies stays equal. event_valid[0] differs only after a reset edge at
  // which sent_valid was high, which must be the first edge of a reset.
  always_comb begin
    if (first) begin
      assume (gold.event_valid[0] == gate.event_valid[0] && gold.event_valid[1] == gate.event_valid[1]);
    end
    assert (gold.event_valid[1] == gate.event_valid[1]);
  end

endmodule
