// =============================================================================
// stash_ref_model.sv : reference model of the stash engine ports
// =============================================================================

`timescale 1ns/1ps

package stash_ref_pkg;

  // ===========================================================================
  // Design constants
  // ===========================================================================

  localparam int QUEUES              = 96;
  localparam int CORES               = 64;
  localparam int ENTRIES             = 256;
  localparam int RETRY_PLACES        = stash_pkg::RETRY_TABLE;
  localparam int CPL_SLOTS           = 64;
  localparam int SLICES              = 16;
  localparam int STASH_LATENCY       = 6;
  localparam int CREDIT_RETURN_DELAY = 3;
  localparam int QUIET_CYCLES        = 1024;
  localparam int LINK_START_CYCLES   = 16;
  localparam int RSP_CREDITS         = 16;
  localparam int REQ_CREDITS_MAX     = 31;

  localparam int FLIT_W = 664;
  localparam int RSP_W  = 18;

  localparam bit [2:0] OP_STASH      = 3'd1;
  localparam bit [2:0] OP_WRITE      = 3'd2;
  localparam bit [2:0] OP_COMPLETION = 3'd3;

  localparam bit [1:0] RSP_ACCEPT         = 2'd1;
  localparam bit [1:0] RSP_DECLINE        = 2'd2;
  localparam bit [1:0] RSP_WRITE_COMPLETE = 2'd3;

  localparam bit [3:0] EVT_RETRY_ECC  = 4'd1;
  localparam bit [3:0] EVT_UNEXPECTED = 4'd2;
  localparam bit [3:0] EVT_BAD_PACKET = 4'd3;
  localparam bit [3:0] EVT_LOST       = 4'd15;

  localparam bit [1:0] KIND_DATA   = 2'd0;
  localparam bit [1:0] KIND_CONFIG = 2'd1;

  localparam int TABLE_QUEUE      = 0;
  localparam int TABLE_CORE       = 1;
  localparam int TABLE_HOME       = 2;
  localparam int TABLE_NODE       = 3;
  localparam int TABLE_RAS_MASK   = 4;
  localparam int TABLE_INJECT     = 5;
  localparam int TABLE_INJECT_ARM = 6;

  // An entry retired at a response or retry sampled at edge x is first
  // taken by a line accepted at edge x + FREE_TO_ACCEPT.
  localparam int FREE_TO_ACCEPT = 6;

  // A place freed by a write complete sampled at edge x is first taken by a
  // retry sampled at edge x + FREE_TO_TAKE. The tracker frees the place at
  // x + 2, and the write of a retry sampled at x + 1 reads the free places
  // one edge later.
  localparam int FREE_TO_TAKE = 1;

  // Windows where the interface leaves timing free, in clk edges. Two
  // retries may leave in either order if their declines were sampled within
  // RETRY_ORDER_WINDOW edges of each other. A request sampled fewer than
  // NODE_WINDOW edges after a NODE packet may carry the old or the new value.
  localparam int RETRY_ORDER_WINDOW = 8;
  localparam int NODE_WINDOW        = 8;
  localparam int EVENT_SLACK        = 12;
  localparam longint NEVER          = 64'sd1 << 40;

  // ===========================================================================
  // Run state shared with the bench
  // ===========================================================================

  longint      edge_count;
  int unsigned error_count;
  int unsigned error_limit = 10;
  bit          verbose = 0;

  function automatic void bench_error(string text);
    error_count++;
    $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
  endfunction

  function automatic void bench_note(string text);
    $display("NOTE  edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // xorshift64, so that every run repeats exactly from its +seed
  class stash_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e3779b9, seed} ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    // true with a probability of percent / 100
    function bit chance(real percent);
      return real'(next() % 1000000) < percent * 10000.0;
    endfunction

    function bit [63:0] word();
      return {next(), next()};
    endfunction

    function bit [511:0] line();
      bit [511:0] value;
      for (int k = 0; k < 16; k++)
        value[32*k +: 32] = next();
      return value;
    endfunction
  endclass

  // ===========================================================================
  // SEC-DED codes
  // ===========================================================================

  bit [63:0] data_mask [8];
  bit [56:0] meta_mask [7];
  bit [7:0]  data_column [64];
  bit [6:0]  meta_column [57];
  bit        ecc_built = 0;

  function automatic void ecc_build();
    int count;

    // data code columns
    count = 0;
    for (int value = 0; value < 256 && count < 56; value++)
      if ($countones(value[7:0]) == 3) begin
        data_column[count] = value[7:0];
        count++;
      end
    for (int value = 0; value < 256 && count < 64; value++)
      if ($countones(value[7:0]) == 5) begin
        data_column[count] = value[7:0];
        count++;
      end

    // metadata code columns
    count = 0;
    for (int value = 0; value < 128; value++)
      if ($countones(value[6:0]) == 3) begin
        meta_column[count] = value[6:0];
        count++;
      end
    for (int value = 0; value < 128; value++)
      if ($countones(value[6:0]) == 5) begin
        meta_column[count] = value[6:0];
        count++;
      end
    meta_column[56] = 7'h7f;

    // parity masks
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 64; i++)
        data_mask[j][i] = data_column[i][j];
    for (int j = 0; j < 7; j++)
      for (int i = 0; i < 57; i++)
        meta_mask[j][i] = meta_column[i][j];

    ecc_built = 1;
  endfunction

  function automatic bit [7:0] data_check(bit [63:0] data);
    bit [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & data_mask[j]);
    return check;
  endfunction

  function automatic bit [6:0] meta_check(bit [56:0] meta);
    bit [6:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(meta & meta_mask[j]);
    return check;
  endfunction

  // decode status: 0 clean, 1 corrected, 2 uncorrectable
  typedef struct packed {
    bit [63:0] data;
    bit [7:0]  check;
    bit [1:0]  status;
  } data_decode_t;

  typedef struct packed {
    bit [63:0] word;
    bit [1:0]  status;
  } meta_decode_t;

  function automatic data_decode_t data_decode(bit [63:0] data, bit [7:0] check);
    data_decode_t result;
    bit [7:0]     syndrome;

    result.data   = data;
    result.check  = check;
    result.status = 0;
    syndrome = data_check(data) ^ check;
    if (syndrome == 0)
      return result;

    for (int i = 0; i < 64; i++)
      if (data_column[i] == syndrome) begin
        result.data[i] = ~data[i];
        result.status  = 1;
        return result;
      end
    if ($onehot(syndrome)) begin
      result.check  = check ^ syndrome;
      result.status = 1;
      return result;
    end
    result.status = 2;
    return result;
  endfunction

  function automatic meta_decode_t meta_decode(bit [63:0] word);
    meta_decode_t result;
    bit [6:0]     syndrome;

    result.word   = word;
    result.status = 0;
    syndrome = meta_check(word[56:0]) ^ word[63:57];
    if (syndrome == 0)
      return result;

    for (int i = 0; i < 57; i++)
      if (meta_column[i] == syndrome) begin
        result.word[i] = ~word[i];
        result.status  = 1;
        return result;
      end
    if ($onehot(syndrome)) begin
      result.word[63:57] = word[63:57] ^ syndrome;
      result.status      = 1;
      return result;
    end
    result.status = 2;
    return result;
  endfunction

  // ===========================================================================
  // Field helpers
  // ===========================================================================

  function automatic bit [3:0] home_slice(bit [49:0] addr);
    bit [51:0] padded;
    bit [3:0]  slice;
    padded = {2'b00, addr};
    slice  = 0;
    for (int k = 0; k < 13; k++)
      slice ^= padded[4*k +: 4];
    return slice;
  endfunction

  function automatic bit [FLIT_W-1:0] make_flit(bit [2:0] opcode, bit [6:0] target,
                                                bit [6:0] source, bit [8:0] txn,
                                                bit [49:0] addr, bit [3:0] tag,
                                                bit [7:0] poison, bit [575:0] data);
    return {data, poison, tag, addr, txn, source, target, opcode};
  endfunction

  function automatic bit [575:0] code_line(bit [511:0] line);
    bit [575:0] coded;
    for (int k = 0; k < 8; k++)
      coded[72*k +: 72] = {data_check(line[64*k +: 64]), line[64*k +: 64]};
    return coded;
  endfunction

  function automatic string flit_text(bit [FLIT_W-1:0] flit);
    return $sformatf("op %0d tgt %0d src %0d txn %0d.%0d addr %h tag %h poison %h data %h..%h",
                     flit[2:0], flit[9:3], flit[16:10], flit[25], flit[24:17], flit[75:26],
                     flit[79:76], flit[87:80], flit[663:600], flit[151:88]);
  endfunction

  function automatic string flit_diff(bit [FLIT_W-1:0] seen, bit [FLIT_W-1:0] want);
    string text;
    text = "";
    if (seen[2:0]   != want[2:0])   text = {text, " opcode"};
    if (seen[9:3]   != want[9:3])   text = {text, " tgt"};
    if (seen[16:10] != want[16:10]) text = {text, " src"};
    if (seen[25:17] != want[25:17]) text = {text, " txn"};
    if (seen[75:26] != want[75:26]) text = {text, " addr"};
    if (seen[79:76] != want[79:76]) text = {text, " tag"};
    if (seen[87:80] != want[87:80]) text = {text, " poison"};
    for (int k = 0; k < 8; k++) begin
      if (seen[88 + 72*k +: 64] != want[88 + 72*k +: 64])
        text = {text, $sformatf(" data%0d", k)};
      if (seen[152 + 72*k +: 8] != want[152 + 72*k +: 8])
        text = {text, $sformatf(" check%0d", k)};
    end
    return $sformatf("fields differ:%s\n    seen %s\n    want %s", text, flit_text(seen),
                     flit_text(want));
  endfunction

  // ===========================================================================
  // Stimulus items
  // ===========================================================================

  typedef class stash_entry;

  // one item of the line stream: a data line or a packet
  class stash_line;
    int unsigned id;
    bit [63:0]   hdr;
    bit [511:0]  data;
    int          decline;     // -1 mesh policy, 0 never, 1 always
    bit          hold;        // mesh holds the first response until cleared
    bit          hold_write;  // mesh holds the retry's write complete until cleared
    longint      accept_edge;
    stash_entry  entry;

    function new();
      decline      = -1;
      hold         = 0;
      hold_write   = 0;
      accept_edge  = -1;
      entry        = null;
    endfunction

    function bit [1:0] kind();
      return hdr[63:62];
    endfunction
  endclass

  // one completion record of the completion stream
  class stash_record;
    int unsigned id;
    bit [255:0]  data;
    stash_line   last_line;   // null for a record that follows no line
    int          delay;       // cycles to wait once it may be offered
    longint      accept_edge;
    longint      release_edge;
    int          slot;
    int          tag;

    function new();
      last_line    = null;
      delay        = 0;
      accept_edge  = -1;
      release_edge = -1;
      slot         = 0;
      tag          = 0;
    endfunction
  endclass

  // ===========================================================================
  // RAS event checker
  // ===========================================================================

  class ras_event;
    bit [31:0] data;
    longint    earliest;
    longint    latest;
    bit        optional;
  endclass

  class stash_event_checker;
    ras_event pending [$];
    int       expected;
    int       delivered;
    int       declared_lost;
    int       reported_lost;
    int       lost_records;
    int       ras_resets;
    int       total_expected;
    int       total_delivered;
    int       total_reported_lost;
    int       total_lost_records;

    function void clear_counts();
      expected      = 0;
      delivered     = 0;
      declared_lost = 0;
      reported_lost = 0;
      lost_records  = 0;
      ras_resets    = 0;
    endfunction

    function new();
      clear_counts();
      total_expected      = 0;
      total_delivered     = 0;
      total_reported_lost = 0;
      total_lost_records  = 0;
    endfunction

    function ras_event add(bit [31:0] data, longint earliest, longint latest);
      ras_event event_item;
      event_item          = new();
      event_item.data     = data;
      event_item.earliest = earliest;
      event_item.latest   = latest;
      event_item.optional = 0;
      if (verbose)
        bench_note($sformatf("RAS event %h expected", data));
      pending.push_back(event_item);
      expected++;
      total_expected++;
      return event_item;
    endfunction

    // a core reset drops every event in flight, so none is owed any more
    function void core_reset();
      foreach (pending[i])
        if (!pending[i].optional) begin
          pending[i].optional = 1;
        end
      clear_counts();
    endfunction

    function void ras_reset();
      ras_resets++;
    endfunction

    function void observe(bit [31:0] data);
      int found;

      if (verbose)
        bench_note($sformatf("RAS event %h delivered", data));

      if (data[31:28] == EVT_LOST) begin
        if (data[27:16] != 0)
          bench_error($sformatf("EVENTS_LOST record %h has nonzero reserved bits", data));
        if (has_optional()) begin
          bench_note($sformatf("EVENTS_LOST %0d from before a core reset", data[15:0]));
          return;
        end
        reported_lost       += data[15:0];
        total_reported_lost += data[15:0];
        lost_records++;
        total_lost_records++;
        return;
      end

      // events from before a core reset are matched only when nothing newer fits
      found = -1;
      foreach (pending[i])
        if (found < 0 && !pending[i].optional && pending[i].data == data)
          found = i;
      foreach (pending[i])
        if (found < 0 && pending[i].data == data)
          found = i;
      if (found < 0) begin
        bench_error($sformatf("RAS event %h matches no expected event", data));
        return;
      end

      if (pending[found].earliest > edge_count)
        bench_error($sformatf("RAS event %h delivered before its cause", data));

      // older events that had to be detected first are gone for good, and a
      // newer event ends the events from before a core reset
      begin
        ras_event keep [$];
        bit       newer;
        newer = !pending[found].optional;
        for (int i = 0; i < pending.size(); i++) begin
          if (i == found)
            continue;
          if (pending[i].optional && newer)
            continue;
          if (i < found && pending[i].latest < pending[found].earliest) begin
            if (!pending[i].optional)
              declared_lost++;
            if (verbose)
              bench_note($sformatf("RAS event %h taken as lost", pending[i].data));
            continue;
          end
          keep.push_back(pending[i]);
        end
        pending = keep;
        if (!newer)
          return;
      end
      delivered++;
      total_delivered++;
      if (verbose)
        foreach (pending[i])
          bench_note($sformatf("  still pending %h [%0d, %0d]%s", pending[i].data,
                               pending[i].earliest, pending[i].latest,
                               pending[i].optional ? " optional" : ""));
    endfunction

    function bit has_optional();
      foreach (pending[i])
        if (pending[i].optional)
          return 1;
      return 0;
    endfunction

    function int owed();
      int count;
      count = 0;
      foreach (pending[i])
        if (!pending[i].optional)
          count++;
      return count;
    endfunction

    // every event since the last checkpoint is delivered or counted
    function void checkpoint(string where);
      int lost;
      int slack;

      lost  = declared_lost + owed();
      slack = 3 * ras_resets;
      if (reported_lost < lost || reported_lost > lost + slack)
        bench_error($sformatf("%s: %0d events expected, %0d delivered, %0d not delivered, but EVENTS_LOST reports %0d (allowed excess %0d)",
                              where, expected, delivered, lost, reported_lost, slack));
      pending.delete();
      clear_counts();
    endfunction
  endclass

  // ===========================================================================
  // Pending buffer entry as seen from the ports
  // ===========================================================================

  typedef enum int {
    ENTRY_WAIT_STASH,
    ENTRY_WAIT_WRITE,
    ENTRY_DECLINED,
    ENTRY_DONE
  } entry_state_e;

  class stash_entry;
    int              seq;
    int              index;
    bit              gen;
    stash_line       line;
    bit              stash;
    int              core;
    bit [6:0]        node;
    bit [6:0]        home;
    bit [49:0]       addr;
    bit [63:0]       words [10];
    entry_state_e    state;
    longint          accept_edge;
    longint          first_edge;
    longint          decline_edge;
    longint          retry_edge;
    longint          finish_edge;
    longint          write_edge;
    bit              placed;
    int              place;
    bit              meta_bad;
    ras_event        ecc_event;
    bit [FLIT_W-1:0] first_flit;

    function new();
      first_edge   = -1;
      decline_edge = -1;
      retry_edge   = -1;
      finish_edge  = -1;
      write_edge   = -1;
      placed       = 0;
      place        = -1;
      meta_bad     = 0;
      ecc_event    = null;
    endfunction

    function bit [8:0] txn();
      return {gen, index[7:0]};
    endfunction

    // a retry waiting for its write complete in the retry table
    function bit waits_in_table();
      return placed && write_edge < 0;
    endfunction

    // last edge that the line's completion depends on
    function longint done_edge();
      return placed ? write_edge : finish_edge;
    endfunction
  endclass

  typedef struct {
    int     core;
    longint edge_seen;
  } credit_return_t;

  typedef struct {
    longint   edge_seen;
    bit [6:0] own;
    bit [6:0] cpl;
  } node_value_t;

  // response outcome, for the mesh model
  typedef enum int {
    RSP_TAKEN,
    RSP_UNEXPECTED,
    RSP_DROPPED
  } rsp_outcome_e;

  // ===========================================================================
  // Reference model
  // ===========================================================================

  class stash_ref_model;

    // configuration tables
    bit [5:0]  queue_core  [QUEUES];
    bit        queue_stash [QUEUES];
    bit [6:0]  core_node   [CORES];
    bit [5:0]  core_limit  [CORES];
    int        core_count  [CORES];
    bit [6:0]  home_node   [SLICES];
    bit [6:0]  own_node;
    bit [6:0]  cpl_node;
    bit [15:0] ras_mask;
    bit [63:0] inject_mask [10];
    bit        inject_armed;

    // state since the last core reset
    bit             in_reset;
    longint         quiet_end;
    stash_entry     slot [ENTRIES];
    stash_entry     lines [$];
    stash_entry     due [$];
    stash_entry     late [$];
    stash_entry     declined [$];
    credit_return_t returns [$];
    stash_record    records [$];
    int             released;
    int             retired;
    longint         retired_edge [$];
    stash_entry     places [RETRY_PLACES];
    node_value_t    node_log [$];
    stash_entry     first_meta_bad;
    bit             cpl_poison;

    stash_event_checker events;

    // figures
    int     total_lines;
    int     total_packets;
    int     total_stashes;
    int     total_writes;
    int     total_declines;
    int     total_retries;
    int     total_records;
    int     total_unexpected;
    int     total_dropped;
    int     total_ecc_events;
    int     total_placed;
    int     total_table_full;
    int     total_out_of_order;
    int     total_place_responses;
    int     places_max;
    int     reason_total [4];
    int     latency_max;
    int     latency_min;
    int     latency_count;

    function new();
      if (!ecc_built)
        ecc_build();
      events                = new();
      total_lines           = 0;
      total_packets         = 0;
      total_stashes         = 0;
      total_writes          = 0;
      total_declines        = 0;
      total_retries         = 0;
      total_records         = 0;
      total_unexpected      = 0;
      total_dropped         = 0;
      total_ecc_events      = 0;
      total_placed          = 0;
      total_table_full      = 0;
      total_out_of_order    = 0;
      total_place_responses = 0;
      places_max            = 0;
      latency_count         = 0;
      foreach (reason_total[i])
        reason_total[i] = 0;
      latency_max = 0;
      latency_min = 1 << 30;
      reset_state();
      in_reset  = 0;
      quiet_end = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void reset_state();
      for (int q = 0; q < QUEUES; q++) begin
        queue_core[q]  = 0;
        queue_stash[q] = 0;
      end
      for (int c = 0; c < CORES; c++) begin
        core_node[c]  = 0;
        core_limit[c] = 0;
        core_count[c] = 0;
      end
      for (int s = 0; s < SLICES; s++)
        home_node[s] = 0;
      own_node     = 0;
      cpl_node     = 0;
      ras_mask     = 16'hffff;
      inject_armed = 0;
      for (int k = 0; k < 10; k++)
        inject_mask[k] = 0;
      for (int e = 0; e < ENTRIES; e++)
        slot[e] = null;
      lines.delete();
      due.delete();
      late.delete();
      declined.delete();
      returns.delete();
      records.delete();
      retired_edge.delete();
      foreach (places[p])
        places[p] = null;
      node_log.delete();
      node_log.push_back('{edge_seen: -NEVER, own: 7'd0, cpl: 7'd0});
      released       = 0;
      retired        = 0;
      first_meta_bad = null;
      cpl_poison     = 0;
    endfunction

    // rst_n has fallen: everything in flight is dropped
    function void reset_assert();
      in_reset = 1;
      reset_state();
      events.core_reset();
    endfunction

    // first clk edge at which rst_n is sampled high
    function void reset_release(longint edge_high);
      in_reset  = 0;
      quiet_end = edge_high + QUIET_CYCLES;
    endfunction

    function bit dropping(longint edge_now);
      return in_reset || edge_now < quiet_end;
    endfunction

    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    function ras_event raise_event(bit [31:0] data, longint earliest, longint latest);
      if (!ras_mask[data[31:28]])
        return null;
      return events.add(data, earliest, latest);
    endfunction

    // -------------------------------------------------------------------------
    // Line stream
    // -------------------------------------------------------------------------

    function void accept_line(longint edge_now, stash_line line);
      line.accept_edge = edge_now;
      if (line.kind() == KIND_DATA)
        accept_data(edge_now, line);
      else
        accept_packet(edge_now, line);
    endfunction

    function void accept_packet(longint edge_now, stash_line line);
      bit [1:0]  kind;
      int        table_id;
      int        index;
      bit [63:0] value;
      bit        bad;

      total_packets++;
      kind     = line.hdr[63:62];
      table_id = line.hdr[11:8];
      index    = line.hdr[7:0];
      value    = line.data[63:0];
      bad      = 0;

      if (kind != KIND_CONFIG)
        bad = 1;
      else
        case (table_id)
          TABLE_QUEUE:
            if (index < QUEUES) begin
              queue_core[index]  = value[5:0];
              queue_stash[index] = value[8];
            end else
              bad = 1;
          TABLE_CORE:
            if (index < CORES) begin
              core_node[index]  = value[6:0];
              core_limit[index] = value[13:8];
            end else
              bad = 1;
          TABLE_HOME:
            if (index < SLICES)
              home_node[index] = value[6:0];
            else
              bad = 1;
          TABLE_NODE:
            if (index == 0) begin
              own_node = value[6:0];
              cpl_node = value[14:8];
              node_log.push_back('{edge_seen: edge_now, own: own_node, cpl: cpl_node});
            end else
              bad = 1;
          TABLE_RAS_MASK:
            if (index == 0)
              ras_mask = value[15:0];
            else
              bad = 1;
          TABLE_INJECT:
            if (index < 10)
              inject_mask[index] = value;
            else
              bad = 1;
          TABLE_INJECT_ARM:
            if (index == 0)
              inject_armed = 1;
            else
              bad = 1;
          default:
            bad = 1;
        endcase

      if (bad)
        void'(raise_event({EVT_BAD_PACKET, 14'b0, kind, line.hdr[11:8], line.hdr[7:0]},
                          edge_now, edge_now + EVENT_SLACK));
    endfunction

    function void apply_returns(longint edge_now);
      while (returns.size() > 0 && returns[0].edge_seen <= edge_now - CREDIT_RETURN_DELAY) begin
        core_count[returns[0].core]--;
        if (core_count[returns[0].core] < 0)
          bench_error($sformatf("model: credit count of core %0d below zero", returns[0].core));
        returns.pop_front();
      end
    endfunction

    function void accept_data(longint edge_now, stash_line line);
      stash_entry entry;
      int         queue;
      int         core;
      bit [3:0]   slice;
      bit [56:0]  meta;
      bit [63:0]  check_word;

      apply_returns(edge_now);

      entry             = new();
      entry.seq         = lines.size();
      entry.index       = entry.seq % ENTRIES;
      entry.line        = line;
      entry.accept_edge = edge_now;
      line.entry        = entry;

      // the entry must have retired before it is handed out again
      if (slot[entry.index] != null) begin
        stash_entry previous;
        previous = slot[entry.index];
        update_retired();
        if (retired <= previous.seq || retired_edge[previous.seq] >= edge_now)
          bench_error($sformatf("line %0d accepted into entry %0d before line %0d retired from it",
                                entry.seq, entry.index, previous.seq));
        entry.gen = ~previous.gen;
      end else
        entry.gen = (entry.seq / ENTRIES) % 2 == 0;

      // steering
      queue      = line.hdr[57:50];
      entry.addr = line.hdr[49:0];
      slice      = home_slice(entry.addr);
      entry.home = home_node[slice];
      core       = queue < QUEUES ? queue_core[queue] : 0;
      entry.core = core;
      if (queue < QUEUES && queue_stash[queue] && core_count[core] < core_limit[core]) begin
        entry.stash = 1;
        entry.node  = core_node[core];
        core_count[core]++;
        total_stashes++;
      end else begin
        entry.stash = 0;
        entry.node  = entry.home;
        total_writes++;
      end
      entry.state = entry.stash ? ENTRY_WAIT_STASH : ENTRY_WAIT_WRITE;

      entry.first_flit = make_flit(entry.stash ? OP_STASH : OP_WRITE, entry.node, own_node,
                                   entry.txn(), entry.addr, line.hdr[61:58], 8'h00,
                                   code_line(line.data));

      // buffer image, with the armed injection
      meta = {entry.home, entry.addr};
      for (int k = 0; k < 8; k++) begin
        entry.words[k]      = line.data[64*k +: 64];
        check_word[8*k +: 8] = data_check(line.data[64*k +: 64]);
      end
      entry.words[8] = check_word;
      entry.words[9] = {meta_check(meta), meta};
      if (inject_armed) begin
        for (int k = 0; k < 10; k++) begin
          entry.words[k] ^= inject_mask[k];
          inject_mask[k] = 0;
        end
        inject_armed = 0;
      end

      slot[entry.index] = entry;
      lines.push_back(entry);
      due.push_back(entry);
      total_lines++;
    endfunction

    // -------------------------------------------------------------------------
    // Completion stream
    // -------------------------------------------------------------------------

    function void accept_record(longint edge_now, stash_record record);
      record.accept_edge = edge_now;
      record.slot        = records.size() % CPL_SLOTS;
      record.tag         = lines.size();
      // a slot may be refilled once its record is on its way out, so every record
      // beyond CPL_SLOTS that is still waiting must already be free to leave
      for (int i = released; i <= records.size() - CPL_SLOTS; i++)
        if (!lines_done(records[i].tag, edge_now))
          bench_error($sformatf("record %0d accepted into the slot of record %0d, which still waits for its lines",
                                records.size(), i));
      records.push_back(record);
      total_records++;
    endfunction

    function int records_waiting();
      return records.size() - released;
    endfunction

    // -------------------------------------------------------------------------
    // Retirement
    // -------------------------------------------------------------------------

    function void update_retired();
      longint edge_done;
      while (retired < lines.size() && lines[retired].finish_edge >= 0) begin
        edge_done = lines[retired].finish_edge;
        if (retired > 0 && retired_edge[retired - 1] > edge_done)
          edge_done = retired_edge[retired - 1];
        retired_edge.push_back(edge_done);
        retired++;
      end
    endfunction

    function void finish(stash_entry entry, longint edge_now);
      entry.state       = ENTRY_DONE;
      entry.finish_edge = edge_now;
      update_retired();
    endfunction

    // lines retired at or before edge_seen
    function int retired_by(longint edge_seen);
      int count;
      update_retired();
      count = retired;
      while (count > 0 && retired_edge[count - 1] > edge_seen)
        count--;
      return count;
    endfunction

    function int entries_held();
      update_retired();
      return lines.size() - retired;
    endfunction

    // The first count lines are done before edge_now: retired, and each
    // retry among them that waited in the table completed.
    function bit lines_done(int count, longint edge_now);
      if (count <= 0)
        return 1;
      update_retired();
      if (retired < count || retired_edge[count - 1] >= edge_now)
        return 0;
      foreach (places[p])
        if (places[p] != null && places[p].seq < count && places[p].waits_in_table())
          return 0;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Retry table
    // -------------------------------------------------------------------------

    // A place is free once its write complete was sampled FREE_TO_TAKE or
    // more edges before the retry, and a retry takes the lowest free place
    // whatever the order of its line.
    function bit place_free(int p, longint edge_now);
      return places[p] == null ||
             (places[p].write_edge >= 0 && places[p].write_edge + FREE_TO_TAKE <= edge_now);
    endfunction

    function bit take_place(stash_entry entry, longint edge_now);
      int free;
      free = -1;
      for (int p = RETRY_PLACES - 1; p >= 0; p--)
        if (place_free(p, edge_now))
          free = p;
      if (free < 0) begin
        total_table_full++;
        return 0;
      end
      foreach (places[p])
        if (places[p] != null && places[p].waits_in_table() && places[p].seq > entry.seq) begin
          total_out_of_order++;
          break;
        end
      entry.placed  = 1;
      entry.place   = free;
      places[free]  = entry;
      total_placed++;
      if (places_waiting() > places_max)
        places_max = places_waiting();
      return 1;
    endfunction

    function int places_waiting();
      int count;
      count = 0;
      foreach (places[p])
        if (places[p] != null && places[p].waits_in_table())
          count++;
      return count;
    endfunction

    // the waiting retry that a response names, placed before edge_now
    function stash_entry named_place(bit [8:0] txn, longint edge_now);
      foreach (places[p])
        if (places[p] != null && places[p].waits_in_table() && places[p].txn() == txn &&
            places[p].retry_edge < edge_now)
          return places[p];
      return null;
    endfunction

    // the oldest line waiting in the table, or null
    function stash_entry oldest_place();
      stash_entry oldest;
      oldest = null;
      foreach (places[p])
        if (places[p] != null && places[p].waits_in_table() &&
            (oldest == null || places[p].seq < oldest.seq))
          oldest = places[p];
      return oldest;
    endfunction

    // -------------------------------------------------------------------------
    // Request channel
    // -------------------------------------------------------------------------

    // NODE values that a request sampled at this edge may carry: the last one
    // accepted NODE_WINDOW or more edges before it, and any accepted since
    function bit node_allowed(longint edge_now, bit [6:0] own, bit [6:0] cpl, bit with_cpl);
      while (node_log.size() > 1 && node_log[1].edge_seen + NODE_WINDOW <= edge_now)
        void'(node_log.pop_front());
      foreach (node_log[i])
        if (node_log[i].edge_seen < edge_now && node_log[i].own == own &&
            (!with_cpl || node_log[i].cpl == cpl))
          return 1;
      return 0;
    endfunction

    // the expected flit with the node fields of the seen one, where allowed
    function bit [FLIT_W-1:0] node_fields(bit [FLIT_W-1:0] want, bit [FLIT_W-1:0] seen,
                                          longint edge_now);
      bit completion;
      completion = want[2:0] == OP_COMPLETION;
      if (node_allowed(edge_now, seen[16:10], seen[9:3], completion)) begin
        want[16:10] = seen[16:10];
        if (completion)
          want[9:3] = seen[9:3];
      end
      return want;
    endfunction

    // the mesh sampled no flit at this edge
    function void idle_edge(longint edge_now);
      if (in_reset)
        return;
      drop_missed(edge_now);
      if (due.size() > 0 && due[0].accept_edge + STASH_LATENCY == edge_now) begin
        bench_error($sformatf("no request at edge %0d for line %0d accepted at edge %0d",
                              edge_now, due[0].seq, due[0].accept_edge));
        late.push_back(due.pop_front());
      end
    endfunction

    function void drop_missed(longint edge_now);
      while (due.size() > 0 && due[0].accept_edge + STASH_LATENCY < edge_now) begin
        bench_error($sformatf("line %0d accepted at edge %0d got no first request at edge %0d",
                              due[0].seq, due[0].accept_edge,
                              due[0].accept_edge + STASH_LATENCY));
        late.push_back(due.pop_front());
      end
    endfunction

    function void measure(stash_entry entry, longint edge_now);
      entry.first_edge = edge_now;
      latency_count++;
      if (edge_now - entry.accept_edge > latency_max)
        latency_max = edge_now - entry.accept_edge;
      if (edge_now - entry.accept_edge < latency_min)
        latency_min = edge_now - entry.accept_edge;
    endfunction

    // a first request that missed its edge, so that its latency is still measured
    function stash_entry match_late(longint edge_now, bit [FLIT_W-1:0] flit);
      foreach (late[i])
        if (node_fields(late[i].first_flit, flit, edge_now) == flit) begin
          stash_entry entry;
          entry = late[i];
          late.delete(i);
          measure(entry, edge_now);
          bench_error($sformatf("first request of line %0d sampled %0d edges after acceptance",
                                entry.seq, edge_now - entry.accept_edge));
          return entry;
        end
      return null;
    endfunction

    // the mesh sampled a flit at this edge
    function stash_entry request(longint edge_now, bit [FLIT_W-1:0] flit);
      stash_entry entry;
      if (in_reset)
        return null;
      drop_missed(edge_now);

      if (due.size() > 0 && due[0].accept_edge + STASH_LATENCY == edge_now) begin
        entry = due.pop_front();
        if (flit == node_fields(entry.first_flit, flit, edge_now)) begin
          measure(entry, edge_now);
          return entry;
        end
        late.push_back(entry);
        if (match_late(edge_now, flit) == null)
          bench_error($sformatf("first request of line %0d: %s", entry.seq,
                                flit_diff(flit, entry.first_flit)));
        return null;
      end

      entry = match_late(edge_now, flit);
      if (entry != null)
        return entry;

      case (flit[2:0])
        OP_COMPLETION: begin
          check_completion(edge_now, flit);
          return null;
        end
        OP_WRITE:
          return check_retry(edge_now, flit);
        default: begin
          bench_error($sformatf("request with no line due at this edge: %s", flit_text(flit)));
          return null;
        end
      endcase
    endfunction

    function void check_completion(longint edge_now, bit [FLIT_W-1:0] flit);
      stash_record     record;
      bit [FLIT_W-1:0] want;

      if (released >= records.size()) begin
        bench_error($sformatf("COMPLETION with no record waiting: %s", flit_text(flit)));
        return;
      end
      record = records[released];
      if (!lines_done(record.tag, edge_now))
        bench_error($sformatf("record %0d (slot %0d) left before its %0d lines were done (%0d retired, oldest waiting retry line %0d)",
                              released, record.slot, record.tag, retired,
                              oldest_place() == null ? -1 : oldest_place().seq));

      // Poison starts when the failed retry's slot reaches T, which the ports
      // do not show. A record that covers the failed line is poisoned, and so
      // is every record after the first poisoned one.
      if (first_meta_bad != null && !cpl_poison &&
          (record.tag > first_meta_bad.seq || flit[87:80] == 8'hff))
        cpl_poison = 1;
      want = make_flit(OP_COMPLETION, cpl_node, own_node, 9'(record.slot), 50'b0, 4'b0,
                       cpl_poison ? 8'hff : 8'h00, {320'b0, record.data});
      want = node_fields(want, flit, edge_now);
      if (flit != want)
        bench_error($sformatf("record %0d: %s", released, flit_diff(flit, want)));
      record.release_edge = edge_now;
      released++;
    endfunction

    // retry image of a declined entry
    function bit [FLIT_W-1:0] retry_flit(stash_entry entry, output bit [31:0] ecc_data);
      meta_decode_t meta;
      data_decode_t word;
      bit [575:0]   coded;
      bit [7:0]     poison;
      bit [7:0]     corrected;
      bit [7:0]     uncorrectable;

      meta = meta_decode(entry.words[9]);
      for (int k = 0; k < 8; k++) begin
        word = data_decode(entry.words[k], entry.words[8][8*k +: 8]);
        coded[72*k +: 72] = {word.check, word.data};
        corrected[k]      = word.status == 1;
        uncorrectable[k]  = word.status == 2;
      end
      poison   = uncorrectable;
      ecc_data = {EVT_RETRY_ECC, 2'b00, meta.status == 2, meta.status == 1, uncorrectable,
                  corrected, entry.index[7:0]};
      return make_flit(OP_WRITE, meta.word[56:50], own_node, entry.txn(), meta.word[49:0],
                       4'b0, poison, coded);
    endfunction

    function stash_entry check_retry(longint edge_now, bit [FLIT_W-1:0] flit);
      stash_entry      entry;
      bit [FLIT_W-1:0] want;
      bit [31:0]       ecc_data;
      int              position;

      entry = slot[flit[24:17]];
      if (entry == null || entry.gen != flit[25] || entry.state != ENTRY_DECLINED) begin
        bench_error($sformatf("WRITE that is neither a due first request nor a retry: %s",
                              flit_text(flit)));
        return null;
      end

      // oldest first, unless the declines were sampled close together
      position = -1;
      foreach (declined[i]) begin
        if (declined[i] == entry)
          position = i;
        else if (declined[i].seq < entry.seq &&
                 declined[i].decline_edge < entry.decline_edge - RETRY_ORDER_WINDOW)
          bench_error($sformatf("retry of line %0d (entry %0d, declined at edge %0d) sent before older line %0d (entry %0d, declined at edge %0d)",
                                entry.seq, entry.index, entry.decline_edge, declined[i].seq,
                                declined[i].index, declined[i].decline_edge));
      end
      if (position >= 0)
        declined.delete(position);

      want = node_fields(retry_flit(entry, ecc_data), flit, edge_now);
      if (flit != want)
        bench_error($sformatf("retry of line %0d: %s", entry.seq, flit_diff(flit, want)));
      entry.node       = want[9:3];
      entry.retry_edge = edge_now;
      if (take_place(entry, edge_now))
        finish(entry, edge_now);
      else
        entry.state = ENTRY_WAIT_WRITE;
      if (entry.ecc_event != null)
        entry.ecc_event.latest = edge_now + EVENT_SLACK;
      total_retries++;
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Response channel
    // -------------------------------------------------------------------------

    function bit expects(stash_entry entry, bit [1:0] opcode);
      case (entry.state)
        ENTRY_WAIT_STASH: return opcode == RSP_ACCEPT || opcode == RSP_DECLINE;
        ENTRY_WAIT_WRITE: return opcode == RSP_WRITE_COMPLETE;
        default:          return 0;
      endcase
    endfunction

    // A response naming a retry that waits in the table is read against that
    // retry alone, and any other against its entry. An entry unused since
    // reset has generation 0.
    function int reason(bit [RSP_W-1:0] response, longint edge_now);
      stash_entry entry;
      entry = named_place(response[8:0], edge_now);
      if (entry != null) begin
        if (response[17:16] != RSP_WRITE_COMPLETE)
          return 2;
        if (response[15:9] != entry.node)
          return 3;
        return 0;
      end
      entry = slot[response[7:0]];
      if (entry == null)
        return response[8] != 0 ? 1 : 2;
      if (response[8] != entry.gen)
        return 1;
      if (!expects(entry, response[17:16]))
        return 2;
      if (response[15:9] != entry.node)
        return 3;
      return 0;
    endfunction

    function rsp_outcome_e response(longint edge_now, bit [RSP_W-1:0] flit);
      stash_entry entry;
      int         why;
      bit [31:0]  ecc_data;

      if (dropping(edge_now)) begin
        total_dropped++;
        return RSP_DROPPED;
      end

      why   = reason(flit, edge_now);
      entry = named_place(flit[8:0], edge_now);
      if (entry != null)
        total_place_responses++;
      if (verbose) begin
        string text;
        text = "none";
        if (entry != null)
          text = $sformatf("%0d node %0d, waiting in the retry table", entry.seq, entry.node);
        else if (slot[flit[7:0]] != null)
          text = $sformatf("%0d gen %0d %s node %0d", slot[flit[7:0]].seq, slot[flit[7:0]].gen,
                           slot[flit[7:0]].state.name(), slot[flit[7:0]].node);
        bench_note($sformatf("response op %0d src %0d txn %0d.%0d: reason %0d, line %s",
                             flit[17:16], flit[15:9], flit[8], flit[7:0], why, text));
      end
      if (why != 0) begin
        void'(raise_event({EVT_UNEXPECTED, 8'b0, 2'(why), flit}, edge_now,
                          edge_now + EVENT_SLACK));
        total_unexpected++;
        reason_total[why]++;
        return RSP_UNEXPECTED;
      end

      // write complete of a retry in the table
      if (entry != null) begin
        entry.write_edge = edge_now;
        return RSP_TAKEN;
      end

      entry = slot[flit[7:0]];
      case (flit[17:16])
        RSP_ACCEPT: begin
          returns.push_back('{core: entry.core, edge_seen: edge_now});
          finish(entry, edge_now);
        end
        RSP_DECLINE: begin
          returns.push_back('{core: entry.core, edge_seen: edge_now});
          entry.state        = ENTRY_DECLINED;
          entry.decline_edge = edge_now;
          total_declines++;
          void'(retry_flit(entry, ecc_data));
          if (ecc_data[25:8] != 0) begin
            entry.ecc_event = raise_event(ecc_data, edge_now, NEVER);
            total_ecc_events++;
          end
          if (ecc_data[25]) begin
            // No write is sent. The entry is taken as finished now, which
            // is the earliest that its retry slot can finish it.
            entry.meta_bad = 1;
            if (first_meta_bad == null)
              first_meta_bad = entry;
            finish(entry, edge_now);
          end else
            declined.push_back(entry);
        end
        default: begin
          if (entry.retry_edge >= 0)
            entry.write_edge = edge_now;
          finish(entry, edge_now);
        end
      endcase
      return RSP_TAKEN;
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the bench
    // -------------------------------------------------------------------------

    // A stray response for this transaction has exactly one reading at this
    // edge. It has none near the edges at which a retry of the transaction
    // enters or leaves the table.
    function bit stray_safe(bit [8:0] txn, longint edge_now);
      stash_entry entry;
      stash_entry older;
      int         next_index;
      entry      = slot[txn[7:0]];
      next_index = lines.size() % ENTRIES;
      if (txn[7:0] == next_index || txn[7:0] == (next_index + 1) % ENTRIES)
        return 0;
      if (entry == null)
        return 1;
      if (entry.accept_edge + STASH_LATENCY + 2 >= edge_now)
        return 0;
      if (entry.state == ENTRY_DECLINED && entry.decline_edge + 2 < edge_now)
        return 0;
      older = entry.seq >= ENTRIES ? lines[entry.seq - ENTRIES] : null;
      if (near_table_edge(entry, edge_now) || near_table_edge(older, edge_now))
        return 0;
      return 1;
    endfunction

    function bit near_table_edge(stash_entry entry, longint edge_now);
      if (entry == null || entry.retry_edge < 0)
        return 0;
      if (entry.retry_edge + 2 >= edge_now)
        return 1;
      return entry.write_edge >= 0 && entry.write_edge + 2 >= edge_now;
    endfunction

    function bit idle();
      update_retired();
      return due.size() == 0 && declined.size() == 0 && retired == lines.size() &&
             places_waiting() == 0 && released == records.size();
    endfunction

    function void final_check(string where);
      update_retired();
      if (due.size() + late.size() != 0)
        bench_error($sformatf("%s: %0d first requests never seen", where, due.size() + late.size()));
      foreach (declined[i])
        bench_error($sformatf("%s: line %0d (entry %0d) declined at edge %0d never retried",
                              where, declined[i].seq, declined[i].index, declined[i].decline_edge));
      if (retired != lines.size())
        bench_error($sformatf("%s: %0d of %0d lines finished; line %0d in state %s",
                              where, retired, lines.size(), retired, lines[retired].state.name()));
      foreach (places[p])
        if (places[p] != null && places[p].waits_in_table())
          bench_error($sformatf("%s: retry of line %0d (entry %0d) sent at edge %0d still waits in place %0d",
                                where, places[p].seq, places[p].index, places[p].retry_edge, p));
      if (released != records.size())
        bench_error($sformatf("%s: %0d of %0d records released", where, released, records.size()));
    endfunction
  endclass

endpackage
