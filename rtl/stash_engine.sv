// ============================================================================
// stash_engine.sv : cache-stash delivery engine, top level
// ============================================================================

module stash_engine
  import stash_pkg::*;
#(
  parameter int QUEUES = 96
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clk_ras,
  input  logic                rst_ras_n,

  input  logic                dma_line_valid,
  output logic                dma_line_ready,
  input  logic [LINE_W-1:0]   dma_line_data,
  input  logic [HDR_W-1:0]    dma_line_hdr,

  input  logic                dma_cpl_valid,
  output logic                dma_cpl_ready,
  input  logic [RECORD_W-1:0] dma_cpl_data,

  output logic                mesh_req_valid,
  output logic [FLIT_W-1:0]   mesh_req_flit,
  input  logic                mesh_req_crd,

  input  logic                mesh_rsp_valid,
  input  logic [RSP_W-1:0]    mesh_rsp_flit,
  output logic                mesh_rsp_crd,

  output logic                ras_evt_valid,
  input  logic                ras_evt_ready,
  output logic [31:0]         ras_evt_data,

  input  logic                scan_en,
  input  logic                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------

  logic core_reset;

  reset_sync u_reset_core (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  // Chains are stitched in the flow, which connects scan_in and scan_out.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                 line_accept;
  logic                 quiet;
  logic                 link_started;
  logic [1:0]           line_slot_ok;
  logic                 input_packet;
  logic                 input_line;
  // verilator lint_off UNUSEDSIGNAL
  logic [HDR_W-1:0]     input_hdr;
  // verilator lint_on UNUSEDSIGNAL
  logic [LINE_W-1:0]    input_data;
  logic                 queue_write;
  logic                 home_write;
  logic [7:0]           table_index;
  logic [WORD_W-1:0]    table_value;
  logic [15:0]          event_mask;
  logic                 core_write;
  logic [CORE_W-1:0]    core_index;
  logic [NODE_W-1:0]    own_node;
  logic [NODE_W-1:0]    record_node;
  logic                 inject_write;
  logic [3:0]           inject_index;
  logic                 arm_write;
  logic                 packet_valid;
  logic [DETAIL_W-1:0]  packet_info;

  logic                 stash;
  logic [NODE_W-1:0]    target;
  logic [NODE_W-1:0]    home;
  logic [CORE_W-1:0]    core;

  logic [ENTRY_W:0]     alloc_tail;
  logic [1:0]           select_kind;
  logic [SLOT_W-1:0]    select_slot;
  logic [WORD_W-1:0]    select_value;
  logic [1:0]           write_kind;
  logic [ENTRY_W-1:0]   write_entry;
  logic [PAYLOAD_W-1:0] write_payload;
  logic [META_W-1:0]    write_meta;
  logic [1:0]           x2_kind;
  logic [FLIT_W-1:0]    x2_flit;
  logic [CORE_W-1:0]    x2_core;

  logic [LINE_W-1:0]    capture_data;
  logic [WORD_W-1:0]    capture_check;
  logic [META_W-1:0]    capture_meta;

  logic [ENTRIES-1:0]   entry_done;
  logic [ENTRIES-1:0]   entry_declined;
  logic [ENTRY_W:0]     sent_tail;
  logic                 oldest_valid;
  logic [COUNT_W-1:0]   oldest_line;
  logic                 credit_return;
  logic [CORE_W-1:0]    credit_core;
  logic                 unexpected_valid;
  logic [DETAIL_W-1:0]  unexpected_info;

  logic [ENTRY_W-1:0]   head;
  logic                 retired_valid;
  logic [ENTRY_W:0]     retired_count;

  logic [1:0]           retry_count;
  logic [1:0]           retry_booking;
  logic                 decline_offered;
  logic                 decline_seen;
  logic [ENTRY_W-1:0]   decline_entry;
  logic [ENTRY_W-1:0]   retry_entry;
  logic                 retry_gen;
  logic [PAYLOAD_W-1:0] retry_payload;
  logic [WORDS-1:0]     retry_poison;
  logic [ADDR_W-1:0]    retry_addr;
  logic [NODE_W-1:0]    retry_home;
  logic                 retry_meta_bad;
  logic                 ecc_valid;
  logic [DETAIL_W-1:0]  ecc_info;

  logic                 record_candidate;
  logic [SLOT_W-1:0]    record_slot;
  logic [RECORD_W-1:0]  record_data;

  logic                 assign_retry;
  logic                 assign_record;
  logic                 sent_valid;
  logic                 sent_first;
  logic                 sent_stash;
  logic                 sent_finish;
  logic [TXN_W-1:0]     sent_txn;
  logic [NODE_W-1:0]    sent_node;
  logic [CORE_W-1:0]    sent_core;

  // --------------------------------------------------------------------------
  // West: input, steering, completion store
  // --------------------------------------------------------------------------

  ingress #(
    .QUEUES (QUEUES)
  ) u_ingress (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .dma_line_valid (dma_line_valid),
    .dma_line_ready (dma_line_ready),
    .dma_line_data  (dma_line_data),
    .dma_line_hdr   (dma_line_hdr),
    .line_slot_ok   (line_slot_ok),
    .retired_valid  (retired_valid),
    .retired_count  (retired_count),
    .line_accept    (line_accept),
    .quiet          (quiet),
    .link_started   (link_started),
    .input_packet   (input_packet),
    .input_line     (input_line),
    .input_hdr      (input_hdr),
    .input_data     (input_data),
    .queue_write    (queue_write),
    .home_write     (home_write),
    .table_index    (table_index),
    .table_value    (table_value),
    .event_mask     (event_mask),
    .select_value   (select_value),
    .core_write     (core_write),
    .core_index     (core_index),
    .own_node       (own_node),
    .record_node    (record_node),
    .inject_write   (inject_write),
    .inject_index   (inject_index),
    .arm_write      (arm_write),
    .packet_valid   (packet_valid),
    .packet_info    (packet_info)
  );

  steer #(
    .QUEUES (QUEUES)
  ) u_steer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input_line    (input_line),
    .input_queue   (input_hdr[HDR_QUEUE_LSB +: 8]),
    .input_addr    (input_hdr[ADDR_W-1:0]),
    .queue_write   (queue_write),
    .home_write    (home_write),
    .table_index   (table_index),
    .table_value   (table_value),
    .core_write    (core_write),
    .core_index    (core_index),
    .core_value    (select_value),
    .credit_return (credit_return),
    .credit_core   (credit_core),
    .stash         (stash),
    .target        (target),
    .home          (home),
    .core          (core)
  );

  cpl_queue u_cpl_queue (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .quiet            (quiet),
    .dma_cpl_valid    (dma_cpl_valid),
    .dma_cpl_ready    (dma_cpl_ready),
    .dma_cpl_data     (dma_cpl_data),
    .line_accept      (line_accept),
    .input_line       (input_line),
    .retire_seen      (retired_valid),
    .retire_amount    (retired_count),
    .oldest_valid     (oldest_valid),
    .oldest_line      (oldest_line),
    .assign_record    (assign_record),
    .select_kind      (select_kind),
    .select_slot      (select_slot),
    .record_candidate (record_candidate),
    .record_slot      (record_slot),
    .record_data      (record_data)
  );

  // --------------------------------------------------------------------------
  // Payload pipeline and pending buffer
  // --------------------------------------------------------------------------

  issue u_issue (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input_packet  (input_packet),
    .input_line    (input_line),
    .input_tag     (input_hdr[HDR_TAG_LSB +: TAG_W]),
    .input_addr    (input_hdr[ADDR_W-1:0]),
    .input_data    (input_data),
    .assign_retry  (assign_retry),
    .retry_entry   (retry_entry),
    .retry_gen     (retry_gen),
    .assign_record (assign_record),
    .record_slot   (record_slot),
    .stash         (stash),
    .target        (target),
    .home          (home),
    .core          (core),
    .own_node      (own_node),
    .record_node   (record_node),
    .record_data   (record_data),
    .alloc_tail    (alloc_tail),
    .select_kind   (select_kind),
    .select_slot   (select_slot),
    .select_value  (select_value),
    .write_kind    (write_kind),
    .write_entry   (write_entry),
    .write_payload (write_payload),
    .write_meta    (write_meta),
    .x2_kind       (x2_kind),
    .x2_flit       (x2_flit),
    .x2_core       (x2_core)
  );

  pend_buf u_pend_buf (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .write_kind    (write_kind),
    .write_entry   (write_entry),
    .write_payload (write_payload),
    .write_meta    (write_meta),
    .inject_write  (inject_write),
    .inject_index  (inject_index),
    .arm_write     (arm_write),
    .capture_data  (capture_data),
    .capture_check (capture_check),
    .capture_meta  (capture_meta)
  );

  // --------------------------------------------------------------------------
  // Entry tracking and retirement
  // --------------------------------------------------------------------------

  tracker u_tracker (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .quiet            (quiet),
    .link_started     (link_started),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_crd     (mesh_rsp_crd),
    .alloc_tail       (alloc_tail),
    .book_valid       (write_kind == SLOT_RETRY),
    .book_entry       (write_entry),
    .sent_valid       (sent_valid),
    .sent_first       (sent_first),
    .sent_stash       (sent_stash),
    .sent_finish      (sent_finish),
    .sent_txn         (sent_txn),
    .sent_node        (sent_node),
    .sent_core        (sent_core),
    .entry_done       (entry_done),
    .entry_declined   (entry_declined),
    .decline_offered  (decline_offered),
    .decline_seen     (decline_seen),
    .decline_entry    (decline_entry),
    .sent_tail        (sent_tail),
    .oldest_valid     (oldest_valid),
    .oldest_line      (oldest_line),
    .credit_return    (credit_return),
    .credit_core      (credit_core),
    .unexpected_valid (unexpected_valid),
    .unexpected_info  (unexpected_info)
  );

  retire u_retire (
    .clk           (clk),
    .core_reset    (core_reset),
    .entry_done    (entry_done),
    .sent_tail     (sent_tail),
    .head_entry    (head),
    .retired_valid (retired_valid),
    .retired_count (retired_count)
  );

  // --------------------------------------------------------------------------
  // East: retry correction and request channel
  // --------------------------------------------------------------------------

  retry u_retry (
    .clk             (clk),
    .core_reset      (core_reset),
    .entry_declined  (entry_declined),
    .decline_offered (decline_offered),
    .decline_seen    (decline_seen),
    .decline_entry   (decline_entry),
    .head            (head),
    .alloc_tail      (alloc_tail),
    .assign_retry    (assign_retry),
    .candidate_count (retry_count),
    .booking_count   (retry_booking),
    .candidate_entry (retry_entry),
    .candidate_gen   (retry_gen),
    .capture_valid   (x2_kind == SLOT_RETRY),
    .capture_entry   (x2_flit[TXN_LSB +: ENTRY_W]),
    .capture_data    (capture_data),
    .capture_check   (capture_check),
    .capture_meta    (capture_meta),
    .retry_payload   (retry_payload),
    .retry_poison    (retry_poison),
    .retry_addr      (retry_addr),
    .retry_home      (retry_home),
    .retry_meta_bad  (retry_meta_bad),
    .ecc_valid       (ecc_valid),
    .ecc_info        (ecc_info)
  );

  tx_sched u_tx_sched (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .line_ready       (dma_line_ready),
    .line_valid       (dma_line_valid),
    .line_kind        (dma_line_hdr[HDR_KIND_LSB +: 2]),
    .input_slot_open  (!input_line),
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

  // --------------------------------------------------------------------------
  // RAS events
  // --------------------------------------------------------------------------

  ras_events u_ras_events (
    .clk            (clk),
    .core_reset     (core_reset),
    .clk_ras        (clk_ras),
    .rst_n          (rst_n),
    .rst_ras_n      (rst_ras_n),
    .test_mode      (test_mode),
    .event_mask     (event_mask),
    .ecc_valid      (ecc_valid),
    .ecc_info       (ecc_info),
    .response_valid (unexpected_valid),
    .response_info  (unexpected_info),
    .packet_valid   (packet_valid),
    .packet_info    (packet_info),
    .ras_evt_valid  (ras_evt_valid),
    .ras_evt_ready  (ras_evt_ready),
    .ras_evt_data   (ras_evt_data)
  );

endmodule
