--- a/rtl/tfb_regmap.sv
+++ b/rtl/tfb_regmap.sv
@@ -86,6 +86,7 @@
   localparam logic [7:0] ADDRESS_STEP_FLOOR    = 8'h06;
   localparam logic [7:0] ADDRESS_STEP_RANGE    = 8'h07;
   localparam logic [7:0] ADDRESS_STEP_BASE     = 8'h08;
+  localparam logic [7:0] ADDRESS_LANE_ERRORS   = 8'h09;
 
   localparam logic [31:0] ID_VALUE = 32'h5446_4200 + TAPS;
 
@@ -139,8 +140,9 @@
   assign is_kick_capture = request_address[15:9] == 7'h18;
   assign is_partition = request_address[15:14] == 2'b10;
   assign partition = request_address[13:12];
-  assign top_known = request_address[7:0] <= ADDRESS_STEP_BASE;
-  assign top_writable = top_known && request_address[7:0] != ADDRESS_ID && request_address[7:0] != ADDRESS_STATUS;
+  assign top_known = request_address[7:0] <= ADDRESS_LANE_ERRORS;
+  assign top_writable = top_known && request_address[7:0] != ADDRESS_ID && request_address[7:0] != ADDRESS_STATUS &&
+                        request_address[7:0] != ADDRESS_LANE_ERRORS;
 
   // top registers
   logic [3:0] lane_error_sticky;
@@ -219,6 +221,26 @@
     end
   end
 
+  // lane error counts
+  // the clear is decoded from the request register rather than registered,
+  // so that the counts gain no flop beyond their own 64
+  logic             clear_counts;
+  logic [3:0][15:0] lane_error_count;
+
+  assign clear_counts = top_write && request_address[7:0] == ADDRESS_COMMAND && request_wdata[3];
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_count
+    always_ff @(posedge core_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        lane_error_count[lane] <= '0;
+      end else if (clear_counts) begin
+        lane_error_count[lane] <= {15'd0, lane_error[lane]};
+      end else if (lane_error[lane] && lane_error_count[lane] != 16'hffff) begin
+        lane_error_count[lane] <= lane_error_count[lane] + 16'd1;
+      end
+    end
+  end
+
   assign status_value = {44'd0, partition_in_reset, overflow_sticky, capture_busy, aligning, aligned, lane_late_sticky, lane_error_sticky, lane_ready};
 
   always_comb begin
@@ -231,6 +253,7 @@
       ADDRESS_STEP_FLOOR: top_rdata = {39'd0, step_floor};
       ADDRESS_STEP_RANGE: top_rdata = {51'd0, step_max, 3'd0, step_min};
       ADDRESS_STEP_BASE: top_rdata = {35'd0, step_base[19:15], 3'd0, step_base[14:10], 3'd0, step_base[9:5], 3'd0, step_base[4:0]};
+      ADDRESS_LANE_ERRORS: top_rdata = lane_error_count;
       default: top_rdata = 64'd0;
     endcase
   end
