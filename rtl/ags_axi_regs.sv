// AXI4-Lite register block
module ags_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        core_busy,
  input  logic        core_load_ready,
  input  logic        core_ring_in_up,
  input  logic        core_ring_out_up,
  input  logic        core_in_reset,
  input  logic [9:0]  core_load_count,
  input  logic [15:0] core_cut_count,
  input  logic [15:0] core_blocks_done,
  input  logic [15:0] core_lost_count,
  input  logic [5:0]  core_events,

  output logic        write_pending,
  output logic        lost_count_clear_held,

  output logic [7:0]  own_id,
  output logic [31:0] scale,
  output logic [15:0] block_count,
  output logic        start_strobe
);

  localparam logic [31:0] BLOCK_ID = 32'h41475303;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word offsets
  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CTRL_WORD = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] OWN_ID_WORD = 10'd3;
  localparam logic [9:0] SCALE_WORD = 10'd4;
  localparam logic [9:0] BLOCK_COUNT_WORD = 10'd5;
  localparam logic [9:0] LOAD_COUNT_WORD = 10'd6;
  localparam logic [9:0] ERROR_WORD = 10'd7;
  localparam logic [9:0] CUT_COUNT_WORD = 10'd8;
  localparam logic [9:0] BLOCKS_DONE_WORD = 10'd9;
  localparam logic [9:0] LOST_COUNT_WORD = 10'd10;

  // Error bits
  localparam int START_REJECTED = 0;
  localparam int CORE_RESET = 6;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // Write channel state
  logic        aw_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] aw_addr_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        w_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        b_pending;
  logic [1:0]  b_resp;

  assign axi_bvalid = b_pending;
  assign axi_bresp = b_resp;

  logic aw_take;
  logic w_take;
  logic write_fire;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign write_fire = (aw_held || aw_take) && (w_held || w_take);

  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign write_word = aw_held ? aw_addr_held[11:2] : axi_awaddr[11:2];
  assign write_data = w_held ? w_data_held : axi_wdata;
  assign write_strb = w_held ? w_strb_held : axi_wstrb;

  // Hold one channel until the other arrives, and respond once per write
  logic aw_held_next;
  logic w_held_next;
  logic b_pending_next;

  always_comb begin
    aw_held_next = aw_held;
    w_held_next = w_held;
    if (write_fire) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
    end else begin
      if (aw_take) begin
        aw_held_next = 1'b1;
      end
      if (w_take) begin
        w_held_next = 1'b1;
      end
    end
  end

  always_comb begin
    b_pending_next = b_pending;
    if (write_fire) begin
      b_pending_next = 1'b1;
    end else if (axi_bready) begin
      b_pending_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  // Readies from flops, set from the next state, so they rise on the first AXI edge after the
  // reset and fall on the first edge after it asserts
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= !aw_held_next && !b_pending_next;
      axi_wready <= !w_held_next && !b_pending_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr_held <= axi_awaddr;
    end
    if (w_take) begin
      w_data_held <= axi_wdata;
      w_strb_held <= axi_wstrb;
    end
  end

  // Decode the write
  logic write_mapped;
  logic write_ctrl;
  logic write_own_id;
  logic write_scale;
  logic write_block_count;
  logic write_error;

  assign write_mapped = write_word <= LOST_COUNT_WORD;
  assign write_ctrl = write_fire && write_word == CTRL_WORD;
  assign write_own_id = write_fire && write_word == OWN_ID_WORD;
  assign write_scale = write_fire && write_word == SCALE_WORD;
  assign write_block_count = write_fire && write_word == BLOCK_COUNT_WORD;
  assign write_error = write_fire && write_word == ERROR_WORD;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      b_pending <= 1'b0;
      b_resp <= OKAY;
    end else begin
      b_pending <= b_pending_next;
      if (write_fire) begin
        b_resp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // A write to LOST_COUNT with byte 0 enabled, as held while its response waits. Both holding
  // registers load on every take and are stable while b_pending is high.
  assign write_pending = b_pending;
  assign lost_count_clear_held = aw_addr_held[11:2] == LOST_COUNT_WORD && w_strb_held[0];

  // Settings, byte by byte
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      own_id <= 8'd0;
      scale <= 32'h3F800000;
      block_count <= 16'd0;
    end else begin
      if (write_own_id && write_strb[0]) begin
        own_id <= write_data[7:0];
      end
      if (write_scale) begin
        scale <= merge_bytes(scale, write_data, write_strb);
      end
      if (write_block_count && write_strb[0]) begin
        block_count[7:0] <= write_data[7:0];
      end
      if (write_block_count && write_strb[1]) begin
        block_count[15:8] <= write_data[15:8];
      end
    end
  end

  // Sample the core's reset state once, on axi_clk
  // core_in_reset asserts with rst_n, between edges, so only this register reads it. Every AXI
  // decision below comes from its one value, and it has a core cycle to settle before the
  // sequencer acts on a START.
  logic core_reset_sample;

  always_ff @(posedge axi_clk) begin
    core_reset_sample <= core_in_reset;
  end

  // Start a pass, or reject the start while the core is in reset
  logic start_request;
  logic start_taken;

  assign start_request = write_ctrl && write_strb[0] && write_data[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      start_taken <= 1'b0;
    end else begin
      start_taken <= start_request;
    end
  end

  assign start_strobe = start_taken && !core_reset_sample;

  // Record core resets by their rising edge
  logic core_reset_seen;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_reset_sample;
    end
  end

  // Sticky errors, cleared by writing ones; a new event wins over the clear
  logic [6:0] error_bits;
  logic [6:0] error_set;
  logic [6:0] error_clear;

  always_comb begin
    error_set = {1'b0, core_events};
    error_set[START_REJECTED] = core_events[START_REJECTED] || (start_taken && core_reset_sample);
    error_set[CORE_RESET] = core_reset_sample && !core_reset_seen;
  end

  assign error_clear = (write_error && write_strb[0]) ? write_data[6:0] : 7'd0;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      error_bits <= 7'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Read channel
  logic        r_pending;
  logic [31:0] r_data;
  logic [1:0]  r_resp;

  assign axi_rvalid = r_pending;
  assign axi_rdata = r_data;
  assign axi_rresp = r_resp;

  logic       ar_take;
  logic [9:0] read_word;

  assign ar_take = axi_arvalid && axi_arready;
  assign read_word = axi_araddr[11:2];

  // Select the register, before any write of this cycle takes effect
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_word)
      ID_WORD: read_value = BLOCK_ID;
      CTRL_WORD: read_value = 32'd0;
      STATUS_WORD: read_value = {27'd0, core_reset_sample, core_ring_out_up, core_ring_in_up, core_load_ready,
                                 core_busy};
      OWN_ID_WORD: read_value = {24'd0, own_id};
      SCALE_WORD: read_value = scale;
      BLOCK_COUNT_WORD: read_value = {16'd0, block_count};
      LOAD_COUNT_WORD: read_value = {22'd0, core_load_count};
      ERROR_WORD: read_value = {25'd0, error_bits};
      CUT_COUNT_WORD: read_value = {16'd0, core_cut_count};
      BLOCKS_DONE_WORD: read_value = {16'd0, core_blocks_done};
      LOST_COUNT_WORD: read_value = {16'd0, core_lost_count};
      default: read_mapped = 1'b0;
    endcase
  end

  logic r_pending_next;

  always_comb begin
    r_pending_next = r_pending;
    if (ar_take) begin
      r_pending_next = 1'b1;
    end else if (axi_rready) begin
      r_pending_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      r_pending <= 1'b0;
      r_data <= 32'd0;
      r_resp <= OKAY;
      axi_arready <= 1'b0;
    end else begin
      r_pending <= r_pending_next;
      axi_arready <= !r_pending_next;
      if (ar_take) begin
        r_data <= read_value;
        r_resp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

endmodule
