// ============================================================================
// dpd_ahb_checker.sv: AHB-Lite response protocol assertions
// ============================================================================

`timescale 1ns/1ps

module dpd_ahb_checker (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        enable,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int WAIT_LIMIT = 300;

  int   error_count;
  int   error_responses;
  int   okay_responses;
  logic data_phase;
  logic data_phase_bad;
  int   data_phase_cycles;
  logic error_first;
  logic [11:0] data_phase_addr;

  initial begin
    error_count       = 0;
    error_responses   = 0;
    okay_responses    = 0;
    data_phase        = 1'b0;
    data_phase_bad    = 1'b0;
    data_phase_cycles = 0;
    error_first       = 1'b0;
    data_phase_addr   = 12'h000;
  end

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 20) begin
      $display("CHECK FAILED at %0.3f ns [ahb protocol]: %s", $realtime, message);
    end
  endtask

  // Every value below is the one driven in the cycle that ends at this edge.
  always @(posedge hclk) begin
    if (!hresetn || !enable) begin
      data_phase        = 1'b0;
      data_phase_bad    = 1'b0;
      data_phase_cycles = 0;
      error_first       = 1'b0;
    end else begin

      // Two-cycle ERROR shape
      if (error_first) begin
        assert (hresp && hreadyout)
          else fail($sformatf("ERROR to 0x%03h: second cycle has hresp %0d hreadyout %0d, expected 1 1",
                              data_phase_addr, hresp, hreadyout));
      end
      if (hresp && hreadyout) begin
        assert (error_first)
          else fail("hresp high with hreadyout high without a first ERROR cycle");
      end

      // No response outside a data phase
      if (!data_phase) begin
        assert (hreadyout && !hresp)
          else fail($sformatf("hreadyout %0d hresp %0d outside a data phase, expected a zero-wait OKAY",
                              hreadyout, hresp));
      end

      // Word size and alignment errors start at once
      if (data_phase && data_phase_bad && data_phase_cycles == 0) begin
        assert (hresp && !hreadyout)
          else fail($sformatf("transfer to 0x%03h with a bad size or alignment not answered by ERROR in its first cycle",
                              data_phase_addr));
      end

      // Wait limit
      if (data_phase) begin
        data_phase_cycles = data_phase_cycles + 1;
        assert (data_phase_cycles != WAIT_LIMIT + 1)
          else fail($sformatf("data phase of 0x%03h longer than %0d cycles", data_phase_addr, WAIT_LIMIT));
      end

      // Outcome counts
      if (data_phase && hreadyout) begin
        if (hresp) begin
          error_responses = error_responses + 1;
        end else begin
          okay_responses = okay_responses + 1;
        end
      end

      error_first = hresp && !hreadyout;

      // Address phase taken at this edge
      if (hready) begin
        data_phase        = hsel && htrans[1];
        data_phase_bad    = hsize != 3'd2 || haddr[1:0] != 2'b00;
        data_phase_addr   = haddr;
        data_phase_cycles = 0;
      end
    end
  end

endmodule
