// ============================================================================
// dpd_ahb_master.sv: AHB-Lite master for the register bus
// ============================================================================

`timescale 1ns/1ps

module dpd_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int  DEPTH       = 16;
  localparam int  WAIT_LIMIT  = 400;
  localparam real DRIVE_DELAY = 0.2;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int NOT_TAKEN = 2;
  localparam int ABORTED   = 3;

  // Transfer list
  logic        entry_write  [DEPTH];
  logic [11:0] entry_addr   [DEPTH];
  logic [31:0] entry_wdata  [DEPTH];
  logic [2:0]  entry_size   [DEPTH];
  logic [1:0]  entry_trans  [DEPTH];
  logic        entry_select [DEPTH];
  logic        entry_block  [DEPTH];
  int          entry_count;

  // Outcomes
  int          result_status [DEPTH];
  logic [31:0] result_rdata  [DEPTH];
  int          result_wait   [DEPTH];
  int          error_count;
  logic        hready_block;

  assign hready = hreadyout & !hready_block;

  initial begin
    entry_count  = 0;
    error_count  = 0;
    hready_block = 1'b0;
    hsel         = 1'b0;
    haddr        = 12'h000;
    htrans       = TRANS_IDLE;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hburst       = 3'd0;
    hprot        = 4'd3;
    hwdata       = 32'h0;
  end

  function automatic string status_name(input int status);
    case (status)
      OKAY:      return "OKAY";
      ERROR:     return "ERROR";
      NOT_TAKEN: return "NOT_TAKEN";
      default:   return "ABORTED";
    endcase
  endfunction

  // Address phase drive
  // Every output changes DRIVE_DELAY after the rising edge, so that no
  // simulator can let the slave see it at the edge where it was set. Idle
  // cycles keep hsel high and carry random address and control, which the
  // slave must ignore because htrans is IDLE.
  task automatic drive_idle();
    hsel         = 1'b1;
    htrans       = TRANS_IDLE;
    haddr        = 12'($urandom);
    hwrite       = 1'($urandom);
    hsize        = 3'($urandom);
    hburst       = 3'($urandom);
    hprot        = 4'($urandom);
    hready_block = 1'b0;
  endtask

  task automatic drive_address(input int index);
    hsel         = entry_select[index];
    htrans       = entry_trans[index];
    haddr        = entry_addr[index];
    hwrite       = entry_write[index];
    hsize        = entry_size[index];
    hburst       = 3'($urandom);
    hprot        = 4'($urandom);
    hready_block = entry_block[index];
  endtask

  function automatic bit entry_taken(input int index);
    return entry_select[index] && entry_trans[index][1] && !entry_block[index];
  endfunction

  // Transfer list
  task automatic clear();
    entry_count = 0;
  endtask

  task automatic add(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, input logic [1:0] trans, input bit select,
                     input bit block);
    entry_write[entry_count]   = write;
    entry_addr[entry_count]    = addr;
    entry_wdata[entry_count]   = wdata;
    entry_size[entry_count]    = size;
    entry_trans[entry_count]   = trans;
    entry_select[entry_count]  = select;
    entry_block[entry_count]   = block;
    result_status[entry_count] = ABORTED;
    result_rdata[entry_count]  = 32'h0;
    result_wait[entry_count]   = 0;
    entry_count                = entry_count + 1;
  endtask

  // Pipelined run of the list
  // The address phase of each entry overlaps the data phase of the one
  // before it. With aligned set the caller is right after a rising hclk edge
  // and the first address phase is driven in that cycle, which is how a
  // transfer is placed in the first cycle after a reset. A blocked entry is
  // shown with hready low for one cycle, as another slave's wait state would,
  // and only stands alone.
  task automatic run(input bit aligned);
    int          address_index;
    int          data_index;
    int          waited;
    logic        seen_ready;
    logic        seen_resp;
    logic        seen_reset_n;
    logic [31:0] seen_rdata;

    if (!aligned) begin
      @(posedge hclk);
    end
    #(DRIVE_DELAY);
    address_index = 0;
    data_index    = -1;
    waited        = 0;
    drive_address(0);
    hwdata = $urandom;

    while (address_index < entry_count || data_index >= 0) begin
      @(posedge hclk);
      seen_ready   = hready;
      seen_resp    = hresp;
      seen_rdata   = hrdata;
      seen_reset_n = hresetn;
      #(DRIVE_DELAY);

      if (!seen_reset_n) begin
        drive_idle();
        return;
      end

      if (address_index < entry_count && entry_block[address_index] && data_index < 0) begin
        result_status[address_index] = NOT_TAKEN;
        address_index = address_index + 1;
        if (address_index < entry_count) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
      end else if (seen_ready) begin
        if (data_index >= 0) begin
          result_status[data_index] = seen_resp ? ERROR : OKAY;
          result_rdata[data_index]  = seen_rdata;
          result_wait[data_index]   = waited;
        end
        data_index = -1;
        waited     = 0;
        if (address_index < entry_count) begin
          if (entry_taken(address_index)) begin
            data_index = address_index;
          end else begin
            result_status[address_index] = NOT_TAKEN;
          end
          address_index = address_index + 1;
        end
        if (data_index >= 0 && entry_write[data_index]) begin
          hwdata = entry_wdata[data_index];
        end else begin
          hwdata = $urandom;
        end
        if (address_index < entry_count) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
      end else begin
        waited = waited + 1;
        if (waited > WAIT_LIMIT) begin
          error_count = error_count + 1;
          $display("CHECK FAILED at %0.3f ns [ahb master]: transfer to 0x%03h hung, hreadyout low for %0d cycles",
                   $realtime, entry_addr[data_index], waited);
          drive_idle();
          return;
        end
      end
    end
  endtask

  // Single transfer
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, input bit aligned,
                        output logic [31:0] rdata, output int status);
    clear();
    add(write, addr, wdata, size, TRANS_NONSEQ, 1'b1, 1'b0);
    run(aligned);
    rdata  = result_rdata[0];
    status = result_status[0];
  endtask

endmodule
