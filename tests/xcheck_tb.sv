// ============================================================================
// xcheck_tb.sv: control outputs known after both resets
// ============================================================================

`timescale 1ns / 1fs

module xcheck_tb;

  localparam real    CORE_PERIOD         = 0.678168;
  localparam real    FABRIC_PERIOD       = 2.5;
  localparam real    RESET_TIME          = 24.0;
  localparam integer CORE_RESET_CYCLES   = 36;
  localparam integer FABRIC_RESET_CYCLES = 10;
  localparam integer CORE_RUN_CYCLES     = 2000;
  localparam integer WAIT_LIMIT          = 200;
  localparam integer OUTPUTS             = 7;

  // The two clocks are asynchronous, so the fabric clock starts off the
  // core clock's edges and rst_core_n is released between core edges. The
  // phase puts the tenth rising fabric edge just past 24 ns.
  localparam real    FABRIC_PHASE        = 0.363;
  localparam real    RELEASE_OFFSET      = 0.211;

  reg          clk_core;
  reg          hclk;
  reg          rst_core_n;
  reg          hresetn;
  reg          hsel;
  reg  [11:0]  haddr;
  reg  [1:0]   htrans;
  reg          hwrite;
  reg  [2:0]   hsize;
  reg  [31:0]  hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire         irq;
  reg          cap_valid;
  reg  [63:0]  cap_data;
  wire         coef_valid;
  wire [2:0]   coef_beat;
  wire [143:0] coef_data;
  wire         coef_commit;
  wire [23:0]  scan_out;

  // One slave on the bus
  assign hready = hreadyout;

  dpd_adapter u_dut (
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .coef_valid    (coef_valid),
    .coef_beat     (coef_beat),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit),
    .tdd_tx_strobe (1'b0),
    .tdd_rx_strobe (1'b0),
    .temp_code     (12'h800),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Control outputs, sampled at both edges of both clocks
  // ==========================================================================

  string       names [OUTPUTS] = '{"coef_valid", "coef_commit", "coef_beat", "hreadyout",
                                   "hresp", "irq", "scan_out"};
  wire [OUTPUTS-1:0] unknown;
  integer      samples [OUTPUTS];
  integer      misses [OUTPUTS];
  realtime     last_unknown [OUTPUTS];
  reg          seen_unknown [OUTPUTS];
  reg          checking;
  realtime     check_start;

  assign unknown = {$isunknown(scan_out), $isunknown(irq), $isunknown(hresp), $isunknown(hreadyout),
                    $isunknown(coef_beat), $isunknown(coef_commit), $isunknown(coef_valid)};

  task automatic sample(input string edge_name);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        last_unknown[index] = $realtime;
        seen_unknown[index] = 1'b1;
      end
      if (checking) begin
        samples[index]++;
        if (unknown[index]) begin
          misses[index]++;
          if (misses[index] <= 5) begin
            $display("xcheck unknown %s at %.3f ns, %s", names[index], $realtime, edge_name);
          end
        end
      end
    end
  endtask

  always @(posedge clk_core) sample("clk_core rising");
  always @(negedge clk_core) sample("clk_core falling");
  always @(posedge hclk) sample("hclk rising");
  always @(negedge hclk) sample("hclk falling");

  // ==========================================================================
  // Register bus reads
  // ==========================================================================

  // Address and data lines are unknown whenever no transfer drives them.
  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 'x;
    hwrite = 1'bx;
    hsize  = 'x;
    hwdata = 'x;
  endtask

  // Address phase in the cycle after the call, then the data phase up to
  // the edge at which hreadyout is high
  task automatic read_word(input [11:0] address);
    integer waited;
    @(posedge hclk);
    #0.1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(posedge hclk);
    #0.1;
    bus_idle();
    waited = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(negedge hclk);
    end
    if (waited >= WAIT_LIMIT) begin
      $display("xcheck read 0x%03h timeout after %0d cycles", address, waited);
    end else begin
      $display("xcheck read 0x%03h %s data %h after %0d cycles", address,
               hresp === 1'b0 ? "OKAY" : (hresp === 1'b1 ? "ERROR" : "UNKNOWN"), hrdata, waited + 1);
    end
  endtask

  // ==========================================================================
  // Resets from an unknown start, then reads
  // ==========================================================================

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      misses[index] = 0;
      last_unknown[index] = 0.0;
      seen_unknown[index] = 1'b0;
    end
    checking = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    cap_valid = 1'b0;
    cap_data = 'x;
    bus_idle();
  end

  // Core reset: 36 core cycles and 24 ns, released between edges
  realtime core_release;
  integer  core_edges;

  initial begin
    core_edges = 0;
    while (core_edges < CORE_RESET_CYCLES || $realtime < RESET_TIME) begin
      @(posedge clk_core);
      core_edges++;
    end
    #(RELEASE_OFFSET);
    rst_core_n = 1'b1;
    core_release = $realtime;
  end

  // Fabric reset: 10 fabric cycles and 24 ns, released after an edge as the
  // bus does
  realtime fabric_release;
  integer  fabric_edges;

  initial begin
    fabric_edges = 0;
    while (fabric_edges < FABRIC_RESET_CYCLES || $realtime < RESET_TIME) begin
      @(posedge hclk);
      fabric_edges++;
    end
    #0.1;
    hresetn = 1'b1;
    fabric_release = $realtime;
  end

  // Each reset has acted once it has been held for its minimum length.
  initial begin
    wait (rst_core_n === 1'b1 && hresetn === 1'b1);
    $display("xcheck reset rst_core_n %.3f ns %0d edges hresetn %.3f ns %0d edges",
             core_release, core_edges, fabric_release, fabric_edges);
  end

  initial begin
    wait (rst_core_n === 1'b1 || hresetn === 1'b1);
    checking = 1'b1;
    check_start = $realtime;
  end

  initial begin
    wait (hresetn === 1'b1);
    read_word(12'h000);
    repeat (40) @(posedge hclk);
    read_word(12'h000);
    read_word(12'h014);
    repeat (CORE_RUN_CYCLES) @(posedge clk_core);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen_unknown[index]) begin
        $display("xcheck output %s samples %0d unknown %0d last_unknown %.3f ns", names[index],
                 samples[index], misses[index], last_unknown[index]);
      end else begin
        $display("xcheck output %s samples %0d unknown %0d last_unknown never", names[index],
                 samples[index], misses[index]);
      end
    end
    $display("xcheck done checked from %.3f ns to %.3f ns", check_start, $realtime);
    $finish;
  end

endmodule
