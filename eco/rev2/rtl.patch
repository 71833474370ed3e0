Revision 2, RTL.

rge_shipper: a half closed by timeout joins the urgent ship queue, as one
closed by barrier or window pressure does, so that every close except a
full one sets the urgent flag and header bit 0.

rge_axil_regs: ID reads 0x5247_0002. The OR of the partitions' address
error events and the stale drop event, as the counters take them, and the
counters' clear go out to the reset controller.

rge_reset_ctrl: STATUS bit 3 is set by that error event and cleared by the
counters' clear, so that it reads 1 exactly when an error or stale-drop
counter has counted since it was last cleared. The bit stays in the status
register that revision 1 held at 0.

diff -ruN a/rtl/despina_rge.sv b/rtl/despina_rge.sv
--- a/rtl/despina_rge.sv	2026-12-24 03:19:29.405506547 +0000
+++ b/rtl/despina_rge.sv	2026-12-24 03:19:41.320144355 +0000
@@ -85,6 +85,8 @@
   logic               evt_ni_reset;
   logic               axi_run_core;
   logic [7:0]         status;
+  logic               error_event;
+  logic               counter_clear;
   logic [15:0]        cfg_timeout;
   logic [9:0]         cfg_pressure;
 
@@ -399,6 +401,8 @@
     .cfg_replay          (cfg_replay),
     .evt_ni_reset        (evt_ni_reset),
     .axi_run_core        (axi_run_core),
+    .error_event         (error_event),
+    .counter_clear       (counter_clear),
     .status              (status)
   );
 
@@ -679,7 +683,9 @@
     .evt_ni_reset      (evt_ni_reset),
     .status            (status),
     .cfg_timeout       (cfg_timeout),
-    .cfg_pressure      (cfg_pressure)
+    .cfg_pressure      (cfg_pressure),
+    .error_event       (error_event),
+    .counter_clear     (counter_clear)
   );
 
   // chains are stitched in layout, so the functional netlist leaves scan_out low
diff -ruN a/rtl/rge_axil_regs.sv b/rtl/rge_axil_regs.sv
--- a/rtl/rge_axil_regs.sv	2026-12-24 03:19:29.405804055 +0000
+++ b/rtl/rge_axil_regs.sv	2026-12-24 03:19:35.828016464 +0000
@@ -39,11 +39,13 @@
   input  logic        evt_ni_reset,
   input  logic [7:0]  status,
   output logic [15:0] cfg_timeout,
-  output logic [9:0]  cfg_pressure
+  output logic [9:0]  cfg_pressure,
+  output logic        error_event,
+  output logic        counter_clear
 );
 
   localparam int COUNTERS = 36;
-  localparam logic [31:0] ID_VALUE = 32'h5247_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5247_0002;
   localparam logic [15:0] TIMEOUT_RESET = 16'd2048;
   localparam logic [9:0] PRESSURE_RESET = 10'd160;
   localparam logic [1:0] OKAY = 2'b00;
@@ -236,6 +238,10 @@
   assign events[34] = evt_stale;
   assign events[35] = evt_ni_reset;
 
+  // address errors of any partition and stale drops, as the counters take them
+  assign error_event = event_q[4] | event_q[12] | event_q[20] | event_q[28] | event_q[34];
+  assign counter_clear = clear_core;
+
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       event_q <= '0;
diff -ruN a/rtl/rge_reset_ctrl.sv b/rtl/rge_reset_ctrl.sv
--- a/rtl/rge_reset_ctrl.sv	2026-12-24 03:19:29.406142330 +0000
+++ b/rtl/rge_reset_ctrl.sv	2026-12-24 03:19:35.828234483 +0000
@@ -25,6 +25,8 @@
   output logic       cfg_replay,
   output logic       evt_ni_reset,
   output logic       axi_run_core,
+  input  logic       error_event,
+  input  logic       counter_clear,
   output logic [7:0] status
 );
 
@@ -202,7 +204,7 @@
     if (!rst_core_sync_n) begin
       status <= '0;
     end else begin
-      status <= {idle_q, 1'b0, draining_core, replay_pending, link_up};
+      status <= {idle_q, ~counter_clear & (status[3] | error_event), draining_core, replay_pending, link_up};
     end
   end
 
diff -ruN a/rtl/rge_shipper.sv b/rtl/rge_shipper.sv
--- a/rtl/rge_shipper.sv	2026-12-24 03:19:29.406287181 +0000
+++ b/rtl/rge_shipper.sv	2026-12-24 03:19:35.827689130 +0000
@@ -63,6 +63,7 @@
   localparam int HW = BW + 1;
   localparam int HALVES = 2 * NUM_BUCKETS;
 
+  localparam logic [1:0] REASON_FULL = 2'd0;
   localparam logic [1:0] REASON_TIMEOUT = 2'd1;
   localparam logic [1:0] REASON_PRESSURE = 2'd2;
   localparam logic [1:0] REASON_BARRIER = 2'd3;
@@ -231,7 +232,7 @@
     end
     if (closed_valid) begin
       enq_half <= {closed_bucket, closed_half};
-      enq_urgent <= closed_reason[1];
+      enq_urgent <= closed_reason != REASON_FULL;
     end else begin
       enq_half <= replay_half;
       enq_urgent <= 1'b1;
