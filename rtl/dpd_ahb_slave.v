// ============================================================================
// dpd_ahb_slave.v: AHB-Lite register slave, fabric half of crossing
// ============================================================================

module dpd_ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,
  output wire        irq,

  output wire        cross_req,
  output wire        cross_write,
  output wire [9:0]  cross_addr,
  output wire [31:0] cross_wdata,
  output wire        fabric_ready,
  input  wire        cross_ack,
  input  wire [31:0] cross_rdata,
  input  wire        core_ready,
  input  wire        core_irq
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_LOAD    = 3'd1;
  localparam [2:0] STATE_ACK     = 3'd2;
  localparam [2:0] STATE_RELEASE = 3'd3;
  localparam [2:0] STATE_ERROR   = 3'd4;
  localparam [2:0] STATE_LAST    = 3'd5;

  // Core view
  wire ack_sync;
  wire core_ready_sync;

  // The acknowledge reads as high for two cycles after a fabric reset, so a
  // request is never raised before its true level is known.
  dpd_sync #(
    .RESET_VALUE (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // The core reads as ready for two cycles after a fabric reset, so a
  // transfer in the first cycle is taken. Until the true state is known the
  // request is held back by the acknowledge above, and a core in reset then
  // ends the transfer with an ERROR.
  dpd_sync #(
    .RESET_VALUE (1)
  ) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  dpd_sync #(
    .RESET_VALUE (0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_irq),
    .q     (irq)
  );

  // Address phase
  wire transfer_taken;
  wire transfer_invalid;

  reg  [2:0]  state_q;
  reg         hreadyout_q;
  reg         hresp_q;
  reg         phase_write_q;
  reg  [9:0]  phase_addr_q;

  assign transfer_taken   = hreadyout_q & hsel & hready & htrans[1];
  assign transfer_invalid = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~core_ready_sync;

  always @(posedge hclk) begin
    if (transfer_taken) begin
      phase_write_q <= hwrite;
      phase_addr_q  <= haddr[11:2];
    end
  end

  // Holding registers and request
  wire handshake_idle;

  reg         req_q;
  reg         hold_write_q;
  reg  [9:0]  hold_addr_q;
  reg  [31:0] hold_wdata_q;
  reg  [31:0] hrdata_q;
  reg         fabric_ready_q;

  assign handshake_idle = ~req_q & ~ack_sync;

  // Write data is taken in the first data-phase cycle. Only after a fabric
  // reset can the core still hold its acknowledge then, and the master keeps
  // hwdata stable through the wait states until it falls.
  always @(posedge hclk) begin
    if (state_q == STATE_LOAD && core_ready_sync && handshake_idle) begin
      hold_write_q <= phase_write_q;
      hold_addr_q  <= phase_addr_q;
      hold_wdata_q <= hwdata;
    end
  end

  always @(posedge hclk) begin
    if (state_q == STATE_ACK && ack_sync) begin
      hrdata_q <= cross_rdata;
    end
  end

  always @(posedge hclk) begin
    fabric_ready_q <= hresetn;
  end

  // Transfer control
  always @(posedge hclk) begin
    if (!hresetn) begin
      state_q     <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      req_q       <= 1'b0;
    end else begin
      case (state_q)
        STATE_LOAD: begin
          if (!core_ready_sync) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (handshake_idle) begin
            state_q <= STATE_ACK;
            req_q   <= 1'b1;
          end
        end

        STATE_ACK: begin
          if (ack_sync) begin
            state_q <= STATE_RELEASE;
            req_q   <= 1'b0;
          end else if (!core_ready_sync) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
            req_q   <= 1'b0;
          end
        end

        STATE_RELEASE: begin
          if (!ack_sync) begin
            state_q     <= STATE_IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        STATE_ERROR: begin
          state_q     <= STATE_LAST;
          hreadyout_q <= 1'b1;
        end

        default: begin
          if (transfer_taken) begin
            state_q     <= transfer_invalid ? STATE_ERROR : STATE_LOAD;
            hreadyout_q <= 1'b0;
            hresp_q     <= transfer_invalid;
          end else begin
            state_q <= STATE_IDLE;
            hresp_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Outputs
  assign hreadyout    = hreadyout_q;
  assign hresp        = hresp_q;
  assign hrdata       = hrdata_q;
  assign cross_req    = req_q;
  assign cross_write  = hold_write_q;
  assign cross_addr   = hold_addr_q;
  assign cross_wdata  = hold_wdata_q;
  assign fabric_ready = fabric_ready_q;

endmodule
