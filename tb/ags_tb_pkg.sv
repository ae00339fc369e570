// Shard testbench package

package ags_tb_pkg;

  localparam int BLOCK_FLITS = 512;
  localparam int STATS_FLITS = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int LOAD_BEATS = 1024;
  localparam int STAT_BEATS = 64;
  localparam int TYPE_BLOCK = 0;
  localparam int TYPE_STATS = 1;
  localparam int TYPE_CUT = 2;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_OWN_ID = 12'h00C;
  localparam logic [11:0] REG_SCALE = 12'h010;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h014;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h018;
  localparam logic [11:0] REG_ERROR = 12'h01C;
  localparam logic [11:0] REG_CUT_COUNT = 12'h020;
  localparam logic [11:0] REG_BLOCKS_DONE = 12'h024;
  localparam logic [11:0] REG_LOST_COUNT = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4147_5303;
  localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_LOAD_READY = 1;
  localparam int STATUS_RING_IN_UP = 2;
  localparam int STATUS_RING_OUT_UP = 3;
  localparam int STATUS_CORE_IN_RESET = 4;

  localparam int ERROR_START_REJECTED = 0;
  localparam int ERROR_CUT_MESSAGE = 1;
  localparam int ERROR_UNEXPECTED = 2;
  localparam int ERROR_STATS_LOST = 3;
  localparam int ERROR_NONFINITE_LOCAL = 4;
  localparam int ERROR_NONFINITE_REMOTE = 5;
  localparam int ERROR_CORE_RESET = 6;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // A flit is {head, data}
  typedef logic [128:0] flit_t;

  // Run state
  int errors = 0;
  longint cycle = 0;
  int verbose = 0;
  // outputs are judged only once the resets have acted on them
  bit monitors_on = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR @%0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Header fields
  function automatic int flit_type(flit_t flit);
    return int'(flit[1:0]);
  endfunction

  function automatic logic [24:0] flit_key(flit_t flit);
    return {flit[31:16], flit[15:8], flit[3]};
  endfunction

  function automatic string key_text(logic [24:0] key);
    return $sformatf("src %0d half %0d seq %0d", key[8:1], key[0], key[24:9]);
  endfunction

  function automatic flit_t header_flit(int kind, int src, int half, int seq, int lost = 0);
    flit_t flit = '0;
    flit[128] = 1'b1;
    flit[1:0] = kind[1:0];
    flit[2] = lost[0];
    flit[3] = half[0];
    flit[15:8] = src[7:0];
    flit[31:16] = seq[15:0];
    return flit;
  endfunction

  function automatic flit_t payload_flit(logic [127:0] data);
    return {1'b0, data};
  endfunction

  function automatic int payload_length(int kind);
    if (kind == TYPE_BLOCK)
      return BLOCK_FLITS;
    if (kind == TYPE_STATS)
      return STATS_FLITS;
    return 0;
  endfunction

  // A message as the upstream partner sends it
  class ring_message;
    flit_t flits[$];
    int index;
    bit started;
    bit cut;
    int sent;
    longint start_cycle;
    longint end_cycle;
    bit forwarded;
    int block_number = -1;
    longint release_cycle = 0;

    // Shorter than its type's length, so the next header cuts it
    function bit truncated();
      return (kind() == TYPE_BLOCK || kind() == TYPE_STATS) && flits.size() < 1 + payload_length(kind());
    endfunction

    function int kind();
      if (flits.size() == 0 || !flits[0][128])
        return -1;
      return flit_type(flits[0]);
    endfunction

    function logic [24:0] key();
      return flit_key(flits[0]);
    endfunction

    function ring_message copy();
      ring_message other = new();
      other.flits = flits;
      return other;
    endfunction
  endclass

  // BF16 value with exponent 255 anywhere in a 128-bit word
  function automatic bit word_nonfinite(logic [127:0] word);
    for (int k = 0; k < 8; k++)
      if (word[16 * k + 7 +: 8] == 8'hFF)
        return 1'b1;
    return 1'b0;
  endfunction

  // Scoreboard of the downstream link

  // messages that leave unchanged in arrival order: BLOCKs, STATS without a slot, CUT headers
  ring_message forward_queue[$];
  // STATS expected from the slots, by key
  ring_message expected_stats[logic [24:0]][$];
  // BLOCKs that hold a slot, oldest first, until their STATS has left
  logic [24:0] slot_order[$];
  // slot state as the bench follows it from the upstream side
  bit held[logic [24:0]];
  bit claimed[logic [24:0]];
  // every BLOCK that held a slot, for the rule that BLOCK b+2 waits for STATS b
  logic [24:0] block_history[$];
  bit stats_left[logic [24:0]];
  // STATS that leave with lost set and only the header checked
  bit lost_header_only[logic [24:0]];
  // BLOCKs that must leave after the STATS of another key
  logic [24:0] stats_before_block[logic [24:0]];
  // BLOCKs whole downstream, or given up by the transmitter
  bit block_received[logic [24:0]];
  int merged_received = 0;
  int forwarded_received = 0;
  int abandoned_merged = 0;
  int cuts_received = 0;
  int duplicates_dropped = 0;
  bit open_truncated = 1'b0;
  longint merged_cycles[$];

  function automatic void scoreboard_clear();
    forward_queue.delete();
    expected_stats.delete();
    slot_order.delete();
    held.delete();
    claimed.delete();
    block_history.delete();
    stats_left.delete();
    lost_header_only.delete();
    stats_before_block.delete();
    block_received.delete();
    merged_received = 0;
    forwarded_received = 0;
    abandoned_merged = 0;
    cuts_received = 0;
    duplicates_dropped = 0;
    open_truncated = 1'b0;
    merged_cycles.delete();
  endfunction

  function automatic bit same_flits(ring_message one, ring_message two);
    if (one.flits.size() != two.flits.size())
      return 1'b0;
    foreach (one.flits[i])
      if (one.flits[i] != two.flits[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void expect_stats(ring_message message);
    expected_stats[message.key()].push_back(message);
  endfunction

  function automatic void drop_identical(ring_message message);
    logic [24:0] key = message.key();
    if (!expected_stats.exists(key))
      return;
    foreach (expected_stats[key][i])
      if (same_flits(expected_stats[key][i], message)) begin
        expected_stats[key].delete(i);
        if (expected_stats[key].size() == 0)
          expected_stats.delete(key);
        return;
      end
  endfunction

  // The slot of a BLOCK is released when the BLOCK is cut
  function automatic void release_slot(logic [24:0] key);
    foreach (slot_order[i])
      if (slot_order[i] == key) begin
        slot_order.delete(i);
        break;
      end
    foreach (block_history[i])
      if (block_history[i] == key) begin
        block_history.delete(i);
        break;
      end
    held.delete(key);
    claimed.delete(key);
  endfunction

  // Sorting of a message at its first flit, as the shard must treat it
  function automatic void message_started(ring_message message);
    logic [24:0] key = message.key();
    case (message.kind())
      TYPE_BLOCK: begin
        message.forwarded = 1'b1;
        forward_queue.push_back(message);
        if (!message.truncated()) begin
          message.block_number = block_history.size();
          block_history.push_back(key);
          slot_order.push_back(key);
          held[key] = 1'b1;
        end
      end
      TYPE_STATS: begin
        if (held.exists(key) && !claimed.exists(key)) begin
          if (!message.truncated()) begin
            claimed[key] = 1'b1;
            if (!expected_stats.exists(key))
              expect_stats(message.copy());
          end
        end else if (held.exists(key)) begin
          duplicates_dropped++;
        end else begin
          message.forwarded = 1'b1;
          forward_queue.push_back(message);
          drop_identical(message);
        end
      end
      TYPE_CUT: begin
        // a CUT inside a payload is used up in ending that message
        if (!open_truncated) begin
          message.forwarded = 1'b1;
          forward_queue.push_back(message);
        end
      end
      default: ;
    endcase
    open_truncated = message.truncated();
    if (verbose > 1)
      note($sformatf("upstream starts message type %0d %s, forwarded %0d", message.kind(), key_text(key), message.forwarded));
  endfunction

  // The upstream partner gave up a message in its own reset
  function automatic void message_abandoned(ring_message message);
    logic [24:0] key = message.key();
    open_truncated = 1'b0;
    if (message.kind() == TYPE_BLOCK)
      release_slot(key);
    else if (message.kind() == TYPE_STATS && !message.forwarded)
      claimed.delete(key);
  endfunction

  function automatic int expected_stats_left();
    int count = 0;
    foreach (expected_stats[key])
      count += expected_stats[key].size();
    return count;
  endfunction

  function automatic void report_left();
    foreach (forward_queue[i])
      note($sformatf("still expected downstream: type %0d %s, %0d flits sent upstream",
                     forward_queue[i].kind(), key_text(forward_queue[i].key()), forward_queue[i].sent));
    foreach (expected_stats[key])
      note($sformatf("still expected downstream: %0d STATS with %s", expected_stats[key].size(), key_text(key)));
  endfunction

endpackage
