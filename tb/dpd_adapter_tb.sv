// ============================================================================
// dpd_adapter_tb.sv: self-checking top-level testbench of the adapter
// ============================================================================

`timescale 1ns/1ps

module dpd_adapter_tb;

  // Vectors of the cases, from the repository root, where runs start
  localparam string CASE_FOLDER = "tests/cases/";

  // ==========================================================================
  // Register map and reset values
  // ==========================================================================

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_CONFIG          = 12'h008;
  localparam logic [11:0] ADDR_P0              = 12'h00C;
  localparam logic [11:0] ADDR_CMD             = 12'h010;
  localparam logic [11:0] ADDR_STATUS          = 12'h014;
  localparam logic [11:0] ADDR_UPDATE_COUNT    = 12'h018;
  localparam logic [11:0] ADDR_OVERRUN_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_TURNAROUND      = 12'h020;
  localparam logic [11:0] ADDR_ALPHA_NEG_COUNT = 12'h024;
  localparam logic [11:0] ADDR_COMMIT_COUNT    = 12'h028;
  localparam logic [11:0] ADDR_TEMP_REF        = 12'h02C;
  localparam logic [11:0] ADDR_CAP_INDEX       = 12'h030;
  localparam logic [11:0] ADDR_CAP_DATA_LO     = 12'h034;
  localparam logic [11:0] ADDR_CAP_DATA_HI     = 12'h038;
  localparam logic [11:0] ADDR_COEF_BASE       = 12'h100;
  localparam logic [11:0] ADDR_SLOPE_BASE      = 12'h200;

  localparam logic [31:0] ID_VALUE     = 32'hD9DA_0608;
  localparam logic [31:0] CONFIG_RESET = 32'h01F9_6428;
  localparam logic [31:0] P0_RESET     = 32'h0000_1000;

  localparam logic [31:0] CTRL_ENABLE     = 32'h01;
  localparam logic [31:0] CTRL_AUTO_ARM   = 32'h02;
  localparam logic [31:0] CTRL_DRIFT_AUTO = 32'h04;
  localparam logic [31:0] CTRL_IRQ_COMMIT = 32'h08;
  localparam logic [31:0] CTRL_IRQ_ERROR  = 32'h10;

  localparam logic [31:0] CMD_RESTART = 32'h1;
  localparam logic [31:0] CMD_ARM     = 32'h2;
  localparam logic [31:0] CMD_DRIFT   = 32'h4;

  localparam logic [31:0] STATUS_INITIALIZED = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY        = 32'h0000_0002;
  localparam logic [31:0] STATUS_DRIFT_PEND  = 32'h0000_0008;
  localparam logic [31:0] STATUS_ARMED       = 32'h0000_0010;
  localparam logic [31:0] STATUS_HALF0_FULL  = 32'h0000_0020;
  localparam logic [31:0] STATUS_HALF1_FULL  = 32'h0000_0040;
  localparam logic [31:0] STATUS_CAPTURING   = 32'h0000_0080;
  localparam logic [31:0] STATUS_ALPHA_NEG   = 32'h0001_0000;
  localparam logic [31:0] STATUS_OVERRUN     = 32'h0002_0000;
  localparam logic [31:0] STATUS_COMMIT      = 32'h0004_0000;
  localparam logic [31:0] STATUS_LIMIT       = 32'h0008_0000;

  // The engine runs on random capture data in the runs written here, so the
  // negative-alpha flag is left out of their exact STATUS checks.
  localparam logic [31:0] STATUS_NO_ALPHA = ~STATUS_ALPHA_NEG;

  localparam logic [35:0] IDENTITY_TERM0 = 36'h0_0000_8000;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS    = 2.5;
  localparam real FABRIC_DRIVE_NS     = 0.2;
  localparam real FABRIC_PHASE_NS     = 0.41;
  localparam int  CORE_RESET_CYCLES   = 36;
  localparam int  FABRIC_RESET_CYCLES = 10;
  localparam real RECOVERY_NS         = 40.0;
  localparam real WATCHDOG_NS         = 100000.0;
  localparam int  SET_LIMIT           = 40000;
  localparam int  POLL_LIMIT          = 40000;
  localparam int  IRQ_LIMIT           = 16;

  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int NOT_TAKEN = 2;
  localparam int ABORTED   = 3;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int SOURCE_FILE    = 0;
  localparam int SOURCE_PATTERN = 1;
  localparam int SOURCE_NONE    = 2;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          core_period_ns;
  logic         clk_core;
  logic         hclk;
  logic         rst_core_n;
  logic         hresetn;
  longint       core_cycle;
  bit           checks_enabled;

  logic         cap_valid;
  logic [63:0]  cap_data;
  logic         coef_valid;
  logic [2:0]   coef_beat;
  logic [143:0] coef_data;
  logic         coef_commit;
  logic         tdd_tx_strobe;
  logic         tdd_rx_strobe;
  logic [11:0]  temp_code;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [23:0]  scan_out;

  dpd_adapter dut (
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .coef_valid    (coef_valid),
    .coef_beat     (coef_beat),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit),
    .tdd_tx_strobe (tdd_tx_strobe),
    .tdd_rx_strobe (tdd_rx_strobe),
    .temp_code     (temp_code),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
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
    .scan_in       (24'h0),
    .scan_out      (scan_out)
  );

  dpd_ahb_master u_master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  dpd_ahb_checker u_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .enable    (checks_enabled),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  dpd_capture_driver u_capture (
    .clk_core      (clk_core),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .tdd_tx_strobe (tdd_tx_strobe),
    .tdd_rx_strobe (tdd_rx_strobe),
    .temp_code     (temp_code)
  );

  dpd_coef_monitor u_monitor (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .enable      (1'b1),
    .coef_valid  (coef_valid),
    .coef_beat   (coef_beat),
    .coef_data   (coef_data),
    .coef_commit (coef_commit)
  );

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.678168;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Edge times in ps and the last cycle with coef_commit high, for placing
  // a bus write against a strobe
  longint core_edge_ps;
  longint core_period_ps;
  longint commit_cycle;

  initial begin
    core_cycle     = 0;
    core_edge_ps   = 0;
    core_period_ps = 0;
    commit_cycle   = 0;
  end

  // The time goes through a real variable, because the simulator takes
  // $realtime as whole units when it is multiplied by a constant.
  always @(posedge clk_core) begin
    real now_ns;
    now_ns = $realtime;
    if (coef_commit === 1'b1) begin
      commit_cycle = core_cycle;
    end
    core_cycle     = core_cycle + 1;
    core_period_ps = longint'(now_ns * 1000.0) - core_edge_ps;
    core_edge_ps   = longint'(now_ns * 1000.0);
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name;
  int    error_count;
  real   watchdog_ns = WATCHDOG_NS;

  initial begin
    error_count = 0;
  end

  // The watchdog never ends a run while a step waits within its own time-out.
  task automatic watchdog_after(input real span_ns);
    if ($realtime + span_ns + WATCHDOG_NS > watchdog_ns) begin
      watchdog_ns = $realtime + span_ns + WATCHDOG_NS;
    end
  endtask

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("CHECK FAILED at %0.3f ns [%s]: %s", $realtime, test_name, message);
    end
  endtask

  function automatic int total_errors();
    return error_count + u_master.error_count + u_checker.error_count
         + u_capture.error_count + u_monitor.error_count;
  endfunction

  task automatic finish_run();
    int errors;
    errors = total_errors();
    $display("summary: %0d bus OKAY, %0d bus ERROR, %0d coefficient sets, %0d core cycles",
             u_checker.okay_responses, u_checker.error_responses, u_monitor.sets_received, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
    end
    $finish(0);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_sets(input int count, input int limit, output bit ok);
    int waited;
    waited = 0;
    ok     = 1'b1;
    while (u_monitor.sets_received < count) begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("coefficient set %0d did not appear within %0d core cycles", count - 1, limit));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_irq(input logic expected, input int limit);
    int waited;
    waited = 0;
    while (irq !== expected) begin
      @(posedge hclk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("irq stayed %0d for %0d fabric cycles, expected %0d", irq, limit, expected));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic string status_name(input int status);
    return u_master.status_name(status);
  endfunction

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    u_master.access(write, addr, wdata, 3'd2, 1'b0, rdata, status);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    u_master.access(1'b1, addr, data, 3'd2, 1'b0, unused, status);
    if (status != OKAY) begin
      fail($sformatf("write 0x%08h to 0x%03h got %s, expected OKAY", data, addr, status_name(status)));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    u_master.access(1'b0, addr, 32'h0, 3'd2, 1'b0, data, status);
    if (status != OKAY) begin
      fail($sformatf("read of 0x%03h got %s, expected OKAY", addr, status_name(status)));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, expected, mask));
    end
  endtask

  task automatic reg_poll(input logic [11:0] addr, input logic [31:0] expected,
                          input logic [31:0] mask, input string what, output bit ok);
    logic [31:0] data;
    longint      start;
    start = core_cycle;
    ok    = 1'b0;
    while (!ok) begin
      reg_read(addr, data);
      if ((data & mask) === (expected & mask)) begin
        ok = 1'b1;
      end else if (core_cycle - start > POLL_LIMIT) begin
        fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d core cycles, expected 0x%08h under mask 0x%08h",
                       what, addr, data, POLL_LIMIT, expected, mask));
        return;
      end
    end
  endtask

  task automatic reg_poll_at_least(input logic [11:0] addr, input logic [31:0] minimum,
                                   input string what, output bit ok);
    logic [31:0] data;
    longint      start;
    start = core_cycle;
    ok    = 1'b0;
    while (!ok) begin
      reg_read(addr, data);
      if (data >= minimum) begin
        ok = 1'b1;
      end else if (core_cycle - start > POLL_LIMIT) begin
        fail($sformatf("%s: 0x%03h still reads %0d after %0d core cycles, expected at least %0d",
                       what, addr, data, POLL_LIMIT, minimum));
        return;
      end
    end
  endtask

  function automatic logic [11:0] coef_i_addr(input int term);
    return ADDR_COEF_BASE + 12'(8 * term);
  endfunction

  function automatic logic [11:0] coef_q_addr(input int term);
    return ADDR_COEF_BASE + 12'(8 * term + 4);
  endfunction

  function automatic logic [11:0] slope_i_addr(input int term);
    return ADDR_SLOPE_BASE + 12'(8 * term);
  endfunction

  function automatic logic [11:0] slope_q_addr(input int term);
    return ADDR_SLOPE_BASE + 12'(8 * term + 4);
  endfunction

  // ==========================================================================
  // Arithmetic of the specification
  // ==========================================================================

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1)) - ((value < 0) ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint limit;
    limit = (longint'(1) <<< (width - 1)) - 1;
    if (value > limit) begin
      return limit;
    end
    if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  function automatic longint rs(input longint value, input int shift, input int width);
    return sat(rnd(value, shift), width);
  endfunction

  function automatic longint coef_i(input logic [35:0] term);
    return longint'(signed'(term[17:0]));
  endfunction

  function automatic longint coef_q(input logic [35:0] term);
    return longint'(signed'(term[35:18]));
  endfunction

  function automatic logic [31:0] sign_extend_18(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  function automatic logic [31:0] sign_extend_23(input logic [22:0] value);
    return {{9{value[22]}}, value};
  endfunction

  // Coefficient accumulators wa, tracked from a restart through drift steps
  longint accumulator_i [32];
  longint accumulator_q [32];

  task automatic accumulators_identity();
    for (int term = 0; term < 32; term++) begin
      accumulator_i[term] = (term == 0) ? (longint'(1) <<< 27) : 0;
      accumulator_q[term] = 0;
    end
  endtask

  // The slopes are in units of c = conj(w), so w moves by their conjugate.
  task automatic accumulators_drift(input longint delta);
    for (int term = 0; term < 32; term++) begin
      accumulator_i[term] = sat(accumulator_i[term] + slope_value(term, 1'b0) * delta, 30);
      accumulator_q[term] = sat(accumulator_q[term] - slope_value(term, 1'b1) * delta, 30);
    end
  endtask

  // Predistorter coefficient c = conj(w) as the bus carries it
  function automatic logic [35:0] bus_term(input longint wa_i, input longint wa_q);
    return {18'(-rs(wa_q, 12, 18)), 18'(rs(wa_i, 12, 18))};
  endfunction

  function automatic logic [35:0] accumulator_term(input int term);
    return bus_term(accumulator_i[term], accumulator_q[term]);
  endfunction

  function automatic logic [35:0] identity_term(input int term);
    return (term == 0) ? IDENTITY_TERM0 : 36'h0;
  endfunction

  // ==========================================================================
  // Set and window checks
  // ==========================================================================

  task automatic check_set_identity(input int set_index, input string what);
    int mismatches;
    mismatches = 0;
    for (int term = 0; term < 32; term++) begin
      if (u_monitor.coefficient(set_index, term) !== identity_term(term)) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("%s: set %0d term %0d is 0x%09h, expected the identity set's 0x%09h",
                         what, set_index, term, u_monitor.coefficient(set_index, term), identity_term(term)));
        end
      end
    end
  endtask

  // Coefficient readback against a set seen on the bus
  task automatic check_coef_readback(input int set_index, input int first, input int last,
                                     input string what);
    logic [35:0] term;
    for (int index = first; index <= last; index++) begin
      term = u_monitor.coefficient(set_index, index);
      reg_check(coef_i_addr(index), sign_extend_18(term[17:0]), 32'hFFFF_FFFF,
                $sformatf("%s: COEF_I[%0d]", what, index));
      reg_check(coef_q_addr(index), sign_extend_18(term[35:18]), 32'hFFFF_FFFF,
                $sformatf("%s: COEF_Q[%0d]", what, index));
    end
  endtask

  task automatic cap_write(input int bank, input int word, input logic [63:0] value);
    reg_write(ADDR_CAP_INDEX, {22'h0, 2'(bank), 8'(word)});
    reg_write(ADDR_CAP_DATA_LO, value[31:0]);
    reg_write(ADDR_CAP_DATA_HI, value[63:32]);
  endtask

  task automatic cap_read(input int bank, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ADDR_CAP_INDEX, {22'h0, 2'(bank), 8'(word)});
    reg_read(ADDR_CAP_DATA_LO, low);
    reg_read(ADDR_CAP_DATA_HI, high);
    value = {high, low};
  endtask

  task automatic cap_check(input int bank, input int word, input logic [63:0] expected,
                           input string what);
    logic [63:0] value;
    cap_read(bank, word, value);
    if (value !== expected) begin
      fail($sformatf("%s: capture bank %0d word %0d reads 0x%016h, expected 0x%016h",
                     what, bank, word, value, expected));
    end
  endtask

  // Bank words of a pattern half: reference in banks 0 and 1, observation in 2 and 3
  function automatic logic [63:0] pattern_word(input int seed, input int word, input bit observation);
    logic [63:0] even;
    logic [63:0] odd;
    even = u_capture.pattern_beat(seed, 2 * word);
    odd  = u_capture.pattern_beat(seed, 2 * word + 1);
    if (observation) begin
      return {odd[63:32], even[63:32]};
    end
    return {odd[31:0], even[31:0]};
  endfunction

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  real core_assert_ns;
  real core_release_ns;

  // Asynchronous assertion at a random point of the core cycle
  task automatic core_reset_assert();
    #(core_period_ns * real'($urandom_range(5, 95)) / 100.0);
    rst_core_n      = 1'b0;
    core_assert_ns  = $realtime;
    core_release_ns = 1.0e12;
  endtask

  task automatic core_reset_release();
    rst_core_n      = 1'b1;
    core_release_ns = $realtime;
  endtask

  // Release exactly the minimum length after the assertion, between edges
  task automatic core_reset_hold_minimum();
    #(real'(CORE_RESET_CYCLES) * core_period_ns - ($realtime - core_assert_ns));
    core_reset_release();
  endtask

  // A transfer whose address phase lies wholly inside the core reset must
  // end with ERROR; one fabric cycle is left for the assertion to be seen.
  function automatic bit inside_core_reset(input real address_ns);
    return address_ns >= core_assert_ns + FABRIC_PERIOD_NS && address_ns < core_release_ns;
  endfunction

  // Access in the first fabric cycle after a core reset, then until OKAY
  // The first accesses may still find the core in reset as the slave sees
  // it and end with ERROR. A read that ends with OKAY must return the
  // expected value, and OKAY must come within RECOVERY_NS of the release.
  task automatic access_after_core_release(input logic [11:0] addr, input logic [31:0] expected,
                                           input bit aligned, input string what);
    logic [31:0] data;
    int          status;
    int          attempts;
    if (!aligned) begin
      @(posedge hclk);
    end
    u_master.access(1'b0, addr, 32'h0, 3'd2, 1'b1, data, status);
    attempts = 1;
    while (status != OKAY) begin
      if (status != ERROR) begin
        fail($sformatf("%s: access after the core reset got %s", what, status_name(status)));
        return;
      end
      if ($realtime - core_release_ns > RECOVERY_NS) begin
        fail($sformatf("%s: bus still answers ERROR %0.1f ns after the core reset ended",
                       what, $realtime - core_release_ns));
        return;
      end
      u_master.access(1'b0, addr, 32'h0, 3'd2, 1'b0, data, status);
      attempts = attempts + 1;
    end
    if (data !== expected) begin
      fail($sformatf("%s: first OKAY read of 0x%03h after the core reset returned 0x%08h, expected 0x%08h",
                     what, addr, data, expected));
    end
  endtask

  // Reads inside a core reset, each must end with ERROR
  task automatic reads_in_core_reset(input real until_ns, input string what);
    logic [31:0] data;
    int          status;
    real         address_ns;
    while ($realtime + 4.0 * FABRIC_PERIOD_NS < until_ns) begin
      @(posedge hclk);
      address_ns = $realtime;
      u_master.access(1'b0, ADDR_ID, 32'h0, 3'd2, 1'b1, data, status);
      if (inside_core_reset(address_ns) && status != ERROR) begin
        fail($sformatf("%s: read of ID inside the core reset got %s, expected ERROR",
                       what, status_name(status)));
      end
    end
  endtask

  // Fabric reset release with a transfer in the first cycle
  task automatic fabric_release_with_access(input bit write, input logic [11:0] addr,
                                            input logic [31:0] wdata, output logic [31:0] rdata,
                                            output int status);
    @(posedge hclk);
    #(FABRIC_DRIVE_NS);
    hresetn = 1'b1;
    u_master.access(write, addr, wdata, 3'd2, 1'b1, rdata, status);
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    fabric_cycles(2);
    checks_enabled = 1'b1;
    core_cycles(CORE_RESET_CYCLES + 4);
    @(posedge hclk);
    #(FABRIC_DRIVE_NS);
    hresetn = 1'b1;
    #(FABRIC_PERIOD_NS / 3.0);
    core_reset_release();
    fabric_cycles(8);
  endtask

  function automatic int random_seed();
    return int'($urandom_range(1, 32'h7FFF_FFFF));
  endfunction

  // ==========================================================================
  // Scenario interpreter
  // ==========================================================================

  localparam int SCRIPT_DEPTH = 8192;
  localparam int BEATS_DEPTH  = 16384;
  localparam int SETS_DEPTH   = 65536;

  logic [63:0] script [SCRIPT_DEPTH];
  logic [35:0] expected_sets [SETS_DEPTH];

  // Data lines of a vector file; a missing file is an error
  function automatic int data_lines(input string file_name);
    int    handle;
    int    count;
    string line;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() > 0) begin
        if ((line[0] >= "0" && line[0] <= "9") || (line[0] >= "a" && line[0] <= "f")
            || (line[0] >= "A" && line[0] <= "F")) begin
          count = count + 1;
        end
      end
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic compare_set(input int set_index, input int line, input string what);
    int          mismatches;
    logic [35:0] seen;
    mismatches = 0;
    for (int term = 0; term < 32; term++) begin
      seen = u_monitor.coefficient(set_index, term);
      if (seen !== expected_sets[line + term]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("%s: set %0d term %0d is I %0d Q %0d, expected I %0d Q %0d (sets line %0d)",
                         what, set_index, term, coef_i(seen), coef_q(seen),
                         coef_i(expected_sets[line + term]), coef_q(expected_sets[line + term]),
                         line + term));
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: set %0d has %0d mismatching terms in all", what, set_index, mismatches));
    end
  endtask

  task automatic run_scenario(input string name);
    string       script_file;
    string       beats_file;
    string       sets_file;
    int          script_lines;
    int          beats_lines;
    int          sets_lines;
    int          pc;
    int          set_line;
    int          sets_taken;
    int          set_limit;
    logic [63:0] word;
    logic [7:0]  opcode;
    logic [15:0] field_a;
    logic [31:0] field_b;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] measure_count;
    longint      measure_cycle;
    longint      count_difference;
    bit          ok;
    bit          done;

    script_file  = {CASE_FOLDER, name, "_script.hex"};
    beats_file   = {CASE_FOLDER, name, "_beats.hex"};
    sets_file    = {CASE_FOLDER, name, "_sets.hex"};
    script_lines = data_lines(script_file);
    beats_lines  = data_lines(beats_file);
    sets_lines   = data_lines(sets_file);
    if (script_lines <= 0 || beats_lines < 0 || sets_lines < 0) begin
      fail($sformatf("vector files of scenario %s missing or empty (script %0d, beats %0d, sets %0d lines)",
                     name, script_lines, beats_lines, sets_lines));
      return;
    end
    if (script_lines > SCRIPT_DEPTH || beats_lines > BEATS_DEPTH || sets_lines > SETS_DEPTH) begin
      fail($sformatf("vector files of scenario %s exceed the bench's arrays", name));
      return;
    end

    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = 64'h0;
    end
    for (int i = 0; i < SETS_DEPTH; i++) begin
      expected_sets[i] = 36'h0;
    end
    $readmemh(script_file, script);
    $readmemh(sets_file, expected_sets);
    if (beats_lines > 0) begin
      u_capture.load_beats(beats_file);
    end
    $display("scenario %s: %0d script words, %0d beats, %0d expected sets",
             name, script_lines, beats_lines, sets_lines / 32);

    pc            = 0;
    set_line      = 0;
    sets_taken    = u_monitor.sets_received;
    measure_count = 32'h0;
    measure_cycle = 0;
    set_limit     = SET_LIMIT;
    done          = 1'b0;

    while (!done) begin
      if (pc >= script_lines) begin
        fail($sformatf("script ran past its %0d words without END", script_lines));
        return;
      end
      word    = script[pc];
      opcode  = word[63:56];
      field_a = word[47:32];
      field_b = word[31:0];
      pc      = pc + 1;

      case (opcode)
        8'h00: begin
          done = 1'b1;
        end

        8'h01: begin
          reg_write(field_a[11:0], field_b);
        end

        8'h02: begin
          reg_check(field_a[11:0], field_b, 32'hFFFF_FFFF, $sformatf("script word %0d READ", pc - 1));
        end

        8'h03: begin
          reg_poll(field_a[11:0], field_b, 32'hFFFF_FFFF, $sformatf("script word %0d POLL", pc - 1), ok);
          if (!ok) begin
            return;
          end
        end

        8'h04: begin
          core_cycles(int'(field_b));
        end

        8'h05: begin
          if (int'(field_b) + 512 > beats_lines) begin
            fail($sformatf("script word %0d HALF starts at beat %0d, past the %0d beats of the file",
                           pc - 1, field_b, beats_lines));
            return;
          end
          u_capture.request_half(field_a[11:0], SOURCE_FILE, int'(field_b));
        end

        8'h06: begin
          watchdog_after(real'(set_limit) * core_period_ns);
          wait_sets(sets_taken + 1, set_limit, ok);
          if (!ok) begin
            return;
          end
          if (set_line + 32 > sets_lines) begin
            fail($sformatf("script word %0d SET: the sets file has no set at line %0d", pc - 1, set_line));
            return;
          end
          compare_set(sets_taken, set_line, $sformatf("script word %0d SET", pc - 1));
          sets_taken = sets_taken + 1;
          set_line   = set_line + 32;
        end

        8'h07: begin
          u_capture.set_temp(field_a[11:0]);
          @(posedge clk_core);
        end

        8'h08: begin
          u_capture.request_rx_strobe();
          @(posedge clk_core);
        end

        8'h09: begin
          reg_read(ADDR_UPDATE_COUNT, data);
          count_difference = longint'(data) - longint'(field_b);
          if (count_difference < 0 || count_difference > 4096) begin
            fail($sformatf("script word %0d BRANCH: UPDATE_COUNT %0d against base %0d", pc - 1, data, field_b));
            return;
          end
          set_line = set_line + int'(count_difference) * int'(field_a) * 32;
        end

        8'h0A: begin
          reg_read(ADDR_UPDATE_COUNT, measure_count);
          measure_cycle = core_cycle;
        end

        8'h0B: begin
          reg_read(ADDR_UPDATE_COUNT, data);
          count_difference = longint'(data - measure_count);
          if (count_difference <= 0) begin
            fail($sformatf("script word %0d MEND: no update between the two reads", pc - 1));
          end else begin
            $display("FIGURE update_cycles %0d", (core_cycle - measure_cycle) / count_difference);
          end
          reg_read(ADDR_ID, data);
          $display("FIGURE lanes %0d", data[7:0]);
          reg_read(ADDR_TURNAROUND, data);
          $display("FIGURE turnaround_cycles %0d", data[7:0]);
        end

        8'h0C: begin
          if (pc >= script_lines || script[pc][63:56] != 8'h0D) begin
            fail($sformatf("script word %0d READMASK is not followed by its mask word", pc - 1));
            return;
          end
          mask = script[pc][31:0];
          pc   = pc + 1;
          reg_check(field_a[11:0], field_b, mask, $sformatf("script word %0d READMASK", pc - 2));
        end

        8'h0E: begin
          set_limit = int'(field_b);
        end

        8'h0F: begin
          wait_irq(field_a[0], IRQ_LIMIT);
        end

        8'h10: begin
          if (pc >= script_lines || script[pc][63:56] != 8'h05 || field_b == 0) begin
            fail($sformatf("script word %0d RXLEAD needs a lead of 1 or more and a HALF word after it", pc - 1));
            return;
          end
          word = script[pc];
          pc   = pc + 1;
          if (int'(word[31:0]) + 512 > beats_lines) begin
            fail($sformatf("script word %0d HALF starts at beat %0d, past the %0d beats of the file",
                           pc - 1, word[31:0], beats_lines));
            return;
          end
          u_capture.wait_idle();
          u_capture.request_half_after_rx(word[43:32], SOURCE_FILE, int'(word[31:0]), int'(field_b));
        end

        8'h11: begin
          if (pc >= script_lines || script[pc][63:56] != 8'h05
              || signed'(field_b) < -3 || signed'(field_b) > 3) begin
            fail($sformatf("script word %0d RXLAST needs an offset of -3 to +3 and a HALF word after it", pc - 1));
            return;
          end
          word = script[pc];
          pc   = pc + 1;
          if (int'(word[31:0]) + 512 > beats_lines) begin
            fail($sformatf("script word %0d HALF starts at beat %0d, past the %0d beats of the file",
                           pc - 1, word[31:0], beats_lines));
            return;
          end
          u_capture.wait_idle();
          u_capture.request_half_with_rx_at_last(word[43:32], SOURCE_FILE, int'(word[31:0]),
                                                 int'(signed'(field_b)));
        end

        default: begin
          fail($sformatf("script word %0d has the unknown opcode 0x%02h", pc - 1, opcode));
          return;
        end
      endcase
    end

    if (u_monitor.sets_received != sets_taken) begin
      fail($sformatf("%0d coefficient sets appeared that the scenario does not expect",
                     u_monitor.sets_received - sets_taken));
    end
  endtask

  // ==========================================================================
  // Registers run
  // ==========================================================================

  task automatic check_reset_values(input string what);
    reg_check(ADDR_ID,              ID_VALUE,     32'hFFFF_FFFF, {what, ": ID"});
    reg_check(ADDR_CTRL,            32'h0,        32'hFFFF_FFFF, {what, ": CTRL"});
    reg_check(ADDR_CONFIG,          CONFIG_RESET, 32'hFFFF_FFFF, {what, ": CONFIG"});
    reg_check(ADDR_P0,              P0_RESET,     32'hFFFF_FFFF, {what, ": P0"});
    reg_check(ADDR_CMD,             32'h0,        32'hFFFF_FFFF, {what, ": CMD"});
    reg_check(ADDR_STATUS,          32'h0,        32'hFFFF_FFFF, {what, ": STATUS"});
    reg_check(ADDR_UPDATE_COUNT,    32'h0,        32'hFFFF_FFFF, {what, ": UPDATE_COUNT"});
    reg_check(ADDR_OVERRUN_COUNT,   32'h0,        32'hFFFF_FFFF, {what, ": OVERRUN_COUNT"});
    reg_check(ADDR_TURNAROUND,      32'h0,        32'hFFFF_FFFF, {what, ": TURNAROUND"});
    reg_check(ADDR_ALPHA_NEG_COUNT, 32'h0,        32'hFFFF_FFFF, {what, ": ALPHA_NEG_COUNT"});
    reg_check(ADDR_COMMIT_COUNT,    32'h0,        32'hFFFF_FFFF, {what, ": COMMIT_COUNT"});
    reg_check(ADDR_TEMP_REF,        32'h0,        32'hFFFF_FFFF, {what, ": TEMP_REF"});
    reg_check(ADDR_CAP_INDEX,       32'h0,        32'hFFFF_FFFF, {what, ": CAP_INDEX"});
    reg_check(ADDR_CAP_DATA_HI,     32'h0,        32'hFFFF_FFFF, {what, ": CAP_DATA_HI"});
    reg_check(coef_q_addr(9),       32'h0,        32'hFFFF_FFFF, {what, ": COEF_Q[9] before any COEF_I read"});
    reg_check(coef_i_addr(0),       32'h0,        32'hFFFF_FFFF, {what, ": COEF_I[0]"});
    reg_check(coef_q_addr(0),       32'h0,        32'hFFFF_FFFF, {what, ": COEF_Q[0]"});
    reg_check(coef_i_addr(31),      32'h0,        32'hFFFF_FFFF, {what, ": COEF_I[31]"});
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq is %0d, expected 0", what, irq));
    end
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [8];
    addresses = '{12'h03C, 12'h040, 12'h0FC, 12'h300, 12'h404, 12'h82C, 12'hA08, 12'hFFC};
    foreach (addresses[i]) begin
      reg_write(addresses[i], 32'hFFFF_FFFF);
      reg_check(addresses[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_check(ADDR_CTRL,     32'h0,        32'hFFFF_FFFF, "CTRL after unmapped writes");
    reg_check(ADDR_CONFIG,   CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after unmapped writes");
    reg_check(ADDR_TEMP_REF, 32'h0,        32'hFFFF_FFFF, "TEMP_REF after unmapped writes");
    reg_check(ADDR_P0,       P0_RESET,     32'hFFFF_FFFF, "P0 after unmapped writes");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDR_UPDATE_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, "UPDATE_COUNT after a write");
    reg_write(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT after a write");
    reg_write(ADDR_TURNAROUND, 32'hFFFF_FFFF);
    reg_check(ADDR_TURNAROUND, 32'h0, 32'hFFFF_FFFF, "TURNAROUND after a write");
    reg_write(ADDR_ALPHA_NEG_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_ALPHA_NEG_COUNT, 32'h0, 32'hFFFF_FFFF, "ALPHA_NEG_COUNT after a write");
    reg_write(ADDR_COMMIT_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_COMMIT_COUNT, 32'h0, 32'hFFFF_FFFF, "COMMIT_COUNT after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    reg_write(coef_i_addr(2), 32'hFFFF_FFFF);
    reg_check(coef_i_addr(2), 32'h0, 32'hFFFF_FFFF, "COEF_I[2] after a write");
  endtask

  task automatic check_fields();
    reg_write(ADDR_CTRL, 32'hFFFF_FFE0);
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL unlisted bits");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h1F, 32'hFFFF_FFFF, "CTRL all fields");
    fabric_cycles(8);
    if (irq !== 1'b0) begin
      fail("irq high with every enable set and no flag");
    end
    reg_write(ADDR_CTRL, 32'h0000_0015);
    reg_check(ADDR_CTRL, 32'h15, 32'hFFFF_FFFF, "CTRL pattern");
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL cleared");

    reg_write(ADDR_CONFIG, 32'hFE3F_8888);
    reg_check(ADDR_CONFIG, 32'h003F_0008, 32'hFFFF_FFFF, "CONFIG unlisted bits");
    reg_write(ADDR_CONFIG, 32'h0000_777C);
    reg_check(ADDR_CONFIG, 32'h0000_777C, 32'hFFFF_FFFF, "CONFIG shifts");
    reg_write(ADDR_CONFIG, 32'h0155_0005);
    reg_check(ADDR_CONFIG, 32'h0155_0005, 32'hFFFF_FFFF, "CONFIG updates");
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    reg_check(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG restored");

    reg_write(ADDR_P0, 32'hFFFF_ABCD);
    reg_check(ADDR_P0, 32'h0000_ABCD, 32'hFFFF_FFFF, "P0 field");
    reg_write(ADDR_P0, 32'h0000_5432);
    reg_check(ADDR_P0, 32'h0000_5432, 32'hFFFF_FFFF, "P0 pattern");
    reg_write(ADDR_P0, P0_RESET);

    reg_write(ADDR_TEMP_REF, 32'hFFFF_F123);
    reg_check(ADDR_TEMP_REF, 32'h0000_0123, 32'hFFFF_FFFF, "TEMP_REF field");
    reg_write(ADDR_TEMP_REF, 32'h0000_0ABC);
    reg_check(ADDR_TEMP_REF, 32'h0000_0ABC, 32'hFFFF_FFFF, "TEMP_REF pattern");
    reg_write(ADDR_TEMP_REF, 32'h0);

    reg_write(ADDR_CAP_INDEX, 32'hFFFF_FFFF);
    reg_check(ADDR_CAP_INDEX, 32'h0000_03FF, 32'hFFFF_FFFF, "CAP_INDEX field");
    reg_write(ADDR_CAP_INDEX, 32'h0000_0155);
    reg_check(ADDR_CAP_INDEX, 32'h0000_0155, 32'hFFFF_FFFF, "CAP_INDEX pattern");
    reg_write(ADDR_CAP_INDEX, 32'h0);

    reg_write(ADDR_CMD, 32'hFFFF_FFF8);
    reg_check(ADDR_CMD, 32'h0, 32'hFFFF_FFFF, "CMD unlisted bits");
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a CMD write of unlisted bits");
  endtask

  task automatic check_protocol();
    logic [31:0] data;
    int          status;
    logic [2:0]  sizes [5];

    // Sizes other than word
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    foreach (sizes[i]) begin
      u_master.access(1'b1, ADDR_TEMP_REF, 32'h0000_0FFF, sizes[i], 1'b0, data, status);
      if (status != ERROR) begin
        fail($sformatf("write with hsize %0d got %s, expected ERROR", sizes[i], status_name(status)));
      end
      u_master.access(1'b0, ADDR_ID, 32'h0, sizes[i], 1'b0, data, status);
      if (status != ERROR) begin
        fail($sformatf("read with hsize %0d got %s, expected ERROR", sizes[i], status_name(status)));
      end
    end
    reg_check(ADDR_TEMP_REF, 32'h0, 32'hFFFF_FFFF, "TEMP_REF after writes of the wrong size");

    // Misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      u_master.access(1'b1, ADDR_TEMP_REF + 12'(offset), 32'h0000_0FFF, 3'd2, 1'b0, data, status);
      if (status != ERROR) begin
        fail($sformatf("write to 0x%03h got %s, expected ERROR", ADDR_TEMP_REF + 12'(offset),
                       status_name(status)));
      end
      u_master.access(1'b0, ADDR_ID + 12'(offset), 32'h0, 3'd2, 1'b0, data, status);
      if (status != ERROR) begin
        fail($sformatf("read of 0x%03h got %s, expected ERROR", ADDR_ID + 12'(offset), status_name(status)));
      end
    end
    reg_check(ADDR_TEMP_REF, 32'h0, 32'hFFFF_FFFF, "TEMP_REF after misaligned writes");

    // Transfers that are not taken
    u_master.clear();
    u_master.add(1'b1, ADDR_TEMP_REF, 32'h0000_0111, 3'd2, TRANS_IDLE, 1'b1, 1'b0);
    u_master.add(1'b1, ADDR_TEMP_REF, 32'h0000_0222, 3'd2, TRANS_BUSY, 1'b1, 1'b0);
    u_master.add(1'b1, ADDR_TEMP_REF, 32'h0000_0333, 3'd2, TRANS_NONSEQ, 1'b0, 1'b0);
    u_master.add(1'b1, ADDR_TEMP_REF, 32'h0000_0444, 3'd2, TRANS_BUSY, 1'b1, 1'b0);
    u_master.run(1'b0);
    u_master.clear();
    u_master.add(1'b1, ADDR_TEMP_REF, 32'h0000_0555, 3'd2, TRANS_NONSEQ, 1'b1, 1'b1);
    u_master.run(1'b0);
    reg_check(ADDR_TEMP_REF, 32'h0, 32'hFFFF_FFFF, "TEMP_REF after IDLE, BUSY, unselected and hready-low transfers");

    // Pipelined transfers with an ERROR in the middle
    u_master.clear();
    u_master.add(1'b1, ADDR_TEMP_REF, 32'h0000_0111, 3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b0, ADDR_TEMP_REF, 32'h0,         3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b1, ADDR_P0,       32'h0000_2222, 3'd0, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b0, ADDR_P0,       32'h0,         3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b1, ADDR_P0,       32'h0000_3333, 3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b0, ADDR_P0,       32'h0,         3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b0, ADDR_P0,       32'h0,         3'd2, TRANS_IDLE,   1'b1, 1'b0);
    u_master.add(1'b0, ADDR_ID,       32'h0,         3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b0, ADDR_CTRL + 12'h2, 32'h0,     3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.add(1'b0, ADDR_CONFIG,   32'h0,         3'd2, TRANS_NONSEQ, 1'b1, 1'b0);
    u_master.run(1'b0);
    begin
      int          expected_status [10];
      logic [31:0] expected_data [10];
      bit          compare_data [10];
      expected_status = '{OKAY, OKAY, ERROR, OKAY, OKAY, OKAY, NOT_TAKEN, OKAY, ERROR, OKAY};
      expected_data   = '{32'h0, 32'h111, 32'h0, P0_RESET, 32'h0, 32'h3333, 32'h0, ID_VALUE, 32'h0, CONFIG_RESET};
      compare_data    = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
      for (int i = 0; i < 10; i++) begin
        if (u_master.result_status[i] != expected_status[i]) begin
          fail($sformatf("pipelined transfer %0d got %s, expected %s", i,
                         status_name(u_master.result_status[i]), status_name(expected_status[i])));
        end else if (compare_data[i] && u_master.result_rdata[i] !== expected_data[i]) begin
          fail($sformatf("pipelined read %0d returned 0x%08h, expected 0x%08h", i,
                         u_master.result_rdata[i], expected_data[i]));
        end
      end
    end
    reg_write(ADDR_TEMP_REF, 32'h0);
    reg_write(ADDR_P0, P0_RESET);
  endtask

  task automatic check_capture_window();
    logic [63:0] value;
    int          words [3];
    words = '{0, 8'h5A, 8'hFF};

    for (int bank = 0; bank < 4; bank++) begin
      foreach (words[i]) begin
        cap_write(bank, words[i], u_capture.pattern_beat(1000 + bank, words[i]));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      foreach (words[i]) begin
        cap_check(bank, words[i], u_capture.pattern_beat(1000 + bank, words[i]), "window write and read");
      end
    end

    // High half comes from the latch of the last low read
    value = u_capture.pattern_beat(1001, 8'h5A);
    reg_write(ADDR_CAP_INDEX, {22'h0, 2'd1, 8'h5A});
    reg_check(ADDR_CAP_DATA_LO, value[31:0], 32'hFFFF_FFFF, "CAP_DATA_LO of bank 1 word 0x5A");
    reg_write(ADDR_CAP_INDEX, {22'h0, 2'd2, 8'hFF});
    reg_check(ADDR_CAP_DATA_HI, value[63:32], 32'hFFFF_FFFF, "CAP_DATA_HI latched from the last low read");

    // A high write writes the held low half
    reg_write(ADDR_CAP_INDEX, {22'h0, 2'd3, 8'h10});
    reg_write(ADDR_CAP_DATA_LO, 32'hAAAA_5555);
    reg_write(ADDR_CAP_DATA_HI, 32'h1234_5678);
    reg_write(ADDR_CAP_INDEX, {22'h0, 2'd3, 8'h11});
    reg_write(ADDR_CAP_DATA_HI, 32'h9ABC_DEF0);
    cap_check(3, 8'h10, 64'h1234_5678_AAAA_5555, "window write of word 0x10");
    cap_check(3, 8'h11, 64'h9ABC_DEF0_AAAA_5555, "window high write with the held low half");
  endtask

  task automatic check_capture_and_overrun(input int seed_a, input int seed_b);
    int words [5];
    words = '{0, 1, 77, 200, 255};

    reg_write(ADDR_CTRL, CTRL_IRQ_ERROR | CTRL_AUTO_ARM);
    reg_write(ADDR_CMD, CMD_ARM);
    reg_check(ADDR_STATUS, STATUS_ARMED, 32'hFFFF_FFFF, "STATUS after ARM");
    reg_check(ADDR_CMD, CMD_ARM, 32'hFFFF_FFFF, "CMD with ARMED");

    // Half 0, with a strobe in mid-capture that must be ignored
    u_capture.request_half(12'h321, SOURCE_PATTERN, seed_a);
    while (u_capture.beat_index < 40 || !u_capture.active) begin
      @(posedge clk_core);
    end
    reg_check(ADDR_STATUS, STATUS_CAPTURING | STATUS_ARMED, 32'hFFFF_FFFF, "STATUS while capturing half 0");
    reg_write(ADDR_CMD, CMD_ARM);
    reg_check(ADDR_CMD, CMD_ARM, 32'hFFFF_FFFF, "CMD while capturing with AUTO_ARM");
    while (u_capture.beat_index < 300) begin
      @(posedge clk_core);
    end
    u_capture.request_tx_strobe(12'h3AA);
    u_capture.wait_idle();
    core_cycles(12);
    reg_check(ADDR_STATUS, STATUS_HALF0_FULL | STATUS_ARMED, 32'hFFFF_FFFF, "STATUS after half 0");
    foreach (words[i]) begin
      cap_check(0, words[i], pattern_word(seed_a, words[i], 1'b0), "reference half 0");
      cap_check(2, words[i], pattern_word(seed_a, words[i], 1'b1), "observation half 0");
    end

    // Half 1
    u_capture.request_half(12'h322, SOURCE_PATTERN, seed_b);
    u_capture.wait_idle();
    core_cycles(12);
    reg_check(ADDR_STATUS, STATUS_HALF0_FULL | STATUS_HALF1_FULL | STATUS_ARMED, 32'hFFFF_FFFF,
              "STATUS after half 1");
    foreach (words[i]) begin
      cap_check(1, words[i], pattern_word(seed_b, words[i], 1'b0), "reference half 1");
      cap_check(3, words[i], pattern_word(seed_b, words[i], 1'b1), "observation half 1");
    end
    reg_check(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT before an overrun");
    if (irq !== 1'b0) begin
      fail("irq high before any flag");
    end

    // Strobes that find both halves full
    u_capture.request_half(12'h323, SOURCE_NONE, 0);
    u_capture.wait_idle();
    core_cycles(12);
    reg_check(ADDR_OVERRUN_COUNT, 32'h1, 32'hFFFF_FFFF, "OVERRUN_COUNT after one overrun");
    reg_check(ADDR_STATUS, STATUS_OVERRUN | STATUS_ARMED | STATUS_HALF0_FULL | STATUS_HALF1_FULL,
              32'hFFFF_FFFF, "STATUS after an overrun");
    wait_irq(1'b1, 16);
    u_capture.request_half(12'h324, SOURCE_NONE, 0);
    u_capture.wait_idle();
    core_cycles(12);
    reg_check(ADDR_OVERRUN_COUNT, 32'h2, 32'hFFFF_FFFF, "OVERRUN_COUNT after two overruns");

    // Sticky flag clear
    reg_write(ADDR_STATUS, 32'h0000_FFFF);
    reg_check(ADDR_STATUS, STATUS_OVERRUN | STATUS_ARMED | STATUS_HALF0_FULL | STATUS_HALF1_FULL,
              32'hFFFF_FFFF, "STATUS after writing ones to its read-only bits");
    reg_write(ADDR_STATUS, STATUS_OVERRUN);
    reg_check(ADDR_STATUS, STATUS_ARMED | STATUS_HALF0_FULL | STATUS_HALF1_FULL, 32'hFFFF_FFFF,
              "STATUS after clearing OVERRUN");
    wait_irq(1'b0, 16);
    reg_check(ADDR_OVERRUN_COUNT, 32'h2, 32'hFFFF_FFFF, "OVERRUN_COUNT after the flag is cleared");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_engine_counts();
    bit          ok;
    int          base;
    logic [31:0] data;

    reg_write(ADDR_CONFIG, 32'h0001_6428);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_COMMIT);
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 3, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set after RESTART");
    reg_poll(ADDR_STATUS, 32'h0, STATUS_BUSY, "engine idle after two halves", ok);
    reg_check(ADDR_UPDATE_COUNT, 32'h2, 32'hFFFF_FFFF, "UPDATE_COUNT after two halves of one update");
    reg_check(ADDR_COMMIT_COUNT, 32'h3, 32'hFFFF_FFFF, "COMMIT_COUNT after a restart and two halves");
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_ARMED | STATUS_COMMIT, STATUS_NO_ALPHA,
              "STATUS after the halves");
    reg_check(ADDR_TEMP_REF, 32'h322, 32'hFFFF_FFFF, "TEMP_REF from the capture temperature of half 1");
    reg_read(ADDR_TURNAROUND, data);
    if (data == 0 || data > 28) begin
      fail($sformatf("TURNAROUND reads %0d, expected 1 to 28", data));
    end
    wait_irq(1'b1, 16);
    check_coef_readback(base + 2, 0, 1, "after two halves");
    check_coef_readback(base + 2, 30, 31, "after two halves");

    reg_write(ADDR_STATUS, STATUS_COMMIT);
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_ARMED, STATUS_NO_ALPHA, "STATUS after clearing COMMIT");
    wait_irq(1'b0, 16);
  endtask

  // Slope of each term for the drift checks: extremes, ties and a spread
  // A slope of 1 or -1 at dT = 2048 gives wa = 2048 or -2048, which is a
  // tie of the rounding to Q3.15.
  function automatic longint slope_value(input int term, input bit quadrature);
    logic [63:0] mix;
    case (term)
      0: return 0;
      1: return quadrature ? -longint'(23'h3F_FFFF) : longint'(23'h3F_FFFF);
      2: return quadrature ? longint'(23'h3F_FFFF) : -longint'(23'h3F_FFFF);
      3: return quadrature ? -1 : 1;
      4: return quadrature ? 1 : -1;
      5: return quadrature ? 291 : 3;
      default: begin
        mix = u_capture.pattern_beat(77 + int'(quadrature), term);
        return longint'(signed'(mix[20:0]));
      end
    endcase
  endfunction

  task automatic write_slopes();
    longint      slope_i;
    longint      slope_q;
    logic [31:0] upper;
    for (int term = 0; term < 32; term++) begin
      slope_i = slope_value(term, 1'b0);
      slope_q = slope_value(term, 1'b1);
      upper   = (term % 2 == 1) ? 32'hA5A5_A5A5 : 32'h0;
      reg_write(slope_i_addr(term), (upper & 32'hFF80_0000) | (32'(slope_i) & 32'h007F_FFFF));
      reg_write(slope_q_addr(term), (upper & 32'hFF80_0000) | (32'(slope_q) & 32'h007F_FFFF));
    end
  endtask

  task automatic check_slopes();
    for (int term = 0; term < 32; term++) begin
      reg_check(slope_i_addr(term), 32'(slope_value(term, 1'b0)), 32'hFFFF_FFFF,
                $sformatf("SLOPE_I[%0d]", term));
      reg_check(slope_q_addr(term), 32'(slope_value(term, 1'b1)), 32'hFFFF_FFFF,
                $sformatf("SLOPE_Q[%0d]", term));
    end

    // Latch and hold rules
    reg_check(slope_i_addr(5), 32'(slope_value(5, 1'b0)), 32'hFFFF_FFFF, "SLOPE_I[5]");
    reg_check(slope_q_addr(9), 32'(slope_value(5, 1'b1)), 32'hFFFF_FFFF, "SLOPE_Q[9] after SLOPE_I[5]");
    reg_write(slope_i_addr(6), 32'h0012_3456);
    reg_write(slope_q_addr(6), 32'h0065_4321);
    reg_write(slope_q_addr(6), 32'h0000_0777);
    reg_check(slope_i_addr(6), 32'h0012_3456, 32'hFFFF_FFFF, "SLOPE_I[6] after two Q writes");
    reg_check(slope_q_addr(6), 32'h0000_0777, 32'hFFFF_FFFF, "SLOPE_Q[6] written with the held I");
    reg_write(slope_i_addr(6), 32'(slope_value(6, 1'b0)) & 32'h007F_FFFF);
    reg_write(slope_q_addr(6), 32'(slope_value(6, 1'b1)) & 32'h007F_FFFF);
  endtask

  // Set after drift steps against the tracked accumulators
  task automatic check_drift_set(input int set_index, input longint delta, input string what);
    logic [35:0] expected;
    logic [35:0] seen;
    int          mismatches;
    mismatches = 0;
    accumulators_drift(delta);
    for (int term = 0; term < 32; term++) begin
      expected = accumulator_term(term);
      seen     = u_monitor.coefficient(set_index, term);
      if (seen !== expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("%s: term %0d is I %0d Q %0d, expected I %0d Q %0d (dT %0d)", what, term,
                         coef_i(seen), coef_q(seen), coef_i(expected), coef_q(expected), delta));
        end
      end
    end
  endtask

  task automatic check_drift();
    bit          ok;
    int          base;
    logic [31:0] commits;
    logic [35:0] term5;

    write_slopes();
    check_slopes();

    // Restart, so that the accumulators are known
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set after RESTART");
    accumulators_identity();

    // Drift by command
    reg_write(ADDR_TEMP_REF, 32'h100);
    u_capture.set_temp(12'h900);
    core_cycles(4);
    reg_write(ADDR_CMD, CMD_DRIFT);
    wait_sets(base + 2, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_drift_set(base + 1, 2048, "drift by command");
    reg_check(ADDR_TEMP_REF, 32'h900, 32'hFFFF_FFFF, "TEMP_REF after a drift step");

    // Same temperature again moves nothing
    reg_write(ADDR_CMD, CMD_DRIFT);
    wait_sets(base + 3, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_drift_set(base + 2, 0, "second drift at the same temperature");
    reg_check(ADDR_TEMP_REF, 32'h900, 32'hFFFF_FFFF, "TEMP_REF after the second drift step");

    // Receive strobe without DRIFT_AUTO
    reg_read(ADDR_COMMIT_COUNT, commits);
    u_capture.set_temp(12'h005);
    u_capture.request_rx_strobe();
    core_cycles(400);
    reg_check(ADDR_COMMIT_COUNT, commits, 32'hFFFF_FFFF, "COMMIT_COUNT after a receive strobe without DRIFT_AUTO");
    if (u_monitor.sets_received != base + 3) begin
      fail("a receive strobe without DRIFT_AUTO sent a set");
    end

    // Receive strobe with DRIFT_AUTO
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_DRIFT_AUTO);
    u_capture.request_rx_strobe();
    wait_sets(base + 4, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_drift_set(base + 3, longint'(12'h005) - longint'(12'h900), "drift by receive strobe");
    reg_check(ADDR_TEMP_REF, 32'h005, 32'hFFFF_FFFF, "TEMP_REF after the strobe's drift step");

    // Full-scale temperature step
    u_capture.set_temp(12'hFFF);
    core_cycles(4);
    reg_write(ADDR_CMD, CMD_DRIFT);
    wait_sets(base + 5, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_drift_set(base + 4, longint'(12'hFFF) - longint'(12'h005), "drift over the full temperature range");
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_check(ADDR_COMMIT_COUNT, commits + 32'd2, 32'hFFFF_FFFF, "COMMIT_COUNT after the drift steps");

    // Coefficient window against the last set
    check_coef_readback(base + 4, 0, 31, "after drift steps");
    term5 = u_monitor.coefficient(base + 4, 5);
    reg_check(coef_i_addr(5), sign_extend_18(term5[17:0]), 32'hFFFF_FFFF, "COEF_I[5]");
    reg_check(coef_q_addr(9), sign_extend_18(term5[35:18]), 32'hFFFF_FFFF,
              "COEF_Q[9] after COEF_I[5] returns the latched Q of c_5");
  endtask

  // Two halves of the same data, each after a restart with the engine idle,
  // must give the same set when the first is processed at an s outside 4 to
  // 12 and the second at the value that it is clamped to.
  task automatic clamp_half(input logic [31:0] config_value, input int seed, input string what,
                            output int set_index, output bit ok);
    int base;
    base = u_monitor.sets_received;
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CONFIG, config_value);
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, {what, ": set after RESTART"});
    reg_write(ADDR_CMD, CMD_ARM);
    u_capture.request_half(12'h155, SOURCE_PATTERN, seed);
    u_capture.wait_idle();
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_sets(base + 2, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    reg_poll(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_HALF0_FULL | STATUS_HALF1_FULL, {what, ": engine idle"}, ok);
    set_index = base + 1;
  endtask

  task automatic check_s_clamp(input logic [3:0] s_outside, input logic [3:0] s_clamped, input int seed);
    bit ok;
    int outside_set;
    int clamped_set;
    clamp_half(32'h0001_6420 | 32'(s_outside), seed, $sformatf("half at s %0d", s_outside), outside_set, ok);
    if (!ok) begin
      return;
    end
    clamp_half(32'h0001_6420 | 32'(s_clamped), seed, $sformatf("half at s %0d", s_clamped), clamped_set, ok);
    if (!ok) begin
      return;
    end
    for (int term = 0; term < 32; term++) begin
      if (u_monitor.coefficient(outside_set, term) !== u_monitor.coefficient(clamped_set, term)) begin
        fail($sformatf("term %0d after a half at s %0d is 0x%09h, at s %0d 0x%09h", term, s_outside,
                       u_monitor.coefficient(outside_set, term), s_clamped,
                       u_monitor.coefficient(clamped_set, term)));
      end
    end
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // Exact halves: short halves after a restart, formed here from the
  // equations of the specification. The observation and reference samples
  // of the half are 0 but for two samples, so Q, w and the taps can be
  // followed in full.
  longint spec_cov_i [32][32];
  longint spec_cov_q [32][32];
  longint spec_wa_i  [32];
  longint spec_wa_q  [32];
  longint spec_phi_i [32];
  longint spec_phi_q [32];

  // Loop bound of the model, set at run time, so that the simulator keeps
  // the loops instead of unrolling 32 by 32 iterations into its build.
  int     spec_terms;

  // Term u of order 2 order + 1 of an observation sample, I or Q
  function automatic longint spec_term(input logic [31:0] sample, input int order, input bit quadrature,
                                       input int shifts [3]);
    longint x_i;
    longint x_q;
    longint x;
    longint powers [3];
    x_i       = longint'(signed'(sample[15:0]));
    x_q       = longint'(signed'(sample[31:16]));
    x         = quadrature ? x_q : x_i;
    powers[0] = rs(x_i * x_i + x_q * x_q, 13, 18);
    powers[1] = rs(powers[0] * powers[0], 17, 18);
    powers[2] = rs(powers[1] * powers[0], 17, 18);
    if (order == 0) begin
      return sat(4 * x, 18);
    end
    return rs(4 * x * powers[order - 1], 17 - shifts[order - 1], 18);
  endfunction

  task automatic spec_restart(input longint p0);
    for (int row = 0; row < spec_terms; row++) begin
      for (int column = 0; column < spec_terms; column++) begin
        spec_cov_i[row][column] = (row == column) ? (p0 <<< 12) : 0;
        spec_cov_q[row][column] = 0;
      end
      spec_wa_i[row] = (row == 0) ? (longint'(1) <<< 27) : 0;
      spec_wa_q[row] = 0;
    end
  endtask

  // Steps 1 to 12 on spec_cov and spec_wa with spec_phi
  task automatic spec_update(input logic [31:0] reference, input int s, output bit limited);
    longint g_i [32];
    longint g_q [32];
    longint sum_i;
    longint sum_q;
    longint q_i;
    longint q_q;
    longint w_i;
    longint w_q;
    longint total;
    longint alpha;
    longint e_i;
    longint e_q;
    longint denominator;
    longint mantissa;
    longint y;
    longint t;
    longint e2;
    longint largest;
    longint h_i;
    longint h_q;
    longint u;
    longint difference;
    longint k_i;
    longint k_q;
    longint c_i;
    longint c_q;
    int     position;
    int     vshift;
    int     length;
    int     hshift;
    int     shift_t;

    // Limit on the forgetting step
    limited = 1'b0;
    for (int row = 0; row < spec_terms; row++) begin
      if (spec_cov_i[row][row] >= (longint'(1) <<< 30)) begin
        limited = 1'b1;
      end
    end

    // g and alpha
    total = 0;
    for (int row = 0; row < spec_terms; row++) begin
      sum_i = 0;
      sum_q = 0;
      for (int column = 0; column < spec_terms; column++) begin
        q_i   = rs(spec_cov_i[row][column], 14, 18);
        q_q   = rs(spec_cov_q[row][column], 14, 18);
        sum_i = sum_i + q_i * spec_phi_i[column] - q_q * spec_phi_q[column];
        sum_q = sum_q + q_i * spec_phi_q[column] + q_q * spec_phi_i[column];
      end
      g_i[row] = rs(sum_i, 15, 18);
      g_q[row] = rs(sum_q, 15, 18);
      total    = total + spec_phi_i[row] * g_i[row] + spec_phi_q[row] * g_q[row];
    end
    alpha = rs(total, 17, 26);
    if (alpha < 0) begin
      alpha = 0;
    end

    // A priori error
    sum_i = 0;
    sum_q = 0;
    for (int term = 0; term < spec_terms; term++) begin
      w_i   = rs(spec_wa_i[term], 12, 18);
      w_q   = rs(spec_wa_q[term], 12, 18);
      sum_i = sum_i + w_i * spec_phi_i[term] + w_q * spec_phi_q[term];
      sum_q = sum_q + w_i * spec_phi_q[term] - w_q * spec_phi_i[term];
    end
    e_i = rs((longint'(signed'(reference[15:0])) <<< 17) - sum_i, 17, 18);
    e_q = rs((longint'(signed'(reference[31:16])) <<< 17) - sum_q, 17, 18);

    // Reciprocal
    denominator = (((longint'(1) <<< s) - 1) <<< 8) + alpha;
    position    = 0;
    while ((denominator >>> (position + 1)) > 0) begin
      position = position + 1;
    end
    if (position <= 17) begin
      mantissa = denominator <<< (17 - position);
    end else begin
      mantissa = rnd(denominator, position - 17);
    end
    if (mantissa > (longint'(1) <<< 18) - 1) begin
      mantissa = (longint'(1) <<< 18) - 1;
    end
    y = (((longint'(1) <<< 25) / (129 + 2 * ((mantissa >>> 11) & 63))) + 1) >>> 1;
    repeat (2) begin
      t  = rnd(mantissa * y, 17);
      e2 = (longint'(1) <<< 18) - t;
      y  = rnd(y * e2, 17);
      if (y > (longint'(1) <<< 18) - 1) begin
        y = (longint'(1) <<< 18) - 1;
      end
    end
    vshift = position - 8;

    // Downdate shifts
    largest = 0;
    for (int row = 0; row < spec_terms; row++) begin
      largest = (g_i[row] > largest) ? g_i[row] : (-g_i[row] > largest) ? -g_i[row] : largest;
      largest = (g_q[row] > largest) ? g_q[row] : (-g_q[row] > largest) ? -g_q[row] : largest;
    end
    length = 0;
    while ((largest >>> length) > 0) begin
      length = length + 1;
    end
    hshift  = (2 * length > 16) ? 2 * length - 16 : 0;
    shift_t = (13 + vshift > hshift) ? 13 + vshift - hshift : 0;

    // Downdate
    for (int row = 0; row < spec_terms; row++) begin
      for (int column = 0; column < spec_terms; column++) begin
        h_i        = g_i[row] * g_i[column] + g_q[row] * g_q[column];
        h_q        = g_q[row] * g_i[column] - g_i[row] * g_q[column];
        u          = rnd(y * rs(h_i, hshift, 18), shift_t);
        difference = spec_cov_i[row][column] - u;
        spec_cov_i[row][column] = sat(limited ? difference : difference + rnd(difference, s), 32);
        u          = rnd(y * rs(h_q, hshift, 18), shift_t);
        difference = spec_cov_q[row][column] - u;
        spec_cov_q[row][column] = sat(limited ? difference : difference + rnd(difference, s), 32);
      end
    end

    // Coefficient update
    for (int term = 0; term < spec_terms; term++) begin
      k_i = rs(g_i[term] * y, 9 + vshift, 18);
      k_q = rs(g_q[term] * y, 9 + vshift, 18);
      c_i = k_i * e_i + k_q * e_q;
      c_q = k_q * e_i - k_i * e_q;
      spec_wa_i[term] = sat(spec_wa_i[term] + rnd(c_i, 4), 30);
      spec_wa_q[term] = sat(spec_wa_q[term] + rnd(c_q, 4), 30);
    end
  endtask

  // The half holds `silent` updates without signal, then `updates` updates on
  // the samples, and STATUS.LIMIT must show whether any update was limited.
  task automatic check_exact_half(input logic [31:0] samples [2], input logic [31:0] references [2],
                                  input int updates, input int silent, input int s, input int shifts [3],
                                  input logic [15:0] p0);
    bit          ok;
    bit          limited;
    bit          limited_any;
    int          base;
    int          beat;
    int          mismatches;
    string       what;
    logic [31:0] sample;
    logic [31:0] reference;
    logic [35:0] expected;
    logic [35:0] seen;

    what = $sformatf("half of %0d silent and %0d updates on samples 0x%08h 0x%08h, s %0d, b %0d %0d %0d, P0 0x%04h",
                     silent, updates, samples[0], samples[1], s, shifts[0], shifts[1], shifts[2], p0);
    base = u_monitor.sets_received;
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CONFIG, {7'h0, 9'(silent + updates), 1'b0, 3'(shifts[2]), 1'b0, 3'(shifts[1]), 1'b0,
                            3'(shifts[0]), 4'(s)});
    reg_write(ADDR_P0, {16'h0, p0});
    reg_write(ADDR_STATUS, STATUS_LIMIT);
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, {what, ": set after RESTART"});

    for (int index = 0; index < 512; index++) begin
      if (index >= 7 + silent && index < 7 + silent + updates) begin
        u_capture.store_beat(index, {samples[index - 7 - silent], references[index - 7 - silent]});
      end else begin
        u_capture.store_beat(index, 64'h0);
      end
    end
    reg_write(ADDR_CMD, CMD_ARM);
    u_capture.request_half(12'h2A5, SOURCE_FILE, 0);
    u_capture.wait_idle();
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_sets(base + 2, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end

    // Update i takes samples i + 7 down to i
    spec_terms  = 32;
    limited_any = 1'b0;
    spec_restart(longint'(p0));
    for (int update = 0; update < silent + updates; update++) begin
      for (int term = 0; term < spec_terms; term++) begin
        beat   = 7 + update - term % 8;
        sample = (beat >= 7 + silent) ? samples[beat - 7 - silent] : 32'h0;
        spec_phi_i[term] = spec_term(sample, term / 8, 1'b0, shifts);
        spec_phi_q[term] = spec_term(sample, term / 8, 1'b1, shifts);
      end
      reference = (update >= silent) ? references[update - silent] : 32'h0;
      spec_update(reference, s, limited);
      limited_any = limited_any | limited;
    end

    mismatches = 0;
    for (int term = 0; term < spec_terms; term++) begin
      expected = bus_term(spec_wa_i[term], spec_wa_q[term]);
      seen     = u_monitor.coefficient(base + 1, term);
      if (seen !== expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("%s: term %0d is I %0d Q %0d, expected I %0d Q %0d", what, term,
                         coef_i(seen), coef_q(seen), coef_i(expected), coef_q(expected)));
        end
      end
    end
    reg_poll(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_HALF0_FULL | STATUS_HALF1_FULL, {what, ": engine idle"}, ok);
    reg_check(ADDR_STATUS, limited_any ? STATUS_LIMIT : 32'h0, STATUS_LIMIT, {what, ": STATUS.LIMIT"});
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // One update at P0 = 0xFFFF and s = 4 or 8 makes g large against the step
  // of k, so that one LSB of the reciprocal reaches the set. The samples and
  // P0 of the two-update halves were chosen so that one LSB of the first
  // update's downdate rounding changes a multiplier operand of the second.
  // The half on 0x2841_42D2 gives its first update the mantissa 256,528,
  // the only one here whose second e2 takes a carry from bit 11 of its
  // product.
  // From P0 = 0xFFFF at s = 4 the diagonal reaches 2^30 after 23 updates
  // without signal, so the last three updates of a half with 24 silent
  // ones are limited.
  task automatic check_exact_halves();
    check_exact_half('{32'h0000_4000, 32'h0}, '{32'h0000_8001, 32'h0}, 1, 0, 4, '{2, 4, 6}, 16'hFFFF);
    check_exact_half('{32'h1000_6000, 32'h0}, '{32'h8001_7FFF, 32'h0}, 1, 0, 4, '{2, 4, 6}, 16'hFFFF);
    check_exact_half('{32'h0000_6000, 32'h0}, '{32'h0000_8001, 32'h0}, 1, 0, 8, '{2, 4, 6}, 16'hFFFF);
    check_exact_half('{32'h1000_DCD8, 32'h0}, '{32'h8001_7FFF, 32'h0}, 1, 0, 4, '{2, 4, 6}, 16'hFFFF);
    check_exact_half('{32'h1B58_4E20, 32'h0}, '{32'h0000_8001, 32'h0}, 1, 0, 4, '{0, 0, 0}, 16'hFFFF);
    check_exact_half('{32'h2A84_D709, 32'h58F9_227B}, '{32'h5DF6_2197, 32'hD8AB_8385}, 2, 0, 4, '{2, 4, 6}, 16'h446A);
    check_exact_half('{32'h1300_42C2, 32'hC562_AA67}, '{32'h82D4_B334, 32'hF34D_A09A}, 2, 0, 4, '{2, 4, 6}, 16'h32D5);
    check_exact_half('{32'h4E91_AA8F, 32'hB78E_B449}, '{32'h8446_5E3B, 32'h83BB_F3F8}, 2, 0, 4, '{0, 0, 0}, 16'h1C55);
    check_exact_half('{32'h2841_42D2, 32'h22D2_A89F}, '{32'h0D8D_89E3, 32'h5C9F_3347}, 2, 0, 4, '{0, 0, 0}, 16'hFFFF);
    check_exact_half('{32'h2A84_D709, 32'h58F9_227B}, '{32'h5DF6_2197, 32'hD8AB_8385}, 2, 24, 4, '{2, 4, 6}, 16'hFFFF);
    check_limit_flag();
    reg_write(ADDR_P0, P0_RESET);
    reg_write(ADDR_CONFIG, CONFIG_RESET);
  endtask

  // LIMIT is sticky, cleared only by a 1 in its own bit, and drives no irq.
  task automatic check_limit_flag();
    logic [31:0] others;
    others = STATUS_ALPHA_NEG | STATUS_OVERRUN | STATUS_COMMIT;
    reg_check(ADDR_STATUS, STATUS_LIMIT, STATUS_LIMIT, "STATUS.LIMIT after the limited half");
    reg_write(ADDR_STATUS, ~STATUS_LIMIT);
    reg_check(ADDR_STATUS, STATUS_LIMIT, STATUS_LIMIT | others, "STATUS after writing ones to every bit but LIMIT");
    reg_write(ADDR_CTRL, CTRL_IRQ_ERROR | CTRL_IRQ_COMMIT);
    fabric_cycles(16);
    if (irq !== 1'b0) begin
      fail("irq high with only LIMIT set and both irq enables set");
    end
    reg_write(ADDR_STATUS, STATUS_LIMIT);
    reg_check(ADDR_STATUS, 32'h0, STATUS_LIMIT | others, "STATUS after clearing LIMIT");
    core_cycles(100);
    reg_check(ADDR_STATUS, 32'h0, STATUS_LIMIT, "STATUS.LIMIT with the engine idle after the clear");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic test_registers();
    check_reset_values("after reset");
    check_unmapped();
    check_fields();
    check_protocol();
    check_capture_window();
    check_capture_and_overrun(random_seed(), random_seed());
    check_engine_counts();
    check_drift();
    check_s_clamp(4'd15, 4'd12, random_seed());
    check_s_clamp(4'd1, 4'd4, random_seed());
    check_exact_halves();
  endtask

  // ==========================================================================
  // Core reset run
  // ==========================================================================

  task automatic test_core_reset();
    bit          ok;
    int          base;
    int          seed;
    int          status;
    logic [31:0] data;
    int          marked_words [4];

    // The slope table carries no reset and must keep its contents
    write_slopes();

    // Mid-capture
    marked_words = '{110, 128, 200, 255};
    foreach (marked_words[i]) begin
      cap_write(0, marked_words[i], u_capture.pattern_beat(555, marked_words[i]));
    end
    cap_write(2, 200, u_capture.pattern_beat(556, 200));
    seed = random_seed();
    reg_write(ADDR_CTRL, CTRL_AUTO_ARM);
    reg_write(ADDR_CMD, CMD_ARM);
    u_capture.request_half(12'h0AA, SOURCE_PATTERN, seed);
    while (u_capture.beat_index < 200 || !u_capture.active) begin
      @(posedge clk_core);
    end
    core_reset_assert();
    reads_in_core_reset(core_assert_ns + 60.0 * core_period_ns, "mid-capture reset");
    while ($realtime < core_assert_ns + 60.0 * core_period_ns) begin
      @(posedge clk_core);
    end
    @(posedge hclk);
    core_reset_release();
    access_after_core_release(ADDR_ID, ID_VALUE, 1'b1, "mid-capture reset");
    check_reset_values("after a core reset in mid-capture");
    u_capture.wait_idle();
    core_cycles(12);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the beats that followed the reset");
    cap_check(0, 0,  pattern_word(seed, 0,  1'b0), "reference word captured before the reset");
    cap_check(0, 50, pattern_word(seed, 50, 1'b0), "reference word captured before the reset");
    cap_check(0, 90, pattern_word(seed, 90, 1'b0), "reference word captured before the reset");
    cap_check(2, 90, pattern_word(seed, 90, 1'b1), "observation word captured before the reset");
    foreach (marked_words[i]) begin
      cap_check(0, marked_words[i], u_capture.pattern_beat(555, marked_words[i]),
                "reference word after the reset, beats must be ignored");
    end
    cap_check(2, 200, u_capture.pattern_beat(556, 200), "observation word after the reset, beats must be ignored");

    // Mid-update, with a write in flight
    reg_write(ADDR_CONFIG, 32'h0008_6428);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART | CMD_ARM);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set after RESTART");
    u_capture.request_half(12'h0BB, SOURCE_PATTERN, random_seed());
    reg_poll_at_least(ADDR_UPDATE_COUNT, 3, "updates before the reset", ok);
    if (!ok) begin
      return;
    end
    @(posedge hclk);
    fork
      begin
        u_master.access(1'b1, ADDR_P0, 32'h0000_0777, 3'd2, 1'b1, data, status);
      end
      begin
        fabric_cycles(int'($urandom_range(1, 6)));
        core_reset_assert();
      end
    join
    reads_in_core_reset(core_assert_ns + 80.0 * core_period_ns, "mid-update reset");
    while ($realtime < core_assert_ns + 80.0 * core_period_ns) begin
      @(posedge clk_core);
    end
    @(posedge hclk);
    core_reset_release();
    access_after_core_release(ADDR_P0, P0_RESET, 1'b1, "mid-update reset");
    fabric_cycles(40);
    check_reset_values("after a core reset in mid-update, with a P0 write cut off");

    // Covariance undefined until a restart
    base = u_monitor.sets_received;
    reg_write(ADDR_CONFIG, 32'h0004_6428);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_write(ADDR_CMD, CMD_ARM);
    u_capture.request_half(12'h0CC, SOURCE_PATTERN, random_seed());
    u_capture.wait_idle();
    core_cycles(600);
    reg_check(ADDR_STATUS, STATUS_HALF0_FULL, 32'hFFFF_FFFF, "STATUS with a full half and no restart");
    reg_check(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, "UPDATE_COUNT with no restart");
    if (u_monitor.sets_received != base) begin
      fail("a set appeared before any restart");
    end
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set after RESTART");

    // Two drift requests while the half is in hand give one step after it
    // The step runs at the capture temperature, so dT is 0 and the set must
    // equal the half's own.
    reg_poll_at_least(ADDR_UPDATE_COUNT, 1, "first update of the half", ok);
    reg_write(ADDR_CMD, CMD_DRIFT);
    reg_write(ADDR_CMD, CMD_DRIFT);
    reg_check(ADDR_CMD, CMD_DRIFT, 32'hFFFF_FFFF, "CMD with a drift step pending");
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_BUSY | STATUS_DRIFT_PEND | STATUS_HALF0_FULL | STATUS_COMMIT,
              STATUS_NO_ALPHA, "STATUS with a half in hand and a drift step pending");
    wait_sets(base + 2, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    reg_check(ADDR_UPDATE_COUNT, 32'h4, 32'hFFFF_FFFF, "UPDATE_COUNT once the first set after the drift request is sent");
    wait_sets(base + 3, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    for (int term = 0; term < 32; term++) begin
      if (u_monitor.coefficient(base + 2, term) !== u_monitor.coefficient(base + 1, term)) begin
        fail($sformatf("drift step at the capture temperature changed term %0d from 0x%09h to 0x%09h", term,
                       u_monitor.coefficient(base + 1, term), u_monitor.coefficient(base + 2, term)));
      end
    end
    core_cycles(600);
    if (u_monitor.sets_received != base + 3) begin
      fail("two drift requests gave more than one drift step");
    end
    reg_poll(ADDR_STATUS, 32'h0, STATUS_BUSY, "engine idle after the half and the drift step", ok);
    reg_check(ADDR_UPDATE_COUNT, 32'h4, 32'hFFFF_FFFF, "UPDATE_COUNT after one half of four updates");
    reg_check(ADDR_COMMIT_COUNT, 32'h3, 32'hFFFF_FFFF, "COMMIT_COUNT after a restart, a half and a drift step");
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_COMMIT, STATUS_NO_ALPHA, "STATUS after the drift step");
    reg_check(ADDR_CMD, 32'h0, 32'hFFFF_FFFF, "CMD after the drift step");
    reg_check(ADDR_TEMP_REF, 32'h0CC, 32'hFFFF_FFFF, "TEMP_REF after the half and the drift step");
    check_coef_readback(base + 2, 0, 7, "after the drift step");
    reg_check(slope_i_addr(30), 32'(slope_value(30, 1'b0)), 32'hFFFF_FFFF, "SLOPE_I[30] kept through core resets");
    reg_check(slope_q_addr(30), 32'(slope_value(30, 1'b1)), 32'hFFFF_FFFF, "SLOPE_Q[30] kept through core resets");

    // Mid coefficient transfer
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART);
    begin
      int waited;
      waited = 0;
      while (coef_valid !== 1'b1 && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        fail("no coefficient set started after RESTART");
      end
    end
    core_cycles(2);
    core_reset_assert();
    core_cycles(CORE_RESET_CYCLES + 4);
    @(posedge hclk);
    core_reset_release();
    access_after_core_release(ADDR_COMMIT_COUNT, 32'h0, 1'b1, "reset in a coefficient transfer");
    if (u_monitor.sets_received != base) begin
      fail("a set cut by a core reset was committed");
    end
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a reset in a coefficient transfer");

    // Mid-restart
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_write(ADDR_CMD, CMD_RESTART);
    core_cycles(40);
    core_reset_assert();
    core_cycles(CORE_RESET_CYCLES + 4);
    @(posedge hclk);
    core_reset_release();
    access_after_core_release(ADDR_STATUS, 32'h0, 1'b1, "reset in a restart");
    core_cycles(300);
    if (u_monitor.sets_received != base) begin
      fail("a restart cut by a core reset sent a set");
    end
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a reset in a restart");

    // Working again
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (ok) begin
      check_set_identity(base, "set after the last RESTART");
    end
    reg_poll(ADDR_STATUS, STATUS_INITIALIZED | STATUS_COMMIT, 32'hFFFF_FFFF, "STATUS after the last restart", ok);
  endtask

  // ==========================================================================
  // Fabric reset run
  // ==========================================================================

  task automatic test_fabric_reset();
    bit          ok;
    int          base;
    int          status;
    int          held;
    logic [31:0] data;
    logic [31:0] p0_value;

    reg_write(ADDR_P0, 32'h0000_0800);
    reg_write(ADDR_CONFIG, 32'h0004_6428);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_COMMIT);
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART | CMD_ARM);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set after RESTART");
    u_capture.request_half(12'h0DD, SOURCE_PATTERN, random_seed());
    reg_poll_at_least(ADDR_UPDATE_COUNT, 2, "updates before the fabric reset", ok);
    if (!ok) begin
      return;
    end

    // Fabric reset in a write, held until the core sends its set
    @(posedge hclk);
    fork
      begin
        u_master.access(1'b1, ADDR_P0, 32'h0000_0222, 3'd2, 1'b1, data, status);
      end
      begin
        fabric_cycles(4);
        #(FABRIC_DRIVE_NS);
        hresetn = 1'b0;
      end
    join
    held = 0;
    while (u_monitor.sets_received < base + 2 || held < FABRIC_RESET_CYCLES) begin
      @(posedge hclk);
      held = held + 1;
      if (held > 4 * SET_LIMIT) begin
        fail("the core sent no set while the fabric was in reset");
        break;
      end
    end
    fabric_release_with_access(1'b0, ADDR_UPDATE_COUNT, 32'h0, data, status);
    if (status != OKAY || data != 32'h4) begin
      fail($sformatf("first read after the fabric reset got %s 0x%08h, expected OKAY 0x00000004",
                     status_name(status), data));
    end
    reg_read(ADDR_P0, p0_value);
    if (p0_value != 32'h0800 && p0_value != 32'h0222) begin
      fail($sformatf("P0 reads 0x%08h after a write cut by a fabric reset, expected the old or the new value",
                     p0_value));
    end
    reg_check(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_COMMIT, 32'hFFFF_FFFF, "CTRL kept through a fabric reset");
    reg_check(ADDR_CONFIG, 32'h0004_6428, 32'hFFFF_FFFF, "CONFIG kept through a fabric reset");
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_COMMIT, STATUS_NO_ALPHA, "STATUS kept through a fabric reset");
    reg_check(ADDR_COMMIT_COUNT, 32'h2, 32'hFFFF_FFFF, "COMMIT_COUNT through a fabric reset");
    wait_irq(1'b1, 16);
    check_coef_readback(base + 1, 0, 3, "after the fabric reset");

    // Fabric reset in a read, then a write in the first cycle
    @(posedge hclk);
    fork
      begin
        u_master.access(1'b0, ADDR_ID, 32'h0, 3'd2, 1'b1, data, status);
      end
      begin
        fabric_cycles(2);
        #(FABRIC_DRIVE_NS);
        hresetn = 1'b0;
      end
    join
    fabric_cycles(FABRIC_RESET_CYCLES - 1);
    fabric_release_with_access(1'b1, ADDR_TEMP_REF, 32'h0000_0ABC, data, status);
    if (status != OKAY) begin
      fail($sformatf("write in the first cycle after the fabric reset got %s", status_name(status)));
    end
    reg_check(ADDR_TEMP_REF, 32'h0000_0ABC, 32'hFFFF_FFFF, "TEMP_REF written in the first cycle after a fabric reset");

    // Fabric reset at each late point of a write
    for (int offset = 5; offset < 14; offset++) begin
      @(posedge hclk);
      fork
        begin
          u_master.access(1'b1, ADDR_P0, 32'h0000_0100 + 32'(offset), 3'd2, 1'b1, data, status);
        end
        begin
          fabric_cycles(offset);
          #(FABRIC_DRIVE_NS);
          hresetn = 1'b0;
        end
      join
      fabric_cycles(FABRIC_RESET_CYCLES - 1);
      fabric_release_with_access(1'b0, ADDR_ID, 32'h0, data, status);
      if (status != OKAY || data != ID_VALUE) begin
        fail($sformatf("read of ID in the first cycle after a fabric reset at %0d got %s 0x%08h",
                       offset, status_name(status), data));
      end
      reg_read(ADDR_P0, data);
      if (data != p0_value && data != 32'h0000_0100 + 32'(offset)) begin
        fail($sformatf("P0 reads 0x%08h after a write cut at fabric cycle %0d, expected 0x%08h or 0x%08h",
                       data, offset, p0_value, 32'h0000_0100 + 32'(offset)));
      end
      p0_value = data;
    end

    // The core carried on throughout
    reg_check(ADDR_UPDATE_COUNT, 32'h4, 32'hFFFF_FFFF, "UPDATE_COUNT after the fabric resets");
    reg_check(ADDR_COMMIT_COUNT, 32'(u_monitor.sets_received - base), 32'hFFFF_FFFF,
              "COMMIT_COUNT against the sets seen");
  endtask

  // ==========================================================================
  // Reset sweep run
  // ==========================================================================

  bit background_halves;

  // Background captures keep the writer, the engine and the coefficient bus
  // busy, so each reset meets a random state.
  initial begin
    background_halves = 1'b0;
    forever begin
      @(posedge clk_core);
      if (background_halves && u_capture.idle()) begin
        core_cycles(int'($urandom_range(0, 300)));
        if (background_halves) begin
          u_capture.request_half(12'($urandom), SOURCE_PATTERN, random_seed());
        end
      end
    end
  end

  task automatic sweep_setup();
    logic [31:0] config_value;
    config_value = {7'h0, 9'd2, 1'b0, 3'($urandom), 1'b0, 3'($urandom), 1'b0, 3'($urandom),
                    4'($urandom_range(4, 12))};
    reg_write(ADDR_CONFIG, config_value);
    reg_write(ADDR_CAP_INDEX, 32'($urandom_range(0, 1023)));
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_AUTO_ARM);
    reg_write(ADDR_CMD, CMD_RESTART | CMD_ARM);
  endtask

  // Count of commits on the bus since the last core reset, against COMMIT_COUNT
  int sweep_set_base;

  task automatic check_commit_count(input string what);
    int          seen_first;
    int          seen_last;
    logic [31:0] data;
    seen_first = u_monitor.sets_received - sweep_set_base;
    reg_read(ADDR_COMMIT_COUNT, data);
    seen_last = u_monitor.sets_received - sweep_set_base;
    if (int'(data[15:0]) < seen_first || int'(data[15:0]) > seen_last) begin
      fail($sformatf("%s: COMMIT_COUNT %0d, but %0d to %0d sets were seen", what, data[15:0], seen_first, seen_last));
    end
  endtask

  // One swept transfer with a reset of the given kind at the given offset
  // kind 0: fabric alone, offset in fabric cycles
  // kind 1: core alone, offset in core cycles
  // kind 2: both together, offset in fabric cycles
  // Every reset is held exactly its minimum length: 36 core cycles from an
  // asynchronous assertion, and 10 sampled fabric edges.
  task automatic sweep_point(input int kind, input int offset);
    bit          write;
    int          transfer;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] data;
    logic [31:0] p0_before;
    int          status;
    real         address_ns;
    string       what;

    // Writes of P0 and reads of ID are checked; the capture window waits for
    // the writer's port and is checked only for its response.
    transfer = offset % 4;
    write    = (transfer == 0 || transfer == 3);
    addr     = (transfer == 0) ? ADDR_P0 : (transfer == 1) ? ADDR_ID
             : (transfer == 2) ? ADDR_CAP_DATA_LO : ADDR_CAP_DATA_HI;
    wdata    = {16'h0, 16'($urandom)};
    if (wdata == P0_RESET) begin
      wdata = 32'h0000_0001;
    end
    what = $sformatf("%s reset at %0d of a %s", (kind == 0) ? "fabric" : (kind == 1) ? "core" : "joint",
                     offset, (transfer == 0) ? "P0 write" : (transfer == 1) ? "ID read"
                     : (transfer == 2) ? "capture read" : "capture write");
    reg_read(ADDR_P0, p0_before);
    fabric_cycles(int'($urandom_range(0, 3)));

    @(posedge hclk);
    address_ns = $realtime;
    fork
      begin
        u_master.access(write, addr, wdata, 3'd2, 1'b1, data, status);
        if (kind == 1 && rst_core_n === 1'b0) begin
          reads_in_core_reset(core_assert_ns + real'(CORE_RESET_CYCLES) * core_period_ns, what);
        end
      end
      begin
        if (kind == 1) begin
          core_cycles(offset);
          core_reset_assert();
          core_reset_hold_minimum();
        end else begin
          fabric_cycles(offset);
          #(FABRIC_DRIVE_NS);
          hresetn = 1'b0;
          if (kind == 2) begin
            rst_core_n      = 1'b0;
            core_assert_ns  = $realtime;
            core_release_ns = 1.0e12;
            fork
              core_reset_hold_minimum();
              fabric_cycles(FABRIC_RESET_CYCLES - 1);
            join
          end else begin
            fabric_cycles(FABRIC_RESET_CYCLES - 1);
          end
        end
      end
    join

    // Outcome of the swept transfer
    if (kind == 1 && inside_core_reset(address_ns) && status != ERROR) begin
      fail($sformatf("%s: transfer inside the reset got %s", what, status_name(status)));
    end
    if (status == OKAY && transfer == 1 && data !== ID_VALUE) begin
      fail($sformatf("%s: read of ID returned 0x%08h", what, data));
    end
    if (status == NOT_TAKEN) begin
      fail($sformatf("%s: transfer was not taken", what));
    end

    // Release and the first access
    if (kind == 1) begin
      access_after_core_release(ADDR_ID, ID_VALUE, 1'b0, what);
    end else begin
      fabric_release_with_access(1'b0, ADDR_ID, 32'h0, data, status);
      if (kind == 0 && (status != OKAY || data !== ID_VALUE)) begin
        fail($sformatf("%s: read of ID in the first cycle after the release got %s 0x%08h",
                       what, status_name(status), data));
      end
      if (kind == 2) begin
        if (status == OKAY && data !== ID_VALUE) begin
          fail($sformatf("%s: read of ID in the first cycle after the release returned 0x%08h", what, data));
        end
        if (status != OKAY) begin
          access_after_core_release(ADDR_ID, ID_VALUE, 1'b0, what);
        end
      end
    end

    // State after the reset
    if (kind == 0) begin
      reg_read(ADDR_P0, data);
      if (transfer == 0 && data !== p0_before && data !== wdata) begin
        fail($sformatf("%s: P0 reads 0x%08h, expected 0x%08h or 0x%08h", what, data, p0_before, wdata));
      end
      if (transfer != 0 && data !== p0_before) begin
        fail($sformatf("%s: P0 reads 0x%08h, expected 0x%08h", what, data, p0_before));
      end
      reg_write(ADDR_P0, wdata ^ 32'h0000_5A5A);
      reg_check(ADDR_P0, wdata ^ 32'h0000_5A5A, 32'hFFFF_FFFF, {what, ": P0 written after the reset"});
      check_commit_count(what);
    end else begin
      sweep_set_base = u_monitor.sets_received;
      reg_check(ADDR_P0, P0_RESET, 32'hFFFF_FFFF, {what, ": P0 after the reset"});
      reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": STATUS after the reset"});
      fabric_cycles(12);
      reg_check(ADDR_P0, P0_RESET, 32'hFFFF_FFFF, {what, ": P0 later, the cut write never lands"});
      reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after the reset"});
      sweep_setup();
    end
  endtask

  task automatic test_reset_sweep();
    bit          ok;
    logic [31:0] data;
    int          status;
    longint      start;
    int          core_span;
    int          fabric_span;

    // Random start state
    sweep_set_base = u_monitor.sets_received;
    reg_write(ADDR_TEMP_REF, 32'($urandom));
    reg_write(ADDR_P0, {16'h0, 16'($urandom)});
    sweep_setup();
    background_halves = 1'b1;
    core_cycles(int'($urandom_range(1500, 2500)));

    // Length of one transfer, which the sweep covers with a margin
    @(posedge hclk);
    start = core_cycle;
    u_master.access(1'b1, ADDR_P0, 32'h0000_0123, 3'd2, 1'b1, data, status);
    core_span   = int'(core_cycle - start) + 4;
    fabric_span = int'(real'(core_span) * core_period_ns / FABRIC_PERIOD_NS) + 2;
    $display("reset sweep over %0d core and %0d fabric cycles of a transfer", core_span, fabric_span);

    for (int offset = 0; offset < fabric_span; offset++) begin
      sweep_point(0, offset);
    end
    for (int offset = 0; offset < core_span; offset++) begin
      sweep_point(1, offset);
    end
    for (int offset = 0; offset < fabric_span; offset++) begin
      sweep_point(2, offset);
    end

    // Still working after the sweep
    background_halves = 1'b0;
    u_capture.wait_idle();
    reg_poll(ADDR_STATUS, STATUS_INITIALIZED, STATUS_INITIALIZED, "restart after the sweep", ok);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the sweep");
  endtask

  // ==========================================================================
  // Temperature reference runs
  // ==========================================================================

  // A step that runs sends its set well within this many cycles
  localparam int DROP_WAIT   = 600;
  localparam int ENGINE_IDLE = 200;

  // Start cycle of the step that the last placed strobe requests
  longint step_start_cycle;

  // A TEMP_REF write and a tdd_rx_strobe, placed so that the write lands in
  // cycle S + offset, where S is the start cycle of the drift step that the
  // strobe requests. A write lands in the core cycle that ends at the fifth
  // core edge after the hclk edge ending its first data-phase cycle, and a
  // strobe in cycle n starts the step in cycle n + 2 with the engine idle.
  // Both rules are the interface description's.
  task automatic temp_ref_write_at_step(input logic [11:0] value, input int offset, input string what);
    real         now_ns;
    longint      start_ps;
    longint      start_cycle;
    longint      fabric_ps;
    longint      data_edge_ps;
    longint      first_edge;
    longint      land_cycle;
    longint      strobe_cycle;
    int          lead;
    int          status;
    logic [31:0] data;

    @(posedge hclk);
    now_ns      = $realtime;
    start_ps    = longint'(now_ns * 1000.0);
    start_cycle = core_cycle;
    fabric_ps   = longint'(FABRIC_PERIOD_NS * 1000.0);

    // Fabric cycles before the address phase, enough for a strobe ahead of it
    lead = -1;
    do begin
      lead         = lead + 1;
      data_edge_ps = start_ps + longint'(lead + 2) * fabric_ps;
      first_edge   = (data_edge_ps - core_edge_ps) / core_period_ps + 1;
      land_cycle   = start_cycle + first_edge + 3;
      strobe_cycle = land_cycle - 2 - longint'(offset);
    end while (strobe_cycle <= start_cycle);
    if ((data_edge_ps - core_edge_ps) % core_period_ps == 0) begin
      fail($sformatf("%s: a core edge falls on the hclk edge of the write, so its cycle is not defined", what));
    end
    step_start_cycle = strobe_cycle + 2;

    fork
      begin
        repeat (lead) @(posedge hclk);
        u_master.access(1'b1, ADDR_TEMP_REF, {20'h0, value}, 3'd2, 1'b1, data, status);
        if (status != OKAY) begin
          fail($sformatf("%s: TEMP_REF write got %s", what, status_name(status)));
        end
      end
      begin
        repeat (int'(strobe_cycle - start_cycle)) @(posedge clk_core);
        u_capture.request_rx_strobe();
      end
    join
  endtask

  // A request that finds no valid reference leaves no trace but TEMP_REF
  task automatic check_no_step(input int sets_before, input logic [31:0] commits, input logic [31:0] status,
                               input logic [11:0] reference, input string what);
    core_cycles(DROP_WAIT);
    if (u_monitor.sets_received != sets_before) begin
      fail($sformatf("%s: a drift step without a valid reference sent %0d set(s)", what,
                     u_monitor.sets_received - sets_before));
    end
    reg_check(ADDR_COMMIT_COUNT, commits, 32'hFFFF_FFFF, {what, ": COMMIT_COUNT"});
    reg_check(ADDR_STATUS, status, STATUS_NO_ALPHA, {what, ": STATUS"});
    reg_check(ADDR_CMD, 32'h0, 32'hFFFF_FFFF, {what, ": CMD"});
    reg_check(ADDR_TEMP_REF, {20'h0, reference}, 32'hFFFF_FFFF, {what, ": TEMP_REF"});
  endtask

  task automatic restart_identity(input string what, output int base, output bit ok);
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, {what, ": set after RESTART"});
    accumulators_identity();
    base = base + 1;
  endtask

  task automatic core_reset_between(input string what);
    core_reset_assert();
    core_cycles(CORE_RESET_CYCLES + 4);
    @(posedge hclk);
    core_reset_release();
    access_after_core_release(ADDR_TEMP_REF, 32'h0, 1'b1, what);
  endtask

  // Drift requests after a core reset, before and after a TEMP_REF write
  task automatic test_no_reference();
    bit          ok;
    int          base;
    logic [31:0] idle_status;

    // Restart, and a full half that the engine may not take
    write_slopes();
    reg_write(ADDR_CMD, CMD_ARM);
    restart_identity("after reset", base, ok);
    if (!ok) begin
      return;
    end
    u_capture.request_half(12'h2C0, SOURCE_PATTERN, random_seed());
    u_capture.wait_idle();
    core_cycles(12);
    reg_write(ADDR_STATUS, STATUS_COMMIT);
    reg_write(ADDR_CTRL, CTRL_DRIFT_AUTO);
    idle_status = STATUS_INITIALIZED | STATUS_HALF0_FULL;
    reg_check(ADDR_STATUS, idle_status, 32'hFFFF_FFFF, "STATUS with a full half and no reference");

    // Both kinds of request before the first half is taken
    u_capture.set_temp(12'h800);
    core_cycles(4);
    u_capture.request_rx_strobe();
    check_no_step(base, 32'h1, idle_status, 12'h000, "receive strobe before the first half");
    reg_write(ADDR_CMD, CMD_DRIFT);
    check_no_step(base, 32'h1, idle_status, 12'h000, "DRIFT command before the first half");

    // A write landing in the step's start cycle is too late for that step
    temp_ref_write_at_step(12'h7C0, 0, "write landing in the start cycle");
    check_no_step(base, 32'h1, idle_status, 12'h7C0, "write landing in the start cycle");

    // and gives the next request its reference
    reg_write(ADDR_CMD, CMD_DRIFT);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_drift_set(base, 64, "step after the late write");
    reg_check(ADDR_TEMP_REF, 32'h800, 32'hFFFF_FFFF, "TEMP_REF after the step");
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_ARMED | STATUS_COMMIT, STATUS_NO_ALPHA,
              "STATUS after the step discarded the half");

    // A core reset clears the reference, and a restart does not give one
    core_reset_between("core reset with a valid reference");
    restart_identity("after the core reset", base, ok);
    if (!ok) begin
      return;
    end
    reg_write(ADDR_STATUS, STATUS_COMMIT);
    reg_write(ADDR_CTRL, CTRL_DRIFT_AUTO);
    u_capture.request_rx_strobe();
    check_no_step(base, 32'h1, STATUS_INITIALIZED, 12'h000, "receive strobe after the core reset");

    // A write landing one cycle before the step's start gives it its reference
    temp_ref_write_at_step(12'h7D0, -1, "write landing one cycle before the start");
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_drift_set(base, 48, "write landing one cycle before the start");
    reg_check(ADDR_TEMP_REF, 32'h800, 32'hFFFF_FFFF, "TEMP_REF after the step");
    reg_check(ADDR_COMMIT_COUNT, 32'h2, 32'hFFFF_FFFF, "COMMIT_COUNT after the step");
  endtask

  // TEMP_REF writes landing from four cycles before a drift step's start to
  // past its commit, each followed by a second step that shows the T_ref
  // left. Every point starts from a restart, so that a miss stays its own.
  task automatic test_tref_order();
    localparam logic [11:0] REFERENCE = 12'h400;
    localparam logic [11:0] WRITTEN   = 12'h40B;
    localparam logic [11:0] FIRST     = 12'h415;
    localparam logic [11:0] SECOND    = 12'h3F9;

    bit          ok;
    int          base;
    int          offset;
    int          errors_before;
    int          missed;
    int          first_missed;
    int          last_missed;
    longint      commit_offset;
    longint      delta;
    logic [11:0] left;
    string       what;

    write_slopes();
    reg_write(ADDR_CTRL, CTRL_DRIFT_AUTO);
    commit_offset = 0;
    missed        = 0;
    first_missed  = 0;
    last_missed   = 0;

    for (offset = -4; offset <= commit_offset + 3; offset++) begin
      watchdog_after(0.0);
      errors_before = total_errors();
      what = $sformatf("write landing in cycle S%0s%0d of the step", (offset < 0) ? "" : "+", offset);
      restart_identity(what, base, ok);
      if (!ok) begin
        return;
      end
      reg_write(ADDR_TEMP_REF, {20'h0, REFERENCE});
      u_capture.set_temp(FIRST);
      core_cycles(ENGINE_IDLE);

      // Used by the step, lost to its load of T_ref, or standing after it
      if (offset <= 1) begin
        delta = longint'(FIRST) - longint'(WRITTEN);
        left  = FIRST;
      end else if (offset == 2) begin
        delta = longint'(FIRST) - longint'(REFERENCE);
        left  = FIRST;
      end else begin
        delta = longint'(FIRST) - longint'(REFERENCE);
        left  = WRITTEN;
      end

      temp_ref_write_at_step(WRITTEN, offset, what);
      wait_sets(base + 1, SET_LIMIT, ok);
      if (!ok) begin
        return;
      end
      commit_offset = commit_cycle - step_start_cycle;
      check_drift_set(base, delta, what);
      reg_check(ADDR_TEMP_REF, {20'h0, left}, 32'hFFFF_FFFF, {what, ": TEMP_REF after the step"});

      u_capture.set_temp(SECOND);
      core_cycles(4);
      reg_write(ADDR_CMD, CMD_DRIFT);
      wait_sets(base + 2, SET_LIMIT, ok);
      if (!ok) begin
        return;
      end
      check_drift_set(base + 1, longint'(SECOND) - longint'(left), {what, ": next step"});

      if (total_errors() != errors_before) begin
        last_missed  = offset;
        first_missed = (missed == 0) ? offset : first_missed;
        missed       = missed + 1;
      end
    end
    $display("writes landed in cycles S-4 to S+%0d, the step's commit in cycle S+%0d", offset - 1, commit_offset);
    if (missed != 0) begin
      what = $sformatf("%0d write offsets failed, from S%0s%0d to S%0s%0d", missed,
                       (first_missed < 0) ? "" : "+", first_missed, (last_missed < 0) ? "" : "+", last_missed);
      $display("%s", what);
      fail(what);
    end
  endtask

  // RESTART in mid-half with a drift step pending, then a restart between a
  // TEMP_REF write and a step
  task automatic test_restart_drift();
    bit ok;
    int base;

    write_slopes();
    reg_write(ADDR_CONFIG, 32'h0008_6428);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_write(ADDR_CMD, CMD_ARM);
    restart_identity("before the half", base, ok);
    if (!ok) begin
      return;
    end

    // The step runs after the half at the capture temperature, so dT is 0
    // and its set must equal the half's own.
    u_capture.request_half(12'h2C0, SOURCE_PATTERN, random_seed());
    reg_poll_at_least(ADDR_UPDATE_COUNT, 1, "first update of the half", ok);
    if (!ok) begin
      return;
    end
    reg_write(ADDR_CMD, CMD_DRIFT);
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_BUSY | STATUS_DRIFT_PEND | STATUS_HALF0_FULL | STATUS_COMMIT,
              STATUS_NO_ALPHA, "STATUS with a half in hand and a drift step pending");
    reg_write(ADDR_CMD, CMD_RESTART);
    wait_sets(base + 1, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set of the restart in mid-half");
    wait_sets(base + 2, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    wait_sets(base + 3, DROP_WAIT, ok);
    if (!ok) begin
      fail("the drift step requested before the restart did not run after the half");
      return;
    end
    for (int term = 0; term < 32; term++) begin
      if (u_monitor.coefficient(base + 2, term) !== u_monitor.coefficient(base + 1, term)) begin
        fail($sformatf("drift step after the half changed term %0d from 0x%09h to 0x%09h", term,
                       u_monitor.coefficient(base + 1, term), u_monitor.coefficient(base + 2, term)));
      end
    end
    core_cycles(DROP_WAIT);
    if (u_monitor.sets_received != base + 3) begin
      fail($sformatf("%0d sets after the half's drift step", u_monitor.sets_received - base - 3));
    end
    reg_poll(ADDR_STATUS, 32'h0, STATUS_BUSY, "engine idle after the half and the drift step", ok);
    reg_check(ADDR_UPDATE_COUNT, 32'h8, 32'hFFFF_FFFF, "UPDATE_COUNT after the half");
    reg_check(ADDR_COMMIT_COUNT, 32'h4, 32'hFFFF_FFFF, "COMMIT_COUNT after two restarts, the half and the step");
    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_COMMIT, STATUS_NO_ALPHA, "STATUS after the drift step");
    reg_check(ADDR_TEMP_REF, 32'h2C0, 32'hFFFF_FFFF, "TEMP_REF after the half and the drift step");

    // RESTART and DRIFT in one write after a TEMP_REF write: the restart runs
    // first and the step keeps the written reference.
    core_reset_between("core reset after the half");
    reg_write(ADDR_TEMP_REF, 32'h250);
    u_capture.set_temp(12'h260);
    core_cycles(4);
    base = u_monitor.sets_received;
    reg_write(ADDR_CMD, CMD_RESTART | CMD_DRIFT);
    wait_sets(base + 2, SET_LIMIT, ok);
    if (!ok) begin
      return;
    end
    check_set_identity(base, "set of the restart before the step");
    accumulators_identity();
    check_drift_set(base + 1, 16, "step after the restart");
    reg_check(ADDR_TEMP_REF, 32'h260, 32'hFFFF_FFFF, "TEMP_REF after the step");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic run_test(input string name);
    test_name = name;
    watchdog_after(0.0);
    case (name)
      "basic", "alternate_s", "saturation", "drift", "restart_mid", "workload", "silence",
      "drift_stale": begin
        run_scenario(name);
      end
      "registers": begin
        test_registers();
      end
      "core_reset": begin
        test_core_reset();
      end
      "fabric_reset": begin
        test_fabric_reset();
      end
      "reset_sweep": begin
        test_reset_sweep();
      end
      "no_reference": begin
        test_no_reference();
      end
      "tref_order": begin
        test_tref_order();
      end
      "restart_drift": begin
        test_restart_drift();
      end
      default: begin
        fail($sformatf("unknown run '%s' (+test=NAME[,NAME])", name));
      end
    endcase
  endtask

  // Both resets again, each longer than its minimum, so that the next test
  // of a list starts as after the first reset
  task automatic reset_between_tests();
    background_halves = 1'b0;
    u_capture.wait_idle();
    @(posedge hclk);
    #(FABRIC_DRIVE_NS);
    hresetn         = 1'b0;
    rst_core_n      = 1'b0;
    core_assert_ns  = $realtime;
    core_release_ns = 1.0e12;
    core_cycles(CORE_RESET_CYCLES + 4);
    fabric_cycles(FABRIC_RESET_CYCLES);
    @(posedge hclk);
    #(FABRIC_DRIVE_NS);
    hresetn = 1'b1;
    #(FABRIC_PERIOD_NS / 3.0);
    core_reset_release();
    fabric_cycles(8);
  endtask

  // A run is one test or a comma-separated list of tests, which keeps the
  // sign-off's limit of twelve runs.
  initial begin
    int    seed;
    int    first;
    string run_list;

    rst_core_n      = 1'b0;
    hresetn         = 1'b0;
    checks_enabled  = 1'b0;
    core_assert_ns  = 0.0;
    core_release_ns = 1.0e12;
    sweep_set_base  = 0;

    if (!$value$plusargs("test=%s", run_list)) begin
      run_list = "none";
    end
    test_name = run_list;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    fork
      begin
        while ($realtime < watchdog_ns) begin
          #(watchdog_ns - $realtime);
        end
        $display("CHECK FAILED at %0.3f ns [%s]: watchdog, the run did not finish", $realtime, test_name);
        $display("BENCH FAIL %s: watchdog time-out", run_list);
        $finish(0);
      end
    join_none

    initial_reset();

    first = 0;
    for (int index = 0; index <= run_list.len(); index++) begin
      if (index == run_list.len() || run_list[index] == ",") begin
        if (first > 0) begin
          reset_between_tests();
        end
        run_test(run_list.substr(first, index - 1));
        first = index + 1;
      end
    end

    test_name = run_list;
    finish_run();
  end

endmodule
