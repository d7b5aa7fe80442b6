// ============================================================================
// issue.sv : entry allocation, line coding and payload pipeline
// ============================================================================

module issue
  import stash_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 input_packet,
  input  logic                 input_line,
  input  logic [TAG_W-1:0]     input_tag,
  input  logic [ADDR_W-1:0]    input_addr,
  input  logic [LINE_W-1:0]    input_data,

  input  logic                 assign_retry,
  input  logic [ENTRY_W-1:0]   retry_entry,
  input  logic                 retry_gen,
  input  logic                 assign_record,
  input  logic [SLOT_W-1:0]    record_slot,

  input  logic                 stash,
  input  logic [NODE_W-1:0]    target,
  input  logic [NODE_W-1:0]    home,
  input  logic [CORE_W-1:0]    core,
  input  logic [NODE_W-1:0]    own_node,
  input  logic [NODE_W-1:0]    record_node,

  input  logic [RECORD_W-1:0]  record_data,

  output logic [ENTRY_W:0]     alloc_tail,
  output logic [1:0]           select_kind,
  output logic [SLOT_W-1:0]    select_slot,
  output logic [WORD_W-1:0]    select_value,

  output logic [1:0]           write_kind,
  output logic [ENTRY_W-1:0]   write_entry,
  output logic [PAYLOAD_W-1:0] write_payload,
  output logic [META_W-1:0]    write_meta,

  output logic [1:0]           x2_kind,
  output logic [FLIT_W-1:0]    x2_flit,
  output logic [CORE_W-1:0]    x2_core
);

  // --------------------------------------------------------------------------
  // S: allocation and slot contents
  // --------------------------------------------------------------------------

  logic               select_packet;
  logic [ENTRY_W-1:0] select_entry;
  logic               select_gen;
  logic [TAG_W-1:0]   select_tag;
  logic [ADDR_W-1:0]  select_addr;
  logic [LINE_W-1:0]  select_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_tail    <= (ENTRY_W + 1)'(ENTRIES);
      select_kind   <= SLOT_NONE;
      select_packet <= 1'b0;
    end else begin
      alloc_tail    <= alloc_tail + (ENTRY_W + 1)'(input_line);
      select_packet <= input_packet;
      if (input_line) begin
        select_kind <= SLOT_LINE;
      end else if (assign_retry) begin
        select_kind <= SLOT_RETRY;
      end else if (assign_record) begin
        select_kind <= SLOT_RECORD;
      end else begin
        select_kind <= SLOT_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_line) begin
      select_entry <= alloc_tail[ENTRY_W-1:0];
      select_gen   <= alloc_tail[ENTRY_W];
    end else if (assign_retry) begin
      select_entry <= retry_entry;
      select_gen   <= retry_gen;
    end else begin
      select_entry <= ENTRY_W'(record_slot);
      select_gen   <= 1'b0;
    end
  end

  logic select_clk;

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (input_packet),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_tag  <= input_tag;
    select_addr <= input_addr;
    select_data <= input_data;
  end

  assign select_slot  = select_entry[SLOT_W-1:0];
  assign select_value = select_data[WORD_W-1:0];

  // --------------------------------------------------------------------------
  // S: coding
  // --------------------------------------------------------------------------

  logic [PAYLOAD_W-1:0] coded;
  logic [6:0]           meta_check;

  for (genvar k = 0; k < WORDS; k++) begin : g_encode
    assign coded[CODE_W * k +: WORD_W] = select_data[WORD_W * k +: WORD_W];

    secded_enc72 u_enc (
      .data  (select_data[WORD_W * k +: WORD_W]),
      .check (coded[CODE_W * k + WORD_W +: 8])
    );
  end

  secded_enc64 u_enc_meta (
    .data  ({home, select_addr}),
    .check (meta_check)
  );

  // --------------------------------------------------------------------------
  // W: buffer write and start of transport
  // --------------------------------------------------------------------------

  req_head_t         head_next;
  logic [TXN_W-1:0]  record_txn;
  req_head_t         write_head;
  logic [CORE_W-1:0] write_core;

  assign record_txn = TXN_W'(select_slot);

  always_comb begin
    head_next        = '0;
    head_next.src    = own_node;
    head_next.txn    = {select_gen, select_entry};
    head_next.opcode = REQ_WRITE;
    case (select_kind)
      SLOT_LINE : begin
        head_next.opcode = stash ? REQ_STASH : REQ_WRITE;
        head_next.tgt    = target;
        head_next.addr   = select_addr;
        head_next.tag    = select_tag;
      end
      SLOT_RECORD : begin
        head_next.opcode = REQ_COMPLETION;
        head_next.tgt    = record_node;
        head_next.txn    = record_txn;
      end
      default : begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_kind <= SLOT_NONE;
    end else begin
      write_kind <= select_kind;
    end
  end

  always_ff @(posedge clk) begin
    write_head <= head_next;
    write_core <= core;
  end

  // The transaction field holds the entry in every slot (a record's slot
  // number is loaded into select_entry, zero-extended), so the buffer
  // address is taken from the head instead of a second register.
  assign write_entry = write_head.txn[ENTRY_W-1:0];

  // Configuration packets load the payload too, because INJECT takes its
  // mask from data word 0 in W.
  logic write_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (select_packet),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_payload <= coded;
    write_meta    <= {meta_check, home, select_addr};
  end

  // Records leave the completion store during the W cycle and join the
  // payload here, at the west end of the macro row.
  logic [PAYLOAD_W-1:0] transport;

  assign transport = (write_kind == SLOT_RECORD) ? PAYLOAD_W'(record_data) : write_payload;

  // --------------------------------------------------------------------------
  // X1 and X2: transport to the east edge
  // --------------------------------------------------------------------------

  logic [1:0]           x1_kind;
  logic [HEAD_W-1:0]    x1_head;
  logic [PAYLOAD_W-1:0] x1_payload;
  logic [CORE_W-1:0]    x1_core;
  logic [HEAD_W-1:0]    x2_head;
  logic [PAYLOAD_W-1:0] x2_payload;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      x1_kind <= SLOT_NONE;
      x2_kind <= SLOT_NONE;
    end else begin
      x1_kind <= write_kind;
      x2_kind <= x1_kind;
    end
  end

  logic x1_clk;
  logic x2_clk;

  clock_gate u_gate_x1 (
    .clk         (clk),
    .enable      (write_kind != SLOT_NONE),
    .test_enable (scan_en),
    .gated_clk   (x1_clk)
  );

  clock_gate u_gate_x2 (
    .clk         (clk),
    .enable      (x1_kind != SLOT_NONE),
    .test_enable (scan_en),
    .gated_clk   (x2_clk)
  );

  always_ff @(posedge x1_clk) begin
    x1_head    <= write_head;
    x1_core    <= write_core;
    x1_payload <= transport;
  end

  always_ff @(posedge x2_clk) begin
    x2_head    <= x1_head;
    x2_core    <= x1_core;
    x2_payload <= x1_payload;
  end

  assign x2_flit = {x2_payload, x2_head};

endmodule
