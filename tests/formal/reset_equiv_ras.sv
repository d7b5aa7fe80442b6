// ===========================================================================
// reset_equiv_ras.sv : RAS events against a variant under reset rules
// ===========================================================================

module reset_equiv_ras #(
  parameter int MUTANT     = 93,
  parameter int MODE       = 1,
  parameter int MIN_RESET  = 210,
  parameter int START      = 0,
  parameter bit ZERO_DATA  = 1'b0
) (
  input  logic        step,
  input  logic        ras_first,
  input  logic        rst_n_request,
  input  logic        rst_ras_n_request,
  input  logic [15:0] event_mask,
  input  logic        ecc_valid,
  input  logic [27:0] ecc_info,
  input  logic        response_valid,
  input  logic [27:0] response_info,
  input  logic        packet_valid,
  input  logic [27:0] packet_info,
  input  logic        ras_evt_ready
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Time is counted in units of 1/8 clk period (142.857 ps), so clk has a
  // period of 8 units and clk_ras one of 35, as in the functional mode. Each
  // step is one clock edge, the earlier of the two due. Edges due at the
  // same time are taken one after the other in either order (ras_first),
  // which also covers every real phase between grid points.
  localparam int CLK_PERIOD = 8;
  localparam int RAS_PERIOD = 35;

  logic       first = 1'b1;
  logic [3:0] clk_wait;
  logic [5:0] ras_wait;
  logic       clk;
  logic       clk_ras;
  logic [5:0] elapsed;

  assign clk     = 6'(clk_wait) < ras_wait || (6'(clk_wait) == ras_wait && !ras_first);
  assign clk_ras = !clk;
  assign elapsed = clk ? 6'(clk_wait) : ras_wait;

  always_ff @(posedge step) begin
    first    <= 1'b0;
    clk_wait <= clk ? 4'(CLK_PERIOD) : clk_wait - 4'(elapsed);
    ras_wait <= clk_ras ? 6'(RAS_PERIOD) : ras_wait - elapsed;
  end

  always_comb begin
    assume (step);
    assume (clk_wait <= 4'(CLK_PERIOD) && ras_wait <= 6'(RAS_PERIOD));
    if (first) begin
      assume (clk_wait != '0 && ras_wait != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // A reset that fell between steps s - 1 and s may rise between r - 1 and r
  // only if T(r) - T(s - 1) is at least MIN_RESET units, which holds for some
  // real pulse of that length that every edge sees exactly as the model
  // does. The legal rule is 30 ns, 210 units. Both resets are low from power
  // up, except in a start from a running FIFO (START 2).
  logic       rst_n;
  logic       rst_ras_n;
  logic       rst_n_was;
  logic       rst_ras_n_was;
  logic [7:0] rst_n_low;
  logic [7:0] rst_ras_n_low;
  logic [8:0] rst_n_span;
  logic [8:0] rst_ras_n_span;

  assign rst_n_span     = 9'(rst_n_low) + 9'(elapsed);
  assign rst_ras_n_span = 9'(rst_ras_n_low) + 9'(elapsed);
  assign rst_n          = rst_n_request && (rst_n_was || rst_n_span >= 9'(MIN_RESET));
  assign rst_ras_n      = rst_ras_n_request && (rst_ras_n_was || rst_ras_n_span >= 9'(MIN_RESET));

  always_ff @(posedge step) begin
    rst_n_was     <= rst_n;
    rst_ras_n_was <= rst_ras_n;
    rst_n_low     <= rst_n ? '0 : rst_n_span >= 9'(MIN_RESET) ? 8'(MIN_RESET) : 8'(rst_n_span);
    rst_ras_n_low <= rst_ras_n ? '0 : rst_ras_n_span >= 9'(MIN_RESET) ? 8'(MIN_RESET) : 8'(rst_ras_n_span);
  end

  always_comb begin
    assume (rst_n_low <= 8'(MIN_RESET) && rst_ras_n_low <= 8'(MIN_RESET));
    if (rst_n_was) assume (rst_n_low == '0);
    if (rst_ras_n_was) assume (rst_ras_n_low == '0);
    if (first) begin
      assume (rst_n_was == (START == 2) && rst_ras_n_was == (START == 2));
      assume (rst_n_low == '0 && rst_ras_n_low == '0);
    end
  end

  // Core reset synchronizer of stash_engine, shared by both copies
  logic core_reset;

  reset_sync u_reset_core (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (1'b0),
    .reset         (core_reset)
  );

  // ---------------------------------------------------------------------------
  // RTL and variant
  // ---------------------------------------------------------------------------

  logic        gold_valid;
  logic [31:0] gold_data;
  logic        gate_valid;
  logic [31:0] gate_data;

  ras_events gold (
    .clk            (clk),
    .core_reset     (core_reset),
    .clk_ras        (clk_ras),
    .rst_n          (rst_n),
    .rst_ras_n      (rst_ras_n),
    .test_mode      (1'b0),
    .event_mask     (event_mask),
    .ecc_valid      (ecc_valid),
    .ecc_info       (ecc_info),
    .response_valid (response_valid),
    .response_info  (response_info),
    .packet_valid   (packet_valid),
    .packet_info    (packet_info),
    .ras_evt_valid  (gold_valid),
    .ras_evt_ready  (ras_evt_ready),
    .ras_evt_data   (gold_data)
  );

  ras_events_variant gate (
    .clk            (clk),
    .core_reset     (core_reset),
    .clk_ras        (clk_ras),
    .rst_n          (rst_n),
    .rst_ras_n      (rst_ras_n),
    .test_mode      (1'b0),
    .event_mask     (event_mask),
    .ecc_valid      (ecc_valid),
    .ecc_info       (ecc_info),
    .response_valid (response_valid),
    .response_info  (response_info),
    .packet_valid   (packet_valid),
    .packet_info    (packet_info),
    .ras_evt_valid  (gate_valid),
    .ras_evt_ready  (ras_evt_ready),
    .ras_evt_data   (gate_data)
  );

  // ---------------------------------------------------------------------------
  // Metastability and common power-up state
  // ---------------------------------------------------------------------------

  // The first stage of a synchronizer may load the value its input had one
  // step earlier where the input has just changed: a reset at any edge, since
  // it may fall just ahead of it, and a clocked signal only at an edge of
  // the other clock at the same time. Twin synchronizers of the two copies
  // resolve alike when their inputs have changed alike.
`define SYNC_RULE(path, async) \
    logic gold_d; \
    logic gate_d; \
    logic same; \
    always_ff @(posedge step) begin \
      gold_d <= gold.path.d; \
      gate_d <= gate.path.d; \
    end \
    always_comb begin \
      assume (gold.path.first_stage == gold.path.d || \
              (gold.path.first_stage == gold_d && (async || elapsed == '0))); \
      if (MODE != 0) begin \
        assume (gate.path.first_stage == gate.path.d || \
                (gate.path.first_stage == gate_d && (async || elapsed == '0))); \
        if (gold.path.d == gate.path.d && gold_d == gate_d) begin \
          assume (gold.path.first_stage == gate.path.first_stage); \
        end \
      end \
    end \
    assign same = gold.path.chain == gate.path.chain && gold_d == gate_d;

  if (1) begin : g_ras_reset_clk
    `SYNC_RULE(u_ras_reset_clk.u_sync, 1'b1)
  end

  if (1) begin : g_ras_reset
    `SYNC_RULE(u_ras_reset.u_sync, 1'b1)
  end

  if (1) begin : g_core_reset_ras
    `SYNC_RULE(u_core_reset_ras.u_sync, 1'b1)
  end

  if (1) begin : g_request
    `SYNC_RULE(u_fifo.u_request_sync, 1'b0)
  end

  if (1) begin : g_acknowledge
    `SYNC_RULE(u_fifo.u_acknowledge_sync, 1'b0)
  end

  for (genvar i = 0; i < 4; i++) begin : g_delivered
    `SYNC_RULE(u_fifo.g_delivered_gray_sync[i].u_sync, 1'b0)
  end

  for (genvar i = 0; i < 4; i++) begin : g_written
    `SYNC_RULE(u_fifo.g_write_gray_sync[i].u_sync, 1'b0)
  end

  logic core_d;

  always_ff @(posedge step) begin
    core_d <= u_reset_core.u_sync.d;
  end

  always_comb begin
    assume (u_reset_core.u_sync.first_stage == u_reset_core.u_sync.d ||
            u_reset_core.u_sync.first_stage == core_d);
  end

`define SAME(path) gold.path == gate.path

  logic       common_equal;
  logic       pointer_equal;
  logic [7:0] storage_equal;

  for (genvar i = 0; i < 8; i++) begin : g_storage_equal
    assign storage_equal[i] = `SAME(u_fifo.storage[i]);
  end

  assign common_equal =
    `SAME(stop_seen) && `SAME(pair_valid) && `SAME(stop_count) &&
    `SAME(stop_pair[0]) && `SAME(stop_pair[1]) && `SAME(bulk_lost) &&
    `SAME(pending_count) && `SAME(lost_count) && `SAME(pending) &&
    `SAME(u_fifo.run_request) && `SAME(u_fifo.write_cleared) &&
    `SAME(u_fifo.write_draining) && `SAME(u_fifo.flush_delay) &&
    `SAME(u_fifo.run_acknowledge) && `SAME(u_fifo.read_cleared) &&
    `SAME(u_fifo.read_pointer) && `SAME(u_fifo.read_gray) &&
    `SAME(u_fifo.delivered_pointer) && `SAME(u_fifo.delivered_gray) &&
    `SAME(u_fifo.released_pointer) && `SAME(u_fifo.pushed_weight) &&
    `SAME(u_fifo.released_weight) && `SAME(u_fifo.pushed_high) &&
    `SAME(u_fifo.released_high) && `SAME(u_fifo.held_low) &&
    `SAME(u_fifo.held_carry) && `SAME(u_fifo.held_high) &&
    `SAME(u_fifo.read_valid) && `SAME(u_fifo.read_data) &&
    `SAME(u_fifo.port_attached) && storage_equal == '1 &&
    g_ras_reset_clk.same && g_ras_reset.same && g_core_reset_ras.same &&
    g_request.same && g_acknowledge.same &&
    g_delivered[0].same && g_delivered[1].same && g_delivered[2].same && g_delivered[3].same;

  assign pointer_equal =
    `SAME(u_fifo.write_pointer) && `SAME(u_fifo.write_gray) &&
    g_written[0].same && g_written[1].same && g_written[2].same && g_written[3].same;

  // Starts
  // The power-up resets have reached both domains at the first step. The
  // edges before, which run from power-up values, only lead to another
  // arbitrary state, which both copies share. START 1 adds an idle handshake
  // and a zero write pointer. START 2 is a running FIFO that has delivered
  // every word written, with a write pointer other than zero, for the checks
  // with short resets.
  logic [3:0] write_code;
  logic [3:0] delivered_code;

  assign write_code     = gold.u_fifo.write_code;
  assign delivered_code = gold.u_fifo.delivered_code;

  always_comb begin
    if (first && START != 2) begin
      assume (u_reset_core.u_sync.chain == '1 && core_d);
      assume (gold.u_ras_reset_clk.u_sync.chain == '1 && g_ras_reset_clk.gold_d);
      assume (gold.u_ras_reset.u_sync.chain == '1 && g_ras_reset.gold_d);
      assume (gold.u_core_reset_ras.u_sync.chain == '1 && g_core_reset_ras.gold_d);
    end

    if (first && MODE != 0) begin
      assume (common_equal && pointer_equal);
    end

    if (first && START == 1) begin
      assume (!gold.u_fifo.run_request && !gold.u_fifo.run_acknowledge);
      assume (gold.u_fifo.u_request_sync.chain == '0 && !g_request.gold_d);
      assume (gold.u_fifo.u_acknowledge_sync.chain == '0 && !g_acknowledge.gold_d);
      assume (gold.u_fifo.write_pointer == '0 && gold.u_fifo.write_gray == '0);
    end

    if (first && START == 2) begin
      assume (u_reset_core.u_sync.chain == '0 && !core_d);
      assume (gold.u_ras_reset_clk.u_sync.chain == '0 && !g_ras_reset_clk.gold_d);
      assume (gold.u_ras_reset.u_sync.chain == '0 && !g_ras_reset.gold_d);
      assume (gold.u_core_reset_ras.u_sync.chain == '0 && !g_core_reset_ras.gold_d);
      assume (gold.u_fifo.run_request && !gold.u_fifo.write_cleared);
      assume (gold.u_fifo.write_pointer != '0);
      assume (gold.u_fifo.u_request_sync.chain == '1 && g_request.gold_d);
      assume (gold.u_fifo.run_acknowledge && gold.u_fifo.read_cleared);
      assume (gold.u_fifo.u_acknowledge_sync.chain == '1 && g_acknowledge.gold_d);
      assume (!gold.u_fifo.write_draining && gold.u_fifo.flush_delay == '0);
      assume (gold.u_fifo.write_gray == 3'(write_code ^ (write_code >> 1)) && write_code[3] == gold.u_fifo.write_pointer[3]);
      assume (gold.u_fifo.read_pointer == gold.u_fifo.write_pointer && gold.u_fifo.read_gray == gold.u_fifo.write_gray);
      assume (gold.u_fifo.delivered_pointer == gold.u_fifo.write_pointer && gold.u_fifo.delivered_gray == gold.u_fifo.write_gray);
      assume (gold.u_fifo.released_pointer == gold.u_fifo.write_pointer);
      assume (!gold.u_fifo.read_valid && !gold.u_fifo.port_attached);
      assume (g_written[0].gold_d == write_code[0] && g_written[1].gold_d == write_code[1]);
      assume (g_written[2].gold_d == write_code[2] && g_written[3].gold_d == write_code[3]);
      assume (g_delivered[0].gold_d == delivered_code[0] && g_delivered[1].gold_d == delivered_code[1]);
      assume (g_delivered[2].gold_d == delivered_code[2] && g_delivered[3].gold_d == delivered_code[3]);
    end
  end

  // The searches for a difference fix the event details and the words held
  // at zero, which only narrows the search, to keep the solver off the data
  // path.
  always_comb begin
    if (ZERO_DATA) begin
      assume (ecc_info == '0 && response_info == '0 && packet_info == '0);
      if (first) begin
        assume (gold.pending == '0 && gold.lost_count == '0 && gold.bulk_lost == '0);
        assume (gold.stop_pair[0] == '0 && gold.stop_pair[1] == '0);
        assume (gold.u_fifo.read_data == '0 && storage_equal == '1);
        assume (gold.u_fifo.pushed_weight == '0 && gold.u_fifo.released_weight == '0);
        assume (gold.u_fifo.pushed_high == '0 && gold.u_fifo.released_high == '0);
        assume (gold.u_fifo.held_low == '0 && gold.u_fifo.held_carry == '0 && gold.u_fifo.held_high == '0);
        for (int i = 0; i < 8; i++) begin
          assume (gold.u_fifo.storage[i] == '0);
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_running_start
    always_comb begin
      if (first && START == 2) begin
        assume (gold.u_fifo.g_write_gray_sync[i].u_sync.chain == {2{write_code[i]}});
        assume (gold.u_fifo.g_delivered_gray_sync[i].u_sync.chain == {2{delivered_code[i]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Mutant 93 raises the request where the RTL does not only at a clk edge
  // with the request low, write_cleared high, the acknowledge high and no
  // stop. Its lemma says that the RTL never reaches this state, so the two
  // copies step through equal states.
  //
  // Mutant 91 clears its write pointer at clk edges in the window after the
  // request has fallen and before the acknowledge has (zeroed), and the RTL
  // clears its own once both are low. The Gray synchronizers of the two
  // copies then differ for at most three clk_ras edges after each clear, and
  // the lemma says that the read side ignores them throughout: from the
  // second clk_ras edge after the variant's clear until the third after the
  // RTL's.
  //
  // The lemmas are proven on the RTL alone (MODE 0), with the counters below
  // as the only added state, and assumed in the proof of the pair (MODE 1).
  // MODE 2 compares the ports only.
  logic       window;
  logic       clearing;
  logic       ignoring;
  logic       zeroed;
  logic [1:0] since_zeroed;
  logic [1:0] since_cleared;
  logic       lemma;
  logic       pair;

  assign window   = !gold.u_fifo.run_request && gold.u_fifo.acknowledge_synced;
  assign clearing = !gold.u_fifo.run_request && !gold.u_fifo.acknowledge_synced;
  assign ignoring = !(gold.u_fifo.run_acknowledge && gold.u_fifo.request_synced && !gold.u_fifo.read_stop);

  always_ff @(posedge step) begin
    if (clk && window) begin
      zeroed <= 1'b1;
    end else if (clk && clearing) begin
      zeroed <= 1'b0;
    end

    if (clk && window && !zeroed) begin
      since_zeroed <= '0;
    end else if (clk_ras && since_zeroed != 2'd3) begin
      since_zeroed <= since_zeroed + 2'd1;
    end

    if (clk && clearing && zeroed) begin
      since_cleared <= '0;
    end else if (clk_ras && since_cleared != 2'd3) begin
      since_cleared <= since_cleared + 2'd1;
    end
  end

  always_comb begin
    if (first && START != 0) begin
      assume (!zeroed && since_zeroed == 2'd3 && since_cleared == 2'd3);
    end
  end

  // Gray synchronizer stage i of the two copies may differ
`define STAGE_MAY_DIFFER(zeroed_ticks, cleared_ticks) \
    ((zeroed && since_zeroed >= 2'(zeroed_ticks)) || (!zeroed && since_cleared < 2'(cleared_ticks)))

`define GATE_POINTER_ZERO (gate.u_fifo.write_pointer == '0 && gate.u_fifo.write_gray == '0)
`define GOLD_POINTER_ZERO (gold.u_fifo.write_pointer == '0 && gold.u_fifo.write_gray == '0)

  logic [3:0] stages_allowed;

  for (genvar i = 0; i < 4; i++) begin : g_stages_allowed
    assign stages_allowed[i] =
      (g_written[i].gold_d == g_written[i].gate_d || zeroed || since_cleared == '0) &&
      (`SAME(u_fifo.g_write_gray_sync[i].u_sync.chain[0]) || `STAGE_MAY_DIFFER(1, 2)) &&
      (`SAME(u_fifo.g_write_gray_sync[i].u_sync.chain[1]) || `STAGE_MAY_DIFFER(2, 3));
  end

  // The lemma of mutant 91 is kept in three parts, so that a failure names
  // the part: the handshake (the acknowledge does not fall while the FIFO
  // runs, and the counters follow it), and the read side ignoring the
  // pointers.
  logic lemma_handshake;
  logic lemma_ignoring;

  always_comb begin
    lemma           = 1'b1;
    lemma_handshake = 1'b1;
    lemma_ignoring  = 1'b1;
    pair            = 1'b1;
    if (MUTANT == 93) begin
      lemma = !(!gold.u_fifo.write_stop && !gold.u_fifo.run_request &&
                gold.u_fifo.write_cleared && gold.u_fifo.acknowledge_synced);
      pair  = common_equal && pointer_equal;
    end
    if (MUTANT == 91) begin
      lemma_handshake = (!(gold.u_fifo.run_request && gold.u_fifo.acknowledge_synced) ||
                         gold.u_fifo.u_acknowledge_sync.chain[1]) &&
                        (!(clk && window && !zeroed) || since_cleared == 2'd3) &&
                        (!zeroed || !gold.u_fifo.run_request) &&
                        (!gold.u_fifo.write_cleared || !zeroed);
      lemma_ignoring  = (!(zeroed && since_zeroed >= 2'd2) || ignoring) &&
                        (!(!zeroed && since_cleared < 2'd3) || ignoring);
      pair = common_equal && stages_allowed == '1 &&
             (`SAME(u_fifo.write_pointer) && `SAME(u_fifo.write_gray) || zeroed) &&
             (!zeroed || `GATE_POINTER_ZERO) &&
             (!clearing || `GATE_POINTER_ZERO) &&
             (!(gold.u_fifo.run_request && !gold.u_fifo.acknowledge_synced) || `GOLD_POINTER_ZERO) &&
             (!gold.u_fifo.write_cleared || `GOLD_POINTER_ZERO);
    end
  end

  always_comb begin
    if (MODE == 0) begin
      assert (lemma);
      assert (lemma_handshake);
      assert (lemma_ignoring);
    end else begin
      assert (gold_valid == gate_valid && gold_data == gate_data);
    end
    if (MODE == 1) begin
      assume (lemma && lemma_handshake && lemma_ignoring);
      assert (pair);
    end
  end

endmodule
