// YUCCA-AGS shard top level
module ags_shard
  import ags_ring_pkg::*;
(
  input  logic         clk,
  input  logic         clk_div_en,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out,

  input  logic         ring_in_valid,
  input  logic         ring_in_head,
  input  logic [127:0] ring_in_data,
  input  logic         ring_in_tx_up,
  output logic         ring_in_credit,
  output logic         ring_in_rx_up,
  output logic         ring_out_valid,
  output logic         ring_out_head,
  output logic [127:0] ring_out_data,
  output logic         ring_out_tx_up,
  input  logic         ring_out_credit,
  input  logic         ring_out_rx_up,

  input  logic [263:0] pt_in_data,
  output logic [263:0] pt_out_data,

  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_ready,

  output logic         stat_valid,
  input  logic         stat_ready,
  output logic         stat_last,
  output logic [63:0]  stat_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // The tiles are hardened at the package's LANES, so the top follows it and passes no override
  localparam int LANES = ags_pkg::LANES;
  localparam int RC_W = 16 * LANES;

  // Reset copies: tiles 0 to 7, then west, east, centre, middle, and the four local regions
  localparam int WEST = 8;
  localparam int EAST = 9;
  localparam int CENTRE = 10;
  localparam int MIDDLE = 11;
  localparam int REGION = 12;

  // AXI clock
  logic axi_clk;
  logic axi_edge_next;

  ags_clock_divider u_clock_divider (
    .clk           (clk),
    .clk_div_en    (clk_div_en),
    .test_mode     (test_mode),
    .axi_clk       (axi_clk),
    .axi_edge_next (axi_edge_next)
  );

  // Reset synchronizers and the core reset pipeline
  logic        core_rst_sync_n;
  logic        core_port_n;
  logic        west_port_n;
  logic        east_port_n;
  logic        axi_rst_sync_n;
  logic [15:0] rst_copy_n;
  logic [7:0]  tile_rst_n;
  logic [3:0]  region_rst_n;
  logic        core_in_reset;

  ags_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_sync_n),
    .rst_port_n (core_port_n)
  );

  // Each ring edge clears its port flops from a synchronizer of its own, placed at that edge, so they
  // drop on the first edge after the reset asserts without a wire across the strip
  /* verilator lint_off PINCONNECTEMPTY */
  ags_reset_sync u_west_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (),
    .rst_port_n (west_port_n)
  );

  ags_reset_sync u_east_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (),
    .rst_port_n (east_port_n)
  );

  ags_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_in_n   (axi_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (axi_rst_sync_n),
    .rst_port_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ags_reset_pipe #(
    .COPIES (16)
  ) u_reset_pipe (
    .clk        (clk),
    .rst_sync_n (core_rst_sync_n),
    .rst_n      (rst_copy_n)
  );

  assign tile_rst_n = rst_copy_n[7:0];
  assign region_rst_n = rst_copy_n[REGION +: 4];
  // In reset from the assertion of rst_n until the pipeline releases the logic
  assign core_in_reset = !core_port_n || !rst_copy_n[CENTRE];

  // Pass-through bus
  logic [8:0][263:0] pt_chain;

  ags_pt_stage u_pt_west (
    .clk      (clk),
    .in_data  (pt_in_data),
    .out_data (pt_chain[0])
  );

  ags_pt_stage u_pt_east (
    .clk      (clk),
    .in_data  (pt_chain[8]),
    .out_data (pt_out_data)
  );

  // AXI registers and the crossing of START and core events
  logic [7:0]  own_id_setting;
  logic [31:0] scale_setting;
  logic [15:0] block_count_setting;
  logic        start_strobe;
  logic        start;
  logic [5:0]  core_events;
  logic [5:0]  events_pending;
  logic        busy;
  logic [9:0]  load_count;
  logic [15:0] cut_count;
  logic [15:0] blocks_done;
  logic [15:0] lost_count;
  logic        write_pending;
  logic        lost_count_clear_held;
  logic        tx_up_seen;
  logic        rx_up_seen;

  ags_axi_regs u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_sync_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .core_busy           (busy),
    .core_load_ready     (load_ready),
    .core_ring_in_up     (tx_up_seen),
    .core_ring_out_up    (rx_up_seen),
    .core_in_reset       (core_in_reset),
    .core_load_count     (load_count),
    .core_cut_count      (cut_count),
    .core_blocks_done    (blocks_done),
    .core_lost_count     (lost_count),
    .core_events         (events_pending),
    .write_pending       (write_pending),
    .lost_count_clear_held (lost_count_clear_held),
    .own_id              (own_id_setting),
    .scale               (scale_setting),
    .block_count         (block_count_setting),
    .start_strobe        (start_strobe)
  );

  // The strobe spans two core edges; act on the first, which follows the AXI edge that set it
  assign start = start_strobe && !axi_edge_next;

  // The load path and the event hold leave reset with the synchronizer, so the load port can take a
  // beat in the first cycles after the release. Event 3 (a STATS that this shard declares lost, sent
  // by the ring transmitter) is also counted for LOST_COUNT.
  ags_core_events #(
    .EVENTS  (6),
    .COUNTED (3)
  ) u_core_events (
    .clk           (clk),
    .rst_n         (core_rst_sync_n),
    .axi_edge_next (axi_edge_next),
    .events        (core_events),
    .b_pending     (write_pending),
    .clear_held    (lost_count_clear_held),
    .pending       (events_pending),
    .count         (lost_count)
  );

  // Ring receiver at the west edge
  logic                 claims_open;
  logic                 buffer_free;
  logic                 fill_buffer;
  logic                 claim;
  logic [7:0]           claim_src;
  logic                 claim_half;
  logic                 block_stored;
  logic                 block_release;
  logic                 remote_write;
  logic [8:0]           remote_write_word;
  logic [127:0]         remote_write_data;
  logic [FWD_BITS-1:0]  west_control;
  logic [127:0]         west_data;
  logic [FWD_BITS-1:0]  east_control;
  logic [127:0]         east_data;
  logic [BACK_BITS-1:0] east_back;
  logic [BACK_BITS-1:0] west_back;

  ags_ring_rx u_ring_rx (
    .clk              (clk),
    .rst_n            (rst_copy_n[WEST]),
    .scan_en          (scan_en),
    .port_rst_n       (west_port_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_head     (ring_in_head),
    .ring_in_data     (ring_in_data),
    .ring_in_tx_up    (ring_in_tx_up),
    .ring_in_credit   (ring_in_credit),
    .ring_in_rx_up    (ring_in_rx_up),
    .tx_up_seen       (tx_up_seen),
    .claims_open      (claims_open),
    .buffer_free      (buffer_free),
    .claim            (claim),
    .claim_src        (claim_src),
    .claim_half       (claim_half),
    .block_stored     (block_stored),
    .block_release    (block_release),
    .write_valid      (remote_write),
    .write_word       (remote_write_word),
    .write_data       (remote_write_data),
    .forward_control  (west_control),
    .forward_data     (west_data),
    .tx_credit_return (west_back[BACK_CREDIT]),
    .slot_freed       (west_back[BACK_SLOT_FREED]),
    .slot_lost_ready  (west_back[BACK_LOST_READY +: 2]),
    .cut_event        (core_events[1]),
    .unexpected_event (core_events[2]),
    .cut_count        (cut_count)
  );

  // Forwarder across the strip
  ags_forwarder #(
    .STAGES (2)
  ) u_forwarder (
    .clk          (clk),
    .rst_n        (rst_copy_n[MIDDLE]),
    .scan_en      (scan_en),
    .west_control (west_control),
    .west_data    (west_data),
    .east_control (east_control),
    .east_data    (east_data),
    .east_back    (east_back),
    .west_back    (west_back)
  );

  // STATS merge and ring transmitter at the east edge
  logic         stats_ready;
  logic [31:0]  stats_header;
  logic [127:0] stats_flit;
  logic         stats_declared_lost;
  logic [1:0]   stats_lost_ready;
  logic [2:0]   stats_index;
  logic         stats_done;
  logic [8:0]   cs_valid_chain;
  logic [8:0][63:0] cs_data_chain;

  ags_stats_merge u_stats_merge (
    .clk             (clk),
    .rst_n           (rst_copy_n[EAST]),
    .scan_en         (scan_en),
    .forward_control (east_control),
    .forward_data    (east_data),
    .chain_valid     (cs_valid_chain[8]),
    .chain_data      (cs_data_chain[8]),
    .send_index      (stats_index),
    .send_done       (stats_done),
    .ready           (stats_ready),
    .header          (stats_header),
    .flit            (stats_flit),
    .declared_lost   (stats_declared_lost),
    .lost_ready      (stats_lost_ready)
  );

  ags_ring_tx u_ring_tx (
    .clk                 (clk),
    .rst_n               (rst_copy_n[EAST]),
    .scan_en             (scan_en),
    .port_rst_n          (east_port_n),
    .forward_control     (east_control),
    .forward_data        (east_data),
    .back                (east_back),
    .stats_ready         (stats_ready),
    .stats_header        (stats_header),
    .stats_flit          (stats_flit),
    .stats_declared_lost (stats_declared_lost),
    .stats_lost_ready    (stats_lost_ready),
    .stats_index         (stats_index),
    .stats_done          (stats_done),
    .ring_out_valid      (ring_out_valid),
    .ring_out_head       (ring_out_head),
    .ring_out_data       (ring_out_data),
    .ring_out_tx_up      (ring_out_tx_up),
    .ring_out_credit     (ring_out_credit),
    .ring_out_rx_up      (ring_out_rx_up),
    .rx_up_seen          (rx_up_seen),
    .lost_event          (core_events[3])
  );

  // Tile 0 takes no column pairs from the west
  assign cs_valid_chain[0] = 1'b0;
  assign cs_data_chain[0] = 64'd0;

  // Sequencer and remote buffer at the west end
  logic [31:0] scale;
  logic [15:0] block_count;
  logic        read_valid;
  logic        read_buffer;
  logic        read_bank;
  logic        read_half;
  logic [7:0]  read_address;
  logic        config_beat;
  logic [6:0]  beat_control;
  logic        feed_enable;
  logic        feeds_primed;
  logic        feeds_idle;
  logic        stats_start;
  logic        stats_returned;

  ags_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_copy_n[WEST]),
    .scan_en              (scan_en),
    .start                (start),
    .own_id_setting       (own_id_setting),
    .scale_setting        (scale_setting),
    .block_count_setting  (block_count_setting),
    .busy                 (busy),
    .start_rejected_event (core_events[0]),
    .scale                (scale),
    .block_count          (block_count),
    .blocks_done          (blocks_done),
    .claims_open          (claims_open),
    .buffer_free          (buffer_free),
    .fill_buffer          (fill_buffer),
    .claim                (claim),
    .claim_src            (claim_src),
    .claim_half           (claim_half),
    .block_stored         (block_stored),
    .block_release        (block_release),
    .read_valid           (read_valid),
    .read_buffer          (read_buffer),
    .read_bank            (read_bank),
    .read_half            (read_half),
    .read_address         (read_address),
    .config_beat          (config_beat),
    .beat_control         (beat_control),
    .feed_enable          (feed_enable),
    .feeds_primed         (feeds_primed),
    .stats_start          (stats_start),
    .stats_done           (stats_returned)
  );

  logic [3:0]        remote_ce;
  logic [3:0]        remote_we;
  logic [3:0][7:0]   remote_address;
  logic [127:0]      remote_wdata;
  logic [3:0][127:0] remote_rdata;
  logic [8:0]        rc_valid_chain;
  logic [8:0][6:0]   rc_ctl_chain;
  logic [8:0][RC_W-1:0] rc_data_chain;

  // Tile 7's chunk output ends the stream
  /* verilator lint_off UNUSEDSIGNAL */
  logic              rc_east_valid;
  logic [6:0]        rc_east_ctl;
  logic [RC_W-1:0]   rc_east_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rc_east_valid = rc_valid_chain[8];
  assign rc_east_ctl = rc_ctl_chain[8];
  assign rc_east_data = rc_data_chain[8];

  ags_remote_buffer #(
    .LANES (LANES)
  ) u_remote_buffer (
    .clk             (clk),
    .rst_n           (rst_copy_n[WEST]),
    .scan_en         (scan_en),
    .write_valid     (remote_write),
    .write_buffer    (fill_buffer),
    .write_word      (remote_write_word),
    .write_data      (remote_write_data),
    .block_stored    (block_stored),
    .read_valid      (read_valid),
    .read_buffer     (read_buffer),
    .read_bank       (read_bank),
    .read_half       (read_half),
    .read_address    (read_address),
    .config_beat     (config_beat),
    .beat_control    (beat_control),
    .scale           (scale),
    .sram_ce         (remote_ce),
    .sram_we         (remote_we),
    .sram_address    (remote_address),
    .sram_wdata      (remote_wdata),
    .sram_rdata      (remote_rdata),
    .rc_valid        (rc_valid_chain[0]),
    .rc_ctl          (rc_ctl_chain[0]),
    .rc_data         (rc_data_chain[0]),
    .nonfinite_event (core_events[5])
  );

  // Local store, feed engines and load port
  logic [3:0]        local_ce;
  logic [3:0]        local_we;
  logic [3:0][7:0]   local_address;
  logic [3:0][127:0] local_wdata;
  logic [3:0][127:0] local_rdata;
  logic [3:0]        feed_read_valid;
  logic [3:0][7:0]   feed_read_address;
  logic [3:0]        feed_primed;
  logic [3:0]        feed_idle;
  logic [7:0]        feed_valid;
  logic [3:0][127:0] feed_data;
  logic [7:0]        feed_take;
  logic [3:0]        load_write;
  logic [7:0]        load_address;
  logic [127:0]      load_data_word;

  ags_load_port u_load_port (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_ready      (load_ready),
    .busy            (busy),
    .start           (start),
    .feeds_idle      (feeds_idle),
    .write           (load_write),
    .write_address   (load_address),
    .write_data      (load_data_word),
    .load_count      (load_count),
    .nonfinite_event (core_events[4])
  );

  // Carry the feed enable and the pass's block count one stage toward the engines, mid-row
  logic        feed_enable_middle;
  logic [15:0] block_count_middle;

  always_ff @(posedge clk) begin
    if (!rst_copy_n[MIDDLE]) begin
      feed_enable_middle <= 1'b0;
    end else begin
      feed_enable_middle <= feed_enable;
    end
  end

  always_ff @(posedge clk) begin
    block_count_middle <= block_count;
  end

  // Collect the engines' status where it is used
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      feeds_primed <= 1'b0;
      feeds_idle <= 1'b1;
    end else begin
      feeds_primed <= &feed_primed;
      feeds_idle <= &feed_idle;
    end
  end

  ags_feed_engine #(
    .LANES (LANES)
  ) u_feed_engine_0 (
    .clk          (clk),
    .rst_n        (region_rst_n[0]),
    .scan_en      (scan_en),
    .enable       (feed_enable_middle),
    .block_count  (block_count_middle),
    .take         (feed_take[1:0]),
    .read_valid   (feed_read_valid[0]),
    .read_address (feed_read_address[0]),
    .read_data    (local_rdata[0]),
    .feed_valid   (feed_valid[1:0]),
    .feed_data    (feed_data[0]),
    .primed       (feed_primed[0]),
    .idle         (feed_idle[0])
  );

  ags_local_store u_local_store_0 (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .load_write   (load_write[0]),
    .load_address (load_address),
    .load_data    (load_data_word),
    .read_valid   (feed_read_valid[0]),
    .read_address (feed_read_address[0]),
    .sram_ce      (local_ce[0]),
    .sram_we      (local_we[0]),
    .sram_address (local_address[0]),
    .sram_wdata   (local_wdata[0])
  );

  ags_feed_engine #(
    .LANES (LANES)
  ) u_feed_engine_1 (
    .clk          (clk),
    .rst_n        (region_rst_n[1]),
    .scan_en      (scan_en),
    .enable       (feed_enable_middle),
    .block_count  (block_count_middle),
    .take         (feed_take[3:2]),
    .read_valid   (feed_read_valid[1]),
    .read_address (feed_read_address[1]),
    .read_data    (local_rdata[1]),
    .feed_valid   (feed_valid[3:2]),
    .feed_data    (feed_data[1]),
    .primed       (feed_primed[1]),
    .idle         (feed_idle[1])
  );

  ags_local_store u_local_store_1 (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .load_write   (load_write[1]),
    .load_address (load_address),
    .load_data    (load_data_word),
    .read_valid   (feed_read_valid[1]),
    .read_address (feed_read_address[1]),
    .sram_ce      (local_ce[1]),
    .sram_we      (local_we[1]),
    .sram_address (local_address[1]),
    .sram_wdata   (local_wdata[1])
  );

  ags_feed_engine #(
    .LANES (LANES)
  ) u_feed_engine_2 (
    .clk          (clk),
    .rst_n        (region_rst_n[2]),
    .scan_en      (scan_en),
    .enable       (feed_enable_middle),
    .block_count  (block_count_middle),
    .take         (feed_take[5:4]),
    .read_valid   (feed_read_valid[2]),
    .read_address (feed_read_address[2]),
    .read_data    (local_rdata[2]),
    .feed_valid   (feed_valid[5:4]),
    .feed_data    (feed_data[2]),
    .primed       (feed_primed[2]),
    .idle         (feed_idle[2])
  );

  ags_local_store u_local_store_2 (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .load_write   (load_write[2]),
    .load_address (load_address),
    .load_data    (load_data_word),
    .read_valid   (feed_read_valid[2]),
    .read_address (feed_read_address[2]),
    .sram_ce      (local_ce[2]),
    .sram_we      (local_we[2]),
    .sram_address (local_address[2]),
    .sram_wdata   (local_wdata[2])
  );

  ags_feed_engine #(
    .LANES (LANES)
  ) u_feed_engine_3 (
    .clk          (clk),
    .rst_n        (region_rst_n[3]),
    .scan_en      (scan_en),
    .enable       (feed_enable_middle),
    .block_count  (block_count_middle),
    .take         (feed_take[7:6]),
    .read_valid   (feed_read_valid[3]),
    .read_address (feed_read_address[3]),
    .read_data    (local_rdata[3]),
    .feed_valid   (feed_valid[7:6]),
    .feed_data    (feed_data[3]),
    .primed       (feed_primed[3]),
    .idle         (feed_idle[3])
  );

  ags_local_store u_local_store_3 (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .load_write   (load_write[3]),
    .load_address (load_address),
    .load_data    (load_data_word),
    .read_valid   (feed_read_valid[3]),
    .read_address (feed_read_address[3]),
    .sram_ce      (local_ce[3]),
    .sram_we      (local_we[3]),
    .sram_address (local_address[3]),
    .sram_wdata   (local_wdata[3])
  );

  // SRAMs
  ags_sram u_remote_sram_0 (
    .clk   (clk),
    .ce    (remote_ce[0]),
    .we    (remote_we[0]),
    .addr  (remote_address[0]),
    .wdata (remote_wdata),
    .rdata (remote_rdata[0])
  );

  ags_sram u_remote_sram_1 (
    .clk   (clk),
    .ce    (remote_ce[1]),
    .we    (remote_we[1]),
    .addr  (remote_address[1]),
    .wdata (remote_wdata),
    .rdata (remote_rdata[1])
  );

  ags_sram u_remote_sram_2 (
    .clk   (clk),
    .ce    (remote_ce[2]),
    .we    (remote_we[2]),
    .addr  (remote_address[2]),
    .wdata (remote_wdata),
    .rdata (remote_rdata[2])
  );

  ags_sram u_remote_sram_3 (
    .clk   (clk),
    .ce    (remote_ce[3]),
    .we    (remote_we[3]),
    .addr  (remote_address[3]),
    .wdata (remote_wdata),
    .rdata (remote_rdata[3])
  );

  ags_sram u_local_sram_0 (
    .clk   (clk),
    .ce    (local_ce[0]),
    .we    (local_we[0]),
    .addr  (local_address[0]),
    .wdata (local_wdata[0]),
    .rdata (local_rdata[0])
  );

  ags_sram u_local_sram_1 (
    .clk   (clk),
    .ce    (local_ce[1]),
    .we    (local_we[1]),
    .addr  (local_address[1]),
    .wdata (local_wdata[1]),
    .rdata (local_rdata[1])
  );

  ags_sram u_local_sram_2 (
    .clk   (clk),
    .ce    (local_ce[2]),
    .we    (local_we[2]),
    .addr  (local_address[2]),
    .wdata (local_wdata[2]),
    .rdata (local_rdata[2])
  );

  ags_sram u_local_sram_3 (
    .clk   (clk),
    .ce    (local_ce[3]),
    .we    (local_we[3]),
    .addr  (local_address[3]),
    .wdata (local_wdata[3]),
    .rdata (local_rdata[3])
  );

  // Row statistics return
  logic [7:0]       rs_req;
  logic [7:0]       rs_valid;
  logic [7:0]       rs_ready;
  logic [7:0][63:0] rs_data;

  ags_stats_return u_stats_return (
    .clk        (clk),
    .rst_n      (rst_copy_n[CENTRE]),
    .scan_en    (scan_en),
    .port_rst_n (core_port_n),
    .start      (stats_start),
    .done       (stats_returned),
    .rs_req     (rs_req),
    .rs_ready   (rs_ready),
    .rs_valid   (rs_valid),
    .rs_data    (rs_data),
    .stat_valid (stat_valid),
    .stat_last  (stat_last),
    .stat_data  (stat_data),
    .stat_ready (stat_ready)
  );

  // Tiles, west to east
  ags_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0]),
    .tile_index   (3'd0),
    .pt_in_data   (pt_chain[0]),
    .pt_out_data  (pt_chain[1]),
    .rc_in_valid  (rc_valid_chain[0]),
    .rc_in_ctl    (rc_ctl_chain[0]),
    .rc_in_data   (rc_data_chain[0]),
    .rc_out_valid (rc_valid_chain[1]),
    .rc_out_ctl   (rc_ctl_chain[1]),
    .rc_out_data  (rc_data_chain[1]),
    .cs_in_valid  (cs_valid_chain[0]),
    .cs_in_data   (cs_data_chain[0]),
    .cs_out_valid (cs_valid_chain[1]),
    .cs_out_data  (cs_data_chain[1]),
    .feed_valid   (feed_valid[0]),
    .feed_data    (feed_data[0]),
    .feed_take    (feed_take[0]),
    .rs_req       (rs_req[0]),
    .rs_valid     (rs_valid[0]),
    .rs_ready     (rs_ready[0]),
    .rs_data      (rs_data[0])
  );

  ags_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1]),
    .tile_index   (3'd1),
    .pt_in_data   (pt_chain[1]),
    .pt_out_data  (pt_chain[2]),
    .rc_in_valid  (rc_valid_chain[1]),
    .rc_in_ctl    (rc_ctl_chain[1]),
    .rc_in_data   (rc_data_chain[1]),
    .rc_out_valid (rc_valid_chain[2]),
    .rc_out_ctl   (rc_ctl_chain[2]),
    .rc_out_data  (rc_data_chain[2]),
    .cs_in_valid  (cs_valid_chain[1]),
    .cs_in_data   (cs_data_chain[1]),
    .cs_out_valid (cs_valid_chain[2]),
    .cs_out_data  (cs_data_chain[2]),
    .feed_valid   (feed_valid[1]),
    .feed_data    (feed_data[0]),
    .feed_take    (feed_take[1]),
    .rs_req       (rs_req[1]),
    .rs_valid     (rs_valid[1]),
    .rs_ready     (rs_ready[1]),
    .rs_data      (rs_data[1])
  );

  ags_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2]),
    .tile_index   (3'd2),
    .pt_in_data   (pt_chain[2]),
    .pt_out_data  (pt_chain[3]),
    .rc_in_valid  (rc_valid_chain[2]),
    .rc_in_ctl    (rc_ctl_chain[2]),
    .rc_in_data   (rc_data_chain[2]),
    .rc_out_valid (rc_valid_chain[3]),
    .rc_out_ctl   (rc_ctl_chain[3]),
    .rc_out_data  (rc_data_chain[3]),
    .cs_in_valid  (cs_valid_chain[2]),
    .cs_in_data   (cs_data_chain[2]),
    .cs_out_valid (cs_valid_chain[3]),
    .cs_out_data  (cs_data_chain[3]),
    .feed_valid   (feed_valid[2]),
    .feed_data    (feed_data[1]),
    .feed_take    (feed_take[2]),
    .rs_req       (rs_req[2]),
    .rs_valid     (rs_valid[2]),
    .rs_ready     (rs_ready[2]),
    .rs_data      (rs_data[2])
  );

  ags_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .tile_index   (3'd3),
    .pt_in_data   (pt_chain[3]),
    .pt_out_data  (pt_chain[4]),
    .rc_in_valid  (rc_valid_chain[3]),
    .rc_in_ctl    (rc_ctl_chain[3]),
    .rc_in_data   (rc_data_chain[3]),
    .rc_out_valid (rc_valid_chain[4]),
    .rc_out_ctl   (rc_ctl_chain[4]),
    .rc_out_data  (rc_data_chain[4]),
    .cs_in_valid  (cs_valid_chain[3]),
    .cs_in_data   (cs_data_chain[3]),
    .cs_out_valid (cs_valid_chain[4]),
    .cs_out_data  (cs_data_chain[4]),
    .feed_valid   (feed_valid[3]),
    .feed_data    (feed_data[1]),
    .feed_take    (feed_take[3]),
    .rs_req       (rs_req[3]),
    .rs_valid     (rs_valid[3]),
    .rs_ready     (rs_ready[3]),
    .rs_data      (rs_data[3])
  );

  ags_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4]),
    .tile_index   (3'd4),
    .pt_in_data   (pt_chain[4]),
    .pt_out_data  (pt_chain[5]),
    .rc_in_valid  (rc_valid_chain[4]),
    .rc_in_ctl    (rc_ctl_chain[4]),
    .rc_in_data   (rc_data_chain[4]),
    .rc_out_valid (rc_valid_chain[5]),
    .rc_out_ctl   (rc_ctl_chain[5]),
    .rc_out_data  (rc_data_chain[5]),
    .cs_in_valid  (cs_valid_chain[4]),
    .cs_in_data   (cs_data_chain[4]),
    .cs_out_valid (cs_valid_chain[5]),
    .cs_out_data  (cs_data_chain[5]),
    .feed_valid   (feed_valid[4]),
    .feed_data    (feed_data[2]),
    .feed_take    (feed_take[4]),
    .rs_req       (rs_req[4]),
    .rs_valid     (rs_valid[4]),
    .rs_ready     (rs_ready[4]),
    .rs_data      (rs_data[4])
  );

  ags_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5]),
    .tile_index   (3'd5),
    .pt_in_data   (pt_chain[5]),
    .pt_out_data  (pt_chain[6]),
    .rc_in_valid  (rc_valid_chain[5]),
    .rc_in_ctl    (rc_ctl_chain[5]),
    .rc_in_data   (rc_data_chain[5]),
    .rc_out_valid (rc_valid_chain[6]),
    .rc_out_ctl   (rc_ctl_chain[6]),
    .rc_out_data  (rc_data_chain[6]),
    .cs_in_valid  (cs_valid_chain[5]),
    .cs_in_data   (cs_data_chain[5]),
    .cs_out_valid (cs_valid_chain[6]),
    .cs_out_data  (cs_data_chain[6]),
    .feed_valid   (feed_valid[5]),
    .feed_data    (feed_data[2]),
    .feed_take    (feed_take[5]),
    .rs_req       (rs_req[5]),
    .rs_valid     (rs_valid[5]),
    .rs_ready     (rs_ready[5]),
    .rs_data      (rs_data[5])
  );

  ags_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (scan_out[6]),
    .tile_index   (3'd6),
    .pt_in_data   (pt_chain[6]),
    .pt_out_data  (pt_chain[7]),
    .rc_in_valid  (rc_valid_chain[6]),
    .rc_in_ctl    (rc_ctl_chain[6]),
    .rc_in_data   (rc_data_chain[6]),
    .rc_out_valid (rc_valid_chain[7]),
    .rc_out_ctl   (rc_ctl_chain[7]),
    .rc_out_data  (rc_data_chain[7]),
    .cs_in_valid  (cs_valid_chain[6]),
    .cs_in_data   (cs_data_chain[6]),
    .cs_out_valid (cs_valid_chain[7]),
    .cs_out_data  (cs_data_chain[7]),
    .feed_valid   (feed_valid[6]),
    .feed_data    (feed_data[3]),
    .feed_take    (feed_take[6]),
    .rs_req       (rs_req[6]),
    .rs_valid     (rs_valid[6]),
    .rs_ready     (rs_ready[6]),
    .rs_data      (rs_data[6])
  );

  ags_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (scan_out[7]),
    .tile_index   (3'd7),
    .pt_in_data   (pt_chain[7]),
    .pt_out_data  (pt_chain[8]),
    .rc_in_valid  (rc_valid_chain[7]),
    .rc_in_ctl    (rc_ctl_chain[7]),
    .rc_in_data   (rc_data_chain[7]),
    .rc_out_valid (rc_valid_chain[8]),
    .rc_out_ctl   (rc_ctl_chain[8]),
    .rc_out_data  (rc_data_chain[8]),
    .cs_in_valid  (cs_valid_chain[7]),
    .cs_in_data   (cs_data_chain[7]),
    .cs_out_valid (cs_valid_chain[8]),
    .cs_out_data  (cs_data_chain[8]),
    .feed_valid   (feed_valid[7]),
    .feed_data    (feed_data[3]),
    .feed_take    (feed_take[7]),
    .rs_req       (rs_req[7]),
    .rs_valid     (rs_valid[7]),
    .rs_ready     (rs_ready[7]),
    .rs_data      (rs_data[7])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[9:8] = 2'b00;

endmodule
