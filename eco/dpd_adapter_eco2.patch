diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,9 +70,9 @@
       "+test=silence",
       "+test=drift_stale",
       "+test=registers",
-      "+test=core_reset",
-      "+test=fabric_reset",
-      "+test=reset_sweep"
+      "+test=core_reset,fabric_reset",
+      "+test=reset_sweep",
+      "+test=no_reference,tref_order,restart_drift"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/dpd_model.py b/model/dpd_model.py
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -30,7 +30,7 @@
 SLOPE_BASE      = 0x200
 
 # Reset values
-ID_VALUE     = 0xD9DA0300 | LANES
+ID_VALUE     = 0xD9DA0400 | LANES
 CONFIG_RESET = 0x01F96428
 P0_RESET     = 0x1000
 
@@ -438,6 +438,7 @@
         self.sets = 0
         self.restarts = 0
         self.drift_steps = 0
+        self.dropped_drifts = 0
         self.negative_alphas = 0
         self.saturated_writes = 0
         self.saturated_entries = set()
@@ -472,6 +473,7 @@
         self.alpha_negative_count = 0
         self.commit_count = 0
         self.temperature_reference = 0
+        self.reference_valid = False
         self.capture_index = 0
         self.capture_low_hold = 0
         self.capture_high_latch = 0
@@ -563,6 +565,7 @@
             self.sticky &= ~(data & STICKY_MASK)
         elif address == TEMP_REF:
             self.temperature_reference = data & 0xFFF
+            self.reference_valid = True
         elif address == CAP_INDEX:
             self.capture_index = data & 0x3FF
         elif address == CAP_DATA_LO:
@@ -712,8 +715,13 @@
         self.statistics.restarts += 1
         self.send_set()
 
+    # From release 2.1 a step without a valid T_ref is dropped at its start:
+    # the request clears and nothing else changes.
     def run_drift(self):
         self.drift_pending = False
+        if not self.reference_valid:
+            self.statistics.dropped_drifts += 1
+            return False
         delta = self.temp_code - self.temperature_reference
         self.accumulators = list(self.accumulators)
         self.statistics.saturated_coefficients += drift_step(
@@ -722,6 +730,7 @@
         self.statistics.drift_steps += 1
         self.discard_captures()
         self.send_set()
+        return True
 
     # Halves filled before the step hold samples of the old temperature, so
     # they are dropped and the capture is armed again to refill them.
@@ -748,6 +757,7 @@
                                   self.configured_order_shifts(),
                                   self.configured_updates())
         self.temperature_reference = self.half_temperature[half]
+        self.reference_valid = True
 
     def observation_terms(self, index):
         half = self.in_hand
@@ -798,8 +808,7 @@
             self.run_update()
             return "update"
         if self.drift_pending:
-            self.run_drift()
-            return "drift"
+            return "drift" if self.run_drift() else "dropped"
         if self.can_take_half():
             self.take_half()
             return "take"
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
diff -ruN a/tb/dpd_adapter_tb.sv b/tb/dpd_adapter_tb.sv
--- a/tb/dpd_adapter_tb.sv
+++ b/tb/dpd_adapter_tb.sv
@@ -6,8 +6,9 @@
 
 module dpd_adapter_tb;
 
-  // Vectors of the cases, from the repository root, where runs start
-  localparam string CASE_FOLDER = "tests/cases/";
+  // Vectors of release 2.1, in the patched copy under the build folder, since
+  // runs start at the repository root
+  localparam string CASE_FOLDER = "build/dpd_adapter_eco2/source/tests/cases/";
 
   // ==========================================================================
   // Register map and reset values
@@ -31,7 +32,7 @@
   localparam logic [11:0] ADDR_COEF_BASE       = 12'h100;
   localparam logic [11:0] ADDR_SLOPE_BASE      = 12'h200;
 
-  localparam logic [31:0] ID_VALUE     = 32'hD9DA_0304;
+  localparam logic [31:0] ID_VALUE     = 32'hD9DA_0404;
   localparam logic [31:0] CONFIG_RESET = 32'h01F9_6428;
   localparam logic [31:0] P0_RESET     = 32'h0000_1000;
 
