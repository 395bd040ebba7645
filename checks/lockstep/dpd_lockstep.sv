// ============================================================================
// dpd_lockstep.sv: release 3.0 beside the adapter, compared at the ports
// ============================================================================

`timescale 1ns/1ps

module dpd_lockstep (
  input logic         cap_valid,
  input logic [63:0]  cap_data,
  input logic         coef_valid,
  input logic [2:0]   coef_beat,
  input logic [143:0] coef_data,
  input logic         coef_commit,
  input logic         tdd_tx_strobe,
  input logic         tdd_rx_strobe,
  input logic [11:0]  temp_code,
  input logic         hclk,
  input logic         hresetn,
  input logic         hsel,
  input logic [11:0]  haddr,
  input logic [1:0]   htrans,
  input logic         hwrite,
  input logic [2:0]   hsize,
  input logic [2:0]   hburst,
  input logic [3:0]   hprot,
  input logic [31:0]  hwdata,
  input logic         hready,
  input logic         hreadyout,
  input logic         hresp,
  input logic [31:0]  hrdata,
  input logic         irq,
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [23:0]  scan_in
);

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [2:0]  SIZE_WORD     = 3'd2;
  localparam logic [31:0] VERSION_FIELD = 32'h0000_FF00;
  localparam int          REPORT_LIMIT  = 20;

  // Outputs that the interface defines in functional mode
  typedef struct packed {
    logic         coef_valid;
    logic [2:0]   coef_beat;
    logic [143:0] coef_data;
    logic         coef_commit;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         irq;
  } port_values_t;

  // ==========================================================================
  // Release 3.0
  // ==========================================================================

  port_values_t current_ports;
  port_values_t release_ports;

  r30_dpd_adapter u_release (
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .coef_valid    (release_ports.coef_valid),
    .coef_beat     (release_ports.coef_beat),
    .coef_data     (release_ports.coef_data),
    .coef_commit   (release_ports.coef_commit),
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
    .hreadyout     (release_ports.hreadyout),
    .hresp         (release_ports.hresp),
    .hrdata        (release_ports.hrdata),
    .irq           (release_ports.irq),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  assign current_ports = '{coef_valid, coef_beat, coef_data, coef_commit, hreadyout, hresp, hrdata, irq};

  // ==========================================================================
  // Memory clock gates
  // ==========================================================================

  // Each gate's enable against the enable pin of the SRAM behind it, named
  // upward from the adapter. A name that the RTL lacks fails elaboration.
  localparam int LANE_GATES   = 16;
  localparam int MEMORY_GATES = LANE_GATES + 5;

  logic [MEMORY_GATES-1:0] gate_enables;
  logic [MEMORY_GATES-1:0] memory_enables;
  string                   gate_names [MEMORY_GATES];

  for (genvar lane_number = 0; lane_number < 8; lane_number++) begin : lane_gates
    assign gate_enables[2 * lane_number]       = lane[lane_number].u_tile.u_lane.u_bank.u_rd_gate.enable;
    assign memory_enables[2 * lane_number]     = lane[lane_number].u_tile.u_lane.u_bank.u_macro.ren_in;
    assign gate_enables[2 * lane_number + 1]   = lane[lane_number].u_tile.u_lane.u_bank.u_wr_gate.enable;
    assign memory_enables[2 * lane_number + 1] = lane[lane_number].u_tile.u_lane.u_bank.u_macro.wen_in;

    initial begin
      gate_names[2 * lane_number]     = $sformatf("lane[%0d].u_tile.u_lane.u_bank.u_rd_gate (ren_in)", lane_number);
      gate_names[2 * lane_number + 1] = $sformatf("lane[%0d].u_tile.u_lane.u_bank.u_wr_gate (wen_in)", lane_number);
    end
  end

  assign gate_enables[LANE_GATES]       = u_capture.u_bank_ref0.u_gate.enable;
  assign memory_enables[LANE_GATES]     = u_capture.u_bank_ref0.u_macro.ce_in;
  assign gate_enables[LANE_GATES + 1]   = u_capture.u_bank_ref1.u_gate.enable;
  assign memory_enables[LANE_GATES + 1] = u_capture.u_bank_ref1.u_macro.ce_in;
  assign gate_enables[LANE_GATES + 2]   = u_capture.u_bank_obs0.u_gate.enable;
  assign memory_enables[LANE_GATES + 2] = u_capture.u_bank_obs0.u_macro.ce_in;
  assign gate_enables[LANE_GATES + 3]   = u_capture.u_bank_obs1.u_gate.enable;
  assign memory_enables[LANE_GATES + 3] = u_capture.u_bank_obs1.u_macro.ce_in;
  assign gate_enables[LANE_GATES + 4]   = u_coefficients.u_slope.u_gate.enable;
  assign memory_enables[LANE_GATES + 4] = u_coefficients.u_slope.u_macro.ce_in;

  initial begin
    gate_names[LANE_GATES]     = "u_capture.u_bank_ref0.u_gate (ce_in)";
    gate_names[LANE_GATES + 1] = "u_capture.u_bank_ref1.u_gate (ce_in)";
    gate_names[LANE_GATES + 2] = "u_capture.u_bank_obs0.u_gate (ce_in)";
    gate_names[LANE_GATES + 3] = "u_capture.u_bank_obs1.u_gate (ce_in)";
    gate_names[LANE_GATES + 4] = "u_coefficients.u_slope.u_gate (ce_in)";
  end

  longint gate_faults = 0;

  task automatic check_gates(input logic [MEMORY_GATES-1:0] gate_value, input logic [MEMORY_GATES-1:0] memory_value);
    for (int gate = 0; gate < MEMORY_GATES; gate++) begin
      if (gate_value[gate] !== memory_value[gate]) begin
        gate_faults = gate_faults + 1;
        if (gate_faults <= REPORT_LIMIT) begin
          $error("lockstep gate fault at %0.3f ns: %s enable is %b, the SRAM's pin %b",
                 $realtime, gate_names[gate], gate_value[gate], memory_value[gate]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Sampling
  // ==========================================================================

  clocking core_edge @(posedge clk_core);
    input current_ports, release_ports, rst_core_n, hresetn;
    input gate_enables, memory_enables;
  endclocking

  clocking fabric_edge @(posedge hclk);
    input current_ports, release_ports, rst_core_n, hresetn;
    input hsel, haddr, htrans, hwrite, hsize, hready, hresp;
  endclocking

  // ==========================================================================
  // End of the first reset
  // ==========================================================================

  bit core_reset_seen   = 1'b0;
  bit fabric_reset_seen = 1'b0;
  bit armed             = 1'b0;

  task automatic follow_resets(input logic core_reset_n, input logic fabric_reset_n);
    if (core_reset_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (fabric_reset_n === 1'b0) begin
      fabric_reset_seen = 1'b1;
    end
    if (core_reset_seen && fabric_reset_seen && core_reset_n === 1'b1 && fabric_reset_n === 1'b1) begin
      armed = 1'b1;
    end
  endtask

  // ==========================================================================
  // ID read tracking
  // ==========================================================================

  // hrdata is a register that the core's answer loads, so the value of an ID
  // read stays on the port after its data phase. The version field is masked
  // from the data phase of an ID read until a later transfer that the core
  // answered (wait states, then OKAY) ends, which reloads hrdata.
  bit data_phase_open = 1'b0;
  bit data_phase_id   = 1'b0;
  bit data_phase_wait = 1'b0;
  bit hrdata_holds_id = 1'b0;

  task automatic follow_transfers();
    if (fabric_edge.hresetn !== 1'b1) begin
      data_phase_open = 1'b0;
    end else if (fabric_edge.hready === 1'b1) begin
      if (data_phase_open && !data_phase_id && data_phase_wait && fabric_edge.hresp === 1'b0) begin
        hrdata_holds_id = 1'b0;
      end
      data_phase_open = fabric_edge.hsel === 1'b1 && fabric_edge.htrans[1] === 1'b1;
      data_phase_id   = data_phase_open && fabric_edge.hwrite === 1'b0
                     && fabric_edge.haddr === ADDR_ID && fabric_edge.hsize === SIZE_WORD;
      data_phase_wait = 1'b0;
      if (data_phase_id) begin
        hrdata_holds_id = 1'b1;
      end
    end else begin
      data_phase_wait = 1'b1;
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================

  longint core_compares   = 0;
  longint fabric_compares = 0;
  longint mismatches      = 0;

  task automatic check_port(input string clock_name, input string port_name,
                            input logic [143:0] current_value, input logic [143:0] release_value);
    if (current_value !== release_value) begin
      mismatches = mismatches + 1;
      if (mismatches <= REPORT_LIMIT) begin
        $error("lockstep mismatch at %0.3f ns (%s): %s is %0h, release 3.0 gives %0h",
               $realtime, clock_name, port_name, current_value, release_value);
      end
    end
  endtask

  task automatic compare_ports(input string clock_name, input port_values_t current_value,
                               input port_values_t release_value);
    if (hrdata_holds_id) begin
      current_value.hrdata = current_value.hrdata | VERSION_FIELD;
      release_value.hrdata = release_value.hrdata | VERSION_FIELD;
    end
    check_port(clock_name, "coef_valid", current_value.coef_valid, release_value.coef_valid);
    check_port(clock_name, "coef_beat", current_value.coef_beat, release_value.coef_beat);
    check_port(clock_name, "coef_data", current_value.coef_data, release_value.coef_data);
    check_port(clock_name, "coef_commit", current_value.coef_commit, release_value.coef_commit);
    check_port(clock_name, "hreadyout", current_value.hreadyout, release_value.hreadyout);
    check_port(clock_name, "hresp", current_value.hresp, release_value.hresp);
    check_port(clock_name, "hrdata", current_value.hrdata, release_value.hrdata);
    check_port(clock_name, "irq", current_value.irq, release_value.irq);
  endtask

  always @(core_edge) begin
    follow_resets(core_edge.rst_core_n, core_edge.hresetn);
    if (armed) begin
      core_compares = core_compares + 1;
      compare_ports("clk_core", core_edge.current_ports, core_edge.release_ports);
      check_gates(core_edge.gate_enables, core_edge.memory_enables);
    end
  end

  always @(fabric_edge) begin
    follow_resets(fabric_edge.rst_core_n, fabric_edge.hresetn);
    follow_transfers();
    if (armed) begin
      fabric_compares = fabric_compares + 1;
      compare_ports("hclk", fabric_edge.current_ports, fabric_edge.release_ports);
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    $display("lockstep: %0d cycles compared (%0d clk_core, %0d hclk), %0d mismatches",
             core_compares + fabric_compares, core_compares, fabric_compares, mismatches);
    if (core_compares == 0 || fabric_compares == 0) begin
      $error("lockstep: no cycle of one clock was compared, so the run shows nothing");
    end
    if (mismatches > 0) begin
      $error("lockstep: %0d mismatches with release 3.0", mismatches);
    end
    $display("lockstep: %0d memory clock gates held to their enables, %0d faults", MEMORY_GATES, gate_faults);
    if (gate_faults > 0) begin
      $error("lockstep: %0d cycles in which a memory clock gate's enable differed from its SRAM's", gate_faults);
    end
  end

endmodule

bind dpd_adapter dpd_lockstep u_lockstep (.*);
