// ============================================================================
// scan_shift_tb.sv: scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS    = 24;
  localparam integer MAX_DEPTH = 65536;

  reg                clock;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg  [CHAINS-1:0]  pattern [0:MAX_DEPTH-1];
  reg  [1023:0]      pattern_file;
  integer            cycles;
  integer            cycle;

  // The level's netlist in shift mode, in a wrapper that the check writes.
  // The tile drives the low three bits of scan_out and the wrapper ties the
  // rest low.
  scan_shift_dut u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock ports from one source at 10 ns
  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // Inputs change and outputs are read at the falling edge, half a cycle
  // away from every capture.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)) begin
      $fatal(1, "scan_shift_tb needs +cycles=N and +patterns=FILE");
    end
    if (cycles < 1 || cycles > MAX_DEPTH) begin
      $fatal(1, "scan_shift_tb: +cycles=%0d is out of range", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];

    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clock);
      $display("shift %0d %b", cycle, scan_out);
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
    end

    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
