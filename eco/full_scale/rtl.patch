diff --git a/design.json b/design.json
index ad345a7..7d060c0 100644
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/heron_tap_buffer.sv",
     "rtl/heron_tracker.sv",
     "rtl/heron_control.sv",
+    "rtl/heron_full_scale.sv",
     "rtl/heron_regs.sv",
     "rtl/heron_cec.sv"
   ],
@@ -67,7 +68,8 @@
       "+test=sequence",
       "+test=registers",
       "+test=receiver",
-      "+test=exponents"
+      "+test=exponents",
+      "+test=full_scale"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/heron_cec.sv b/rtl/heron_cec.sv
index 726f936..24a29b4 100644
--- a/rtl/heron_cec.sv
+++ b/rtl/heron_cec.sv
@@ -154,6 +154,7 @@ module heron_cec (
     logic [255:0] staged_users;
     logic         apply;
     logic         clear_stats;
+    logic         clear_now;
     logic         copy_done;
     logic [31:0]  status;
     logic [31:0]  symbol_cycles;
@@ -162,6 +163,7 @@ module heron_cec (
     logic [31:0]  framing1;
     logic [15:0]  framing2;
     logic [15:0]  symbol_count;
+    logic [31:0]  full_scale;
 
     heron_ingress u_ingress (
         .clk                    (clk),
@@ -354,6 +356,7 @@ module heron_cec (
         .staged_users           (staged_users),
         .apply                  (apply),
         .clear_stats            (clear_stats),
+        .clear_now              (clear_now),
         .copy_done              (copy_done),
         .status                 (status),
         .symbol_cycles          (symbol_cycles),
@@ -364,6 +367,17 @@ module heron_cec (
         .symbol_count           (symbol_count)
     );
 
+    heron_full_scale u_full_scale (
+        .clk            (clk),
+        .reset          (core_reset),
+        .clear          (clear_now),
+        .bin_valid      (bin_valid),
+        .bin_lanes      (bin_lanes),
+        .word_valid     (word_valid),
+        .word_mantissas (word_data[55:0]),
+        .full_scale     (full_scale)
+    );
+
     heron_regs u_regs (
         .s_axil_aclk         (s_axil_aclk),
         .reset               (axil_reset),
@@ -399,6 +413,7 @@ module heron_cec (
         .framing2            (framing2),
         .symbol_count        (symbol_count),
         .windows             (windows),
+        .full_scale          (full_scale),
         .sequence_request    (sequence_request),
         .sequence_write      (sequence_write),
         .sequence_word       (sequence_word),
diff --git a/rtl/heron_control.sv b/rtl/heron_control.sv
index 1a761a3..53e7bf3 100644
--- a/rtl/heron_control.sv
+++ b/rtl/heron_control.sv
@@ -38,6 +38,7 @@ module heron_control (
     input  logic [255:0] staged_users,
     input  logic         apply,
     input  logic         clear_stats,
+    output logic         clear_now,
     output logic         copy_done,
 
     output logic [31:0]  status,
@@ -326,7 +327,6 @@ module heron_control (
 
     // Clear edge detect
     logic         clear_previous;
-    logic         clear_now;
 
     // Act on the first clk cycle of clear_stats only, because a register-clock pulse spans two core cycles
     always_ff @(posedge clk) begin
diff --git a/rtl/heron_full_scale.sv b/rtl/heron_full_scale.sv
new file mode 100644
index 0000000..5509a6f
--- /dev/null
+++ b/rtl/heron_full_scale.sv
@@ -0,0 +1,83 @@
+// Heron-CEC full-scale counts
+
+module heron_full_scale (
+    input  logic        clk,
+    input  logic        reset,
+    input  logic        clear,
+
+    input  logic        bin_valid,
+    input  logic [71:0] bin_lanes,
+
+    input  logic        word_valid,
+    input  logic [55:0] word_mantissas,
+
+    output logic [31:0] full_scale
+);
+
+    // Check a 12-bit bin component against -2048 and 2047
+    function automatic logic is_bin_limit(input logic [11:0] value);
+        return value == 12'h800 || value == 12'h7ff;
+    endfunction
+
+    // Check a 7-bit mantissa against -64 and 63
+    function automatic logic is_mantissa_limit(input logic [6:0] value);
+        return value == 7'h40 || value == 7'h3f;
+    endfunction
+
+    // Limit flags
+    logic [2:0]  lane_at_limit;
+    logic [7:0]  mantissa_at_limit;
+    logic [1:0]  lane_count;
+
+    // Flag each lane whose I or Q sits at a limit
+    always_comb begin
+        for (int l = 0; l < 3; l++) begin
+            lane_at_limit[l] = is_bin_limit(bin_lanes[24 * l +: 12]) || is_bin_limit(bin_lanes[24 * l + 12 +: 12]);
+        end
+    end
+
+    // Flag each mantissa at a limit
+    always_comb begin
+        for (int k = 0; k < 8; k++) begin
+            mantissa_at_limit[k] = is_mantissa_limit(word_mantissas[7 * k +: 7]);
+        end
+    end
+
+    // Count the flagged lanes
+    assign lane_count = {1'b0, lane_at_limit[0]} + {1'b0, lane_at_limit[1]} + {1'b0, lane_at_limit[2]};
+
+    // Registered flags
+    logic [1:0]  limit_bins;
+    logic        limit_window;
+
+    // Count lanes only while bin_valid is high, because bin_lanes sits on the descrambler's gated data clock and
+    // is stale otherwise. The flags need no reset: the counters stay cleared through the core reset.
+    always_ff @(posedge clk) begin
+        limit_bins <= bin_valid ? lane_count : 2'd0;
+        limit_window <= word_valid && mantissa_at_limit != 8'd0;
+    end
+
+    // Counters
+    logic [15:0] bin_count;
+    logic [15:0] window_count;
+    logic [16:0] bin_sum;
+
+    // Add the registered lane count with a carry for saturation
+    assign bin_sum = {1'b0, bin_count} + {15'd0, limit_bins};
+
+    // Saturate both counts, and let a clear win over a count due at the same edge
+    always_ff @(posedge clk) begin
+        if (reset || clear) begin
+            bin_count <= 16'd0;
+            window_count <= 16'd0;
+        end else begin
+            bin_count <= bin_sum[16] ? 16'hffff : bin_sum[15:0];
+            if (limit_window && window_count != 16'hffff) begin
+                window_count <= window_count + 16'd1;
+            end
+        end
+    end
+
+    assign full_scale = {window_count, bin_count};
+
+endmodule
diff --git a/rtl/heron_regs.sv b/rtl/heron_regs.sv
index 1e4dbde..a70c740 100644
--- a/rtl/heron_regs.sv
+++ b/rtl/heron_regs.sv
@@ -38,6 +38,7 @@ module heron_regs (
     input  logic [15:0]  framing2,
     input  logic [15:0]  symbol_count,
     input  logic [47:0]  windows,
+    input  logic [31:0]  full_scale,
 
     output logic         sequence_request,
     output logic         sequence_write,
@@ -53,7 +54,7 @@ module heron_regs (
     localparam logic [1:0]  RESPONSE_SLVERR = 2'd2;
     localparam logic [1:0]  RESPONSE_DECERR = 2'd3;
 
-    localparam logic [31:0] BLOCK_ID        = 32'h4845_0001;
+    localparam logic [31:0] BLOCK_ID        = 32'h4845_0002;
 
     localparam logic [9:0]  INDEX_ID        = 10'd0;
     localparam logic [9:0]  INDEX_CONFIG    = 10'd1;
@@ -68,6 +69,7 @@ module heron_regs (
     localparam logic [9:0]  INDEX_WINDOWS0  = 10'd10;
     localparam logic [9:0]  INDEX_WINDOWS1  = 10'd11;
     localparam logic [9:0]  INDEX_SYMBOLS   = 10'd12;
+    localparam logic [9:0]  INDEX_FULL_SCALE = 10'd13;
     localparam logic [9:0]  INDEX_USER0     = 10'd16;
     localparam logic [9:0]  INDEX_USER7     = 10'd23;
 
@@ -76,11 +78,11 @@ module heron_regs (
     localparam logic [1:0]  ENGINE_RESPONSE = 2'd2;
 
     function automatic logic is_mapped(input logic [9:0] index);
-        return index <= INDEX_SYMBOLS || (index >= INDEX_USER0 && index <= INDEX_USER7);
+        return index <= INDEX_FULL_SCALE || (index >= INDEX_USER0 && index <= INDEX_USER7);
     endfunction
 
     function automatic logic is_core_register(input logic [9:0] index);
-        return index >= INDEX_CLEAR && index <= INDEX_SYMBOLS;
+        return index >= INDEX_CLEAR && index <= INDEX_FULL_SCALE;
     endfunction
 
     function automatic logic [1:0] response_for(input logic [9:0] index, input logic core_blocked);
@@ -229,6 +231,7 @@ module heron_regs (
             INDEX_WINDOWS0: read_value = {2'd0, windows[23:18], 2'd0, windows[17:12], 2'd0, windows[11:6], 2'd0, windows[5:0]};
             INDEX_WINDOWS1: read_value = {2'd0, windows[47:42], 2'd0, windows[41:36], 2'd0, windows[35:30], 2'd0, windows[29:24]};
             INDEX_SYMBOLS:  read_value = {16'd0, symbol_count};
+            INDEX_FULL_SCALE: read_value = full_scale;
             default:        read_value = 32'd0;
         endcase
         if (read_index >= INDEX_USER0 && read_index <= INDEX_USER7) begin
