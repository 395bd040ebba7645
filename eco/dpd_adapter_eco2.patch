diff -ruN a/rtl/dpd_adapter.v b/rtl/dpd_adapter.v
--- a/rtl/dpd_adapter.v
+++ b/rtl/dpd_adapter.v
@@ -365,6 +365,8 @@
   wire         tref_load;
   wire [11:0]  tref_value;
   wire         send_set;
+  wire         ref_valid;
+  wire         ref_valid_next_n;
 
   dpd_sequencer #(
     .LANES (LANES)
@@ -421,6 +423,7 @@
     .upd_done         (upd_done),
     .drift_done       (drift_done),
     .send_busy        (send_busy),
+    .ref_valid        (ref_valid),
     .coef_restart     (coef_restart),
     .drift_start      (drift_start),
     .tref_load        (tref_load),
@@ -572,14 +575,28 @@
   localparam integer SPARE_GROUPS        = 100;
   localparam integer SPARE_FABRIC_GROUPS = 5;
 
+  // Release 2.1 keeps the reference-valid state in the first flop of the
+  // group beside the drift step's start. The flop has no reset pin and only
+  // an inverted output, so it stores the state inverted and its D clears
+  // the state during a core reset.
+  localparam integer REF_VALID_GROUP = 12;
+
+  wire [SPARE_GROUPS-1:0] spare_flop_qn;
+
+  assign ref_valid_next_n = ~(rst_n & (ref_valid | tref_load | tref_write));
+  assign ref_valid        = spare_flop_qn[REF_VALID_GROUP];
+
   genvar group;
   generate
     for (group = 0; group < SPARE_GROUPS; group = group + 1) begin : spare
       dpd_spare_group #(
-        .FABRIC_FLOP ((group < SPARE_FABRIC_GROUPS) ? 1 : 0)
+        .FABRIC_FLOP ((group < SPARE_FABRIC_GROUPS) ? 1 : 0),
+        .USED_FLOP   ((group == REF_VALID_GROUP) ? 1 : 0)
       ) u_group (
         .clk_core   (clk_core),
-        .clk_fabric (hclk)
+        .clk_fabric (hclk),
+        .flop_d     (ref_valid_next_n),
+        .flop_qn    (spare_flop_qn[group])
       );
     end
   endgenerate
diff -ruN a/rtl/dpd_coefficients.v b/rtl/dpd_coefficients.v
--- a/rtl/dpd_coefficients.v
+++ b/rtl/dpd_coefficients.v
@@ -481,7 +481,7 @@
       tref_q <= 12'd0;
     end else if (tref_load) begin
       tref_q <= tref_value;
-    end else if (drift_last) begin
+    end else if (drift_begin_q) begin
       tref_q <= temp_now_q;
     end else if (tref_write) begin
       tref_q <= tref_write_value;
diff -ruN a/rtl/dpd_revision.v b/rtl/dpd_revision.v
--- a/rtl/dpd_revision.v
+++ b/rtl/dpd_revision.v
@@ -8,21 +8,21 @@
 
   // Each bit has a TIEHI and a TIELO cell. A metal-only change moves the
   // bit's net to the other cell of its pair, so both cells stay in the
-  // layout whichever one drives the bit. Version 0x03.
+  // layout whichever one drives the bit. Version 0x04.
 
   /* verilator lint_off PINCONNECTEMPTY */
 
   // Bit 0
-  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H (version[0]));
-  TIELOx1_ASAP7_75t_R u_bit0_lo (.L ());
+  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H ());
+  TIELOx1_ASAP7_75t_R u_bit0_lo (.L (version[0]));
 
   // Bit 1
-  TIEHIx1_ASAP7_75t_R u_bit1_hi (.H (version[1]));
-  TIELOx1_ASAP7_75t_R u_bit1_lo (.L ());
+  TIEHIx1_ASAP7_75t_R u_bit1_hi (.H ());
+  TIELOx1_ASAP7_75t_R u_bit1_lo (.L (version[1]));
 
   // Bit 2
-  TIEHIx1_ASAP7_75t_R u_bit2_hi (.H ());
-  TIELOx1_ASAP7_75t_R u_bit2_lo (.L (version[2]));
+  TIEHIx1_ASAP7_75t_R u_bit2_hi (.H (version[2]));
+  TIELOx1_ASAP7_75t_R u_bit2_lo (.L ());
 
   // Bit 3
   TIEHIx1_ASAP7_75t_R u_bit3_hi (.H ());
diff -ruN a/rtl/dpd_sequencer.v b/rtl/dpd_sequencer.v
--- a/rtl/dpd_sequencer.v
+++ b/rtl/dpd_sequencer.v
@@ -67,6 +67,7 @@
   input  wire        upd_done,
   input  wire        drift_done,
   input  wire        send_busy,
+  input  wire        ref_valid,
   output wire        coef_restart,
   output wire        drift_start,
   output wire        tref_load,
@@ -620,8 +621,10 @@
       endcase
 
       case (drift_phase_q)
+        // Without a valid T_ref the request is dropped, and DRIFT_PENDING
+        // clears as for a step.
         DRIFT_IDLE: begin
-          if (drift_go) begin
+          if (drift_go & ref_valid) begin
             drift_phase_q <= DRIFT_RUN;
             drift_start_q <= 1'b1;
           end
diff -ruN a/rtl/dpd_spare_group.v b/rtl/dpd_spare_group.v
--- a/rtl/dpd_spare_group.v
+++ b/rtl/dpd_spare_group.v
@@ -3,12 +3,15 @@
 // ============================================================================
 
 module dpd_spare_group #(
-  parameter integer FABRIC_FLOP = 0
+  parameter integer FABRIC_FLOP = 0,
+  parameter integer USED_FLOP   = 0
 ) (
   input  wire clk_core,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  wire clk_fabric
+  input  wire clk_fabric,
+  input  wire flop_d,
   /* verilator lint_on UNUSEDSIGNAL */
+  output wire flop_qn
 );
 
   // Every input is tied low and every output is left open until a metal
@@ -38,9 +41,16 @@
   // Flops
   wire second_clock = (FABRIC_FLOP != 0) ? clk_fabric : clk_core;
 
-  DFFHQNx1_ASAP7_75t_R u_dff_0 (.CLK (clk_core), .D (low_b), .QN ());
+  // A metal fix that takes the first flop wires its D and QN through the
+  // group's ports, so the flop keeps its instance name.
+  wire first_d = (USED_FLOP != 0) ? flop_d : low_b;
+  wire first_qn;
+
+  DFFHQNx1_ASAP7_75t_R u_dff_0 (.CLK (clk_core), .D (first_d), .QN (first_qn));
   DFFHQNx1_ASAP7_75t_R u_dff_1 (.CLK (second_clock), .D (low_b), .QN ());
 
   /* verilator lint_on PINCONNECTEMPTY */
 
+  assign flop_qn = (USED_FLOP != 0) ? first_qn : 1'b0;
+
 endmodule