@@ -230,12 +231,30 @@
     end
   end
 
+  // Edge times in ps and the last cycle with coef_commit high, for placing
+  // a bus write against a strobe
+  longint core_edge_ps;
+  longint core_period_ps;
+  longint commit_cycle;
+
   initial begin
-    core_cycle = 0;
+    core_cycle     = 0;
+    core_edge_ps   = 0;
+    core_period_ps = 0;
+    commit_cycle   = 0;
   end
 
+  // The time goes through a real variable, because the simulator takes
+  // $realtime as whole units when it is multiplied by a constant.
   always @(posedge clk_core) begin
-    core_cycle = core_cycle + 1;
+    real now_ns;
+    now_ns = $realtime;
+    if (coef_commit === 1'b1) begin
+      commit_cycle = core_cycle;
+    end
+    core_cycle     = core_cycle + 1;
+    core_period_ps = longint'(now_ns * 1000.0) - core_edge_ps;
+    core_edge_ps   = longint'(now_ns * 1000.0);
   end
 
   // ==========================================================================
@@ -2306,11 +2325,395 @@
   endtask
 
   // ==========================================================================
+  // Temperature reference runs
+  // ==========================================================================
+
+  // A step that runs sends its set well within this many cycles
+  localparam int DROP_WAIT   = 600;
+  localparam int ENGINE_IDLE = 200;
+
+  // Start cycle of the step that the last placed strobe requests
+  longint step_start_cycle;
+
+  // A TEMP_REF write and a tdd_rx_strobe, placed so that the write lands in
+  // cycle S + offset, where S is the start cycle of the drift step that the
+  // strobe requests. A write lands in the core cycle that ends at the fifth
+  // core edge after the hclk edge ending its first data-phase cycle, and a
+  // strobe in cycle n starts the step in cycle n + 2 with the engine idle.
+  // Both rules are the interface description's.
+  task automatic temp_ref_write_at_step(input logic [11:0] value, input int offset, input string what);
+    real         now_ns;
+    longint      start_ps;
+    longint      start_cycle;
+    longint      fabric_ps;
+    longint      data_edge_ps;
+    longint      first_edge;
+    longint      land_cycle;
+    longint      strobe_cycle;
+    int          lead;
+    int          status;
+    logic [31:0] data;
+
+    @(posedge hclk);
+    now_ns      = $realtime;
+    start_ps    = longint'(now_ns * 1000.0);
+    start_cycle = core_cycle;
+    fabric_ps   = longint'(FABRIC_PERIOD_NS * 1000.0);
+
+    // Fabric cycles before the address phase, enough for a strobe ahead of it
+    lead = -1;
+    do begin
+      lead         = lead + 1;
+      data_edge_ps = start_ps + longint'(lead + 2) * fabric_ps;
+      first_edge   = (data_edge_ps - core_edge_ps) / core_period_ps + 1;
+      land_cycle   = start_cycle + first_edge + 3;
+      strobe_cycle = land_cycle - 2 - longint'(offset);
+    end while (strobe_cycle <= start_cycle);
+    if ((data_edge_ps - core_edge_ps) % core_period_ps == 0) begin
+      fail($sformatf("%s: a core edge falls on the hclk edge of the write, so its cycle is not defined", what));
+    end
+    step_start_cycle = strobe_cycle + 2;
+
+    fork
+      begin
+        repeat (lead) @(posedge hclk);
+        u_master.access(1'b1, ADDR_TEMP_REF, {20'h0, value}, 3'd2, 1'b1, data, status);
+        if (status != OKAY) begin
+          fail($sformatf("%s: TEMP_REF write got %s", what, status_name(status)));
+        end
+      end
+      begin
+        repeat (int'(strobe_cycle - start_cycle)) @(posedge clk_core);
+        u_capture.request_rx_strobe();
+      end
+    join
+  endtask
+
+  // A request that finds no valid reference leaves no trace but TEMP_REF
+  task automatic check_no_step(input int sets_before, input logic [31:0] commits, input logic [31:0] status,
+                               input logic [11:0] reference, input string what);
+    core_cycles(DROP_WAIT);
+    if (u_monitor.sets_received != sets_before) begin
+      fail($sformatf("%s: a drift step without a valid reference sent %0d set(s)", what,
+                     u_monitor.sets_received - sets_before));
+    end
+    reg_check(ADDR_COMMIT_COUNT, commits, 32'hFFFF_FFFF, {what, ": COMMIT_COUNT"});
+    reg_check(ADDR_STATUS, status, STATUS_NO_ALPHA, {what, ": STATUS"});
+    reg_check(ADDR_CMD, 32'h0, 32'hFFFF_FFFF, {what, ": CMD"});
+    reg_check(ADDR_TEMP_REF, {20'h0, reference}, 32'hFFFF_FFFF, {what, ": TEMP_REF"});
+  endtask
+
+  task automatic restart_identity(input string what, output int base, output bit ok);
+    base = u_monitor.sets_received;
+    reg_write(ADDR_CMD, CMD_RESTART);
+    wait_sets(base + 1, SET_LIMIT, ok);
+    if (!ok) begin
+      return;
+    end
+    check_set_identity(base, {what, ": set after RESTART"});
+    accumulators_identity();
+    base = base + 1;
+  endtask
+
+  task automatic core_reset_between(input string what);
+    core_reset_assert();
+    core_cycles(CORE_RESET_CYCLES + 4);
+    @(posedge hclk);
+    core_reset_release();
+    access_after_core_release(ADDR_TEMP_REF, 32'h0, 1'b1, what);
+  endtask
+
+  // Drift requests after a core reset, before and after a TEMP_REF write
+  task automatic test_no_reference();
+    bit          ok;
+    int          base;
+    logic [31:0] idle_status;
+
+    // Restart, and a full half that the engine may not take
+    write_slopes();
+    reg_write(ADDR_CMD, CMD_ARM);
+    restart_identity("after reset", base, ok);
+    if (!ok) begin
+      return;
+    end
+    u_capture.request_half(12'h2C0, SOURCE_PATTERN, random_seed());
+    u_capture.wait_idle();
+    core_cycles(12);
+    reg_write(ADDR_STATUS, STATUS_COMMIT);
+    reg_write(ADDR_CTRL, CTRL_DRIFT_AUTO);
+    idle_status = STATUS_INITIALIZED | STATUS_HALF0_FULL;
+    reg_check(ADDR_STATUS, idle_status, 32'hFFFF_FFFF, "STATUS with a full half and no reference");
+
+    // Both kinds of request before the first half is taken
+    u_capture.set_temp(12'h800);
+    core_cycles(4);
+    u_capture.request_rx_strobe();
+    check_no_step(base, 32'h1, idle_status, 12'h000, "receive strobe before the first half");
+    reg_write(ADDR_CMD, CMD_DRIFT);
+    check_no_step(base, 32'h1, idle_status, 12'h000, "DRIFT command before the first half");
+
+    // A write landing in the step's start cycle is too late for that step
+    temp_ref_write_at_step(12'h7C0, 0, "write landing in the start cycle");
+    check_no_step(base, 32'h1, idle_status, 12'h7C0, "write landing in the start cycle");
+
+    // and gives the next request its reference
+    reg_write(ADDR_CMD, CMD_DRIFT);
+    wait_sets(base + 1, SET_LIMIT, ok);
+    if (!ok) begin
+      return;
+    end
+    check_drift_set(base, 64, "step after the late write");
+    reg_check(ADDR_TEMP_REF, 32'h800, 32'hFFFF_FFFF, "TEMP_REF after the step");
+    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_ARMED | STATUS_COMMIT, STATUS_NO_ALPHA,
+              "STATUS after the step discarded the half");
+
+    // A core reset clears the reference, and a restart does not give one
+    core_reset_between("core reset with a valid reference");
+    restart_identity("after the core reset", base, ok);
+    if (!ok) begin
+      return;
+    end
+    reg_write(ADDR_STATUS, STATUS_COMMIT);
+    reg_write(ADDR_CTRL, CTRL_DRIFT_AUTO);
+    u_capture.request_rx_strobe();
+    check_no_step(base, 32'h1, STATUS_INITIALIZED, 12'h000, "receive strobe after the core reset");
+
+    // A write landing one cycle before the step's start gives it its reference
+    temp_ref_write_at_step(12'h7D0, -1, "write landing one cycle before the start");
+    wait_sets(base + 1, SET_LIMIT, ok);
+    if (!ok) begin
+      return;
+    end
+    check_drift_set(base, 48, "write landing one cycle before the start");
+    reg_check(ADDR_TEMP_REF, 32'h800, 32'hFFFF_FFFF, "TEMP_REF after the step");
+    reg_check(ADDR_COMMIT_COUNT, 32'h2, 32'hFFFF_FFFF, "COMMIT_COUNT after the step");
+  endtask
+
+  // TEMP_REF writes landing from four cycles before a drift step's start to
+  // past its commit, each followed by a second step that shows the T_ref
+  // left. Every point starts from a restart, so that a miss stays its own.
+  task automatic test_tref_order();
+    localparam logic [11:0] REFERENCE = 12'h400;
+    localparam logic [11:0] WRITTEN   = 12'h40B;
+    localparam logic [11:0] FIRST     = 12'h415;
+    localparam logic [11:0] SECOND    = 12'h3F9;
+
+    bit          ok;
+    int          base;
+    int          offset;
+    int          errors_before;
+    int          missed;
+    int          first_missed;
+    int          last_missed;
+    longint      commit_offset;
+    longint      delta;
+    logic [11:0] left;
+    string       what;
+
+    write_slopes();
+    reg_write(ADDR_CTRL, CTRL_DRIFT_AUTO);
+    commit_offset = 0;
+    missed        = 0;
+    first_missed  = 0;
+    last_missed   = 0;
+
+    for (offset = -4; offset <= commit_offset + 3; offset++) begin
+      watchdog_after(0.0);
+      errors_before = total_errors();
+      what = $sformatf("write landing in cycle S%0s%0d of the step", (offset < 0) ? "" : "+", offset);
+      restart_identity(what, base, ok);
+      if (!ok) begin
+        return;
+      end
+      reg_write(ADDR_TEMP_REF, {20'h0, REFERENCE});
+      u_capture.set_temp(FIRST);
+      core_cycles(ENGINE_IDLE);
+
+      // Used by the step, lost to its load of T_ref, or standing after it
+      if (offset <= 1) begin
+        delta = longint'(FIRST) - longint'(WRITTEN);
+        left  = FIRST;
+      end else if (offset == 2) begin
+        delta = longint'(FIRST) - longint'(REFERENCE);
+        left  = FIRST;
+      end else begin
+        delta = longint'(FIRST) - longint'(REFERENCE);
+        left  = WRITTEN;
+      end
+
+      temp_ref_write_at_step(WRITTEN, offset, what);
+      wait_sets(base + 1, SET_LIMIT, ok);
+      if (!ok) begin
+        return;
+      end
+      commit_offset = commit_cycle - step_start_cycle;
+      check_drift_set(base, delta, what);
+      reg_check(ADDR_TEMP_REF, {20'h0, left}, 32'hFFFF_FFFF, {what, ": TEMP_REF after the step"});
+
+      u_capture.set_temp(SECOND);
+      core_cycles(4);
+      reg_write(ADDR_CMD, CMD_DRIFT);
+      wait_sets(base + 2, SET_LIMIT, ok);
+      if (!ok) begin
+        return;
+      end
+      check_drift_set(base + 1, longint'(SECOND) - longint'(left), {what, ": next step"});
+
+      if (total_errors() != errors_before) begin
+        last_missed  = offset;
+        first_missed = (missed == 0) ? offset : first_missed;
+        missed       = missed + 1;
+      end
+    end
+    $display("writes landed in cycles S-4 to S+%0d, the step's commit in cycle S+%0d", offset - 1, commit_offset);
+    if (missed != 0) begin
+      what = $sformatf("%0d write offsets failed, from S%0s%0d to S%0s%0d", missed,
+                       (first_missed < 0) ? "" : "+", first_missed, (last_missed < 0) ? "" : "+", last_missed);
+      $display("%s", what);
+      fail(what);
+    end
+  endtask
+
+  // RESTART in mid-half with a drift step pending, then a restart between a
+  // TEMP_REF write and a step
+  task automatic test_restart_drift();
+    bit ok;
+    int base;
+
+    write_slopes();
+    reg_write(ADDR_CONFIG, 32'h0008_6428);
+    reg_write(ADDR_CTRL, CTRL_ENABLE);
+    reg_write(ADDR_CMD, CMD_ARM);
+    restart_identity("before the half", base, ok);
+    if (!ok) begin
+      return;
+    end
+
+    // The step runs after the half at the capture temperature, so dT is 0
+    // and its set must equal the half's own.
+    u_capture.request_half(12'h2C0, SOURCE_PATTERN, random_seed());
+    reg_poll_at_least(ADDR_UPDATE_COUNT, 1, "first update of the half", ok);
+    if (!ok) begin
+      return;
+    end
+    reg_write(ADDR_CMD, CMD_DRIFT);
+    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_BUSY | STATUS_DRIFT_PEND | STATUS_HALF0_FULL | STATUS_COMMIT,
+              STATUS_NO_ALPHA, "STATUS with a half in hand and a drift step pending");
+    reg_write(ADDR_CMD, CMD_RESTART);
+    wait_sets(base + 1, SET_LIMIT, ok);
+    if (!ok) begin
+      return;
+    end
+    check_set_identity(base, "set of the restart in mid-half");
+    wait_sets(base + 2, SET_LIMIT, ok);
+    if (!ok) begin
+      return;
+    end
+    wait_sets(base + 3, DROP_WAIT, ok);
+    if (!ok) begin
+      fail("the drift step requested before the restart did not run after the half");
+      return;
+    end
+    for (int term = 0; term < 32; term++) begin
+      if (u_monitor.coefficient(base + 2, term) !== u_monitor.coefficient(base + 1, term)) begin
+        fail($sformatf("drift step after the half changed term %0d from 0x%09h to 0x%09h", term,
+                       u_monitor.coefficient(base + 1, term), u_monitor.coefficient(base + 2, term)));
+      end
+    end
+    core_cycles(DROP_WAIT);
+    if (u_monitor.sets_received != base + 3) begin
+      fail($sformatf("%0d sets after the half's drift step", u_monitor.sets_received - base - 3));
+    end
+    reg_poll(ADDR_STATUS, 32'h0, STATUS_BUSY, "engine idle after the half and the drift step", ok);
+    reg_check(ADDR_UPDATE_COUNT, 32'h8, 32'hFFFF_FFFF, "UPDATE_COUNT after the half");
+    reg_check(ADDR_COMMIT_COUNT, 32'h4, 32'hFFFF_FFFF, "COMMIT_COUNT after two restarts, the half and the step");
+    reg_check(ADDR_STATUS, STATUS_INITIALIZED | STATUS_COMMIT, STATUS_NO_ALPHA, "STATUS after the drift step");
+    reg_check(ADDR_TEMP_REF, 32'h2C0, 32'hFFFF_FFFF, "TEMP_REF after the half and the drift step");
+
+    // RESTART and DRIFT in one write after a TEMP_REF write: the restart runs
+    // first and the step keeps the written reference.
+    core_reset_between("core reset after the half");
+    reg_write(ADDR_TEMP_REF, 32'h250);
+    u_capture.set_temp(12'h260);
+    core_cycles(4);
+    base = u_monitor.sets_received;
+    reg_write(ADDR_CMD, CMD_RESTART | CMD_DRIFT);
+    wait_sets(base + 2, SET_LIMIT, ok);
+    if (!ok) begin
+      return;
+    end
+    check_set_identity(base, "set of the restart before the step");
+    accumulators_identity();
+    check_drift_set(base + 1, 16, "step after the restart");
+    reg_check(ADDR_TEMP_REF, 32'h260, 32'hFFFF_FFFF, "TEMP_REF after the step");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
+  task automatic run_test(input string name);
+    test_name = name;
+    watchdog_after(0.0);
+    case (name)
+      "basic", "alternate_s", "saturation", "drift", "restart_mid", "workload", "silence",
+      "drift_stale": begin
+        run_scenario(name);
+      end
+      "registers": begin
+        test_registers();
+      end
+      "core_reset": begin
+        test_core_reset();
+      end
+      "fabric_reset": begin
+        test_fabric_reset();
+      end
+      "reset_sweep": begin
+        test_reset_sweep();
+      end
+      "no_reference": begin
+        test_no_reference();
+      end
+      "tref_order": begin
+        test_tref_order();
+      end
+      "restart_drift": begin
+        test_restart_drift();
+      end
+      default: begin
+        fail($sformatf("unknown run '%s' (+test=NAME[,NAME])", name));
+      end
+    endcase
+  endtask
+
+  // Both resets again, each longer than its minimum, so that the next test
+  // of a list starts as after the first reset
+  task automatic reset_between_tests();
+    background_halves = 1'b0;
+    u_capture.wait_idle();
+    @(posedge hclk);
+    #(FABRIC_DRIVE_NS);
+    hresetn         = 1'b0;
+    rst_core_n      = 1'b0;
+    core_assert_ns  = $realtime;
+    core_release_ns = 1.0e12;
+    core_cycles(CORE_RESET_CYCLES + 4);
+    fabric_cycles(FABRIC_RESET_CYCLES);
+    @(posedge hclk);
+    #(FABRIC_DRIVE_NS);
+    hresetn = 1'b1;
+    #(FABRIC_PERIOD_NS / 3.0);
+    core_reset_release();
+    fabric_cycles(8);
+  endtask
+
+  // A run is one test or a comma-separated list of tests, which keeps the
+  // sign-off's limit of twelve runs.
   initial begin
-    int seed;
+    int    seed;
+    int    first;
+    string run_list;
 
     rst_core_n      = 1'b0;
     hresetn         = 1'b0;
@@ -2319,9 +2722,10 @@
     core_release_ns = 1.0e12;
     sweep_set_base  = 0;
 
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "none";
+    if (!$value$plusargs("test=%s", run_list)) begin
+      run_list = "none";
     end
+    test_name = run_list;
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
     end
@@ -2332,35 +2736,25 @@
           #(watchdog_ns - $realtime);
         end
         $display("CHECK FAILED at %0.3f ns [%s]: watchdog, the run did not finish", $realtime, test_name);
-        $display("BENCH FAIL %s: watchdog time-out", test_name);
+        $display("BENCH FAIL %s: watchdog time-out", run_list);
         $finish(0);
       end
     join_none
 
     initial_reset();
 
-    case (test_name)
-      "basic", "alternate_s", "saturation", "drift", "restart_mid", "workload", "silence",
-      "drift_stale": begin
-        run_scenario(test_name);
-      end
-      "registers": begin
-        test_registers();
-      end
-      "core_reset": begin
-        test_core_reset();
-      end
-      "fabric_reset": begin
-        test_fabric_reset();
-      end
-      "reset_sweep": begin
-        test_reset_sweep();
-      end
-      default: begin
-        fail($sformatf("unknown run '%s' (+test=NAME)", test_name));
+    first = 0;
+    for (int index = 0; index <= run_list.len(); index++) begin
+      if (index == run_list.len() || run_list[index] == ",") begin
+        if (first > 0) begin
+          reset_between_tests();
+        end
+        run_test(run_list.substr(first, index - 1));
+        first = index + 1;
       end
-    endcase
+    end
 
+    test_name = run_list;
     finish_run();
   end
 
diff -ruN a/tests/cases/basic_script.hex b/tests/cases/basic_script.hex
--- a/tests/cases/basic_script.hex
+++ b/tests/cases/basic_script.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py from model/dpd_model.py, do not edit
-02000000d9da0304
+02000000d9da0404
 0100000c00001000
 0100000800086428
 0100001000000001
