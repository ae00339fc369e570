// Local SRAM port
module ags_local_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_write,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,
  input  logic         read_valid,
  input  logic [7:0]   read_address,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_wdata
);

  // Port registers beside the SRAM; a load never meets a feed read. A write that the load port
  // presents on the edge on which a reset acts comes from a beat taken before it, so it still
  // reaches the SRAM, whose rows the reset keeps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= load_write;
      sram_we <= load_write;
    end else begin
      sram_ce <= load_write || read_valid;
      sram_we <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      sram_address <= load_address;
    end else if (read_valid) begin
      sram_address <= read_address;
    end
  end

  logic write_clk;

  ags_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_wdata <= load_data;
  end

  // Judge the hazards only after eight reset cycles in a row, longer than the reset pipeline,
  // because a random start state and its random reset stages can break them before that
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && !checks_armed) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else if (rst_n && !checks_armed) begin
      reset_cycles <= 4'd0;
    end
  end

  assign checks_armed = reset_cycles[3];

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(load_write && read_valid))
        else $error("local store: load write meets a feed read");
    end
  end

endmodule
