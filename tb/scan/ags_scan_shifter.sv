// Scan shift driver and recorder
`timescale 1ns/1ps

module ags_scan_shifter #(
    parameter int CHAINS = 1,
    parameter int DEPTH = 65536,
    parameter realtime PERIOD = 10ns
) (
    output logic clk,
    output logic [CHAINS-1:0] scan_in,
    input wire [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] pattern [DEPTH];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  initial begin
    clk = 1'b0;
    scan_in = '0;

    // Read the run's settings
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "shift: +pattern=FILE, +trace=FILE and +cycles=N are required");
    if (cycles < 1 || cycles > DEPTH)
      $fatal(1, "shift: %0d cycles, the bench holds 1 to %0d", cycles, DEPTH);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "shift: cannot write %s", trace_file);
    $display("shift: %0d cycles, %0d chains", cycles, CHAINS);

    // Sample the outputs in the low phase, then present the next input bits
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if ((cycle + 1) % 2000 == 0)
        $display("shift: cycle %0d of %0d", cycle + 1, cycles);
    end

    $fclose(trace);
    $display("shift: done after %0d cycles", cycles);
    $finish;
  end

endmodule
