Revision 2 of the reference model (model/rge_ref_pkg.sv).

Changes that touch revision-1 tests or shared checks:

* ID_VALUE is 0x5247_0002. Every read of ID in the registers and reset_axi
  tests expects it, because revision 2 changes the identification.

Additions, which no revision-1 check used before:

* close_reason_t and urgent_close(): a half closed by timeout, barrier,
  window pressure or replay ships urgent, a full half normal. Revision 1
  shipped timeout halves normal.
* ship_order(): a partition ships its urgent queue in the order of closing,
  then its normal queue in the order of closing.
* STATUS_ERROR_SUMMARY and error_summary(): STATUS bit 3 reads 1 exactly
  when one of the four Pk_ERRORS counters or STALE_DROPS has counted since
  the counters were last cleared. Revision 1 held the bit at 0.

diff -ruN a/model/rge_ref_pkg.sv b/model/rge_ref_pkg.sv
--- a/model/rge_ref_pkg.sv
+++ b/model/rge_ref_pkg.sv
@@ -32,15 +32,30 @@
   localparam int PART_PRESSURE   = 6;
   localparam int PART_DUPLICATES = 7;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5247_0001;
+  localparam logic [31:0] ID_VALUE       = 32'h5247_0002;
   localparam logic [31:0] TIMEOUT_RESET  = 32'd2048;
   localparam logic [31:0] PRESSURE_RESET = 32'd160;
   localparam logic [31:0] TIMEOUT_MASK   = 32'h0000_FFFF;
   localparam logic [31:0] PRESSURE_MASK  = 32'h0000_03FF;
 
+  localparam int STATUS_ERROR_SUMMARY = 3;
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  typedef enum logic [2:0] {
+    CLOSE_FULL     = 3'd0,
+    CLOSE_TIMEOUT  = 3'd1,
+    CLOSE_BARRIER  = 3'd2,
+    CLOSE_PRESSURE = 3'd3,
+    CLOSE_REPLAY   = 3'd4
+  } close_reason_t;
+
+  typedef struct packed {
+    logic [7:0]    list_id;
+    close_reason_t reason;
+  } close_record_t;
+
   typedef enum logic [1:0] {
     KIND_INDEX   = 2'd0,
     KIND_ERROR   = 2'd1,
@@ -95,6 +110,31 @@
     return {54'b0, seq};
   endfunction
 
+  // every close but a full half joins the urgent ship queue
+  function automatic bit urgent_close(close_reason_t reason);
+    return reason != CLOSE_FULL;
+  endfunction
+
+  // a partition ships its urgent queue ahead of its normal queue, each in the order of closing
+  function automatic void ship_order(close_record_t closes [$], ref close_record_t order [$]);
+    order.delete();
+    foreach (closes[i])
+      if (urgent_close(closes[i].reason))
+        order.push_back(closes[i]);
+    foreach (closes[i])
+      if (!urgent_close(closes[i].reason))
+        order.push_back(closes[i]);
+  endfunction
+
+  // STATUS bit 3 reads 1 exactly when an error or stale-drop counter has counted since the counters were cleared
+  function automatic bit error_summary(logic [31:0] errors [NUM_PORTS], logic [31:0] stale_drops);
+    bit counted;
+    counted = stale_drops != 0;
+    for (int p = 0; p < NUM_PORTS; p++)
+      counted |= errors[p] != 0;
+    return counted;
+  endfunction
+
   function automatic bit is_address_error(logic [63:0] addr);
     return addr[63:37] != '0;
   endfunction
