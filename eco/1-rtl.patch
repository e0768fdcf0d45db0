diff -ru a/rtl/kromeriz_pnc.sv b/rtl/kromeriz_pnc.sv
--- a/rtl/kromeriz_pnc.sv	2026-12-22 05:33:05.264793952 +0000
+++ b/rtl/kromeriz_pnc.sv	2026-12-22 05:33:05.473379810 +0000
@@ -73,6 +73,8 @@
     logic [31:0]  symbol_count;
     logic [6:0]   status_set;
     logic [31:0]  status_symbol_count;
+    logic [12:0]  symbol_saturated;
+    logic [12:0]  status_saturated;
 
     // ingress
     logic [1:0]       event_valid;
@@ -612,7 +614,8 @@
         .event_layer_align (event_layer_align),
         .event_no_estimate (event_no_estimate),
         .status_events     (status_events),
-        .symbol_count      (symbol_count)
+        .symbol_count      (symbol_count),
+        .symbol_saturated  (symbol_saturated)
     );
 
     // fabric side and crossings
@@ -637,7 +640,8 @@
         .commit_request      (commit_request),
         .commit_busy         (commit_busy),
         .status_set          (status_set),
-        .status_symbol_count (status_symbol_count)
+        .status_symbol_count (status_symbol_count),
+        .status_saturated    (status_saturated)
     );
 
     pnc_config_cdc u_config_cdc (
@@ -667,8 +671,10 @@
         .fabric_reset        (fabric_reset),
         .status_events       (status_events),
         .symbol_count        (symbol_count),
+        .symbol_saturated    (symbol_saturated),
         .status_set          (status_set),
-        .status_symbol_count (status_symbol_count)
+        .status_symbol_count (status_symbol_count),
+        .status_saturated    (status_saturated)
     );
 
 endmodule
diff -ru a/rtl/pnc_ahb_regs.sv b/rtl/pnc_ahb_regs.sv
--- a/rtl/pnc_ahb_regs.sv	2026-12-22 05:33:05.264894230 +0000
+++ b/rtl/pnc_ahb_regs.sv	2026-12-22 05:33:05.471940155 +0000
@@ -19,7 +19,8 @@
     output logic         commit_request,
     input  logic         commit_busy,
     input  logic [6:0]   status_set,
-    input  logic [31:0]  status_symbol_count
+    input  logic [31:0]  status_symbol_count,
+    input  logic [12:0]  status_saturated
 );
 
     localparam logic [31:0] BLOCK_ID = 32'h504E_4301;
@@ -31,6 +32,7 @@
     localparam logic [9:0] WORD_CHUNK_COUNT = 10'h003;
     localparam logic [9:0] WORD_STATUS = 10'h004;
     localparam logic [9:0] WORD_SYMBOL_COUNT = 10'h005;
+    localparam logic [9:0] WORD_SATURATED = 10'h006;
     localparam logic [5:0] GROUP_CONTROL = 6'h00;
     localparam logic [5:0] GROUP_START0 = 6'h01;
     localparam logic [5:0] GROUP_START1 = 6'h02;
@@ -123,6 +125,10 @@
                     end
                     WORD_STATUS: hrdata[6:0] = status_q;
                     WORD_SYMBOL_COUNT: hrdata = status_symbol_count;
+                    WORD_SATURATED: begin
+                        hrdata[12:0] = status_saturated;
+                        hrdata[31:16] = status_symbol_count[15:0];
+                    end
                     default: hrdata = '0;
                 endcase
             end
diff -ru a/rtl/pnc_output.sv b/rtl/pnc_output.sv
--- a/rtl/pnc_output.sv	2026-12-22 05:33:05.265226141 +0000
+++ b/rtl/pnc_output.sv	2026-12-22 05:33:05.469887774 +0000
@@ -26,7 +26,8 @@
     input  logic                  event_no_estimate,
     // status
     output logic [6:0]            status_events,
-    output logic [31:0]           symbol_count
+    output logic [31:0]           symbol_count,
+    output logic [12:0]           symbol_saturated
 );
 
     logic                gated_clk;
@@ -36,6 +37,8 @@
     logic                last_q;
     logic [LANES*24-1:0] data_q;
     logic                saturation;
+    logic [12:0]         entering_saturated;
+    logic [12:0]         running_saturated_q;
 
     // demapper ready, registered at the port
     always_ff @(posedge clk) begin
@@ -84,6 +87,27 @@
         end
     end
 
+    // saturated subcarriers of the symbol in progress and of the last one
+    always_comb begin
+        entering_saturated = '0;
+        for (int l = 0; l < LANES; l++)
+            entering_saturated = entering_saturated + 13'(result_saturated[l]);
+    end
+
+    // The last beat of a symbol entered the output register before it
+    // transfers, so the running count is complete when the total is taken.
+    always_ff @(posedge gated_clk) begin
+        if (core_reset) begin
+            running_saturated_q <= '0;
+            symbol_saturated <= '0;
+        end else if (valid_q & ready_q & last_q) begin
+            running_saturated_q <= result_valid ? entering_saturated : '0;
+            symbol_saturated <= running_saturated_q;
+        end else if (result_valid) begin
+            running_saturated_q <= running_saturated_q + entering_saturated;
+        end
+    end
+
     // status events in the bit order of STATUS
     assign saturation = advance & result_valid & (|result_saturated);
 
diff -ru a/rtl/pnc_status_cdc.sv b/rtl/pnc_status_cdc.sv
--- a/rtl/pnc_status_cdc.sv	2026-12-22 05:33:05.265555047 +0000
+++ b/rtl/pnc_status_cdc.sv	2026-12-22 05:33:05.471076920 +0000
@@ -5,8 +5,10 @@
     input  logic        fabric_reset,
     input  logic [6:0]  status_events,
     input  logic [31:0] symbol_count,
+    input  logic [12:0] symbol_saturated,
     output logic [6:0]  status_set,
-    output logic [31:0] status_symbol_count
+    output logic [31:0] status_symbol_count,
+    output logic [12:0] status_saturated
 );
 
     logic        request_q;
@@ -17,6 +19,7 @@
     logic [6:0]  sticky_q;
     logic [6:0]  snapshot_bits_q;
     logic [31:0] snapshot_count_q;
+    logic [12:0] snapshot_saturated_q;
     logic        request_sync;
     logic [3:0]  fabric_guard_q;
     logic        fabric_guard_done;
@@ -72,6 +75,7 @@
         if (capture) begin
             snapshot_bits_q <= sticky_q;
             snapshot_count_q <= symbol_count;
+            snapshot_saturated_q <= symbol_saturated;
         end
     end
 
@@ -122,10 +126,13 @@
     assign status_set = taken_q ? taken_bits_q : '0;
 
     always_ff @(posedge hclk) begin
-        if (fabric_reset)
+        if (fabric_reset) begin
             status_symbol_count <= '0;
-        else if (take)
+            status_saturated <= '0;
+        end else if (take) begin
             status_symbol_count <= snapshot_count_q;
+            status_saturated <= snapshot_saturated_q;
+        end
     end
 
 endmodule
