// ===========================================================================
// ras_fifo.sv : eight-entry event FIFO from clk to clk_ras
// ===========================================================================

module ras_fifo (
  // clk side
  input  logic        write_clk,
  input  logic        write_stop,
  input  logic        write_drop,
  input  logic        write_push,
  input  logic [31:0] write_data,
  output logic        write_running,
  output logic        write_full,
  output logic        write_flush,
  output logic [19:0] write_held_events,

  // clk_ras side
  input  logic        read_clk,
  input  logic        read_stop,
  input  logic        read_port_reset,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // An EVENTS_LOST record stands for the events it counts
  function automatic logic [19:0] weight(input logic [3:0] code, input logic [15:0] count);
    return code == 4'd15 ? 20'(count) : 20'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Run handshake
  // ---------------------------------------------------------------------------

  // The read side's acknowledge only follows the write side's request, which
  // either reset drops. Each side clears its pointers only while the other
  // ignores them, and the read side keeps its own until the next request, so
  // the count taken on the clk side once the acknowledge has fallen is final.
  // The flags cross with three stages against two for the pointers, so a
  // pointer changed before its flag has settled when the flag arrives.
  logic run_request;
  logic run_acknowledge;
  logic request_synced;
  logic acknowledge_synced;
  logic write_cleared;
  logic write_draining;
  logic read_cleared;

  sync_bit #(
    .STAGES (3)
  ) u_request_sync (
    .clk (read_clk),
    .d   (run_request),
    .q   (request_synced)
  );

  sync_bit #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk (write_clk),
    .d   (run_acknowledge),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge write_clk) begin
    if (write_stop) begin
      run_request <= 1'b0;
    end else if (!run_request) begin
      run_request <= write_cleared && !acknowledge_synced;
    end
    write_cleared <= !run_request && !acknowledge_synced;
  end

  // A stop by the RAS reset alone counts what the FIFO still holds. A core
  // reset drops it. The count is taken three edges after the acknowledge
  // has fallen, once the last delivery has passed through the held count.
  logic       drained;
  logic [2:0] flush_delay;

  always_ff @(posedge write_clk) begin
    if (write_drop || drained) begin
      write_draining <= 1'b0;
    end else if (write_running && write_stop) begin
      write_draining <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_drop) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[1:0], drained};
    end
  end

  assign write_running = run_request && acknowledge_synced;
  assign drained       = write_draining && !run_request && !acknowledge_synced;
  assign write_flush   = flush_delay[2];

  always_ff @(posedge read_clk) begin
    run_acknowledge <= request_synced && (run_acknowledge || (read_cleared && !read_stop));
    read_cleared    <= request_synced && (read_cleared || !run_acknowledge);
  end

  // ---------------------------------------------------------------------------
  // Pointers and storage
  // ---------------------------------------------------------------------------

  // The top bit of a Gray code equals the top bit of its binary count, so
  // only the three low Gray bits are registered and each code takes its top
  // bit from its pointer.
  logic [31:0] storage [DEPTH];
  logic [3:0]  write_pointer;
  logic [2:0]  write_gray;
  logic [3:0]  write_code;
  logic [3:0]  read_pointer;
  logic [2:0]  read_gray;
  logic [3:0]  read_code;
  logic [3:0]  delivered_pointer;
  logic [2:0]  delivered_gray;
  logic [3:0]  delivered_code;
  logic [3:0]  write_gray_synced;
  logic [3:0]  delivered_gray_synced;
  logic [3:0]  write_count;
  logic        write_enable;
  logic        head_valid;
  logic        port_load;
  logic        port_attached;
  logic        delivered;

  assign write_code     = {write_pointer[3], write_gray};
  assign read_code      = {read_pointer[3], read_gray};
  assign delivered_code = {delivered_pointer[3], delivered_gray};

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_delivered_gray_sync
    sync_bit #(
      .STAGES (2)
    ) u_sync (
      .clk (write_clk),
      .d   (delivered_code[i]),
      .q   (delivered_gray_synced[i])
    );
  end

  // Delivered pointer, clk side
  // The delivered pointer is followed one step at a time, so that the word
  // it passes is weighed before the write side may reuse its place. The
  // synchronized pointer moves at most once per clk_ras period, well apart
  // at the clk edges. It is not followed between a new run request and its
  // acknowledge, while the read side clears it.
  logic [3:0] released_pointer;
  logic       release_step;
  logic       restarting;

  assign restarting   = run_request && !acknowledge_synced;
  assign release_step = !restarting && released_pointer != to_binary(delivered_gray_synced);

  // An entry stays in the FIFO until the port has delivered it
  assign write_count  = write_pointer - released_pointer;
  assign write_full   = write_count == 4'(DEPTH);
  assign write_enable = write_running && write_push && !write_full;

  // Held count
  // The sum of the weights held is kept in two halves. The low half's carry
  // and the high parts of its weights reach the high half one edge later,
  // so the count is exact one edge after the last change. The last delivery
  // is visible no later than the acknowledge's fall, so the count is final
  // three edges after it, when write_flush is raised. It is cleared for the
  // next run once the flush has passed.
  logic [15:0] pushed_weight;
  logic [15:0] released_weight;
  logic [5:0]  pushed_high;
  logic [5:0]  released_high;
  logic [11:0] low_sum;
  logic [9:0]  held_low;
  logic [1:0]  held_carry;
  logic [9:0]  held_high;
  logic        held_clear;

  always_ff @(posedge write_clk) begin
    pushed_weight   <= write_enable ? 16'(weight(write_data[31:28], write_data[15:0])) : '0;
    released_weight <= release_step ? 16'(weight(storage[released_pointer[2:0]][31:28], storage[released_pointer[2:0]][15:0])) : '0;
  end

  // The low half's carry is signed: -1, 0 or +1
  assign low_sum    = {2'b00, held_low} + {2'b00, pushed_weight[9:0]} - {2'b00, released_weight[9:0]};
  assign held_clear = restarting && flush_delay == '0;

  always_ff @(posedge write_clk) begin
    if (held_clear) begin
      released_pointer <= '0;
      held_low         <= '0;
      held_carry       <= '0;
      held_high        <= '0;
      pushed_high      <= '0;
      released_high    <= '0;
    end else begin
      released_pointer <= released_pointer + 4'(release_step);
      held_low         <= low_sum[9:0];
      held_carry       <= low_sum[11:10];
      held_high        <= held_high + 10'(pushed_high) - 10'(released_high) + {{8{held_carry[1]}}, held_carry};
      pushed_high      <= pushed_weight[15:10];
      released_high    <= released_weight[15:10];
    end
  end

  assign write_held_events = {held_high, held_low};

  always_ff @(posedge write_clk) begin
    if (!run_request && !acknowledge_synced) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= 3'(to_gray(write_pointer + 4'd1));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_write_gray_sync
    sync_bit #(
      .STAGES (2)
    ) u_sync (
      .clk (read_clk),
      .d   (write_code[i]),
      .q   (write_gray_synced[i])
    );
  end

  // The port register holds a copy of the oldest entry, which leaves the
  // FIFO only when it is taken. A RAS reset then clears the port without
  // losing the entry from the count. An event still offered when the
  // acknowledge falls is detached and leaves on its own.
  assign head_valid = run_acknowledge && request_synced && !read_stop && read_code != write_gray_synced;
  assign port_load  = !read_valid || read_ready;
  assign delivered  = read_valid && read_ready && port_attached && run_acknowledge;

  always_ff @(posedge read_clk) begin
    if (request_synced && !run_acknowledge) begin
      read_pointer      <= '0;
      read_gray         <= '0;
      delivered_pointer <= '0;
      delivered_gray    <= '0;
    end else begin
      if (port_load && head_valid) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= 3'(to_gray(read_pointer + 4'd1));
      end
      if (delivered) begin
        delivered_pointer <= delivered_pointer + 4'd1;
        delivered_gray    <= 3'(to_gray(delivered_pointer + 4'd1));
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_port_reset) begin
      read_valid    <= 1'b0;
      read_data     <= '0;
      port_attached <= 1'b0;
    end else if (port_load) begin
      read_valid    <= head_valid;
      port_attached <= head_valid;
      if (head_valid) begin
        read_data <= storage[read_pointer[2:0]];
      end
    end else if (!run_acknowledge) begin
      port_attached <= 1'b0;
    end
  end

endmodule
