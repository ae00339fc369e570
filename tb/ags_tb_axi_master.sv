// AXI4-Lite master

module ags_tb_axi_master
  import ags_tb_pkg::*;
(
  input  logic        clk,
  input  logic        edge_next,
  input  logic        edge_last,
  input  logic        reset_n,
  output logic        awvalid,
  output logic [11:0] awaddr,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [11:0] araddr,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready
);

  int response_stall_percent = 0;
  longint edges = 0;
  longint aw_edge = -1;
  longint w_edge = -1;
  longint ar_edge = -1;
  int addresses_open = 0;
  int data_open = 0;
  int reads_open = 0;
  int writes_done = 0;
  int reads_done = 0;
  longint reset_start = 0;
  bit in_reset = 1'b0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  // valids offered through an AXI reset, which the slave must not take
  bit offer_in_reset = 1'b0;

  // last sample of the slave's outputs
  logic [40:0] seen = '0;
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0] b_waiting_resp = '0;
  logic [33:0] r_waiting_beat = '0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic bit response_stall();
    if (response_stall_percent == 0)
      return 1'b0;
    return $urandom_range(99) < response_stall_percent;
  endfunction

  task automatic wait_sample();
    do @(negedge clk); while (!edge_next);
  endtask

  task automatic wait_launch();
    do @(negedge clk); while (!edge_last);
  endtask

  // AXI edges since the AXI reset was released, counted on the edges themselves
  int edges_released = 0;

  always @(posedge clk) begin
    if (!reset_n)
      edges_released = 0;
    else if (edge_next)
      edges_released++;
  end

  // Slave outputs move only on axi_clk edges, and hold a response until it is taken
  always @(negedge clk) begin
    logic [40:0] now;
    now = {awready, wready, arready, bvalid, bresp, rvalid, rdata, rresp};
    if (!edge_last && now != seen && reset_n && monitors_on)
      fail($sformatf("AXI outputs changed on a core edge that is no axi_clk edge (%h to %h)", seen, now));
    seen = now;

    if (!reset_n) begin
      if (!in_reset)
        reset_start = cycle;
      in_reset = 1'b1;
      addresses_open = 0;
      data_open = 0;
      reads_open = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      if (cycle - reset_start >= 4 && monitors_on && (awready || wready || arready || bvalid || rvalid))
        fail("AXI ready or response valid high during the AXI reset");
    end else begin
      in_reset = 1'b0;
      // two synchronizer stages and the ready register
      if (edges_released <= 2 && monitors_on && (awready || wready || arready))
        fail($sformatf("AXI ready high %0d axi_clk edges after the AXI reset's release, before its synchronizer could release it",
                       edges_released));
    end

    if (edge_next && reset_n) begin
      edges++;
      if (b_waiting && (!bvalid || bresp != b_waiting_resp))
        fail("bvalid or bresp changed before the response was taken");
      if (r_waiting && (!rvalid || {rdata, rresp} != r_waiting_beat))
        fail("rvalid, rdata or rresp changed before the response was taken");
      if (bvalid && (addresses_open == 0 || data_open == 0))
        fail("bvalid without a write taken");
      if (rvalid && reads_open == 0)
        fail("rvalid without a read taken");
      if (awvalid && awready) begin
        addresses_open++;
        aw_edge = edges;
      end
      if (wvalid && wready) begin
        data_open++;
        w_edge = edges;
      end
      if (arvalid && arready) begin
        reads_open++;
        ar_edge = edges;
      end
      if (bvalid && bready) begin
        addresses_open--;
        data_open--;
      end
      if (rvalid && rready)
        reads_open--;
      b_waiting = bvalid && !bready;
      b_waiting_resp = bresp;
      r_waiting = rvalid && !rready;
      r_waiting_beat = {rdata, rresp};
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       output logic [1:0] response, output bit aborted,
                       input int address_delay = 0, input int data_delay = 0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    bit address_now;
    bit data_now;
    int step = 0;
    aborted = 1'b0;
    response = 2'b11;
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    wait_launch();
    while (!response_done) begin
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      awvalid = !address_done && step >= address_delay;
      awaddr = address;
      wvalid = !data_done && step >= data_delay;
      wdata = value;
      wstrb = strobes;
      bready = address_done && data_done && !response_stall();
      wait_sample();
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      if (address_now)
        address_done = 1'b1;
      if (data_now)
        data_done = 1'b1;
      if (bready && bvalid) begin
        response = bresp;
        response_done = 1'b1;
        writes_done++;
      end
      step++;
      if (step > 2000) begin
        fail($sformatf("AXI write to %h not answered after 2000 AXI cycles", address));
        aborted = 1'b1;
        break;
      end
      wait_launch();
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_busy = 1'b0;
  endtask

  // Two writes whose data beats lead their addresses: the slave holds one write at a time, so it
  // must keep the second data beat waiting until the first write has its response
  task automatic write_data_ahead(input logic [11:0] addresses[2], input logic [31:0] values[2],
                                  input int address_delay, output logic [1:0] responses[2], output bit aborted);
    int data_done = 0;
    int address_done = 0;
    int responses_done = 0;
    int step = 0;
    aborted = 1'b0;
    responses = '{2'b11, 2'b11};
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    wait_launch();
    while (responses_done < 2) begin
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      wvalid = data_done < 2;
      wdata = values[data_done % 2];
      wstrb = 4'hF;
      awvalid = address_done < 2 && step >= address_delay;
      awaddr = addresses[address_done % 2];
      bready = 1'b1;
      wait_sample();
      if (wvalid && wready)
        data_done++;
      if (awvalid && awready)
        address_done++;
      if (bvalid) begin
        responses[responses_done] = bresp;
        responses_done++;
        writes_done++;
      end
      step++;
      if (step > 200) begin
        fail($sformatf("two writes with their data ahead not answered after 200 AXI cycles (%0d data, %0d addresses, %0d responses)",
                       data_done, address_done, responses_done));
        aborted = 1'b1;
        break;
      end
      wait_launch();
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                      output bit aborted);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int step = 0;
    aborted = 1'b0;
    value = '0;
    response = 2'b11;
    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    wait_launch();
    while (!response_done) begin
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      arvalid = !address_done;
      araddr = address;
      rready = address_done && !response_stall();
      wait_sample();
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      if (arvalid && arready)
        address_done = 1'b1;
      if (rready && rvalid) begin
        value = rdata;
        response = rresp;
        response_done = 1'b1;
        reads_done++;
      end
      step++;
      if (step > 2000) begin
        fail($sformatf("AXI read of %h not answered after 2000 AXI cycles", address));
        aborted = 1'b1;
        break;
      end
      wait_launch();
    end
    arvalid = 1'b0;
    rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // A write placed on the AXI edges: each channel after its delay in AXI cycles, the address and
  // strobes of an idle channel set to other values, and BREADY held low for response_hold AXI
  // cycles after the write is taken. With writes set to 2 the same write follows at once, offered
  // in the AXI cycle that starts on the first one's response handshake.
  task automatic write_placed(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input int address_delay, input int data_delay, input int response_hold,
                              input logic [11:0] idle_address, input logic [3:0] idle_strobes,
                              output logic [1:0] response, output bit aborted, input int writes = 1);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int done = 0;
    int held = 0;
    int step = 0;
    aborted = 1'b0;
    response = 2'b11;
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    wait_launch();
    while (done < writes) begin
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      awvalid = !address_done && step >= address_delay;
      awaddr = awvalid ? address : idle_address;
      wvalid = !data_done && step >= data_delay;
      wdata = wvalid ? value : ~value;
      wstrb = wvalid ? strobes : idle_strobes;
      bready = address_done && data_done && held >= response_hold;
      if (address_done && data_done)
        held++;
      wait_sample();
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      if (awvalid && awready)
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      if (bready && bvalid) begin
        if (done == 0 || bresp != RESP_OKAY)
          response = bresp;
        done++;
        writes_done++;
        address_done = 1'b0;
        data_done = 1'b0;
        held = 0;
        step = 0;
      end else begin
        step++;
      end
      if (step > 2000) begin
        fail($sformatf("placed AXI write to %h not answered after 2000 AXI cycles", address));
        aborted = 1'b1;
        break;
      end
      wait_launch();
    end
    awvalid = 1'b0;
    awaddr = idle_address;
    wvalid = 1'b0;
    wstrb = idle_strobes;
    bready = 1'b0;
    write_busy = 1'b0;
  endtask

  // A read whose response waits hold AXI cycles on RREADY low, with ARADDR at idle_address from the
  // cycle after the address is taken. RDATA must not move while RVALID waits.
  task automatic read_held(input logic [11:0] address, input logic [11:0] idle_address, input int hold,
                           output logic [31:0] value, output logic [1:0] response, output bit aborted);
    bit address_done = 1'b0;
    bit first_seen = 1'b0;
    logic [31:0] first_data = '0;
    int waited = 0;
    int step = 0;
    aborted = 1'b0;
    value = '0;
    response = 2'b11;
    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    wait_launch();
    forever begin
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      arvalid = !address_done;
      araddr = arvalid ? address : idle_address;
      rready = address_done && waited >= hold;
      wait_sample();
      if (!reset_n) begin
        aborted = 1'b1;
        break;
      end
      if (arvalid && arready)
        address_done = 1'b1;
      if (rvalid && !first_seen) begin
        first_seen = 1'b1;
        first_data = rdata;
      end else if (rvalid && rdata != first_data) begin
        fail($sformatf("RDATA moved from %h to %h while RVALID waited on RREADY, ARADDR %h", first_data, rdata, araddr));
      end
      if (rvalid)
        waited++;
      if (rready && rvalid) begin
        value = rdata;
        response = rresp;
        reads_done++;
        wait_launch();
        break;
      end
      step++;
      if (step > 2000) begin
        fail($sformatf("held AXI read of %h not answered after 2000 AXI cycles", address));
        aborted = 1'b1;
        break;
      end
      wait_launch();
    end
    arvalid = 1'b0;
    araddr = idle_address;
    rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // A write and a read offered while the AXI reset is asserted, for the given number of core cycles;
  // taken tells whether the slave took any channel
  task automatic offer_during_reset(input logic [11:0] address, input logic [3:0] strobes,
                                    input logic [11:0] read_address, input int cycles, output bit taken);
    taken = 1'b0;
    while (write_busy || read_busy)
      @(negedge clk);
    write_busy = 1'b1;
    read_busy = 1'b1;
    offer_in_reset = 1'b1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = '0;
    wstrb = strobes;
    arvalid = 1'b1;
    araddr = read_address;
    bready = 1'b1;
    rready = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      if (edge_next && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
        taken = 1'b1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    offer_in_reset = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // Abandon everything while the AXI domain is in reset
  always @(negedge clk) begin
    if (!reset_n && !offer_in_reset) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      arvalid = 1'b0;
      rready = 1'b0;
    end
  end

endmodule
