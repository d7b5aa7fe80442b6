// ============================================================================
// ingress.sv : line stream input, configuration decode, admission
// ============================================================================

module ingress
  import stash_pkg::*;
#(
  parameter int QUEUES = 96
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  input  logic                dma_line_valid,
  output logic                dma_line_ready,
  input  logic [LINE_W-1:0]   dma_line_data,
  input  logic [HDR_W-1:0]    dma_line_hdr,

  input  logic [1:0]          line_slot_ok,
  input  logic                retired_valid,
  input  logic [ENTRY_W:0]    retired_count,

  output logic                line_accept,
  output logic                quiet,
  output logic                link_started,

  output logic                input_packet,
  output logic                input_line,
  output logic [HDR_W-1:0]    input_hdr,
  output logic [LINE_W-1:0]   input_data,

  output logic                queue_write,
  output logic                home_write,
  output logic [7:0]          table_index,
  output logic [WORD_W-1:0]   table_value,
  output logic [15:0]         event_mask,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_W-1:0]   select_value,
  // verilator lint_on UNUSEDSIGNAL
  output logic                core_write,
  output logic [CORE_W-1:0]   core_index,
  output logic [NODE_W-1:0]   own_node,
  output logic [NODE_W-1:0]   record_node,

  output logic                inject_write,
  output logic [3:0]          inject_index,
  output logic                arm_write,

  output logic                packet_valid,
  output logic [DETAIL_W-1:0] packet_info
);

  // --------------------------------------------------------------------------
  // Quiet time after reset
  // --------------------------------------------------------------------------

  logic [10:0] quiet_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign quiet        = 32'(quiet_count) < QUIET_CYCLES;
  assign link_started = 32'(quiet_count) >= LINK_START_CYCLES;

  // --------------------------------------------------------------------------
  // I: input register
  // --------------------------------------------------------------------------

  logic [1:0] offered_kind;

  assign offered_kind = dma_line_hdr[HDR_KIND_LSB +: 2];
  assign line_accept  = dma_line_valid && dma_line_ready && offered_kind == KIND_DATA;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_packet <= 1'b0;
      input_line   <= 1'b0;
    end else begin
      input_packet <= dma_line_valid && dma_line_ready;
      input_line   <= line_accept;
    end
  end

  logic input_clk;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (dma_line_valid && dma_line_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_hdr  <= dma_line_hdr;
    input_data <= dma_line_data;
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // Free entries already count the line accepted at this edge, so a ready
  // line always finds an entry and nothing stalls after it. Both outcomes of
  // the handshake are prepared, and the late dma_line_valid selects one.
  logic [ENTRY_W:0]   free_entries;
  logic [ENTRY_W:0]   free_base;
  logic [ENTRY_W:0]   free_next [2];
  logic [1:0]         ready_next;

  assign free_base = free_entries + (retired_valid ? retired_count : '0);

  for (genvar accept = 0; accept < 2; accept++) begin : g_outcome
    assign free_next[accept]  = free_base - (ENTRY_W + 1)'(accept);
    assign ready_next[accept] = !quiet && line_slot_ok[accept] && free_next[accept] != '0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_entries   <= (ENTRY_W + 1)'(ENTRIES);
      dma_line_ready <= 1'b0;
    end else begin
      free_entries   <= free_next[line_accept];
      dma_line_ready <= ready_next[line_accept];
    end
  end

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  logic [1:0] packet_kind;
  logic [3:0] packet_table;
  logic [7:0] packet_index;
  logic       config_packet;
  logic       index_ok;

  assign packet_kind   = input_hdr[HDR_KIND_LSB +: 2];
  assign packet_table  = input_hdr[CFG_TABLE_LSB +: 4];
  assign packet_index  = input_hdr[CFG_INDEX_LSB +: 8];
  assign config_packet = input_packet && packet_kind == KIND_CONFIG;
  assign table_index   = packet_index;
  assign table_value   = input_data[WORD_W-1:0];

  always_comb begin
    case (packet_table)
      TABLE_QUEUE      : index_ok = 32'(packet_index) < QUEUES;
      TABLE_CORE       : index_ok = 32'(packet_index) < CORES;
      TABLE_HOME       : index_ok = 32'(packet_index) < SLICES;
      TABLE_NODE       : index_ok = packet_index == '0;
      TABLE_RAS_MASK   : index_ok = packet_index == '0;
      TABLE_INJECT     : index_ok = 32'(packet_index) < INJECT_WORDS;
      TABLE_INJECT_ARM : index_ok = packet_index == '0;
      default          : index_ok = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= input_packet && (packet_kind[1] || (config_packet && !index_ok));
    end
  end

  always_ff @(posedge clk) begin
    packet_info <= DETAIL_W'({packet_kind, packet_table, packet_index});
  end

  // --------------------------------------------------------------------------
  // Tables written in I
  // --------------------------------------------------------------------------

  logic mask_write;

  assign queue_write = config_packet && index_ok && packet_table == TABLE_QUEUE;
  assign home_write  = config_packet && index_ok && packet_table == TABLE_HOME;
  assign mask_write  = config_packet && index_ok && packet_table == TABLE_RAS_MASK;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_mask <= '1;
    end else if (mask_write) begin
      event_mask <= table_value[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Tables written in S
  // --------------------------------------------------------------------------

  // Each table is written in the stage where lines read it, so that a packet
  // applies to every line accepted after it and to none before.
  logic       node_write;
  logic       late_inject;
  logic       late_arm;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_write  <= 1'b0;
      node_write  <= 1'b0;
      late_inject <= 1'b0;
      late_arm    <= 1'b0;
    end else begin
      core_write  <= config_packet && index_ok && packet_table == TABLE_CORE;
      node_write  <= config_packet && index_ok && packet_table == TABLE_NODE;
      late_inject <= config_packet && index_ok && packet_table == TABLE_INJECT;
      late_arm    <= config_packet && index_ok && packet_table == TABLE_INJECT_ARM;
    end
  end

  // The injection word index is the low bits of the same register
  always_ff @(posedge clk) begin
    if (config_packet) begin
      core_index <= packet_index[CORE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      own_node    <= '0;
      record_node <= '0;
    end else if (node_write) begin
      own_node    <= select_value[NODE_W-1:0];
      record_node <= select_value[8 +: NODE_W];
    end
  end

  // --------------------------------------------------------------------------
  // Injection written in W
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_write <= 1'b0;
      arm_write    <= 1'b0;
    end else begin
      inject_write <= late_inject;
      arm_write    <= late_arm;
    end
  end

  always_ff @(posedge clk) begin
    inject_index <= core_index[3:0];
  end

endmodule
